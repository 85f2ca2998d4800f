router_flow := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
project := $(abspath $(router_flow)/../..)

export DESIGN_NAME = router
export DESIGN_NICKNAME = router
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(project)/build/router/synth/router.v
export SDC_FILE = $(project)/constraints/router.sdc
export SDC_MODE = layout
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export LAYER_PARASITICS_FILE = $(router_flow)/../parasitics.tcl

# Every stage times the slow and the fast corner, so that hold is repaired where it is tightest.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# memories
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# The core holds the first synthesis with its scan flops and memories, 14,222 um2, at 56 %, and is
# 14 um taller than wide so that the quad comes out square.
export DIE_AREA = 0 0 154.71 168.75
export CORE_AREA = 1.08 1.08 153.63 167.67
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MACRO_PLACEMENT_TCL = $(router_flow)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 4 4
export PDN_TCL = $(router_flow)/pdn.tcl
export POST_FLOORPLAN_TCL = $(router_flow)/../scan_swap.tcl
export POST_PDN_TCL = $(router_flow)/pins.tcl

# placement
# Port buffers are named, since the smallest buffer that the cell list allows is now a hold buffer.
export PLACE_DENSITY = 0.62
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export SCAN_CHAINS = clk 8
export POST_GLOBAL_PLACE_TCL = $(router_flow)/../scan_stitch.tcl
export POST_RESIZE_TCL = $(router_flow)/../repair.tcl

# clock tree
# The tree is built in low Vt from the clock pin at the inner corner. Skew is bounded, or the
# builder spends it on timing, and the port registers must stay within 30 ps of the mean.
export MEMORY_MASTERS = fakeregfile_128x64 fakeram7_256x32
export PRE_CTS_TCL = $(router_flow)/../cts_detach.tcl
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(router_flow)/../cts_attach.tcl
# Hold is repaired to 5 ps at both corners, because the router's hold inside the quad reads
# 4 to 6 ps worse than alone.
export HOLD_SLACK_MARGIN = 5

# routing
export MIN_CLK_ROUTING_LAYER = M4
# Hold at the port registers read 6 ps worse once extracted than at global route, so the
# routed database is timed on its own extraction and any hold under 5 ps is repaired there, which
# keeps the margin that flat timing in the quad takes away.
export POST_DETAIL_ROUTE_TCL = $(router_flow)/../post_route.tcl
export ECO_HOLD_MARGIN = 5
