# Craton-NDP

Craton-NDP is the near-data gather-reduce engine of a DDR5 multiplexed-rank
DIMM buffer, in ASAP7 at 800 MHz. The host writes lookups into an index
queue, every lookup goes to four rank partitions, each partition reads its
64-byte slice of the embedding row from its own DRAM rank, and the engine
returns each bag's 128 FP32 sums. The block is one partition (`ndp_rank`),
placed four times, and a top level (`craton_ndp`) with 16 SRAMs.

![craton_ndp routed: the top with its four partitions and 16 memories](runs/craton_ndp_routed.png)

The top as routed in the run of 5f93357, drawn from its GDS by
`flow/gds_image.py`. The partition alone is in `runs/ndp_rank_routed.png`.

## Status

**Not signed off.** The partition `ndp_rank` is signed off: its whole
`signoff` run says SIGNOFF PASS on the layout of the flow of 5f93357
(configuration of d59f01c, figures recorded in 927d5ed). The top
`craton_ndp` is not: rebuilt on that partition with the same flow, it misses
setup and hold, the clock-pin slew limit, Liberty's slew limit, both
insertion caps and the hold-buffer budget. RTL is frozen at 2ad070e.

| Target | Specification | Measured | Commit and run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | PASS, 26 checks | layout 5f93357, whole run with record (927d5ed) |
| Sign-off, top | SIGNOFF PASS | OPEN: slack, clocks (clock-pin slew at TT, 101 pins) and electrical; power, grid, routing, IR and levels pass | top of 5f93357 on that partition, run without DRC and LVS; last whole run on the partition of b04a333 |
| Setup, partition (func, SS) | no negative slack | +10.1 ps | partition run with record (927d5ed) |
| Hold, partition (both modes, SS/TT/FF) | no negative slack | +1.9 ps (shift, FF) | partition run with record (927d5ed); `make hold-reports` agrees |
| Setup, top (func, SS) | no negative slack | -94.7 ps, 60 endpoints (`host_res_ready` into the result-read clock gates) | top of 5f93357, sign-off run without DRC and LVS |
| Hold, top | no negative slack | -40.7 ps in shift mode at SS (a scan input into `u_rank3`); -16.8 ps at FF (an SRAM address input) | top of 5f93357, sign-off run without DRC and LVS |
| Insertion, partition sinks | at most 590 ps | 512 ps at the tree stage (pins 307 ps plus the views' 205 ps); not yet read flat | top of 5f93357, tree stage |
| Insertion, top sinks | at most 350 ps | missed: top core_clk flops 503 ps at the tree stage (host_clk 365, cfg_clk 324, dfi_clk 321 to 347 ps) | top of 5f93357, tree stage (runs/clock_windows.rst) |
| Skew per domain | 80 ps | partition: sign-off's clocks check passes; top: not read flat on the newest top (81.5 to 130.2 ps on f7016fa) | partition run 927d5ed; flat timing of f7016fa |
| Skew across the hierarchy | 100 ps | missed at the tree stage: cfg_clk flops at 324 ps against the partitions' core_clk flops at 512 ps; not yet read flat | top of 5f93357, tree stage |
| Hold buffers | 8% partition, 10% top | partition 1.61%; top 18.25% (missed; top to partition 4,139 of 8,133) | `make layout-targets` and hold-buffer report, 5f93357 |
| Utilization | 58% partition, 52% top | partition 57.20%; top 52.68% | `make layout-targets`, 5f93357 |
| Die area | 11,820.5 um2 partition, 128,816.3 um2 top | partition 11,791.4 um2; top 126,645.4 um2 | `make layout-targets`, 5f93357 |
| Static IR drop | 1.0% partition, 2.0% top | met at both levels, fed over every pin shape of their rails, not bumps | partition run 927d5ed; top whole run on the partition of b04a333 |
| DRC, LVS | clean | pass at both levels (LVS traced; the kit has no deck) | partition run 927d5ed; top whole run on the partition of b04a333 |
| Bench, throughput | every run passes, 88% of lane rate | 16 of 16; 91.4% (114.3 per 1,000 cycles) | partition run 927d5ed |
| Release acknowledge | within 12 host_clk cycles | 4.59 cycles at most | partition run 927d5ed |
| Mutants, coverage | 26 of 30 and 14 of 20, 90% | 27 of 30 and 17 of 20; 99.2% line, 98.0% branch | 0a14fa9 |
| `REDUCE_LANES` range | 4, 8 and 16 | 8 passes all 12 bench runs; 16 passes 10 of 12 (throughput goals, as the specification states) | `make lanes-check`, 13b1bbd |

The partition's shift-mode hold at FF, which missed by 1.2 ps on the
flow of 60ae4bc, was traced to the flow's own timing sessions: OpenSTA
passes no clock through a clock gate whose SE pin is held, and in shift
mode `test_mode` holds every gate's SE, so the flow never timed the gated
registers and chose its port reference without them
(`runs/partition_shift_hold.rst`). The flow's shift sessions and the hold
report now leave the gates open and read the extraction first, and both
agree with sign-off.

At the top, the insertion cap keeps the top's flops near 320 to 350 ps
while the partitions' flops stand near 510 to 570 ps, because the trunk to
the partition pins takes about 300 ps (its nets route mostly on M4). Every
input into the partitions then takes hold delay at FF, which is half of the
top's hold buffers, and the long delay chains on the DFI and host inputs
break setup. `runs/clock_windows.rst` records the attempts on the trunk and
what is next; `signoff/pending` lists every open check with its figure and
cause, and `runs/status.rst` keeps the longer account of earlier runs.

`make ci` passed on a fresh clone of b48ab43 with an empty HOME: 12 of 12
steps in 884 s (892 s wall), while the top's sign-off ran beside it.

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
| `make rank-final`, `make top-final` | the level on through its clock tree, global and detailed route, the three ECO sessions (functional-mode hold on the extracted route, shift-mode hold at FF alone, then shift-mode hold at SS and FF and a full reroute), at the top four closing rounds on the routed layout (functional mode at SS and FF, shift mode at FF and SS, each routing only its changed nets), and fill to its GDS and routed picture; detailed routing and the ECO sessions that route run at 8 threads in the partition and 12 at the top |
| `make rank-abstract` | the partition's LEF and its Liberty views at SS, TT and FF, one OpenROAD session each, from the routed database |
| `make -j2 signoff` | every level to GDS from a clean checkout, then `scripts/signoff_all.sh`: the whole `signoff` run of each level and the project's own scripts below; the partition's run goes beside the top's build, and the top's beside the scripts; the summary goes to `build/signoff/summary.txt` |
| `make layout-targets`, `make flat-timing`, `make targets-selftest` | utilization, die outline, hold-buffer and SLVT shares on each level's final database; flat setup and hold of the whole hierarchy in sta at SS, TT and FF in both modes; each script run on its bad input (`doc/checks.rst`) |
| `make hold-reports`, `make hold-reports-selftest` | each level's hold in both modes at SS, TT and FF with the ten worst FF paths, flat figures for the top, and the hold-buffer count, area and share by path class (`doc/checks.rst`, Hold reports) |
| `make handoff` | GDS, abstract LEF, netlist, Liberty and SPEF at SS, TT and FF and both SDCs of each level into `build/handoff/`, with a manifest |
| `make lanes-check` | lint, elaboration and the whole bench at `REDUCE_LANES` 8 and 16 (outside CI) |
| `make model` | the Murphi models of the scheduler's bank table and the ownership protocol (outside CI) |
| `make fourstate`, `scripts/scan_shift.sh` | the four-state reset check of the top in Icarus, and the scan shift simulation of a level's database through every chain (outside CI) |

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
- `doc/release.rst`: how a release is built and the state of release 1.0
- `runs/`: the run table and a record of each run that decided something
