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

<img src="runs/img/top_place_trial.png" width="420" alt="placed top: four lanes, channels, south band">

The picture is the placed top of the trial run (runs/top_place_trial.rst).

**Status: not signed off.** Both levels have been placed. Clock trees,
routing and the whole sign-off run are open, and so is everything listed in
`signoff/pending`.

## Targets

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 8 samples a cycle, no stalls | 8.000 | bench `workload`, fa4176e |
| input to output | at most 280 cycles | 274 on every beat | bench, all twelve runs, fa4176e |
| core clock, setup at SS | 1.0 GHz | lane -0.4 ps placed, top -198 ps placed | lane run9, top rtl6 (runs/index.rst) |
| hold at SS and FF | 10 ps uncertainty | not measured after a clock tree | |
| SLVT share | at most 25% a level | 0% lane, 0% top (placed trials) | scripts/slvt_share.tcl on lane run8, top final |
| lane utilization | 52% | 51.3% | lane run9 |
| die | 4:3 rectangle | 484.7 x 332.4 um, 1.46:1 (missed) | top rtl6 |
| channels between lanes | at most 12 um | 12 um both ways | top floorplan check, rtl6 |
| keep-out | 40 um square, south edge centre | no cells, macros or signal routing | top floorplan check, rtl6 |
| static IR drop | 1% lane, 2% top (3% in all) | not run | |
| pre-route wire capacitance | within 10% of extraction on 90% of nets over 20 um | not run | |
| global-route setup slack | within 30 ps of sign-off | not run | |
| stage margins | each at most 80 ps | not measured | |
| cells | lane 44,000, top 20,000 (twice the estimates) | lane 26,589 at SEARCH_BINS 8, top 7,481 before scan | lane run9 synthesis, top synthesis |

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
