# Quillwort-RFIB

Quillwort-RFIB is the impulsive-RFI blanker and normalizer of the
pulsar-search back-end chip. It takes a 4 GHz dual-polarization band in 1,024
channels, four channels of X and Y power a cycle at 1.0 GHz, learns each
channel's median and MAD from a running 32-bin histogram, scales every sample
by them, clips or zeroes outliers and flags them. The top adds X and Y,
removes each spectrum's mean (zero-DM), flags broadband bursts and sends four
8-bit channels a cycle to the dedisperser. It is built in ASAP7 as four
hardened lane partitions (`rfib_lane`) and a top (`rfib`), with 51 SRAM
macros.

<img src="runs/img/top_place_run5.png" width="420" alt="placed top: four lanes, 12 um channels, south band with keep-out and buffers">

The picture is the placed top of run5 (runs/top_run5.rst): four lanes, the
12 um channels with the top's logic, and the south band with the keep-out
(red) and the three spectrum buffers.

**Status: not signed off.** RTL, model and testbench are complete at full
size and pass at both levels with mutants and coverage. Both levels are
placed within the 50 ps goal and have been taken through clock tree and
global route with timing met there. The lane is routed to GDS, and the
sign-off command's timing, placement, grid, macro, logic and lvs checks pass
on it. Its routing check fails on 18 markers at six port pins, its
electrical check on 156 slew pins, and its IR drop is 2.57% against 1%. The top has not been routed with the
routed lane's views, and the sign-off command has not made a whole run at
either level.
`signoff/pending` lists what is open, and doc/design_review.rst the state of
every review case. RTL freeze has not been declared, because the lane's
timing at extraction still calls for an RTL change.

## Targets

Slack figures are at SS with 5% OCV and the 30 ps uncertainty. A figure
marked "global route" is the flow's own, not sign-off's.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 8 samples a cycle, no stalls | 8.000 | bench `workload`, 4f6bf62 |
| input to output | at most 280 cycles | 274 on every beat | bench, all twelve runs, 4f6bf62 |
| mutants, lane / top | 26 of 30 and 14 of 20 | 28/30 and 18/20, 30/30 and 17/20 | runs/bench_mutants.rst, 4f6bf62 |
| coverage, lane / top | 90% of lines and branches | 100% and 98.8%, 100% and 99.0% | runs/bench_mutants.rst, 4f6bf62 |
| core clock, lane | 1.0 GHz | +22.1 ps setup at sign-off (SS, func and shift) | lane main, runs/lane_signoff_first.rst, 4962f74 |
| core clock, top | 1.0 GHz | +63.4 ps placed, +18.0 ps at global route | top run5, 72436b4 |
| hold at SS and FF | 10 ps uncertainty | lane +0.7 ps at sign-off; top +2.4 ps at global route | lane main, top run5 |
| SLVT share | at most 25% a level | 0% at both levels (placed trials) | scripts/slvt_share.tcl, lane run8, top final |
| lane utilization | 52% | 52.2% on the routed lane (51.3% at placement) | sign-off placement group, lane main, 4962f74 |
| die | 4:3 rectangle | 459.3 x 344.8 um, 1.332 | top run5, 72436b4 |
| channels between lanes | at most 12 um | 12 um both ways | top floorplan check, run5 |
| keep-out | 40 um square, south edge centre | no cells, macros or signal routing | top floorplan check, run5 |
| static IR drop | 1% lane, 2% top (3% in all) | lane 2.57% (missed), top not run | sign-off ir group, lane main, 4962f74 |
| pre-route wire capacitance | within 10% of extraction on 90% of nets over 20 um | 47.8% at global route (missed) | runs/rc_correlation_lane.rst, 4b2c727 |
| global-route setup slack | within 30 ps of sign-off, worst 500 endpoints | 134 ps on the lane (missed) | runs/rc_correlation_lane.rst |
| stage margins | each at most 80 ps | lane losses 463, 342 and 134 ps (missed) | runs/rc_correlation_lane.rst |
| cells | lane 44,000, top 20,000 (twice the estimates) | lane 26,428 (plan 22,000), top 13,250 after repair | lane main, top run5 |

The extracted figures come from a copy of the lane routed from an earlier
global route of the same run (21:29), so they are the first measure of how
far the flow's estimates are from extraction, not the final layout's. The
long paths that lose most are the lane's read-return bus into the refresh
engine and the write-data broadcast to the eight banks, which the RTL is to
register next to the banks. SRAM views are typical only, so every figure
that depends on them is an estimate.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review (reStructuredText) |
| `rtl/` | SystemVerilog: `lane/`, `top/`, `lib/` (SRAM, clock gate and synchronizer wrappers) |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench and the SRAM simulation models |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and our Tcl hooks: `kit/`, `common/`, `rfib_lane/`, `rfib/` |
| `scripts/` | our own checks: floorplan, reset four-state simulation, scan shift, SLVT share, flat timing |
| `signoff/` | signoff configurations, the locked limits, and `pending` |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the tools of the `chip` machine: OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with numpy and
pytest, and the installed `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS is signed off.

## Commands

The test command, which CI runs from a clean clone through `.ci/run`:

    make ci

It runs the model's tests and vector check, lock, design, bench and mutants
at both levels, the lane through placement with its macro and grid gate, the
early checks at both levels, and the floorplan checks, and ends with a line
'N passed, M failed'.

Other targets: `make vectors` (regenerate `tests/cases/`), `make bench`,
`make lane-synth lane-place`, `make top-synth top-place`, `make early`,
`make check-floorplan`, `make own-checks`, and `make signoff`, which
rebuilds both levels to GDS from a clean checkout, runs `signoff` at both
levels and then our own checks. `build/` should be a link to a folder under
`/var/cache`.
