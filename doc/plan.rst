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

A DFI phase that carries no command drives the idle pattern of that phase
(Commands section of the Interface document), which inverts every CA bit
that the commands fix there. Every CA flop then toggles, because a CA output
that never changed would be a constant port that the partition's timing
model leaves without an arc.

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

Each accumulator gets its next addend 32 / ``REDUCE_LANES`` core_clk cycles
after the last one, which is 8 cycles at the built 4 lanes and 4 cycles at the
planned 8. Convert, add and writeback must close inside that loop without a
bypass, so the adder pipeline is 32 / ``REDUCE_LANES`` stages deep and each
stage holds one accumulator.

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
STATUS.OWNED, STATUS.LOST request     host to cfg       levels in ``ndp_sync``
STATUS.LOST taken (``lost_taken``)    cfg to host       level in ``ndp_sync``
REF_LIMIT into the bridge             cfg to host       held bus, ``limit_valid`` in
                                                        ``ndp_sync``
Engine hold (abort, STATUS.ABORT)     core to host      level in ``ndp_sync``, read by
                                                        the host port and the bridge
``cfg_`` port into the ranks          cfg to core       timed synchronous path
Replay request, IDLE, abort state     core and cfg      timed synchronous path,
                                                        levels only
===================================== ================= ============================

A one-cycle core_clk pulse can fall between two cfg_clk edges, so every
signal from core_clk to cfg_clk is a level. The rank samples ``cfg_toggle``
on every core_clk edge and writes when it differs from the previous sample.
Writes are at least two cfg_clk cycles apart. During a core reset the previous
sample follows ``cfg_toggle``, so leaving reset never causes a write.

A timing write (``cfg_addr`` 8 to 21) lands in the rank's core-side copy.
The held bus is a second copy, which the core side reloads from the first and
announces by flipping the update toggle two core_clk cycles later. It moves
again no sooner than eight cycles after the flip, by when the dfi side has
captured it. The dfi side captures the bus into a shadow on every change of
the synchronized toggle and loads its active set from the shadow while the
rank is not owned and no read is in flight. Every update seen while the rank
is owned is therefore applied at the release. The timing is derived in the
Configuration section of the Rank scheduler document.

A refresh timer stops counting while it crosses, so the receiving side
shortens the loaded value by the worst-case crossing time, rounded up to whole
dfi_clk cycles. Refresh can then only come early. The cycle counts are derived
in the Crossing allowances section of the Rank ownership document. An early
refresh costs a little bandwidth and never data, so the engine neither counts
nor limits refreshes pulled in this way. What is checked is that no more than
REF_LIMIT refreshes are ever postponed.

A lost-state acknowledge reaches STATUS.LOST as a request and an
acknowledge, both levels. The bridge raises ``lost_req`` for the rank with
the acknowledge and holds it until it sees ``lost_taken``, and the registers
set LOST[r] on the rise of the synchronized request and return it as
``lost_taken``. No reset raises a request, so no reset can set LOST. The host
reset leaves ``lost_req`` alone, so an acknowledge that has left the port is
recorded even if the host domain is reset at once. The registers hold
``lost_taken`` high through their own reset, which clears any request and
gives ``lost_req`` its value at power-up. One exchange takes about 30 ns, and
the host rules put the returned count + 2 refreshes between two lost-state
acknowledges of one rank.

The count of a lost-state acknowledge comes from the bridge's copy of
REF_LIMIT. The registers keep their own copy, ``limit_held``, and mark it with
the level ``limit_valid``. When REF_LIMIT changes, or after a cfg reset, they
lower ``limit_valid``, load the copy two cycles later and raise
``limit_valid`` one cycle after that. A cfg reset lowers ``limit_valid`` and
leaves the copy alone. The bridge loads its copy in every host_clk cycle in
which its synchronized ``limit_valid`` is high. It can still load for three
host_clk cycles (2.7 ns) after ``limit_valid`` falls, one for the path, which
is bounded like every crossing into host_clk, and two for the synchronizer,
so the two cycles (5 ns) keep the copy stable whenever it may be loaded.

An acknowledge raised 4 cfg_clk and 7 host_clk cycles after the write's
response, or later, carries a larger new value. The registers take one cycle
to see the change and three more to hand it over. The bridge needs at most
one cycle for the path, one for a sampling edge that misses, two for the
synchronizer, one to load its copy, one to raise the counts and one to
register the acknowledge.

A rank runs under the REF_LIMIT of its dfi copy until its release, and loads
a new value only while it is not owned. Say REF_LIMIT is written from 8 to 3
while rank 2 is owned. Rank 2 may then have postponed 8 refreshes, and its
lost-state acknowledge must still report 8. The bridge therefore keeps a
count for each rank that is never below the value of that rank's dfi copy:

* The registers send a REF_LIMIT value on ``cfg_`` only once ``limit_valid``
  has been high for two cycles with it, 7.5 ns after it rises, and by then
  the bridge has raised every count below it (six host_clk cycles, 5.5 ns).
  No rank can load a value before the bridge counts it.
* A smaller value lowers rank r's count only after rank r has been the
  host's for 128 host_clk cycles (116 ns) in a row with its dfi domain out of
  reset, the engine not held and the bridge's copy unchanged. A rank that is
  not owned loads a new value within about 40 ns of the bridge taking it
  (the send 7.5 ns, the rank's send slot 12.5 ns, the dfi side's capture
  8.5 ns and its load 5.4 ns), and a rank that has just been released within
  22 ns of the bridge seeing the release, once its last read has ended.
