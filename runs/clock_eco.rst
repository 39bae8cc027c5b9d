Clock ECO against the partitions' registers
===========================================

The third build of the timing-set repairs (run record Build of the
timing-set repairs) said SIGNOFF PASS at both levels, but the project's flat
timing on its sign-off extractions missed the skew across the hierarchy in
core_clk (122.6 ps), dfi_clk2 (138.8) and dfi_clk3 (104.9), the top's skew
in dfi_clk2 (85.5 ps against 80), flat setup in dfi_clk3 (-33.9 ps) and
functional hold at FF (-5.4 ps), where the development build of 516fd8f had
met them. The top was laid out again from its last ECO session (the port
session), with the partition as it was.

Cause
-----

Read off the third build's sign-off extraction, flat at SS in the
functional mode (``scripts/flat_timing.tcl``), and off the top's own
databases:

* The tree stage balances each of the top's trees to its own latest flop,
  on placement estimates, and pads the rank pins to the latest one. The
  ranks' registers stand at the pin plus 148 to 194 ps inside, so with the
  pins at 197.8 to 239.6 ps they reached 418.0 ps, while the top's core_clk
  sinks began at 301.6 ps, its cfg_clk sinks at 291.3 ps and its dfi_clk2
  and dfi_clk3 sinks at 279.2 and 286.0 ps.
* Rank 3's core_clk pin (239.6 ps) stood 42 ps after its dfi_clk pin,
  which runs the same distance. The global router had put the second stage
  of core_clk's spine on M4 for 116 um (``clock_spine_core_clk_net_2``),
  in a row whose M6 gcells two long signal nets and the tree's level nets
  filled; that stage took 62.9 ps for 119 um against 44 to 51 ps for the
  others. A second spine net, ``clock_spine_core_clk_columns_net_13``, had
  43.5 um on M4.
* In each dfi_clkN tree the reset synchronizer's flops and the lockup
  latches share the tap, and the latches, active on the falling edge, read
  33 to 47 ps after the flops. The tap delay chains of 3 to 9 BUFx4 cells
  put the latches at 362 to 384 ps.
* Flat setup into rank 3's read-FIFO clock gates went through one hold cell
  at the top on ``dfi3_rddata_valid`` (112 ps) and two in the rank. The
  top's hold repair counts the DFI inputs from the top's own dfi_clkN
  registers, which stood up to 110 ps before rank N's.
* In shift mode each rank's two pins stood apart by the difference of their
  muxes' scan sides: rank 2's dfi_clk pin 38.5 ps after its core_clk pin,
  and flat shift hold inside rank 2 read -43.2 to -44.0 ps.

The ECO stages
--------------

After the port session the top now runs three clock sessions and the
closing rounds again (9486e2b):

``eco_spine`` (``flow/eco_spine.tcl``)
   Every spine net with more than 5 um off the clock layers loses its
   wires and gets guides on M6 (the driver's row) and M7 (to each pin off
   the row), and is routed again. Both nets above came back on M6:
   ``clock_spine_core_clk_net_2`` 116.7 um of its 124.5 um, and its stage
   55.7 ps for 119 um. Rank 3's core_clk pin came from 239.5 to 230.1 ps
   and rank 2's from 226.5 to 217.0 ps on the session's extraction, and
   the route left no violation.

``eco_clock``, ``eco_clock_2`` (``flow/eco_clock.tcl``)
   On each session's extraction at SS, with the partition's latency from
   pin to registers taken from its final database (``flow/rank_latency.tcl``:
   core_clk 149.5 to 175.4 ps, dfi_clk 175.5 to 194.4 ps at SS), the window
   of each top tree is the one that keeps the skew across the hierarchy
   5 ps inside 100 ps and the sinks 5 ps under the 350-ps cap. Each tap
   then moves by whole delay cells, chosen by how far its sinks stay
   outside the window and how many cells change, and each leaf takes or
   loses BUFx24 leaf delay buffers. The session also takes off the pad of a
   dfi_clk pin above the plan's window (rank 2's, 224.1 to 199.0 ps), the
   318 top hold cells on the DFI read data, puts HB1 cells on the scan
   outputs of DFI lockup latches whose hold at FF would miss against the
   flat reference, and sets each dfi_clkN mux's scan side so that rank N's
   two pins meet in shift mode.

