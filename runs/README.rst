Runs
====

Each flow run that decided something has a short record in this folder, and
every run is a row of the table below. Timing figures are at SS in ps, and
cell area is the synthesized standard-cell area unless the note says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 10 11 9 8 6 6 6 7 6 11 20

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC count
     - Cell area
     - Note
   * - First synthesis
     - 711cfba with uncommitted files
     - ``ndp_rank``
     - synth
     - not run
     - not run
     - not run
     - not run
     - not run
     - 7,665.7 um2
     - 57,849 cells at 8 lanes, 2.2 times the estimate. The same run went on
       through the power grid and stopped at the scan swap on the chain
       limit. Record: First synthesis.
   * - First synthesis
     - 711cfba with uncommitted files
     - ``craton_ndp``
     - synth
     - not run
     - not run
     - not run
     - not run
     - not run
     - 15,363.7 um2 with the 16 memories
     - 16,460 cells with the ranks as black boxes. Record: First synthesis.
   * - Placement
     - e125377, RTL of 3b29fa7
     - ``ndp_rank``
     - place
     - +26.0
     - 0
     - +10.2 at FF
     - not run
     - not run
     - 6,312.3 um2
     - 40,489 cells, utilization 0.513. Record: Placement, clock tree and
       global route.
   * - Clock tree
     - e125377, RTL of 3b29fa7
     - ``ndp_rank``
     - cts
     - +7.9
     - 0
     - +9.1 at FF
     - not run
     - not run
     - 6,995.1 um2
     - dfi_clk sinks spread 103 ps (limit 80). Record: Placement, clock tree
       and global route.
   * - Global route
     - e125377, RTL of 3b29fa7
     - ``ndp_rank``
     - global route
     - -8.4
     - -42.3
     - +4.8 at FF
     - 0 congested gcells
     - not run
     - 6,995.1 um2
     - Worst path from ``cfg_toggle`` into the table bases. Record:
       Placement, clock tree and global route.
   * - Placement
     - e125377, RTL of 3b29fa7
     - ``craton_ndp``
     - place
     - +116.2 (host_clk)
     - 0
     - +8.5 at FF
     - not run
     - not run
     - 67,966.7 um2 with macros and ranks
     - 19,282 cells, utilization 0.519. Record: Placement, clock tree and
       global route.
   * - Clock balance
     - 01df33d, RTL of 15af3a5
     - ``ndp_rank``
     - global route
     - +1.2
     - 0
     - +6.3 at FF
     - 0 congested gcells
     - not run
     - 6,599.9 um2
     - Spread core_clk 76.9 ps, dfi_clk 65.4 ps; 1,111 hold buffers after
       the tree. Record: Clock balance and chain stitching.
   * - Placement against new rank views
     - 01df33d, RTL of 15af3a5
     - ``craton_ndp``
     - place
     - +31.4 (host_clk)
     - 0
     - +8.9 at FF
     - not run
     - not run
     - 67,543.9 um2 with macros and ranks
     - Every clock positive. Record: Clock balance and chain stitching.
   * - Top trial, run 1
     - 75fa434 with the top clock script of b5df61a aimed at the cap
     - ``craton_ndp``
     - global route
     - -161.4 (core_clk)
     - -300.2 (core_clk)
     - -27.1 at FF
     - 0 congested gcells
     - not run
     - 65,270.0 um2 with macros and ranks
     - Partition views from its global-route database. Record: Top trial
       on early partition views.
   * - Top trial, run 2
     - 75fa434 with the top clock script of b5df61a
     - ``craton_ndp``
     - global route
     - -81.7 (core_clk)
     - -193.3 (core_clk)
     - -6.9 at FF
     - 0 congested gcells
     - not run
     - 65,234.9 um2 with macros and ranks
     - Trees aimed at the ranks' flops; the worst path, a lockup latch into
       ``scan_out``, now timed on the falling edge. Record: Top trial on
       early partition views.
   * - Partition to GDS
     - d99340e, RTL of 75fa434
     - ``ndp_rank``
     - GDS and views
     - +3.2
     - 0
     - +4.0 at FF (func), +6.8 at FF (shift)
     - 0 congested gcells
     - 0 (router)
     - 6,578.9 um2
     - 42,954 cells, utilization 57.39%, 2.02% hold buffers, 12.11% SLVT.
       Global route -10.5 ps, route +5.2 ps. Record: Partition to GDS.
   * - Top to detailed route
     - b5df61a, RTL of 75fa434, partition views of d99340e
     - ``craton_ndp``
     - route
     - -8.8 (host_clk)
     - -8.8 (host_clk)
     - -13.8 at FF
     - 0 congested gcells
     - 0 (router)
     - 65,286.3 um2 with macros and ranks
     - 25,823 cells, utilization 52.45%, 11.28% hold buffers, 5.08% SLVT.
       Record: Top to detailed route.
   * - Top ECO and GDS
     - b5df61a with the ECO of f97d07c (hold only), started by hand
     - ``craton_ndp``
     - GDS
     - -2,034.9 (host_clk)
     - not read
     - -161.9 at FF (func), -115.3 at FF (shift)
     - not read
     - 0 (router)
     - 65,675.8 um2 with macros and ranks (after the ECO)
     - 3,615 shift-mode hold buffers broke functional timing; not fit for
       sign-off. Record: Top to detailed route.
   * - Top trees, runs A to F
     - f7016fa's changes in steps, uncommitted while they ran
     - ``craton_ndp``
     - cts, global route (E)
     - -36.2 to -0.8 at the tree; -24.3 (host_clk) at global route (E)
     - not read
     - -43.1 to +3.2 at the tree (SS and FF)
     - 0 congested gcells (E)
     - not run
     - 65,323.0 um2 with macros and ranks (E)
     - Stopped once their figures decided the next change. Record: Top
       clock trees balanced for shift mode.
   * - Top trees, run G
     - f7016fa
     - ``craton_ndp``
     - global route, then detailed route
     - -61.1 (host_clk)
     - -167.2
     - -11.0 at FF
     - 0 congested gcells
     - not read
     - 65,349.9 um2 with macros and ranks
     - 25,825 cells, utilization 52.5%, 5.1% SLVT, 4,256 hold buffers after
       the tree. Shift mode on the tree's database -126.1 worst, -6,245.3
       total. Record: Top clock trees balanced for shift mode.
   * - Top to GDS on the shift-balanced trees
     - f7016fa
     - ``craton_ndp``
     - GDS
     - -150.6 (host_clk); ``max_delay`` -148.0
     - -12,695.8 (host_clk), -924.3 (``max_delay``)
     - -29.4 at FF (func), -29.4 at FF (shift)
     - 0 congested gcells at global route
     - 0 (router)
     - 65,453.2 um2 with macros and ranks (before fill)
     - Route 0 violations, host_clk -29.6. ECO: 1,110 nets in the
       functional session, 456 shift-mode hold buffers on 371 endpoints
       (3,615 before), one of which, behind ``host_res_ready``, broke
       host_clk. Not fit for sign-off. Record: Top clock trees balanced for
       shift mode.
   * - Top's first whole sign-off run
     - f7016fa (layout), configuration of a92a452
     - ``craton_ndp``
     - signoff, whole, both modes
     - -148.0 (func, SS)
     - -12,960
     - -29.4 at FF (func and shift)
     - not read
     - 0 (kit deck)
     - 3,943.9 um2 of top cells by signoff's count, 127,734.8 um2 die
     - SIGNOFF FAIL; 17 checks failed only on stale pending rows. IR
       1.16%, LVS traced clean, clock slew at TT over on 311 pins. Record:
       Top's first whole sign-off run.
   * - Top's second whole sign-off run
     - f7016fa (layout), configuration of f000095
     - ``craton_ndp``
     - signoff, whole, both modes, ``--record``
     - -148.0 (func, SS)
     - -12,960
     - -29.4 at FF (func and shift)
     - not read
     - 0 (kit deck)
     - 127,734.8 um2 die
     - SIGNOFF OPEN: 25 checks pass; slack, clocks, electrical and levels
       pending. Record: Top's first whole sign-off run.
   * - Top tree trial with the scan net fixed
     - b11de76 (trial before the commit)
     - ``craton_ndp``
     - cts
     - -22.6 (host_clk)
     - not read
     - -9.4 at FF
     - not run
     - not run
     - 25,209 cells
     - Shift-mode trees within 14 ps of the latest; 43 leaf delay and
       4,392 hold buffers. Record: Top's first whole sign-off run.
   * - Partition on the new outline
     - f000095
     - ``ndp_rank``
     - GDS and views
     - +19.7 (core_clk, final extraction)
     - 0
     - -4.3 at FF (final extraction)
     - 0 congested gcells
     - 0 (router)
     - 6,631.0 um2 after the ECO
     - Die 11,791.4 um2 inside its goal. Whole run: 25 checks pass, setup
       +31.0 ps; failed only on old pending rows and record. Record: Top's
       first whole sign-off run.
   * - Partition sign-off with record
     - f000095 (layout), configuration of 3106b3a
     - ``ndp_rank``
     - signoff, whole, both modes, ``--record``
     - +31.0 (func, SS)
     - 0
     - +1.3
     - not read
     - 0 (kit deck, 36 of 126 windows)
     - 6,579.9 um2
     - SIGNOFF PASS, 27 checks pass. Record: Clock windows under the
       insertion caps (hold reports in runs/hold_reports.rst).
   * - Partition tree trials
     - 3106b3a with the tree settings changed
     - ``ndp_rank``
     - cts
     - +34.5 and +37.9 (core_clk)
     - 0
     - +8.7 and +8.3 at FF
     - not run
     - not run
     - 6,441.7 um2 (second)
     - SLVT buffers, then clusters of 20 without level balancing: core_clk
       insertion 290.5-360.9 to 232.5-298.8 ps, hold buffers 1,208 to 723.
       Record: Clock windows under the insertion caps.
   * - Top tree trials 1 to 4
     - 38fd3f2 with the top's floorplan and tree changed
     - ``craton_ndp``
     - cts
     - +7.9 to -9.3 (host_clk)
     - not read
     - -23.6 to +4.5 at FF
     - not run
     - not run
     - 6,458 to 6,955 hold buffers
     - Partitions against a west strip, SLVT trunks: core_clk partition
       pins 306 to 337 ps, top core_clk flops 507 to 544 ps before delay,
       against the 350-ps cap. Record: Clock windows under the insertion
       caps.
   * - Partition on the lower-insertion tree
     - 60ae4bc (layout), configuration of 3106b3a
     - ``ndp_rank``
     - signoff, whole, both modes, ``--record``
     - +10.3 (func, SS)
     - 0
     - -1.2 at FF (shift, 4 endpoints)
     - not read
     - 0 (kit deck)
     - 6,417.5 um2
     - SIGNOFF FAIL on slack alone: four DFI read-data inputs in shift mode
       at FF. Hold buffers 993 (1.57%), power 9.61 mW. Figures committed in
       8560b58. Record: Clock windows under the insertion caps.
   * - Top tree stage on the rebuilt partition
     - 5033caa
     - ``craton_ndp``
     - cts
     - +10.7 (host_clk)
     - not read
     - +5.2 at FF
     - not run
     - not run
     - 6,026 hold buffers
     - Partition pins 307 ps, partition flops 512.5 ps, top core_clk flops
       518.2 ps. Record: Clock windows under the insertion caps.
   * - Top to global route on tree-stage partition views
     - b04a333
     - ``craton_ndp``
     - global_route
     - -1.6 (host_clk)
     - -1.6
     - -6.8 at FF
     - 0 congested gcells
     - not run
     - 7,910 hold buffers (17.20%)
     - Half of the hold buffers top to partition (4,105). Trunk guides on
       M4. Record: Clock windows under the insertion caps.
   * - Partition with the FF shift session
     - b04a333
     - ``ndp_rank``
     - signoff, whole, both modes, ``--record``
     - +10.3 (func, SS)
     - 0
     - -1.2 at FF (shift, 4 endpoints)
     - not read
     - 0 (kit deck)
     - 6,417.5 um2
     - SIGNOFF OPEN on slack alone, the same endpoints: the gated
       registers were untimed in the flow's shift sessions. Record:
       Partition: shift-mode hold at FF and the clock gates.
   * - Partition with the clock gates open in shift mode
     - 5f93357 (layout), configuration of d59f01c
     - ``ndp_rank``
     - signoff, whole, both modes, ``--record``
     - +10.1 (func, SS)
     - 0
     - +1.9 at FF (shift)
     - not read
     - 0 (kit deck)
     - 6,420.5 um2
     - SIGNOFF PASS, figures in ``runs/signoff.csv`` (927d5ed). Hold
       buffers 1,022 (1.61%), power 9.61 mW. Record: Partition: shift-mode
       hold at FF and the clock gates.
   * - Partition from a clean checkout
     - 6d32f7c (partition stages built at fbeef09, whose partition inputs
       are the same)
     - ``ndp_rank``
     - signoff, whole, both modes
     - +10.1 (func, SS)
     - 0
     - +1.9 at FF (shift)
     - not read
     - 0 (kit deck)
     - 6,420.5 um2
     - SIGNOFF PASS, 27 checks (lock not applicable in that clone). Every
       database, the netlist, DEF, LEF and the Liberty views are byte for
       byte those of 5f93357's signed-off partition. Record: Top closing
       rounds and leaf slew.
   * - Top with closing rounds
     - 6d32f7c
     - ``craton_ndp``
     - signoff, ``--only slack,clocks,electrical``
     - +1.0 (func, SS)
     - 0
     - -9.6 at FF (2 SRAM write-data endpoints, both modes)
     - 0 congested gcells
     - 0 after the last route
     - 12,439 buffers
     - Clock-pin slew at TT on 1 pin (84.5 ps), Liberty slew on 23 pins
       (472.5 ps). Record: Top closing rounds and leaf slew.
   * - Top with closing and trim rounds
     - e4d7979
     - ``craton_ndp``
     - signoff, whole, both modes
     - +1.2 (func, SS)
     - 0
     - +10.0 at FF (shift)
     - 0 congested gcells
     - 0 (kit deck)
     - 7,605 hold buffers (16.11%)
     - SIGNOFF FAIL: every timing item passes; clock-pin slew on 1 pin,
       Liberty slew on 20 pins, the stale pending row of slack, levels on a
       rewritten partition GDS, record. Flat: insertion and cross-hierarchy
       skew missed. Record: Top closing rounds and leaf slew.
   * - Top, clean checkout, ``RECORD=1 make -j2 signoff``
     - 88b6d50
     - both
     - signoff, whole, both levels, with record; the project's scripts
     - +8.2 (func, SS)
     - 0
     - +10.1 at FF (func and shift)
     - not read
     - 0 (kit deck)
     - 7,774 hold buffers (16.35%)
     - ``ndp_rank`` SIGNOFF PASS. ``craton_ndp`` SIGNOFF FAIL only on the
       pending rows of clocks and electrical, under which nothing failed
       (rows since removed); clock-pin slew 43.8 ps at TT, Liberty slew
       304.7 ps at SS. layout-targets and flat-timing fail. Record: Top
       closing rounds and leaf slew (rounds of 55ba71d and 88b6d50).
   * - Both levels, clean checkout, ``RECORD=1 make -j2 signoff``, then
       ``--release``
     - 42f84ce (design and flow of 88b6d50)
     - both
     - signoff, whole, both levels, with record and ``--release``; the
       project's scripts, hold reports and hand-off
     - +8.2 (func, SS)
     - 0
     - +10.1 at FF (func and shift)
     - not read
     - 0 (kit deck)
     - 7,774 hold buffers (16.35%)
     - ``ndp_rank`` SIGNOFF PASS (26 checks) and ``craton_ndp`` SIGNOFF
       PASS (28 checks), figures equal to ``signoff.csv``; ``--release``:
       ``ndp_rank`` SIGNOFF PASS, ``craton_ndp`` SIGNOFF PASS.
       layout-targets, flat-timing and the top's hold reports fail; scan
       shift, four-state and the scripts' self-test pass. Record: Release
       document; Hold reports (both levels from the clean checkout of
       42f84ce).
   * - Trunk wide-wire trial, three variants
     - 42f84ce with an uncommitted change to the top's tree stage
     - ``craton_ndp``
     - global route; variant B detailed route, stopped
     - host_clk -98.3 to -11.1
     - host_clk -483.0 to -18.0
     - -4.9 to -15.5 at FF
     - 0 congested gcells
     - not run
     - 5,256 to 5,633 hold buffers (11.54% to 12.19%)
     - Double-width rule on the trunk nets, with and without the clock
       range from M5. Partition pins 30 to 49 ps earlier, about 900 fewer
       top-to-partition hold buffers, host_clk setup lost at global route.
       Variant B's detailed route did not converge (528 violations in the
       18th iteration, stopped). Not in the flow. Record: Clock windows under the insertion caps.
   * - Partition tree trials A to E
     - 975f326 with an uncommitted tree stage
     - ``ndp_rank``
     - tree stage
     - +20.0 to +25.3 (core_clk)
     - 0
     - +7.6 to +9.4 at FF
     - not run
     - not run
     - 6,567.1 to 6,714.1 um2 placed
     - Gate copies of 64 or 16 sinks, pin buffers, two clustering
       variants. C (copies of 16 driving their flops, pin buffers) is the
       flow: core_clk 176.3 to 230.9 ps, dfi_clk 201.5 to 248.9 ps from the
       port. Record: Clock spine.
   * - Partition with the spine tree, from empty
     - 5b7cc1f (flow), built in the development build
     - ``ndp_rank``
     - signoff, whole
     - +62.9 (func, SS)
     - 0
     - +4.0 at FF
     - 0
     - 0 (kit deck)
     - 6,552 um2 routed
     - ECO route of the changed nets stopped at DRT-1231 and every wire was
       routed again. Sign-off failed the record check alone on the changed
       figures before the record was updated; the final stage's SLVT swaps
       took setup from -0.2 ps at sign-off to +62.9. Record: Clock spine;
       Release document (Toward release 1.1).
   * - Top spine trials S1 to S4
     - 5b7cc1f with an uncommitted tree stage, tree-stage partition views
     - ``craton_ndp``
     - tree stage
     - host_clk -54.4 (S4)
     - not read
     - -16.7 at FF (S4)
     - not run
     - not run
     - 65,440.6 um2 with macros (S4)
     - Rank pins on the spine (S1, leaf nets on the signal layers), taps at
       the pins (S2), a column spine (S3), gate copies and two taps a column
       (S4). Record: Clock spine.
   * - Top with the spine, to global route
     - 4c925e9 (flow), built in the development build
     - ``craton_ndp``
     - global route
     - host_clk -162.5 (flat -149.1)
     - not read
     - -10.6 at FF (flat -42.4)
     - 0 congested gcells
     - not run
     - 4,862 hold buffers (10.58%)
     - Skew across the hierarchy 138.4 ps, the top's core_clk sinks 418.1
       to 495.3 ps, rank pins 245.4 to 265.0 ps. Not routed in detail.
       Record: Clock spine.
   * - Both levels of the timing-set repairs, clean checkout,
       ``RECORD=1 make -j2 signoff``
     - c02af53
     - both
     - partition signoff, whole; top stopped in its last ECO session
     - +8.1 (partition, func, SS); top host_clk -7.5 after its first ECO
       session
     - 0 (partition)
     - +10.0 (partition)
     - 0 congested gcells
     - 0 (kit deck, partition)
     - 6,760 um2 routed (partition)
     - ``ndp_rank`` SIGNOFF FAIL on slew (343.3 ps), mutants (83.3%) and
       die area (12,051 um2). Top outline 128,828.9 um2 over its goal.
       Record: Build of the timing-set repairs.
   * - Timing-set repairs, second build: partition from its last ECO
       session, top from its floorplan
     - 4df3676 and b4ed29a (flow), ddd6953 (bench)
     - both
     - partition signoff, whole; top: see its record
     - +9.7 (partition, func, SS)
     - 0 (partition)
     - +9.9 (partition)
     - 0 congested gcells
     - 0 (kit deck, partition)
     - 6,761 um2 routed (partition)
     - ``ndp_rank`` SIGNOFF OPEN, 26 passed, die area open. The top's
       last ECO route left 1,091 violations, and the top was built again
       from that session with the full reroute (b4ed29a). Record: Build of
       the timing-set repairs.
   * - Timing-set repairs and the lost-state count, third build: top from
       synthesis with the 16-um regfile channel, partition from its last
       ECO session
     - 539ed20 (RTL), ff37e80 (floorplan)
     - both
     - whole sign-off at both levels, flat timing
     - +9.7 (partition), +19.4 (top), func, SS; flat -33.9 (dfi_clk3)
     - 0
     - +9.9 (partition), +9.2 (top); flat -5.4 (func FF), -44.0 (shift)
     - 0 overflow (top global route)
     - 0 (kit deck, both levels)
     - 6,761 um2 routed (partition), 3,937.4 um2 synthesized (top)
     - ``ndp_rank`` SIGNOFF PASS, 27 passed. ``craton_ndp`` SIGNOFF FAIL
       on mutants alone (25 of 30), 28 passed, and SIGNOFF PASS, 29
       passed, on the same layout with the bench of 8defc85; no route
       violation left at any top stage. Skew across the hierarchy: core_clk 122.6, dfi_clk0
       62.1, dfi_clk1 87.7, dfi_clk2 138.8, dfi_clk3 104.9 ps. Record:
       Build of the timing-set repairs (third build).
   * - Clock ECO against the partitions' registers: top from its port
       session, partition of the third build
     - 9486e2b (flow), 539ed20 (RTL)
     - ``craton_ndp``
     - whole sign-off, flat timing
     - +19.2 (top), func, SS; flat +12.8 (core_clk)
     - 0
     - +10.0 (top); flat +2.0 (func FF), -18.3 (shift FF)
     - not run (ECO sessions)
     - 0 (kit deck)
     - 3,915.6 um2 (top, sign-off's cell area)
     - ``craton_ndp`` SIGNOFF PASS, 29 passed; ``ndp_rank`` SIGNOFF PASS,
       27 passed, again at a9c8d37. Skew across the hierarchy met: core_clk
       93.1, dfi_clk0 to 3 86.8, 87.0, 74.7, 80.3 ps; top insertion
       core_clk 356.0 and dfi_clk0 354.1 ps over the cap; shift hold -9.8
       (TT), -18.3 ps (FF). Record: Clock ECO against the partitions'
       registers.
