Top closing rounds and leaf slew
================================

What the sign-off run of the top of 5f93357 missed (``runs/top_rebuild.rst``)
was traced to two causes in the flow, each fixed at the top alone, so that
the signed-off partition is untouched.

Reference registers that move after the ECO sessions
----------------------------------------------------

Both modes reference the port delays to the register nearest the mean clock
arrival (``at_mean_arrival``), chosen on the arrivals that the session
reads. The three ECO sessions repair on the route stage's extraction, and
the last of them routes every wire again, clock nets included. The clock
arrivals then move, and with them the register nearest the mean, so the
ports' hold and setup budgets at sign-off are not the ones that the
sessions repaired against.

Read on the top of 5f93357 (``openroad`` sessions at FF in shift mode,
with the gates opened as at sign-off):

* On the functional ECO's database with the route stage's extraction, the
  reference register at FF is ``u_result_read.skid_data1[214]_reg``, and
  ``host_idx_data[2]`` into ``g_column[0].u_index_regfile.wdata[2]_reg``
  has +9.2 ps of hold.
* On the final database and extraction it is
  ``g_column[3].even_data[4]_reg``, and the same path has +132.5 ps, after
  the FF shift session added one more HB4 (``hold13864``) to it.

That path ends with three HB4 cells (added at the tree stage, at global
route and in the FF shift session) and misses functional setup at SS by
90.3 ps at sign-off; ``host_res_ready``, whose HB4 ``hold13213`` also came
from the FF shift session, misses by 94.7 ps into the result-read clock
gates. The earlier reading, that the shift sessions time the gates'
enable checks which sign-off doesn't, was tried and ruled out: with the
enable checks' hold removed in the flow's shift sessions, the FF shift
session found the same 733 endpoints and added the same 739 buffers, and
the joint session the same 63. That exception was not kept.

The fix: four closing rounds after ``flow/eco.tcl`` (``flow/eco_close.tcl``,
``flow/eco_round.tcl``), one session each, in functional mode at SS (Liberty
slew and capacitance, setup with buffer removal allowed, hold) and at FF,
then in shift mode at FF and SS. Every round reads the extraction of the
``eco`` stage, whose clock wires are the ones that sign-off reads, and
keeps every wire that it doesn't change; it takes the wires off the nets
that it changes and gives them new global-route guides incrementally. A
last session (``eco_close_route``) routes those nets in detail and extracts
the layout. The first attempt routed each round in its own session; one
incremental detailed route of the top took 11.5 minutes for its first pass
and ran out of memory in the second, beside two other routes, so the rounds
now share one.

Trial on the databases of 5f93357 (the old tree), rounds only:

=================== ======================================== ============
Round               Repairs                                  Nets changed
=================== ======================================== ============
func at SS          36 slew misses: 35 buffers, 10 resized;  200
                    setup -94.7 ps on 60 endpoints to +4.1
                    ps by 57 threshold-voltage swaps
func at FF          hold -69.9 ps on 91 endpoints, 83        166
                    buffers
shift at FF         hold -10.0 ps on 101 endpoints, 101      202
                    buffers
shift at SS         hold -26.1 ps on 14 endpoints, 14        28
                    buffers
=================== ======================================== ============

Clock-pin slew at the leaves
----------------------------

88 of the 101 flop clock pins over 60 ps at TT hung on ``clock_delay_*``
buffers, the BUFx8 that leaf balancing puts in front of a whole leaf that
the tree builder's BUFx24 drove (98 to 185 ps). The rest sat on leaves whose
flops lie far apart: the lockup latches of the DFI chains shared a leaf
with reset synchronizers 190 um away (210.8 ps), and two of the top's
core_clk leaves. The top's leaf delay cell is now BUFx24_ASAP7_75t_SL, and
a leaf whose estimated slew at SS passes 40 ps is split where its flops lie
furthest apart, the far group behind a new BUFx24 at its centre
(``split_long_leaves`` in ``flow/craton_ndp/clock_procs.tcl``), before the
leaves are balanced again. At the tree stage of the new run: 53 leaves
split in two rounds; a BUFx24 step measured 21.9 ps against 25 for the
BUFx8.

Closing rounds on the new tree (6d32f7c)
----------------------------------------

The top of 6d32f7c ran from its tree stage to GDS on the signed-off
partition, with the new leaf delay cell and split, the three ECO sessions
and the four closing rounds (the last routing 222 changed nets in one
detailed route, with no violation left and no pin without access):

=================== ============================================ ============
Round               Repairs                                      Nets changed
=================== ============================================ ============
func at SS          36 slew misses: 37 buffers, 6 resized; setup 85
                    on 12 endpoints to +1.3 ps (4 threshold-
                    voltage swaps, 1 upsize); hold at SS on 1
