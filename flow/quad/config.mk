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

# routers and queue memories
router_views = $(project)/build/router/views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(router_views)/router.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(router_views)/router_$(if $(filter BC,$(CORNER)),fast,slow).lib
export GDS_ALLOW_EMPTY = fake.*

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

# final report
export PRE_FINAL_REPORT_TCL = $(quad_flow)/layer_rc.tcl
