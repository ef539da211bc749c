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

<img src="runs/img/top_final_r7_logic.png" width="480" alt="routed top of run r7: four grey lanes, the top's logic coloured by module in the channels and the south band, three spectrum buffers and the keep-out">

Routed top of run r7 (runs/top_r7.rst), drawn from its final database by
flow/rfib/layout_picture.tcl and flow/rfib/layout_picture.py with fillers,
decaps and taps left out. The lanes are grey, the top's logic sits in the
12 um channels and the south band, coloured by module, and the keep-out is
the red square on the south edge beside the three spectrum buffers.
The design is not signed off yet (see Status below).

## Targets

Slack figures are at SS with 5% OCV and the 30 ps uncertainty, hold at FF.
A figure marked "flow" is the flow's own report, not sign-off's.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 8 samples a cycle, no stalls | 8.000 | bench `workload`, 4f6bf62 |
| input to output | at most 280 cycles | 274 on every beat | bench, all twelve runs, 4f6bf62 |
| mutants, lane / top | 26 of 30 and 14 of 20 | 28/30 and 18/20, 30/30 and 17/20 | runs/bench_mutants.rst, 4f6bf62 |
| coverage, lane / top | 90% of lines and branches | 100% and 98.8%, 100% and 99.0% | runs/bench_mutants.rst, 4f6bf62 |
| core clock, lane | 1.0 GHz | +28.0 ps setup at sign-off (SS, func and shift) | lane r6, runs/lane_r4.rst, b42b306 |
| core clock, top | 1.0 GHz | +49.2 ps setup at sign-off (SS) | top r7, runs/top_r7.rst, 6ec1dfd |
| hold at FF | 10 ps uncertainty | lane +10.7 ps at sign-off, top -1.9 ps at sign-off on one scan input path (listed) | lane r6, top r7 |
| flat timing, top with lanes | setup and hold met, func and shift, SS and FF | setup +19.2 ps, hold +2.9 ps (4 sessions with parasitics) | scripts/flat_timing.py on r7 and r6 |
| SLVT share | at most 25% a level | lane 0.0%, top 0.0% | scripts/slvt_share.tcl on r6 and r7 |
| lane utilization | 52% | 53.0% of the core (cell area 4,422 um2 and macros 12,359 um2 in 31,664 um2) | sign-off figures, lane r6 |
| lane outline | at 52% | 223.614 x 143.370 um, 32,060 um2 | lane r4 to r6 |
| die | 4:3 rectangle | 459.270 x 344.790 um, 158,352 um2, 1.332 | top r6 and r7 |
| channels between lanes | at most 12 um | 12.000 um both ways | top floorplan check, r6 |
| keep-out | 40 um square, south edge centre | no cells, macros or signal routing | top floorplan check, r6 |
| static IR drop | 1% lane, 2% top (3% in all) | lane 0.38% (VDD) and 0.36% (VSS), top 1.354% (VDD) and 1.996% (VSS) | sign-off ir group, lane r6, top r7 |
| pre-route wire capacitance | within 10% of extraction on 90% of nets over 20 um | lane 41.1%, top 26.6% (missed) | scripts/wire_cap_check.py, lane r6, top r7 |
| global-route setup slack | within 30 ps of sign-off, worst 500 endpoints | lane 106.8 ps, top 70.2 ps (missed) | scripts/stage_margins.py |
| stage margins | each at most 80 ps | setup losses at placement, tree and global route of 306.9, 237.7 and 106.8 ps in the lane and 374.4, 178.9 and 52.6 ps at the top (missed) | scripts/stage_margins.py, lane r6, top r7 |
| cells | lane 44,000, top 20,000 (twice the estimates) | lane 24,571 synthesized, buffers and ties aside (sign-off size), top 10,331 synthesized (sign-off size) | lane r6, top r7 |

The lane's global route reads the read-return bus from the banks into the
refresh engine about 100 ps better than extraction. The flow's repairs work
on those estimates and do not see the difference, and the routed lane closes
setup by swapping 14 cells of those paths from RVT to LVT
(runs/lane_r4.rst). Registering that bus next to the banks, which shifts the
engine's interface by a cycle, is the structural fix. With RTL frozen it
waits for a report or review that calls for it. SRAM views are typical only,
and every figure that depends on them is an estimate.

## Status

**Not signed off.** The lane of the current RTL (run r8, with the bank
change of runs/rtl_freeze.rst) passes its whole sign-off: SIGNOFF PASS with
28 checks passed (runs/lane_r8.rst), setup +57.8 ps, hold +13.0 ps, IR
0.367% and 0.435%, without the threshold-swap stage that lane r6 needed. The
top has been rebuilt with that lane's own abstract and a planned clock tree
(runs/top_r8.rst). A whole sign-off of top r8 (not recorded) found nothing
left of top r7's failures in electrical, slack, clocks, lvs and macros, and
passed ir with the lanes' 83.58 mW each counted; it was stopped in its
routing check, which the lane's detailed abstract made very slow. Top r10,
with a coarser abstract and the pins and margins that r8 called for, is the
run to be signed off. The wire capacitance and stage margin targets are
missed (`signoff/pending`), and `make signoff` has not yet been run end to
end from a clean checkout. doc/design_review.rst gives the state of every
review case.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, baseline for the next blocks (reStructuredText) |
| `rtl/` | SystemVerilog: `lane/`, `top/`, `lib/` (SRAM, clock gate and synchronizer wrappers) |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench and the SRAM simulation models |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and our Tcl hooks: `kit/`, `common/`, `rfib_lane/`, `rfib/` |
| `scripts/` | our own checks: floorplan, reset four-state simulation, scan shift, SLVT share, flat timing, clock tree, wire capacitance, stage margins, and the IR estimate and feed points |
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
`make check-floorplan`, `make own-checks` (four-state reset, scan shift,
SLVT share, flat timing, clock tree, wire capacitance and stage margins on
the final layouts), `make ir-sources` (the IR feed points in
`signoff/*.power.toml`), and `make signoff`, which rebuilds both levels to
GDS from a clean checkout, runs `signoff` at both levels and then our own
checks, and fails where any fails. `build/` should be a link to a folder
under `/var/cache`.
