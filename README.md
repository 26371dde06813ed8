# Hubli-BEV

Hubli-BEV is the radar-camera bird's-eye-view (BEV) fuser of an imaging-radar SoC.
For each BEV grid cell it finds the four polar radar bins around the cell,
interpolates their 32-channel INT8 features bilinearly, gathers one 16-channel
camera vector near the cell and emits a 48-channel fused vector, one cell per
cycle at 1.06 GHz with a fixed latency of 24 cycles. It is built in ASAP7 as a long
west-to-east block of a mapper partition, four identical bank partitions and a top
level with the camera gather, about 121,000 cells at synthesis and 20 SRAMs.

![placed bank partition](runs/bev_bank-place.png)

The placed bank partition (111.5 x 120 um): four feature SRAMs in one row, each
lane group between the two SRAMs whose pins face it, bus stations in the strips
above and below. Flops are blue, buffers orange, other logic green.

## Targets and results

| Target (specification) | Result | Run |
|---|---|---|
| clk 1.06 GHz (943.4 ps) at SS with OCV, 28 ps setup uncertainty | routed sign-off: bank +11.7 ps, mapper +11.4 ps worst setup slack; top +82.5 ps, through the partitions' views | `signoff run signoff/LEVEL.toml`, commit 867efee ([bank](runs/bev_bank-route.rst), [mapper](runs/bev_mapper-route.rst), [top](runs/bev_fuser-route.rst)) |
| hold at FF with OCV and 8 ps uncertainty | bank +7.8 ps, mapper +8.3 ps; top +8.2 ps | same runs |
| throughput 999 per 1000 cycles at 32 lanes | 1000 | bench workload run in every sign-off run |
| latency at most 34 cycles, the same for every cell without a wrap stall | 24, minimum 24, maximum 24 | same runs |
| multiply lanes 16 to 32 | 32 | [synthesis trial](runs/synthesis-trial.rst) |
| cells: mapper 20,000, bank 22,000, top 11,000 (estimates) | synthesis: mapper 27,396, bank 21,331, top 8,726 | `make synth`, commit 13ed33c |
| starting utilization: bank 50%, mapper 58% | floorplan: bank 49.7%, mapper 57.9% | `make floorplan`, commit 13ed33c |
| SLVT at most 32% of cells per level | routed: bank 17.4%, mapper 17.4%, top 10.1% | final cell reports |
| static IR drop at most 3% per rail, top and partition together | bank 0.70%, mapper 0.36%, top 1.90% VDD and 1.83% VSS (2% allowed), so 2.60% with the bank and 2.26% with the mapper | sign-off runs, `make check-ir` |
| testbench: every run passes, mutants 26 of 30 and 14 of 20 in control logic, 90% coverage | every run passes; mutants caught: top 29 of 30 and 18 of 20, bank 29 of 30 and 20 of 20, mapper 30 of 30 and 20 of 20; coverage of lines and branches: top 99.2% and 98.8%, bank and mapper 100% | the sign-off runs above, and `make ci` |
| routed sign-off, mapper | SIGNOFF PASS (26 passed) | [mapper record](runs/bev_mapper-route.rst) |
| routed sign-off, bank | SIGNOFF PASS (28 passed) | [bank record](runs/bev_bank-route.rst) |
| routed sign-off, top | SIGNOFF PASS (29 passed), on the partitions' routed views and GDS | [top record](runs/bev_fuser-route.rst) |
| flat timing across both levels at SS and FF, func and shift | setup met at SS and FF in both modes (worst +15.8 ps); hold met but for one bit at FF in shift mode (-0.2 ps); the skew targets of 30 ps and 10 ps are not met (60.8 ps and 73.6 ps at SS) | [flat timing record](runs/flat-timing.rst) |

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

## Status

Every level signs off on its routed database (`SIGNOFF PASS`). The bank has 11.7 ps
of setup and 7.8 ps of hold, the mapper 11.4 ps and 8.3 ps. The top is routed on the
partitions' views and merged with their GDS, and has 82.5 ps of setup, 8.2 ps of hold
and a drop of 1.90% from a 20 um bump array. Flat timing of the routed levels meets
setup at both corners and hold everywhere but one camera-fill bit into the mapper,
which misses by 0.2 ps at FF in shift mode. The plan's clock-skew targets are not
met, because the top's registers are clocked about 45 ps after the banks'. These two
stand in `signoff/pending` with their figures. Paths through the SRAMs rest on their
typical-only model, so their slacks are estimates.

## Using the repository

Tools: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` signs a
level off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and
KLayout with its Python module, with the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make -j4 ci NUM_THREADS=8` | the test command (about 5 minutes): bench, coverage and mutants at every level, the bank through global placement with its plan check, and the early sign-off checks at every level |
| `make place` | every level from RTL through detailed placement, restarting at the first stage whose inputs changed |
| `make gds-bev_bank views-bev_bank gds-bev_mapper views-bev_mapper` | each partition to its routed, filled GDS and its hand-off views (LEF, netlist, SPEF, SDC and Liberty at SS, TT and FF, one corner a session) |
| `make top_blocks` then `make gds-bev_fuser BLOCKS_DIR=build/bev_fuser/blocks` | the top on the partitions' routed views, to the GDS merged with theirs |
| `make flat` | flat timing of the routed levels at SS and FF in both modes |
| `make check` | holds the placed partitions to the floorplan and scan plan |
| `make check-scan-LEVEL SCAN_STAGE=final`, `make check-xsim`, `SLVT_STAGE=final make check-slvt`, `make check-ir` | the project's own checks: scan shift through every chain, the four-state reset simulation, the SLVT share and the summed drop of top and partition |
| `make check-negative` | each own check on bad inputs from tests/cases, which it must reject |
| `signoff run signoff/LEVEL.toml` | the whole sign-off of one level, into build/signoff/LEVEL |

`build/` holds every output and is not committed. Each stage keeps a stamp of the
content of its inputs and of the thread count, so every make of a built tree must be
given the same `NUM_THREADS` (8), or it rebuilds from synthesis.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and top-level testbench |
| `constraints/` | SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings per level |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, port budgets, bus plan and design review |
| `runs/` | table of runs and records of the runs that decided something |
| `tests/cases/` | bad inputs for the own checks, written for `make check-negative` |