* The engine is held, as the bridge sees it through the synchronized
  ``hold``, from any domain's reset until the replay has ended and
  STATUS.ABORT is cleared. A cfg reset returns REF_LIMIT to 4 at once, but
  the ranks keep their values until the replay, and after a core reset a
  rank loads nothing until the replay has rewritten every field. Neither can
  lower a count before the rank has the value.
* A dfi reset returns the rank's copy to 4, which it keeps if no reload comes
  from a core side in reset. Rank r's count is raised to at least 4 with its
  lost-state acknowledge, or while its dfi domain is in reset and it is not
  owned.
* Power-up can leave any value in the counts and on the held bus until the
  cfg reset has run. A count outside 1 to 8 becomes 8 at once, and the
  bridge takes only values from 1 to 8. Every power-up has a dfi reset, so
  each count is then at least 4.

The counts have no reset: a host reset changes no rank's limit, and a cfg
reset changes none until the replay. A value that is too large only costs
the host a few refreshes.

Clock tree windows
~~~~~~~~~~~~~~~~~~

The specification caps insertion at SS to 350 ps at the top's sinks and
590 ps at the partitions' sinks, counted from the block's clock ports. Skew
is limited to 80 ps within a domain and 100 ps across the hierarchy. Across
the hierarchy the top's core_clk and cfg_clk sinks are compared with the
partitions' core_clk sinks, and the top's dfi_clkN sinks (reset
synchronizer and lockup latches) with rank N's dfi_clk sinks. We judge all
of these on the functional clocks, with each sink's arrival taken midway
between its early and late arrival at SS, as the flat timing script measures
them.

The top's sinks can't be delayed past 350 ps, so the hierarchy limit decides
where the partitions' sinks stand. We put the top's core_clk, cfg_clk and
dfi_clkN sinks (the reset synchronizers and lockup latches) at 320 to
345 ps, 5 ps under the cap, and every partition sink at 410 ps at most. That
is 90 ps across the hierarchy. The 10 ps kept covers the difference between
the two levels' extractions and where a sink finally lands in its window.
The 590-ps cap is never reached.

core_clk and each dfi_clkN leave their test muxes on a spine, a chain of
large repeaters at fixed sites along the channel between the partition row
and the memory columns (Floorplan). The release 1.0 layout and the trials
before it show why the spine is designed and not left to the tree builder
and the router. The port and test mux took 85 ps and the trunk 55 to 67 ps
per 100 um, because the router put its nets mostly on M4, so the partition
pins stood near 300 ps. Inside the partition, 190 to 270 ps went from pin to
sink behind a flush-column gate with three or four levels below it, and the
top's flops stood up to 490 ps behind three to five levels under each tap
(run record Clock windows under the insertion caps).

============================================ ============ ============ ====================
Stage, from the block's clock port           SS, ps       FF, ps       Built by
============================================ ============ ============ ====================
Port driving cell and test mux               65 to 85     39 to 51     top tree stage
Spine stage, about 100 um of M6              40 to 45     24 to 27     top tree stage
Partition clock pins, all four within 10 ps  205 to 215   123 to 129   spine, pads at taps
Partition pin to sink, spread 30 ps at most  165 to 195   99 to 117    partition tree stage
Partition core_clk and dfi_clk sinks         370 to 410   222 to 246   sum of the above
Top core_clk, cfg_clk and dfi_clkN sinks     320 to 345   192 to 207   top tree stage
Top host_clk sinks                           below 345    below 207    top tree stage
Top memory clock pins, lead on writers       30 to 40     18 to 24     top tree stage
============================================ ============ ============ ====================

