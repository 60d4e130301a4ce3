# viu_slice flow settings

SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(SLICE_FLOW_DIR)/../..)
export VIU_FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME = viu_slice
export DESIGN_NICKNAME = viu_slice
export PLATFORM = asap7
export NUM_CORES ?= 4

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  viu_pkg.sv \
  viu_slice.sv \
  viu_slice_load_queue.sv \
  viu_regfile.sv \
  viu_regfile_sram.sv \
  viu_operand_select.sv \
  viu_mul_pipe.sv \
  viu_mul_array.sv \
  viu_compressor_tree.sv \
  viu_add_pipe.sv \
  viu_prefix_adder.sv \
  viu_reduce_first.sv \
  viu_shifter.sv \
  viu_clock_gate.sv)

# Constraints
# SDC_FILE is gone after synthesis, so the hooks read the copy in VIU_SDC.
export SDC_FILE = $(SLICE_FLOW_DIR)/flow.sdc
export VIU_SDC = $(SLICE_FLOW_DIR)/flow.sdc

# Register-file macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fakeregfile_64x64

# Corners
# Synthesis maps at the slow corner; every later stage repairs at both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Typical view, only for the slice abstract
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# LVT gives the flip-flops and clock buffers. The stock adder map and ABC's
# area script give adders too slow for the multiplier loop. Flat synthesis
# propagates the constants that cross module edges (the compressor trees'
# padding, the adders' carry-in); kept modules took 2,200 tie cells and 16%
# more area for them.
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
# Yosys's FSM pass re-encoded a two-bit register of the add pipe into three
# flip-flops, so the netlist's registers no longer matched the RTL's one to
# one, and it is switched off.
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_HIERARCHICAL = 0

# ABC maps to LVT alone, and repair swaps cells on failing paths to SLVT,
# which keeps SLVT within its share of 28% (ABC's own mix was 44%).
# DONT_USE_CELLS comes from make's command line, hence the override.
ifneq ($(filter do-yosys,$(MAKECMDGOALS)),)
override DONT_USE_CELLS += *_ASAP7_75t_SL
endif

# Outline
# Sized from the routed slice (4,249 um2 of cells, taps and macros) so that
# the narrow outline, 93% of the base width, holds 56% utilization with a
# little room; the base then holds 51.6%. Both keep the height.
# Widths are multiples of 0.144 um, where M3 and M5 tracks meet in the
# cluster. The core is inset by two rows and ten sites, and ends on a
# whole site.
SLICE_DIE_base = 0 0 94.608 89.10
SLICE_CORE_base = 0.54 0.54 94.014 88.56
SLICE_DIE_narrow = 0 0 87.984 89.10
SLICE_CORE_narrow = 0.54 0.54 87.426 88.56
# An ECO variant (NAME_eco) keeps the outline of the variant it came from.
SLICE_OUTLINE = $(patsubst %_eco,%,$(FLOW_VARIANT))
export DIE_AREA = $(SLICE_DIE_$(SLICE_OUTLINE))
export CORE_AREA = $(SLICE_CORE_$(SLICE_OUTLINE))

# Floorplan
export FOOTPRINT_TCL = $(VIU_FLOW_SCRIPTS)/slice_pins.tcl
export POST_FLOORPLAN_TCL = $(VIU_FLOW_SCRIPTS)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(VIU_FLOW_SCRIPTS)/slice_macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(VIU_FLOW_SCRIPTS)/slice_pdn.tcl

# Placement
# The flow buffers ports ahead of global placement, before the chains are
# stitched, so the repair hook buffers them instead.
export PLACE_DENSITY = 0.62
export DONT_BUFFER_PORTS = 1
export VIU_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(VIU_FLOW_SCRIPTS)/scan_stitch.tcl
export POST_RESIZE_TCL = $(VIU_FLOW_SCRIPTS)/place_repair.tcl

# A revision other than base stitches its chains in the base revision's
# order, which the Makefile names in VIU_SCAN_ORDER, ahead of global
# placement. The placer then sees the chain nets, and scan_stitch.tcl only
# measures the chains and buffers the ports.
ifneq ($(VIU_SCAN_ORDER),)
export VIU_SCAN_ORDER
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(VIU_FLOW_SCRIPTS)/scan_stitch_ordered.tcl
endif

# Clock tree
# LVT buffers only. The register files are taken off the clock before the
# tree is built and put on its leaves after it.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(VIU_FLOW_SCRIPTS)/slice_clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(VIU_FLOW_SCRIPTS)/slice_post_cts.tcl
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(VIU_FLOW_SCRIPTS)/slice_route.tcl