func at FF          hold -94.8 ps on 61 endpoints (``u_rank3``   112
                    ``cfg_data[3]`` worst), 56 buffers
shift at FF         hold -6.0 ps on 17 endpoints, 17 buffers     34
shift at SS         hold -25.7 ps on 1 endpoint, 1 buffer        2
=================== ============================================ ============

``signoff run signoff/craton_ndp.toml --only slack,clocks,electrical -j 6``
on that top (``--out build/signoff_quick/craton_ndp``, no verdict):

* slack: setup passes in both modes at every corner (+1.0 ps at SS); hold
  misses at FF in both modes on two SRAM write-data inputs,
  ``g_column[1].odd_data[3]_reg/QN`` into ``u_odd_bank``'s ``wd_in[3]``
  by 9.6 ps and its twin in column 0 by 5.4 ps. The cause is in
  ``flow/eco_trim.tcl``'s header: the FF round read that flop's output with
  the wire that the SS round had split (26.9 fF for 1.96 fF routed).
* clocks: 26 of 28 items pass, port skew included; clock-pin slew at TT
  misses on one pin of 4,766, ``g_lockup[49].u_latch.u_latch/CLK`` at
  84.5 ps (was 101 pins and 210.8 ps). The split left that lockup latch
  alone on the tree builder's leaf ``net6817``, whose driver stands 105 um
  away, and leaf balancing then hung a BUFx24 delay buffer in front of it at
  the driver's place.
* electrical: 23 pins over Liberty's 320 ps at SS (was 64), worst
  ``load_slew13702/A`` at 472.5 ps: a buffer that the SS round's slew
  repair inserted. The repair reads no parasitics for the nets that it
  makes (``EST-0027``, pin loads alone), so it placed buffers that their
  routed wires then outrun.

Trim rounds (e4d7979)
---------------------

The same four rounds once more on the closing rounds' routed extraction,
each with the earlier rounds' changed nets left out of what it reads
(``flow/eco_trim.tcl``), and one more route:

=================== ============================================ ============
Round               Repairs                                      Nets changed
=================== ============================================ ============
func at SS          14 slew misses: 14 buffers, 5 resized; no    28
                    setup or hold miss
func at FF          hold -9.6 ps on 5 endpoints (the SRAM write  10
                    data), 5 buffers
shift at FF         1 buffer (+4.2 ps, inside the margin)        2
shift at SS         none                                         0
=================== ============================================ ============

Flow figures of the final database: setup +15.6 ps at SS (host_clk), hold
+34.7 ps at SS and +10.0 ps at FF in functional mode; the flow's own check
still reads slew over 320 ps at SS on the buffers that the SS trim round
inserted (``load_slew13809/A`` at 454.3 ps), for the reason above.
``make layout-targets``: utilization 52.90%, hold-buffer share 16.11%
(7,605 buffers, 775.8 um2) against 10% (18.25% on 5f93357).

Whole sign-off of the top of e4d7979
------------------------------------

``signoff run signoff/craton_ndp.toml -j 8`` on the final database of
e4d7979 with the signed-off partition (3,766 s beside other runs): SIGNOFF
FAIL, 25 checks passed.

* slack: every timing item passes in both modes at SS, TT and FF; worst
  setup +1.2 ps (functional, SS), worst hold +10.0 ps (shift, FF), with
  +10.4 ps (functional, FF) and +34.7 ps (functional, SS). The check failed
  on its pending row alone, which is now removed.
* clocks (open): clock-pin slew at TT 84.5 ps on ``g_lockup[49]`` alone;
  port skew passes.
* electrical (open): Liberty slew at SS on 20 pins, worst
  ``load_slew13809/A`` at 454.3 ps.
* levels (failed): the partition's GDS in this build folder had been
  written again after the partition's own run (its final stage reran when
  ``flow/final.tcl`` changed; only the header dates differ). With the GDS
  that the clean checkout's whole run judged, ``signoff run --only levels``
  passes.
* record (failed): the top's recorded figures are those of d91606b; this
  run's were not recorded.
* DRC, LVS, IR, power, grid, routing, macros, crossings, constraints,
  equivalence and the benches pass.

