# viu_cluster flow settings

CLUSTER_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(CLUSTER_FLOW_DIR)/../..)
export VIU_FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = viu_cluster
export DESIGN_NICKNAME = viu_cluster
export PLATFORM = asap7
export NUM_CORES ?= 4

# Sources
# The slice is read as a hardened block from its abstract.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  viu_pkg.sv \
  viu_cluster.sv \
  viu_reset_sync.sv \
  viu_sequencer.sv \
  viu_issue_port.sv \
  viu_decode.sv \
  viu_scoreboard.sv \
  viu_read_ports.sv \
  viu_load_order.sv \
  viu_mask_file.sv \
  viu_config.sv \
  viu_crossbar.sv \
  viu_reduce_tree.sv \
  viu_prefix_adder.sv \
  viu_load_port.sv \
  viu_store_port.sv \
  viu_scalar_port.sv \
  viu_clock_gate.sv)

# Constraints
export SDC_FILE = $(CLUSTER_FLOW_DIR)/flow.sdc
export VIU_SDC = $(CLUSTER_FLOW_DIR)/flow.sdc

# Slice abstract, one timing view per corner
# SLICE_WORK names the slice's flow folder and SLICE_VARIANT its variant,
# which the project Makefile sets (NAME_eco for the slice's ECO result).
SLICE_WORK ?= $(PROJECT_DIR)/build/flow/viu_slice
SLICE_VARIANT ?= $(FLOW_VARIANT)
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/viu_slice/$(SLICE_VARIANT)
export ADDITIONAL_LEFS = $(SLICE_RESULTS)/viu_slice.lef
export ADDITIONAL_LIBS = $(SLICE_RESULTS)/viu_slice_slow.lib
# The routed slice's GDS is merged in, so the cluster's GDS holds every
# slice's layout. The register files stay empty, as in the slice's own GDS.
export ADDITIONAL_GDS = $(SLICE_RESULTS)/6_final.gds
export GDS_ALLOW_EMPTY = fakeregfile_64x64

# Corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_RESULTS)/viu_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_RESULTS)/viu_slice_fast.lib

# Synthesis
# Flat, as for the slice: kept modules left constants at their edges (the
# reduction adders' carry-in, zero result bits) and took 1,760 tie cells.
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
# Yosys's FSM pass re-encoded a two-bit register of the add pipe into three
# flip-flops, so the netlist's registers no longer matched the RTL's one to
# one, and it is switched off.
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_HIERARCHICAL = 0

# ABC maps to LVT alone; repair swaps cells on failing paths to SLVT.
# DONT_USE_CELLS comes from make's command line, hence the override.
ifneq ($(filter do-yosys,$(MAKECMDGOALS)),)
override DONT_USE_CELLS += *_ASAP7_75t_SL
endif

# Outline
# Two rows of four slices (94.608 x 89.10 um) with 4.032 um channels, a
# spine of 71.28 um and an east strip of 16 um. The spine's height is set by
# the horizontal tracks that global routing needs across its worst cut
# (Sarlat-VIU design specification, Spine height). The west margin of
# 0.432 um is a whole number of sites and of 0.144 um steps, where the
# slices' M3 and M5 pins meet the cluster's tracks; the north and south
# margins are two rows. The narrow outline is exactly 93% of the base
# width, with 87.984 um slices and a 14.2 um strip. Cores end on a whole site.
export VIU_SLICE_CHANNEL = 4.032
# Slice widths of every outline, base first, for the north pins, which stand
# clear of the M7 straps of each outline (flow/viu_slice/config.mk sets them)
export VIU_OUTLINE_SLICE_WIDTHS = 94.608 87.984
# The global router's cell on this platform, for the north pins
export VIU_ROUTING_CELL = 0.57
CLUSTER_DIE_base = 0 0 407.700 250.56
CLUSTER_CORE_base = 0.432 0.54 407.214 250.02
CLUSTER_DIE_narrow = 0 0 379.161 250.56
CLUSTER_CORE_narrow = 0.432 0.54 378.648 250.02
# An ECO variant (NAME_eco) keeps the outline of the variant it came from.
CLUSTER_OUTLINE = $(patsubst %_eco,%,$(FLOW_VARIANT))
export DIE_AREA = $(CLUSTER_DIE_$(CLUSTER_OUTLINE))
export CORE_AREA = $(CLUSTER_CORE_$(CLUSTER_OUTLINE))