The FF column is the SS figure times 0.6. We take that ratio from the
partition on the tree of 60ae4bc. Its flops stand about 245 ps from its
clock port at SS (about 205 ps after the pin in its views, plus about 40 ps
for the port's driving cell) and 146.5 ps at FF at the register nearest the
mean at sign-off (run records Clock windows under the insertion caps and
Partition: shift-mode hold at FF and the clock gates). The release's flat
shift-mode hold misses, which are mostly a gap between clock arrivals, scale
by 0.54 to 0.57 from SS to FF (run record Hold reports), so 0.6 leaves a
little more of each gap to repair at FF, not less. The kit has one set of
extraction rules, so wire delay is the same at every corner and only the
cells scale. A path through the spine is therefore later at FF than the
ratio gives, by 0.4 times its spine wire delay.

Stages
^^^^^^

The port's driving cell is the BUFx4 that the constraints put on every
input. The kit has no MUX2 cell, so the test mux is an AO21 gate, SLVT and
sized to drive the spine's first 62 um. Together they take 65 to 85 ps, and
we count 80 ps because of that first segment. A spine stage is a BUFx24
SLVT repeater driving about 100 um of single-width M6. At 11.9 ohm/um and
about 0.18 fF/um that wire is 1.2 kohm and 18 fF, which adds about 12 ps to
the 28 to 33 ps of the repeater, so a stage takes 40 to 45 ps and we count
43 ps.

The far partition pin, rank 3's, is fed straight from the end of the third
stage at 80 + 3 x 43 = 209 ps. The spine's own range is 185 to 220 ps, so a
far pin that comes in early is padded like the others, and one later than
215 ps is a miss that the tree stage reports. The nearer pins hang on the
spine at a repeater's input and are padded to 209 ps at their taps. The
top's flops hang on taps at the same sites, and the west strip's flops
(cfg_clk registers and reset synchronizers) on a tap at the mux. Each tap is
padded so that its buffer's input stands at 227 ps, and the tap buffer
(30 ps), at most two levels below it (35 ps each) and the leaf wire (5 ps)
then take 105 ps. The table adds up each path at SS.

========================= ======= ====== ===== ======= ======= ===== ===== =========
Path                      Port    Spine  Pad   Pin or  Pin or  Sink, Sink, Sink, FF
                          and mux              tap     tap to  SS    FF by with
                                                       sink          ratio spine
                                                                           wire
========================= ======= ====== ===== ======= ======= ===== ===== =========
Rank 3 flops              80      129    0     209     180     389   233   248
Rank 2 flops              80      86     43    209     180     389   233   243
Rank 1 flops              80      43     86    209     180     389   233   238
Rank 0 flops              80      0      129   209     180     389   233   233
Top flops, column 3       80      129    18    227     105     332   199   214
Top flops, column 0       80      0      147   227     105     332   199   199
Top flops, west strip     80      0      147   227     105     332   199   199
========================= ======= ====== ===== ======= ======= ===== ===== =========

Columns 1 and 2 take 104 and 61 ps of pad in the same way. The spine's
delay per 100 um is read on the routed extraction and compared with this
arithmetic.

Inside each partition the clock pins stand at the middle of the north edge,
right under their taps. The partition's tree stage copies every clock gate,
the flush column's gate among them, once for each cluster of sinks behind
it, and stands each copy at its cluster's middle, so that it reaches its
sinks through one level at most. Above the gates the tree has two or three
levels. The 180 ps from pin to sink are the root buffer at the pin (30 ps),
two levels above the gates (35 ps each), the gate copy (35 ps) and one leaf
level below it (45 ps). A branch that needs a third level above its gates
has no leaf level below them, and the leaf balance pads the shorter branches
to within 30 ps of the latest sink. The copies are made by a scripted step
of the tree stage on the netlist, not in the frozen RTL. The step's reason
is the tree-stage report of the flush column, which spent three buffer
levels above its gate (97 ps), the gate (28 ps) and four levels below it
(150 ps) (run record Clock windows under the insertion caps). A copied
gate's enable reaches every copy and is timed at each copy's clock pin. The
partition's own timing puts the port's driving cell, about 40 ps at SS, in
front of the pin, so its own reports read 205 to 235 ps where this plan
reads 165 to 195 ps.

Each dfi_clkN has a spine of its own on the same sites to rank N's pin, with
the same pads, so that all eight partition pins stand at 209 ps. In shift
mode one scan_clk drives every tree, and a dfi_clk pin that led its
rank's core_clk pin would turn each dfi_clk to core_clk path inside the
partition into a hold miss that the top can't mend.

host_clk enters on the north edge beside the host control pins, above its
flops, with its own test mux at the port (DR-24). It meets no partition pin.
Its sinks stand below 345 ps at core_clk's target, because in shift mode
they meet the other trees on scan_clk.

Skew
^^^^

======= ======== ==================================================
SS, ps  FF, ps   Term
======= ======== ==================================================
90      54, 68   Latest partition sink (410) less earliest top sink
        from     (320), at FF by the ratio and from rank 3 with the
        rank 3   spine's wire
-25     -15      Latest top sink (345) less earliest partition sink
                 (370)
10               Kept for the two levels' extractions and a sink's
                 place in its window
100              Limit across the hierarchy
======= ======== ==================================================

The limit is judged at SS. Within a domain the top's sinks span 25 ps, and
a partition's 30 ps with 10 ps more between the four pins, against 80 ps.
At FF the top's core_clk sinks spread to about 30 ps (15 ps by the ratio
and 14 ps of column 3's spine wire) and the four partitions' to about 38 ps.

OCV doesn't move these figures, which are taken midway between early and
late. It lands on the setup and hold of the paths between the trees, which
sign-off and the flat script time with the 5% derates. For the worst pair,
5% of the unshared clock paths is 29 ps within core_clk (330 ps to a rank 3
sink and 240 ps to a west-strip flop, both after the mux) and 37 ps from
cfg_clk to core_clk, which enter on separate ports. The hold repair of those
paths counts it (Boundary hold). Added to the skew as a worst case, it would
count the same variation twice (Statistical Timing Analysis section of the
lecture notes on useful skew and statistical timing, Static timing
analysis).

The SRAM and regfile clock pins are scheduled 30 to 40 ps ahead of the flops
that write them, about 297 ps at SS. Every macro input needs 50 ps of hold
at every corner, about 1,700 inputs at the top, and buffering each one would
take most of the top's hold-buffer budget. The macros' 218-ps
clock-to-output pays for the early clock on their read side. This is the
skew scheduling of the Useful Skew and Linear Programming section of the
lecture notes (LP as a tool for optimizing useful skew setting), kept inside
the insertion caps. The memory pins are left out of both skew figures,
because their lead is put there on purpose and is judged by the setup and
hold of their own paths. Counted in, the earliest (about 280 ps) would stand
130 ps before the latest partition sink. The flat timing script reports
their lead on its own.

Shift mode
^^^^^^^^^^

In shift mode scan_clk reaches every tree through the scan side of its mux.
The scan_clk port has the same BUFx4 driving cell as the functional ports,
but it drives the scan inputs of the six west muxes, the first repeater
towards the host_clk mux and the wire between them, where a functional port
drives one mux input. At about 1.8 ps per fF at SS in the kit's BUFx4 table, that
makes every sink 10 to 28 ps later in shift. The caps are judged on the
functional clocks, and the top's window ends 5 ps under its cap. The clock
ports and their muxes stand together so that the scan_clk wire stays short.
Every tree takes the same scan_clk, so the skew between the trees doesn't
change, and shift-mode hold is judged flat and at sign-off. The host_clk mux
on the north edge is fed over a longer way and takes scan-side delay to
match, as the tree stage does now.

Boundary hold
~~~~~~~~~~~~~

With these windows the top's flops launch before the partitions' flops
capture, by 57 ps between the window centres at SS and up to 90 ps between
their ends. At FF that is 34 to 54 ps by the ratio, and up to 68 ps from the
west strip into rank 3 with the spine's wire. The paths from the top's flops
into the partitions (``lk_``, ``cfg_``, ``fl_ready``, ``core_rst_n`` and
``dfi_rst_n``, 70 pins a rank) therefore take hold delay, and the top owns
those cells. In the other direction every top flop (345 ps at most) stands
before every partition flop (370 ps at least), so the partitions' outputs
into the top meet hold by the clock order. In shift mode every tree carries
scan_clk, so the same gaps apply to the same paths.

The table gives the hold buffers that we expect at FF in each class of the
hold-buffer report. These are estimates, not results. Each starts from the
release figures of the clean checkout of 42f84ce (run record Hold reports)
and is scaled to the new windows with two figures from the records. A hold
buffer averages 0.102 um2 (792.8 um2 for 7,774 at the top, 104.3 um2 for
1,022 in the partition). One buffer covers about 35 ps of gap at FF. The
release's 3,998 top-to-partition buffers sat on 1,308 inputs with a gap near
190 ps at SS (114 ps at FF), about 37 ps a buffer, and in the double-width
trial, partition pins 32 to 49 ps earlier removed 913 to 975 of them, 27 to
40 ps a buffer (run record Clock windows under the insertion caps). The
shares are taken over the release's standard cells less their hold buffers
(4,056.8 um2 at the top and 6,367.3 um2 in the partition) plus these.

========================== ============== ============ ============== ============
Class                      Top, count     Top, um2     Partition,     Partition,
                                                       count          um2
========================== ============== ============ ============== ============
Top to partition           280 to 560     28.6 to 57.1 284            29.0
DFI inputs                 none           none         257 to 514     26.2 to 52.4
Memory input               1,183 to 1,700 120.7 to     none           none
                                          173.4
Two-clock memory write     485            49.5         none           none
Synchronizer               46             4.7          17             1.7
Scan shift                 380 to 440     38.8 to 44.9 697            71.1
Partition to top           0 to 166       0 to 16.9    none           none
Other                      703            71.7         24             2.4
Total                      3,077 to 4,100 314.0 to     1,279 to 1,536 130.4 to
                                          418.2                       156.6
Share, against the budget  7.2 to 9.3%,                2.0 to 2.4%,
                           against 10%                 against 8%
========================== ============== ============ ============== ============

The rows were estimated as follows.

* Top to partition: one buffer on each of the 280 pins at the 34-ps gap
  between the window centres, and two where the gap reaches 54 to 68 ps. The
  partition's count is its release figure for all its inputs against its own
  reference, the DFI inputs among them.
* DFI inputs: one or two more buffers on each of a rank's 257 inputs for the
  difference of references below, placed in the partition.
* Memory input: from the release's 1,183, whose leads ran from 7.3 to
  77.6 ps, up to one buffer on each of about 1,700 inputs. A 30 to 40-ps lead
  at SS is 18 to 24 ps at FF, which leaves each input 14 to 20 ps short of
  its 50-ps hold (DR-25).
* Two-clock memory write, synchronizer and other: the release figures, since
  the windows don't move those clocks against each other.
* Scan shift at the top: the partition's release rate (697 buffers on 8,584
  flops, with its sinks spread up to 35.4 ps) on the top's 4,710 flops gives
  380, and the release's 1,193 scaled by the top's core_clk spread (67.2 ps
  released, 25 ps planned) gives 440. The partition's count is its release
  figure.
