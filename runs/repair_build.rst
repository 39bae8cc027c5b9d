Build of the timing-set repairs
===============================

The repairs of the rank's timing-set copy, the refresh progress, STATUS.LOST
and the REF_LIMIT crossing (247db1c, dbba939), with the top synthesized
against host_clk (c02af53), change the RTL of both levels, so both were laid
out again.

First build: c02af53 from empty
-------------------------------

A clean checkout of c02af53, with ``build/`` a link to an empty folder, ran
``RECORD=1 make -j2 signoff``. The partition went from RTL to its views in
52 minutes, and its ECO route of the changed nets went through without a
retry. Its whole sign-off run said::

    FAIL  electrical   7 of 13 items passed, 102 s
            fail slew/func/SS: 16 pins over; worst u_reduce.u_flush.g_column[0].u_gate.u_icg_copy2/SE 0.3433 ns (at most 0.32), ...
    FAIL  mutants      1 of 2 items passed, 1794 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    FAIL  goals        0 of 1 items passed, 0 s
            fail die_area_um2: 12051 (at most 11820)
    SIGNOFF FAIL ndp_rank (not signed off): 24 passed; failed: mutants, electrical, goals

Setup was +8.1 ps, hold +10.0 ps and power 10.333 mW. The causes:

* Slew. The net from ``test_mode`` to the SE pins of the first flush
  column's clock-gate copies read under the resizer's margin on placement
  estimates and 343 ps on the extraction. The top's closing rounds already
  repair signal slew on the extraction (``repair_signal_wires``); the
  partition's last ECO session did not. It now does (704797c): on this
  database it put 6 repeaters on six nets of 6 to 54 pins that read 281.7
  to 342.5 ps.
* Mutants. Five survivors in the draw of all logic, three of them in the
  new timing-set logic. Better tests followed in the bench.
* Die area. The goal is the outline of the partition's routed cell area at
  RTL freeze at 58%. The repairs added a held copy, a shadow copy and their
  control in every rank: synthesized cells 42,404 to 43,368, routed cell
  area 6,584.8 to 6,760 um2. The floorplan sizes the core for 58% of the
  grown area, so the die grew with it to 12,051 um2. The goal's outline
  would hold the grown area only at about 59.7%, outside the 57 to 59% of
  the layout targets, so the goal stands in ``signoff/pending`` (c369cbb).

The top's floorplan came out 507.60 x 253.80 um, 128,828.9 um2 against
its goal of 128,816.3, because the height that holds its area at 52%
(253.4 um) was rounded up to the 0.54-um grid. It is now rounded down, as
the partition's sides are (4df3676): 506.52 x 253.26 um. The top's first
ECO session read host_clk -7.5 ps before its closing rounds. This build
was stopped during the top's third ECO session, to leave memory to the
second build.

Second build: the partition from its last ECO session
-----------------------------------------------------

A checkout of 4df3676 took the first build's partition stages up to its
second ECO session, whose inputs had not changed, and ``RECORD=1 make -j2
signoff`` rebuilt the rest: the partition from its last ECO session, the
top from its floorplan (its synthesis copied, inputs unchanged). The
first attempt stopped when the kernel killed the partition's detailed
route (18.4 GB) for memory, with the first build's top route and a trial
route beside it; the trial and the first build were stopped and the make
run started again.

The partition's last ECO session put its 6 repeaters in and routed its
473 changed nets without a retry. Its whole sign-off run, repeated at
ddd6953 with the bench's two new cases (same layout), said::

    PASS  electrical   13 of 13 items passed, 106 s
    PASS  mutants      2 of 2 items passed, 2624 s
            fail die_area_um2: 12051 (at most 11820) [open: ...]
    SIGNOFF OPEN ndp_rank (not signed off): 26 passed; open: goals

with setup +9.7 ps, hold +9.9 ps, power 10.333 mW, and the mutant check
at 27 of 30 in all logic (90%) and 17 of 20 in control logic.

=========================== ==================== ====================
Partition                   c02af53 from empty   second build
=========================== ==================== ====================
Slew, worst pin at SS       343.3 ps (16 over)   met
Mutants, all logic          25 of 30 (83.3%)     27 of 30 (90%)
Setup, hold at sign-off     +8.1 ps, +10.0 ps    +9.7 ps, +9.9 ps
Power                       10.333 mW            10.333 mW
Die area                    12,051 um2           12,051 um2 (open)
Verdict                     SIGNOFF FAIL         SIGNOFF OPEN
=========================== ==================== ====================

The top's last ECO session stopped routing its 837 changed nets at
DRT-1231 (``g_column[0].u_link_fetch.buffer[188]_reg/SE``). The retry,
which routes the nets of that cell again, ended its 64 iterations at 1,091
violations, and both rounds of routing the violating nets again (685 nets
each) left exactly 1,091: shorts and end-of-line spacing on M2 to M7 in
the north strip, in four clusters over the host pins of the memory
columns (y from 230 um up). The session now routes every signal wire
again when those rounds leave violations, as it did when the retries
fail (b4ed29a), and the top was built again from that session.

