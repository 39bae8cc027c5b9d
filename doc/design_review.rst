Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and worked concrete cases through it by reading and arithmetic. DR-1 to
DR-12 come from the review of the first plan and DR-13 to DR-18 from a second
review of the revised plan. The fixes of DR-1 to DR-31 are in the
specification.

The result column is from the sign-off bench run of commit 15af3a5, in which
all twelve runs passed (22 of 22 items), and from the CI checks on the placed
partition of commit e125377. An earlier run (commit 6963a1f) failed the
ownership run: rank 3, granted at REF_LIMIT with tRP + 30 cycles on its
timer, opened a row before it refreshed, and tRAS then held off its PREab and
REFab until the count had passed the limit. The scheduler now stops ACT and
RD in the cycle that ``refresh_urgent`` is seen (commit 3f391dd). The checks
named for DR-11 and DR-12 were run on the top's final database and its
whole sign-off run (record: Top's first whole sign-off run).

DR-19 to DR-27 come from a third review, of the revised clock tree windows,
boundary hold and floorplan (Clock tree windows, Boundary hold and Floorplan
sections of the specification), by a reviewer who had no part in them and was
given only the requirements and the specification. No flow had run on those
windows when it was made.

DR-28 to DR-31 come from a fourth review, of release 1.0's clock windows
against its runs and records, which led to the clock spine that replaced
those windows (the same three sections of the specification).

DR-32 to DR-39 come from a review of the revised Clock tree windows, Boundary
hold and Floorplan sections of the specification, made from those sections,
the requirements and the limits alone and worked through concrete cases at
SS and FF with the kit's cell tables. Their fixes are not yet in the specification. The
hold-buffer table's totals and shares recompute as stated, and its 0.102 um2
and 35 ps a buffer agree with HB4xp67 in the kit's tables (0.102 um2, about
35 to 50 ps at FF).

