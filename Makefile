# Sarlat-VIU build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
VARIANT ?= base
# An ECO variant (NAME_eco) keeps the outline of the variant it came from.
OUTLINE = $(patsubst %_eco,%,$(VARIANT))
SIGNOFF_CORES ?= 4
# The slice runs at a thread count of its own, so that a cluster build on
# more threads still repeats the slice whose views are committed: a routed
# result repeats exactly only at a fixed thread count.
SLICE_CORES ?= $(NUM_CORES)

export TMPDIR ?= /tmp

STAGE := scripts/stage.sh
RESULTS = build/flow/$(1)/results/asap7/$(1)/$(VARIANT)

# Cells the flow must not pick
# DFFHQx4 has no scan twin, and the platform list must be repeated here
# because the platform file overwrites the setting.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) -C $(FLOW_HOME) --no-print-directory FLOW_HOME=$(FLOW_HOME) \
	NUM_CORES=$(if $(filter viu_slice,$(1)),$(SLICE_CORES),$(NUM_CORES)) FLOW_VARIANT=$(or $(2),$(VARIANT)) DONT_USE_CELLS='$(DONT_USE)' \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/flow/$(1)

SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/viu_slice.json"))["files"]))')

.PHONY: all test reset-xcheck ci-flow early revision own-checks check-floorplan check-floorplan-cluster signoff bumps scan-shift flat-timing scalar-ports floorplan-targets scan-enable reset-flags docs clean \
	slice-synth slice-floorplan slice-scan-order slice-place slice-cts slice-route slice-final slice-eco slice-eco-steps slice-abstract \
	cluster-synth cluster-floorplan cluster-scan-order cluster-place cluster-cts cluster-route cluster-final cluster-eco cluster-eco-steps \
	images

all: cluster-final

# Function checks of both levels, with mutants
test:
	@echo "test: sign-off function checks of viu_cluster and viu_slice"
	signoff run signoff/viu_cluster.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/test-viu_cluster & cluster=$$!; \
	signoff run signoff/viu_slice.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/test-viu_slice & slice=$$!; \
	status=0; wait $$cluster || status=1; wait $$slice || status=1; \
	$(MAKE) --no-print-directory reset-xcheck || status=1; \
	if [ $$status -eq 0 ]; then echo "test: 3 passed, 0 failed"; else echo "test: some checks failed"; fi; exit $$status

# Four-state reset check (Icarus), and its known-bad case
reset-xcheck:
	scripts/reset_xcheck.sh
	scripts/reset_xcheck_case.sh

# Slice stages
# Each stage is keyed by the stamp of the one before and the hooks it runs.
SCRIPTS := flow/scripts
SLICE_FLOORPLAN_HOOKS := $(addprefix $(SCRIPTS)/,slice_pins.tcl post_floorplan.tcl scan_replace.tcl outline_report.tcl slice_macros.tcl slice_pdn.tcl)
SLICE_PLACE_HOOKS := $(addprefix $(SCRIPTS)/,scan_stitch.tcl place_repair.tcl)
SLICE_CTS_HOOKS := $(addprefix $(SCRIPTS)/,slice_clock.tcl slice_post_cts.tcl post_cts.tcl)

# Only the base revision is synthesized. Every other variant starts from
# the base revision's netlist, which is read against the variant's own views.
BASE_RESULTS = build/flow/$(1)/results/asap7/$(1)/base

define FROZEN_NETLIST
	mkdir -p $(call RESULTS,$(1))
	cp $(call BASE_RESULTS,$(1))/1_2_yosys.v $(call BASE_RESULTS,$(1))/1_2_yosys.sdc $(call RESULTS,$(1))/
	$(call ORFS,$(1)) do-1_synth
endef

ifeq ($(VARIANT),base)
slice-synth:
	$(STAGE) slice-synth-base $(SLICE_RTL) flow/viu_slice -- \
		$(call ORFS,viu_slice) do-yosys-canonicalize do-yosys do-1_synth
else
slice-synth:
	$(MAKE) --no-print-directory VARIANT=base slice-synth
	$(STAGE) slice-synth-$(VARIANT) $(call BASE_RESULTS,viu_slice)/1_2_yosys.v flow/viu_slice -- \
		$(MAKE) --no-print-directory slice-netlist-steps
endif

slice-netlist-steps:
	$(call FROZEN_NETLIST,viu_slice)