* Partition to top: at most the release's 166, since the top's flops now
  stand before the partitions' in every pair.

The memory inputs are the top's largest class, and the upper end assumes
that every one of them is short of hold. Repaired at the top instead, the
DFI inputs would add 1,028 to 2,056 buffers (104.9 to 209.7 um2) and take
the top to 9.4 to 13.4%.

The DFI budgets count from the mean clock arrival at a level's own registers
(``at_mean_arrival`` in each mode's constraints). The top's own run sees the
partitions as abstracts, so for dfi_clkN it takes the mean of the top's own
dfi_clkN registers, rank N's reset synchronizer and the lockup latches of
its nine chains, at 320 to 345 ps in the west strip. The flat timing script
links the ranks' netlists, and plain sta can't tell a macro from a register,
so there the mean is set by the rank's 5,428 dfi_clk flops and the
reference is one of them, at 370 to 410 ps. The two references differ by
57 ps at SS between the window centres (389 against 332 ps). At FF the ratio
gives 34 ps. The synchronizers' branch is padding cells, though, while rank
3's runs through 36 ps of spine wire, which doesn't shrink, so for dfi_clk3
the difference at FF is about 49 ps (248 against 199 ps).

In the top's run every DFI input therefore appears to change up to that much
earlier than in flat timing. Repaired at the top, that would put one or two
buffers on each of the 1,028 inputs, which flat timing has no use for and
whose whole delay flat setup would pay. The release's -219.2 ps of flat
setup on ``dfi3_rddata_valid`` came through such HB4 cells. We keep the
top's DFI hold repair to what flat timing needs, which is none, by giving
the difference to the partition. Its constraints take a minimum input delay
of -60 ps on its DFI inputs, the SS difference rounded up, which also covers
FF. The partition's own hold repair then puts the delay beside its capturing
flops, and its own setup check, which counts from its mean as flat timing
does, shows what that delay costs. The views carry the delay into the top's
run, and flat timing sees the same cells. The hold-buffer report counts the
DFI inputs as a class of their own at both levels, so that any top cell on
them shows. The DFI outputs need no change, because the partitions' later
clock gives them hold, and their setup in the top's run counts from the
earlier reference, the harder of the two. In shift mode every port counts
from the scan_clk mean, which has the same difference, so the partition's
shift constraints take the same minimum on its DFI and scan inputs.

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
4      50.0 ns     10.0 ns        5                7, 14 (built)
8      47.5 ns     5.0 ns         10               12, 24
16     46.3 ns     3.64 ns        13               15, 30
====== =========== ============== ================ =======================

The two slices above the count in flight cover the lanes' own pacing and the
catch-up after a refresh. The built FIFO holds 14 words of 257 bits, 3,598
flops. RD_LATENCY accepts only 4 to 10, the range that every depth covers.
None of these depths is a power of two, so the pointers step through a run of
the reflected Gray code whose two ends differ in one bit.

Lookup FIFO and credit link
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lookup FIFO loop (write, synchronizer into dfi_clk, pop, read pointer
back) takes about 12 ns. At the built 4 lanes a rank takes one lookup every
10 ns, and even at 16 lanes (one every 3.64 ns) the loop holds only about
3.3 lookups, so eight entries cover it with room to absorb the scheduler's
stalls. The credit link has four credits and a loop of about four core_clk
cycles, against one lookup every 8 cycles at 4 lanes.

Index queue
~~~~~~~~~~~

The ranks drift apart because each one refreshes and meets bank conflicts at
its own times. A refresh stops one rank's data for about 358 ns (below), while
the others go on at one lookup every 10 ns, about 36 lookups at 4 lanes. A
rank granted at a postponed limit of 8 can refresh up to eight times in a
row, about 2.4 us or 240 lookups (480 at 8 lanes). The queue's 1,024
lookups (128 words) cover that drift plus the host's own write gaps. An
entry is freed when all four ranks have read it, so a full queue means the
slowest rank is 1,024 lookups behind the host.

Result store and readout FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The result store holds 64 bags per rank. With bags of 16 lookups or more that
covers the whole queue's drift, and with shorter bags a rank that runs 64 bags
ahead of the readout stalls on ``fl_ready`` until the slowest rank catches up.
The readout reads one word per rank and cycle from a pair (each SRAM every
other cycle). Each of the readout FIFO's four 64x64 regfiles takes one 64-bit
write per core_clk cycle, so the FIFO takes one 256-bit beat a cycle, a bag
of 16 beats takes 16 core_clk cycles (20 ns), and the readout, not the host
port, sets the result rate. The host takes a bag in 16 host_clk cycles
(14.5 ns). The readout FIFO's loop across the two clocks is
about 6 ns, or 7 beats. Its 64 entries (4 bags) cover that many times over,
and ``fakeregfile_64x64`` is the smallest regfile of the macro set.

One-lookup bags leave at the readout's rate of one every 16 core_clk
cycles, at 4 lanes as at 8, although the flush drains a bag in 8 cycles and
a slice takes 8 cycles at 4 lanes and 4 at 8.

Scan chains
~~~~~~~~~~~

Chains hold at most 1,000 flops and one clock domain each. The flop counts
below come from the scan swap. The first synthesis was at 8 lanes, with the
partition's counts from the first flow run and the top's from a trial
floorplan of the first top netlist (First synthesis record in runs/). The
4-lane counts are from the partition's scan swap in the next flow run, on
commit a48c98d.

========== ========== =========== =========== ======== ====================
Level      Domain     Flops,      Flops,      Chains   Chain numbers at the
                      8 lanes     4 lanes              top
========== ========== =========== =========== ======== ====================
Partition  dfi_clk    8,010       5,428       9        14r + 0 to 14r + 8
Partition  core_clk   3,459       3,156       5        14r + 9 to 14r + 13
Top        host_clk   1,284       not counted 2        56, 57
Top        core_clk   2,857       not counted 4        58 to 61
Top        cfg_clk    547         not counted 1        62
========== ========== =========== =========== ======== ====================

The plan had eight dfi_clk chains, and the 8,010 flops needed 1,002 a chain,
so the scan swap stopped at the chain limit and a ninth chain was added. Most
dfi_clk flops are the read-data FIFO, 6,168 at 8 lanes (24 words of 257
bits) and 3,598 at the built 4 lanes. The nine chains now hold at most 604
flops each. We keep nine because the scan ports are fixed in the Interface
document. The top has ``scan_in[62:0]`` and ``scan_out[62:0]``, 63 chains in
all, and top chain 14r + c is chain c of rank r, which takes 56 lockup
latches.

Throughput
----------

At the built 4 lanes the lane rate is one slice every 8 core_clk cycles
(10 ns), 125 lookups per rank per 1,000 cycles and 500 for the engine. The
goal is 88% of the lane rate (110 per rank per 1,000 cycles) on the sustained
bank-spread workload with refresh running. Its lookups step through the 32
banks in order, each to a random row, so every lookup opens its own row with
one ACT and closes it with one PREpb. It runs on the register reset values
with tFAW = 8 (DDR5-4400 at 16 Gb), which give these DRAM limits.

* Column reads: one every tCCD_S = 2 dfi_clk cycles, 344 per 1,000 core_clk
  cycles.
* Activates: four per tFAW = 8 dfi_clk cycles, also 344 per 1,000 core_clk
  cycles, and the workload needs one per lookup. The reset value tFAW = 10
  would allow 275.
* Refresh: once per tREFI (2,145 dfi_clk cycles, 3.9 us) the rank stops for
  tRTP + tRP + tRFC + tRCD + RD_LATENCY + PHY latency = 5 + 9 + 163 + 9 + 9 +
  2 = 197 dfi_clk cycles (358 ns).

Both DRAM rates are more than twice the lane rate, so at 4 lanes refresh is
the only DRAM limit that costs throughput. During a refresh the lanes run on
for as long as the read-data FIFO holds data, 7 slices (70 ns), so they lose
about (358 - 70) / 3,900 = 7.4% of their time. The bound is then about 92.6%
of the lane rate, or 116 per 1,000 cycles, which leaves about 4.6% for bank
conflicts and scheduler gaps under the goal.

At the planned 8 lanes the FIFO covers 60 ns of a refresh, the lanes lose
7.6%, and the DRAM's 344 is still enough to refill the FIFO against the
lanes' 250, so the bound is about 92% of 250. At 16 lanes the lane rate of
500 is above both DRAM limits, and the bank-spread workload is held to 344
less the 9.2% that refresh stops the DRAM (358 ns in 3.9 us), about 312 or
62% of the lane rate, so the goal cannot be met there.

``make lanes-check`` builds the bench at 8 and 16 lanes from a copy of the
partition with only its default changed (run of commit 9e78890). At 8 lanes
lint, elaboration and all 12 bench runs pass, the workload at 227.9 per
1,000 cycles against its goal of 220. At 16 lanes lint and elaboration pass
and 10 of the 12 runs pass. The workload run (310.6 against 440) and the
row-hit run (343.5 against 490) fail on their lane-scaled goals, as stated
above. The workload stands at its bound of about 312, and the row-hit run,
which opens no rows, at the column-read limit of one read every two dfi_clk
cycles (about 344 per 1,000 core_clk cycles). ``REDUCE_LANES`` of 16
therefore builds and works, but its throughput goals are not met.

A uniform random-row workload is DRAM-bound by bank conflicts at 8 lanes,
because reads stay in index order and a conflict costs up to tRC. DR-4 puts
that bound at about 212 per 1,000 cycles with refresh, well above the 4-lane
rate of 125. It is reported as an estimate and not held to the goal.

The sign-off bench run of commit 15af3a5 measured these rates, as reads per
rank per 1,000 core_clk cycles averaged over the four ranks.

=============== ============ ===================== =========================
Run             Measured     Share of lane rate    Held to
=============== ============ ===================== =========================
workload        114.3        91.4%                 the goal, 110
random_rows     107.4        85.9%                 nothing (reported)
rowhit_maxlat   125.0        100%                  98% of the lane rate
=============== ============ ===================== =========================

In the workload each rank is granted with REF_LIMIT - 1 refreshes already
postponed, so over the 16.0-us window it refreshes once per tREFI (ranks
issued 5, 4, 4 and 4 REFab) and the figure is a true steady state with
refresh running. It lies close to the derived 116. An earlier bench granted
every rank with no refresh postponed, and the scheduler then postponed
refresh while its lookahead was busy, so that window held about one refresh
a rank and read 121.8 (commit 6963a1f).

Sizing
------

``REDUCE_LANES`` is set from the first synthesis count of ``ndp_rank``, to
the allowed value (4, 8 or 16) whose partition count is nearest 26,000 cells.
The first synthesis ran at the planned 8 lanes and mapped the partition to
57,849 cells, of which 11,469 are flops and 4,785 buffers, with 17.8% SLVT
and 7,666 um2 of cell area. The flop count is close to the plan's 12,000, but
the logic is about 2.4 times the 19,000 cells planned, mostly in the
read-data FIFO's output select, the scheduler and the lanes (First synthesis
record in runs/). Fewer lanes shrink both the lanes and the read-data FIFO,
and 16 lanes would grow both, so 4 is the allowed value nearest the estimate.
``REDUCE_LANES`` is 4 from commit 6963a1f on.

