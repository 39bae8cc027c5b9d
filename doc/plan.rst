Craton-NDP specification
========================

Craton-NDP is the gather-reduce engine of a DDR5 multiplexed-rank DIMM
buffer. The host writes 32-bit lookups into an index queue, and every lookup
goes to all four rank partitions. Each partition reads its own 64-byte slice
of the addressed embedding row from its DRAM rank, converts the 32 BF16
elements to FP32 and adds them into the bag's accumulators. When a bag ends,
each rank writes its 32 sums into the result store, and the top returns the
bag's 128 FP32 partial sums to the host. The process is ASAP7 and the main
clock is core_clk at 800 MHz.

The ports, the register map and the outcome of colliding requests are given
in the Interface document. The scheduler and the ownership protocol are
specified in their own documents, Rank scheduler and Rank ownership.

Units
-----

The top level ``craton_ndp`` contains the host port, the index queue, the
link fetchers, the result store, the readout, the registers and the clock,
reset and test unit. The partition ``ndp_rank`` is hardened once and placed
four times as ``u_rank0`` to ``u_rank3``.

================== ============ ===================================================
Unit (top)         Clock        Function
================== ============ ===================================================
Host port          host_clk     Registered 256-bit index write and result read,
                                grant, release and acknowledge
                                (``ndp_own_bridge``)
Index queue        host, core   Four ``fakeregfile_128x64`` side by side, 128 words
                                of 256 bits (1,024 lookups), one read pointer per
                                rank, Gray pointers both ways
Link fetchers      core_clk     One per rank, sharing the regfile read port in
                                turn, each sending lookups over its own credit link
Result store       core_clk     Two ``fakeram_256x128`` per rank, 64 bags of 32
                                sums per rank
Readout            core_clk     Reads a bag from all four ranks once each has
                                flushed it, 16 entries into the readout FIFO
Readout FIFO       core, host   Four ``fakeregfile_64x64``, one per rank column,
                                64 entries of 256 bits (4 bags)
Registers          cfg_clk      AXI4-Lite slave, the ``cfg_`` write port into the
                                ranks, configuration replay
Abort controller   core_clk     Aborts the stream on every reset and runs the
                                restart sequence
Clock, reset, test all          Test clock muxes, one reset synchronizer per
                                domain, lockup latches on partition chains
================== ============ ===================================================

================== ============ ===================================================
Unit (partition)   Clock        Function
================== ============ ===================================================
Ingress            core_clk     Four-entry credit buffer on ``lk_``, drop of invalid
                                slots, burst address and DRAM address map
Lookup FIFO        core, dfi    Eight entries of {last, BG, BA, column, row}, Gray
                                pointers
Configuration copy core_clk     Table bases and timing set from ``cfg_``, with an
                                update toggle towards dfi_clk
Scheduler          dfi_clk      16-entry lookahead in index order, 32-bank table,
                                two command slots per dfi_clk cycle, refresh
Ownership          dfi_clk      Grant, refresh timer and postponed count, release
                                (``ndp_ownership``)
Read-data FIFO     dfi, core    Flop FIFO of {last, 256 data bits}, space reserved
                                before each read
Reduce             core_clk     ``REDUCE_LANES`` BF16 lanes into 32 FP32
                                accumulators, then a 1,024-bit flush buffer drained
                                as eight 128-bit words on ``fl_`` (``ndp_reduce``)
================== ============ ===================================================

Data flow
---------

We follow one lookup through the engine. Say the host writes lookup
``0x9800_0005`` in slot 0 of an index word, with TABLE_BASE1 = 0x100. The
fields are ``last`` = 1, ``table`` = 1, ``valid`` = 1 and ``row`` = 5. The
word enters the index queue on host_clk and is read on core_clk by each link
fetcher, which sends the eight lookups of the word one at a time to its rank
while it holds a credit. The rank's ingress drops invalid slots and forms the
burst address 0x100 + 5 = 0x105, which maps to bank group 5, bank 0, column
0x080 and DRAM row 0. The entry crosses into dfi_clk through the lookup FIFO
and joins the scheduler's lookahead.

