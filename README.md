# Quillwort-RFIB

Quillwort-RFIB is the impulsive-RFI blanker and normalizer of the
pulsar-search back-end chip. It takes a 4 GHz dual-polarization band in 1,024
channels, four channels of X and Y power a cycle at 1.0 GHz, learns each
channel's median and MAD from a running 32-bin histogram, scales every sample
by them, clips outliers or, in zero mode, blanks the channel, and flags them. The top adds X and Y,
removes each spectrum's mean (zero-DM), flags broadband bursts and sends four
8-bit channels a cycle to the dedisperser. It is built in ASAP7 as four
hardened lane partitions (`rfib_lane`) and a top (`rfib`), with 51 SRAM
macros.

<img src="runs/img/top_final_t7.png" width="480" alt="routed top of record run t7: four grey lanes, the top's logic coloured by module in the channels and the south band, spare cells in magenta, three spectrum buffers and the keep-out">

Routed top of record run t7 of release 1.5 (runs/release_1_5.rst), drawn
from its final database by flow/rfib/layout_picture.tcl and
flow/rfib/layout_picture.py with fillers, decaps and taps left out. The
lanes are grey, the top's logic sits in the 12 um channels and the south
band, coloured by module, the spare-cell clusters are magenta, and the
keep-out is the red square on the south edge beside the three spectrum
buffers. Both levels end in SIGNOFF PASS, but the design is not signed off,
because two of our own checks fail (see Status below). The lane of release
1.4 and 1.5, with its ECO's spares in blue, is in `runs/img/lane_eco_c6.png`.

## Targets

Slack figures are at SS with 5% OCV and the 30 ps uncertainty, hold at the
worst of SS, TT and FF. Top figures come from record run t7 of release 1.5
(runs/release_1_5.rst). The lane's layout is release 1.4's, rebuilt in t7
byte for byte (final DEF, netlist and GDS), so its figures are those of
clean run c6 of release 1.4 (runs/release_1_4.rst) and record run t6 of
release 1.3 (runs/release_1_3.rst) where a row names them.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 8 samples a cycle, no stalls | 8.000 | bench `workload` in sign-off |
| input to output | at most 280 cycles | 274 on every beat | bench, all twelve runs |
| mutants, lane / top | 26 of 30 and 14 of 20 | 27/30 and 18/20, 30/30 and 17/20 | sign-off t7 |
| coverage, lane / top | 90% of lines and branches | 100% and 98.9%, 100% and 99.1% | sign-off t7 |
| core clock, lane | 1.0 GHz, no less than 1.2's +38.4 ps in 1.3 | +28.5 ps setup at sign-off (SS, `rst_n` to a bank's reset flop; the 1.3 target is missed, R54) | lane t7, as c6 |
| core clock, top | 1.0 GHz, at least 1.1's +86.6 ps in 1.3 | +89.6 ps setup at sign-off in func (SS, `u_lane0/scan_out[3]` to `scan_out[3]`; the 1.3 target is met again, R39) | top t7 |
| hold | 10 ps uncertainty | lane +12.9 ps, top +11.8 ps at sign-off (FF) | t7 |
| flat timing, top with lanes | setup and hold met, func and shift, SS and FF | setup +56.9 ps, hold +11.9 ps (4 sessions with parasitics) | scripts/flat_timing.py on t7 |
| SLVT share | at most 25% a level | lane 0.0%, top 0.0% | scripts/slvt_share.tcl on t7 |
| lane utilization | 52% | 53.4% of the 31,603 um2 core, with 4,440 um2 of cells at sign-off, spares included | lane floorplan check on the routed lane |
| lane outline | at 52%, at most 32,100 um2 | 223.182 x 143.370 um, 31,998 um2 | lane t7, as t6 |
| die | 4:3 rectangle, at most 158,400 um2 | 458.406 x 344.790 um, 158,054 um2, 1.330 | top t7 |
| channels between lanes | at most 12 um | 12.000 um both ways | top floorplan check on t7 |
| keep-out | 40 um square, south edge centre | no cells, macros or signal routing (255,289 signal wire shapes, none inside) | top floorplan check on the routed top |
| static IR drop | 1% lane, 2% top (3% in all) | lane 0.462%, top 1.085% with the lanes' power | sign-off ir group, t7 |
| spare cells | about 1 to 2% of each level's cell area, every cell within the plan's reach | lane 55 clusters, 72.2 um2 (1.63%), every cell within 20.5 um of each kind (bound 25 um), 5 spares used by the 1.4 ECO and 710 free; top 29 clusters, 38.1 um2 (1.95%), every cell within 44.8 um (bound 50 um) | scripts/spare_reach_check.py, scripts/spare_list.py on t7 |
| lane layout | release 1.4's lane, its base 1.3's | base DEF and netlist as 1.3's digests, ECO'd DEF, netlist and GDS as 1.4's byte for byte; frozen: 0 cells added, removed, resized or moved, 15 nets rerouted | t7, scripts/compare_runs.py, sign-off frozen |
| flops with an asynchronous clear | none, so that each domain enters reset on one edge | none in the RTL (1,532 flop cells) or in the final netlists (1,838 top and 4,270 lane kit flops and latches) | scripts/async_flop_check.py |
| hold cells | at most half of 1.1's, 3,363 lane and 2,156 top | lane 3,050, top 2,131 | scripts/hold_cells_check.py on t7 |
| pre-route wire capacitance | within 10% of extraction on 90% of nets over 20 um | lane 47.1% of 5,659 nets, top 40.7% of 2,002 nets, with the RC that the run sourced (missed) | scripts/wire_cap_check.py on t7 |
| global-route setup slack | within 30 ps of sign-off, worst 500 endpoints | lane 49.1 ps, top 130.0 ps (missed) | scripts/stage_margins.py on t7 |
| stage margins | each at most 80 ps | setup losses at placement, tree and global route of 308.7, 290.6 and 33.0 ps in the lane and 353.7, 75.9 and 130.0 ps at the top (missed) | scripts/stage_margins.py on t7 |
| cells | lane 44,000, top 20,000 (twice the estimates) | lane 26,419 and top 11,367 synthesized (sign-off size) | sign-off t7 |

