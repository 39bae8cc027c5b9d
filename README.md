# Craton-NDP

Craton-NDP is the near-data gather-reduce engine of a DDR5 multiplexed-rank
DIMM buffer, in ASAP7 at 800 MHz. The host writes lookups into an index
queue, every lookup goes to four rank partitions, each partition reads its
64-byte slice of the embedding row from its own DRAM rank, and the engine
returns each bag's 128 FP32 sums. The block is one partition (`ndp_rank`),
placed four times, and a top level (`craton_ndp`) with 16 SRAMs.

![craton_ndp routed: the top with its four partitions and 16 memories](runs/craton_ndp_routed.png)

The top as routed in the clock ECO build of `runs/clock_eco.rst` (RTL of
539ed20, flow of 9486e2b), drawn from its GDS by `flow/gds_image.py`. The
partition, whose layout is the second build's of `runs/repair_build.rst`
to the byte, is in `runs/ndp_rank_routed.png`, and the placements of the
development build of 516fd8f in `runs/craton_ndp_placed.png` and
`runs/ndp_rank_placed.png`. Release 1.0's pictures are in its tag.

## Status

**Development build: both levels say SIGNOFF PASS; flat timing across the
hierarchy is met but for shift-mode hold at TT and FF, and the top's
insertion cap is missed in core_clk and dfi_clk0.** Release 1.0 (tag
`v1.0`, records at 07c581e) is the last release. Since then the RTL of both
levels changed after its freeze, each change for a failing case named in
its commit: the rank's timing-set copy loads every update whole at the
release, after the last read and before a grant after a dfi or core reset
(247db1c); a refresh reads rows already open, so the engine makes progress
at the least TREFI the documents allow (247db1c); STATUS.LOST is fed by a
request and an acknowledge that no reset can raise, and REF_LIMIT crosses
into host_clk as a held bus (dbba939); the top is synthesized against
host_clk (c02af53); and the count of a lost-state acknowledge is kept for
each rank, never below the REF_LIMIT under which that rank runs (539ed20).
The bench has a case for each repaired fault, each failing on the RTL
before its repair.

Both levels were laid out again for those changes (`runs/repair_build.rst`,
third build), and the top was then taken on from its last ECO session by
the clock ECO stages of 9486e2b (`runs/clock_eco.rst`): the spine nets that
the router had put on M4 go back to M6, the top's trees are set against the
partitions' registers, the top's hold cells on the DFI read data come out,
and each rank's two pins meet in shift mode; the closing rounds then run
again. The partition's layout is unchanged. Both whole sign-off runs and
the project's scripts ran with `scripts/signoff_all.sh`; figures come from
those runs:

| Item | Target | Figure | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | **SIGNOFF PASS**, 27 checks; setup +9.7 ps, hold +9.9 ps, power 10.33 mW, mutants 27 of 30 and 17 of 20 | whole run with `--record` at a9c8d37 |
| Sign-off, top | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks; setup +19.2 ps, hold +10.0 ps, power 144.9 mW, mutants 26 of 30 and 17 of 20; DRC, LVS, routing and IR pass | whole run with `--record` on the layout of 9486e2b |
| Die area, partition | 12,141.0 um2 | 12,050.5 um2 (86.832 x 138.78 um), 58.89% utilization | partition's whole run; `make layout-targets` |
| Die area, top | 128,816.3 um2 | 128,281 um2 (506.52 x 253.26 um), 52.69% utilization | top's whole run; `make layout-targets` |
| Hold buffers | 8% partition, 10% top | partition 3.00%, top 7.53% | `make layout-targets` |
| Scan shift, four-state reset | every chain shifts; no unknown control output | 14 and 63 chains pass; 30 output ports known | `scripts/scan_shift.sh`, `make fourstate` |
| Skew across the hierarchy | 100 ps | met: core_clk 93.1 ps, dfi_clk0 to 3 86.8, 87.0, 74.7 and 80.3 ps | `make flat-timing` on both levels' sign-off extractions, functional mode at SS |
| Skew per domain | 80 ps | met: top at most 43.7 ps (core_clk), ranks at most 25.8 ps | same |
| Insertion, top sinks | at most 350 ps | **missed**: core_clk 356.0 ps, dfi_clk0 354.1 ps; cfg_clk 337.8, host_clk 329.2, dfi_clk1 to 3 333.0, 336.6 and 340.4 ps met (`insertion_delay`) | same |
| Insertion, partition sinks | at most 590 ps | met: 365.6 to 405.4 ps | same |
| Flat setup and hold | no negative slack | functional setup and hold met at SS, TT and FF (worst setup +12.8 ps at SS, worst hold +2.0 ps at FF); shift hold met at SS (+2.8 ps), **missed** at TT (-9.8 ps) and FF (-18.3 ps) inside the ranks (`flat_timing`) | `make flat-timing` |