# Every other variant also stitches its scan chains in exactly the base
# revision's order, which the frozen netlist holds. The order is read from
# the base placement of the slice and from the base clock tree stage of the
# cluster, whose hook reorders the spine chains after the tree.
SCAN_ORDER = $(call RESULTS,$(1))/scan_order.txt
SCAN_ORDER_LOG = build/flow/$(1)/logs/asap7/$(1)/$(VARIANT)/scan_order.log

define SCAN_ORDER_STEPS
	mkdir -p $(dir $(call SCAN_ORDER_LOG,$(1)))
	SCAN_ORDER_DB=$(call BASE_RESULTS,$(1))/$(2).odb SCAN_ORDER_OUT=$(call SCAN_ORDER,$(1)) \
		openroad -no_init -exit scripts/scan_order.tcl >$(call SCAN_ORDER_LOG,$(1)) 2>&1; \
	status=$$?; grep '^scan_order: ' $(call SCAN_ORDER_LOG,$(1)); exit $$status
endef

ifneq ($(VARIANT),base)
slice-scan-order:
	$(MAKE) --no-print-directory VARIANT=base slice-place
	$(STAGE) slice-scan-order-$(VARIANT) build/stamps/slice-place-base.sha scripts/scan_order.tcl -- \
		$(MAKE) --no-print-directory slice-scan-order-steps
endif

slice-scan-order-steps:
	$(call SCAN_ORDER_STEPS,viu_slice,3_place)

slice-floorplan: slice-synth
	$(STAGE) slice-floorplan-$(VARIANT) build/stamps/slice-synth-$(VARIANT).sha $(SLICE_FLOORPLAN_HOOKS) -- \
		$(call ORFS,viu_slice) do-floorplan

ifeq ($(VARIANT),base)
slice-place: slice-floorplan
	$(STAGE) slice-place-$(VARIANT) build/stamps/slice-floorplan-$(VARIANT).sha $(SLICE_PLACE_HOOKS) -- \
		$(call ORFS,viu_slice) do-place
else
slice-place: slice-floorplan slice-scan-order
	$(STAGE) slice-place-$(VARIANT) build/stamps/slice-floorplan-$(VARIANT).sha build/stamps/slice-scan-order-$(VARIANT).sha \
		$(SLICE_PLACE_HOOKS) $(SCRIPTS)/scan_stitch_ordered.tcl -- \
		$(call ORFS,viu_slice) VIU_SCAN_ORDER=$(CURDIR)/$(call SCAN_ORDER,viu_slice) do-place
endif

slice-cts: slice-place
	$(STAGE) slice-cts-$(VARIANT) build/stamps/slice-place-$(VARIANT).sha $(SLICE_CTS_HOOKS) -- \
		$(call ORFS,viu_slice) do-cts

slice-route: slice-cts
	$(STAGE) slice-route-$(VARIANT) build/stamps/slice-cts-$(VARIANT).sha $(SCRIPTS)/slice_route.tcl -- \
		$(call ORFS,viu_slice) do-route

slice-final: slice-route
	$(STAGE) slice-final-$(VARIANT) build/stamps/slice-route-$(VARIANT).sha -- \
		$(call ORFS,viu_slice) do-finish do-gds

# Timing ECO on a routed level
# The ECO reads the level's 6_final.odb and writes the fill stage of its own
# variant, VARIANT_eco, which ORFS then reports and streams. Sign-off's
# extraction is used where ECO_PARASITICS names its folder (SS.spef and
# FF.spef of the same routing). Otherwise the routed nets are estimated from
# their global-route guides.
# Later rounds read the round before's result and its extraction (the same
# for every corner, as sign-off's is), and repair hold with a 5 ps margin
# and setup without one (flow/scripts/eco_rounds.sh, which also says when a
# third or fourth round runs). The first round's new and balanced nets are
# estimated until they are routed: in run 2026-12-23-scan-reset the balanced
# cluster met hold with the first round's 10 ps margin on those estimates
# and then missed it at FF by 7.6 ps once routed, on four scan inputs,
# while a 20 ps margin in the first round added 2,066 hold buffers.
ECO_PARASITICS ?=
ECO_RESULTS = build/flow/$(1)/results/asap7/$(1)/$(VARIANT)_eco
ECO_REPORTS = build/flow/$(1)/reports/asap7/$(1)/$(VARIANT)_eco
ECO_LOGS = build/flow/$(1)/logs/asap7/$(1)/$(VARIANT)_eco
ECO_HOLD_MARGIN_LATER ?= 5
ECO_MAX_ROUNDS ?= 4

