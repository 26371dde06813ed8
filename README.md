# Hubli-BEV

Hubli-BEV is the radar-camera bird's-eye-view (BEV) fuser of an imaging-radar SoC.
For each BEV grid cell it finds the four polar radar bins around the cell,
interpolates their 32-channel INT8 features bilinearly, gathers one 16-channel
camera vector near the cell and emits a 48-channel fused vector, one cell per
cycle at 1.06 GHz with a fixed latency of 24 cycles. It is built in ASAP7 as a long
west-to-east block of a mapper partition, four identical bank partitions and a top
level with the camera gather, about 121,000 cells at synthesis and 20 SRAMs.

![routed bev_fuser from its merged GDS](runs/bev_fuser-layout.png)

The routed block (629.4 x 126.4 um) of release 1.2, the build of commit 45cbe2b, drawn
from its merged GDS by `make picture`. From west to east it shows the mapper, the four banks
with their rows of four SRAMs, and the east region with the four camera SRAMs. The
top's strips and channels are hatched.

## Status

The block is not signed off in full. The specification's rule is one `make signoff`
with SIGNOFF PASS at every level and every own check passing, and the own checks
`flat-skew` and `flat-skew-round-even` fail: registers lie up to 31.2 ps (revision 1)
and 35.5 ps (revision 2) from the mean clock arrival at FF (30 allowed), and
neighboring boundary registers up to 43.3 and 43.2 ps apart (10 allowed).

The current build is that of commit c102cb7: one `make signoff NUM_THREADS=8` from a
fresh clone with an empty build folder inside the workspace
([record](runs/clean-build-c102cb7.rst)). Every configuration gives SIGNOFF PASS in it
(mapper 28, bank 29, top 30 and `bev_fuser_round_even` 31 checks passed, with the lock
and the record), and every own check but the two flat-skew checks passes. Revision 1 in it is release 1.3's at every stage, and a
second clean build of the same commit beside it came out the same at every level
(Repeatability).
Revision 2 is revision 1's routed top with the radar ties rounded to even and the ID
0x4245_5602, made as the functional ECO `round_even` on it (doc/specification.rst,
Radar sum, rounding and output; [ECO record](runs/eco-round-even.rst)). Its ECO added
815 cells, 8 of them buffers that hold its changed nets within the slew and
capacitance limits, moved no cell, and left the top's setup at SS 1.1 ps and hold at FF
0.6 ps below revision 1's.

Release 1.3, the build of commit 6a26427 ([record](runs/release-1.3.rst)), is the last
release. Its revision 1 is the current build's; its revision 2 has no slew repair
(807 cells added).

Rebuilding:

- The current build: `git checkout c102cb7 && make signoff`.
- Release 1.3 (both revisions): `git checkout 6a26427 && make signoff`. That commit's
  global route stage gives the mapper one of two layouts; only the one with routing sum
  37580204 gives release 1.3, and with the other its ECO route can stop (DRT-1231), its
  top can stop in finish on a clock pad's open supply pins, and its revision 2 can miss
  the slew limit on a changed net. Commits 622b86f, 9229ebe and c102cb7 carry the fixes.
- Revision 1 alone: `make gds-bev_fuser views-bev_fuser`; revision 2 adds
  `make gds-bev_fuser_round_even views-bev_fuser_round_even` on top of it.
- Release 1.2: `git checkout 45cbe2b && make signoff`.
- Release 1.1: `git checkout 4b7846c && make signoff`; its top's sign-off record is that
  of 2469c7e.
- Release 1.0: `git checkout 9fc8632 && make signoff`, the flow of 4760c45 with the fix
  to the checks' cell-model rule.

## Release 1.2

Release 1.2 is the build of commit 45cbe2b: one `make signoff NUM_THREADS=8` from a
fresh clone with an empty build folder inside the workspace, 1 h 29 min to build and
29 min of checks ([record](runs/release-1.2.rst)). Every level gives SIGNOFF PASS in
it (mapper 28, bank 29 and top 30 checks passed, the lock and the top's record
included), and every own check but `flat-skew` passes. With `--release` every level
gives SIGNOFF PASS again. The one-sided view check passes at every level: no port of
any interface reads more than 1 ps more slack through a view, timed with its hand-off
SDC, than in flat timing.

Changed since release 1.1:

- Every Liberty view carries its level's own timing: each setup and hold arc the
  required time with the level's derates, which no derate of the level above reaches,
  each clock-to-output arc the arrival at the constraints' load (the earliest path in
  the fast view, which serves hold), less the driving cells' delays into the view's pins
  (`flow/views.tcl`, `flow/view_edges.tcl`, `flow/view_arcs.py`). Each check arc is a
  table over the clock's and the data's slew at the pins, and each clock-to-output
  arc a table over the clock's slew and the load, so that a level above that drives
  the pins with other cells reads the level's timing at its own slews
  ([record](runs/timing-views.rst), Arcs over the slews at the pins).
- The top is built and signed off on these views and repairs hold into the partitions
  with 16 ps of uncertainty at their pins (24 ps in 1.1). Flat hold at FF rose from
  +4.8 to +7.8 ps.
- `make view-check` compares each view's port slacks, timed with its hand-off SDC, one
  way against flat timing at SS setup and FF hold in both modes.
- Flat timing runs at TT as well, counts the boundary skew over every register pair
  of every link, and the top's hand-off SDCs count from flat timing's reference edge.

The first build of release 1.2 (commit a6a5845, from two `make signoff` runs, with
scalar check arcs whose top view was up to 6.2 ps optimistic) is described in the
release record. The top's figures of a rebuild can move as the steps under
Repeatability give.

## Targets and results

Figures of the current build, that of commit c102cb7 ([record](runs/clean-build-c102cb7.rst)), where the row names it, for revision 1 (equal to release 1.3's and 1.2's) and revision 2 (`bev_fuser_round_even`); the other rows are release 1.1's, the build of commit 4b7846c, whose RTL and partition flow the later releases keep.