The top's mutant survivors (6, 12, 14 and 27 in all logic; 93, 97 and 109
in control logic) are those of the third build's run with the same bench,
explained in the verification document.

What is open: shift-mode hold inside the ranks at TT and FF
(`flat_timing`) and the top's insertion cap in core_clk and dfi_clk0
(`insertion_delay`); `signoff/pending` gives each figure and cause. The
partition's die area is within its goal. No release has been cut since 1.0.

The figures of release 1.0, of the development build of 516fd8f and of the
third build of the timing-set repairs are in `doc/release.rst`,
`runs/clock_spine.rst` and `runs/repair_build.rst`.

`make ci` ran last on a fresh clone of 9486e2b with an empty HOME, called
directly rather than through `.ci/run`, beside no layout run: 11 of 12
steps passed in 1,244 s (the coverage steps 1,198 and 1,244 s, the mutant
steps 565 and 978 s, against an aim of 20 minutes). The model step failed
there because pytest, which `.ci/run` installs in its own environment, was
not on the machine; run alone with that environment it passed its 16 tests.

### Release 1.0

Both levels say SIGNOFF PASS, but the project's own
scripts still miss the insertion caps, flat timing across the hierarchy and
the top's hold-buffer share. `RECORD=1 make -j2 signoff` ran from a clean
checkout of 42f84ce, whose design and flow are those of 88b6d50 (every stage
was up to date in that folder from inputs of identical content, so make ran
only the sign-off). The partition `ndp_rank` and the top `craton_ndp` each
say SIGNOFF PASS (26 and 28 checks), and `signoff run --release` then passed
at both levels. Scan shift through every chain at both levels, the
four-state reset check and the scripts' self-test pass. `make
layout-targets` fails on the top's hold-buffer share (16.35% against 10%)
and `make flat-timing` on the insertion caps, the skew across the hierarchy
and flat setup and hold in the ranks, each after three recorded attempts.
Release 1.0 is cut from these databases with those misses open
(`doc/release.rst`).

Each figure below comes from the clean checkout of 42f84ce (design and flow
of 88b6d50) unless its row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS | PASS, 26 checks; `--release` PASS, 27 checks | whole run with record in `make -j2 signoff`; `--release` run |
| Sign-off, top | SIGNOFF PASS | PASS, 28 checks; `--release` PASS, 29 checks | same |
| Setup, partition (func, SS) | no negative slack | +10.1 ps | partition's whole run |
| Hold, partition (both modes, SS/TT/FF) | no negative slack | +1.9 ps (shift, FF) | partition's whole run; `make hold-reports` agrees |
| Setup, top (both modes, SS/TT/FF) | no negative slack | +8.2 ps (func, SS) | top's whole run |
| Hold, top (both modes, SS/TT/FF) | no negative slack | +10.1 ps (func and shift, FF); func SS +32.6, shift SS +13.4 | top's whole run |
| Clock-pin slew at TT | 60 ps | partition met; top 43.8 ps | whole runs |
| Liberty slew | 320 ps | partition met; top 304.7 ps at SS | whole runs |
| Insertion, partition sinks | at most 590 ps | met flat at SS: 493.2 to 571.0 ps | `make flat-timing` |
| Insertion, top sinks | at most 350 ps | **missed** flat at SS: core_clk 490.6 ps, host_clk 386.5, dfi_clk1 to 3 359.9 to 383.9 (cfg_clk and dfi_clk0 met) | `make flat-timing` |
| Skew per domain, across the hierarchy | 80 ps, 100 ps | per domain met flat at SS (at most 72.8 ps); across the hierarchy **missed**: 277.0 ps | `make flat-timing` |
| Flat setup and hold | no negative slack | **missed**: func setup -219.2 ps (dfi_clk3), func hold -137.1 ps at SS (dfi_clk0), shift hold -188.3 ps at SS | `make flat-timing`, `make hold-reports` |
| Hold buffers | 8% partition, 10% top | partition 1.61%; top **16.35%** (7,774 buffers, 792.8 um2) | `make layout-targets`, `make hold-reports` |
| Utilization | 58% partition, 52% top | partition 57.20%; top 52.92% | `make layout-targets` |
| Die area | 11,820.5 um2 partition, 128,816.3 um2 top | partition 11,791.4 um2; top 126,645.4 um2 | `make layout-targets` |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.18%, top 1.38% (VDD), fed over every pin shape of their rails, not bumps | whole runs |
| DRC, LVS | clean | pass at both levels (LVS traced; the kit has no deck) | whole runs |
| Scan shift, four-state reset | every chain shifts; no unknown control output | 14 and 63 chains pass; 30 output ports known | `scripts/scan_shift.sh`, `make fourstate` |
| Bench, throughput | every run passes, 88% of lane rate | 16 of 16; 91.4% (114.3 per 1,000 cycles) | partition's whole run |
| Release acknowledge | within 12 host_clk cycles | 4.59 cycles at most | partition's whole run |
| Mutants, coverage | 26 of 30 and 14 of 20, 90% | 27 of 30 and 17 of 20 at both levels; 99.2% line, 98.0% branch (partition) | whole runs |
| `REDUCE_LANES` range | 4, 8 and 16 | 8 passes all 12 bench runs; 16 passes 10 of 12 (throughput goals, as the specification states) | `make lanes-check`, 13b1bbd |

At the top, the insertion cap keeps the top's flops near 300 to 350 ps
while the partitions' flops stand near 490 to 570 ps, because the trunk to
the partition pins takes about 300 ps (its nets route mostly on M4). Every
input into the partitions then takes hold delay at FF, which is most of the
top's hold buffers. A trial of double-width trunk wires brought the
partition pins 30 to 49 ps earlier at global route and cut the top's share
there from 13.31% to 11.91%, which is not enough to meet either target,
and its detailed route did not converge; it is not in the flow (`runs/clock_windows.rst`). `signoff/pending` lists every
open target with its figure and cause, and `runs/` keeps the record of each
run.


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
| `make rank-final`, `make top-final` | the level on through its clock tree (at the top, the clock spine), global and detailed route, the three ECO sessions (functional-mode hold on the extracted route, shift-mode hold at FF alone, then shift-mode hold at SS and FF; each gives its changed nets new guides, and the last routes only those, or every wire again if that route stops or two rounds of rerouting leave violations), at the top four closing rounds on the routed layout (functional mode at SS and FF, shift mode at FF and SS, one session each, whose changed nets alone are routed again) and four trim rounds the same way on their routed extraction, at the top a session that moves port registers far after their clock's mean ahead of their leaf delay buffer, then at the top the clock ECO (spine nets routed again on the clock layers, two sessions that set the top's trees, rank pins and scan side against the partitions' registers, and the four closing rounds again with a route of their changes; `runs/clock_eco.rst`), then SLVT swaps on paths with under 5 ps of setup and fill to its GDS and routed picture; detailed routing and the ECO sessions that route run at 14 threads in the partition and 12 at the top |
| `make flat-timing-dev`, `make hold-buffers-dev` | flat timing and the hold-buffer classes on any stage's databases (`DEV_STAGE=cts` or `global_route`, estimated parasitics), to judge a tree before routing (`doc/checks.rst`) |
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
tool. The partition's stages repeat byte for byte at a fixed thread count
(global placement, the tree stage and the first ECO session gave identical
databases when run again in the build of 8f870c3's flow). The top's
place and tree stages did not repeat between build folders until
`optimize_mirroring`, which visits nets of equal length in memory-address
order, was replaced by the flow's own `mirror_cells`
(`runs/place_repeatability.rst`); both levels then repeated through the
tree stage. The partition's detailed route repeated byte for byte from an
empty folder (the rebuild of fef13e8), and the top's tree stage, global
route and detailed route repeated between two folders on one placement,
the detailed route at 6 and at 12 threads alike (`runs/clock_spine.rst`).

## Documents

- `doc/plan.rst`: the specification, with floorplan, clocking and sizing
- `doc/interface.rst`: ports, registers and the outcome of colliding requests
- `doc/scheduler.rst`, `doc/ownership.rst`: the scheduler and the rank ownership protocol
- `doc/constraints.rst`: clocks, modes, port budgets and exceptions
- `doc/verification.rst`: the testbench and its runs
- `doc/design_review.rst`: review findings and the runs that cover them
- `doc/integration.rst`: notes for chip integration
- `doc/release.rst`: how a release is built, release 1.0, and the rebuild of fef13e8 that was to be release 1.1
- `runs/`: the run table and a record of each run that decided something
