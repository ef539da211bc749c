# Quillwort-RFIB: vectors, bench, implementation, early checks and sign-off

LANE_WORK ?= build/lane/main
TOP_WORK ?= build/top/main
LANE_RESULTS = $(LANE_WORK)/results/asap7/rfib_lane/base
TOP_RESULTS = $(TOP_WORK)/results/asap7/rfib/base

# Release 1.4's lane is the base lane with the ECO in metal (flow lane-eco)
LANE_ECO_WORK ?= build/lane/eco
LANE_FINAL = $(LANE_ECO_WORK)/results/asap7/rfib_lane/eco

.PHONY: vectors vectors-check model-test bench bench-lane bench-top \
	kit lane-synth lane-floorplan lane-place lane-abstract top-synth top-floorplan top-place \
	lane-gate early early-lane early-top check-floorplan check-floorplan-lane \
	check-floorplan-top check-floorplan-final signoff ci

# reference model and test vectors
vectors:
	python3 model/rfib_vectors.py

vectors-check:
	python3 model/rfib_vectors.py --check

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_rfib_model.py

# Testbench on the RTL, once for each level's configuration. Mutants run too
# now that the bench passes (FUNCTION_CHECKS=lock,design,bench leaves them out).
FUNCTION_CHECKS = lock,design,bench,mutants

bench: bench-lane bench-top

bench-lane:
	signoff run signoff/rfib_lane.toml --only $(FUNCTION_CHECKS) --out build/bench/rfib_lane

bench-top:
	signoff run signoff/rfib.toml --only $(FUNCTION_CHECKS) --out build/bench/rfib

# implementation flow
kit lane-synth lane-synth-rtl lane-floorplan lane-place lane-abstract top-synth top-floorplan top-place:
	$(MAKE) -C flow $@ LANE_WORK=$(abspath $(LANE_WORK)) TOP_WORK=$(abspath $(TOP_WORK))

# The placed lane must have every macro legal and every supply pin on the grid.
lane-gate:
	signoff run signoff/rfib_lane.toml --only macros,grid -D work=$(LANE_WORK) -D eco=$(LANE_WORK) -D variant=base \
	  -D stage=3_place --out build/gate/rfib_lane

# constraints held to the limits before routing
early: early-lane early-top

early-lane:
	signoff run signoff/rfib_lane.toml -D work=$(LANE_WORK) --early $(LANE_RESULTS)/3_place.odb --out build/early/rfib_lane

# The top reads the routed lane's views once they exist, else the abstract of
# the placed lane, as the flow does.
TOP_LANE_VIEWS = $(if $(wildcard build/handoff/rfib_lane/rfib_lane.lef),build/handoff/rfib_lane,build/top/lane_abstract)

early-top:
	signoff run signoff/rfib.toml -D work=$(TOP_WORK) -D lane=$(LANE_WORK) -D views=$(TOP_LANE_VIEWS) --early $(TOP_RESULTS)/1_2_yosys.v --out build/early/rfib

# Placed design and flow settings against the floorplan and scan targets.
# CI reaches only the top's floorplan, which already fixes most of what the
# top's check reads, and gives it TOP_CHECK_DB.
check-floorplan: check-floorplan-lane check-floorplan-top

LANE_CHECK_DB ?= $(LANE_RESULTS)/3_place.odb
TOP_CHECK_DB ?= $(TOP_RESULTS)/3_place.odb

check-floorplan-lane:
	scripts/lane_floorplan_check.sh $(LANE_CHECK_DB)

check-floorplan-top:
	TOP_ODB=$(TOP_CHECK_DB) openroad -no_init -no_splash -threads 1 -exit scripts/top_floorplan_check.tcl

# The same checks on the routed layouts, where the keep-out test sees wires
check-floorplan-final:
	$(MAKE) --no-print-directory check-floorplan \
	  LANE_CHECK_DB=$(LANE_FINAL)/6_final.odb TOP_CHECK_DB=$(TOP_RESULTS)/6_final.odb