The synthesis of the next flow run, on commit 3f391dd, counts the 4-lane
partition at 43,008 cells, of which 8,584 are flops and 3,855 buffers, with
20.2% SLVT and 5,711 um2 of cell area. That is still 1.65 times the estimate
(derived), but below the specification's limit of 52,000 cells.

=========================== ===================== ==========================
Level                       Estimate              Synthesized
=========================== ===================== ==========================
``ndp_rank`` at 8 lanes     26,000 cells          57,849 cells, first flow
                                                  run
``ndp_rank`` at 4 lanes     26,000 cells          43,008 cells, next flow
                                                  run
``craton_ndp``              15,000 cells          16,460 cells, first flow
                                                  run
=========================== ===================== ==========================

The top's 16,460 cells include its 20 macros (16 memories and the four
ranks), 4,710 flops, 52 lockup latches and 15 clock gates. It was
synthesized with 13 chains per rank, so it will gain four lockup latches
when it is synthesized again with 14.

The table below compares the planned and the built lane count. Its rates
follow from the lane count alone, and the measured rates are under
Throughput.

============================== ====================== ======================
Item                           8 lanes (planned)      4 lanes (built)
============================== ====================== ======================
Slice interval                 4 core_clk cycles      8 core_clk cycles
Lane rate, one rank            250 per 1,000 cycles   125 per 1,000 cycles
Lane rate, engine              1,000 per 1,000 cycles 500 per 1,000 cycles
Goal, 88% of the lane rate     220 per 1,000 cycles   110 per 1,000 cycles
Accumulator loop               4 cycles               8 cycles
Read-data FIFO                 12 slices, 24 words    7 slices, 14 words
============================== ====================== ======================