SRAM views are typical only, and every figure that depends on them is an
estimate.

## Status

**Not signed off.** Release 1.5's record run t7 (runs/release_1_5.rst)
rebuilt release 1.4's lane byte for byte from a clean checkout and laid out
the top again with the mended RTL. The lane's `signoff run --release` at
dd9c6ea gives SIGNOFF PASS (30 checks, lock and record applied, the lane
with its `[frozen]` table, `equiv` against the lane RTL and goals of no
cell added, removed, resized or moved). The top's sign-off with `--record`
at dd9c6ea gives SIGNOFF PASS (29 checks, lock applied, its figures written to `runs/signoff.csv`). `signoff run --release` on the top at 70b760f, whose only change after dd9c6ea that sign-off reads is the top's rows in `runs/signoff.csv`, had not ended when this was written; by then 24 checks had passed and none had failed, with routing, mutants, drc, levels, goals and record still to run, and the end of the session stopped it. Our own checks on t7's
layouts: the lane's base against 1.3's digests, the mutant proof, the floorplan and keep-out on the routed layouts, the four-state reset simulation, the check for asynchronous flops, scan shift, SLVT share, flat timing, clock tree, hold cells and spare cells pass. Pre-route wire capacitance and stage margins fail
as in every release and stand in `signoff/pending`. The design is signed off
only when those checks pass as well. No clean `make signoff` from one
commit ran for 1.5; on this machine it takes about four and a half hours.
doc/design_review.rst gives the state of every review case, with R64 to R73
on release 1.5.

## Releases

A release is one commit at which the runs that made every figure of the
README, `doc/` and `signoff/pending` were made, or whose figures name their
run. Git tags are not part of what this repository hands over, since a
fresh clone lists none, so no release is named by a tag here.

| version | commit | run that made its figures | rfib_lane | rfib | `signoff run --release` |
|---|---|---|---|---|---|
| 1.0 | 73f76a8 | c2 (runs/clean_run.rst) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS at both levels |
| 1.1 | 85b84c4 | c3 (runs/release_1_1.rst) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS at both levels, 29 and 30 checks |
| 1.2 | b72601e | c4 (runs/release_1_2.rst) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS at both levels, 29 and 30 checks |
| 1.3 | 82eb4ef | c5, whose layouts are t6's (runs/release_1_3.rst) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS at both levels on t6's build, 29 and 30 checks |
| 1.4 | a27b460 | c6, base layers 1.3's, lane ECO in metal (runs/release_1_4.rst) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS at both levels on c6's layouts, 30 and 31 checks |
| 1.5 | 70b760f, layouts at dd9c6ea | t7, the lane 1.4's byte for byte and the top laid out again (runs/release_1_5.rst) | SIGNOFF PASS, 30 checks (`--release` at dd9c6ea) | SIGNOFF PASS, 29 checks (`--record` at dd9c6ea) | lane SIGNOFF PASS at dd9c6ea; top unfinished: 24 checks passed, none failed, stopped with the session |

## Release 1.5

Release 1.5 mends two faults of the top's RTL (commit dd9c6ea and the
records after it, runs/release_1_5.rst, design review R64 to R73).

- After an alignment error, a tlast that comes less than three cycles
  after the last accepted beat no longer ends the resynchronization, so
  beat 0 never reaches a histogram bank within four cycles of the bank's
  last increment, and the shortest restart loses no increment.
- `reset_sync` is two plain flops, so each domain enters and leaves reset
  on one edge (the third after the port changes, the fourth when the
  synchronizer resolves late), and `scripts/async_flop_check.py` keeps
  every flop free of an asynchronous clear.
- The RTL's assertions start once their reset has been seen on two edges,
  since the synchronized reset now reads random for the first two edges of
  a random start. The lane's part of this is `eco/rfib_lane_1_5.patch`,
  which its base flow takes out again, so the lane stays release 1.4's
  layout.
- The top is laid out again, on the ECO'd lane's hand-off views.
- New tests: the bench case `restart` at each bank phase, reset checks at
  the exact edge, and each reset swept over a status transfer. They fail on
  the 1.4 RTL.

