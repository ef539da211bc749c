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

<img src="runs/img/top_final_t6.png" width="480" alt="routed top of record run t6: four grey lanes, the top's logic coloured by module in the channels and the south band, spare cells in magenta, three spectrum buffers and the keep-out">

Routed top of record run t6 of release 1.3 (runs/release_1_3.rst), whose
layout release 1.4 keeps, drawn
from its final database by flow/rfib/layout_picture.tcl and
flow/rfib/layout_picture.py with fillers, decaps and taps left out. The
lanes are grey, the top's logic sits in the 12 um channels and the south
band, coloured by module, the spare-cell clusters are magenta, and the
keep-out is the red square on the south edge beside the three spectrum
buffers. Both levels end in SIGNOFF PASS, but the design is not signed off,
because some of our own checks and targets fail (see Status below). The
routed lane of t6, with a legend, is in `runs/img/lane_final_t6.png`, and
the lane of release 1.4 with its ECO in `runs/img/lane_eco_c6.png`.

## Targets

Slack figures are at SS with 5% OCV and the 30 ps uncertainty, hold at the
worst of SS, TT and FF. Every figure comes from clean run c6 of release 1.4
(runs/release_1_4.rst) unless the row names another run. Release 1.4 keeps
1.3's layouts, so the layout figures of record run t6 and clean run c5 of
release 1.3 (runs/release_1_3.rst) are also c6's, and rows that name t6 hold
for 1.4.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 8 samples a cycle, no stalls | 8.000 | bench `workload` in sign-off |
| input to output | at most 280 cycles | 274 on every beat | bench, all twelve runs |
| mutants, lane / top | 26 of 30 and 14 of 20 | 27/30 and 18/20, 30/30 and 17/20 | sign-off |
| coverage, lane / top | 90% of lines and branches | 100% and 98.8%, 100% and 99.0% | sign-off |
| core clock, lane | 1.0 GHz, no less than 1.2's +38.4 ps in 1.3, and 1.3's +28.3 ps in 1.4 | +28.5 ps setup at sign-off (SS, `rst_n` to a bank's reset flop; the 1.3 target is missed, R54, and the 1.4 bound is met) | lane c6 |
| core clock, top | 1.0 GHz, at least 1.1's +86.6 ps in 1.3, and 1.3's +76.5 ps in 1.4 | +76.4 ps setup at sign-off in func (SS, `u_lane3/scan_out[3]` to `scan_out[15]`; the 1.3 target is missed, R39, and the 1.4 bound by 0.09 ps, since the ECO made the lane's `scan_out[3]` 0.10 ps slower) | top c6 |
| hold | 10 ps uncertainty | lane +12.9 ps, top +13.0 ps at sign-off (FF) | lane c6, top c6 |
| flat timing, top with lanes | setup and hold met, func and shift, SS and FF | setup +56.9 ps, hold +12.9 ps (4 sessions with parasitics) | scripts/flat_timing.py |
| SLVT share | at most 25% a level | lane 0.0%, top 0.0% | scripts/slvt_share.tcl |
| lane utilization | 52% | 53.4% of the 31,603 um2 core, with 4,440 um2 of cells at sign-off, spares included | lane floorplan check on the routed lane |
| lane outline | at 52%, at most 32,100 um2 | 223.182 x 143.370 um, 31,998 um2 | lane t6 |
| die | 4:3 rectangle, at most 158,400 um2 | 458.406 x 344.790 um, 158,054 um2, 1.330 | top t6 |
| channels between lanes | at most 12 um | 12.000 um both ways | top floorplan check |
| keep-out | 40 um square, south edge centre | no cells, macros or signal routing (253,471 signal wire shapes, none inside) | top floorplan check on the routed top |
| static IR drop | 1% lane, 2% top (3% in all) | lane 0.462%, top 1.086% with the lanes' power | sign-off ir group |
| spare cells (1.3) | about 1 to 2% of each level's cell area, every cell within the plan's reach | lane 55 clusters, 72.2 um2 (1.63%), every cell within 20.5 um of each kind (bound 25 um), 5 spares used by the 1.4 ECO and 710 free; top 29 clusters, 38.1 um2 (1.97%), within 44.7 um (bound 50 um) | scripts/spare_reach_check.py, scripts/spare_list.py |
| runs that repeat (1.3) | two runs at the release commit give the same final DEF, netlist and GDS | t6 and c5 give the same final DEF and netlist byte for byte and the same GDS apart from its time stamps, at both levels (R55) | t6 and c5 |
| base layers (1.4) | 1.3's lane and top rebuilt unchanged, final DEF and netlist byte for byte | both levels as 1.3's digests, and the GDS, now without time stamps, byte for byte as c5's with its time words zeroed | c6, scripts/compare_runs.py |
| metal-only ECO (1.4) | no cell added, removed, resized or moved; LEF unchanged | 0, 0, 0 and 0, 15 nets rerouted; the hand-off LEF is 1.3's and covers every M2 to M7 shape of the ECO'd lane | sign-off frozen, scripts/lef_cover_check.py |
| hold cells | at most half of 1.1's, 3,363 lane and 2,156 top | lane 3,050, top 1,839 | scripts/hold_cells_check.py |
| pre-route wire capacitance | within 10% of extraction on 90% of nets over 20 um | lane 47.1% of 5,659 nets, top 42.2% of 2,076 nets, with the RC that the run sourced (missed; 1.2 gave 46.5% and 40.0%) | scripts/wire_cap_check.py |
| global-route setup slack | within 30 ps of sign-off, worst 500 endpoints | lane 49.1 ps, top 119.0 ps (missed; the top timed with the level's table, R49) | scripts/stage_margins.py |
| stage margins | each at most 80 ps | setup losses at placement, tree and global route of 308.7, 290.6 and 33.0 ps in the lane and 348.3, 84.9 and 119.0 ps at the top (missed) | scripts/stage_margins.py |
| cells | lane 44,000, top 20,000 (twice the estimates) | lane 26,492 (1.4 RTL) and top 11,352 synthesized (sign-off size) | sign-off |

SRAM views are typical only, and every figure that depends on them is an
estimate.

## Status

**Not signed off.** Release 1.4's clean `make signoff`, run c6 at a27b460
(runs/release_1_4.rst), rebuilds 1.3's lane and top byte for byte, applies
the zero-mode ECO to the lane in metal, and gives SIGNOFF PASS at both
levels (30 and 31 checks, lock and record applied, the lane with its
`[frozen]` table, `equiv` against the 1.4 RTL and goals of no cell added,
removed, resized or moved, the top with a `[frozen]` table that keeps every
layer of 1.3's top). `signoff run --release` at a27b460 on c6's layouts
gives SIGNOFF PASS at both levels (30 and 31 checks). The floorplan checks on the routed layouts, the mutant
proof, flat timing, scan shift against the re-stitched order, the
four-state reset simulation, the SLVT share, the clock tree, hold cells and
spare cells pass on c6's layouts. Our own checks of pre-route wire
capacitance and of stage margins fail as in every release and stand in
`signoff/pending`, and the setup slack of both levels is below its 1.3
target (R54, R39). The top also misses 1.4's bound of 1.3's +76.5 ps by
0.09 ps. The design is signed off only when those checks pass as well.
doc/design_review.rst gives the state of every review case, with R57 to R63
on release 1.4.

## Releases

A release is one commit whose clean `make signoff` made every figure of the
README, `doc/` and `signoff/pending`, or whose figures name their run.
This table is the record of each release. Git tags are not part of what
this repository hands over, since a fresh clone lists none, so no release
is named by a tag here.

| version | commit | run that made its figures | rfib_lane | rfib | `signoff run --release` |
|---|---|---|---|---|---|
| 1.0 | 73f76a8 | c2 (runs/clean_run.rst) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS at both levels |
| 1.1 | 85b84c4 | c3 (runs/release_1_1.rst) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS at both levels, 29 and 30 checks |
| 1.2 | b72601e | c4 (runs/release_1_2.rst) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS at both levels, 29 and 30 checks |
| 1.3 | 82eb4ef | c5, whose layouts are t6's (runs/release_1_3.rst) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks | SIGNOFF PASS at both levels on t6's build, 29 and 30 checks |
| 1.4 | a27b460 | c6, base layers 1.3's, lane ECO in metal (runs/release_1_4.rst) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks | SIGNOFF PASS at both levels on c6's layouts, 30 and 31 checks |

## Release 1.4

Release 1.4 changes zero mode: when the X or the Y sample of a channel lies
beyond K, both lane outputs for that channel are zero, and each flag still
marks its own sample, so a flagged channel is blank at the top's output.
Clip mode, the ports, the budgets and the latency do not change
(doc/specification.rst, Normalizer and Change record). The change is made in
metal alone with five of the lane's spare cells, on release 1.3's base
layers (commit a27b460, runs/release_1_4.rst, doc/baseline.rst
"Functional ECO", design review R57 to R63).

- The RTL change is in the lane only (`eco/rfib_lane_1_4.patch`), and
  `rtl/` holds 1.4. The base flow reverses the patch on a copy and checks
  the copy against 1.3's digests, so `make signoff` rebuilds 1.3's lane and
  top: their final DEF and netlist are 1.3's byte for byte, and the GDS is
  now written without time stamps (R55).
- `make -C flow lane-eco` applies `eco/rfib_lane_1_4.eco` to the rebuilt
  lane: two OAI21 and three inverters of clusters 09 and 13, 15 nets touched
  and 137 um of wire added. New metal stays inside the obstructions of 1.3's
  lane abstract, so the lane LEF is unchanged (R63), and each new DRC
  violation in the window against a held net is blocked and routed again
  (R62).
- Sign-off's `frozen` (cells added, removed, resized and moved all 0, 15
  nets rerouted), `equiv` against the 1.4 RTL synthesized alone, and `rtl`
  pass on the ECO'd lane. The top keeps 1.3's layout, its GDS is merged again
  with the ECO'd lane, and it is signed off with the new lane views under a
  `[frozen]` table that keeps every layer.
- The bench's zero case has 41 beats with only X and 41 with only Y beyond
  K. The bench passes on 1.4 and fails on 1.3's RTL and in the gate
  simulation of 1.3's lane netlists.

<img src="runs/img/lane_eco_c6.png" width="480" alt="ECO'd lane of clean run c6: the twelve memories in grey, the lane's logic coloured by module, free spare clusters in magenta and the five spares that the ECO uses in blue in the normalizers">

ECO'd lane of clean run c6, drawn from its `6_final.odb` by
flow/rfib/layout_picture.tcl and flow/rfib/layout_picture.py with
`-rd level=lane` and the change file's spares in blue: `spare_09` serves the
X normalizer and `spare_13` the Y normalizer, both in the green normalizer
block.

| figure | 1.3 (t6) | 1.4 (c6) |
|---|---|---|
| lane setup / hold at sign-off | +28.3 / +12.9 ps | +28.5 / +12.9 ps |
| top setup / hold at sign-off | +76.5 / +13.0 ps | +76.4 / +13.0 ps |
| lane / top cell area | 4,440.3 / 1,934.4 um2 | 4,440.3 / 1,934.4 um2 (no cell added) |
| lane / top power | 83.80 / 354.73 mW | 83.80 / 354.73 mW |
| lane wire length | 376,073 um | 376,210 um (+137 um) |
| lane free spares | 715 | 710 |
| ECO'd endpoints, worst setup / hold | +233.6 / +36.7 ps (c5) | +112.2 / +36.7 ps (trial e7 with d2's extraction; c6's lane is e7's byte for byte) |
| lane flow, ECO, lane sign-off | 66.9 minutes to GDS (t6) | 60.6, 9.5 and 11.3 minutes |
| top flow, top sign-off | 41.0 from placement and 21.6 minutes (t6) | 36.6 (beside the lane's ECO and sign-off) and 16.7 minutes |

| item | state |
|---|---|
| top setup | +76.42 ps against 1.3's +76.51 ps, on `u_lane3/scan_out[3]` to `scan_out[15]`: the lane's `scan_out[3]` clock-to-output grew by 0.10 ps, with the ECO's new wires near the lane's west edge |
| lane setup (R54), top setup (R39) | the 1.3 targets stay missed |
| `wire_cap_check`, `stage_margins` | see the table above and `signoff/pending`; the base is 1.3's, so their figures are too |
| ECO stage | the router meets no corner-spacing rule against held nets, which the stage's rounds work around (R62); the router still passes over the whole die (R56) |
| R49, R50 | stage margins time global route with the level's table, the re-stitch does not check what `remove_buffers` removed |

## Release 1.3

Release 1.3 makes the block ready for a metal-only ECO and keeps the RTL,
the locked bench and the locked limits of 1.0 (commit 82eb4ef,
runs/release_1_3.rst, doc/baseline.rst "Spare cells", design review R37 to
R54).

- Both levels carry spare-cell clusters in their base layers, placed on a
  grid over the logic after the power grid, tied low by a tie cell of their
  own, fixed and marked don't-touch. The four lanes carry the lane's 55
  clusters each, and the top has 29. The final report writes the spare
  list, and the hand-off views carry it with `scan_order.txt`.
- `make check-spares` checks that every planned cluster is whole, tied,
  supplied and clear of the port bands, the macro halos and the keep-out,
  and that every cell lies within the plan's reach of a spare of each kind.
- The top re-stitches its chains in strict arrival order (R37), and the
  re-stitch removes idle buffers through the resizer, by name (R38, R40).
- The top's global route estimates its clock nets with their own layer
  capacitance, which took the hold buffers that it adds from 1,000 + 73
  (c4) to 562 + 79 (t6).
- Each lane scan output gets a repeater halfway to the top's output buffer
  (R39).
- A metal-only ECO stage (`scripts/eco.sh`, `flow/common/eco.tcl`) rewires
  named spares from a change file and routes only the touched nets. Its
  checks of the base layers, the untouched wires and the equivalence each
  fail on a bad input, and its trial on t6's lane passes them and
  `signoff run` (runs/eco_trial.rst). The trial is not part of the release.

<img src="runs/img/lane_final_t6.png" width="480" alt="routed lane of record run t6 with a legend: the twelve memories in grey, the lane's logic coloured by module, spare clusters in magenta">

Routed lane of t6, drawn from its `6_final.odb` by
flow/rfib/layout_picture.tcl and flow/rfib/layout_picture.py with
`-rd level=lane`, with the histogram memories along the north edge, the
state memories in the south-west corner and the spare clusters in magenta.

Record run t6 ran both levels to GDS in a clone outside `/work` and signed each off with `--record`, and its figures are in `runs/signoff.csv` at 82eb4ef. `signoff run --release` ran at both levels on t6's build at 82eb4ef and gave SIGNOFF PASS (29 and 30 checks). The clean `make signoff`, c5, started at 82eb4ef in a fresh clone under `/work` with an empty `build/` and was neither pulled forward nor held. CI passed at ac907b0 in a clean clone with an empty HOME (15 passed, 0 failed, 19 minutes beside c5).

| figure | 1.2 (c4) | 1.3 (t6) |
|---|---|---|
| lane spares, area | none | 55 clusters, 715 cells, 72.2 um2 (1.63%) |
| top spares, area | none | 29 clusters, 377 cells, 38.1 um2 (1.97%) |
| lane utilization | 53.3% | 53.4% |
| lane hold cells, SI share | 3,160, 66.6% | 3,050, 71.0% |
| top hold cells, SI share | 2,251, 38.4% | 1,839, 40.5% |
| lane / top cell area | 4,404.6 / 1,914.6 um2 | 4,440.3 / 1,934.4 um2 |
| lane / top power | 83.66 / 354.18 mW | 83.80 / 354.73 mW |
| lane setup / hold at sign-off | +38.4 / +10.7 ps | +28.3 / +12.9 ps |
| top setup / hold at sign-off | +69.0 / +8.2 ps | +76.5 / +13.0 ps |
| lane flow and views, sign-off | 50.1 and 11.9 minutes (t4) | 66.9 and 10.5 minutes (t6, on a machine shared with two helpers' runs) |
| top flow, sign-off | 35.6 and 23.0 minutes (t4) | 41.0 minutes from placement and 21.6 minutes (t6's last top) |

Each cluster holds two each of INVx2, NAND2x1, NOR2x1 and BUFx4f and one
each of AOI21x1, OAI21x1, DFFHQNx1, TIEHIx1 and TIELOx1, all LVT, so the
lane has 110 of each of the first four and 55 of the rest, and the top 58
and 29. Hold cells by class are in runs/release_1_3.rst.

Open after 1.3, each listed in `signoff/pending` or the design review:

| item | state |
|---|---|
| lane setup (R54) | +28.3 ps against 1.2's +38.4 ps. The banks' reset net runs 113 um to 21 gates with 178 ps of slew at the far end, and the spares moved that placement |
| top setup (R39) | +76.5 ps against 1.1's +86.6 ps, on a lane's scan output to a `scan_out` port. The lane's own clock-to-output is 529 ps |
| `wire_cap_check`, `stage_margins` | see the table above and `signoff/pending` |
| ECO stage | the router passes over the whole die on each iteration, the equivalence proves registers by induction from matching states, and the stage was not run at the top (runs/eco_trial.rst) |
| R49, R50, R51 | stage margins time global route with the level's table, the re-stitch does not check what `remove_buffers` removed, the spare list is not compared with the netlist |

## Release 1.2

Release 1.2 recovers the hold buffers that the scan chains cost and keeps
the RTL of 1.0 (commit f9c2195, runs/release_1_2.rst, doc/baseline.rst
"Scan chains and hold", design review R18 to R39).

- After the clock tree each scan chain is re-ordered by clock arrival, in
  segments that keep it in its band of the lane or its channel region of
  the top, so that a hop's capture clock rarely comes after its launch
  clock (`rfib_scan_restitch`, database `4_2_stitch.odb`).
- Hold repair runs in two passes. Scan inputs get 18 ps, which covers the
  largest hold that 1.1's scan inputs lost from the tree to sign-off
  (15.6 ps), and every other endpoint keeps its margin of 25 ps (lane) or
  30 and 38 ps (top).
- The scan check compares each routed chain with the re-stitched order flop
  by flop, and `make check-hold-cells` counts the hold cells by class.
- The flow faults of 1.1 are fixed: the don't-use list holds in the
  detail-placement hooks (R18), the clock groups are applied after the
  floorplan's clean-up and removed before the tree, and a stage that reads
  a constraint matching nothing fails (R21 to R24), our RC checks take the
  RC file from the run's own logs (R19), and the kit's clock cells are taken
  by use (R26).

<img src="runs/img/lane_final_c4.png" width="480" alt="routed lane of clean run c4: the twelve memories in grey, the lane's logic coloured by module between them">

Routed lane of c4, drawn from its `6_final.odb` by
flow/common/layout_boxes.tcl and flow/common/layout_picture.py, with the histogram memories along the north edge and the
state memories in the south-west corner.

`make signoff` ran in a fresh clone under `/work` with an empty `build/`
(c4). It started at f9c2195, and the two commits up to b72601e change only
`runs/signoff.csv`, with the figures that record run t4 wrote with
`--record`. Each was pulled into the clone before the sign-off step that
reads it. `signoff run --release` ran at both levels on c4's build at
b72601e, and again at cbf8646, and gave SIGNOFF PASS each time (29 and 30
checks). Commits after b72601e change only documents, run records and the
project's own rows of `signoff/pending`. CI passed at f9c2195 and at
cbf8646 in a clean clone with an empty HOME (15 passed, 0 failed, 25
minutes at cbf8646 on a machine shared with the release runs).

| figure | 1.1 (c3) | 1.2 (c4) |
|---|---|---|
| lane hold cells, SI share | 6,726, 81.8% | 3,160, 66.6% |
| top hold cells, SI share | 4,312, 65.8% | 2,251, 38.4% |
| lane / top cell area | 4,648.2 / 2,060.9 um2 | 4,404.6 / 1,914.6 um2 |
| lane / top power | 83.87 / 355.08 mW | 83.66 / 354.18 mW |
| lane utilization | 54.0% | 53.3% |
| lane setup / hold at sign-off | +2.4 / +19.4 ps | +38.4 / +10.7 ps |
| top setup / hold at sign-off | +86.6 / +18.8 ps | +69.0 / +8.2 ps |
| lane flow and views, sign-off | 60.4 and 12.9 minutes (t2) | 50.1 and 11.9 minutes (t4) |
| top flow, sign-off | 41.9 and 18.8 minutes (t2) | 35.6 and 23.0 minutes (t4) |

The run times are those of the record runs, each of which shared the
machine with its clean run. Hold cells are counted in `6_final.odb` by
`scripts/hold_classes.tcl`, by the class of the pin that each protects:

| class | lane 1.1 | lane 1.2 | top 1.1 | top 1.2 |
|---|---|---|---|---|
| scan input only | 5,501 | 2,103 | 2,836 | 864 |
| flop data input | 179 | 187 | 97 | 121 |
| memory or lane input | 4 | 0 | 99 | 100 |
| combinational input ahead of a flop | 591 | 868 | 564 | 1,166 |
| more than one of these | 451 | 2 | 716 | 0 |

Open after 1.2, each listed in `signoff/pending` or the design review:

| item | state |
|---|---|
| top hold cells | 2,251, 95 over half of 1.1's. The SI cells fell to 864, the rest did not fall, and global route added 1,000 cells whose paths have a median of 69.1 ps of hold at sign-off. Trial t5 with strict arrival order at the top (R37) gave 2,104 cells (48.8%) and +74.7 ps of setup, and is not in the release |
| top setup (R39) | +69.0 ps against 1.1's +86.6 ps, on a lane's scan output to a `scan_out` port in the func mode, a path that the re-stitch does not touch |
| `wire_cap_check`, `stage_margins` | see the table above and `signoff/pending` |
| R38 | the top's re-stitch deletes buffers in the order of their object handles, so t4 and c4 routed the same netlist differently |

## Release 1.1

Release 1.1 keeps the RTL of 1.0 and changes the flow, the constraints
before the tree and our own checks (runs/release_1_1.rst,
doc/baseline.rst, design review R18 to R28):

- Each level estimates its wires before routing with its own RC table,
  fitted to c2's global route against extraction and sourced by the kit
  set-up. Our wire-capacitance and stage-margin checks read the RC file
  that `kit.mk` names for the level and fail on any other (from 1.2 on,
  the file that the run's own logs name).
- Until the tree exists, the flow SDCs give the memories, each clock gate
  and its registers, the free registers and the lanes' clock pins the
  latency that c2 measured at SS (`make clock-groups`).
- Slew repair aims 40% under the limit from placement on, the hold cells
  serve hold repair only, and BUFx16f is on the kit's clock-cell list that
  built the top's tree.
- The margins come from c2's losses, each stage timed with its own SDC.
- The floorplan checks run on the routed layouts, flat timing takes its
  port budgets from the top's own registers, and `make check-formal` proves
  lane mutant 15 equivalent.

In a fresh clone under `/work` with an empty `build/`, `make signoff` (c3)
built both levels to GDS, ran their whole sign-off, `make views` and our
own checks, which end with the two failures below. It started at
0f4468d. The commits up to 85b84c4 change only documents and the two sets
of rows in `runs/signoff.csv` that record run t2
(the same flow, at 0c3957b) wrote with `--record`, and each was pulled into
the clone before the sign-off step that reads it. Then `signoff run
--release` ran at both levels on that build, the lane's at 5f90bbf once the
lane's sign-off was done and the top's at 85b84c4 after `make views`. Both
gave SIGNOFF PASS with the release bars. Commits after 85b84c4 change only
documents, run records, this README and the wording of the project's own
rows in `signoff/pending`, which no sign-off verdict reads. The release
runs were repeated at cfbf3a7, on the same build, and both gave SIGNOFF
PASS again (29 and 30 checks). CI passed at cfbf3a7 in a clean clone with an
empty HOME (15 passed, 0 failed, 18 minutes).

| figure | 1.0 (c2) | 1.1 (c3) |
|---|---|---|
| lane setup / hold at sign-off | +21.9 / +18.4 ps | +2.4 / +19.4 ps |
| top setup / hold at sign-off | +8.2 / +13.1 ps | +86.6 / +18.8 ps |
| lane / top power | 83.67 / 354.28 mW | 83.87 / 355.08 mW |
| wire capacitance within 10%, lane / top | 40.6% / 28.5% as reported (38.1% / 32.1% on all nets with the table c2 ran with) | 48.6% / 38.8% |
| lane setup losses, placement / tree / global route | 360.3 / 276.3 / 41.1 ps | 219.5 / 98.0 / 24.9 ps |
| top setup losses, placement / tree / global route | 213.6 / 160.5 / 112.6 ps | 376.3 / 243.1 / 136.2 ps |
| global route from sign-off, lane / top | 47.4 / 141.5 ps | 58.2 / 136.2 ps |

The 1.0 losses were measured with the functional SDC at every stage and a
table that the flow never loaded, and the 1.0 wire-capacitance figures on
a subset of the nets; runs/release_1_1.rst gives c2 again with the new
method. The lane's setup slack fell to +2.4 ps, on the reset paths that
remain its largest class of loss.

Open after 1.1, and listed in `signoff/pending` and the design review:

| item | state |
|---|---|
| `wire_cap_check` | 48.6% and 38.8% against 90%; a per-layer table, which is all the estimator takes, reaches about 50% on these routes |
| `stage_margins` | the lane's reset tree grows after placement, the top's spectrum-buffer write data, zero_dm's sum and scan outputs lose up to 376 ps from placement and 243 ps from the tree, and global route estimates the top's clock nets about a third high |
| review R18 | the don't-use list is not in force in the detail-placement hooks (closed in 1.2) |
| review R22 | clock-group latencies applied at synthesis stay on pins that the floorplan removes (closed in 1.2) |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes, baseline for the next blocks (reStructuredText) |
| `rtl/` | SystemVerilog: `lane/`, `top/`, `lib/` (SRAM, clock gate and synchronizer wrappers) |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tb/` | top-level testbench and the SRAM simulation models |
| `constraints/` | SDC by level and mode |
| `flow/` | OpenROAD-flow-scripts configuration and our Tcl hooks: `kit/`, `common/`, `rfib_lane/`, `rfib/` |
| `scripts/` | our own checks: floorplan and kit cells, reset four-state simulation, scan shift, SLVT share, flat timing, clock tree, hold cells by class, spare cells and the spare list, the ECO stage with its keep-out, wire and DRC checks, the LEF cover check, run comparison, wire capacitance, stage margins, stage constraints, and the IR estimate and feed points |
| `eco/` | the release 1.4 lane change: the RTL patch against 1.3, the digests of 1.3's lane RTL, and the ECO change file |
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
(`make check-formal`), lock, design, bench and mutants at both levels, the
lane through placement with its macro and grid gate, the early checks at
both levels, and the floorplan checks, and ends with a line 'N passed, M
failed'.

Other targets: `make vectors` (regenerate `tests/cases/`), `make bench`,
`make lane-synth lane-place`, `make top-synth top-place`, `make early`,
`make check-floorplan`, `make own-checks` (the base against 1.3's digests, mutant proof, floorplan,
four-state reset, scan shift against the re-stitched order, SLVT share,
flat timing, clock tree, hold cells, spare cells, wire capacitance and
stage margins on the final layouts), `make -C flow lane-eco` (the 1.4 ECO
on the rebuilt lane), `make eco-trial` (the ECO stage with 1.3's trial
change file, its wire and DRC checks and their fail tests on a copy of the
routed lane), `make ir-sources` (the
IR feed points in `signoff/*.power.toml`), `make rc-fit` (the fitted RC
tables in `flow/kit/` from the routed levels), `make clock-groups RUN=name`
(the clock-group latencies of the flow SDCs from the routed levels), and `make signoff`, which rebuilds both levels'
1.3 base layers to GDS from a clean checkout, checks them against 1.3,
applies the 1.4 ECO to the lane, writes the views, runs `signoff` at both
levels and then our own checks, and fails where any fails. `build/` should be a link to a folder
under `/var/cache`.