# Floorplan
# The row halo of half a channel leaves the channels without rows.
export FOOTPRINT_TCL = $(VIU_FLOW_SCRIPTS)/cluster_pins.tcl
export POST_FLOORPLAN_TCL = $(VIU_FLOW_SCRIPTS)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(VIU_FLOW_SCRIPTS)/cluster_macros.tcl
export MACRO_ROWS_HALO_X = 2.016
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(VIU_FLOW_SCRIPTS)/cluster_pdn.tcl

# Placement
# The spine and strip hold about 5,200 um2 of cells in 30,000 um2, and their
# wiring, not their cells, fills them. A lower target density (0.3) did not
# relieve the spine's worst cut, and neither did fences that held the
# crossbar at the middle of the spine or its registers at the slice edges,
# so 0.4 stays and only the port registers are fenced. Spine chains use
# scan_in[44:32]; the slices' chains are wired in the RTL.
export PLACE_DENSITY = 0.40
# The placer's routability mode never reached its target on the spine (a
# weighted congestion of 1.17 against 1.01), inflated the cells by up to 35%
# and then diverged (GPL-0305) once the spine had thirteen scan chains.
# Without it the placement converges at +29 ps, and global routing of that
# placement ends without overflow in 853 mm of wire, against 860 mm for the
# placement of the routability mode.
export GPL_ROUTABILITY_DRIVEN = 0
export DONT_BUFFER_PORTS = 1
# The repair hook buffers the ports after the chains are stitched, and moves
# the scalar buffers, which land in the rowless channel under their pins,
# onto the nearest spine row.
export VIU_BUFFER_PORTS = 1
# improve_placement ignores the port fences and moved 233 port registers
# out of them, so detailed placement stops at legalization.
export ENABLE_DPO = 0
export VIU_SCAN_CHAINS = 32 33 34 35 36 37 38 39 40 41 42 43 44
export VIU_SCAN_AXIS = y
export POST_GLOBAL_PLACE_TCL = $(VIU_FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(VIU_FLOW_SCRIPTS)/place_repair.tcl

# A revision other than base stitches its chains in the base revision's
# order, which the Makefile names in VIU_SCAN_ORDER, ahead of global
# placement. The placer then sees the chain nets, scan_stitch.tcl only
# measures the chains and buffers the ports, and the clock tree stage keeps
# the order (cluster_scan_order.tcl).
ifneq ($(VIU_SCAN_ORDER),)
export VIU_SCAN_ORDER
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(VIU_FLOW_SCRIPTS)/scan_stitch_ordered.tcl
endif

# Clock tree
# The trunk, arms and taps are built by the hook, and the tree builder only
# builds the leaf nets below the taps, with LVT buffers. BUFx16f every 140 um
# or less took 0.45 ps/um on placement estimates, where the first trunk's
# BUFx12 every 69 um took 0.65. Input port registers are clocked 35 ps (SS)
# before the spine's registers and output port registers 20 ps after
# (Sarlat-VIU design specification, Clock structure).
export VIU_CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export VIU_CLOCK_SPACING = 140
export VIU_CLOCK_INPUT_EARLY = 35
export VIU_CLOCK_OUTPUT_LATE = 20
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(VIU_FLOW_SCRIPTS)/cluster_clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(VIU_FLOW_SCRIPTS)/cluster_post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Hold repair may use the HB delay cells, which the platform bars with every
# other xp cell. One gives two to three times a BUFx2's delay, and the
# inputs' hold need (a tenth of the insertion delay under 5% OCV) is met
# with one cell where BUFx2s took three.
export VIU_HOLD_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(VIU_FLOW_SCRIPTS)/cluster_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(VIU_FLOW_SCRIPTS)/cluster_route_post.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(VIU_FLOW_SCRIPTS)/cluster_final_report.tcl