``eco_settle_*`` (``flow/eco_settle.tcl``)
   The four closing rounds (functional mode at SS and FF, shift mode at FF
   and SS) on the second clock session's extraction, and a route of their
   changes. The final stage takes that route.

========================== =========== ============ =======================
Session                    Nets        Route        Changes
                           changed     violations
========================== =========== ============ =======================
eco_spine                  2           0            2 spine nets on M6, M7
eco_clock                  386         0            tap delay cells +7 -5,
                                                    leaf delays +17 -10,
                                                    1 pad and 318 DFI hold
                                                    cells out, 6 HB1 on
                                                    scan_out[4] and [7],
                                                    5 scan-side cells out
eco_clock_2                16          0            tap +1 -1, leaf +5,
                                                    2 scan-side cells in
eco_settle (4 rounds)      7, 30, 10,  0            hold and setup repair
                           0; 47                    on the moved clocks
                           routed
========================== =========== ============ =======================

The clock figures of each session on its own extraction (the flow's
extractor and rules, which gave the third build's sign-off figures to the
0.1 ps), skew across the hierarchy by group in ps:

============== ========= ============ ============ ========
Group          port      eco_spine    eco_clock    eco_clock_2
               session
============== ========= ============ ============ ========
core_clk       122.6     114.2        100.3        94.1
dfi_clk0       62.1      62.6         86.9         87.4
dfi_clk1       87.7      88.3         87.5         90.0
dfi_clk2       138.8     139.3        75.9         75.9
dfi_clk3       104.9     102.5        81.6         81.6
============== ========= ============ ============ ========

The port session's column is the third build's flat figure. Shift mode,
core_clk pin less dfi_clk pin after eco_clock_2: 12.2, 5.3, -8.3 and
-9.7 ps in ranks 0 to 3. The final stage read setup +17.2 ps (host_clk) and
hold +10.0 ps at FF in the flow's own report.

Attempts in building the stages
-------------------------------

* The first spine session wrote its database after extraction, which drops
  the router's patches; the next session's incremental global route then
  stopped (GRT-0703). The session now writes it before, as every ECO route
  does.
* The first clock sessions used the resizer's ``insert_buffer`` and
  ``remove_buffers``. After a database edit ``insert_buffer`` refused
  (EST-0104), and ``remove_buffers`` merges the two nets' global routes,
  which stopped on the routed top (GRT-0703). Every edit is now made in the
  database, decided on the extraction read at the start of the session,
  and the second session corrects the steps.
* A first rule that set the dfi_clkN trees within 20 ps of the window's
  upper edge, and took tap delay cells out where no more than a third of a
  tree's sinks fell under the window, took two cells from dfi_clk0's tap,
  whose flops and latches share leaves, and left its flops 20 ps under the
  window; a second pass then chose five cells out and six leaf buffers in
  for a 3-ps gain. Both were stopped before routing. The rule now scores
  each move by the sinks left outside and the cells changed, at most two
  tap cells and three leaf cells a session.

``flow/eco_settle.tcl`` repeats the round table and stage dispatch of
``flow/eco_close.tcl`` for a second family of rounds. One script for both
would change the inputs of the closing rounds, which would then run again
with every stage after them; it is left for a build that reruns them.

Results
-------

