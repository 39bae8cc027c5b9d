# Craton-NDP

Craton-NDP is the near-data gather-reduce engine of a DDR5 multiplexed-rank
DIMM buffer, in ASAP7 at 800 MHz. The host writes lookups into an index
queue, every lookup goes to four rank partitions, each partition reads its
64-byte slice of the embedding row from its own DRAM rank, and the engine
returns each bag's 128 FP32 sums. The block is one partition (`ndp_rank`),
placed four times, and a top level (`craton_ndp`) with 16 SRAMs.

![ndp_rank routed: M2 to M6 of the partition drawn from its GDS](runs/ndp_rank_routed.png)

![craton_ndp routed: the top with its four partitions and 16 memories, drawn from its GDS](runs/craton_ndp_routed.png)

The picture is the routed partition drawn from its GDS by
`flow/gds_image.py` (run of commit d99340e, `runs/partition_to_gds.rst`); the second is the top, drawn from the GDS of the run of f7016fa, which is not fit for sign-off (`runs/top_shift_balance.rst`).

## Status

Not signed off. RTL is frozen at commit 2ad070e (`doc/plan.rst`, RTL
freeze). Both levels are routed to GDS and have been judged whole by
`signoff`, in both modes.

The partition `ndp_rank` (RTL 2ad070e, layout of the flow of d99340e) says
SIGNOFF OPEN: 25 checks pass, DRC, LVS (traced; the kit has no deck), IR,
power, equivalence, crossings, electrical, clocks, gatesim, bench, coverage
and mutants among them, and two failed: core_clk setup at SS, 1.8 ps short
on one endpoint, and the die-area goal, 1.0% over. Both are met by the
partition of f000095 below, whose run left only `record` to make.

The top `craton_ndp` was judged on its final database of the run of
f7016fa, on those partition views (`runs/top_first_signoff.rst`). Its
second whole run, with the configuration of commit f000095 and `--record`,
says SIGNOFF OPEN: 25 checks pass and slack, clocks, electrical and levels
stand in `signoff/pending`. It passes
DRC (0 violations in the kit's deck), LVS (traced), IR (1.16% against 2%),
routing, equivalence with the synthesized netlist, gate-level simulation of
the final netlist, power, placement, grid and macros. It misses setup by
148.0 ps at SS (the ranks' acknowledge fields into the host_clk registers
under their 909 ps maximum delay, and `host_res_ready` into the result-read
clock gates), hold by 29.4 ps at FF in both modes (SRAM enable inputs) and
by 17.8 ps at SS in shift mode (an index-pointer synchronizer), the
clock-pin slew limit at
TT on 311 of 4,766 clock pins, the port skew of core_clk and host_clk, and
Liberty's slew limit on 50 pins. The setup miss came from the shift-mode ECO
session, which repaired hold on placement estimates that put host_clk's
flops 72 ps late at FF and so added 456 hold buffers where the routed
extraction needed few. The remedy, reading the routed extraction in that
session, changes the partition's ECO too, and so takes a new run of the
partition and then of the top. Flat timing of the whole
hierarchy keeps the skew across it to 76.0 ps against 100 ps, but misses
hold in shift mode by 151.5 ps inside the ranks, where the top's test muxes
put the ranks' dfi_clk pins about 260 ps ahead of their core_clk pins (the
scan-side delay of the DFI and cfg_clk muxes went onto their select
inputs), as well as each domain's skew at the top (81.5 to 130.2 ps
against 80 ps) and both insertion caps. `make layout-targets` reads the top's
utilization 52.58% and a hold-buffer share of 13.18% against 10%;
`scripts/scan_shift.sh` passes through all 63 chains of the top's database
with the partitions' routed netlists, and `make fourstate` passes.

Since that run, the flow has three changes that no whole run has judged
yet. The shift-mode ECO session reads the routed extraction (f000095). The
partition's outline is rounded down to the grid and its tree stage keeps
20 ps of setup (f000095): the partition built on them (flow's own final
extraction, not sign-off) has a die of 85.968 x 137.16 um (11,791.4 um2,
inside the 11,820.5 um2 goal), core_clk setup +19.7 ps, hold +4.9 ps at SS
and -4.3 ps at FF, and 0 route violations (`runs/top_first_signoff.rst`).
The top's tree stage takes as scan net only a shared net that leads back
to the scan_clk port, and weakens leaf drivers no further than BUFx8
(b11de76): on a trial of the tree stage every tree then
reaches its flops in shift mode within 14 ps of the latest, where the DFI
and cfg_clk trees had stood 95 to 130 ps early. The top has not been run
on the new partition. A whole `signoff` run of that partition passed 25
checks, with core_clk setup +31.0 ps at SS and the die-area goal met, and
failed only on its two old pending rows, now removed, and on `record`,
whose figures moved (setup +31.0 ps against -1.8 ps, power 10.34 mW
against 9.99 mW): a run with `--record` is still to be made before it can
say SIGNOFF PASS.