The scheduler activates the row when the bank allows and issues the column
read when the entry is the oldest in the window, so reads leave in index
order. It reserves two words in the read-data FIFO before it issues the read.
The two read words (elements 0 to 15, then 16 to 31) carry the lookup's
``last`` flag into the FIFO, because data returns in issue order and needs no
other tag. On core_clk the lanes convert the 32 elements and add them into the
accumulators. Because ``last`` is set, the 32 sums move into the flush buffer
and drain as words 0 to 7 on ``fl_`` while the next bag starts accumulating.

The top writes word w of bag b into the rank's SRAM w[0] at address
{b[5:0], w[2:1]}. Each SRAM takes flush writes on cycles of one parity and
readout reads on the other, and the two SRAMs of a pair run in opposite
phase. When all four ranks have flushed bag b, the readout reads its words and
writes 16 entries into the readout FIFO, and the host reads them as 16 result
beats with ``host_res_last`` on the last one.

Reduce arithmetic
-----------------

The reduce lanes, the reference model and the testbench scoreboard agree bit
for bit on these rules.

* BF16 to FP32 is exact. The 16 bits become the upper half and the lower half
  is zero.
* Accumulation is IEEE 754 binary32 addition with round to nearest even, with
  the following changes. A subnormal operand is taken as a zero of its sign.
  A result whose magnitude is below 2\ :sup:`-126` is flushed to a zero with
  the sign of the exact result. An exactly zero sum of operands of opposite
  sign is +0, and -0 + -0 is -0.
* Overflow after rounding gives an infinity of the result's sign. Infinity
  plus a finite value is that infinity.
* Any NaN operand, and +inf plus -inf, give the quiet NaN 0x7FC00000.
* The first addend of a bag loads its accumulator in place of adding. The
  loaded value is the converted element, with a subnormal replaced by a zero
  of its sign and any NaN replaced by 0x7FC00000.
* Each element sums its bag's addends in lookup order, as
  ((x0 + x1) + x2) + x3 for four addends.

The order matters. With addends 1.0, 2\ :sup:`-24` and 2\ :sup:`-24`
(0x3F800000, 0x33800000, 0x33800000), each addition is a tie that rounds to
even, so the bag's sum is 1.0. Adding the two small terms first would give
0x3F800001.

Subnormal operands count as zeros, so both operands of an addition are
multiples of 2\ :sup:`-149`. An exact sum below 2\ :sup:`-126` then has fewer
than 24 significant bits and needs no rounding, and it does not matter whether
the flush is decided before or after rounding.

At 8 lanes each accumulator gets its next addend 4 core_clk cycles after the
last one (32 / ``REDUCE_LANES`` cycles in general). Convert, add and
writeback must close inside that loop without a bypass.

The reference model (``model/ndp_model.py``) implements these rules on
integers. ``model/gen_vectors.py`` writes the FP32 vectors in
``tests/cases/fp32_add.hex`` from it with a fixed seed. Each line holds the
accumulator a, the converted BF16 addend b and the sum, in hex.

Clocks
------

============ ========== ===================== ===================================
Clock        Period     Sinks                 Relation
============ ========== ===================== ===================================
core_clk     1.250 ns   top and partitions    main clock
cfg_clk      2.500 ns   top                   core_clk divided by 2 in the clock
                                              unit, rising edges on every other
                                              core_clk rising edge, synchronous
host_clk     0.909 ns   top                   asynchronous to all others
dfi_clk0-3   1.818 ns   one partition each    asynchronous to each other and to
                                              all others
scan_clk     10 ns      every tree in shift   selected by ``test_mode``
============ ========== ===================== ===================================

Setup uncertainty is 3% of each period and hold uncertainty is 10 ps.

Crossings
---------

Every crossing uses one of three structures. A Gray-pointer FIFO carries a
stream of words. A two-flop synchronizer (``ndp_sync``) carries a single
level or toggle. A held bus is loaded by an enable that comes from an
``ndp_sync`` output of the bus's own source domain, and it is stable for at
least two receiving cycles before that enable. cfg_clk and core_clk are
synchronous, so their paths are timed and not synchronized.

