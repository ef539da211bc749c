# rfib_lane on ASAP7

RFIB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RFIB_KIT ?= $(RFIB_ROOT)/build/kit
include $(RFIB_KIT)/kit.mk

# pre-route RC fitted to this level's extraction
export LAYER_PARASITICS_FILE = $(KIT_RC_FILE_rfib_lane)

export RFIB_FLOW = $(RFIB_ROOT)/flow
export DESIGN_NAME = rfib_lane
export DESIGN_NICKNAME = rfib_lane
export PLATFORM = asap7

# sources
LANE_RTL ?= $(RFIB_ROOT)/rtl/lane
export VERILOG_FILES = $(sort $(wildcard $(LANE_RTL)/*.sv)) \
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

# Slow corner for setup, slow and fast for hold. The macros have typical
# views only and are read at both. Abstracts are written one corner a session
# (CORNER and ABSTRACT_SOURCE on make's command line), so they get no list.
ifeq ($(ABSTRACT_SOURCE),)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
endif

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
export POST_FLOORPLAN_TCL = $(RFIB_FLOW)/common/clock_groups.tcl

# A 4 um row halo takes every row out of the 8 um bank channels, where rows
# would be too short to hold a tap.
export MACRO_ROWS_HALO_X = 4
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(RFIB_FLOW)/rfib_lane/pdn.tcl

# Spare-cell clusters over the logic, one every 15 um, placed and fixed
# before global placement
export POST_PDN_TCL = $(RFIB_FLOW)/rfib_lane/spares.tcl
export SPARE_PITCH = 15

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

# Setup margin of each repair, in ps, from the slack that each stage lost to
# sign-off on the 500 worst endpoints of clean run c2, each stage timed with
# its own SDC and RC (scripts/stage_margins.py). The largest losses were 267.8
# ps at placement, 273.9 ps at the tree and 46.5 ps at global route, so
# placement and the tree keep the 80 ps cap and global route 47 ps. Hold lost
# at most 23.3 ps from the tree and 10.6 ps from global route, and every stage
# keeps 25 ps.
export LANE_PLACE_SETUP_MARGIN = 80
export LANE_CTS_SETUP_MARGIN = 80
export LANE_ROUTE_SETUP_MARGIN = 47
export HOLD_SLACK_MARGIN = 25

# Scan hops have a margin of their own. On clean run c3 the SI pins lost at
# most 15.6 ps of hold from the tree to sign-off in the lane and 8.6 ps at the
# top (scripts/hold_classes.tcl at FF, tree against final), while a hop whose
# two clocks arrive together has only 15 to 19 ps of its own. At 25 ps nearly
# every hop took a buffer (5,501 of the lane's 6,726 hold cells).
export SCAN_HOLD_MARGIN = 18

# After the tree the chains are re-ordered by clock arrival (flow/common/scan.tcl).
# In the lane the leaf clusters go in strict arrival order. That left the
# chains at 18.9 mm against 20.1 mm stitched by place, and 2,491 hold cells at
# the tree against 2,658 with clusters taken nearest first within 5 ps.
export SCAN_ARRIVAL_BIN = 0

# Slew repair aims 40% under the Liberty limit (320 ps) at every stage. Run
# r4 had 44 pins over the limit at sign-off (worst 404 ps) where global route
# had seen at most 256 ps, so the repairs at global route aimed 40% under it,
# and the earlier stages 20%. That difference alone made global route buffer
# nets that placement and the tree had left alone (775 buffers in c2), so the
# 40% target now holds from placement on.
export SLEW_MARGIN = 40
export CAP_MARGIN = 20

# clock tree
export LANE_SDC_FILE = $(LANE_SDC)
export PRE_CTS_TCL = $(RFIB_FLOW)/rfib_lane/cts_pre.tcl

# Clock latency of each clock group before the tree, from the last routed run
export RFIB_CLOCK_GROUPS = $(RFIB_ROOT)/constraints/rfib_lane_clock_groups.tcl

# The stock flags, plus level balancing, which keeps the branches behind the
# refresh engine's 35 clock gates as deep as the free ones.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
                  -root_buf $(CTS_ROOT_BUF) -buf_list {$(CTS_BUF_LIST)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RFIB_FLOW)/rfib_lane/cts_post.tcl

# routing
# The floorplan stores the platform's layer adjustments, so ours are set again
# right before global routing.
export PRE_GLOBAL_ROUTE_TCL = $(RFIB_FLOW)/rfib_lane/fastroute.tcl

# Nets of the worst 10% slack go first through the congestion iterations, so
# that the detours fall on nets that can afford them.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 \
                           -critical_nets_percentage 10 -verbose
# The stock repair after global routing would fix hold with any buffer, so it
# is skipped and done in the hook with the hold-cell list.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(RFIB_FLOW)/rfib_lane/global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(RFIB_FLOW)/rfib_lane/route_band.tcl
export PRE_FINAL_REPORT_TCL = $(RFIB_FLOW)/rfib_lane/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(RFIB_FLOW)/rfib_lane/final_post.tcl

