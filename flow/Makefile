# Implementation flow on OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
ROOT := $(abspath $(CURDIR)/..)
BUILD := $(ROOT)/build
KIT := $(BUILD)/kit
NUM_CORES := 8

.PHONY: kit lane-synth lane-floorplan lane-place lane-cts lane-grt lane-route lane-final lane-views

# technology set-up
kit: $(KIT)/kit.mk

$(KIT)/kit.mk: $(wildcard kit/*)
	python3 kit/setup.py --platform $(FLOW_HOME)/platforms/asap7 --out $(KIT)

include $(KIT)/kit.mk

# lane
LANE_WORK ?= $(BUILD)/lane/main
LANE_SDC ?= $(ROOT)/constraints/rfib_lane_flow.sdc

# The lane's base layers are release 1.3's, so its flow synthesizes the 1.3
# RTL: rtl/lane with the later changes taken out again, newest first.
# Release 1.4 is made in metal on that base (lane-eco). Release 1.5 changes
# only when the lane's assertions start, which synthesis drops.
LANE_CHANGES = $(ROOT)/eco/rfib_lane_1_5.patch $(ROOT)/eco/rfib_lane_1_4.patch
LANE_BASE_RTL = $(LANE_WORK)/base_rtl

LANE_ORFS_COMMON = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/rfib_lane/config.mk \
	WORK_HOME=$(LANE_WORK) \
	RFIB_KIT=$(KIT) \
	LANE_SDC=$(LANE_SDC) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(KIT_DONT_USE_CELLS) $(KIT_HOLD_CELLS)"
LANE_ORFS = $(LANE_ORFS_COMMON) LANE_RTL=$(LANE_BASE_RTL)/rtl/lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/rfib_lane/base

# Every stage fails on a constraint that matches nothing and, from the tree
# on, on a pin that still carries a clock group's latency.
STAGE_CHECK = $(ROOT)/scripts/stage_constraint_check.sh
LANE_STAGE_CHECK = $(STAGE_CHECK) $(LANE_WORK)/logs/asap7/rfib_lane/base $(LANE_RESULTS)

.PHONY: lane-base-rtl lane-synth-rtl lane-eco lane-base-views

# The copy must equal release 1.3's lane RTL file for file (its digests are
# in eco/), and an unchanged copy keeps its dates, so that ORFS does not
# synthesize again.
LANE_BASE_DIGESTS = $(ROOT)/eco/rfib_lane_1_3.sha256

lane-base-rtl:
	rm -rf $(LANE_BASE_RTL).new
	mkdir -p $(LANE_BASE_RTL).new/rtl
	cp -r $(ROOT)/rtl/lane $(LANE_BASE_RTL).new/rtl/
	for change in $(LANE_CHANGES); do \
	  patch -R -p1 -s -F0 --no-backup-if-mismatch -d $(LANE_BASE_RTL).new < $$change || exit 1; \
	done
	cd $(LANE_BASE_RTL).new && grep -v '^#' $(LANE_BASE_DIGESTS) | sha256sum --strict --quiet -c -
	test $$(ls $(LANE_BASE_RTL).new/rtl/lane | wc -l) -eq $$(grep -vc '^#' $(LANE_BASE_DIGESTS))
	if diff -r -q $(LANE_BASE_RTL).new $(LANE_BASE_RTL) > /dev/null 2>&1; then \
	  rm -rf $(LANE_BASE_RTL).new; \
	else \
	  rm -rf $(LANE_BASE_RTL) && mv $(LANE_BASE_RTL).new $(LANE_BASE_RTL); \
	fi

lane-synth: kit lane-base-rtl
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) synth
	$(LANE_STAGE_CHECK)

# The 1.4 RTL, synthesized alone as the reference of the ECO'd lane
LANE_RTL_RESULTS = $(LANE_WORK)/results/asap7/rfib_lane/rtl

lane-synth-rtl: kit
	$(LANE_ORFS_COMMON) FLOW_VARIANT=rtl clean_synth
	$(LANE_ORFS_COMMON) FLOW_VARIANT=rtl synth

lane-floorplan: kit lane-base-rtl
	$(LANE_ORFS) clean_floorplan
	$(LANE_ORFS) floorplan
	$(LANE_STAGE_CHECK)

lane-place: kit lane-base-rtl
	$(LANE_ORFS) clean_place
	$(LANE_ORFS) place
	LAYOUT_DB=$(LANE_RESULTS)/3_place.odb LAYOUT_BOXES=$(LANE_WORK)/lane_place.boxes \
	  openroad -no_splash -no_init -exit common/layout_boxes.tcl > $(LANE_WORK)/lane_place.log 2>&1
	python3 common/layout_picture.py $(LANE_WORK)/lane_place.boxes $(LANE_WORK)/lane_place.png
	$(LANE_STAGE_CHECK)

lane-cts: kit lane-base-rtl
	$(LANE_ORFS) clean_cts
	$(LANE_ORFS) cts
	$(LANE_STAGE_CHECK)

lane-grt: kit lane-base-rtl
	$(LANE_ORFS) clean_route
	$(LANE_ORFS) grt
	$(LANE_STAGE_CHECK)

lane-route: kit lane-base-rtl
	$(LANE_ORFS) route
	$(LANE_STAGE_CHECK)

lane-final: kit lane-base-rtl
	$(LANE_ORFS) clean_finish
	$(LANE_ORFS) finish
	python3 $(ROOT)/scripts/gds_no_stamps.py $(LANE_RESULTS)/6_final.gds
	LAYOUT_DB=$(LANE_RESULTS)/6_final.odb LAYOUT_BOXES=$(LANE_WORK)/lane_final.boxes \
	  openroad -no_splash -no_init -exit common/layout_boxes.tcl > $(LANE_WORK)/lane_final.log 2>&1
	python3 common/layout_picture.py $(LANE_WORK)/lane_final.boxes $(LANE_WORK)/lane_final.png
	$(LANE_STAGE_CHECK)

# Release 1.4 in metal: the change file on the routed base, in a work folder
# of its own. New metal stays inside the base abstract, which the top reads.
LANE_ECO_WORK ?= $(BUILD)/lane/eco
LANE_ECO_RESULTS = $(LANE_ECO_WORK)/results/asap7/rfib_lane/eco

lane-eco: kit
	RFIB_KIT=$(KIT) ECO_THREADS=$(NUM_CORES) ECO_KEEPOUT_LEF=$(LANE_BASE_VIEWS)/rfib_lane.lef \
	  $(ROOT)/scripts/eco.sh $(LANE_WORK) \
	  $(ROOT)/eco/rfib_lane_1_4.eco $(LANE_ECO_WORK)
	USED_SPARES="$$(awk '$$1 == "spare" { print $$2 }' $(ROOT)/eco/rfib_lane_1_4.eco)" \
	  TOP_ODB=$(LANE_ECO_RESULTS)/6_final.odb RECTS=$(LANE_ECO_WORK)/lane_eco.rects \
	  openroad -no_init -no_splash -exit rfib/layout_picture.tcl > $(LANE_ECO_WORK)/lane_eco_picture.log 2>&1
	klayout -b -r rfib/layout_picture.py -rd rects=$(LANE_ECO_WORK)/lane_eco.rects \
	  -rd png=$(LANE_ECO_WORK)/lane_eco.png -rd level=lane

# The base lane's views give the ECO its keep-out. The hand-off views are the
# ECO'd lane's (LANE_VIEW_SOURCE and LANE_VIEWS from the top Makefile).
LANE_BASE_VIEWS = $(BUILD)/lane/base_views
LANE_VIEWS ?= $(LANE_BASE_VIEWS)
LANE_VIEW_SOURCE ?= $(LANE_RESULTS)

lane-views: kit
	NUM_CORES=$(NUM_CORES) rfib_lane/views.sh $(LANE_VIEW_SOURCE) $(LANE_VIEWS) $(KIT)

# top, with the lanes as hardened blocks

.PHONY: lane-abstract top-synth top-floorplan top-place top-floorplan-check top-cts top-grt top-route \
	top-final

TOP_WORK ?= $(BUILD)/top/main
TOP_THREADS = 8
TOP_SDC ?= $(ROOT)/constraints/rfib_flow.sdc
LANE_ABSTRACT ?= $(BUILD)/top/lane_abstract
LANE_ABSTRACT_STAGE ?= 3_place

# The top reads the ECO'd lane's hand-off views, unmodified, once they exist,
# and until then (in CI) an abstract of the placed lane.
LANE_HANDOFF_VIEWS ?= $(BUILD)/handoff/rfib_lane
TOP_LANE_VIEWS ?= $(if $(wildcard $(LANE_HANDOFF_VIEWS)/rfib_lane.lef),$(LANE_HANDOFF_VIEWS),$(LANE_ABSTRACT))
TOP_LANE = $(TOP_LANE_VIEWS)

TOP_ORFS = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/rfib/config.mk \
	WORK_HOME=$(TOP_WORK) \
	RFIB_KIT=$(KIT) \
	TOP_SDC=$(TOP_SDC) \
	LANE_LEF=$(TOP_LANE)/rfib_lane.lef \
	LANE_LIB=$(TOP_LANE)/rfib_lane_slow.lib \
	NUM_CORES=$(TOP_THREADS) \
	LANE_GDS=$(LANE_ECO_RESULTS)/6_final.gds \
	DONT_USE_CELLS="$(KIT_DONT_USE_CELLS) $(KIT_HOLD_CELLS)"
TOP_RESULTS = $(TOP_WORK)/results/asap7/rfib/base
TOP_STAGE_CHECK = $(STAGE_CHECK) $(TOP_WORK)/logs/asap7/rfib/base $(TOP_RESULTS)

# abstract of the placed lane, for the top until the routed views exist
lane-abstract: $(LANE_ABSTRACT)/rfib_lane.lef

$(LANE_ABSTRACT)/rfib_lane.lef: $(LANE_RESULTS)/$(LANE_ABSTRACT_STAGE).odb $(KIT)/kit.mk
	NUM_CORES=$(TOP_THREADS) rfib/lane_abstract.sh $(LANE_RESULTS) $(LANE_ABSTRACT_STAGE) $(LANE_ABSTRACT) $(KIT)

top-synth: kit $(TOP_LANE)/rfib_lane.lef
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	$(TOP_STAGE_CHECK)

top-floorplan: kit $(TOP_LANE)/rfib_lane.lef
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) floorplan
	$(TOP_STAGE_CHECK)

top-place: kit $(TOP_LANE)/rfib_lane.lef
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) place
	TOP_ODB=$(TOP_RESULTS)/3_place.odb RECTS=$(TOP_WORK)/3_place.rects \
	  openroad -no_init -no_splash -exit rfib/layout_picture.tcl > $(TOP_WORK)/layout_picture.log 2>&1
	klayout -b -r rfib/layout_picture.py -rd rects=$(TOP_WORK)/3_place.rects -rd png=$(TOP_WORK)/top_place.png
	TOP_ODB=$(TOP_RESULTS)/3_place.odb openroad -no_init -no_splash -exit $(ROOT)/scripts/top_floorplan_check.tcl
	$(TOP_STAGE_CHECK)

top-floorplan-check:
	TOP_ODB=$(TOP_RESULTS)/3_place.odb openroad -no_init -no_splash -exit $(ROOT)/scripts/top_floorplan_check.tcl

top-cts: kit $(TOP_LANE)/rfib_lane.lef
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) cts
	$(TOP_STAGE_CHECK)

top-grt: kit $(TOP_LANE)/rfib_lane.lef
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) grt
	$(TOP_STAGE_CHECK)

top-route: kit $(TOP_LANE)/rfib_lane.lef
	$(TOP_ORFS) route
	$(TOP_STAGE_CHECK)

top-final: kit $(TOP_LANE)/rfib_lane.lef
	$(TOP_ORFS) clean_finish
	$(TOP_ORFS) finish
	python3 $(ROOT)/scripts/gds_no_stamps.py $(TOP_RESULTS)/6_final.gds
	TOP_ODB=$(TOP_RESULTS)/6_final.odb RECTS=$(TOP_WORK)/6_final.rects \
	  openroad -no_init -no_splash -exit rfib/layout_picture.tcl > $(TOP_WORK)/layout_picture.log 2>&1
	klayout -b -r rfib/layout_picture.py -rd rects=$(TOP_WORK)/6_final.rects -rd png=$(TOP_WORK)/top_final.png
	$(TOP_STAGE_CHECK)

# views of the top for chip integration, with the lane's views at each corner
TOP_VIEWS ?= $(BUILD)/handoff/rfib

.PHONY: top-views

top-views: kit
	NUM_CORES=$(TOP_THREADS) rfib/views.sh $(TOP_RESULTS) $(LANE_VIEWS) $(TOP_VIEWS) $(KIT)
