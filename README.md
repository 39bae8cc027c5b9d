# Craton-NDP

Craton-NDP is the near-data gather-reduce engine of a DDR5 multiplexed-rank
DIMM buffer, in ASAP7 at 800 MHz. The host writes lookups into an index
queue, every lookup goes to four rank partitions, each partition reads its
64-byte slice of the embedding row from its own DRAM rank, and the engine
returns each bag's 128 FP32 sums. The block is one partition (`ndp_rank`),
placed four times, and a top level (`craton_ndp`) with 16 SRAMs.

![craton_ndp routed: the top with its four partitions and 16 memories](runs/craton_ndp_routed.png)

The top as routed from a clean checkout of 88b6d50, drawn from its GDS by
`flow/gds_image.py`. The partition alone is in `runs/ndp_rank_routed.png`.

## Status

**Not signed off.** `RECORD=1 make -j2 signoff` ran from a clean checkout
of 88b6d50 (its partition stages built earlier in that folder from inputs
of identical content; every top stage built there). The partition
`ndp_rank` says SIGNOFF PASS again. The top `craton_ndp` passes every check
of sign-off: every timing item in both modes at SS, TT and FF (setup
+8.2 ps, hold +10.1 ps), clock-pin slew (43.8 ps at TT), Liberty slew
(304.7 ps at SS), DRC, LVS, IR, power, routing and levels, with its figures
recorded. Its whole run still said SIGNOFF FAIL, only because the pending
rows of the clocks and electrical checks were left in while nothing under
them failed (signoff asks for their removal). With the rows removed,
`signoff run --only electrical,clocks` on the same layout passes both (28
and 13 items, SIGNOFF PARTIAL as any `--only` run); no whole run has judged
the top since. The project's own scripts fail on the
hold-buffer share at the top (16.35% against 10%) and on flat timing and the
insertion caps, each after three recorded attempts (`signoff/pending`).
RTL is frozen at 2ad070e.

| Target | Specification | Measured | Commit and run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | PASS, 26 checks; PASS again in `make -j2 signoff` from a clean checkout | layout 5f93357, whole run with record (927d5ed); clean checkout of 88b6d50 |
| Sign-off, top | SIGNOFF PASS | FAIL on the pending rows of clocks and electrical alone, whose checks passed (rows now removed); 26 checks pass, record written | clean checkout of 88b6d50, whole run with `--record` |
| Setup, partition (func, SS) | no negative slack | +10.1 ps | partition run with record (927d5ed) |
| Hold, partition (both modes, SS/TT/FF) | no negative slack | +1.9 ps (shift, FF) | partition run with record (927d5ed); `make hold-reports` agrees |
| Setup, top (both modes, SS/TT/FF) | no negative slack | +8.2 ps (func, SS) | clean checkout of 88b6d50, whole run |
| Hold, top (both modes, SS/TT/FF) | no negative slack | +10.1 ps (func and shift, FF); func SS +32.6, shift SS +13.4 | clean checkout of 88b6d50, whole run |
| Clock-pin slew at TT | 60 ps | partition met; top 43.8 ps (was 84.5 on e4d7979) | clean checkout of 88b6d50, whole run |
| Liberty slew | 320 ps | partition met; top 304.7 ps at SS (was 454.3 on 20 pins on e4d7979) | clean checkout of 88b6d50, whole run |
| Insertion, partition sinks | at most 590 ps | met flat at SS (505.9 to 576.5 ps on e4d7979) | `make flat-timing`, top of e4d7979 |
| Insertion, top sinks | at most 350 ps | missed flat at SS: core_clk 490.6 ps, host_clk 386.5, dfi_clk1 to 3 359.9 to 383.9 (cfg_clk and dfi_clk0 met) | `make flat-timing` in `make signoff`, clean checkout of 88b6d50 (runs/clock_windows.rst) |
| Skew per domain, across the hierarchy | 80 ps, 100 ps | per domain met flat at SS; across the hierarchy missed: 277.0 ps | `make flat-timing` in `make signoff`, clean checkout of 88b6d50 |
| Hold buffers | 8% partition, 10% top | partition 1.61%; top 16.35% (missed; 7,774 buffers, 792.8 um2) | `make layout-targets`, partition 5f93357, top from the clean checkout of 88b6d50 |
| Utilization | 58% partition, 52% top | partition 57.20%; top 52.92% | `make layout-targets`, 5f93357 and clean checkout of 88b6d50 |
| Die area | 11,820.5 um2 partition, 128,816.3 um2 top | partition 11,791.4 um2; top 126,645.4 um2 | `make layout-targets`, 5f93357 and clean checkout of 88b6d50 |
| Static IR drop | 1.0% partition, 2.0% top | met at both levels, fed over every pin shape of their rails, not bumps | partition run 927d5ed; clean checkout of 88b6d50, whole run |
| DRC, LVS | clean | pass at both levels (LVS traced; the kit has no deck) | partition run 927d5ed; clean checkout of 88b6d50, whole run |
| Bench, throughput | every run passes, 88% of lane rate | 16 of 16; 91.4% (114.3 per 1,000 cycles) | partition run 927d5ed |
| Release acknowledge | within 12 host_clk cycles | 4.59 cycles at most | partition run 927d5ed |
| Mutants, coverage | 26 of 30 and 14 of 20, 90% | 27 of 30 and 17 of 20; 99.2% line, 98.0% branch | 0a14fa9 |
| `REDUCE_LANES` range | 4, 8 and 16 | 8 passes all 12 bench runs; 16 passes 10 of 12 (throughput goals, as the specification states) | `make lanes-check`, 13b1bbd |

The top's last slew misses came from the closing rounds' slew repair, which
judged new nets on no parasitics and the rest on placement estimates, and
from two clock pins hung far out on one wire. The rounds now estimate every
net under the extraction, repair slew with a 15% margin, put a repeater
halfway along such clock wires, and keep their hold repairs off nets short
of setup at SS in the functional round (`runs/top_closing.rst`).

At the top, the insertion cap keeps the top's flops near 320 to 350 ps
while the partitions' flops stand near 510 to 570 ps, because the trunk to
the partition pins takes about 300 ps (its nets route mostly on M4). Every
input into the partitions then takes hold delay at FF, which is most of the
top's hold buffers. `runs/clock_windows.rst` records the attempts on the
trunk and what is next; `signoff/pending` lists every open check with its
figure and cause, and `runs/status.rst` keeps the longer account of earlier
runs.

`make ci` passed on a fresh clone of a8aa0f0 with an empty HOME: 12 of 12
steps in 978 s (989 s wall).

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
| `make rank-final`, `make top-final` | the level on through its clock tree, global and detailed route, the three ECO sessions (functional-mode hold on the extracted route, shift-mode hold at FF alone, then shift-mode hold at SS and FF and a full reroute), at the top four closing rounds on the routed layout (functional mode at SS and FF, shift mode at FF and SS, one session each, whose changed nets alone are routed again) and four trim rounds the same way on their routed extraction, and fill to its GDS and routed picture; detailed routing and the ECO sessions that route run at 8 threads in the partition and 12 at the top |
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
tool. The partition's stages repeat byte for byte at a fixed thread count;
the top's placement stage did not (the same input stamp gave a different
database in two build folders, not traced), so the top's later figures
differ between builds by a few ps.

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