Floorplan
---------

The top is a 2:1 rectangle routed to M7, 506.52 x 253.26 um as built. The
four partitions sit in one row along the south edge in rank order, rank 0
at the west, 6.5 um above the core's edge, with 10-um channels (12 um at
most). The strip below them holds the top's DFI port buffers. Each partition
is 1:1.6 (width to height), 86.832 x 138.78 um, routed to M6. Its DFI pins
are on its south edge right above the top's ``dfiN_`` pins, and its
``lk_``, ``fl_``, ``cfg_``, ``own_``, reset and test pins on its north edge,
with core_clk and dfi_clk at the middle of that edge.

Above each partition stands its column of the top. It holds the rank's SRAM
pair with their pin edges facing a logic channel between them (west one MY,
east one R0), and the rank's index and readout regfiles beside them near the
north edge, 16 um east of the pair with their pins facing that channel. The
channel carries the column's host data bits from the north pins to the
regfiles, with their input flops, result skid flops and hold buffers, and at
10 um its north end was too dense to route after the hold ECO. The host port pins run along the north edge, with bits
[64r+63:64r] of both data buses above rank column r, because each rank column
feeds only its own regfiles. The link fetchers and the readout sequencer sit
between columns 1 and 2. A 24-um strip west of rank 0 holds the test clock
muxes, the reset synchronizers and the AXI4-Lite registers (about 550 um2 of
cells), with the ``axil_``, reset and scan pins on the west edge. The
outline's spare width (103 um) lies east of rank 3, away from those pins.

