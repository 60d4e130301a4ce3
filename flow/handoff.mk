# Hand-off views

.PHONY: handoff slice-handoff cluster-handoff handoff-views slice-views cluster-views slice-extraction cluster-extraction

HANDOFF_DIR := build/handoff
HANDOFF_CORNERS := slow typical fast

# Results of a level at a variant other than VARIANT
VARIANT_RESULTS = $(dir $(call RESULTS,$(1)))$(2)

# Sign-off's extraction of each signed-off database
# Each level is extracted in a run of its own, ahead of its sign-off run,
# because a sign-off run empties its folder first and its rebuilt check needs
# the views that are made from this extraction. The run is keyed by the
# content of the database, like the flow's stages.
SLICE_EXTRACTION ?= build/signoff/viu_slice-$(SLICE_VARIANT)-routed
CLUSTER_EXTRACTION ?= build/signoff/viu_cluster-$(CLUSTER_VARIANT)-routed

SLICE_VIEWS = $(call VARIANT_RESULTS,viu_slice,$(SLICE_VARIANT))
CLUSTER_VIEWS = $(call VARIANT_RESULTS,viu_cluster,$(CLUSTER_VARIANT))

slice-extraction:
	$(STAGE) extraction-viu_slice-$(SLICE_VARIANT) $(SLICE_VIEWS)/6_final.odb -- \
		signoff run signoff/viu_slice.toml -j $(SIGNOFF_CORES) --only parasitics -D variant=$(SLICE_VARIANT) -D outline=$(OUTLINE) \
		--out $(SLICE_EXTRACTION)

cluster-extraction:
	$(STAGE) extraction-viu_cluster-$(CLUSTER_VARIANT) $(CLUSTER_VIEWS)/6_final.odb -- \
		signoff run signoff/viu_cluster.toml -j $(SIGNOFF_CORES) --only parasitics -D variant=$(CLUSTER_VARIANT) -D outline=$(OUTLINE) \
		-D slice_variant=$(SLICE_VARIANT) --out $(CLUSTER_EXTRACTION)

# Netlist, parasitics and mode constraints of one level
# Sign-off extracts one RC corner and writes it as SS, TT and FF.
define HANDOFF_COPIES
	cp $(2)/layout/final.v $(3)/$(1).v
	cp $(2)/parasitics/SS.spef $(3)/$(1)_slow.spef
	cp $(2)/parasitics/TT.spef $(3)/$(1)_typical.spef
	cp $(2)/parasitics/FF.spef $(3)/$(1)_fast.spef
	cp flow/$(1)/func.sdc $(3)/$(1)_func.sdc
	cp flow/$(1)/shift.sdc $(3)/$(1)_shift.sdc
endef

handoff: slice-handoff cluster-handoff

# Slice
# The LEF and Liberty are the abstract that the cluster's flow and sign-off
# read, with a first line added.
SLICE_HANDOFF = $(HANDOFF_DIR)/viu_slice-$(VARIANT)
SLICE_HEADER = Generated from the viu_slice $(SLICE_VARIANT) layout by flow/scripts/slice_abstract.sh and make handoff. Do not edit.

slice-handoff: slice-extraction $(SLICE_VIEWS)/6_final.gds $(SLICE_VIEWS)/viu_slice.lef \
		$(HANDOFF_CORNERS:%=$(SLICE_VIEWS)/viu_slice_%.lib)
	@echo "handoff: viu_slice $(VARIANT) from $(SLICE_VIEWS) and $(SLICE_EXTRACTION)"
	@if grep -n '^[^#]*set_driving_cell' flow/viu_slice/flow.sdc; then \
		echo "handoff: flow/viu_slice/flow.sdc sets a driving cell, which the slice abstract counts into every input arc"; exit 1; fi
	rm -rf $(SLICE_HANDOFF)
	mkdir -p $(SLICE_HANDOFF)
	cp $(SLICE_VIEWS)/6_final.gds $(SLICE_HANDOFF)/viu_slice.gds
	{ echo '# $(SLICE_HEADER)'; cat $(SLICE_VIEWS)/viu_slice.lef; } >$(SLICE_HANDOFF)/viu_slice.lef
	for corner in $(HANDOFF_CORNERS); do \
		{ echo '/* $(SLICE_HEADER) */'; cat $(SLICE_VIEWS)/viu_slice_$$corner.lib; } >$(SLICE_HANDOFF)/viu_slice_$$corner.lib || exit 1; \
	done
	$(call HANDOFF_COPIES,viu_slice,$(SLICE_EXTRACTION),$(SLICE_HANDOFF))
	python3 scripts/check_handoff.py $(SLICE_HANDOFF) viu_slice $(SLICE_EXTRACTION)/layout/final.def
	scripts/check_handoff_case.sh $(SLICE_HANDOFF) viu_slice $(SLICE_EXTRACTION)/layout/final.def

