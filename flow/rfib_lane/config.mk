# rfib_lane on ASAP7

RFIB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RFIB_KIT ?= $(RFIB_ROOT)/build/kit
include $(RFIB_KIT)/kit.mk

export RFIB_FLOW = $(RFIB_ROOT)/flow
export DESIGN_NAME = rfib_lane
export DESIGN_NICKNAME = rfib_lane
export PLATFORM = asap7

# sources
export VERILOG_FILES = $(sort $(wildcard $(RFIB_ROOT)/rtl/lane/*.sv)) \
                       $(addprefix $(RFIB_ROOT)/rtl/lib/,clock_gate.sv sram_hist.sv sram_state.sv)
export SYNTH_HDL_FRONTEND = slang
LANE_SDC ?= $(RFIB_ROOT)/constraints/rfib_lane_flow.sdc
export SDC_FILE = $(LANE_SDC)

# macros, typical views only
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# routing layers
export MIN_ROUTING_LAYER = $(KIT_MIN_LAYER_rfib_lane)
export MAX_ROUTING_LAYER = $(KIT_MAX_LAYER_rfib_lane)

# synthesis
export CORNER = WC
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=

# floorplan
export PRE_FLOORPLAN_TCL = $(RFIB_FLOW)/rfib_lane/outline.tcl
export FOOTPRINT_TCL = $(RFIB_FLOW)/rfib_lane/pins.tcl
export MACRO_PLACEMENT_TCL = $(RFIB_FLOW)/rfib_lane/macros.tcl

# A 4 um row halo takes every row out of the 8 um bank channels, where rows
# would be too short to hold a tap.
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(RFIB_FLOW)/rfib_lane/pdn.tcl

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1

# With the bank fences, routability mode inflated the cells by 43%, and
# keeping the timing-driven buffers left them in the fences. Either way the
# placer diverged (GPL-0305).
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(RFIB_FLOW)/rfib_lane/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(RFIB_FLOW)/rfib_lane/detail_place.tcl
