# Hermon-CCP flow settings

FLOW_REPOSITORY := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Design
export DESIGN_NAME = hermon_ccp
export DESIGN_NICKNAME = hermon_ccp
export VERILOG_FILES = $(if $(RTL_FILES),$(RTL_FILES),$(sort $(wildcard $(FLOW_REPOSITORY)/rtl/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_REPOSITORY)/constraints/flow.sdc
export CONSTRAINTS_DIR = $(FLOW_REPOSITORY)/constraints
export ABC_CLOCK_PERIOD_IN_PS = 1052

# Platform: the kit with the stack cut at M7, built by flow/platform/make_platform.py
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_REPOSITORY)/build/platform/asap7_m7
export ASAP7_USE_VT = LVT RVT SLVT
export NUM_CORES = 8

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Synthesis at the slow corner
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Arrays of registers and the solver program ROM are built from cells
export SYNTH_MEMORY_MAX_BITS = 32768
export SYNTH_CANONICALIZE_TCL = $(FLOW_REPOSITORY)/flow/synth_names.tcl

# Repair at the slow and fast corners; both take the macros' only (typical) views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Floorplan: outline, pins, macros, taps and grid
export PRE_FLOORPLAN_TCL = $(FLOW_REPOSITORY)/flow/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_REPOSITORY)/flow/scan_replace.tcl
# The pins are placed from release 1.1's table in FOOTPRINT_TCL, which also keeps the flow's own pin
# placer out; with every pin placed, the flow skips its placement without pins.
export FOOTPRINT_TCL = $(FLOW_REPOSITORY)/flow/place_io.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_REPOSITORY)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_REPOSITORY)/flow/pdn.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_REPOSITORY)/flow/spares.tcl
# Every signal port's buffer is placed at its pin and fixed by flow/port_buffers.tcl, not by the
# flow's port buffering, whose buffers the global placement moved anywhere from pin to logic.
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_REPOSITORY)/flow/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_REPOSITORY)/flow/scan_stitch.tcl

# Clock tree: repair after the port budgets are counted from the tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_REPOSITORY)/flow/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_REPOSITORY)/flow/post_cts.tcl

# Routing and finishing
# The repair after global routing is skipped: in run trial14 it inserted over 1,200 hold buffers in
# 780 passes without moving one scan-input endpoint from -0.7 ps. Timing is repaired after the
# clock tree, and what is left is listed from the sign-off timing of the routed database.
export SKIP_REPORT_METRICS = 1
export SKIP_INCREMENTAL_REPAIR = 1
