# Hubli-BEV

Hubli-BEV is the radar-camera bird's-eye-view (BEV) fuser of an imaging-radar SoC.
For each BEV grid cell it finds the four polar radar bins around the cell,
interpolates their 32-channel INT8 features bilinearly, gathers one 16-channel
camera vector near the cell and emits a 48-channel fused vector, one cell per
cycle at 1.06 GHz with a fixed latency of 24 cycles. It is built in ASAP7 as a long
west-to-east block of a mapper partition, four identical bank partitions and a top
level with the camera gather, about 116,000 cells and 20 SRAMs.

![placed bank partition](runs/bev_bank-place.png)

The placed bank partition (109.3 x 120 um): four feature SRAMs in one row, each
lane group between the two SRAMs whose pins face it, bus stations in the strips
above and below. Flops are blue, buffers orange, other logic green.

## Targets and results

| Target (specification) | Result | Run |
|---|---|---|
| clk 1.06 GHz (943.4 ps) at SS with OCV, 28 ps setup uncertainty | placed, ideal clocks: bank +9.0 ps, mapper +20.4 ps worst slack | `make place`, ad0b4b9 ([placement record](runs/partitions-place.rst)) |
| throughput 999 per 1000 cycles at 32 lanes | 1000 | bench workload run, `signoff run signoff/bev_fuser.toml --only design,bench`, f1e1e8e |
| latency at most 34 cycles, the same for every cell without a wrap stall | 24, minimum 24, maximum 24 | same run |
| multiply lanes 16 to 32 | 32 | [synthesis trial](runs/synthesis-trial.rst) |
| cells: mapper 20,000, bank 22,000, top 11,000 (estimates) | synthesis: mapper 27,400, bank 20,174, top 8,951 | [synthesis trial](runs/synthesis-trial.rst) |
| starting utilization: bank 50%, mapper 58% | floorplan: bank 49.9%, mapper 57.9% | `make floorplan`, ad0b4b9 |
| SLVT at most 32% of cells per level | placed: bank 18.4%, mapper 16.7% | `make place`, ad0b4b9 |
| testbench: every run passes, mutants 26 of 30 and 14 of 20 in control logic, 90% coverage | 15 of 15 runs pass; mutants 29 of 30 and 18 of 20 at the top, all caught in each partition; coverage 99.2% of lines and 98.8% of branches at the top | `make ci`, 96b8541 |
| routed sign-off, mapper | SIGNOFF PASS: SS setup +10.8 ps, FF hold +6.3 ps, IR 0.36%, DRC and router clean | [mapper record](runs/bev_mapper-route.rst), commit 8b0196d |
| routed sign-off, bank | not met: SS setup -23.6 ps, FF hold -4.7 ps, two slews over 320 ps; IR 0.80%, DRC and router clean | [bank record](runs/bev_bank-route.rst), commit 8b0196d |
| routed sign-off, top | not met: read through placed partition views; IR 10.0% VDD and 13.6% VSS on placeholder bumps; router clean | [top record](runs/bev_fuser-route.rst) |

## Status

The design is not signed off. The RTL, testbench and reference model are complete
and every bench run passes. Every level is routed to GDS at full size. The mapper
partition signs off. The bank misses setup and hold by a few picoseconds at its
chain ports and weight broadcast, and the top has been judged only through the
partitions' placed views and with placeholder bump positions. Flat timing across the
levels has not run on final netlists. Each open item stands in `signoff/pending`
with its figure.

## Using the repository

Tools: the `signoff` command (the project's sign-off; only `SIGNOFF PASS` signs a
level off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog and
KLayout with its Python module, with the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make -j4 ci NUM_THREADS=8` | the test command (about 5 minutes): bench, coverage and mutants at every level, the bank through global placement with its plan check, and the early sign-off checks at every level |
| `make place` | every level from RTL through detailed placement, restarting at the first stage whose inputs changed |
| `make check` | holds the placed partitions to the floorplan and scan plan |
| `make abstract` | partition views (LEF, Liberty at SS and FF) for the top |
| `signoff run signoff/LEVEL.toml` | the whole sign-off of one level |

`build/` holds every output and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and top-level testbench |
| `constraints/` | SDC per level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and settings per level |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface, port budgets and design review |
| `runs/` | table of runs and records of the runs that decided something |
