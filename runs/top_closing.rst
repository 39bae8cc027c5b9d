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