define ECO_STEPS
	ECO_PARASITICS=$(ECO_PARASITICS) ECO_HOLD_MARGIN_LATER=$(ECO_HOLD_MARGIN_LATER) ECO_MAX_ROUNDS=$(ECO_MAX_ROUNDS) \
		bash $(SCRIPTS)/eco_rounds.sh $(call RESULTS,$(1)) $(call ECO_RESULTS,$(1)) $(call ECO_REPORTS,$(1)) $(call ECO_LOGS,$(1)) -- \
		$(call ORFS,$(1),$(VARIANT)_eco)
	$(call ORFS,$(1),$(VARIANT)_eco) do-6_report do-gds
endef

ECO_SCRIPTS := $(addprefix $(SCRIPTS)/,eco_rounds.sh eco.tcl eco_clock.tcl clock_procs.tcl)

slice-eco: slice-final
	$(STAGE) slice-eco-$(VARIANT) build/stamps/slice-final-$(VARIANT).sha $(ECO_SCRIPTS) $(ECO_PARASITICS) -- \
		$(MAKE) --no-print-directory slice-eco-steps

slice-eco-steps:
	$(call ECO_STEPS,viu_slice)

# Slice abstract: one timing view per corner, each in a session of its own,
# because a session with several corners gives the fast view the slow
# clock-to-output. SLICE_FROM=place takes it from the placed slice for
# trial runs of the cluster; a sign-off build takes it from the routed one,
# and SLICE_FROM=eco from the slice's ECO variant. The cluster's flow reads
# the views of SLICE_VARIANT.
SLICE_FROM ?= final
SLICE_STEM_place := 3_place
SLICE_STEM_final := 6_final
SLICE_STEM_eco := 6_final
export SLICE_VARIANT = $(if $(filter eco,$(SLICE_FROM)),$(VARIANT)_eco,$(VARIANT))

slice-abstract: slice-$(SLICE_FROM)
	$(STAGE) slice-abstract-$(SLICE_FROM)-$(VARIANT) build/stamps/slice-$(SLICE_FROM)-$(VARIANT).sha flow/scripts/slice_abstract.sh -- \
		env NUM_CORES=$(SLICE_CORES) bash flow/scripts/slice_abstract.sh $(SLICE_VARIANT) $(SLICE_STEM_$(SLICE_FROM))

# Cluster stages
CLUSTER_FLOORPLAN_HOOKS := $(addprefix $(SCRIPTS)/,cluster_pins.tcl post_floorplan.tcl scan_replace.tcl outline_report.tcl cluster_macros.tcl cluster_regions.tcl cluster_pdn.tcl)
CLUSTER_PLACE_HOOKS := $(addprefix $(SCRIPTS)/,scan_stitch.tcl place_repair.tcl)
CLUSTER_CTS_HOOKS := $(addprefix $(SCRIPTS)/,cluster_clock.tcl cluster_scan_order.tcl clock_procs.tcl cluster_clock_post.tcl cluster_post_cts.tcl post_cts.tcl)
CLUSTER_ROUTE_HOOKS := $(addprefix $(SCRIPTS)/,cluster_route.tcl cluster_route_post.tcl)

ifeq ($(VARIANT),base)
cluster-synth: slice-abstract
	$(STAGE) cluster-synth-base rtl flow/viu_cluster build/stamps/slice-abstract-$(SLICE_FROM)-base.sha -- \
		$(call ORFS,viu_cluster) do-yosys-canonicalize do-yosys do-1_synth
else
cluster-synth: slice-abstract
	$(MAKE) --no-print-directory VARIANT=base SLICE_FROM=final cluster-synth
	$(STAGE) cluster-synth-$(VARIANT) $(call BASE_RESULTS,viu_cluster)/1_2_yosys.v flow/viu_cluster \
		build/stamps/slice-abstract-$(SLICE_FROM)-$(VARIANT).sha -- \
		$(MAKE) --no-print-directory cluster-netlist-steps
endif

cluster-netlist-steps:
	$(call FROZEN_NETLIST,viu_cluster)

ifneq ($(VARIANT),base)
cluster-scan-order:
	$(MAKE) --no-print-directory VARIANT=base SLICE_FROM=final cluster-cts
	$(STAGE) cluster-scan-order-$(VARIANT) build/stamps/cluster-cts-base.sha scripts/scan_order.tcl -- \
		$(MAKE) --no-print-directory cluster-scan-order-steps