| Target (specification) | Result | Run |
|---|---|---|
| clk 1.06 GHz (943.4 ps) at SS with OCV, 28 ps setup uncertainty | current build: worst setup slack: bank +12.0 ps, mapper +21.3 ps, top +70.6 ps (revision 2: +69.5 ps) through the partitions' views | sign-off runs of `make signoff` |
| hold at FF with OCV and 8 ps uncertainty | current build: bank +8.1 ps, mapper +8.2 ps, top +8.3 ps (revision 2: +7.7 ps) | same runs |
| throughput 999 per 1000 cycles at 32 lanes | 1000 | bench workload, same runs |
| latency at most 34 cycles, the same for every cell without a wrap stall | 24, minimum 24, maximum 24 | same runs |
| multiply lanes 16 to 32 | 32 | [synthesis trial](runs/synthesis-trial.rst) |
| die area at the RTL freeze outline: top 79,540 um², bank 13,380 um², mapper 6,535 um² | 79,534, 13,375 and 6,532 um² | same runs |
| starting utilization: bank 50%, mapper 58% | floorplan: bank 49.7%, mapper 57.8%; after routing 56.4% and 63.6% | `make check_final-LEVEL` in `make signoff` |
| SLVT at most 32% of cells per level | current build: bank 16.6%, mapper 18.8%, top 10.0% (revision 2: 9.3%) | `make check-slvt SLVT_STAGE=final` |
| static IR drop at most 3% per rail, top and partition together (top's share 2%) | current build: bank 0.65%, mapper 0.37%, top 1.40% in both revisions, summed 2.05% and 1.77% (estimates) | sign-off runs, `make check-ir` |
| testbench: every run passes, mutants 26 of 30 and 14 of 20 in control logic, 90% coverage | every run passes; mutants caught: top 29 of 30 and 18 of 20, bank 29 of 30 and 20 of 20, mapper 30 of 30 and 20 of 20, each survivor shown equivalent ([record](runs/tests-resets-mutants.rst)); lines and branches: top 99.2% and 98.8%, bank and mapper 100%; revision 2 (twelve runs, with `test=ties`): 29 of 30 and 18 of 20, 99.2% and 98.9%, and its tie test fails on revision 1's RTL and on three tie mutants (`make check-negative-round-even-bench`, [record](runs/eco-round-even-bench.txt)) | sign-off runs |
| routed sign-off of every level | current build: SIGNOFF PASS mapper 28, bank 29, top 30 and revision 2 31 checks passed (its frozen, equiv and rtl checks included) in `make signoff`; release 1.3 also with `--release` | `make signoff`, [record](runs/clean-build-c102cb7.rst) |
| flat timing across both levels at SS and FF, func and shift | current build: setup worst +12.7 ps (SS), hold worst +7.8 ps (FF, +8.2 ps in shift); revision 2 +12.7 ps and +7.7 ps (+7.7 ps in shift) | `make flat` in `make signoff`, [record](runs/clean-build-c102cb7.rst) |
| every register within 30 ps of the mean clock arrival | current build: 23.5 ps at SS, 28.8 ps at TT: met; 31.2 ps at FF: not met; revision 2 29.2 ps at SS: met; 33.7 ps at TT and 35.5 ps at FF: not met | same |
| neighboring partitions' boundary registers within 10 ps | current build, over every register pair of every link: 26.0 ps at SS, 32.8 ps at TT, 43.3 ps at FF; revision 2 32.0, 35.2 and 43.2 ps: not met | same, [record](runs/clean-build-c102cb7.rst) |
| scan shift through every chain | bank 983 and 984 flops, mapper 1,341 and 1,342, top 6,123, 6,128 and 82 (`cfg_clk`) in both revisions, every chain shifts | `make check-scan-LEVEL SCAN_STAGE=final` |
| four-state reset simulation | no control output unknown after reset, in both revisions | `make check-xsim` |

## RTL freeze

The RTL is frozen at commit 13ed33c. The last changes before the freeze came from
the bank's routed timing: the chain adder became the module `bev_chain_adder`,
which synthesis maps on its own against a delay target, and each lane group
registers its weight once for every four lanes. A later RTL change needs a reason
from a report, a review or a failing test.

| Level | Cells at synthesis | Cell area with scan flops (um2) | Utilization | Outline (um) |
|---|---|---|---|---|
| `bev_bank` | 21,331 | 2,771.8 | 50% | 111.456 x 120 |
| `bev_mapper` | 27,396 | 3,554.0 | 58% | 54.432 x 120 |
| `bev_fuser`, own logic | 8,726 | 1,304.0 | | die 629.424 x 126.36 |

A partition's width is its cell area at the specification's utilization over a core
117.84 um tall, with the bank's four SRAMs and their 2 um halos (7,293 um2) added.
West to east, the die holds a 6.048 um west strip, the mapper, the four banks and a
97.2 um east region, with 5.184 um channels between them and a 5.952 um south
channel below. It is 629.424 x 126.36 um (4.98:1).

## Release 1.1

Release 1.1 is the build of commit 4b7846c: one `make signoff` from a fresh clone with
an empty build folder, 1 h 51 min to build and 37 min for the checks on a 15-core AMD
EPYC machine. `signoff run signoff/LEVEL.toml --release` on its databases gave SIGNOFF
PASS at every level: `bev_mapper` 28 checks passed, `bev_bank` 29 and `bev_fuser` 30
([record](runs/release-1.1.rst)). Its figures are those of the table above. `make
handoff` collected the views of every level from those databases, with stand-alone
SDCs for each mode and corner. `make handoff-check` loaded them in 18 fresh OpenROAD
sessions that cannot see the sign-off installation, all LOAD-PASS, and `make
handoff-check-timing` found each level's worst port slacks at SS within 0.001 ps of the
database's ([record](runs/release-1.1.rst), method in [runs/handoff.rst](runs/handoff.rst)). The
chip team places the block from build/handoff/bev_fuser with the notes in
[doc/integration.rst](doc/integration.rst).

Signed off by the sign-off command, the release misses two of the specification's
targets, which stand in `signoff/pending` as `flat-skew`:

| Missed | Release 1.0 | Release 1.1 | Release 1.2 | Target |
|---|---|---|---|---|
| every register within 30 ps of the mean clock arrival | 31.1 ps at SS, 31.7 ps at FF | 27.2 ps at SS, 33.0 ps at FF | 23.5 ps at SS, 31.2 ps at FF | 30 ps |
| neighboring partitions' boundary registers within 10 ps | 49.3 ps at SS, 46.0 ps at FF | 28.2 ps at SS, 34.4 ps at FF | 26.0 ps at SS, 43.3 ps at FF, over every register pair of every link | 10 ps |

The top's branches are balanced to the partitions' mean at SS on the extracted wires.
What is left is the spread inside the east branch's own tree, whose late end holds the
merge's registers that take `psum` from bank 3, the difference between SS and FF in the
top's trees, and the ECO's full reroute, which moves the tree's wires after they were
measured ([record](runs/clock-skew.rst)). Flat timing meets setup and hold at every
boundary, hold by +4.8 ps at FF.

Known weaknesses of releases 1.2 and 1.3 and of the current build:

- The banks' SRAMs are clocked 30 to 36 ps ahead of the mean register arrival and the
  camera SRAMs 45 to 46 ps at SS, where the plan asks for 50 ps. The SRAMs' input hold
  is met in flat timing at FF by at least 17.4 ps (camera SRAM data) and 13.6 ps (bank
  SRAM data), estimates on the typical-only model (release 1.2 build, flat timing).
- The SRAMs have no layout and only a typical timing model, so every SRAM path, the
  power and the drop are estimates, and DRC and LVS take the SRAMs as their LEF pins.
- DRC runs on the windows that the sign-off samples (164 of the top's 819); 71,406
  markers (72,809 in revision 2 of the current build, 72,797 in release 1.3's) in 16
  rules that stock blocks break are not judged.
- The scan check shifts only. No capture cycle and no fault coverage were checked.
- The hand-off SDCs were read by OpenROAD only.
- The views' arcs are exact at the slews that the constraints' driving cell gives at
  the pins and interpolated between 5 and 80 ps of clock slew and 5 and 120 ps of data
  slew elsewhere. The one-sided view check drives the partitions' views with that
  driving cell, so at the partitions it tests the anchor; the partitions' tables at
  other slews are tested only through the top's view check, where the top's own
  drivers set the slews.
- The fast views are hold views: their clock-to-output arcs hold the earliest paths,
  so setup is to be timed with the slow views.
- The view's own SDC (views/LEVEL.sdc) keeps reference pins and is written at SS
  only, so the chip takes the hand-off SDCs ([record](runs/handoff.rst)).
- Release 1.2 and every later build ran on one kind of machine (15-core AMD EPYC).
  Their flat hold margin of +7.8 ps at FF was not shown on another kind of CPU, where
  release 1.0's top moved by up to 2.8 ps in flat hold. That a clean build repeats is
  shown on that machine at eight threads only (Repeatability).
- The incremental global route's pin access, whose result gave the mapper two layouts,
  also serves the ECO rounds of `flow/eco.tcl` and revision 2's `eco_route`, which route
  in detail in the same session. No build has been seen to differ there, and the cause
  of the race inside the pin access was not traced in the router
  ([record](runs/global-route-repeat.rst)).
- Revision 2's slew repair judges the changed nets on placement estimates, with 20%
  margin for the route, and the flow has no repair after the ECO's route. In the
  current build the route made some repaired nets' slew up to 1.45 times their
  estimate; the worst pin, `eco_re_c20_any_low/B`, was estimated at 215.7 ps and
  routed at 297.7 ps, 22.3 ps under the limit
  ([record](runs/clean-build-c102cb7.rst), Revision 2 and its slew repair). On another
  revision 1 a repaired net that the route lengthens as much could break the limit,
  which only the sign-off's electrical check would find.
- Revision 2's ECO reroutes nets beyond its own while the detailed router clears its
  violations: in release 1.3, 220 beyond its 1,362, 23 of them clock nets with the three
  trunks among them; in the current build, 231 beyond its 1,370, not sorted by kind. The
  frozen check does not compare wires, and in release 1.3 the flat skew rose by up to
  6.3 ps at SS ([record](runs/eco-round-even.rst), Clock wires moved).
- Revision 2's tie rule on a saturated result (0x7e above the range) cannot be reached
  through the inputs, since the weights sum to 256, and is tested in the model only. The
  mutant draw of `bev_fuser_round_even` placed no mutant in the tie logic; three tie
  mutants of tests/cases/round_even stand in.
- The ECO route's answer to the router's DRT-1231 stop rests on an inferred cause (a
  worker edge cutting a sliver off the pin's M2 shape), which was not traced in the
  router. It met two failing inputs, both on the mapper's a8322033 layout: the f366b7d
  build's, run by hand, and a `make signoff` of commit e2127c7 on an 8-core AMD EPYC
  machine, where `route_runs.sh` ran; one move of the grid cleared the stop in both. The
  global route stage of c102cb7 no longer gives that layout. The make loop and the
  procedures are otherwise tested with stand-ins only. The partitions' and the top's own detailed routes
  (`flow/route.tcl`, `flow/eco.tcl`) have no such answer: a DRT-1231 stop there would
  stop the build. None has stopped so in any build.
- The hold repair's legalisation in `flow/eco.tcl` does not check pin access, as the
  ECO `round_even` now does after its own.
- Every top stage's content stamp now holds the partitions' views (commit 349a733).
  Before it, a change of the views that left the top's floorplan database equal left
  its later stages stale; the releases were clean builds and are not affected.
- The testbench cannot show a late synchronizer sample, so the reset lengths are
  tested at their minimum but not against a lost cycle (Hubli-BEV specification,
  section Verification).

## Release 1.0

Release 1.0 is the clean build of commit 4760c45. `signoff run signoff/LEVEL.toml
--release` on its databases gave SIGNOFF PASS at every level: `bev_mapper` 28 checks
passed, `bev_bank` 29 and `bev_fuser` 30 ([record](runs/release-1.0.rst)); its figures
stand beside 1.1's in [the 1.1 record](runs/release-1.1.rst). It missed the same two
targets by more, because the bank's four SRAM clock taps loaded its root net and made
the north half of every bank about 30 ps late. Its views carried the clock tree paths of
OpenROAD's `write_timing_model`, which leave out the partitions' trees, and its hand-off
SDCs sourced the sign-off installation's port-budget procedures.

## Repeatability

On one kind of machine and at one thread count, a clean build repeats: two clean
builds of commit c102cb7, side by side on one 15-core AMD EPYC machine at eight
threads a stage, gave equal stage-figures lines at every stage of every level of both
revisions, equal netlists, SPEF (but for their date line) and Liberty and LEF views, and
GDS that `strmcmp` finds equal ([record](runs/clean-build-c102cb7.rst)).

Before commit c102cb7 it did not. The global route stage ran its last whole route in the
session that had repaired the placement, on the access points that the incremental
global route's pin access had written for the cells that detailed placement moved or
turned. For one clock buffer of the mapper, `clkbuf_leaf_49_pipe_clock`, that pin
access came out one of two ways on the same placement, and the mapper routed to one of
two layouts (routing sums 37580204 and a8322033); the top's timing-driven placement then
made another top of each, whose cell area lay 2.3% apart. The stage now writes the
repaired placement, and a new session runs pin access of the whole placement and the
whole global route (`flow/global_route.tcl`). Two runs of it from one mapper `cts.odb`,
whose repair sessions wrote the two access points, gave the same guides and the same
detailed route ([record](runs/global-route-repeat.rst)); `make check-negative-guides`
tests that the route step replaces access points that a database holds from an earlier
placement. The new stage gives the layouts of release 1.3 at every level. The
comparison of the two earlier builds is kept in
[runs/repeatability-1.2.txt](runs/repeatability-1.2.txt).

Two builds of commit 9fc8632 on two AMD EPYC machines had agreed at every stage of
every level, and a rerun of the mapper's detailed route from its own global route gave
the same routing. On another CPU (the clean build of release 1.0 ran on an Intel Xeon)
the partitions' slacks, power and drop repeated, while the top's timing-driven
placement carried a difference in the last digits into a different top
([record](runs/repeatability.rst)).

The top's figures moved as follows between the two kinds of machine, so their last
digits are not to be trusted beyond these steps.

| Top figure | Xeon, 4760c45 | EPYC, 9fc8632 | moved |
|---|---|---|---|
| setup SS / hold FF, partitions by their views | +76.8 / +9.3 ps | +87.3 / +8.4 ps | 10.5 / 0.9 ps |
| cell area, routed wire | 1,520.2 um², 155,387 um | 1,549.9 um², 157,544 um | 2.0%, 1.4% |
| unjudged DRC markers, SLVT share | 153,843, 10.8% | 154,080, 10.7% | 0.2%, 0.1 point |
| flat hold FF, func / shift | +3.8 / +5.0 ps | +3.0 / +2.2 ps | 0.8 / 2.8 ps |
| registers off the mean, SS / FF | 31.1 / 31.7 ps | 35.4 / 29.1 ps | 4.3 / 2.6 ps |
| boundary skew, SS / FF | 49.3 / 46.0 ps | 51.6 / 42.7 ps | 2.3 / 3.3 ps |

Each stage's log ends with one line of figures (`stage-figures LEVEL STAGE:`) with
sums of its placement and routing, and `make stage-figures` prints the same lines from
a build's saved databases, so two builds can be compared and the first stage at which
they part read off.

## Using the repository

Tools: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` signs a
level off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and
KLayout with its Python module, with the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make -j4 ci NUM_THREADS=8` | the test command (`.ci/run` of commit 8261c19: 7 min 51 s on an idle 15-core machine): bench, coverage and mutants at every level, the bank through global placement with its plan check, the early sign-off checks at every level, the ECO's pin access and route-run cases (`make check-negative-pin-access`), the global route's access point case (`make check-negative-guides`) and the ECO's slew repair case (`make check-negative-eco-repair`) |
| `make signoff` | every level from RTL to its routed, filled GDS and views (partitions side by side, then the top on their routed views, every ECO stage included), then `signoff run` on each level and the own checks; one line a step in build/signoff/steps and a non-zero exit if any fails. Run again with nothing changed, it reruns only the checks. 1 h 29 min to build and 29 min for the checks for release 1.2 on a 15-core AMD EPYC machine |
| `make handoff`, `make handoff-check`, `make handoff-check-timing` | the hand-off views of every level into build/handoff/LEVEL with a manifest (sizes, sha256, commit), from the signed-off databases without rebuilding them, with stand-alone SDCs for each mode and corner, the top's counting from flat timing's reference edges; their load test in fresh OpenROAD sessions that cannot see /opt/signoff; and their worst port slacks at SS and FF against the database's, within 1 ps ([record](runs/handoff.rst)). `make handoff-check-negative` gives these checks bad copies, which they must reject |
| `make place`, `make gds-LEVEL`, `make views-LEVEL` | one level to a stage; the top's floorplan waits for both partitions' routed views |
| `make flat`, `make check-flat` | flat timing of the routed levels at SS, TT and FF in both modes, and its verdict; `FLAT_FROM=$PWD/build` times a finished build without make checking its stages |
| `make check-scan-LEVEL SCAN_STAGE=final`, `make check-xsim`, `make check-slvt SLVT_STAGE=final`, `make check_final-LEVEL`, `make check-top-loads`, `make check-ir` | the own checks: scan shift through every chain, the four-state reset simulation, the SLVT share, utilization and the plan's figures per partition, the loads of the top's own cells, and the summed drop |
| `make check-negative` | each own check on bad inputs from tests/cases, which it must reject |
| `make view-check` | each level's Liberty views against the timing of its database, the top's against flat timing: the clock tree paths at SS, TT and FF, and the slack at one input and one output of every interface at SS setup and FF hold in both modes, the view timed with its hand-off SDC, which may not exceed flat timing's by more than 1 ps ([record](runs/timing-views.rst)). Run it with `make -j3` |
| `make check-round-even-slack`, `make flat-round-even` | revision 2 (ECO `round_even`, built by `make gds-bev_fuser_round_even views-bev_fuser_round_even` in build/bev_fuser_round_even): its setup at SS and hold at FF in each mode held within 2% of the period of revision 1's sign-off run of the same build, and flat timing of its top with the partitions into build/flat_round_even. `make signoff` runs these and the other own checks on revision 2 as the steps ending in `-round-even`; `RE_FROM=$PWD/build` names a revision 2 that is already built without make checking its stages |
| `make handoff-round-even`, `make handoff-check-round-even`, `make handoff-check-timing-round-even`, `make view-check-round-even` | the hand-off of revision 2's top beside the same partitions into build/handoff_round_even, with the partitions' files held byte-identical to revision 1's hand-off in build/handoff (`make handoff-identity-round-even`), its load tests and timing comparison, and its view check into build/view_check_round_even. `make handoff-check-negative-round-even` hands it off with revision 1's sign-off record, which the manifest must refuse |
| `make stage-figures` | one line of figures for every saved stage database of every level, as the stages' logs end ([record](runs/repeatability.rst)) |
| `make clock_strips-LEVEL` | a partition's clock tree table (mean, spread, strip means, SRAM lead, slacks, tree power) at the tree stage, or routed with `CLOCK_STAGE=final CLOCK_SPEF=build/LEVEL/final.spef`; it fails off the skew targets ([record](runs/clock-skew.rst)) |
| `make drc-markers` | the top's unjudged DRC markers of its last sign-off run, by rule, layer and what they lie on ([record](runs/drc-markers.rst)) |
| `make picture` | the picture above, from the top's merged GDS |
| `make -j12 theta-accuracy` | the reference model's azimuth against the true angle at every position of the 18-bit range, largest error by band of distance, as Hubli-BEV specification, section Azimuth, gives it (18 minutes with `-j12`, [record](runs/theta-accuracy.txt)) |

`build/` holds every output and is not committed. Each stage keeps a stamp of the
content of its inputs and of the thread count, and a make with another count than the
default `NUM_THREADS` of 8 rebuilds from synthesis. Even at 8 threads a rebuild need
not repeat to the last digit (Repeatability).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model, the azimuth accuracy sweep on it, and top-level testbench |
| `constraints/` | SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings per level |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, port budgets, bus plan, design review and integration notes |
| `runs/` | table of runs and records of the runs that decided something |
| `tests/cases/` | bad inputs for the own checks, written for `make check-negative` |