``REDUCE_LANES`` went from 8 to 4 after the first synthesis mapped the
8-lane partition to 57,849 cells against the estimate of 26,000, and 4 is
the allowed value nearest the estimate (Sizing section of the
specification). The scan chains went from 13 to 14 per rank because the
scan swap of the same run stopped at the chain limit, with 8,010 dfi_clk
flops or 1,002 a chain over eight (Scan chains section). That change has a
review of its own (Review of the lane-count change, below).

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 26 15 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - With one broadcast pointer, a refresh on one rank (about 350 ns without
       data) stalls the other three after the 28 or so lookups they have
       queued. Four ranks refreshing at unrelated times lose about 18%.
     - high
     - Each rank has its own read pointer in the index queue and its own link
       fetcher, so the ranks drift apart by up to the queue's depth.
     - workload
     - pass, with every rank refreshing once per tREFI in the measured window
       (Throughput section of the specification)
   * - DR-2
     - One-lookup bags drain bag k+2 into an SRAM while bag k is still read
       from it, so a single-port result SRAM gets a write and a read in one
       cycle. Result backpressure and refresh skew do the same with long bags.
     - high
     - Word w of a bag goes to SRAM w[0] of the pair, and each SRAM takes
       writes and reads on alternate cycles, the pair in opposite phase.
     - backpressure, and the assertion in ``ndp_result_bank`` that no SRAM
       sees a read and a write in one cycle
     - pass, and the assertion did not fire in any run
   * - DR-3
     - An 8-slice read-data FIFO is shorter than its reservation loop (about
       45 ns at the largest latency), which caps a rank at 221 lookups per
       1,000 cycles before refresh.
     - medium
     - Depth from the loop at the largest read latency, 12 slices (24 words)
       at 8 lanes and 7 slices (14 words) at the built 4 lanes. RD_LATENCY
       accepts only 4 to 10.
     - rowhit_maxlat
     - pass, 125.0 per 1,000 cycles
   * - DR-4
     - The throughput bound had no workload. Random rows read in order reach
       about 229 per 1,000 cycles from bank conflicts and 212 with refresh,
       and all-bank refresh costs about 8% even on row hits.
     - high
     - The goal is 88% of the lane rate on a stated bank-spread workload with
       16-Gb DDR5-4400 timing and refresh on, over at least four tREFI. The
       random-row rate is reported as a DRAM-bound estimate.
     - workload (held to the goal), random_rows (reported)
     - pass, workload 114.3 and random_rows 107.4 per 1,000 cycles
   * - DR-5
     - A 13-lookup batch in bags of 8 and 5 leaves three slots of its second
       index word that pollute the next bag, add false bags or leave a bag
       open. The row field was also one bit wider than the burst address.
     - medium
     - The lookup carries a valid bit and a 27-bit row, and ingress drops
       invalid slots.
     - registers (13-lookup batch, then an idle host reads exactly two bags)
     - pass
   * - DR-6
     - A dfi reset of an owned rank granted at the postponed limit clears its
       timer and count, so a due refresh is missed and a later release hangs
       or hands back a count of 0.
     - high
     - The bridge acknowledges that rank at once with the lost-state flag,
       timer 0 and a count never below the REF_LIMIT under which the rank
       runs (a count kept for each rank). The host closes the banks and
       refreshes before anything else.
     - reset_dfi2; cases (ref_limit_lost, limit_after_cfg_reset,
       limit_write_at_grant)
     - pass
   * - DR-7
     - A core reset or one dfi reset leaves the ranks at different bags, so
       the readout joins sums of different bags, and untagged late read data
       lands in the emptied FIFOs.
     - high
     - Such a reset aborts the stream on all four ranks, clears the
       lookaheads, drops late data until outstanding reads reach zero and
       restarts bag numbering. STATUS.ABORT reports it.
     - reset_core, reset_dfi2
     - pass
   * - DR-8
     - Partition configuration copies cleared by a reset are never sent
       again, so a table-3 lookup uses base 0, and a reset update toggle
       loads default timing into a rank that is still owned.
     - high
     - The top replays every table base and the timing set after each abort,
       before it gives credits. The dfi side ignores toggles while its core
       side is in reset.
     - reset_core, reset_dfi1
     - pass
   * - DR-9
     - The refresh timer stops while it crosses. At 5 to 8 ns lost per grant
       and acknowledge, a host that grants and releases every 1 us runs one
       refresh past the limit after about 1.3 ms.
     - medium
     - The receiving side shortens the loaded timer by the worst-case
       crossing time, so refresh only comes early.
     - ownership
     - pass
   * - DR-10
     - The read-data FIFO alone puts over 5,000 flops on dfi_clk, more than
       five chains of 1,000 can hold.
     - medium
     - Chains are counted per domain from each unit's flops. The first
       synthesis found 8,010 dfi_clk flops, 1,002 a chain over eight, so a
       rank has 9 dfi_clk and 5 core_clk chains, 63 in all at the top.
     - CI scan check on the placed partition and the scan shift simulation
     - pass on the partition: the CI check on the placed partition (at
       most 1,000 flops a chain, one domain a chain) and the shift
       simulation through all 14 chains of the routed partition (990
       shifts, run of d99340e). The first flow run's scan swap had stopped
       at the chain limit, which led to the ninth chain. The top's 63 chains
       pass the shift simulation on the top's GDS database of the run of
       f7016fa (990 shifts), a database not fit for sign-off for its
       timing.
   * - DR-11
     - Top core_clk sinks at 250 to 300 ps and partition sinks at 270 to
       330 ps give 80 ps of nominal skew, and with the partition's own spread
       and about 25 ps of OCV the total reaches about 120 ps against 100.
     - medium
     - Partition pins within 10 ps of each other, 30 ps of spread inside a
       partition, top core_clk and cfg_clk sinks within 20 ps of the
       partitions' mean (about 300 ps).
     - flat skew and hold reports for core_clk and for cfg_clk into core_clk
       at SS and FF with derates
     - missed. Flat timing at SS of the top's whole run (final database of
       the run of f7016fa) keeps the skew across the hierarchy to 76.0 ps
       against 100, and hold between cfg_clk and core_clk met (+13.1 and
       +21.3 ps at SS), but the top's own core_clk sinks spread 99.3 ps
       (611.4 to 710.6 ps) against 80, and the sinks stand near 690 ps,
       not 300: the west-edge clock entry leaves the east columns near
       600 ps before any delay.
   * - DR-12
     - About 1,700 macro inputs at the top need 50 ps of hold at every corner.
       Two or three BUFx2 each use 77 to 115% of the top's 10% hold-buffer
       budget.
     - medium
     - Macro clock pins are scheduled 30 to 40 ps early, and HB delay cells
       are allowed for hold repair.
     - the top's hold-buffer report after routed hold repair at TT and FF
     - missed. On the final database of the run of f7016fa, hold buffers
       take 13.18% of the top's standard-cell area against 10%
       (``make layout-targets``), flat timing at SS reads memory clock leads
       of -36.2 to 100.1 ps against 30 to 40, and the top's whole run misses
       hold by 29.4 ps at FF at an SRAM's ``ce_in``
   * - DR-13
     - A host reset empties the index queue but leaves the ranks running, so
       when ``host_rst_n`` pulses alone the ranks sit at different words and
       later results mix different bags.
     - high
     - Every reset aborts the stream, the host's included.
     - reset_host
     - pass
   * - DR-14
     - A dfi reset clears the outstanding-read count that was to discard late
       data, so stale slices enter the emptied read-data FIFO and every later
       slice is added one lookup late.
     - high
     - After a dfi reset the rank discards all read data for a fixed
       24-cycle window and reports itself in reset until the window ends.
     - reset_dfi2 (reads outstanding at the reset)
     - pass
   * - DR-15
     - After an abort the host ports reopen by themselves, and the host
       cannot tell where its stream was cut.
     - medium
     - The abort empties the index queue, result store and readout FIFO and
       holds index ready and result valid low until software clears
       STATUS.ABORT. The host restarts at a bag boundary.
     - reset_core, reset_cfg, reset_host, reset_dfi2, reset_dfi1
     - pass
   * - DR-16
     - The acknowledge returns a rank about 5 ns after its last precharge,
       well inside tRP (14.5 ns or more), and no rule says who waits. A
       release during refresh could acknowledge inside tRFC.
     - high
     - No acknowledge while tRFC runs. The engine closes with PREab, and the
       new owner waits tRP after the acknowledge. The engine waits tRP after
       a grant.
     - ownership (release during refresh, DDR5 timing checks across each
       change of owner)
     - pass
   * - DR-17
     - A table-base write takes effect at different lookups on different
       ranks, because the ranks drift apart.
     - medium
     - A table-base write while STATUS.IDLE is low returns SLVERR and changes
       nothing.
     - registers
     - pass
   * - DR-18
     - Reset assertion is asynchronous but feeds synchronous reset inputs, so
       a live DRAM can see a corrupted command. If CA4 clears one edge before
       chip select, a read becomes a write.
     - high
     - The reset synchronizer follows its two asynchronously cleared stages
       with two plain stages, so every functional flop enters reset on one
       clock edge, and that path is timed.
     - reset_dfi2 and reset_dfi1 (DFI model decodes every command around the
       reset), and the setup and hold checks of sign-off on the reset paths
     - bench runs pass; the partition's whole run misses setup by 1.8 ps on
       one reset path (``core_rst_n`` into ``table_base[71]``); the top's
       whole run was not read path by path for its reset paths
   * - DR-19
     - The windows' sum is wrong: 50 to 60 ps to the mux and 130 to 140 ps of
       trunk put the partition pins at 180 to 200 ps, not 190 to 200, so the
       partition sinks stand at 380 to 420 ps.
     - low
     - Table corrected.
     - specification
     - fixed
   * - DR-20
     - Hierarchy skew with OCV. The latest partition sink (420 ps) and the
       earliest top sink (320 ps) are 100 ps apart, and 5% OCV on the
       unshared paths after the mux (365 and 265 ps) adds 32 ps, 132 ps in
       all. cfg_clk and core_clk enter on separate ports, which adds their
       port skew.
     - high
     - The limit is judged on nominal arrivals by the flat timing script, and
       OCV is left to the setup and hold of the crossing paths at sign-off.
       The budget row now counts 32 ps. Putting the partitions' boundary
       registers early and the top's late would leave margin; that is not
       done.
     - flat timing (``skew_hierarchy_core_clk`` and
       ``skew_hierarchy_dfi_clk0`` to ``3``), sign-off setup and hold
     - met on nominal arrivals: flat on both levels' sign-off extractions
       of the clock ECO build, core_clk 93.1 ps, dfi_clk0 to 3 86.8, 87.0,
       74.7 and 80.3 ps, with sign-off setup and hold passing at both
       levels; the OCV margin that the finding asks for is not built
       (run record Clock ECO against the partitions' registers)
   * - DR-21
     - Memory clock pins scheduled 30 to 40 ps early stand at 280 ps, 140 ps
       before the latest partition sink and 70 ps (95 ps with OCV) before
       the latest top flop.
     - medium
     - The memory pins are left out of both skew figures as scheduled skew,
       and their lead is reported on its own. The specification says so.
     - flat timing (memory lead figures)
     - open
   * - DR-22
     - Boundary hold was counted at three or four HB cells per input. With
       OCV, hold uncertainty and the flop's hold it is five or six, and the
       top's dfi reset synchronizers and the core_clk reset into the
       partitions were left out.
     - medium
     - Estimate revised to 1,100 to 1,700 cells, at most 140 um2, with the
       reset paths named. The top owns the cells.
     - hold-buffer report by class
     - open: the top of e4d7979 has 3,882 top-to-partition hold buffers
       (396.2 um2; 4,139 on 5f93357), since the gap is about 190 ps rather
       than 100 (Hold reports, Top of e4d7979)
   * - DR-23
     - The specification said that only the partition's spread remains in
       shift mode. Every tree is scan_clk there, so the whole top-to-partition
       gap applies to the same paths.
     - medium
     - Text corrected.
     - sign-off hold in shift mode, flat timing in shift mode
     - open
   * - DR-24
     - host_clk entered on the north edge, while the trunks start at west-edge
       ports; in shift mode its mux stood far from scan_clk.
     - medium
     - Tried and not adopted. With host_clk in the west band the latest
       host_clk flop stood at 540.1 ps at the tree stage, against 421.1 ps
       from the north edge, since its flops lie along the north edge. In
       shift mode the scan side delay of the muxes evens the trees out.
     - top tree stage trials (record: Clock windows under the insertion caps)
     - open: host_clk stays on the north edge
   * - DR-25
     - A 30 to 40 ps memory lead at SS is only 18 to 24 ps at FF, so each of
       about 1,700 macro inputs still lacks 14 to 20 ps of its 50-ps hold,
       about 100 to 150 um2 of delay cells.
     - medium
     - Counted in the top's hold-buffer budget. The lead can't grow inside
       the caps.
     - hold-buffer report by class
     - open
   * - DR-26
     - Top flops beside the mux need about 260 ps of buffer delay to reach
       320 ps. Buffer delay shrinks more at FF than the partitions' wire-heavy
       paths, so the FF gap is nearer 76 ps than 60.
     - medium
     - FF windows are to be taken from a trial tree rather than scaled from
       SS.
     - flat timing at FF
     - open
   * - DR-27
     - The scan_clk feed to the eight muxes and the scan ports' shift-mode
       budgets are not in the windows, and the partitions' ``cfg_`` port is
       timed from cfg_clk into core_clk flops rather than clocked by cfg_clk.
     - low
     - Not changed. The shift-mode SDC holds the scan port budgets, and the
       ``cfg_`` port is a timed synchronous path (Clock domains section).
     - sign-off shift mode, crossings
     - open
   * - DR-28
     - The windows left no room under the 100-ps limit across the
       hierarchy. Partition sinks at 420 ps against the top's earliest at
       320 ps are already 100 ps apart before any difference between the
       two levels' extractions, and 5% OCV on the unshared branches takes
       the worst core_clk and cfg_clk pairs to 111 to 137 ps.
     - high
     - The top's core_clk, cfg_clk and dfi_clkN sinks at 320 to 345 ps and
       every partition sink at 410 ps at most, 90 ps with 10 ps kept. Skew
       is taken on each sink's mid arrival, OCV is left to the setup and
       hold of the crossing paths, and the memory clock pins are left out
       of the skew figures with the reason stated.
     - the flat timing script on the top's tree stage and global route,
       then the whole sign-off run
     - open: not yet run
   * - DR-29
     - The spine was underestimated. A large SLVT repeater driving 100 um of
       M6 takes 28 to 33 ps plus about 12 ps of wire, about 40 ps per
       100 um, and the port's driving cell with the test mux takes 65 to
       85 ps, so the far partition pin lands near 215 to 240 ps and not at
       180 to 200 ps.
     - high
     - Windows rebuilt on those figures. The mux drives the spine's first
       segment, the far pin is fed straight from the spine at 205 to 215 ps
       and the nearer pins are padded to it. Inside the partition a copy of
       the clock gate for each cluster and two or three levels above the
       gates keep pin to sink at 195 ps at most.
     - the flat timing script on the top's tree stage and global route,
       then the whole sign-off run
     - open: not yet run
   * - DR-30
     - The DFI budgets count from the top's own dfi_clkN registers in the
       top's run and from the ranks' dfi_clk flops in flat timing, about
       60 ps apart at SS and more at FF than the corner ratio gives, since
       the top's branch is padding cells and the far rank's runs through
       spine wire. The top's hold repair then puts one or two buffers on
       each of the 1,028 DFI inputs, a class that no budget counted, and
       flat setup pays their delay. The release's -219.2 ps of flat setup
       on ``dfi3_rddata_valid`` came from this class.
     - high
     - The difference is stated at SS and FF (Boundary hold). The
       partition's constraints take it as a minimum input delay of -60 ps on
       its DFI inputs, so its own repair holds them and the top's DFI hold
       repair stays at what flat timing needs, which is none. The
       hold-buffer budget and report count a DFI class.
     - the flat timing script on the top's tree stage and global route,
       then the whole sign-off run
     - open: not yet run
   * - DR-31
     - The scan_clk port's driving cell drives seven mux inputs and the wire
       between the clock ports, where a functional port drives one, so
       every sink is 10 to 28 ps later in shift mode.
     - medium
     - The caps are judged on the functional clocks, the clock ports and
       their muxes stand together on the west edge, and the top's
       functional window ends 5 ps under its cap.
     - the flat timing script on the top's tree stage and global route,
       then the whole sign-off run
     - open: not yet run
   * - DR-32
     - The top's taps are all padded to put their buffer's input at 227 ps,
       and the 105 ps below assume two levels. A west-strip tap with a
       handful of sinks has none. The dfi_clkN tap there feeds one reset
       synchronizer and nine lockup latches, and the core_clk tap the
       core_clk reset synchronizer, which the tap buffer drives directly.
       Those sinks stand near 227 + 30 + 5 = 262 ps, or 297 ps with one
       level, not at 320 to 345 ps. The latest partition sink (410 ps) is
       then 113 to 148 ps after the west strip's core_clk sinks, against
       100, and the top's dfi_clkN reference stands 92 to 127 ps before
       rank N's, where the partition takes 60.
     - high
     - Pad each tap from its own sinks to the 332-ps target, not to 227 ps
       at its buffer, so that a tap with no level below its buffer takes
       about 70 ps more. The flat timing script reports the west strip's
       core_clk and dfi_clkN sinks on their own.
     - the flat timing script on the top's tree stage and global route
     - open: not yet run
   * - DR-33
     - One ratio of 0.6 is put on every cell from SS to FF. The kit's
       tables give about 0.47 to 0.54 for the RVT hold cells (HB1xp67 to
       HB4xp67) and 0.55 to 0.69 for the SLVT buffers, BUFx24 among them,
       at the loads they drive here, and the pads' cell and threshold are
       not stated. Take a ``dfi3_`` input at FF. With RVT pads the west
       strip's 147 ps of pad puts the top's dfi_clk3 registers near 180 to
       190 ps rather than 199, and the three SLVT repeaters put rank 3's
       flops near 252 ps rather than 248. The two DFI references then
       differ by 62 to 72 ps at the window centres, against the 60 ps that
       the partition takes, so the top's run repairs all 257 of rank 3's
       DFI inputs (about 26 um2, 9.9% at the upper end of the top's
       budget table) and flat setup pays their delay.
     - high
     - Derive the FF column stage by stage from the kit's FF tables, with
       the pads' cell and threshold stated. Pads built from the spine's
       SLVT buffers would scale like the spine. Set the partition's
       minimum DFI input delay from the FF difference so derived.
     - the flat timing script on the top's tree stage and global route at
       FF (both DFI references for each rank)
     - ratios settled by arithmetic on the kit's tables. The design's
       figures are open: not yet run.
   * - DR-34
     - The minimum input delay of -60 ps is the SS difference between the
       window centres. The top's dfi_clkN reference is the mean of about
       ten registers, which may all stand at the early end of their window,
       and the leaf balance pads a rank's sinks towards its latest. With
       the top's dfi_clk3 registers at 320 ps and rank 3's mean at 400 ps,
       the references differ by 62 ps at FF with the plan's own ratio and
       spine wire (192 against 254 ps), and by up to 68 ps at the windows'
       ends. The top's run then buffers rank 3's 257 DFI inputs, a class
       that the budget table counts as none at the top.
     - medium
     - Take the minimum input delay from the windows' ends at FF (68 ps by
       the plan's ratio, more with DR-33), and hold the top's DFI class of
       the hold-buffer report at zero with a check that fails otherwise.
     - the flat timing script on the top's tree stage and global route,
       then the top's hold-buffer report in the whole sign-off run
     - open: not yet run
   * - DR-35
     - The host_clk window (below 345 ps) has no stages, no lower end and no
       port position beyond the host control pins. Its flops lie along the
       north edge above all four columns, about 375 um. From a port at one
       end of that run, the spine's own figures (80 ps for port and mux,
       43 ps per 100 um and 105 ps from tap to sink) give 346 ps before
       any pad, and the north-edge trial tree reached 421.1 ps (DR-24),
       71 ps over the cap. The scan-side delay that matches its mux to the
       west muxes in shift mode and the lead of the two-clock memories'
       host_clk pins are not given either.
     - high
     - Place the host_clk port on the north edge by coordinate, derive its
       stages as for the spine, and give a window with both ends, the
       memory lead and the scan-side delay at its mux.
     - the flat timing script on the top's tree stage and global route
     - open: not yet run
   * - DR-36
     - The plan's own stage ranges (65 to 85 ps, then 40 to 45 ps a stage)
       put rank 3's pin at 185 to 220 ps, and the far pin can't be padded
       down. At 220 ps with a 195-ps branch its latest sink stands at
       415 ps, 95 ps from the earliest top sink, which leaves 5 of the
       10 ps kept for the two extractions. A pin past 215 ps is named a
       miss, but no remedy is given.
     - low
     - State the remedy in the tree stage (a larger repeater or a shorter
       first segment), or count the stages at their upper figures and take
       the difference off the partition's 195 ps.
     - the flat timing script on the top's tree stage and global route
     - settled by arithmetic that the window leaves 6 ps above the
       count. The built figure is open: not yet run.
   * - DR-37
     - The stage table's FF column is the SS figure times 0.6 throughout,
       while the path table and the Skew section add 0.4 times the spine
       wire. At FF rank 3's pin stands near 0.6 x 173 + 36 = 140 ps, 14 ps
       after rank 0's 125 ps, outside the table's 123 to 129 ps and its
       10-ps match. Rank 3's latest sink is 260 ps against the table's 246,
       and column 3's latest top flop 221 ps against 207.
     - low
     - Give the FF column per path, with the cells scaled and the wire
       unchanged, as the path table does.
     - specification
     - settled by arithmetic
   * - DR-38
     - The partitions' outputs are said to meet hold by the clock order,
       but at FF that order nearly vanishes. Rank 0's earliest sink stands
       at 0.6 x 370 = 222 ps, a flop of the link fetchers on column 2's tap
       at the end of its window at 0.6 x (345 - 24) + 24 = 217 ps, and a
       column 3 flop at 221 ps. That is 1 to 5 ps, against 10 ps of hold
       uncertainty and about 17 ps of derate on the unshared branches, and
       with DR-33's ratios the order reverses. Hold on these paths rests
       on the launching flop's clock-to-output (38 to 48 ps for SDFHx1 at
       FF in the kit's tables) and the route, which the plan doesn't
       count.
     - low
     - Derive the class at FF from clock-to-output, uncertainty and derate
       rather than the clock order, and keep its upper figure (166) in the
       budget.
     - the top's hold-buffer report by class at FF in the whole sign-off
       run
     - clock order settled by arithmetic. The hold itself is open: not
       yet run.
   * - DR-39
     - The memory inputs' shortfall doesn't follow from the stated
       figures. A lead of 18 to 24 ps at FF against a 50-ps hold leaves 26
       to 32 ps, and 36 to 42 ps with the 10-ps hold uncertainty, before the
       writer's clock-to-output and route. The stated 14 to 20 ps needs
       about 22 ps of those that the plan doesn't give, while the kit's
       SDFHx1 alone takes 38 to 48 ps at FF. The class (1,183 to 1,700) is
       the one on which the top's budget turns, since the upper end leaves
       32.6 um2, about 320 buffers, under 10%.
     - low
     - Derive the shortfall from lead, hold, uncertainty, derate and the
       writer's clock-to-output at FF, with the cell stated, and recount
       the class.
     - the top's hold-buffer report by class at FF in the whole sign-off
       run
     - settled by arithmetic that the stated figures give 36 to 42 ps.
       The count is open: not yet run.