# Whole sign-off from a clean checkout: both levels to GDS, the lane before the
# top since the top's levels check reads the lane's run, then our own checks.
# The base lane, its views, the ECO and the ECO'd lane's hand-off views come
# first. The lane's sign-off then runs beside the top's flow, which reads
# those views.
FLOW_DIRS = LANE_WORK=$(abspath $(LANE_WORK)) LANE_ECO_WORK=$(abspath $(LANE_ECO_WORK)) TOP_WORK=$(abspath $(TOP_WORK)) \
	LANE_HANDOFF_VIEWS=$(LANE_HANDOFF)

.PHONY: signoff-lane signoff-top-flow signoff-top

signoff:
	$(MAKE) -C flow lane-final lane-views $(FLOW_DIRS)
	$(MAKE) check-base-lane
	$(MAKE) -j1 -C flow lane-synth-rtl lane-eco $(FLOW_DIRS)
	$(MAKE) -j1 views-lane
	$(MAKE) -j2 signoff-lane signoff-top-flow
	$(MAKE) signoff-top
	$(MAKE) views-top
	$(MAKE) -k own-checks

signoff-lane:
	signoff run signoff/rfib_lane.toml -D work=$(LANE_WORK) -D eco=$(LANE_ECO_WORK)

signoff-top-flow:
	$(MAKE) -j1 -C flow top-final $(FLOW_DIRS)

# The base lane must be release 1.3's: final DEF and netlist by the leading
# digits of their sha256 in runs/release_1_3.rst
.PHONY: check-base check-base-lane
check-base: check-base-lane

check-base-lane:
	scripts/compare_runs.py --level rfib_lane $(LANE_WORK) \
	  --digest 6_final.def=da45502055c66c5c --digest 6_final.v=c9b649f06f88c664

signoff-top:
	signoff run signoff/rfib.toml -D work=$(TOP_WORK) -D lane=$(LANE_ECO_WORK)

# Hand-off views of both levels. The lane's LEF and Liberty are the files that
# the top's flow reads, so they are written once, by the flow's lane-views.
HANDOFF ?= build/handoff
LANE_HANDOFF = $(abspath $(HANDOFF))/rfib_lane
TOP_HANDOFF = $(abspath $(HANDOFF))/rfib
VIEW_CORNERS = slow typical fast
VIEW_CORES = 4

LANE_VIEWS_MAKE = $(MAKE) -C flow lane-views NUM_CORES=$(VIEW_CORES) \
	LANE_WORK=$(abspath $(LANE_WORK)) LANE_VIEW_SOURCE=$(abspath $(LANE_FINAL)) LANE_VIEWS=$(LANE_HANDOFF)
LANE_SPEF_COPY = for corner in $(VIEW_CORNERS); do \
	cp $(LANE_FINAL)/6_final.spef $(LANE_HANDOFF)/rfib_lane_$$corner.spef; done
LANE_SDC_COPY = cp constraints/rfib_lane_func.sdc constraints/rfib_lane_shift.sdc $(LANE_HANDOFF)/
LANE_LIST_COPY = cp $(LANE_REPORTS)/scan_order.txt $(LANE_HANDOFF)/rfib_lane_scan_order.txt && \
	scripts/spare_list.py --list $(LANE_REPORTS)/spare_cells.txt --changes eco/rfib_lane_1_4.eco \
	  --netlist $(LANE_FINAL)/6_final.v --out $(LANE_HANDOFF)/rfib_lane_spare_cells.txt

# The top was built with the base lane's abstract, and the ECO keeps its new
# metal inside that abstract's obstructions. The base abstract is handed off
# again once it is seen to cover every shape of the ECO'd lane on M2 to M7.
# The ECO'd lane's own abstract is kept in the ECO's work folder.
PYTHON_EXE ?= /opt/eda/bin/python3
LANE_LEF_KEEP = mv $(LANE_HANDOFF)/rfib_lane.lef $(abspath $(LANE_ECO_WORK))/rfib_lane_eco_abstract.lef && \
	cp build/lane/base_views/rfib_lane.lef $(LANE_HANDOFF)/rfib_lane.lef && \
	$(PYTHON_EXE) scripts/lef_cover_check.py --lef $(LANE_HANDOFF)/rfib_lane.lef \
	  --gds $(LANE_FINAL)/6_final.gds --cell rfib_lane --layers M2 M3 M4 M5 M6 M7

