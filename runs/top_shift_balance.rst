Top clock trees balanced for shift mode
=======================================

The top's first ECO (record: Top to detailed route) needed 3,615 hold
buffers in shift mode and broke functional timing. These runs looked for
the cause in the top's clock trees and changed ``flow/craton_ndp/clock.tcl``
until the trees met in shift mode as well. Each run took the top's placed
database (unchanged, RTL 2ad070e, partition views of d99340e) through the
clock tree stage, ``make top-cts`` at 4 threads. Figures are from the
stage's reports (``cts_hard_pins.txt``, ``cts_clocks.txt``, the summary)
and, for shift mode, from an OpenROAD session on the tree stage's database
with ``constraints/craton_ndp.shift.sdc`` and placement parasitics
(worst hold at FF and SS together). Runs A to E were stopped at the tree or
at global route once their figures had decided the next change.

Cause
-----

The shift-mode session on the tree of run C read a worst hold of
-425.8 ps and a total of -65,657.6 ps. Its worst paths ran from core_clk
flops into host_clk synchronizers: scan_clk reached the host_clk test mux
through a bare 400 um wire whose mux took 379.9 ps at FF. The scan side of
the muxes was found through the scan_clk port's net, which since the
placement stage buffers the ports is the port buffer's input, so the
repeaters meant for that wire were never built. The same defect was in the
first top run. Two more causes added to it: host_clk had no rank pins and
so no target (its flops stood near 460 ps against 690 ps for the others),
and the DFI trunks reached their rank pins between 279 and 432 ps, against
440 ps for core_clk, which puts the ranks' dfi_clk flops up to 160 ps ahead
of their core_clk flops in shift mode, where the top can't mend them.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - A
     - Trunk delay to equal rank pins, first guess 15 ps a buffer; one
       target for every tree
     - dfi_clk0's trunk overshot (558 ps against 440); every tree aimed at
       832 ps, core_clk's flops 147 ps after the ranks' ones; 5,428 hold
       buffers
   * - B
     - 25 ps a buffer, rounded down; each clock its ranks' target, host_clk
       core_clk's
     - rank pins 424 to 441 ps; but a BUFx4 leaf delay in front of up to
       20 flops added up to 72 ps where 25 were counted, and the second
       leaf pass pulled core_clk to 839.9 ps; 4,412 hold buffers
   * - C
     - BUFx8 leaf delay
     - core_clk 719.6 to 762.5 ps, 4,127 hold buffers, setup -3.9 ps, hold
       +3.2 ps; shift mode -425.8 ps (the cause above)
   * - D
     - (scratch copy) legalization inside the delay loops and a settle
       pass
     - the jump of core_clk came after the memory clock pins were hung
   * - E
     - memory clock pins hung before the flop delay; BUFx4 the weakest
       leaf driver; scan_clk repeaters found from the net the muxes share,
       equal in number at every mux
     - core_clk 710 to 758 ps, 4,200 hold buffers, setup -11.2 ps, hold
       -12.5 ps; shift mode -166.3 ps worst, -30,864.2 ps total: the far
       mux's repeaters each drive 100 um and still arrive 125 ps after the
       near ones at FF. Global route: host_clk -24.3 ps, hold +5.5 ps at
       FF, the only setup miss ``host_res_ready`` into the skid clock gate
   * - F
     - scan side delay measured with a probe clock, test_mode held at 1
     - stopped: with test_mode only freed, a pin's worst arrival mixed
       both modes' tags, and core_clk got 35 buffers too many
   * - G
     - as F with test_mode held at 1 while measuring
     - 252 scan side buffers; shift mode -126.1 ps worst and -6,245.3 ps
       total on the tree's database, a fifth of run E's total. The measure
       moved only for core_clk: the latest shift-mode flop of cfg_clk and
       of the DFI trees read the same after each round of buffers, so
       their buffers were added up to the round limit. The shift-mode
       session shows that they still took effect; why the measure did not
       follow is not known. Functional: setup -36.2 ps, hold -17.2 ps,
       4,256 hold buffers after the tree; global route host_clk -61.1 ps
       (``scan_in[56]`` into the first flop of its chain, and
       ``host_res_ready`` into the skid clock gates, -42.6 ps), all other
       clocks met, hold -11.0 ps at FF, 0 congested gcells. Carried on to
       detailed route and the ECO (record: Top to GDS)

Runs A to E also put three delay buffers on the clock pin of each clock
gate whose enable comes from a port. They change nothing: the flop delay
then aims the gated flops at the same target, so the gate stands as far
ahead of the port budget's reference as before (run E: -24.3 ps at global
route). They were taken out in run F.

Run G to detailed route and the ECO
-----------------------------------

Run G went on with ``make top-final``: detailed route at 12 threads took
52 minutes and ended with 0 violations. On the flow's extraction at the
route stage host_clk read -29.6 ps (``host_res_ready`` into the result
read's three clock gates, -29.6, -13.8 and -1.9 ps), every other clock and
``max_delay`` met (core_clk +120.7 ps, cfg_clk +226.1 ps, DFI +230.7 ps or
more), and hold -36.2 ps at FF and -0.9 ps at SS, on the memory inputs of
``g_column[1].u_even_bank`` among others.

The functional ECO session changed 1,110 nets and read hold +10.0 ps at FF
and +11.6 ps at SS on placement estimates, with setup unchanged. The
shift-mode session then found 371 endpoints that missed hold and inserted
456 hold buffers, against 3,615 in the first top run, before the full
reroute.

After the full reroute the ECO read 0 routing violations and shift-mode
hold of -29.4 ps at FF and -17.8 ps at SS on its extraction. The final
stage (fill, GDS, final SPEF) read on the flow's extraction: core_clk
+133.4 ps, cfg_clk +236.6 ps, DFI +229.9 ps or more, but host_clk
-150.6 ps (total -12,695.8 ps), ``max_delay`` -148.0 ps (``u_rank1``'s
acknowledge timer into ``host_ack_timer``) and functional hold -29.4 ps at
FF and -3.4 ps at SS. The worst host_clk path shows the cause: the
shift-mode session put a 134 ps delay cell (``HB4xp67``) behind the
``host_res_ready`` port, whose shift-mode budget is 0 ps at the mean
arrival, and the functional session, which ran before it, can't see it. The
shift-mode buffers are a seventh of the first run's, and functional timing
lost 150 ps where it lost 2,035 ps, but the database is still not fit for
sign-off. The next step is an ECO order in which functional setup is
judged after the shift-mode repair, or a shift-mode repair that leaves
paths alone whose functional setup slack is short; with one SDC per
OpenROAD session (a second one crashed the session) that needs a third
session. The routed picture is ``runs/craton_ndp_routed.png``.
