# Flow settings for asity_nto, read by the stock flow's make files

export DESIGN_NAME = asity_nto
export DESIGN_NICKNAME = asity_nto
export PLATFORM = asap7
FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Libraries
# LVT first: it gives the flops, the tree's buffers and the taps. Synthesis maps to LVT and RVT. SLVT
# is read for the clock paths, which take it after the tree is built; the floorplan stage's repair,
# which runs before the list below is applied, swaps data-path cells to it as well.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
MACROS = fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x256 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The platform sets this list after us. DFFHQx4 has no scan twin, and the scan flops carry no
# asynchronous reset.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL* *_ASAP7_75t_SL
export GDS_ALLOW_EMPTY = fake.*

# Synthesis, done before the flow starts
export SDC_FILE = constraints/func.sdc
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/asity_nto.v

# Floorplan
# Core outline from the synthesized cell area with scan flops, plus the macros.
export FLOORPLAN_UTILIZATION = 0.53
export FLOORPLAN_ASPECT = 1.6
export FLOORPLAN_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)pins.tcl
export CLOCK_ROOT_WIDTH = 10.0
export CLOCK_ROOT_HEIGHT = 5.4
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export MACRO_HALO = 2.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export PDN_TCL = $(FLOW_DIR)pdn.tcl

# Scan
export SCAN_CHAINS = 16
export SCAN_EXCLUDE = */stage1_q* */stage2_q* u_clocks/cfg_div_q*
export SCAN_TREE_ORDER = u_clocks/u_cfg_mux/u_cell u_clocks/u_core_mux/u_cell u_clocks/u_net_mux/u_cell
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_OUT_GATE = AND2x2_ASAP7_75t_R
export SCAN_PORT_BUFFER = BUFx4_ASAP7_75t_R

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Estimates
export LAYER_PARASITICS_FILE = $(FLOW_DIR)rc.tcl
export SKIP_REPORT_METRICS = 1

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)scan_stitch.tcl

# Clock tree, routing and the finish
include $(FLOW_DIR)route.mk