===================================== ================= ============================
Crossing                              Direction         Structure
===================================== ================= ============================
Index queue                           host to core      Gray FIFO in regfiles, one
                                                        read pointer per rank
Readout FIFO                          core to host      Gray FIFO in regfiles
Lookup FIFO (each rank)               core to dfi       Gray FIFO in flops
Read-data FIFO (each rank)            dfi to core       Gray FIFO in flops
Grant (``own_req``, grant state)      host to dfi       level in ``ndp_sync``, held
                                                        bus
Acknowledge (``own_owned``, state)    dfi to host       level in ``ndp_sync``, held
                                                        bus, no stop in core_clk
Timing set (each rank)                core to dfi       update toggle in ``ndp_sync``,
                                                        held bus
Host reset state (``own_host_rst_n``) host to dfi       level in ``ndp_sync``
Peer in reset, lookup and read FIFOs  core and dfi      level in ``ndp_sync`` both
                                                        ways
Domain resets into the abort          host, dfi to core level in ``ndp_sync``
controller
Dfi reset state into the bridge       dfi to host       level in ``ndp_sync``
STATUS.OWNED, STATUS.LOST             host to cfg       level and toggle in
                                                        ``ndp_sync``
STATUS.ABORT into the host port       cfg to host       level in ``ndp_sync``
``cfg_`` port into the ranks          cfg to core       timed synchronous path
Replay request, IDLE, abort state     core and cfg      timed synchronous path,
                                                        levels only
===================================== ================= ============================

A one-cycle core_clk pulse can fall between two cfg_clk edges, so every
signal from core_clk to cfg_clk is a level. The rank samples ``cfg_toggle``
on every core_clk edge and writes when it differs from the previous sample.
Writes are at least two cfg_clk cycles apart. During a core reset the previous
sample follows ``cfg_toggle``, so leaving reset never causes a write.

A timing write (``cfg_addr`` 8 to 21) also flips the update toggle of the
rank's core-side copy. When the synchronized toggle changes, the dfi side
loads the whole timing set from that copy, which is held by then, but only
while the rank is not owned and its core side is not in reset. An update seen
while the rank is owned is applied at the release.

A refresh timer stops counting while it crosses, so the receiving side
shortens the loaded value by the worst-case crossing time, rounded up to whole
dfi_clk cycles. Refresh can then only come early. The cycle counts are derived
in the Crossing allowances section of the Rank ownership document. An early
refresh costs a little bandwidth and never data, so the engine neither counts
nor limits refreshes pulled in this way. What is checked is that no more than
REF_LIMIT refreshes are ever postponed.

Clock tree windows
~~~~~~~~~~~~~~~~~~

The insertion caps at SS are 350 ps to top sinks and 590 ps to partition
sinks. The skew limits are 80 ps within a domain and 100 ps across the
hierarchy, between sinks joined by a timed path. OCV is 5% early and 5% late,
so two sinks differ by up to 5% of the clock path that they do not share, on
top of their nominal skew (Statistical Timing Analysis section of the lecture
notes on useful skew and statistical timing).

============================================ ====================================
Sinks                                        Planned arrival at SS
============================================ ====================================
Partition core_clk pins                      all four within 10 ps of each other
Partition core_clk sinks                     spread at most 30 ps, mean about
                                             300 ps
Top core_clk and cfg_clk flops               mean of the partition core_clk
                                             sinks, plus or minus 20 ps
Top SRAM and regfile clock pins              30 to 40 ps before the flops that
                                             write them
host_clk flops at the top                    40-ps window, below 350 ps
dfi_clk sinks in a partition                 40-ps window, below 590 ps
============================================ ====================================

The core_clk budget across the hierarchy adds up as follows.

============================================ ===========
Term                                         ps
============================================ ===========
Top sink against the partitions' mean        20
Partition pin against that mean              10
Spread of sinks inside a partition           30
Nominal skew                                 60
OCV, 5% of about 500 ps of unshared path     25
Total against the 100-ps limit               85
============================================ ===========

