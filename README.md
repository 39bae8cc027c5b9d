# Craton-NDP

Craton-NDP is the near-data gather-reduce engine of a DDR5 multiplexed-rank
DIMM buffer, in ASAP7 at 800 MHz. The host writes lookups into an index
queue, every lookup goes to four rank partitions, each partition reads its
64-byte slice of the embedding row from its own DRAM rank, and the engine
returns each bag's 128 FP32 sums. The block is one partition (`ndp_rank`),
placed four times, and a top level (`craton_ndp`) with 16 SRAMs.

![craton_ndp after placement: the four rank partitions along the south edge, the SRAM and register-file columns above them, the AXI4-Lite registers in the west strip](runs/craton_ndp_placed.png)

The picture is the top after placement (flow of commit 01df33d), drawn by
`flow/layout_image.py`; cells are coloured by unit, macros and partitions
are grey.

## Status

Not signed off. Both levels are synthesized at full size and placed with
the mission's clocks; the partition also has a clock tree and a global
route. No level is routed in detail, so `signoff` has no whole run yet and
every check that needs a routed database stands in `signoff/pending`.
`make ci` passed on a fresh clone of commit 01df33d in 975 s. Figures
below come from the commits named in each row; timing is at SS
(0.63 V, 100 C) with scan flops, clock gates, 5% OCV and the
specification's uncertainty.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Bench | every run passes | 12 of 12 runs pass (`signoff --only design,bench`) | 15af3a5 |
| Throughput, bank-spread workload with refresh | at least 88% of the lane rate | 114.3 lookups per 1,000 cycles per rank, 91.4% of 125 | 15af3a5 |
| Mutants caught | 26 of 30 and 14 of 20 | rank 27 and 18, top 27 and 16 | d9a964a |
| Line and branch coverage | 90% | rank 98.9% and 97.7%, top 98.5% and 97.8% (not yet in CI) | 3f391dd |
| Cells | about 26,000 partition, 15,000 top | 42,552 partition at global route, 19,376 top placed | 01df33d |
| core_clk setup, partition | no negative slack | +53.1 ps placed, +21.6 ps after the tree, +1.2 ps at global route | 01df33d (RTL 15af3a5) |
| Setup, top (all clocks) | no negative slack | +31.4 ps worst (host_clk), placed | 01df33d |
| Hold at FF, func mode | no negative slack | +6.3 ps partition at global route, +8.9 ps top placed | 01df33d |
| Hold at TT, shift mode, flat | no negative slack | not run | |
| Insertion delay, partition sinks | at most 590 ps | 284 to 360 ps | 01df33d |
| Insertion delay, top sinks | at most 350 ps | no top tree yet | |
| Skew per domain | 80 ps | partition core_clk 76.9 ps, dfi_clk 65.4 ps; top not built | 01df33d |
| Skew across the hierarchy | 100 ps | not run | |
| Hold buffers | 8% partition, 10% top | 1,277 buffers in the partition at global route (share not yet measured on a routed database) | 01df33d |
| SLVT share | at most 35% | 12.2% partition at global route, 8.0% top placed | 01df33d |
| Utilization | 58% partition, 52% top | 54.1% partition at global route, 51.8% top placed | 01df33d |
| Static IR drop | 1.0% partition, 2.0% top | not run | |
| DRC, LVS, antennas | clean | not run | |

The partition came out at about twice its cell estimate at 8 lanes
(57,849 cells), so `REDUCE_LANES` is 4, the allowed value nearest the
estimate (`runs/first_synthesis.rst`). RTL is not frozen yet. The clock
spread inside the partition, routing, GDS, the hand-off views and the whole
`signoff` runs are the next work, together with the top's clock tree and
the thin core_clk margin of the partition; `signoff/pending` lists every open check
with its reason.

## Building

Required tools: `signoff` (the project's sign-off command, which judges every
check of the design; only its SIGNOFF PASS counts as signed off), Yosys with
`read_slang`, OpenROAD, Verilator, Icarus Verilog, rumur, Python 3 with
pytest and numpy, and the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME/platforms/asap7`, read in place.

| command | what it does |
|---|---|
| `make ci` | the test command: bench and design checks at both levels, model tests, the partition through global placement with its floorplan and scan check, and the early constraint checks |
| `make rank-place`, `make top-place` | synthesis, floorplan, power grid, scan and placement of one level |
| `make rank-abstract` | the partition's LEF and Liberty views for the top |
| `make model` | the Murphi models of the scheduler's bank table and the ownership protocol (outside CI) |
| `make fourstate`, `make scan-shift` | the four-state reset check on the RTL and the scan shift simulation on the placed partition (outside CI) |

Every stage writes its database under `build/<block>/` and reruns only when
the content of its inputs changes. `THREADS` (default 4) is passed to every
tool, and runs repeat exactly at a fixed thread count.

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and sizing
- `doc/interface.rst`: ports, registers and the outcome of colliding requests
- `doc/scheduler.rst`, `doc/ownership.rst`: the scheduler and the rank ownership protocol
- `doc/constraints.rst`: clocks, modes, port budgets and exceptions
- `doc/verification.rst`: the testbench and its runs
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/integration.rst`: notes for chip integration
- `runs/`: the run table and a record of each run that decided something