``make flat-timing`` on the same top (reads the sign-off run's netlist and
extraction of each level): per-domain skew met (top 12.0 to 69.4 ps, ranks
15.9 to 35.4 ps); insertion missed at the top for core_clk (497.6 ps),
host_clk (377.3 ps) and dfi_clk1 to 3 (354.4 to 394.9 ps), met for cfg_clk
and dfi_clk0 and in the ranks (505.9 to 576.5 ps); skew across the
hierarchy 279.8 ps against 100. Flat, the ranks' DFI inputs miss setup at SS
(-217.0 ps, ``dfi3_rddata_valid`` through five HB4 cells) and hold (-134.4
ps at SS), and shift-mode hold misses by 185.3 ps at SS: flat, the port
delays reference a flop inside the ranks near 600 ps, while the top's own
run references its registers near 330 ps.

Rounds of 55ba71d and 88b6d50
-----------------------------

Three causes read from the whole run of e4d7979 and from scratch sessions
on its closing rounds' routed layout:

* Liberty slew: the resizer's slew repair never reads the extraction. A net
  that a round makes had no parasitics at all (``EST-0027``), and with
  placement estimates a 315-um net into the four ranks read 226 ps at
  ``place2284/Y`` where the extraction reads 354 ps. Every round now runs
  ``estimate_parasitics -placement`` ahead of ``read_spef`` (the extraction
  replaces the estimates on every net that it has), and the functional
  rounds at SS repair slew with ``-slew_margin 15``: in the scratch session
  that left one SS slew pin of 22, a clock net.
* Clock-pin slew: the latch ``g_lockup[49]`` (86.7 ps at SS, 84.5 ps at TT)
  and the memory clock buffer ``clock_memory_63`` (321.9 ps at its input at
  SS) each hang over 100 um out on one wire. ``repair_clock_wires`` in the
  functional rounds at SS puts a BUFx8 halfway along any clock wire whose
  pin reads over 50 ps (flop and latch clock pins) or 272 ps (other clock
  pins) on the extraction. In the main build folder it found those two
  pins and no other; in the clean checkout below, only ``clock_memory_63``
  (324.9 ps), since the latch's wire came out shorter there.
* The first build with these (55ba71d, in the main build folder) ended with
  functional setup at SS of -115.0 ps in the flow's own report: the
  shift-mode trim round at FF had put an HB4 (118 ps at SS) on
  ``host_res_ready``, where it can't see functional setup. The functional
  round at SS of each set now writes every net with under 130 ps of setup
  slack there (the setup guard), and the later rounds of the set hold those
  nets while they repair hold (88b6d50). The same build then read setup
  +1.2 ps and no slew miss in the flow's report.

``RECORD=1 make -j2 signoff`` from a clean checkout of 88b6d50 (every top
stage built in that folder; the partition's stages were up to date there
from inputs of identical content):

=========================== ====================================================
Step                        Result
=========================== ====================================================
``ndp_rank`` sign-off        SIGNOFF PASS (1,477 s)
``craton_ndp`` sign-off      SIGNOFF FAIL (4,073 s): clocks and electrical fail
                             only because their pending rows stood with nothing
                             failing under them; every other check passes or is
                             N/A; figures recorded in ``runs/signoff.csv``
layout-targets               FAIL: hold-buffer share 16.35% (7,774 buffers,
                             792.8 um2) against 10%; utilization 52.92%
flat-timing                  FAIL: the misses in ``signoff/pending``
targets-selftest, scan       PASS
shift (both levels),
fourstate
=========================== ====================================================

Top figures of that run: setup +8.2 ps (functional, SS, into an index
register file's write data), hold +10.1 ps (functional FF and shift FF),
+32.6 ps (functional SS), +13.4 ps (shift SS); clock-pin slew at TT 43.8 ps
at the worst (``g_lockup[49]``, 84.5 ps before); Liberty slew at SS 304.7 ps
at the worst, no pin over. The pending rows of both checks are removed; no
whole run has judged the top since. ``signoff run --only
electrical,clocks`` on that checkout without the two rows passed both (13
and 28 items; SIGNOFF PARTIAL, as every ``--only`` run says).

The top's place stage gave a database in the clean checkout that differs
from the main build folder's, with the same input stamp (its global place
is byte-identical); this was not traced, so the two builds' later figures
differ by a few ps.

What is next
------------

* A whole run of the top without the two stale rows, for SIGNOFF PASS.
* The hold-buffer share, flat timing and the insertion caps, each with
  three attempts recorded (``runs/clock_windows.rst``).
* The leaf split should hang both groups of a far-flung leaf near their
  flops, or leaf balancing should place its delay buffer at its flops'
  centre, so that the tree stage itself leaves no clock pin far out on its
  wire; the rounds' repeaters mend it after routing.
* The first attempt at routing, which routed each round in its own
  session, once stopped at a pin without access point (DRT-1231) where the
  kept wires crowded a new buffer; the rounds' single route has not met it.