cfg_clk enters on its own port, so a cfg_clk launch at the top and a
core_clk capture in a partition share no buffer inside the block. The OCV term
is then 5% of both whole paths (about 600 ps), 30 ps, and the total is 90 ps.
Inside a domain, a 40-ps window plus 5% of two 300-ps branches gives 70 ps
against the 80-ps limit.

The SRAM and regfile clock pins are scheduled early because every macro input
needs 50 ps of hold at every corner. At the top there are about 1,700 such
inputs, and buffering each one would take most of the top's hold-buffer
budget. Launching the write data 30 to 40 ps after the macro clock gives that
hold margin in the clock tree. The macro's 218-ps clock-to-output pays for the
early clock on the read side. This is the skew scheduling of the Useful Skew
and Linear Programming section of the lecture notes (LP as a tool for
optimizing useful skew setting), kept inside the insertion caps. HB delay
cells are allowed for the hold repair that remains.

Sizes and margins
-----------------

Read-data FIFO
~~~~~~~~~~~~~~

DFI read data cannot be stalled, so the scheduler reserves two words in the
read-data FIFO before it issues each read. A reservation returns only when
the lanes have taken both words and the freed space has crossed back, so the
FIFO must hold every slice of that loop at the rate the rank has to sustain.
The loop at the largest read latency (RD_LATENCY 10 and 6 cycles of PHY
latency) is counted step by step in the Read reservation section of the Rank
scheduler document. The rank takes a slice every 32 / ``REDUCE_LANES``
core_clk cycles, but never more often than one read every two dfi_clk cycles
(tCCD_S of 2, 3.64 ns), which is the DFI data rate of one 64-byte slice.

====== =========== ============== ================ =======================
Lanes  Loop        Slice interval Slices in flight Depth (slices, words)
====== =========== ============== ================ =======================
4      48.8 ns     10.0 ns        5                7, 14
8      46.3 ns     5.0 ns         10               12, 24
16     45.0 ns     3.64 ns        13               15, 30
====== =========== ============== ================ =======================

The two slices above the count in flight cover the lanes' own pacing and the
catch-up after a refresh. RD_LATENCY accepts only 4 to 10, the range that
this depth covers. None of these depths is a power of two, so the pointers
step through a run of the reflected Gray code whose two ends differ in one
bit.

Lookup FIFO and credit link
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lookup FIFO loop (write, synchronizer into dfi_clk, pop, read pointer
back) takes about 12 ns, or 2.5 lookups at one lookup every 5 ns. Eight
entries cover it with room to absorb the scheduler's stalls. The credit link
has four credits and a loop of about four core_clk cycles, against one lookup
every four cycles at 8 lanes.

Index queue
~~~~~~~~~~~

The ranks drift apart because each one refreshes and meets bank conflicts at
its own times. A refresh stops one rank's data for about 358 ns (below), while
the others go on at one lookup every 5 ns, about 72 lookups. A rank granted at
a postponed limit of 8 can refresh up to eight times in a row, about 2.4 us or
480 lookups. The queue's 1,024 lookups (128 words) cover that drift plus the
host's own write gaps. An entry is freed when all four ranks have read it, so
a full queue means the slowest rank is 1,024 lookups behind the host.

Result store and readout FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The result store holds 64 bags per rank. With bags of 16 lookups or more that
covers the whole queue's drift, and with shorter bags a rank that runs 64 bags
ahead of the readout stalls on ``fl_ready`` until the slowest rank catches up.
The readout reads one word per rank and cycle from a pair (each SRAM every
other cycle), so a bag takes 8 core_clk cycles, and the host takes a bag in 16
host_clk cycles (14.5 ns). The readout FIFO's loop across the two clocks is
about 6 ns, or 7 beats. Its 64 entries (4 bags) cover that many times over,
and ``fakeregfile_64x64`` is the smallest regfile of the macro set.

A bag shorter than the flush drain (8 core_clk cycles) stalls the lanes, so
one-lookup bags run at one bag every 8 cycles and not every 4.