TOP_VIEWS_MAKE = $(MAKE) -C flow top-views TOP_WORK=$(abspath $(TOP_WORK)) \
	LANE_VIEWS=$(LANE_HANDOFF) TOP_VIEWS=$(TOP_HANDOFF)
TOP_GDS_COPY = cp $(TOP_RESULTS)/6_final.gds $(TOP_HANDOFF)/rfib.gds
TOP_NETLIST_COPY = cp $(TOP_RESULTS)/6_final.v $(TOP_HANDOFF)/rfib.v
TOP_SPEF_COPY = for corner in $(VIEW_CORNERS); do \
	cp $(TOP_RESULTS)/6_final.spef $(TOP_HANDOFF)/rfib_$$corner.spef; done
TOP_SDC_COPY = cp constraints/rfib_func.sdc constraints/rfib_shift.sdc $(TOP_HANDOFF)/
TOP_LIST_COPY = cp $(TOP_REPORTS)/scan_order.txt $(TOP_HANDOFF)/rfib_scan_order.txt && \
	cp $(TOP_REPORTS)/spare_cells.txt $(TOP_HANDOFF)/rfib_spare_cells.txt

.PHONY: views views-lane views-top

views: views-lane views-top

views-lane:
	$(LANE_VIEWS_MAKE)
	$(LANE_SPEF_COPY)
	$(LANE_SDC_COPY)
	$(LANE_LIST_COPY)
	$(LANE_LEF_KEEP)
	scripts/handoff_manifest.py rfib_lane $(LANE_HANDOFF) --run $(LANE_ECO_WORK) --variant eco \
	  --command 'views=$(LANE_VIEWS_MAKE)' --command 'lef=$(LANE_LEF_KEEP)' --command 'spef=$(LANE_SPEF_COPY)' \
	  --command 'sdc=$(LANE_SDC_COPY)' --command 'lists=$(LANE_LIST_COPY)'

# The top's Liberty takes the lane's cells from the lane's hand-off views, so
# views-lane runs first (make views, or make signoff)
views-top:
	$(TOP_VIEWS_MAKE)
	$(TOP_GDS_COPY)
	$(TOP_NETLIST_COPY)
	$(TOP_SPEF_COPY)
	$(TOP_SDC_COPY)
	$(TOP_LIST_COPY)
	scripts/handoff_manifest.py rfib $(TOP_HANDOFF) --run $(TOP_WORK) \
	  --command 'views=$(TOP_VIEWS_MAKE)' --command 'gds=$(TOP_GDS_COPY)' \
	  --command 'netlist=$(TOP_NETLIST_COPY)' --command 'spef=$(TOP_SPEF_COPY)' \
	  --command 'sdc=$(TOP_SDC_COPY)' --command 'lists=$(TOP_LIST_COPY)'

# Own checks that signoff does not make, on the final layouts of both levels.

LANE_REPORTS = $(LANE_WORK)/reports/asap7/rfib_lane/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/rfib/base

.PHONY: own-checks check-reset check-reset-rtl check-reset-netlist check-scan check-scan-lane \
	check-scan-top check-slvt check-slvt-lane check-slvt-top check-flat-timing check-clock-tree

own-checks: check-base check-formal check-floorplan-final check-reset check-scan check-slvt check-flat-timing check-clock-tree \
	check-hold-cells check-spares check-wire-cap check-margins

# Hold cells in each routed level, at most half of release 1.1's clean run c3
# (6,726 in the lane and 4,312 at the top)
HOLD_CELLS_LANE_MAX = 3363
HOLD_CELLS_TOP_MAX = 2156

.PHONY: check-hold-cells
check-hold-cells:
	scripts/hold_cells_check.py --level lane --db $(LANE_FINAL)/6_final.odb --max $(HOLD_CELLS_LANE_MAX) \
	  --work build/own/hold_cells; \
	lane=$$?; \
	scripts/hold_cells_check.py --level top --db $(TOP_RESULTS)/6_final.odb --max $(HOLD_CELLS_TOP_MAX) \
	  --work build/own/hold_cells; \
	top=$$?; \
	test $$lane -eq 0 -a $$top -eq 0

# Spare cells: every planned cluster whole, tied low, supplied and clear of
# the port band, the macro halos (the flow's row halos) and the keep-out, and
# every cell within this many um (x plus y) of a free spare of each kind. The
# lane's spares that the 1.4 ECO uses are no longer tied or free.
SPARE_REACH_LANE = 25
SPARE_REACH_TOP = 50

