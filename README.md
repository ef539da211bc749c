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

<img src="runs/img/top_final_clean.png" width="480" alt="routed top of the clean run: four grey lanes, the top's logic coloured by module in the channels and the south band, three spectrum buffers and the keep-out">

Routed top of the clean run c2 (runs/clean_run.rst), drawn from its final
database by flow/rfib/layout_picture.tcl and flow/rfib/layout_picture.py
with fillers, decaps and taps left out. The lanes are grey, the top's logic
sits in the 12 um channels and the south band, coloured by module, and the
keep-out is the red square on the south edge beside the three spectrum
buffers. Both levels end in SIGNOFF PASS, but the design is not signed off,
because two of our own checks fail (see Status below).

## Targets

Slack figures are at SS with 5% OCV and the 30 ps uncertainty, hold at FF.
Every figure comes from the clean `make signoff` c2 at commit 73f76a8
(runs/clean_run.rst) unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 8 samples a cycle, no stalls | 8.000 | bench `workload` in sign-off |
| input to output | at most 280 cycles | 274 on every beat | bench, all twelve runs |
| mutants, lane / top | 26 of 30 and 14 of 20 | 28/30 and 18/20 (27/30 in the release run, see runs/clean_run.rst), 30/30 and 17/20 | sign-off |
| coverage, lane / top | 90% of lines and branches | 100% and 98.8%, 100% and 99.0% | sign-off |
| core clock, lane | 1.0 GHz | +21.9 ps setup at sign-off (SS, func and shift) | lane c2 |
| core clock, top | 1.0 GHz | +8.2 ps setup at sign-off (SS, core reset to a stream_out clock gate) | top c2 |
| hold at FF | 10 ps uncertainty | lane +18.4 ps, top +13.1 ps at sign-off | lane c2, top c2 |
| flat timing, top with lanes | setup and hold met, func and shift, SS and FF | setup +8.2 ps, hold +14.1 ps (4 sessions with parasitics) | scripts/flat_timing.py |
| SLVT share | at most 25% a level | lane 0.0%, top 0.0% | scripts/slvt_share.tcl |
| lane utilization | 52% | 53.5% of the core (cell area 4,485 um2 and macros 12,359 um2 in 31,603 um2) | sign-off figures, lane c2 |
| lane outline | at 52%, at most 32,100 um2 | 223.182 x 143.370 um, 31,998 um2 | lane c2 |
| die | 4:3 rectangle, at most 158,400 um2 | 458.406 x 344.790 um, 158,054 um2, 1.330 | top c2 |
| channels between lanes | at most 12 um | 12.000 um both ways | top floorplan check |
| keep-out | 40 um square, south edge centre | no cells, macros or signal routing | top floorplan check |
| static IR drop | 1% lane, 2% top (3% in all) | lane 0.378% (VDD) and 0.443% (VSS), top 1.044% and 1.083% with the lanes' 335 mW | sign-off ir group |
| pre-route wire capacitance | within 10% of extraction on 90% of nets over 20 um | lane 40.6%, top 28.5% (missed; best of three attempts 43.7% on lane r6) | scripts/wire_cap_check.py |
| global-route setup slack | within 30 ps of sign-off, worst 500 endpoints | lane 47.4 ps, top 141.5 ps (missed) | scripts/stage_margins.py |
| stage margins | each at most 80 ps | setup losses at placement, tree and global route of 360.3, 276.3 and 41.1 ps in the lane and 213.6, 160.5 and 112.6 ps at the top (missed) | scripts/stage_margins.py |
| cells | lane 44,000, top 20,000 (twice the estimates) | lane 26,448 and top 11,352 synthesized (sign-off size) | sign-off |

The lane's global route read the read-return bus from the banks into the
refresh engine about 100 ps better than extraction (runs/rc_correlation_lane.rst).
The banks now register their maintenance selects and data (runs/rtl_freeze.rst),
and the bus no longer limits setup. SRAM views are typical only, and every
figure that depends on them is an estimate.

## Status

**Not signed off.** One clean `make signoff` (c2, commit 73f76a8) gives
SIGNOFF PASS at both levels, and the floorplan checks, flat timing, scan
shift, the four-state reset simulation, the SLVT share and the clock tree
check pass on its layouts. Our own checks of pre-route wire capacitance and of stage margins
fail, each after three attempts, and stand in `signoff/pending` with their
figures and causes. The design is signed off only when those pass as well.
doc/design_review.rst gives the state of every review case.

## Release 1.0

The annotated tag `v1.0` marks commit 73f76a8, the commit of every figure
in this README that names no other run. In a fresh clone with an empty
`build/`, `make signoff` built both levels to GDS, ran their whole
sign-off, `make views` and our own checks (run c2, runs/clean_run.rst).
The clone was taken at 5f29b89 and brought to 73f76a8 before any sign-off
step, and the commit between them changes only the top's rows of
`runs/signoff.csv`. Then `signoff run --release` ran at both levels on
that build.

| level | sign-off in `make signoff` | `signoff run --release` |
|---|---|---|
| rfib_lane | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 29 checks |
| rfib | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |

The lane's release run started once `make signoff` had written the lane's
sign-off and views, while the top was still being built. The top's started
after `make views`. Both levels pass `signoff` with its release bars, and
the hand-off views in `build/handoff/` come from this build
(doc/integration.rst). The design as a whole is not signed off, because
two of our own checks fail after three attempts each. They stand in
`signoff/pending`:

| check | figure | cause |
|---|---|---|
| `wire_cap_check` | 40.6% of lane nets and 28.5% of top nets over 20 um are within 10% of extraction at global route, target 90% | Coupling to neighbouring wires, which no per-layer table carries, limits the estimate to about 50% even on exact routes. Attempts: the kit's table, a table fitted to routed wires, and global-route layer capacities from what detailed routing reaches (best 43.7% on lane r6). |
| `stage_margins` | setup losses at placement, tree and global route of 360.3, 276.3 and 41.1 ps in the lane and 213.6, 160.5 and 112.6 ps at the top, global route 47.4 and 141.5 ps from sign-off; at most 80 ps and 30 ps | The placement and tree losses are data-path losses that repair recovers, and a margin that size is over the 80 ps cap. Attempts: registered bank selects and data (the lane's global-route gap fell from 106.8 ps), the tree's clock latencies in the SDC from placement, and margins set from measured losses. |

Commits after 73f76a8 change only documents, run records, this README,
the wording of the project's own rows in `signoff/pending`, and the
`own-checks` target, which now runs the floorplan checks too (run by hand
on c2's placed databases, both pass).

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
`make check-floorplan`, `make own-checks` (floorplan, four-state reset, scan shift,
SLVT share, flat timing, clock tree, wire capacitance and stage margins on
the final layouts), `make ir-sources` (the IR feed points in
`signoff/*.power.toml`), and `make signoff`, which rebuilds both levels to
GDS from a clean checkout, runs `signoff` at both levels and then our own
checks, and fails where any fails. `build/` should be a link to a folder
under `/var/cache`.
