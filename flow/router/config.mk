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
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = clk 8
export POST_GLOBAL_PLACE_TCL = $(router_flow)/../scan_stitch.tcl
export POST_RESIZE_TCL = $(router_flow)/../repair.tcl