# Cluster
# Each corner's timing view is written in an openroad session of its own,
# because with several corners loaded the fast view takes the slow
# clock-to-output. The flow SDC is read without its driving cell, which the
# view would otherwise count into every input arc.
CLUSTER_HANDOFF = $(HANDOFF_DIR)/viu_cluster-$(VARIANT)
CLUSTER_HANDOFF_WORK = $(HANDOFF_DIR)/work/viu_cluster-$(VARIANT)
CLUSTER_HEADER = Generated from the viu_cluster $(CLUSTER_VARIANT) layout by flow/scripts/write_views.tcl (make handoff). Do not edit.
EAST_PINS_HEADER = Generated from the viu_cluster $(CLUSTER_VARIANT) layout by scripts/east_pins.tcl (make handoff). Do not edit.
CLUSTER_SPEF_slow := SS
CLUSTER_SPEF_typical := TT
CLUSTER_SPEF_fast := FF

define CLUSTER_CORNER
	@echo "handoff: viu_cluster $(1) views, log in $(CLUSTER_HANDOFF_WORK)/$(1).log"
	VIEWS_CORNER=$(1) VIEWS_DESIGN=viu_cluster VIEWS_OUT=$(CLUSTER_HANDOFF) VIEWS_LEF=$(if $(filter slow,$(1)),1,0) \
		VIEWS_HEADER='$(CLUSTER_HEADER)' \
		VIEWS_DB=$(CLUSTER_VIEWS)/6_final.odb VIEWS_SDC=$(CLUSTER_HANDOFF_WORK)/flow.sdc \
		VIEWS_SPEF=$(CLUSTER_EXTRACTION)/parasitics/$(CLUSTER_SPEF_$(1)).spef VIEWS_SLICE_LIB=$(SLICE_VIEWS)/viu_slice_$(1).lib \
		openroad -threads $(NUM_CORES) -no_init -no_splash -exit $(SCRIPTS)/write_views.tcl >$(CLUSTER_HANDOFF_WORK)/$(1).log 2>&1 \
		|| { tail -n 20 $(CLUSTER_HANDOFF_WORK)/$(1).log; exit 1; }
	@grep '^write_views:' $(CLUSTER_HANDOFF_WORK)/$(1).log
	@test -s $(CLUSTER_HANDOFF)/viu_cluster_$(1).lib

endef

cluster-handoff: cluster-extraction $(CLUSTER_VIEWS)/6_final.odb $(CLUSTER_VIEWS)/6_final.gds \
		$(HANDOFF_CORNERS:%=$(SLICE_VIEWS)/viu_slice_%.lib)
	@echo "handoff: viu_cluster $(VARIANT) from $(CLUSTER_VIEWS) and $(CLUSTER_EXTRACTION)"
	rm -rf $(CLUSTER_HANDOFF) $(CLUSTER_HANDOFF_WORK)
	mkdir -p $(CLUSTER_HANDOFF) $(CLUSTER_HANDOFF_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' flow/viu_cluster/flow.sdc >$(CLUSTER_HANDOFF_WORK)/flow.sdc
	cp $(CLUSTER_VIEWS)/6_final.gds $(CLUSTER_HANDOFF)/viu_cluster.gds
	$(foreach corner,$(HANDOFF_CORNERS),$(call CLUSTER_CORNER,$(corner)))
	EAST_PINS_DB=$(CLUSTER_VIEWS)/6_final.odb EAST_PINS_OUT=$(CLUSTER_HANDOFF)/viu_cluster_east_pins.csv \
		EAST_PINS_HEADER='$(EAST_PINS_HEADER)' \
		openroad -no_init -no_splash -exit scripts/east_pins.tcl
	$(call HANDOFF_COPIES,viu_cluster,$(CLUSTER_EXTRACTION),$(CLUSTER_HANDOFF))
	python3 scripts/check_handoff.py $(CLUSTER_HANDOFF) viu_cluster $(CLUSTER_EXTRACTION)/layout/final.def viu_cluster_east_pins.csv
	scripts/check_handoff_case.sh $(CLUSTER_HANDOFF) viu_cluster $(CLUSTER_EXTRACTION)/layout/final.def viu_cluster_east_pins.csv

# Committed views
# The LEF, Liberty and east pin order of each revision are committed under
# views/ and compared with the built ones by sign-off's rebuilt check. Each
# level is copied on its own, since the slice's views are ready long before
# the cluster's.
handoff-views: slice-views cluster-views

slice-views:
	mkdir -p views
	cp $(SLICE_HANDOFF)/viu_slice.lef views/viu_slice-$(VARIANT).lef
	for corner in $(HANDOFF_CORNERS); do \
		cp $(SLICE_HANDOFF)/viu_slice_$$corner.lib views/viu_slice-$(VARIANT)_$$corner.lib || exit 1; \
	done

cluster-views:
	mkdir -p views
	cp $(CLUSTER_HANDOFF)/viu_cluster.lef views/viu_cluster-$(VARIANT).lef
	for corner in $(HANDOFF_CORNERS); do \
		cp $(CLUSTER_HANDOFF)/viu_cluster_$$corner.lib views/viu_cluster-$(VARIANT)_$$corner.lib || exit 1; \
	done
	cp $(CLUSTER_HANDOFF)/viu_cluster_east_pins.csv views/viu_cluster-$(VARIANT)_east_pins.csv