| figure | 1.4 (c6) | 1.5 (t7) |
|---|---|---|
| top setup / hold at sign-off | +76.4 / +13.0 ps | +89.6 / +11.8 ps |
| top cell area / power | 1,934.4 um2 / 354.73 mW | 1,957.1 um2 / 354.74 mW |
| top synthesized cells | 11,352 | 11,367 |
| top wire length | 159,721 um | 158,976 um |
| top hold cells | 1,839 | 2,131 |
| lane | base 1.3's, ECO in metal | c6's lane byte for byte |
| lane flow to GDS, ECO and views | 60.6 and 9.5 minutes | 2 h 9 min and 21 minutes, on slower cores |
| top flow, top sign-off | 36.6 and 16.7 minutes | 73 and 62 minutes |

| item | state |
|---|---|
| top setup (R39), lane setup (R54) | the top's +89.6 ps meets 1.1's +86.6 ps again (R39); the lane's +28.5 ps stays below 1.2's +38.4 ps (R54) |
| `wire_cap_check`, `stage_margins` | see the table above and `signoff/pending` |
| clean run | no clean `make signoff` from one commit ran for 1.5; t7 built the lane at d62f041 and the top at dd9c6ea in one fresh clone |
| tests | no mutant of the draw lies in the new resynchronization counter; the bench sees only the zero-delay reset edges; the status sweep meets 20 of the handshake's 60 `clk` phases |
| ECO stage | the router meets no corner-spacing rule against held nets (R62) and passes over the whole die (R56) |
| repeated code | the assertion guard is the same seven lines in six modules |

Earlier releases are described in their run records (runs/release_1_1.rst
to runs/release_1_4.rst). Release 1.4 kept 1.3's top and merged its GDS
again with the ECO'd lane (flow target `top-eco-gds`), and signed the top
off under a `[frozen]` table that kept every layer of 1.3's top. A new top
layout needs neither, so both are gone from the tree, and they run at
commit a27b460. The lane's ECO (`eco/`, `scripts/eco.sh`, `make -C flow
lane-eco`) still makes the lane of 1.5.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, baseline for the next blocks (reStructuredText) |
| `rtl/` | SystemVerilog: `lane/`, `top/`, `lib/` (SRAM, clock gate and synchronizer wrappers) |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench and the SRAM simulation models |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and our Tcl hooks: `kit/`, `common/`, `rfib_lane/`, `rfib/` |
| `scripts/` | our own checks: floorplan and kit cells, reset four-state simulation and flops with an asynchronous clear, scan shift, SLVT share, flat timing, clock tree, hold cells by class, spare cells and the spare list, the ECO stage with its keep-out, wire and DRC checks, the LEF cover check, run comparison, wire capacitance, stage margins, stage constraints, and the IR estimate and feed points |
| `eco/` | the lane's changes since 1.3: the RTL patches of 1.4 (zero mode) and 1.5 (when the assertions start), the digests of 1.3's lane RTL, and the 1.4 ECO change file |
| `signoff/` | signoff configurations, the locked limits, and `pending` |
| `runs/` | the run table, run records and layout pictures |

## Tools

The project needs the tools of the `chip` machine: OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, SymbiYosys with yosys-abc, Verilator 5, Icarus Verilog,
KLayout, Python 3 with numpy and pytest, and the installed `signoff` command, which is the project's sign-off.
Only SIGNOFF PASS is signed off.

## Commands

The test command, which CI runs from a clean clone through `.ci/run`:

    make ci

It runs the model's tests and vector check, the proof of lane mutant 15
(`make check-formal`), the check for flops with an asynchronous clear on
the RTL, lock, design, bench and mutants at both levels, the lane through
placement with its macro and grid gate, the early checks at both levels,
and the floorplan checks, and ends with a line 'N passed, M failed'.

Other targets: `make vectors` (regenerate `tests/cases/`), `make bench`,
`make lane-synth lane-place`, `make top-synth top-place`, `make early`,
`make check-floorplan`, `make own-checks` (the lane's base against 1.3's
digests, mutant proof, floorplan, four-state reset and asynchronous flops,
scan shift against the re-stitched order, SLVT share, flat timing, clock
tree, hold cells, spare cells, wire capacitance and stage margins on the
final layouts), `make -C flow lane-eco` (the 1.4 ECO on the rebuilt lane),
`make eco-trial` (the ECO stage with 1.3's trial change file, its wire and
DRC checks and their fail tests on a copy of the routed lane, last run at
82eb4ef), `make ir-sources` (the IR feed points in
`signoff/*.power.toml`), `make rc-fit` (the fitted RC tables in
`flow/kit/` from the routed levels), `make clock-groups RUN=name` (the
clock-group latencies of the flow SDCs from the routed levels), and `make
signoff`. That rebuilds the lane's 1.3 base layers to GDS from a clean
checkout and checks them against 1.3, applies the 1.4 ECO, writes the
lane's views, lays out the top on them, runs `signoff` at both levels,
writes the top's views and then runs our own checks, and fails where any
fails. `build/` should be a link to a folder under `/var/cache`.
