# Implementation flow on OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
ROOT := $(abspath $(CURDIR)/..)
BUILD := $(ROOT)/build
KIT := $(BUILD)/kit
NUM_CORES := 8

.PHONY: kit lane-synth lane-floorplan lane-place

# technology set-up
kit: $(KIT)/kit.mk

$(KIT)/kit.mk: $(wildcard kit/*)
	python3 kit/setup.py --platform $(FLOW_HOME)/platforms/asap7 --out $(KIT)

include $(KIT)/kit.mk

# lane
LANE_WORK ?= $(BUILD)/lane/main
LANE_SDC ?= $(ROOT)/constraints/rfib_lane_flow.sdc
LANE_ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/rfib_lane/config.mk \
	WORK_HOME=$(LANE_WORK) \
	RFIB_KIT=$(KIT) \
	LANE_SDC=$(LANE_SDC) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(KIT_DONT_USE_CELLS)"
LANE_RESULTS = $(LANE_WORK)/results/asap7/rfib_lane/base

lane-synth: kit
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) synth

lane-floorplan: kit
	$(LANE_ORFS) clean_floorplan
	$(LANE_ORFS) floorplan

lane-place: kit
	$(LANE_ORFS) clean_place
	$(LANE_ORFS) place
	LAYOUT_DB=$(LANE_RESULTS)/3_place.odb LAYOUT_BOXES=$(LANE_WORK)/lane_place.boxes \
	  openroad -no_splash -no_init -exit common/layout_boxes.tcl > $(LANE_WORK)/lane_place.log 2>&1
	python3 common/layout_picture.py $(LANE_WORK)/lane_place.boxes $(LANE_WORK)/lane_place.png

# top, with the lanes as hardened blocks

.PHONY: lane-abstract top-synth top-floorplan top-place top-floorplan-check

TOP_WORK ?= $(BUILD)/top/main
TOP_SDC ?= $(ROOT)/constraints/rfib_flow.sdc
LANE_ABSTRACT ?= $(BUILD)/top/lane_abstract
LANE_ABSTRACT_STAGE ?= 3_place

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/rfib/config.mk \
	WORK_HOME=$(TOP_WORK) \
	RFIB_KIT=$(KIT) \
	TOP_SDC=$(TOP_SDC) \
	LANE_LEF=$(LANE_ABSTRACT)/rfib_lane.lef \
	LANE_LIB=$(LANE_ABSTRACT)/rfib_lane_slow.lib \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(KIT_DONT_USE_CELLS)"
TOP_RESULTS = $(TOP_WORK)/results/asap7/rfib/base

# lane views for the top, slow and fast, from the placed (later the routed) lane
lane-abstract: $(LANE_ABSTRACT)/rfib_lane.lef

$(LANE_ABSTRACT)/rfib_lane.lef: $(LANE_RESULTS)/$(LANE_ABSTRACT_STAGE).odb $(KIT)/kit.mk
	NUM_CORES=$(NUM_CORES) rfib/lane_abstract.sh $(LANE_RESULTS) $(LANE_ABSTRACT_STAGE) $(LANE_ABSTRACT) $(KIT)

top-synth: kit lane-abstract
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth

top-floorplan: kit lane-abstract
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) floorplan

top-place: kit lane-abstract
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) place
	TOP_ODB=$(TOP_RESULTS)/3_place.odb RECTS=$(TOP_WORK)/3_place.rects \
	  openroad -no_init -no_splash -exit rfib/layout_picture.tcl > $(TOP_WORK)/layout_picture.log 2>&1
	klayout -b -r rfib/layout_picture.py -rd rects=$(TOP_WORK)/3_place.rects -rd png=$(TOP_WORK)/top_place.png
	TOP_ODB=$(TOP_RESULTS)/3_place.odb openroad -no_init -no_splash -exit $(ROOT)/scripts/top_floorplan_check.tcl

top-floorplan-check:
	TOP_ODB=$(TOP_RESULTS)/3_place.odb openroad -no_init -no_splash -exit $(ROOT)/scripts/top_floorplan_check.tcl