Clock spine
~~~~~~~~~~~

The clock ports core_clk, cfg_clk, scan_clk and dfi_clk0 to dfi_clk3 stand
together on the west edge, level with the channel between the partition row
and the SRAMs (145.80 to 163.39 um above the south edge), each with its test
mux beside it. host_clk enters on the north edge beside the host control
pins, above its flops, with its mux at the port.

The spines run east along that channel on M6, which is horizontal, with
their taps on M7 up into the memory columns and on M5 down to the partition
pins. core_clk has a spine to all four partitions and each dfi_clkN one to
rank N alone. cfg_clk's flops all stand in the west strip and need none.
The tree stage places the repeaters by script, the first beside the mux
and the others at even steps of at most 125 um to the spine's last tap, so
that rank 3's pin, about 355 um from the mux, is three stages away. The
plan had the mux drive the first 62 um and repeaters every 100 um at
x = 65, 161 and 257 um; on the tree stage's estimate a BUFx24 drove 90 um
in about 42 ps and 118 um in about 54 ps, so a fourth stage cost more than
the longer wire (rank pins padded to 263.1 ps with 100-um stages and to
243.3 ps with 125-um stages, run record Clock spine, trials T2 and T3).

Each rank pin hangs on a tap buffer in the channel above it, padded to the
latest pin. Each memory column has two taps for its flops, one for each
half of the column, and the west strip and host_clk's flops a tap at their
mux. Every tap buffer stands in the channel, or at its mux, so that only its
input pin loads the spine. Below each tap the stage builds the tree from
the sinks up: the flops that no clock gate drives in leaves of at most 10
within 50 um behind a leaf buffer, each clock gate copied for every 12 of
its flops within 50 um (SLVT ICGx5), and the leaf buffers and gate copies
under level buffers of at most 8 within 120 um, level by level, until the
tap drives what is left. Every flop then stands a leaf buffer or a gate
copy below the last level. Each tap is padded so that its latest flop
stands at 340 ps, and the leaf balance brings every leaf within 20 ps of
the latest. The memory clock pins hang on taps of their own, beside the
flops' taps and on the same spine, two pins a buffer, padded to lead the
latest flop of their clock by 35 ps: hung on the flops' nets, their wires
made those flops later.

The spine is single-width M6 on the tracks between the grid's M6 straps
(0.672 um of every 4.32 um). Its nets alone get the clock layer range, M6
and M7, and the tree levels below the taps take the signal range. The global
router gives the clock range to every clock net that drives no flop, and in
the release, with M4 to M7, it put the trunk mostly on M4 (20.3 ohm/um
against 11.9 on M6). A double-width rule took 6 to 10 ps off each stage
there but did not converge in detailed routing (run record Clock windows
under the insertion caps).

Outline from area
~~~~~~~~~~~~~~~~~

The outline comes from area. Utilization is standard cells (taps in, fill and
decap out) plus macros, the partitions included at their full area, over the
core area. The floorplan stage takes the synthesized cell area with the flops
counted as scan flops, adds 12% for the clock tree and repair, and sizes the
core for 58% in a partition and 52% at the top inside a margin of 1.08 um
(partition) or 2.16 um (top). The partition's first outline below was computed
by the first flow run at 8 lanes, and the top's by a trial floorplan of the
first top netlist with those partitions. The estimate column is the plan's.