.PHONY: check-spares
check-spares:
	scripts/spare_reach_check.py --level lane --db $(LANE_FINAL)/6_final.odb --bound $(SPARE_REACH_LANE) \
	  --clusters $(LANE_REPORTS)/spare_cells.rpt --halo 4 2 --used eco/rfib_lane_1_4.eco --work build/own/spares; \
	lane=$$?; \
	scripts/spare_reach_check.py --level top --db $(TOP_RESULTS)/6_final.odb --bound $(SPARE_REACH_TOP) \
	  --clusters $(TOP_REPORTS)/spare_cells.rpt --halo 1 1 --work build/own/spares; \
	top=$$?; \
	test $$lane -eq 0 -a $$top -eq 0

# Metal-only ECO trial on a copy of the routed lane: the stage, its checks
# and their fail tests (not part of the release)
.PHONY: eco-trial
eco-trial:
	scripts/eco_trial.sh $(abspath $(LANE_WORK)) build/eco/trial

# Lane mutant 15 proved equal to the true bank, and its bad copy seen to fail
.PHONY: check-formal
check-formal:
	tests/formal/mutant15/run.sh

# four-state reset simulation in Icarus, and no flop with an asynchronous
# clear or set, so that each domain takes its synchronized reset on one edge
check-reset: check-reset-rtl check-reset-netlist check-async-flops check-async-flops-netlist

.PHONY: check-async-flops check-async-flops-netlist
check-async-flops:
	scripts/async_flop_check.py

check-async-flops-netlist:
	scripts/async_flop_check.py --netlist $(TOP_RESULTS)/6_final.v $(LANE_FINAL)/6_final.v
	tests/async_flop_fails.sh $(TOP_RESULTS)/6_final.v build/own/async_flops

check-reset-rtl:
	scripts/reset_xcheck.py

check-reset-netlist:
	scripts/reset_xcheck.py --netlist $(TOP_RESULTS)/6_final.v $(LANE_FINAL)/6_final.v

# scan shift through every chain, lengths from the stitching's report
check-scan: check-scan-lane check-scan-top

check-scan-lane:
	scripts/scan_shift.py --level lane --netlist $(LANE_FINAL)/6_final.v \
	  --lane-chains $(LANE_REPORTS)/scan_chains.rpt --lane-order $(LANE_REPORTS)/scan_order.txt

check-scan-top:
	scripts/scan_shift.py --level top --netlist $(TOP_RESULTS)/6_final.v $(LANE_FINAL)/6_final.v \
	  --lane-chains $(LANE_REPORTS)/scan_chains.rpt --top-chains $(TOP_REPORTS)/scan_chains.rpt \
	  --lane-order $(LANE_REPORTS)/scan_order.txt --top-order $(TOP_REPORTS)/scan_order.txt

# SLVT share of each level's own cells
check-slvt: check-slvt-lane check-slvt-top

check-slvt-lane:
	SLVT_ODB=$(LANE_FINAL)/6_final.odb openroad -no_init -no_splash -exit scripts/slvt_share.tcl

check-slvt-top:
	SLVT_ODB=$(TOP_RESULTS)/6_final.odb openroad -no_init -no_splash -exit scripts/slvt_share.tcl

# flat setup and hold of the top with its four lanes, func and shift at SS and FF
check-flat-timing:
	scripts/flat_timing.py --top-netlist $(TOP_RESULTS)/6_final.v --lane-netlist $(LANE_FINAL)/6_final.v \
	  --top-spef $(TOP_RESULTS)/6_final.spef --lane-spef $(LANE_FINAL)/6_final.spef

# clock insertion delay and skew of each level at every corner, the top flat
CLOCK_CORNERS = SS TT FF