Scan chains
~~~~~~~~~~~

Chains hold at most 1,000 flops and one clock domain each. The counts below
are estimates from each unit's flops and are revisited after the first
synthesis.

========== ========== ============ ======== ===============================
Level      Domain     Flops        Chains   Chain numbers at the top
========== ========== ============ ======== ===============================
Partition  dfi_clk    about 7,500  8        13r + 0 to 13r + 7
Partition  core_clk   about 4,500  5        13r + 8 to 13r + 12
Top        host_clk   about 800    1        52
Top        core_clk   about 2,000  3        53 to 55
Top        cfg_clk    about 500    1        56
========== ========== ============ ======== ===============================

Most dfi_clk flops are the read-data FIFO (24 words of 257 bits is 6,168
flops). The top has ``scan_in[56:0]`` and ``scan_out[56:0]``, 57 chains in
all, and top chain 13r + c is chain c of rank r.

Throughput
----------

The lane rate at 8 lanes is one slice every 4 core_clk cycles, 250 lookups
per rank per 1,000 cycles. The goal is 88% of the lane rate (220 per 1,000
cycles) on the sustained bank-spread workload with refresh running. With the
register reset values the DRAM limits are as follows.

* Column reads: one every tCCD_S = 2 dfi_clk cycles, 344 per 1,000 core_clk
  cycles.
* Activates: four per tFAW = 10 dfi_clk cycles, 275 per 1,000 core_clk cycles.
  A bank-spread workload needs one ACT per lookup, so this is its DRAM bound.
* Refresh: once per tREFI (2,145 dfi_clk cycles, 3.9 us) the rank stops for
  tRTP + tRP + tRFC + tRCD + RD_LATENCY + PHY latency = 5 + 9 + 163 + 9 + 9 +
  2 = 197 dfi_clk cycles (358 ns).

During a refresh the lanes run on for as long as the read-data FIFO holds
data, at most 12 slices (60 ns), so they lose about (358 - 60) / 3,900 = 7.6%
of their time. Between refreshes the DRAM can deliver 275 against the lanes'
250, which is enough to refill the FIFO. The bound at 8 lanes is then about
92% of the lane rate, which leaves about 4% for bank conflicts and scheduler
gaps under the goal.

At 4 lanes the same reasoning gives about 93% of a lane rate of 125. At 16
lanes the lane rate of 500 is above both DRAM limits, and the bank-spread
workload is held to the tFAW bound less refresh, about 250 or 50% of the lane
rate, so the goal cannot be met there.

A uniform random-row workload is DRAM-bound by bank conflicts, because reads
stay in index order and a conflict costs up to tRC. It is reported as an
estimate and not held to the goal.

Sizing
------

``REDUCE_LANES`` is set from the first synthesis count of ``ndp_rank``, to
the allowed value (4, 8 or 16) whose partition count is nearest 26,000 cells.
When the count is made, the count, the value chosen and the throughput
consequence of that value are stated here.

Floorplan
---------

The top is a 2:1 rectangle routed to M7. The four partitions sit in one row
along the south edge in rank order, rank 0 at the west, with 10-um channels
(12 um at most) and a strip of about 5 um below them for the top's DFI port
buffers. Each partition is 1:1.6 (width to height), routed to M6, with its DFI
pins on its south edge right above the top's ``dfiN_`` pins and its ``lk_``,
``fl_``, ``cfg_``, ``own_``, clock, reset and test pins on its north edge.

Above each partition stands its column of the top. It holds the rank's SRAM
pair with their pin edges facing a logic channel between them (west one MY,
east one R0), and the rank's index and readout regfiles beside them near the
north edge. The host port pins run along the north edge, with bits
[64r+63:64r] of both data buses above rank column r, because each rank column
feeds only its own regfiles. The link fetchers and the readout sequencer sit
between columns 1 and 2. The strip west of rank 0 holds the clock entry, the
test clock muxes, the reset synchronizers and the AXI4-Lite registers, with
the ``axil_``, clock, reset and scan pins on the west edge.