endif

cluster-scan-order-steps:
	$(call SCAN_ORDER_STEPS,viu_cluster,4_cts)

cluster-floorplan: cluster-synth
	$(STAGE) cluster-floorplan-$(VARIANT) build/stamps/cluster-synth-$(VARIANT).sha $(CLUSTER_FLOORPLAN_HOOKS) -- \
		$(call ORFS,viu_cluster) do-floorplan

ifeq ($(VARIANT),base)
cluster-place: cluster-floorplan
	$(STAGE) cluster-place-$(VARIANT) build/stamps/cluster-floorplan-$(VARIANT).sha $(CLUSTER_PLACE_HOOKS) -- \
		$(call ORFS,viu_cluster) do-place

cluster-cts: cluster-place
	$(STAGE) cluster-cts-$(VARIANT) build/stamps/cluster-place-$(VARIANT).sha $(CLUSTER_CTS_HOOKS) -- \
		$(call ORFS,viu_cluster) do-cts
else
# The clock tree stage reads the order too, so that the spine chains are not
# reordered again.
cluster-place: cluster-floorplan cluster-scan-order
	$(STAGE) cluster-place-$(VARIANT) build/stamps/cluster-floorplan-$(VARIANT).sha build/stamps/cluster-scan-order-$(VARIANT).sha \
		$(CLUSTER_PLACE_HOOKS) $(SCRIPTS)/scan_stitch_ordered.tcl -- \
		$(call ORFS,viu_cluster) VIU_SCAN_ORDER=$(CURDIR)/$(call SCAN_ORDER,viu_cluster) do-place

cluster-cts: cluster-place
	$(STAGE) cluster-cts-$(VARIANT) build/stamps/cluster-place-$(VARIANT).sha $(CLUSTER_CTS_HOOKS) -- \
		$(call ORFS,viu_cluster) VIU_SCAN_ORDER=$(CURDIR)/$(call SCAN_ORDER,viu_cluster) do-cts
endif

cluster-route: cluster-cts
	$(STAGE) cluster-route-$(VARIANT) build/stamps/cluster-cts-$(VARIANT).sha $(CLUSTER_ROUTE_HOOKS) -- \
		$(call ORFS,viu_cluster) do-route

cluster-final: cluster-route
	$(STAGE) cluster-final-$(VARIANT) build/stamps/cluster-route-$(VARIANT).sha -- \
		$(call ORFS,viu_cluster) do-finish do-gds

# Sign-off's extraction of the routed cluster, for its ECO
# The ECO balances the clock and repairs timing on these parasitics, and its
# result is the cluster that is signed off (CLUSTER_VARIANT).
CLUSTER_PARASITICS = build/signoff/viu_cluster-$(VARIANT)-routed
CLUSTER_VARIANT ?= $(VARIANT)_eco
export CLUSTER_VARIANT

cluster-parasitics: cluster-final
	$(STAGE) cluster-parasitics-$(VARIANT) build/stamps/cluster-final-$(VARIANT).sha -- \
		signoff run signoff/viu_cluster.toml -j $(SIGNOFF_CORES) --only parasitics -D variant=$(VARIANT) -D outline=$(OUTLINE) \
		-D slice_variant=$(SLICE_VARIANT) --out $(CLUSTER_PARASITICS)

# The cluster's ECO balances its clock tree in its first round. That
# round's hold margin stays at 10 ps: a 20 ps margin added 2,066 hold
# buffers in run 2026-12-23-scan-reset and its routing did not converge
# (908 violations, then 8,862). The second round repairs hold on the routed
# result instead (ECO_STEPS).
cluster-eco: cluster-parasitics
	$(STAGE) cluster-eco-$(VARIANT) build/stamps/cluster-parasitics-$(VARIANT).sha $(ECO_SCRIPTS) -- \
		$(MAKE) --no-print-directory ECO_PARASITICS=$(CLUSTER_PARASITICS)/parasitics ECO_CLOCK_BALANCE=1 cluster-eco-steps

cluster-eco-steps:
	$(call ECO_STEPS,viu_cluster)

# Placement checks for continuous integration
# The slice is placed; the cluster is judged on its synthesized netlist.
ci-flow:
	$(MAKE) --no-print-directory SLICE_FROM=place cluster-synth
	$(MAKE) --no-print-directory early check-floorplan

