Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and worked concrete cases through it by reading and arithmetic. DR-1 to
DR-12 come from the review of the first plan and DR-13 to DR-18 from a second
review of the revised plan. Every fix below is in the specification.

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

After the first two reviews, the first synthesis led us to change ``REDUCE_LANES``
from 8 to 4 and the scan chains from 13 to 14 per rank (Sizing and Scan chains
sections of the specification). That change has not been reviewed yet.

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
       timer 0 and the count at REF_LIMIT. The host closes the banks and
       refreshes before anything else.
     - reset_dfi2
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
     - flat timing (``skew_hierarchy``), sign-off setup and hold
     - open: read flat on the top of e4d7979, the skew across the
       hierarchy is 279.8 ps at SS against 100 (cfg_clk flops near 300 ps,
       the ranks' flops up to 576.5 ps; Top closing rounds and leaf slew)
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
