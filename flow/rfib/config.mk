# rfib top on ASAP7, with the four lanes as hardened blocks

RFIB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RFIB_KIT ?= $(RFIB_ROOT)/build/kit
include $(RFIB_KIT)/kit.mk

# pre-route RC fitted to this level's extraction
export LAYER_PARASITICS_FILE = $(KIT_RC_FILE_rfib)

export RFIB_FLOW = $(RFIB_ROOT)/flow
export DESIGN_NAME = rfib
export DESIGN_NICKNAME = rfib
export PLATFORM = asap7

# sources, with the lane as a black box from its Liberty view
export VERILOG_FILES = $(sort $(wildcard $(RFIB_ROOT)/rtl/top/*.sv)) \
                       $(addprefix $(RFIB_ROOT)/rtl/lib/,bit_sync.sv clock_gate.sv reset_sync.sv sram_spectrum.sv)
export SYNTH_HDL_FRONTEND = slang
TOP_SDC ?= $(RFIB_ROOT)/constraints/rfib_flow.sdc
export SDC_FILE = $(TOP_SDC)

# lane abstract and spectrum buffers, typical views only for the buffers
LANE_LEF ?= $(RFIB_ROOT)/build/top/lane_abstract/rfib_lane.lef
LANE_LIB ?= $(RFIB_ROOT)/build/top/lane_abstract/rfib_lane_slow.lib
LANE_GDS ?= $(RFIB_ROOT)/build/lane/eco/results/asap7/rfib_lane/eco/6_final.gds
BUFFER_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS = $(LANE_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(LANE_LIB) $(BUFFER_LIB)
export ADDITIONAL_GDS = $(LANE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# Setup is repaired at SS, hold at SS and FF, each corner with the lane's own
# view of it
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(dir $(LANE_LEF))rfib_lane_slow.lib $(BUFFER_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(dir $(LANE_LEF))rfib_lane_fast.lib $(BUFFER_LIB)

# routing layers
export MIN_ROUTING_LAYER = $(KIT_MIN_LAYER_rfib)
export MAX_ROUTING_LAYER = $(KIT_MAX_LAYER_rfib)

# synthesis
export CORNER = WC
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=

# floorplan
# The die is two lanes wide and two high, with 12 um channels between them
# and the 46 um south band for the keep-out and the buffers. It is rounded
# up to whole sites (0.054 um) and rows (0.27 um). The core ends at the
# lanes' outer edges, so that the top row's rail and the M5 and M9 straps
# stay inside the die (GRT-0041 with core and die alike), and starts two
# rows above the south edge, because pdngen drops every via of a rail that
# lies on the die edge.
export RFIB_CHANNEL = 12
export RFIB_SOUTH_BAND = 46
ifeq ($(wildcard $(LANE_LEF)),)
  $(error No lane abstract at $(LANE_LEF))
endif
LANE_SIZE := $(shell awk '/^ *SIZE/ { print $$2, $$4; exit }' $(LANE_LEF) 2>/dev/null)
DIE_WIDTH := $(shell echo $(LANE_SIZE) | awk '{ n = (2 * $$1 + $(RFIB_CHANNEL)) / 0.054; printf "%.3f", (n == int(n) ? n : int(n) + 1) * 0.054 }')
DIE_HEIGHT := $(shell echo $(LANE_SIZE) | awk '{ n = ($(RFIB_SOUTH_BAND) + 2 * $$2 + $(RFIB_CHANNEL)) / 0.27; printf "%.3f", (n == int(n) ? n : int(n) + 1) * 0.27 }')
CORE_WIDTH := $(shell echo $(LANE_SIZE) | awk '{ printf "%.3f", 2 * $$1 + $(RFIB_CHANNEL) }')
CORE_HEIGHT := $(shell echo $(LANE_SIZE) | awk '{ printf "%.3f", $(RFIB_SOUTH_BAND) + 2 * $$2 + $(RFIB_CHANNEL) }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0 0.54 $(CORE_WIDTH) $(CORE_HEIGHT)

export PRE_FLOORPLAN_TCL = $(RFIB_FLOW)/rfib/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(RFIB_FLOW)/rfib/floorplan.tcl
export POST_FLOORPLAN_TCL = $(RFIB_FLOW)/common/clock_groups.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(RFIB_FLOW)/rfib/pdn.tcl
export POST_PDN_TCL = $(RFIB_FLOW)/rfib/pdn_post.tcl

# Spare-cell clusters in the channels and the south band, one every 45 um
export SPARE_PITCH = 45

# Pins are placed by edge at the floorplan. The constraints stay in the
# database, and ORFS places the pins again within them after placement.
# Horizontal pins are on M4 only, as in the lane, because M6 pins at the west
# mouth met the channel's M6 supply straps (run r7).
export FOOTPRINT_TCL = $(RFIB_FLOW)/rfib/pins.tcl
export RFIB_PIN_LAYERS_H = M4
export RFIB_PIN_LAYERS_V = M5 M7
export RFIB_PIN_ARGS = -min_distance 2 -min_distance_in_tracks
export IO_PLACER_H = $(RFIB_PIN_LAYERS_H)
export IO_PLACER_V = $(RFIB_PIN_LAYERS_V)
export PLACE_PINS_ARGS = $(RFIB_PIN_ARGS)

# Slew repair aims 40% under the Liberty limit (320 ps) from placement on, as
# in the lane. Run r7, at 20% everywhere, ended with one pin 0.1 ps over the
# limit.
export SLEW_MARGIN = 40
export CAP_MARGIN = 20

# placement
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(RFIB_FLOW)/rfib/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(RFIB_FLOW)/rfib/detail_place.tcl

# Setup and hold margin of each stage's repair, in ps, from the slack that
# each stage lost to sign-off on the 500 worst endpoints of clean run c2, each
# stage timed with its own SDC and RC (scripts/stage_margins.py). Setup lost
# 422.9, 157.1 and 86.0 ps at placement, the tree and global route, so every
# stage keeps the 80 ps cap. Hold lost 37.4 ps from global route, which keeps
# 38 ps. The tree lost 45.4 ps of hold on the s_axis inputs, but a 50 ps hold
# margin there (run r6) made 3,125 endpoints violate and ran out of buffers
# (RSZ-0060) on scan hops between stream_out's gated branches, so the tree
# keeps 30 ps and global route repairs the rest.
export RFIB_PLACE_SETUP_MARGIN = 80
export RFIB_CTS_SETUP_MARGIN = 80
export RFIB_CTS_HOLD_MARGIN = 30
export RFIB_ROUTE_SETUP_MARGIN = 80
export RFIB_ROUTE_HOLD_MARGIN = 38

# Scan hops at both stages, as in the lane's config.mk
export SCAN_HOLD_MARGIN = 18

# Leaf clusters go in strict arrival order, as in the lane. Clusters within
# 5 ps taken nearest first let hops climb up to 5 ps and kept 2,251 hold cells
# in release 1.2, while strict order gave 2,104 in trial t5, with chains 16
# and 17 at 7.3 and 6.9 mm.
export SCAN_ARRIVAL_BIN = 0


# clock tree
# The stock repair after the tree would still time the ports against an
# ideal clock. cts_post.tcl reads the SDC again once the tree is built and
# repairs from there.
export SKIP_CTS_REPAIR_TIMING = 1

# The tree is planned in clock_tree.tcl. The tree builder gets the stock
# flags with the kit's clock cells.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
                  -root_buf $(CTS_ROOT_BUF) -buf_list {$(CTS_BUF_LIST)}
export RFIB_LANE_LIB = $(LANE_LIB)
export RFIB_CLOCK_GROUPS = $(RFIB_ROOT)/constraints/rfib_clock_groups.tcl
export PRE_CTS_TCL = $(RFIB_FLOW)/rfib/cts_pre.tcl
export POST_CTS_TCL = $(RFIB_FLOW)/rfib/cts_post.tcl
export RFIB_TOP_SDC = $(TOP_SDC)

# routing
# The stock repair after global routing would fix hold with any buffer, so it
# is skipped and done in the hook with the hold-cell list.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(RFIB_FLOW)/rfib/global_route.tcl
export POST_FINAL_REPORT_TCL = $(RFIB_FLOW)/rfib/final_post.tcl