`make ci` passed on a fresh clone of commit f7016fa in 3,600 s, with an
empty HOME. On a fresh clone of f000095 it ran 11 of its 12 steps to a
pass and failed one: the partition's coverage compile did not finish
within its 60-minute time-out while the machine ran two whole sign-off
runs and a partition route beside it (load about 22 on 15 cores); the RTL
and the coverage setup are those of the passing run, but the step is
counted as failed until it passes. Figures below come from the commits named in
each row; timing is at SS (0.63 V, 100 C) with scan flops, clock gates, 5%
OCV and the specification's uncertainty.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Bench | every run passes | 16 of 16 items, and gatesim 24 of 24 on the partition's netlist | partition run on 2ad070e |
| Throughput, bank-spread workload with refresh | at least 88% of the lane rate | 114.3 lookups per 1,000 cycles per rank, 91.4% of 125 | 15af3a5 |
| Release acknowledge | within 12 host_clk cycles | at most 5.00 cycles over 918 acknowledges | 0a14fa9 |
| Mutants caught | 26 of 30 and 14 of 20 | rank 27 of 30 and 17 of 20 at both levels | 0a14fa9 |
| Line and branch coverage | 90% | rank 99.2% and 98.0%, top 99.3% and 98.5%, in CI | 0a14fa9 |
| Cells | about 26,000 partition, 15,000 top | 42,954 partition routed (before fill), 25,823 top routed | d99340e, b5df61a |
| Setup, partition (signoff, func, SS) | no negative slack | -1.8 ps on one endpoint (`core_rst_n` into `table_base[71]`); the flow's own extraction read +3.2 ps | partition run on 2ad070e |
| Hold, partition (signoff, both modes, all corners) | no negative slack | met in both modes at SS, TT and FF, +6.8 ps worst (shift, FF) | partition run on 2ad070e |
| Setup and hold, top (signoff, both modes, all corners) | no negative slack | missed: setup/func -148.0 ps at SS (`u_rank1/own_ack_timer[2]` into `host_ack_timer[2]_reg` under the 909 ps maximum delay, 195 endpoints), +37.0 ps at TT, +135.2 ps at FF; hold/func -3.4 ps at SS, -2.6 ps at TT, -29.4 ps at FF (SRAM `ce_in`, 30 endpoints); hold/shift -17.8 ps at SS, -29.4 ps at FF; shift setup +1,503.4 ps | top's whole run on the final database of the run of f7016fa |
| Hold at TT, shift mode, flat | no negative slack | missed: -126.8 ps (-151.5 ps at SS, -121.6 ps at FF), inside the ranks from dfi_clk flops into core_clk synchronizers: the scan-side delay of the top's DFI and cfg_clk test muxes went onto their select inputs, so in shift mode the ranks' dfi_clk pins arrive about 260 ps ahead of their core_clk pins | flat timing of the top's whole run (f7016fa) |
| Insertion delay, partition sinks | at most 590 ps | missed: 275 to 356 ps from the partition's pins, but the top's trunk brings the pins to about 440 ps, so flat at SS the ranks' flops stand at 613.3 to 691.7 ps from the top's ports | flat timing of the top's whole run (f7016fa) |
| Insertion delay, top sinks | at most 350 ps | missed: flat at SS the top's sinks stand at 598.2 to 765.3 ps, aimed at the ranks' flops, since the west-edge clock entry leaves the east columns near 600 ps before any delay | flat timing of the top's whole run (f7016fa) |
| Skew per domain | 80 ps | partition flat at SS 32.1 ps (core_clk) and 34.9 ps (dfi_clk); top flat at SS 37.4 ps (cfg_clk), 81.5 ps (host_clk), 99.3 ps (core_clk) and 91.7 to 130.2 ps (DFI): missed at the top | flat timing of the top's whole run (f7016fa) |
| Skew across the hierarchy | 100 ps | 76.0 ps flat at SS | flat timing of the top's whole run (f7016fa) |
| Hold buffers | 8% partition, 10% top | partition 2.02% (1,305 buffers); top 13.18% (5,692 buffers) on the final database of the run of f7016fa, which is not fit for sign-off (missed) | d99340e, f7016fa |
| SLVT share | at most 35% | partition 12.11%; top 4.90% on the final database of the run of f7016fa | d99340e, f7016fa |
| Utilization | 58% partition, 52% top | partition 57.39%; top 52.58% on the final database of the run of f7016fa | d99340e, f7016fa |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.16% (1.09 mV); top 1.16% (8.09 mV), both fed over every pin shape of their rails | partition run on 2ad070e, top's whole run on the final database of the run of f7016fa |
| DRC, LVS, antennas | clean | DRC and LVS pass at both levels (LVS traced metal to cell pins; the kit has no deck); antennas not applicable (the kit has no antenna rules) | partition run on 2ad070e, top's whole run on the final database of the run of f7016fa |

The partition came out at about twice its cell estimate at 8 lanes
(57,849 cells), so `REDUCE_LANES` is 4, the allowed value nearest the
estimate (`runs/first_synthesis.rst`). `signoff/pending` lists every open
check with its figure and cause, and `runs/` holds a record of each run
that decided something.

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
| `make rank-final`, `make top-final` | the level on through its clock tree, global and detailed route, the two ECO sessions (functional-mode hold on the extracted route, then shift-mode hold and a full reroute) and fill to its GDS and routed picture; detailed routing and the second ECO session run at 8 threads in the partition and 12 at the top |
| `make rank-abstract` | the partition's LEF and its Liberty views at SS, TT and FF, one OpenROAD session each, from the routed database |
| `make signoff` | every level to GDS from a clean checkout, then `scripts/signoff_all.sh`: the whole `signoff` run of each level and the project's own scripts below; the summary goes to `build/signoff/summary.txt` |
| `make layout-targets`, `make flat-timing`, `make targets-selftest` | utilization, die outline, hold-buffer and SLVT shares on each level's final database; flat setup and hold of the whole hierarchy in sta at SS, TT and FF in both modes; each script run on its bad input (`doc/checks.rst`) |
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
- `runs/`: the run table and a record of each run that decided something