Outline from area
~~~~~~~~~~~~~~~~~

The first outline comes from estimated area and is recomputed from the
synthesized area. Utilization is standard cells (taps in, fill and decap out)
plus macros, the partitions included at their full area, over the core area.

=========================================== ==================================
Item                                        Estimate
=========================================== ==================================
Partition cells after tree and repair       12,000 scan flops at 0.36 um2 and
                                            19,000 other cells, 6,800 um2
Partition core at 58%                       11,700 um2, 86 x 137 um at 1:1.6
Top macros                                  8 x 1,404 + 4 x 281 + 4 x 234 =
                                            13,300 um2
Top cells                                   about 3,000 um2
Top contents                                4 x 11,700 + 13,300 + 3,000 =
                                            63,100 um2
Top core at 52%                             121,300 um2, about 493 x 246 um
                                            at 2:1
=========================================== ==================================

The height is also set by the stack of south strip (5 um), partition
(137 um), channel (10 um) and the 84-um ``fakeram_256x128`` band with the host
pins above it, so we plan a die of about 496 x 248 um. With a core inset of
2 um on each side, that gives 63,100 / (492 x 244) = 53% by the definition
above. Along the south edge, four 86-um partitions with
three channels take 374 um, which leaves about 120 um for the west strip. At
RTL freeze the outline computed from the measured area at 58% and 52% becomes
a goal on the die area in the limits.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The static IR limit is 3% per rail in all, 18.9 mV at 0.63 V. It is shared
as 1.0% (6.3 mV) inside a partition and 2.0% (12.6 mV) at the top. A
partition's drop is measured from its own power pins, which sit on the top's
grid, so the two drops add at every partition cell. The top takes the larger
share because it carries the current of all four partitions and of the 16
macros (30 mW estimated from 2.5, 1.5 and 1.0 mW per macro) across a 496-um
die, while a partition grid spans only 86 x 137 um with its own logic. The
partition is hardened once, so its share must hold for the worst-fed of the
four copies.

Resets
------