The session built again from that point repeated the route exactly: the
retry ended at 1,091 violations, both rounds left 1,091, and then every
signal wire was routed again, with no overflow in global route
(``GRT-0096``: total overflow 0, M6 at 12.59% the busiest layer), and the
detailed route came down from 8,561 violations to the same 1,091, which
two more rounds left as they were. The router's report places every one
of them in the 10-um channels between a memory column's odd SRAM and its
index regfile (x from 81.5 to 91.6 um in column 0, 275.1 to 285.1 um in
column 2), from y = 230 um to the north edge, 517 of them between 240
and 250 um::

    violation type: Short
            srcs: net:host_idx_data[166] net:net5179
            bbox = (279.2910, 242.2260) - (279.3470, 242.2440) on Layer M2
    violation type: Short
            srcs: net:g_column\[3\].u_even_bank.addr_q\[6\] net:host_idx_data[177]

The route stage before the ECO sessions had none, and the first build's
top, on the earlier outline, stopped its last ECO route at DRT-1231 on a
register of the same strip (``host_res_data[235]_reg/SE``). Those channels
carry the host index inputs from the north pins to the regfile's pins on
its west edge. The cause was not found. The ECO sessions changed the cells
in the channels above y = 215 um little:

========== ========== ========== ========== ==========
Stage      Column 0   Column 1   Column 2   Column 3
========== ========== ========== ========== ==========
route      823        1,007      990        974
eco        917        1,014      1,045      974
========== ========== ========== ========== ==========

Column 3's channel kept its cells, and 138 violations stand there too. A
full reroute that ends at exactly the count of the incremental one points
at shapes that the router cannot move rather than at the order of
routing; reading them (cell and macro obstructions, the pin shapes at the
north edge) is the next step. The top is therefore not closed, its
sign-off run was not made on this build, and ``top_route`` in
``signoff/pending`` holds it.

Flat timing at SS in functional mode on the top's last ECO session, with
the flow's own extraction of that session (a single corner) and the
partition's sign-off extraction, gave the skew across the hierarchy per
group, which the flat timing script judges since f78ff21:

============== ========================= ========================= ========
Group          Top sinks (ps)            Rank sinks (ps)           Skew
============== ========================= ========================= ========
core_clk       303.1 to 376.9 (core_clk) 355.2 to 399.8            106.9
dfi_clk0       299.7 to 346.9            373.0 to 391.9            92.1
dfi_clk1       295.3 to 353.5            383.4 to 402.3            107.0
dfi_clk2       292.2 to 346.2            380.4 to 399.3            107.1
dfi_clk3       309.0 to 445.1            368.6 to 387.6            78.6
============== ========================= ========================= ========

The rank pins stood at 194.4 to 225.3 ps. These figures rest on a layout
with the violations above, some of them shorts on clock nets of the north
strip (``clock_level_net_378``), and on the flow's extraction; they are
not sign-off figures. Host_clk setup read -168.5 ps there, on the same
shorted strip.

A partial sign-off run of the top, ``--only lock,structure,equiv,crossings``
with its own ``--out`` and a copy of the top's configuration whose
database is the last ECO session's ``eco.odb`` (the final stage did not
exist yet), said::

    PASS  structure    7 of 7 items passed, 27 s
    PASS  equiv        6 of 6 items passed, 27 s
    PASS  crossings    10 of 10 items passed, 48 s
    SIGNOFF PARTIAL craton_ndp_eco (not signed off): 4 passed

so the REF_LIMIT copy, handed into host_clk as a held bus with
``limit_valid``, and the LOST request and acknowledge pass the crossing
check with the configuration of dbba939. The top's whole run, its flat
timing on a sign-off extraction and its hold reports were not made.

Third build: the lost-state count and the wider regfile channel
---------------------------------------------------------------

The per-rank count of the lost-state acknowledge (539ed20) changes only the
top's RTL, and the top's floorplan now leaves 16 um between each SRAM pair
and its regfiles (ff37e80). The partition's inputs were unchanged, so its
stages were taken from the second build. Its last ECO session, whose flow
had changed since (b4ed29a adds a full reroute that runs only when
violations are left), ran again and wrote an identical ``final.odb`` and
identical views; only the dates in its SPEF and GDS differ.

The cause of the 1,091 violations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reading the second build's databases by window showed where the router
ran out of room. The north 21 um of each 10-um regfile channel held 575 to
756 cells, a quarter of them hold buffers, with the column's index input
flops (``macro_data``), the result skid flops and their scan-enable and
clock buffers: 8.3 to 8.9 signal pins per um2, with every one of the
column's 128 host data bits passing through on its way between the north
pins and the regfiles' west-edge pins. The 25-um gaps east of the regfiles
stood at 0 to 5% utilization, because the regfiles face west::

    window (um)              stage   cells   hold   flops   util   pins/um2
    x 275-285, y 230-251     route   645     129    130     48%    8.28
    x 275-285, y 230-251     eco     700     184    130     51%    8.80
    x 293-319, y 230-251     eco     165     16     32      5%     0.90