Review of the lane-count change
-------------------------------

The change was worked against the requirements' estimate of 26,000 cells a
partition, the rule that the lane count is set nearest the estimate and no
function is then added or cut, the throughput goal and the chain limit. The
choice of 4 lanes holds. The rates in the Sizing table follow from the lane
count (a 64-byte slice every 8 cycles, 125 lookups per 1,000 cycles a rank),
and the goal in the limits, 88% of that rate, asks for 110. The 4-lane
partition (43,008 cells) is 1.65 times the estimate and below the
specification's 52,000. The findings are below.

.. list-table::
   :header-rows: 1
   :widths: 6 32 7 26 15 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-40
     - The requirements fix the accumulator loop. The next addend comes four
       cycles after the last, so convert, add and writeback must close in
       four cycles. The Sizing table gives the loop as 8 cycles at the
       built 4 lanes. If the reduce path was allowed the longer interval, a
       fixed latency of the requirements no longer holds, and 8 lanes, the
       planned count, would not close.
     - medium
     - State that convert, add and writeback close in four cycles at every
       lane count, and that 8 cycles is the addend interval at 4 lanes, not
       a budget of the loop. If the path uses the longer interval, give the
       reason.
     - the partition's setup at SS on the accumulator path in the whole
       sign-off run, and an assertion in the reduce path that writeback
       lands within four cycles of its addend, run in the bench
     - open: not yet run
   * - DR-41
     - The Sizing section takes the allowed values as 4, 8 or 16, while the
       requirements accept 4 to 16 lanes, and no reason is written. The
       choice stands either way. The 8-lane partition mapped to 57,849
       cells, 31,849 over the estimate and so further from it than zero
       cells would be, so every smaller count is nearer and 4 is the
       smallest accepted.
     - low
     - State why only 4, 8 and 16 are taken (for example that the lane
       count must divide the rank's 32-element slice).
     - specification
     - settled by arithmetic, 4 lanes stands
   * - DR-42
     - The ninth dfi_clk chain was added for the 8-lane count (8,010 flops,
       1,002 a chain over eight). At 4 lanes the 5,428 dfi_clk flops fit
       eight chains at 679 each, so only the scan ports fixed in the
       Interface document keep 14 chains a rank. The top's flops per chain
       at 4 lanes are not counted, so its chain limit rests on the 8-lane
       netlist (715 a chain at most, core_clk), and the Sizing section
       still says the top will gain four lockup latches, although its 63
       chains have been through the shift simulation (DR-10).
     - low
     - Give the fixed ports as the reason for 14 chains, fill in the top's
       4-lane counts from its scan swap, and bring the Sizing text up to
       date.
     - the CI scan check on the placed top and the scan shift simulation
     - settled by arithmetic that every chain stays under 1,000 flops at
       both lane counts. The top's counts are open: not yet run.