Each domain has its own reset input, asserted asynchronously and released
through an ``ndp_reset_sync`` in that domain. The synchronizer's two
asynchronously cleared stages are followed by two plain stages, so every
functional flop of a domain enters and leaves reset on the same clock edge and
that path is timed. Functional flops use a synchronous active-low reset,
because no ASAP7 scan flop has an asynchronous one. A domain leaves reset at
the fourth rising edge of its clock after its input rises (the fifth when the
release meets the first stage's setup window).

No port accepts a transfer while the logic behind it is in reset. The ranks
hold different parts of the stream, so every reset aborts the stream on all
four ranks together, and the host restarts at a bag boundary.

Abort sequence
~~~~~~~~~~~~~~

The abort controller runs on core_clk at the top. It starts in abort after
reset, and it enters abort when the core domain leaves reset and while the
host, cfg or any dfi domain is in reset (their synchronized resets seen in
core_clk). The sequence is:

#. The top holds ``lk_abort`` high to all four ranks, discards the index
   queue, the result store contents and the readout FIFO, and withholds
   credits. Each abort sets STATUS.ABORT.
#. Each rank drops its queued lookups, partial sums, flush words and
   lookahead. Its dfi side drops returning read data until its
   outstanding-read count is zero.
#. When every rank shows ``lk_idle`` and no domain is in reset, the top lowers
   ``lk_abort`` and replays every table base and the timing set over
   ``cfg_`` (STATUS.REPLAY is high meanwhile). The replay runs on cfg_clk and
   is requested by a level from the core domain.
#. The top gives each rank its four credits.
#. Software clears STATUS.ABORT. From then on ``host_idx_ready`` and
   ``host_res_valid`` follow the queue and the readout FIFO again.

While STATUS.ABORT is set, or while the sequence runs, ``host_idx_ready`` and
``host_res_valid`` stay low, so the host can tell that its stream was cut. Bag
numbering restarts on every rank. Results that the host had not read before
the abort are lost, and the host sends the bags again from a bag boundary.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

============ ====================== ==================== ================== ====================
Domain alone Ports held             State emptied        Configuration      Ownership
============ ====================== ==================== ================== ====================
core         ``host_idx_ready`` and Index queue, result  Partition copies   An owned rank stays
             ``host_res_valid`` low store, readout FIFO, lost and replayed  owned and keeps
             until ABORT is         every rank's core    after the abort.   refreshing. No
             cleared, no credits on side (credit buffer, Dfi timing copies  acknowledge.
             ``lk_``. AXI4-Lite     lookup and read FIFO kept, because the
             stays open.            core ends, lanes,    dfi side ignores
                                    flush). The dfi      toggles while the
                                    sides drop their     core side is in
                                    lookahead and late   reset.
                                    read data.
cfg          AXI4-Lite ready and    Stream aborted as    Registers return   An owned rank stays
             valid outputs low.     for core.            to reset values    owned. Timing reset
             Host index and result                       (ABORT reads 1),   values reach its dfi
             ports held until                            which the replay   copy only at its
             ABORT is cleared.                           loads into every   release.
                                                         rank.
host         Every host port valid  Index queue and      Replayed           The dfi side ignores
             and ready output low.  readout FIFO on both unchanged.         ``own_req`` while the
             Grant and release      sides. Stream                           host is in reset. The
             pulses ignored.        aborted.                                bridge restarts with
                                                                            ``own_req`` equal to
                                                                            each rank's
                                                                            ``own_owned``, so an
                                                                            owned rank stays
                                                                            owned and can be
                                                                            released as usual.
dfi (rank r) ``dfiN_cs_n`` high, so The rank's dfi side  Rank r's dfi       An owned rank is
             no command. The        (lookahead, bank     timing copy lost   acknowledged at once
             rank's lookup and read table, read-data     and reloaded by    with
             FIFOs closed on both   FIFO write side).    the replay.        ``host_ack_lost``
             sides.                 Read data discarded                     high, timer 0 and
                                    for 24 dfi_clk                          postponed count
                                    cycles. Stream                          equal to REF_LIMIT,
                                    aborted on all four                     and STATUS.LOST[r]
                                    ranks.                                  is set. Other ranks
                                                                            keep their state.
============ ====================== ==================== ================== ====================

After a dfi reset the outstanding-read count is lost, so the rank cannot tell
when the last late word has arrived. It discards every read word for a fixed
window of 24 dfi_clk cycles after its reset ends and reports itself in reset
to its core side until the window ends. A read issued just before the reset
returns its last word at most 1 + 10 + 6 + 2 = 19 cycles later (RD register,
largest RD_LATENCY, PHY latency, two words), and the window adds margin for
the two cycles that reset assertion takes through the synchronizer. ``lk_idle`` stays low while either
domain of a rank is in reset or dropping. After a lost-state acknowledge the
host precharges all banks and issues REF_LIMIT + 1 REFab before anything
else.

All CA and chip-select flops of a DFI slice enter reset on the same dfi_clk
edge. In the DDR5 encoding a read and a write differ only in CA4, so a reset
that cleared CA4 one edge before chip select could turn a read into a write on
a live DRAM.

Scan and test mode
------------------

The engine has two modes, functional (``func``) and scan shift (``shift``).
In shift, ``test_mode`` selects scan_clk into every clock tree through the
test clock muxes, holds every synchronized reset inactive and opens every
clock gate through its test enable, and ``scan_en`` is high. There is no
capture mode.

Each chain holds one clock domain and at most 1,000 flops, numbered as in the
scan chain table above. Each partition chain leaves through an
``ndp_lockup_latch`` at the top, clocked by the top's branch of that chain's
domain, before it reaches a top ``scan_out`` port. The latch holds the
partition's last bit for half a scan_clk cycle, which gives the shift path
across the hierarchy its hold margin whatever the skew between the trees. Scan is inserted by the project's own script after
floorplan (flop swap) and stitched by location after global placement. Until
then the RTL ties every chain output low. A chain never ends on the first
stage of a synchronizer.