``RECORD=1 scripts/signoff_all.sh partition`` at a9c8d37 (the partition's
layout as in the third build, the bench of 8defc85) and then
``RECORD=1 scripts/signoff_all.sh`` on the top's final stage of 9486e2b
said::

    ndp_rank               SIGNOFF PASS     2806 s
    craton_ndp             SIGNOFF PASS     4334 s
    layout-targets         PASS               27 s
    flat-timing            FAIL              920 s
    targets-selftest       PASS               12 s
    scan-shift-ndp_rank    PASS              115 s
    scan-shift-craton_ndp  PASS              564 s
    fourstate              PASS                3 s

The partition: 27 checks, setup +9.7 ps, hold +9.9 ps, 10.333 mW,
mutants 27 of 30 and 17 of 20. The top: 29 checks, setup +19.2 ps, hold
+10.0 ps, 144.9 mW, mutants 26 of 30 and 17 of 20, DRC, LVS, routing and
IR passing. ``make layout-targets``: the top's hold buffers 7.53% (3,224 buffers;
8.18% in the third build), utilization 52.69%. Flat timing on both
levels' sign-off extractions, against the third build and the development
build of 516fd8f:

=========================== ================ ================ ================
Flat, sign-off extraction   516fd8f          third build      clock ECO
=========================== ================ ================ ================
Skew across the hierarchy,  92.6             122.6            **93.1**
core_clk (ps)
dfi_clk0 to 3 (ps)          not judged       62.1, 87.7,      86.8, 87.0,
                                             138.8, 104.9     74.7, 80.3
Top skew per domain (ps)    79.1 (dfi_clk2)  85.5 (dfi_clk2)  43.7 (core_clk)
Flat setup, func, SS        met              -33.9            +12.8
                                             (dfi_clk3)       (dfi_clk3
                                                              +65.5)
Flat hold, func, SS/TT/FF   met              -5.4 at FF       met (+2.0 at FF)
Flat hold, shift,           -22.9, -26.6,    -43.2, -44.0,    +2.8, -9.8,
SS/TT/FF (ps)               -34.6            -43.3            -18.3
Top insertion, core_clk     358.9            358.9            356.0
Top insertion, dfi_clk0     392.0            382.4            354.1
to 3 (ps)                   374.2, 379.4,    384.4, 364.7,    333.0, 336.6,
                            331.1            362.2            340.4
Top insertion, cfg_clk,     not recorded     301.1, 329.2     337.8, 329.2
host_clk (ps)
Rank pins (ps)              196.0 to 220.0   197.8 to 239.6   191.5 to 231.1
Rank sinks (ps)             up to 414.2      367.3 to 418.0   365.6 to 405.4
=========================== ================ ================ ================

The first four rows that the third build missed are met: the skew across
the hierarchy in every group, the top's skew per domain, flat setup and
functional hold at every corner. Flat shift hold is better than in either
earlier build and still missed at TT and FF, inside ranks 2 and 3 (core_clk
timing registers into the dfi_clk timing copy's shadow) and on the
read-FIFO write synchronizers of ranks 0, 1 and 3: the two pins of a rank
take scan_clk through paths that part at the scan_clk gate on the west
edge, so the 5% timing derate weighs on both directions of every crossing
inside the rank, and meeting the pins at SS cannot clear both. The top's
insertion cap stays missed in core_clk (356.0 ps, 358.9 before) and
dfi_clk0 (354.1 ps, 382.4 before), where one core_clk leaf and dfi_clk0's
leaves, whose flops and falling-edge latches lie 43 ps apart, do not fit
the window by whole cells.

Figures that moved the other way: dfi_clk3's top insertion is 340.4 ps
against 331.1 in the development build of 516fd8f (under the 350-ps cap in
both), cfg_clk's 337.8 ps against 301.1 (it had to rise by 26 ps to stand
within 100 ps of the ranks' core_clk registers), and the memory clock pins'
lead over their writers 13.5 to 69.2 ps against 9.5 to 51.6 ps, both
outside the plan's 30 to 40 ps as before. These stay within their limits,
and the sign-off run passes the memory clock pins' hold and setup.