early:
	signoff run signoff/viu_slice.toml -j $(SIGNOFF_CORES) --early $(call RESULTS,viu_slice)/3_place.odb --out build/signoff/early-viu_slice
	signoff run signoff/viu_cluster.toml -j $(SIGNOFF_CORES) --early $(call RESULTS,viu_cluster)/1_2_yosys.v --out build/signoff/early-viu_cluster

check-floorplan:
	FLOORPLAN_LEVEL=viu_slice FLOORPLAN_VARIANT=$(VARIANT) FLOORPLAN_DB=$(call RESULTS,viu_slice)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl
	bash scripts/check_floorplan_case.sh
	bash scripts/scan_order_case.sh

# Floorplan and scan check of the placed cluster
# The slice's run prints its chain lengths, and the cluster's spine chains
# are held within 10% of them.
check-floorplan-cluster:
	mkdir -p build/check_floorplan/$(VARIANT)
	FLOORPLAN_LEVEL=viu_slice FLOORPLAN_VARIANT=$(VARIANT) FLOORPLAN_DB=$(call RESULTS,viu_slice)/3_place.odb \
		openroad -no_init -exit scripts/check_floorplan.tcl >build/check_floorplan/$(VARIANT)/viu_slice.log 2>&1; \
	status=$$?; cat build/check_floorplan/$(VARIANT)/viu_slice.log; \
	chains=$$(sed -n 's/^PASS chains: lengths \([0-9]*\) to \([0-9]*\), within 10%$$/\1 \2/p' build/check_floorplan/$(VARIANT)/viu_slice.log); \
	FLOORPLAN_SLICE_CHAINS="$$chains" FLOORPLAN_LEVEL=viu_cluster FLOORPLAN_VARIANT=$(VARIANT) \
		FLOORPLAN_DB=$(call RESULTS,viu_cluster)/3_place.odb \
		openroad -no_init -exit scripts/check_floorplan.tcl >build/check_floorplan/$(VARIANT)/viu_cluster.log 2>&1 || status=1; \
	cat build/check_floorplan/$(VARIANT)/viu_cluster.log; exit $$status

# Layout pictures
images:
	bash flow/scripts/layout_image.sh $(call RESULTS,viu_slice)/3_place.odb runs/images/viu_slice_place.png

# Bump feed points of the cluster, for the sign-off IR drop
bumps:
	BUMP_DB=$(call RESULTS,viu_cluster)/2_floorplan.odb BUMP_OUT=signoff/viu_cluster-$(OUTLINE).bumps.toml \
		openroad -no_init -exit scripts/bump_sources.tcl

# Project checks on the routed levels, each with its known-bad case
scan-shift:
	scripts/scan_shift.sh viu_slice
	scripts/scan_shift.sh viu_cluster
	scripts/scan_shift_case.sh

flat-timing:
	VARIANT=$(VARIANT) scripts/flat_timing.sh
	scripts/flat_timing_case.sh

scalar-ports:
	VARIANT=$(VARIANT) scripts/scalar_ports.sh
	scripts/scalar_ports_case.sh

floorplan-targets:
	VARIANT=$(VARIANT) scripts/floorplan_targets.sh
	scripts/floorplan_targets_case.sh

# The scan enable's paths in the shift mode at both levels, and the clear
# paths of the four port flags, on sign-off's extraction
scan-enable:
	VARIANT=$(VARIANT) scripts/port_paths.sh scan_enable viu_slice
	VARIANT=$(VARIANT) scripts/port_paths.sh scan_enable viu_cluster
	scripts/port_paths_case.sh scan_enable

reset-flags:
	VARIANT=$(VARIANT) scripts/port_paths.sh reset_flags viu_cluster
	scripts/port_paths_case.sh reset_flags