============================ ======================== =========================
Item                         Estimate                 First synthesis, 8 lanes
============================ ======================== =========================
Partition cells with scan    12,000 scan flops at     8,501.8 um2, 9,522 um2
flops, after tree and repair 0.36 um2 and 19,000      after tree and repair
                             other cells, 6,800 um2
Partition core at 58%        11,700 um2, 86 x 137 um  16,485 um2,
                                                      101.09 x 163.08 um
Partition die                not set                  103.25 x 165.24 um
Top macros                   8 x 1,404 + 4 x 281 +    13,296 um2 of memories
                             4 x 234 = 13,300 um2     and 4 x 17,061 um2 of
                                                      partitions, 81,538.5 um2
Top cells with scan flops,   about 3,000 um2          2,680.5 um2, 3,002 um2
after tree and repair                                 after tree and repair
Top core at 52%              121,300 um2, about       163,818 um2,
                             493 x 246 um             574.56 x 285.12 um
Top die                      about 496 x 248 um       578.88 x 289.44 um
Planned utilization          53% at the top           57.8% partition, 51.6%
                                                      top
============================ ======================== =========================

The memory share of the top macros is derived from the floorplan report's
macro area less four partition dies. The top's height must also hold the
stack of south strip (5 um), partition (165.24 um), channel (10 um) and the
84-um ``fakeram_256x128`` band with the host pins above it, 264 um against a
core height of 285 um. Along the south edge, four 103.25-um partitions with
three channels take 443 um of the 574.56-um core width, which leaves about
130 um for the west strip (both derived).

The 4-lane partition is smaller, so both outlines are computed again by the
next flow run. At RTL freeze the outline computed from the measured area at
58% and 52% becomes a goal on the die area in the limits.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 2ad070e. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
table gives the standard-cell area that ``scripts/layout_targets.tcl``
measured on each level's routed database (taps in, fill out) and the
outline that the plan's utilization gives for it, with the margins above.

============================ ======================== =========================
Item                         ``ndp_rank``             ``craton_ndp``
============================ ======================== =========================
Routed database              final of d99340e         route of b5df61a, before
                                                      its ECO sessions
Standard cells               6,578.9 um2              4,214.8 um2
Macros and partitions        none                     61,071.5 um2 (16 memories
                                                      and four partition dies)
Utilization as built         57.39% of 11,463.4 um2   52.45% of 124,478.2 um2
Die as built                 11,943.9 um2             127,734.8 um2
Outline at 58% and 52%       86.36 x 136.88 um,       505.42 x 254.87 um,
                             11,820.5 um2             128,816.3 um2
============================ ======================== =========================

Those outlines are goals on ``die_area_um2`` in each level's sign-off
configuration. Both floorplans round the sides that hold the area down to
the placement grid, so the utilization lands at or just above the plan's.
The repairs of the timing-set path after freeze (247db1c) grew the
partition's routed cell area from 6,578.9 to 6,761 um2. The partition's goal
follows that RTL: the same derivation gives 87.11 x 139.38 um, 12,141.0
um2, and the partition's floorplan, which sizes its core for 58% of the
grown area, builds a die of 12,051 um2. The later repair of the lost-state
count touches only the top, so the partition's cells and outline stay as
they are. The top's goal stays at the freeze value, and its floorplan
comes out at 128,281 um2.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The static IR limit is 3% per rail in all, 18.9 mV at 0.63 V. It is shared
as 1.0% (6.3 mV) inside a partition and 2.0% (12.6 mV) at the top. A
partition's drop is measured from its own power pins, which sit on the top's
grid, so the two drops add at every partition cell. The top takes the larger
share because it carries the current of all four partitions and of the 16
macros (30 mW estimated from 2.5, 1.5 and 1.0 mW per macro) across a die
about 580 um wide at the first outline, while a partition grid spans only
about 101 x 163 um with its own logic. The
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
             stays open.            core ends, lanes,    core side sends no
                                    flush). The dfi      set until the
                                    sides drop their     replay has
                                    lookahead and late   rewritten every
                                    read data.           timing field.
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
             no command. The        (lookahead, bank     timing copy        acknowledged at once
             rank's lookup and read table, read-data     returns to reset   with
             FIFOs closed on both   FIFO write side).    values and reloads ``host_ack_lost``
             sides.                 Read data discarded  from its core copy high, timer 0 and
                                    for 24 dfi_clk       before the rank    the postponed count
                                    cycles. Stream       takes a grant.     kept for the rank
                                    aborted on all four                     (Crossings), and
                                    ranks.                                  STATUS.LOST[r] is
                                                                            set. Other ranks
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
host precharges all banks and issues the returned count + 2 REFab before
anything else.

A dfi reset also returns the rank's dfi timing copy to its reset values. The
core copy is kept, and the core side sends it in every slot while it sees the
dfi side down. The rank takes no grant until it has loaded one of these sends
or 16 dfi_clk cycles have passed since its reset ended. A running core side
is loaded within 13 cycles (Rank scheduler, Configuration), so the limit only
acts when a core reset overlaps the dfi reset. The core copy then holds no
whole set until the replay has ended, and the rank takes grants with its
reset values and loads the replayed set at its next release. At power-up the
registers hold their reset values too, so nothing is lost. After a later
reset of both domains, software that has programmed other values grants the
rank only after the abort sequence has ended.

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