Widening the channel to 16 um keeps the regfiles 14.8 um short of the next
partition channel. After placement the channel tops held 2.9 to 6.5 pins
per um2.

Runs
~~~~

A trial of the top on the bridge before its power-up fix (the bench of the
gate-level runs showed a count of 15 surviving power-up, see 539ed20)
routed every stage with no violation left, and a partial sign-off run of
that layout (``--only`` the physical and timing checks, own ``--out``)
passed its 15 checks, routing and drc among them. The top was then built
again from synthesis on the RTL of 539ed20:

========================= ============== ==========================
Top stage                 Violations     Setup host_clk, hold FF
========================= ============== ==========================
route                     0              +17.3 ps, -6.1 ps
last ECO session          630, 32, 23, 0 (rounds)
closing route             4,010 ... 0
trim route                112 ... 0
final                     0              +17.3 ps, +9.2 ps
========================= ============== ==========================

The partition's whole sign-off run at 539ed20 (the bench with the two new
REF_LIMIT cases and the reworked lost-state check) said::

    PASS  gatesim      24 of 24 items passed, 2374 s
    PASS  mutants      2 of 2 items passed, 2472 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS ndp_rank: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

with setup +9.7 ps, hold +9.9 ps, power 10.333 mW and a die of 12,051 um2
against the goal of 12,141.0 um2. A first run, made while the bench was
still being changed, failed gatesim and coverage on a bench case whose
timing was later reworked, and on a power-up count of 15 that the
gate-level runs' random start values left in the bridge (mended in
539ed20 before the top was built again); its goals check also asked for
the pending row of the partition's die area to go, which it did
(f47c8fa).

The top's whole sign-off run at 539ed20 said::

    PASS  slack        42 of 42 items passed, 2779 s
    FAIL  mutants      1 of 2 items passed, 3050 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 3252 s
    PASS  routing      5 of 5 items passed, 4073 s
    SIGNOFF FAIL craton_ndp (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, faults, record

with setup +19.4 ps, hold +9.2 ps and power 144.7 mW. The mutant draw
follows the RTL's text, and the bridge's new count moved it: the survivors
were 6, 8, 12, 14 and 27 in all logic and 93, 97 and 109 in control logic.
Survivor 8 is in the new count (the arm for counts of 4 to 8 not taken, so
such a count turns to 8), which every lost-state acknowledge of the bench
with a count of 4 to 7 still allowed, because each came in a window where
an earlier 8 or the power-up range was allowed. ``make layout-targets``
passed at both levels (top hold buffers 8.18% against 10%, utilization
52.71%; partition 3.00%, 58.89%), scan shift passed through all 14 and 63
chains, and the four-state check passed.

``make flat-timing`` on both levels' sign-off extractions (the last step
of ``scripts/signoff_all.sh``) judged the skew across the hierarchy per
group on this layout, as the flat timing script does since f78ff21:

============== =========================== ==================== ========
Group          Top sinks (ps)              Rank sinks (ps)      Skew
============== =========================== ==================== ========
core_clk       301.6 to 358.9 (core_clk)   367.3 to 413.9       122.6
dfi_clk0       335.3 to 382.4              378.4 to 397.4       62.1
dfi_clk1       316.7 to 384.4              385.5 to 404.4       87.7
dfi_clk2       279.2 to 364.7              399.1 to 418.0       138.8
dfi_clk3       286.0 to 362.2              372.0 to 390.9       104.9
============== =========================== ==================== ========

The rank pins stood at 197.8 to 239.6 ps. Three groups miss the 100-ps
limit (``skew_hierarchy``). The same run missed the top's insertion cap in
core_clk and every dfi_clkN (358.9 to 384.4 ps against 350), the skew of
the top's own dfi_clk2 sinks (85.5 ps against 80), flat setup in dfi_clk3
(-33.9 ps, dfi3_rddata_valid through hold buffers at both levels into
rank 3's read-FIFO clock gates), functional hold at FF (-5.4 ps, dfi_clk0
lockup latches to ``scan_out``) and shift-mode hold inside rank 2 (-43.2
to -44.0 ps), all listed in ``signoff/pending``.

The bench then gained a step on a count of 4 raised while the rank is
owned (8defc85), which catches the top's mutant 8. The top's mutant check
alone (``--only mutants``, own ``--out``) caught 26 of 30 and 17 of 20, and
the top's whole run on the same layout with that bench said::

    PASS  mutants      2 of 2 items passed, 2186 s
    PASS  routing      5 of 5 items passed, 4620 s
    SIGNOFF PASS craton_ndp: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with the same setup, hold and power as the first run. The partition's
whole run was not repeated with that bench.
