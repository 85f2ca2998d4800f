quad_flow := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
project := $(abspath $(quad_flow)/../..)

export DESIGN_NAME = quad
export DESIGN_NICKNAME = quad
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(project)/build/quad/synth/quad.v
export SDC_FILE = $(project)/constraints/quad.sdc
export SDC_MODE = layout
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export LAYER_PARASITICS_FILE = $(quad_flow)/../parasitics.tcl

# routers and queue memories
router_views = $(project)/build/router/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(router_views)/router.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(router_views)/router_$(if $(filter BC,$(CORNER)),fast,$(if $(filter TC,$(CORNER)),typical,slow)).lib
export ADDITIONAL_GDS = $(project)/build/router/layout/router.gds
export GDS_ALLOW_EMPTY = fake.*

# Every stage times the slow and the fast corner, each with the router's own view.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(router_views)/router_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(router_views)/router_fast.lib

# floorplan
# Two routers, the 40 um arm and a 5 um ring across; two routers, the 12 um channel and the ring down.
export DIE_AREA = 0 0 359.424 359.424
export CORE_AREA = 1.08 1.08 358.344 358.344
export QUAD_RING = 5.0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MACRO_PLACEMENT_TCL = $(quad_flow)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(quad_flow)/pdn.tcl
export POST_FLOORPLAN_TCL = $(quad_flow)/../scan_swap.tcl
export POST_PDN_TCL = $(quad_flow)/pins.tcl

# placement
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = clk 4 pclk 1
export SCAN_ASYNC_INPUTS = link_fault* rst_n presetn
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(quad_flow)/global_place.tcl
export POST_RESIZE_TCL = $(quad_flow)/../repair.tcl

# clock tree
# A trunk of super-low-Vt buffers, one every 60 um, runs from the pin in the south-west corner to
# the centre of the cross, where four like branches feed the routers and the top's own tree starts.
# Low-Vt BUFx12 took 318 ps to the routers' pins, which put their registers near the 650 ps limit.
export MEMORY_MASTERS = fakeregfile_128x64
export CLOCK_TRUNK_CLOCK = clk
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_TRUNK_STEP = 60
export PRE_CTS_TCL = $(quad_flow)/clock_tree.tcl
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC = $(SDC_FILE)
export CLOCK_DELAY_CELLS = HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R BUFx2_ASAP7_75t_R
export CLOCK_BALANCE_TCL = $(quad_flow)/clock_balance.tcl
export POST_CTS_TCL = $(quad_flow)/../cts_attach.tcl
# Hold is repaired to 10 ps at both corners. At 5 ps a boundary input into a router read 2.4 ps
# short at FF once extracted.
export HOLD_SLACK_MARGIN = 10

# routing
export MIN_CLK_ROUTING_LAYER = M4
# Hold into a router's input pins read 11 ps worse once extracted than at global route, so the
# routed database is timed on its own extraction and any hold under 2 ps is repaired there.
export POST_DETAIL_ROUTE_TCL = $(quad_flow)/../post_route.tcl
export ECO_HOLD_MARGIN = 2

# final report
export PRE_FINAL_REPORT_TCL = $(quad_flow)/layer_rc.tcl