check-clock-tree:
	@mkdir -p build/own/clock_tree; status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  CLOCK_CORNER=$$corner CLOCK_SDC=constraints/rfib_lane_func.sdc \
	    CLOCK_LANE_NETLIST=$(LANE_FINAL)/6_final.v CLOCK_LANE_SPEF=$(LANE_FINAL)/6_final.spef \
	    CLOCK_TOP_NETLIST= CLOCK_TOP_SPEF= \
	    timeout 1200 sta -no_splash -exit scripts/clock_tree.tcl > build/own/clock_tree/lane_$$corner.log 2>&1 \
	    || status=1; \
	  grep -E '^(CLOCK|PASS|FAIL)' build/own/clock_tree/lane_$$corner.log; \
	  CLOCK_CORNER=$$corner CLOCK_SDC=constraints/rfib_func.sdc \
	    CLOCK_LANE_NETLIST=$(LANE_FINAL)/6_final.v CLOCK_LANE_SPEF=$(LANE_FINAL)/6_final.spef \
	    CLOCK_TOP_NETLIST=$(TOP_RESULTS)/6_final.v CLOCK_TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
	    timeout 1200 sta -no_splash -exit scripts/clock_tree.tcl > build/own/clock_tree/top_$$corner.log 2>&1 \
	    || status=1; \
	  grep -E '^(CLOCK|PASS|FAIL)' build/own/clock_tree/top_$$corner.log; \
	done; \
	test $$status -eq 0

# What CI runs after .ci/run has installed the tools. Every step runs even
# after a failure, and the last line counts them.
CI_STEPS = model-test vectors-check check-formal check-async-flops bench-lane bench-top lane-synth lane-synth-rtl lane-place lane-gate early-lane \
	check-floorplan-lane lane-abstract top-synth early-top top-floorplan check-floorplan-top

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step TOP_CHECK_DB=$(TOP_RESULTS)/2_floorplan.odb; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "== $$step failed"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# RC fit, pre-route wire capacitance, stage margins and IR feed points
.PHONY: rc-fit check-wire-cap check-margins ir-sources

rc-fit:
	scripts/rc_fit.py --db $(LANE_RESULTS)/6_final.odb --work build/rc/fit_lane
	scripts/rc_fit.py --db $(TOP_RESULTS)/6_final.odb --liberty $(LANE_HANDOFF)/rfib_lane_slow.lib --work build/rc/fit_top

# Both levels run even when the first fails
check-wire-cap:
	scripts/wire_cap_check.py --routed $(LANE_RESULTS)/6_final.odb --work build/rc/wire_cap_lane; \
	lane=$$?; \
	scripts/wire_cap_check.py --routed $(TOP_RESULTS)/6_final.odb --liberty $(LANE_HANDOFF)/rfib_lane_slow.lib \
	  --work build/rc/wire_cap_top; \
	top=$$?; \
	test $$lane -eq 0 -a $$top -eq 0

check-margins:
	scripts/stage_margins.py --design rfib_lane --flow-work $(LANE_WORK) --work build/rc/margins_lane; \
	lane=$$?; \
	scripts/stage_margins.py --design rfib --flow-work $(TOP_WORK) --work build/rc/margins_top; \
	top=$$?; \
	test $$lane -eq 0 -a $$top -eq 0

ir-sources:
	scripts/ir_sources.py --lane-db $(LANE_RESULTS)/6_final.odb --top-db $(TOP_RESULTS)/6_final.odb --out-dir signoff

# Clock groups of the flow SDCs, measured on the routed levels of run RUN
.PHONY: clock-groups
clock-groups:
	test -n "$(RUN)"
	GROUPS_LEVEL=rfib_lane GROUPS_NETLIST=$(LANE_RESULTS)/6_final.v GROUPS_SPEF=$(LANE_RESULTS)/6_final.spef \
	  GROUPS_SDC=constraints/rfib_lane_func.sdc GROUPS_OUT=constraints/rfib_lane_clock_groups.tcl GROUPS_RUN=$(RUN) \
	  sta -no_splash -exit scripts/clock_groups.tcl
	GROUPS_LEVEL=rfib GROUPS_NETLIST=$(TOP_RESULTS)/6_final.v GROUPS_SPEF=$(TOP_RESULTS)/6_final.spef \
	  GROUPS_SDC=constraints/rfib_func.sdc GROUPS_LANE_LIB=$(LANE_HANDOFF)/rfib_lane_slow.lib \
	  GROUPS_OUT=constraints/rfib_clock_groups.tcl GROUPS_RUN=$(RUN) \
	  sta -no_splash -exit scripts/clock_groups.tcl
