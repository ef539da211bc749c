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

<img src="runs/img/top_final_r10.png" width="480" alt="routed top of run r10: four grey lanes, the top's logic coloured by module in the channels and the south band, three spectrum buffers and the keep-out">

Routed top of run r10 (runs/top_r8.rst), drawn from its final database by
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
| mutants, lane / top | 26 of 30 and 14 of 20 | 28/30 and 18/20, 30/30 and 17/20 | sign-off of lane r8 and top r10 |
| coverage, lane / top | 90% of lines and branches | 100% and 98.8%, 100% and 99.0% | runs/bench_mutants.rst, 4f6bf62 |
| core clock, lane | 1.0 GHz | +57.8 ps setup at sign-off (SS, func and shift) | lane r8, runs/lane_r8.rst, RTL ea4a915, flow 6a6ffad |
| core clock, top | 1.0 GHz | +19.2 ps setup at sign-off (SS, an output port), +73.3 ps between registers | top r10, runs/top_r8.rst, flow 37fe9b0 |
| hold at FF | 10 ps uncertainty | lane +13.0 ps, top +14.1 ps at sign-off | lane r8, top r10 |
| flat timing, top with lanes | setup and hold met, func and shift, SS and FF | setup +55.7 ps, hold +14.1 ps (4 sessions with parasitics) | scripts/flat_timing.py on top r10 and lane r8 |
| SLVT share | at most 25% a level | lane 0.0%, top 0.0% | scripts/slvt_share.tcl on lane r8 and top r10 |
| lane utilization | 52% | 52.9% of the core (cell area 4,364 um2 and macros 12,359 um2 in 31,603 um2) | sign-off figures, lane r8 |
| lane outline | at 52%, at most 32,100 um2 | 223.182 x 143.370 um, 31,998 um2 | lane r8 |
| die | 4:3 rectangle, at most 158,400 um2 | 458.406 x 344.790 um, 158,054 um2, 1.330 | top r10 |
| channels between lanes | at most 12 um | 12.000 um both ways | top floorplan check, r10 |
| keep-out | 40 um square, south edge centre | no cells, macros or signal routing | top floorplan check, r10 |
| static IR drop | 1% lane, 2% top (3% in all) | lane 0.367% (VDD) and 0.435% (VSS), top 1.045% and 1.082% with the lanes' 334 mW | sign-off ir group, lane r8, top r10 |
| pre-route wire capacitance | within 10% of extraction on 90% of nets over 20 um | lane 40.3%, top 30.6% (missed; best of three attempts 43.7% on lane r6) | scripts/wire_cap_check.py, lane r8, top r10 |
| global-route setup slack | within 30 ps of sign-off, worst 500 endpoints | lane 39.6 ps, top 146.1 ps (missed) | scripts/stage_margins.py, lane r8, top r10 |
| stage margins | each at most 80 ps | setup losses at placement, tree and global route of 335.0, 221.2 and 39.6 ps in the lane and 359.3, 262.5 and 101.1 ps at the top (missed) | scripts/stage_margins.py, lane r8, top r10 |
| cells | lane 44,000, top 20,000 (twice the estimates) | lane 26,448 and top 11,352 synthesized (sign-off size) | lane r8, top r10 |

The lane's global route read the read-return bus from the banks into the
refresh engine about 100 ps better than extraction (runs/rc_correlation_lane.rst).
The banks now register their maintenance selects and data (runs/rtl_freeze.rst),
and in lane r8 that gap is 39.6 ps and the bus no longer limits setup. SRAM
views are typical only, and every figure that depends on them is an
estimate.

## Status

**Not signed off yet.** Both levels of the current RTL have a whole
sign-off run that ends in SIGNOFF PASS, but not from one clean
`make signoff`, which is what signs the design off. Lane r8 (the bank
change of runs/rtl_freeze.rst) passes with 28 checks (runs/lane_r8.rst),
without the threshold-swap stage that lane r6 needed. Top r10, built with
lane r8's own abstract and views and a planned clock tree, passes with
29 checks, and every layout, clock and timing class that failed in top r7
now passes (runs/top_r8.rst). Flat timing, scan shift, the four-state reset
simulation, the SLVT share and the clock tree check pass on these layouts.
The wire capacitance and stage margin targets are missed after three
attempts each (`signoff/pending`). doc/design_review.rst gives the state of
every review case.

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
