# Craton-NDP

Craton-NDP is the near-data gather-reduce engine of a DDR5 multiplexed-rank
DIMM buffer, in ASAP7 at 800 MHz. The host writes lookups into an index
queue, every lookup goes to four rank partitions, each partition reads its
64-byte slice of the embedding row from its own DRAM rank, and the engine
returns each bag's 128 FP32 sums. The block is one partition (`ndp_rank`),
placed four times, and a top level (`craton_ndp`) with 16 SRAMs.

![craton_ndp routed: the top with its four partitions and 16 memories](runs/craton_ndp_routed.png)

The top as routed in the run of e4d7979, drawn from its GDS by
`flow/gds_image.py`. The partition alone is in `runs/ndp_rank_routed.png`.

## Status

**Not signed off.** The partition `ndp_rank` is signed off: its whole
`signoff` run says SIGNOFF PASS on the layout of the flow of 5f93357
(figures recorded in 927d5ed), and a clean checkout rebuilt that layout byte
for byte and passed again (checkout of 6d32f7c). The top `craton_ndp`, built
on that partition with the flow of e4d7979, passes every timing check of
sign-off in both modes at SS, TT and FF (setup +1.2 ps, hold +10.0 ps) and
DRC, LVS, IR, power and routing, but its whole run says SIGNOFF FAIL: clock-pin
slew at TT misses on one pin and Liberty slew at SS on 20 pins; the timing
check failed only on its own pending row, now gone, and the levels check on
a partition GDS whose header dates were written again after the partition's
run. Both insertion caps, the top's hold-buffer budget and flat timing are
missed (flat, the ranks' DFI inputs miss setup and hold). RTL is frozen at
2ad070e.

| Target | Specification | Measured | Commit and run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | PASS, 26 checks; PASS again from a clean checkout | layout 5f93357, whole run with record (927d5ed); clean checkout of 6d32f7c |
| Sign-off, top | SIGNOFF PASS | FAIL: open clocks (clock-pin slew at TT, 1 pin) and electrical (Liberty slew at SS, 20 pins); failed record (new figures, not recorded), slack (every timing item passes; only the stale pending row failed) and levels (the partition's GDS was written again after its run, header dates only; `--only levels` passes on the GDS that the clean checkout's run judged); 25 checks pass, DRC and LVS among them | top of e4d7979, whole run |
| Setup, partition (func, SS) | no negative slack | +10.1 ps | partition run with record (927d5ed) |
| Hold, partition (both modes, SS/TT/FF) | no negative slack | +1.9 ps (shift, FF) | partition run with record (927d5ed); `make hold-reports` agrees |
| Setup, top (both modes, SS/TT/FF) | no negative slack | +1.2 ps (func, SS) | top of e4d7979, whole run |
| Hold, top (both modes, SS/TT/FF) | no negative slack | +10.0 ps (shift, FF); func FF +10.4, func SS +34.7 | top of e4d7979, whole run |
| Clock-pin slew at TT | 60 ps | partition met; top 84.5 ps on 1 of 4,766 pins (a lockup latch), was 210.8 ps on 101 | top of e4d7979, whole run |
| Liberty slew | 320 ps | partition met; top 454.3 ps at SS on 20 pins (buffers of the last slew repair), was 64 pins | top of e4d7979, whole run |
| Insertion, partition sinks | at most 590 ps | met flat at SS: 505.9 to 576.5 ps | `make flat-timing`, top of e4d7979 |
| Insertion, top sinks | at most 350 ps | missed flat at SS: core_clk 497.6 ps, host_clk 377.3, dfi_clk1 to 3 354.4 to 394.9 (cfg_clk 300.6 and dfi_clk0 332.6 met) | `make flat-timing`, top of e4d7979 (runs/clock_windows.rst) |
| Skew per domain, across the hierarchy | 80 ps, 100 ps | per domain met flat at SS: top 12.0 to 69.4 ps, ranks 15.9 to 35.4 ps; across the hierarchy missed: 279.8 ps | `make flat-timing`, top of e4d7979 |
| Hold buffers | 8% partition, 10% top | partition 1.61%; top 16.11% (missed; 7,605 buffers, 775.8 um2) | `make layout-targets`, partition 5f93357, top e4d7979 |
| Utilization | 58% partition, 52% top | partition 57.20%; top 52.90% | `make layout-targets`, 5f93357 and e4d7979 |
| Die area | 11,820.5 um2 partition, 128,816.3 um2 top | partition 11,791.4 um2; top 126,645.4 um2 | `make layout-targets`, 5f93357 and e4d7979 |
| Static IR drop | 1.0% partition, 2.0% top | met at both levels, fed over every pin shape of their rails, not bumps | partition run 927d5ed; top of e4d7979, whole run |
| DRC, LVS | clean | pass at both levels (LVS traced; the kit has no deck) | partition run 927d5ed; top of e4d7979, whole run |
| Bench, throughput | every run passes, 88% of lane rate | 16 of 16; 91.4% (114.3 per 1,000 cycles) | partition run 927d5ed |
| Release acknowledge | within 12 host_clk cycles | 4.59 cycles at most | partition run 927d5ed |
| Mutants, coverage | 26 of 30 and 14 of 20, 90% | 27 of 30 and 17 of 20; 99.2% line, 98.0% branch | 0a14fa9 |
| `REDUCE_LANES` range | 4, 8 and 16 | 8 passes all 12 bench runs; 16 passes 10 of 12 (throughput goals, as the specification states) | `make lanes-check`, 13b1bbd |

The top's last misses came from its ECO sessions, which repaired against
port-delay reference registers chosen on clock wires that their last
session then routed again, and from BUFx8 leaf delay buffers driving whole
leaves. Four closing rounds on the routed layout, one mode and corner a
session, then four trim rounds on their routed extraction, took setup at SS
from -94.7 to +1.2 ps and hold from -40.7 to +10.0 ps; a BUFx24 leaf delay
cell and a split of far-flung leaves took clock-pin slew from 101 pins to
one (`runs/top_closing.rst`). What remains: the trim round's slew repair
reads no parasitics for the nets that it makes, and one lockup latch stands
105 um from its leaf buffer.

At the top, the insertion cap keeps the top's flops near 320 to 350 ps
while the partitions' flops stand near 510 to 570 ps, because the trunk to
the partition pins takes about 300 ps (its nets route mostly on M4). Every
input into the partitions then takes hold delay at FF, which is most of the
top's hold buffers. `runs/clock_windows.rst` records the attempts on the
trunk and what is next; `signoff/pending` lists every open check with its
figure and cause, and `runs/status.rst` keeps the longer account of earlier
runs.

`make ci` passed on a fresh clone of cc665cc with an empty HOME: 12 of 12
steps in 911 s (919 s wall), beside the top's hold reports and hand-off.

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