# Full rebuild and sign-off
# A revision runs both levels' flows, writes each level's hand-off views
# ahead of its sign-off run (whose rebuilt check compares them with the
# committed ones), and signs off the slice while the cluster's flow runs.
# The cluster is signed off after its ECO and after the slice: its power
# check counts each slice with the power of the slice's own run only if that
# run's report exists when the cluster's run starts, and takes Liberty alone
# otherwise (9.3 mW for the cluster against 291 mW). A revision other than
# base also waits for the base databases that its frozen check reads. The
# project's checks (own-checks) run beside the cluster's sign-off run. Every
# command runs even when another fails, the target fails if any of them did,
# and each log is kept in build/signoff/logs. SIGNOFF_FLAGS takes --record
# after a change that moves the recorded figures, or --release.
REVISIONS ?= base
SIGNOFF_FLAGS ?=
# Runs that write runs/signoff.csv take turns.
SIGNOFF_RUN = $(if $(findstring --record,$(SIGNOFF_FLAGS)),flock build/signoff/record.lock) signoff run
# A cluster's whole sign-off run also waits for any other revision's cluster
# routing or ECO: in run 2026-12-24-eco-rounds the base cluster's sign-off
# beside the narrow cluster's ECO routing (24 GB) exhausted the machine's
# 47 GB, and the router was killed.
CLUSTER_SIGNOFF_RUN = flock build/stamps/cluster-routing.lock $(SIGNOFF_RUN)
BASE_START = $(if $(filter-out base,$(OUTLINE)),$(MAKE) --no-print-directory VARIANT=base $(1),true)

revision:
	mkdir -p build/signoff/logs
	$(MAKE) --no-print-directory slice-abstract
	$(MAKE) --no-print-directory slice-handoff
	$(call BASE_START,slice-final)
	status=0; \
	$(SIGNOFF_RUN) signoff/viu_slice.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) -D variant=$(SLICE_VARIANT) -D outline=$(OUTLINE) \
		--out build/signoff/viu_slice-$(SLICE_VARIANT) >build/signoff/logs/viu_slice-$(SLICE_VARIANT).log 2>&1 & slice=$$!; \
	cluster=0; $(MAKE) --no-print-directory cluster-eco cluster-handoff || { status=1; cluster=1; }; \
	$(call BASE_START,cluster-eco) || { status=1; cluster=1; }; \
	wait $$slice || status=1; tail -n 3 build/signoff/logs/viu_slice-$(SLICE_VARIANT).log; \
	$(MAKE) --no-print-directory own-checks >build/signoff/logs/own-checks-$(VARIANT).log 2>&1 & own=$$!; \
	if [ $$cluster -eq 0 ]; then \
		$(CLUSTER_SIGNOFF_RUN) signoff/viu_cluster.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) -D variant=$(CLUSTER_VARIANT) -D outline=$(OUTLINE) \
			-D slice_variant=$(SLICE_VARIANT) --out build/signoff/viu_cluster-$(CLUSTER_VARIANT) \
			>build/signoff/logs/viu_cluster-$(CLUSTER_VARIANT).log 2>&1 || status=1; \
		tail -n 3 build/signoff/logs/viu_cluster-$(CLUSTER_VARIANT).log; \
	else echo "signoff: viu_cluster $(CLUSTER_VARIANT) not signed off, its flow failed"; fi; \
	wait $$own && echo "own-checks: $(VARIANT) passed" || { echo "own-checks: $(VARIANT) failed"; status=1; }; \
	exit $$status

# Project checks of one revision
own-checks:
	status=0; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory floorplan-targets || status=1; \
	$(MAKE) --no-print-directory check-floorplan-cluster || status=1; \
	$(MAKE) --no-print-directory scan-enable || status=1; \
	$(MAKE) --no-print-directory reset-flags || status=1; \
	exit $$status

# Every revision side by side; each runs the project's checks beside its
# cluster's sign-off run, and their logs are shown here.
signoff:
	mkdir -p build/signoff/logs
	status=0; pids=; \
	for revision in $(REVISIONS); do \
		echo "signoff: revision $$revision, log in build/signoff/logs/revision-$$revision.log"; \
		$(MAKE) --no-print-directory VARIANT=$$revision revision >build/signoff/logs/revision-$$revision.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for revision in $(REVISIONS); do \
		grep -h '^SIGNOFF' build/signoff/logs/revision-$$revision.log || { echo "signoff: revision $$revision gave no verdict"; status=1; }; \
		cat build/signoff/logs/own-checks-$$revision.log || status=1; \
		grep -h '^own-checks:' build/signoff/logs/revision-$$revision.log || { echo "own-checks: revision $$revision gave no verdict"; status=1; }; \
	done; \
	exit $$status

docs:
	mkdir -p build/doc
	for file in doc/*.rst; do python3 -m docutils --halt=warning $$file build/doc/$$(basename $$file .rst).html; done

clean:
	rm -rf build/flow build/stamps build/signoff build/doc build/handoff

include flow/handoff.mk
