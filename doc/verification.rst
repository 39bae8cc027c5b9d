Verification
============

The top-level testbench checks ``craton_ndp`` through its ports only. It
plays the host memory controller on the host port, software on the AXI4-Lite
port and a DDR5-4400 rank behind each of the four DFI slices. Every bag that
comes back is compared bit for bit with the reference model of the Reduce
arithmetic section of the specification, and every DFI command is decoded and
checked against DDR5 timing and the ownership rules. The bench was written
from the Interface document, the specification and the design review, not
from the RTL.

Structure
---------

The design stands once as ``dut`` in ``craton_ndp_tb``. The bench is plain
SystemVerilog for Verilator 5 (``--binary --timing``), with no DPI, no file
writes and no parameter override.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``tb/craton_ndp_bench_pkg.sv``
     - Error reporting, the FP32 adder and BF16 load of the reference model,
       the table data function and the per-rank queues of expected read
       addresses. Its name sorts first, so a glob of ``tb/*.sv`` compiles it
       before its users.
   * - ``tb/craton_ndp_tb.sv``
     - Clocks, resets, the design, the register mirror, the grant and release
       driver, the lookup generator and the twelve runs.
   * - ``tb/ndp_tb_stream.sv``
     - Host index driver, result reader and the bag scoreboard.
   * - ``tb/ndp_tb_axil.sv``
     - AXI4-Lite master with handshake and reset checks.
   * - ``tb/ndp_tb_dram.sv``
     - One DDR5 rank per DFI slice: command decode, bank table, timing
       checks, ``rddata_en`` check, read data, refresh accounting and the
       host's side of ownership.

Clocks are generated with the following periods. The dfi clocks differ
slightly in period as well as phase, so their relation to host_clk and
core_clk keeps moving through a run.

============ ===================================== =========================
Clock        Period                                First rising edge
============ ===================================== =========================
core_clk     ``+period_ns`` (1.25 ns by default)   half a period
cfg_clk      two core_clk periods                  on the first core_clk edge
host_clk     0.909 ns                              0.455 ns
dfi_clk0     1.818 ns                              1.120 ns
dfi_clk1     1.822 ns                              1.559 ns
dfi_clk2     1.810 ns                              1.990 ns
dfi_clk3     1.830 ns                              2.437 ns
scan_clk     10 ns                                 5 ns
============ ===================================== =========================

Processes that wait on a clock edge drive the design 50 ps after the edge.
Verilator can make the nonblocking writes of such a process visible to other
always blocks of the same edge, so without the offset a monitor could see a
handshake that the design did not.

Host port and scoreboard
~~~~~~~~~~~~~~~~~~~~~~~~

Lookups are packed eight to an index word and offered either back to back or
with random gaps. Once valid is raised it is held until the word is taken.
When a word is taken, each valid lookup is turned into its burst address with
the mirrored table base, and its 32 elements per rank are loaded or added into
the open bag's 128 sums in lookup order. The result reader checks each beat in
the host word layout and ``host_res_last`` on beat 15. Result ready can be
held high, toggled at random or held low.

Table data is a hash of the rank, the burst address and the element. By
default every element is a finite BF16 value between 2\ :sup:`-8` and 2\ :sup:`8`.
Some runs mix in signed zeros, subnormals, tiny normals (exponent 1 to 16) and
large values (exponent 239 to 254), so sums overflow, flush and turn into the
quiet NaN. Each run first checks the bench's FP32 adder against every vector
in ``tests/cases/fp32_add.hex``, and fails if the file is missing or holds
fewer than 100 vectors.

DRAM model
~~~~~~~~~~

Each model decodes the four phases of every dfi_clk cycle with the DDR5
encoding of the Interface document, including the second cycle of ACT and RD
and the bits that must be driven high. It keeps a 32-bank table and checks
every command against the timing set that was programmed when the rank was
granted, counted in dfi_clk cycles between the cycles of the commands' first
halves.

.. list-table::
   :header-rows: 1

   * - Parameter
     - DDR5-4400, 16 Gb
     - tCK
     - Bench minimum (dfi_clk cycles)
     - Reset value
   * - tRCD
     - 16 ns
     - 36
     - 9
     - 9
   * - tRP
     - 16 ns
     - 36
     - 10
     - 10
   * - tRAS
     - 32 ns
     - 71
     - 18
     - 18
   * - tRC
     - 48 ns
     - 106
     - 27
     - 27
   * - tRRD_S
     - 8 tCK
     - 8
     - 2
     - 2
   * - tRRD_L
     - 5 ns
     - 11
     - 3
     - 3
   * - tFAW (1 KB page)
     - 32 tCK
     - 32
     - 8
     - 10
   * - tCCD_S
     - 8 tCK
     - 8
     - 2
     - 2
   * - tCCD_L
     - 5 ns
     - 11
     - 3
     - 3
   * - tRTP
     - 7.5 ns
     - 17
     - 5
     - 5
   * - tRFC (all-bank)
     - 295 ns
     - 649
     - 164
     - 164
   * - tREFI
     - 3.9 us
     - 8,580
     - 2,145
     - 2,145

tCK is 0.4545 ns and a dfi_clk cycle is 4 tCK. The values come from the DDR5
SDRAM standard (JESD79-5), speed-bin, core timing and refresh tables for
DDR5-4400 and 16-Gb x8 devices. A value in tCK is rounded up, and so is its
conversion to dfi_clk cycles, except tREFI, which is rounded down. tRP and
tRFC get one cycle more, because a PREab or REFab on phase 3 can be followed
by an ACT on phase 0, which is 3 tCK closer than the cycle count. The bench
refuses to program a set below these minimums, with two exceptions in the
cases run (tCCD of 1 and tRTP of 1, below). The conservative set of the
reset runs is tRCD 11, tRP 10, tRAS 20, tRC 31, tRRD_S 3, tRRD_L 4, tFAW 12,
tCCD_S 3, tCCD_L 4, tRTP 6, tRFC 170, tREFI 2,000, RD_LATENCY 7 and
REF_LIMIT 3.

The checks are these:

* ACT starts on phase 0, PREpb on phase 1, RD on phase 2, PREab and REFab on
  phase 3, and a phase that carries no command half drives its idle pattern
  (checked from the ninth cycle after a dfi reset ends).
* ACT only to a closed bank, RD only to an open one, and REFab only with all
  banks closed.
* tRCD, tRP, tRAS, tRC, tRRD_S and tRRD_L, tFAW, tCCD_S and tCCD_L, tRTP
  before PREpb and PREab, tRP from the last precharge to REFab, and tRFC from
  REFab to any command. RDs are at least two cycles apart whatever tCCD is,
  because each holds the data bus for two cycles.
* RD addresses in index order, against the burst addresses of the lookups
  taken on the host port.
* An ACT or PREpb only for the oldest waiting lookup of its bank. The ACT
  opens the row that lookup needs, and the PREpb closes a row that it does
  not need. This is the Scheduler document's rule that only the oldest
  window entry of a bank may open or close it. The check looks at the first
  32 waiting lookups of the rank and is off while the stream is cut by a
  reset.
* Lost-state acknowledges only after a dfi reset of an owned rank, or for a
  grant sent within 100 ns of the end of such a reset, which the Rank
  ownership document allows.
* ``rddata_en`` high in exactly the two cycles that start RD_LATENCY cycles
  after each RD.
* Commands only while the engine owns the rank, the first one at least tRP
  after the grant, and none while ``dfiN_cs_n`` should be held high in a dfi
  reset (from the fifth dfi_clk edge of the reset on).

The model answers each pair of ``rddata_en`` cycles with two read words after
a PHY latency of 2 dfi_clk cycles (``+phy_latency=N``, 1 to 6). Read data for
reads whose ``rddata_en`` has already been seen keeps coming through a dfi
reset, as it would from a real PHY.

Refresh and ownership
~~~~~~~~~~~~~~~~~~~~~

Each model keeps the rank's refresh state as a timer in dfi_clk cycles and a
postponed count. A grant loads the state that the host sends, which becomes
the engine's obligation. Every cycle the timer counts down, and when it
reaches zero the count rises and the timer reloads tREFI. Each REFab lowers
the count. The run fails as soon as the count exceeds REF_LIMIT.

An acknowledge must follow a release request, come after a closing PREab
issued after the request, and reach the host port within 12 host_clk cycles
(10.9 ns) of that PREab. The state it hands back may only be earlier than the
rank's own. We compare the time left before the count would pass the limit,
timer + (REF_LIMIT - count) x tREFI, which must not be larger in the
acknowledge. For example, with tREFI 2,145 and REF_LIMIT 4, an acknowledge of
(timer 100, count 2) against a rank at (timer 90, count 2) fails, while
(timer 2,000, count 3) passes, because 2,000 + 2,145 is less than 90 +
2 x 2,145.

The model reads each port one edge after the design changes it, so the
latency is taken between the launching edges. It runs from the dfi_clk edge
that puts the closing PREab on the slice to the host_clk edge that raises
``host_ack_valid`` for the rank, and is divided by the host_clk period
(0.909 ns). Every release of every run is measured this way, and a run fails
on the first acknowledge later than 12 cycles. ``+release_ack_limit=N``
lowers the bound for a local run, which is how the check was seen to fail
(the ownership run with N = 4)::

    BENCH FAIL 585.851 ns ownership: rank 0: acknowledge 4.27 host_clk cycles after the closing PREab, limit 4
    BENCH FAIL 600.395 ns ownership: rank 1: acknowledge 4.35 host_clk cycles after the closing PREab, limit 4
    ...
    BENCH FAIL: 918 errors in ownership

A lost-state acknowledge has no closing PREab and is not counted. Its own
bound is given below.

While the host owns a rank, the model follows the host rules of the
Integration notes. It waits tRP after an acknowledge, closes every bank,
refreshes whenever its count is above zero, and grants again only with tRP and
its own tRFC passed. After a lost-state acknowledge it keeps the rank's true
state. A dfi reset of an owned rank must bring a lost-state acknowledge
within 40 ns with timer 0, unless a host reset overlaps it, because the
bridge sends nothing while the host domain is in reset.

The count of a lost-state acknowledge is checked rank by rank against the
REF_LIMIT row of the Interface document's register table and its Colliding
requests table. For each rank the bench keeps the REF_LIMIT values that the
rank's own copy may hold and the counts that the bridge may report, and an
acknowledge fails on any of these:

* A count below the REF_LIMIT under which the rank runs. At each grant the
  rank's model takes the largest value that the rank's copy may hold as the
  REF_LIMIT of its checked set, which also bounds its postponed refreshes.
* A count below the number of refreshes that the model had postponed when
  the dfi reset came.
* A count that the rule does not allow. The rule allows the current value,
  and also an earlier larger one, 4 after a dfi reset or any count from 4 to
  8 after power-up as long as the conditions for lowering have not all held
  for the rank. A larger value, and the reset value 4 when it is larger, is
  counted from the edge that the REF_LIMIT row gives (4 cfg_clk and then 7
  host_clk rising edges after the cfg_clk edge that raises ``axil_bvalid``,
  or 7 host_clk edges after the eighth cfg_clk edge that follows the rise of
  ``cfg_rst_n``), and from that edge every smaller count is replaced by it.
  An acknowledge raised before that edge may carry either. A dfi reset adds
  4 at once for a rank that is not owned, from its lost-state acknowledge
  for one that is, and from the hand-back for one that a host reset takes
  back with no acknowledge.

The bench cannot see the synchronized ``hold`` or the bridge's cycle count,
so it tracks the conditions for lowering conservatively. A rank counts as
busy from its grant pulse until its model has seen the acknowledge, and
while its ``dfi_rst_n`` is low. The engine counts as held from the fall of
any reset until a STATUS read that shows ABORT clear and that started at
least 30 ns after that fall. A rank's quiet time runs from the end of its
last busy or held cycle, or from the edge at which a changed value is due if
that comes later. The bridge lowers after 128 host_clk cycles (116.4 ns) of
quiet, so the bench accepts the smaller count from 90 ns of quiet on and
refuses the earlier larger ones from 150 ns on, and both pass in between.
The margins cover the synchronizers and the STATUS read, which returns a few
cfg_clk cycles after the write that clears ABORT.

The rank's copy is taken to hold the current value after 80 ns of quiet,
where a rank that is not owned needs about 40 ns to load it. A rank granted
before then is taken to run under the largest value that its copy may hold,
including a value due at the bridge up to 5 ns after the grant. The copy
keeps 4 after a dfi reset only if the core domain is in reset as well,
because otherwise the rank reloads the programmed set.

A bridge that lowers a count too early is therefore caught only when the
acknowledge comes before 90 ns of quiet or reports less than the rank runs
under, and one that lowers too late only when the acknowledge comes after
150 ns. The bench applies a write's value when the write response arrives,
so a lost-state acknowledge between ``axil_bvalid`` and the response is held
to the earlier counts alone. No run puts one there.

``+lost_count_margin=N`` raises the least count accepted by N for a local
run, which is how the check was seen to fail (the limit_after_cfg_reset case
alone, ``+test=cases +case=limit_after_cfg_reset``, with N = 1)::

    BENCH FAIL 20956.541 ns cases limit_after_cfg_reset: rank 0: lost-state acknowledge with count 8, below 9, as the rank may run under REF_LIMIT 8
    BENCH FAIL: 1 errors in cases

A host reset can end an ownership with no acknowledge, so after each one the
bench waits the 24 host_clk cycles of the host rules, lets the abort
sequence finish and reads STATUS. A rank that STATUS.OWNED shows as owned
must still be owned in the model. A rank that the model holds as owned and
STATUS shows as not owned is taken back by the host as lost state, and from
then on any command from the engine on that rank fails the run. A
lost-state acknowledge must have set STATUS.LOST, unless it left the port
between the fall of ``cfg_rst_n`` and the fourth host_clk edge after the
tenth cfg_clk edge after its rise, where the Interface document allows
either. Ranks that the case does not touch must show no change. A release
that a host reset may have cancelled gets 3 us from the end of the reset
instead of 2 us from the request.

Runs
----

Sign-off runs the twelve entries of the bench's plusargs in
``design.json`` and appends ``+period_ns``. ``tb/runs.txt`` holds the same
list for a local run. A run
ends with ``BENCH PASS`` or ``BENCH FAIL: N errors``. The first 20 errors of
a run, and of each named case of the cases run, are printed at once as lines
that start with ``BENCH FAIL``. A watchdog ends a run after 60 us of
simulated time (150 us for workload and ownership, 200 us for cases).
After its traffic, each run drains every bag, releases every rank and
expects STATUS to show IDLE with no rank owned and no abort.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - What it does
     - Covers
   * - workload
     - Lookups are queued first, then the four ranks are granted with
       REF_LIMIT - 1 refreshes postponed and timers a quarter of tREFI
       apart. Each rank reaches the limit at its first expiry and from then
       on must refresh once per tREFI. Lookups step through the 32 banks
       in order, each to a random row, so every lookup opens its own row
       and no bank is reused within 16 lookups. Bags of 8 to 40
       lookups, at most 512 lookups outstanding. After 1 us, reads and
       REFabs are counted over 4 tREFI plus 0.4 us (16.0 us). The run fails
       below 88% of the lane rate, or when a rank issued fewer REFabs than
       the whole tREFI in its window (4 for every rank).
     - DR-1, DR-4, throughput goal
   * - random_rows
     - Uniform random burst addresses and mixed data, granted as in
       workload, rate measured over 6 us and reported, not held to a bound.
     - DR-4
   * - rowhit_maxlat
     - One open row per bank, RD_LATENCY 10, PHY latency 6, tREFI 4,095 and
       grant timers of 4,095, so no refresh falls in the run. tCCD_L is 15,
       which the pattern never meets because same-group reads are eight
       lookups apart. Fails below 98% of the lane rate over 3 us, or when
       one rank stays below 99% of it.
     - DR-3
   * - reset_core
     - Conservative timing and random table bases, traffic with random gaps
       and ready, then core_rst_n alone for 40 ns. The next bag starts with
       a table-3 lookup, offered in the first cycle after the reset.
     - DR-7, DR-8, DR-15
   * - reset_cfg
     - As reset_core with cfg_rst_n. The first read after the reset, in its
       first cycle, must return the reset value of TRCD, and later bags use
       table bases 0.
     - DR-15
   * - reset_host
     - host_rst_n alone for 40 ns, a word offered in the first cycle after.
       Every rank must stay owned, then rank 1 is released and granted again.
     - DR-13, DR-15
   * - reset_dfi2
     - Rank 2 granted at REF_LIMIT, dfi_rst_n2 asserted with banks open and
       reads in flight, held 1 us. Lost-state acknowledge, host refresh,
       STATUS.LOST, and a grant in the first cycle after the reset.
     - DR-6, DR-7, DR-14, DR-18
   * - reset_dfi1
     - Conservative timing, dfi_rst_n1 with rank 1 owned, a table-3 lookup
       and a grant in the first cycle after. Timing checked with the
       conservative set throughout.
     - DR-8, DR-14, DR-18
   * - ownership
     - Ranks 0 and 1 granted and released every 200 ns for ``+own_us``
       (100 us in the run list, 20 us without the plusarg), rank 2 granted at REF_LIMIT and released during
       the refresh that follows (twice), rank 3 granted at REF_LIMIT with
       tRP + 30 cycles left on its timer, then one below the limit with 5
       cycles left.
     - DR-9, DR-16
   * - backpressure
     - PHY latency 6 on rank 2 and 1 on the others. 300 one-lookup bags back
       to back, 100 more with result ready held low for 2 us, then every rank
       released until the index queue pushes back for 300 cycles.
     - DR-2
   * - registers
     - Reset values, write and read back of every register, SLVERR for
       strobes, unlisted addresses, RD_LATENCY and REF_LIMIT out of range
       and TABLE_BASE while not IDLE, W1C of STATUS, a write and a read on
       one edge (the read returns the old value), the 13-lookup batch, and a
       TRCD write while owned that must wait for the release. STATUS is
       read back to back while a 12-lookup bag goes through, and IDLE must
       stay low until its last beat is taken, also while the beats wait with
       ``host_res_ready`` low.
     - DR-5, DR-17
   * - cases
     - Traffic and scheduler cases first, then the ownership cases, then the
       timing set, STATUS.LOST and refresh cases, as listed below. Every
       case ends with the abort sequence finished, STATUS read and the
       rank's owner agreed between the design and the model.
     - corner cases, Bench cases of the Scheduler and Rank ownership
       documents

The cases run works through these steps in order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - What it checks
   * - Mixed traffic
     - RD_LATENCY 4, PHY latencies 1, 3, 5 and 2, tREFI 700 with REF_LIMIT 1,
       table bases that wrap past 2\ :sup:`27`, same-bank conflicts and row
       hits, invalid slots inside words, a 300-lookup bag and mixed data.
   * - Scheduler cases
     - The same row four times back to back on closed banks, an idle rank
       granted with 50 cycles on its timer that must refresh exactly twice in
       1,100 cycles, and a stream in which lookups k and k + 7 share a bank
       with different rows, so every window holds same-bank pairs for the
       oldest-of-bank check.
   * - Releases
     - Four releases on consecutive cycles, and a release in the cycle after
       a grant, which must wait for the take.
   * - Host resets of an owned rank
     - Rank 3 owned, host resets of 2, 3, 5, 8, 11, 13, 16 and 30 cycles.
       The rank must stay owned. Rank 3 is used because its dfi_clk drifts
       against host_clk, so each reset meets it at another phase.
   * - Host reset inside a grant crossing
     - Rank 1 granted at REF_LIMIT 1 (so a rank that takes a grant refreshes
       at once), and a two-cycle host reset 0 to 12 host_clk cycles after the
       grant pulse. Either outcome of the Rank ownership document is
       accepted. Then every rank in turn is granted through two 10-cycle
       host resets, so it waits more than 16 cycles and its hand-back state
       is compared with the truth at the release.
   * - Host reset during a release
     - Rank 1 released and a host reset of 20 or 2 cycles 1, 4 or 7 cycles
       after the release pulse, then 0, 2 or 4 cycles after the closing
       PREab. Accepted outcomes are still owned, handed back without an
       acknowledge, or acknowledged when the hand-back was complete before
       the reset.
   * - Dfi reset in a grant
     - Rank 2 granted, and a dfi reset of two dfi_clk cycles 0 to 9 cycles
       after the grant, which spans ``own_req`` still crossing and the cycle
       of the take. The acknowledge must be lost-state, and the rank must
       not take the old request. Seven more with a 6-cycle host reset that
       starts two host_clk cycles ahead of the dfi reset.
   * - Dfi reset of a rank not owned
     - dfi_rst_n0 for 200 ns with rank 0 not owned, then a grant in the
       first host_clk cycle after. No acknowledge may come for the reset
       itself, and the grant is either taken or answered lost at once. A
       grant that is taken is followed by two bags, whose RD_LATENCY of 4
       against the reset value 9 shows whether the rank waited for its
       timing set.
   * - tCCD of 1
     - TCCD_S and TCCD_L written to 1 directly (below the DDR5 minimum, so
       the case checks the design's own floor) and RD_LATENCY 10.
       Bank-spread lookups on alternating bank groups with
       ``host_res_ready`` low until the index port pushes back for 200
       cycles, then raised. RDs must stay two cycles apart and every bag
       must be correct.
   * - Same bank group
     - TCCD_L 6 and row hits in one bank group, so reads back to back are
       held apart by tCCD_L alone.
   * - tRC above tRAS + tRP
     - TRC 40 with tRAS 18 and tRP 10, then REF_LIMIT written again so that
       TRC is not the last timing write. Row conflicts on 20 bags, in which
       only tRC holds back the second ACT to a bank.
   * - Two timing writes while owned (write_pair, write_pair_trcd)
     - Every rank granted and reading, then RD_LATENCY 10 followed by TRCD
       rewritten with its own value, and in the second case TRCD 23
       followed by TCCD_L 6. The ranks are drained, released, granted again
       1 us later and sent lookups, which must run on the whole set
       (``rddata_en`` 10 cycles after each RD, tRCD 23).
   * - Replay while owned (replay_owned)
     - RD_LATENCY 6 with every rank owned, then cfg_rst_n low for 8 cfg_clk
       cycles. After the abort sequence the ranks are released, granted
       again 1 us later and must run on the reset values, which the replay
       wrote while they were owned.
   * - Release with reads in flight (release_in_flight)
     - Row hits with RD_LATENCY 9, then RD_LATENCY 8 written while owned and
       every rank released with reads in flight. After a new grant the same
       with RD_LATENCY 10. Each read's ``rddata_en`` keeps the latency of the
       ownership it was issued in, and the next ownership uses the new one.
   * - Grant after a dfi reset (grant_after_dfi_reset)
     - tRCD 20, tRP 22, tRAS 40, tRC 60, tRRD_S 6, tRRD_L 8, tFAW 30, tCCD_S 4,
       tCCD_L 6 and tRTP 10 programmed, rank 0 not owned and dfi_rst_n0 low
       for 6 cycles. Rank 0 is granted 12 dfi_clk cycles (22 ns) after the
       reset rises. The bridge no longer sees the reset by then, so the
       grant must be taken, its first command must wait tRP 22, and lookups
       run on the whole set. Run twice, the second time after one more
       timing write.
   * - Grant during the replay (grant_in_replay)
     - The same set with RD_LATENCY 5, no rank owned, core_rst_n low for 6
       core_clk cycles, and ranks 0 to 3 granted 30, 60, 90 and 120 ns after
       it rises. STATUS is read throughout, and at least one grant must
       fall between the first and the last read with REPLAY set. After the
       abort the lookups must run on the programmed set, which the dfi
       copies keep in a core reset.
   * - Host reset after a lost acknowledge (host_reset_lost)
     - Rank 0 owned, dfi_rst_n0 low for 6 cycles, STATUS.LOST cleared and
       read back as 0, every rank released, then host_rst_n alone for 8
       cycles. No rank has been handed back since the clear, so STATUS.LOST
       must read 0. Run twice.
   * - Lost acknowledge at the start of a host reset (lost_near_host_reset)
     - Rank 2 owned, dfi_rst_n2 low for 6 cycles, and host_rst_n low for 8
       cycles from 3.0 to 5.5 ns later in steps of 0.125 ns, 21 times. Every
       lost-state acknowledge that reaches the port must have set
       STATUS.LOST, and at least one must reach it.
   * - Refresh at the least TREFI (refresh_progress)
     - tRCD 20, tRAS 55, tRTP 1 (written directly), tRP 39, tRC 63 (the
       field's largest value), tRFC 470 and REF_LIMIT 1, first with TREFI
       573 and then with 565, the least that the Rank ownership document
       allows (tRFC + max(tRC, max(tRAS, tRCD + 1) + tRTP + tRP)). Every rank
       granted and 33 lookups sent, which every rank must read within 35
       tREFI (36.5 and 36.0 us). The Rank scheduler document has at least
       one lookup read between two REFabs, so the bench allows one tREFI for
       each lookup and two more.
   * - REF_LIMIT and lost acknowledges (ref_limit_lost)
     - REF_LIMIT 3 raised to 8 while one rank is owned, and a dfi reset of
       that rank 5.5 to 4.0 ns before the new value is due, so that its
       lost-state acknowledge rises within a host_clk cycle or two of that
       time, once on each rank. Each rank is first left to the host for
       200 ns, so that its count has come down to 3. At least one
       acknowledge must rise at or after the due edge. Then 8 lowered to 3
       while rank 0 stays owned, so its acknowledge must carry 8. Rank 1 is
       granted as soon as the abort that follows has ended, before its
       count may come down, and must carry 8 as well, and rank 3 is granted
       200 ns later and must carry 3. Rank 2 is then granted after 200 ns
       with the host, a cfg reset follows with REF_LIMIT 3, and its
       acknowledge rises just after the reset value 4 is due and must carry
       4. Last, each rank in turn is left to the host for 300 ns under
       REF_LIMIT 4, so that its count is 4 and the bench refuses 8, and is
       then granted. REF_LIMIT is raised to 6 while it is owned, and a dfi
       reset 20 ns after the new value is due must give an acknowledge
       that carries exactly 6. REF_LIMIT goes back to 4 before the next
       rank.
   * - REF_LIMIT through a cfg reset (limit_after_cfg_reset)
     - Every timing field at its reset value except REF_LIMIT 8, the table
       bases written and every rank left to the host for 1.5 us, so that
       every rank has loaded 8. cfg_rst_n low for 8 cfg_clk cycles, and
       46 ns after it rises rank 0 is granted with timer 1,036 and nothing
       postponed, ranks 1 to 3 on the next host_clk edges. STATUS must then
       read 0xF7, which shows the grants inside the replay, so every rank
       keeps 8 until its release. After the abort the bases are written
       again and bank-spread lookups run on every rank. 18.5 us after the
       grant dfi_rst_n0 is low for 6 cycles. Rank 0 must have postponed more
       than 4 refreshes (5 with tREFI 2,145), and its acknowledge must carry
       8.
   * - REF_LIMIT written just before a grant (limit_write_at_grant)
     - TREFI 400 and REF_LIMIT 8, loaded by every rank, and bank-spread
       lookups waiting. TRCD rewritten with its own value, REF_LIMIT 3 written
       at once after it, and 10 ns after the write returns rank 0 is granted
       with timer 43 and nothing postponed, ranks 1 to 3 on the next
       edges. The ranks take the grants before 3 can reach them and run
       under 8. 4.1 us later dfi_rst_n0 is low for 6 cycles. Rank 0 must have
       postponed more than 3 refreshes, and its acknowledge must carry 8.
   * - Reads held by tCCD_L (same_group_rate)
     - TCCD_L 5 and tREFI 4,095, every rank granted with a timer of 4,095
       and nothing postponed, and row hits in bank group 0 only, with at
       most 128 lookups outstanding. From 0.6 us after the traffic starts,
       each rank must make at least 90% of the reads that the lanes or
       tCCD_L allow in 1.5 us, whichever is fewer. At 4 lanes that is the
       lanes' 150, and reads 7 cycles apart would give 118. TCCD_L 5 is
       chosen because its bit 1 is clear, unlike the 3 and 6 of the other
       runs.
   * - Release after a host reset (release_hold_off)
     - Each rank in turn granted with one refresh postponed, so that it
       refreshes at once, and released as soon as the REFab is seen, so
       that the release waits for tRFC. A host reset of 4 cycles starts 14
       ns before tRFC ends. The rank sees it while the release waits and
       drops the release, the bridge keeps ``own_req`` low through so short
       a reset, and the rank takes the release up again after its
       hold-off. The synchronized host reset rises on the fourth host_clk
       edge after ``host_rst_n`` at the earliest, and the rank sees it two
       dfi_clk edges later and then acts on no request for HOLD = 6
       cycles. The closing PREab may therefore reach the DFI model no
       earlier than the tenth dfi_clk edge after that host_clk edge, and
       the acknowledge must follow. A PREab more than 8 ns later fails too,
       because tRFC and not the hold-off would then have held it back.

Figures
~~~~~~~

Every run ends by printing ``FIGURE release_ack_host_cycles``, the longest
release acknowledge of the run over all four ranks in host_clk cycles, with
each rank's count of measured acknowledges. A run that measured none fails.
The workload run prints ``FIGURE lookups_per_kcycle`` (reads per rank per
1,000 core_clk cycles, averaged over the four ranks) and ``FIGURE
reduce_lanes`` (from ``+lanes``, default 4, because the bench cannot read the
design's parameter). The steady-state window is printed as ``FIGURE
steady_start_ns`` and ``FIGURE steady_end_ns`` for the power run, and each
rank's reads and REFabs in the window are noted. random_rows prints ``FIGURE
random_lookups_per_kcycle`` and rowhit_maxlat ``FIGURE
rowhit_lookups_per_kcycle``.

Running
-------

From the project root::

    verilator --binary --timing -j 4 -Wno-fatal --Mdir build/tb/obj \
        rtl/lib/*.sv models/*.sv rtl/rank/*.sv rtl/top/*.sv tb/*.sv \
        --top-module craton_ndp_tb
    build/tb/obj/Vcraton_ndp_tb +test=workload +period_ns=1.25

The kit cells behind ``ndp_clock_gate`` and ``ndp_lockup_latch`` need a
simulation model, which sign-off supplies. ``+trace_rank=N`` prints every
command of rank N with its cycle and the postponed count. ``+test=cases
+case=NAME`` runs one named case of the cases run (write_pair to
release_hold_off in the table above) after the bring-up, then drains and
releases as every run does. Each named case ends with a note of its error
count and simulated time.

Status
------

The figures below come from the sign-off bench run (``--only
design,bench``) on the RTL of commit 15af3a5, with this bench. All twelve
runs pass, and together they take 26.5 s of wall time on a machine shared
with other jobs (27.9 s for the bench before the tRC case, in the same
conditions), of which ownership takes 7.4 s and cases 5.6 s.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Run
     - Result
     - Wall time
   * - workload
     - 114.3 lookups per 1,000 cycles (91.4% of the lane rate of 125), 4 or
       5 REFabs per rank in the 16.0 us window
     - 1.26 s
   * - random_rows
     - 107.4 lookups per 1,000 cycles, reported only
     - 0.75 s
   * - rowhit_maxlat
     - 125.0 lookups per 1,000 cycles, 300 reads on every rank
     - 0.51 s
   * - ownership
     - 918 release acknowledges, the longest 5.00 host_clk cycles after
       its closing PREab
     - 7.36 s
   * - all others
     - pass, release acknowledges at most 4.29 to 4.98 host_clk cycles
     - 1.2 to 5.6 s

The table predates the timing set, STATUS.LOST and refresh cases of the
cases run. With them, run directly with Verilator on the RTL of commit
c02af53, all twelve runs pass and take 26.6 s of processor time together,
of which cases takes
7.3 s (122 us simulated, of which the two refresh_progress rounds take 2.4
and 11.5 us) and ownership 7.3 s. The same_group_rate and release_hold_off
cases and the bags after the grant in the case of a dfi reset of a rank not
owned add 8 us to the cases run (130 us). In the partition's sign-off
mutant run with this bench, which simulates the RTL as Yosys reads it on a
machine shared with layout runs, the twelve runs took 36.4 s of processor
time together, of which cases took 10.2 s and ownership 11.0 s. With the two
REF_LIMIT cases (limit_after_cfg_reset, limit_write_at_grant) the cases run
simulates 156 us. In the sign-off bench run on the RTL of 539ed20, on a
machine shared with layout runs, the twelve runs took 33.6 s of wall time,
of which cases took 13.0 s and ownership 9.4 s.

Sign-off keeps ``release_ack_host_cycles`` from the workload run only
(4.59). The longest over all runs is 5.00 cycles, against the
specification's 12. The Rank ownership document derives at most 7 cycles for
one rank and 10 behind three lower ranks. That count allows for a
metastable first stage and the crossing path, which a simulation without
delays never shows, so the bench's figure sits two cycles below it.

The workload figure used to be taken from ranks granted with no refresh
postponed. A busy rank refreshes only when its count reaches REF_LIMIT, so
each rank refreshed about once in the window instead of four times, and the
figure left out most of the refresh cost. The ranks are now granted one
refresh short of the limit while lookups are already waiting, because an
idle rank pays its postponed refreshes back at once. The run also counts
each rank's REFabs against its window.

.. list-table::
   :header-rows: 1

   * - Workload
     - Grant
     - REFabs per rank in the window
     - Lookups per 1,000 cycles
   * - Before
     - count 0, then traffic
     - about 1
     - 121.8 (97.4%)
   * - Now
     - traffic, then count REF_LIMIT - 1
     - 4 or 5
     - 114.3 (91.4%)

The ownership cases of the cases run reached these outcomes:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Host reset of 2 to 30 cycles, rank owned
     - Still owned every time
   * - Two-cycle host reset 0 to 12 cycles into a grant
     - Still owned every time
   * - Two 10-cycle host resets in a grant, each rank
     - Still owned, hand-back state checked at the release
   * - Host reset during a release
     - Still owned (reset 1 cycle after the release), handed back without
       an acknowledge (7 cycles after), acknowledged in the other four
   * - Two-cycle dfi reset 0 to 9 cycles into a grant
     - Lost-state acknowledge 4.6 to 5.4 ns after the reset every time
   * - The same with an overlapping host reset
     - Handed back without an acknowledge every time
   * - Dfi reset of a rank not owned, then a grant
     - Answered lost at once in the sign-off run and taken normally in a
       local run, both allowed

Mutants
~~~~~~~

The sign-off mutant runs of both levels were repeated with this bench
(``--only mutants -j 4``). A rank mutant is placed in all four ranks, and a
top mutant in one instance. The draw follows each expression's text, so a
mutant keeps its number until the RTL around it changes.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Level
     - All (bar 26 of 30)
     - Control (bar 14 of 20)
     - Wall time
     - Survivors
   * - ndp_rank
     - 27
     - 17
     - 8.5 to 9.7 min
     - 11, 13, 21, 95, 101, 107
   * - craton_ndp
     - 26 (25 in the top's whole sign-off run at 539ed20, before the
       ref_limit_lost step on a count of 4)
     - 17
     - 10.2 min at ``-j 12`` beside another sign-off run
     - 6, 12, 14, 27, 93, 97, 109 (and 8 before that step)

These mutants have cases or checks written for them. Each number is the
one of the draw in which the mutant survived. The bridge's count per rank
(539ed20) moved the top's draw: its survivors 12 and 14 are the earlier
draw's 11 and 13, and 8 is new.

* Rank 95 inverts the TRC match in the core-side timing copy, so a
  ``cfg_`` write to any field after TRC, or to a table base, sets tRC. With the DDR5 set, tRAS + tRP (28) already
  exceeds tRC (27), so a wrong tRC could not show. The tRC case of the cases
  run programs TRC 40, and the mutant then issues the second ACT to a bank
  28 cycles after the first.
* Top 92 makes rank 2 load bank group 4's tCCD_L counter in every cycle in
  which it is zero, so a read to that group waits for the next such cycle.
  It only delays reads, and the run average of rowhit_maxlat hid it (124.4
  against a bound of 122.5). Rank 2 alone read 294 of 300, so rowhit_maxlat
  now also holds each rank to 99% of the lane rate.
* Rank 16 sets bit 1 of TCCD_L in the held copy that the core side sends to
  the dfi side. The other runs program TCCD_L 3 or 6, which have that bit
  set already, and the mutant only spaces reads further apart. The
  same_group_rate case programs 5, which the mutant turns into 7, and each
  rank then reads 117 to 119 times where 135 are due.
* Rank 18 shortens the rank's hold-off after a host reset from 6 cycles to
  3. The release_hold_off case keeps a release waiting through a short host
  reset, and the mutant's closing PREab reaches the DFI model 3.6 ns before
  the hold-off allows on every rank.
* Top 8 inverts the compare with 4 in the raise of the bridge's count arm
  for 4 to 8, in rank 2. A count of exactly 4 then takes a larger REF_LIMIT
  only once the rank has settled, so an owned rank keeps 4. In the other
  steps of the ref_limit_lost case a rank holds 3 when a larger value comes,
  and the count of 4 left by the cfg reset is never raised. The last step
  raises 4 to 6 while each rank in turn is owned, and the mutant's rank 2
  then reports 4 where the rule gives 6.

No test was found for the others. Each is explained below from what the
ports can show.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Mutant
     - Change
     - Why no test catches it
   * - rank 11
     - Reset value of TRTP in the dfi timing copy 7 instead of 5
     - A rank runs on its reset set only after a dfi reset that overlaps a
       core reset, from a grant during the replay until its release. There
       the mutant moves a PREpb or PREab two cycles later than tRTP allows,
       which is still legal. The documents give tRTP only as the least
       distance from RD to PRE. The one upper bound on a precharge, the
       refresh delay of the Rank scheduler document, counts from
       ``refresh_urgent``, which the ports do not show, and the reset tREFI
       of 2,145 leaves refresh progress far from its limit.
   * - rank 13
     - Read-data FIFO word 10 captured on the falling edge of dfi_clk
     - The falling edge comes 0.909 ns after the launching edge, and the
       partition's input budget for ``dfi_rddata`` is 0.88 ns. Read data
       within the DFI timing is already stable at the falling edge, so both
       captures take the same word.
   * - rank 21, 101
     - Reset of ``faw_wait`` and ``pre_wait`` lost
     - Both counters keep running down through the reset. Every bank is
       closed by the reset and ``pre_wait`` is loaded again by the ACT that
       opens it. The first ACT after a dfi reset waits for the reset itself
       (at least 2 cycles), the hold-off and tRP, 18 cycles or more, which
       is longer than the bench's tFAW of 8 to 12. With a longer tFAW the mutant only delays that ACT, which is
       still legal.
   * - rank 95
     - ``reload_left`` steps by two, so after a dfi reset the rank stops
       waiting for its timing set after 8 cycles instead of 16
     - With the core side running, the set is captured within 13 cycles of
       the end of the reset, and the count matters only for a grant that
       reaches the rank between 8 cycles and that capture. The grant of
       grant_after_dfi_reset comes 12 cycles after the reset. In the case
       of a dfi reset of a rank not owned the grant comes at once, but the
       set is loaded before the rank can take it. With the core side in
       reset no set comes, and the rank runs on its reset values either
       way.
   * - rank 107
     - ``own_owned`` inverted in the first cycle of a dfi reset
     - The bridge sees the same synchronized reset on ``dfi_rst_n`` one
       dfi_clk cycle earlier, through a synchronizer of the same length. An
       owned rank is then already answered lost, and the bridge ignores
       ``own_owned`` of a rank that it sees in reset.
   * - top 6
     - Rank 0 waits only for its hold-off after a dfi reset, not for its
       timing set
     - This one is visible at the ports. A grant that reaches the rank by
       the end of its hold-off, 6 cycles after the reset, while the first
       send slot after the reset comes later than about 3 cycles, is taken
       on the reset values. The grant of grant_after_dfi_reset arrives too
       late for that. The case of a dfi reset of a rank not owned grants at
       once and sends lookups, but there the set is loaded before the rank
       can take the grant. A sweep of the reset length over one send period
       (10 core_clk cycles), with lookups after each grant, would reach it.
       The top's draw passes without it.
   * - top 12
     - An extra even-SRAM read in step 2 of the readout
     - It reads the address of step 0 again into the same output register,
       so the word is unchanged.
   * - top 14
     - Rank 3's busy flag without the drain term
     - Between the entry of a bag's last element group and the capture of
       its first final sum, only ``draining`` holds busy, for one cycle.
       ``lk_idle`` needs two quiet cycles in a row, so it never rises there.
   * - top 27
     - A lockup latch with its clock stuck at 0
     - Only a scan shift can show it, which the bench never does. The scan
       shift simulation covers the latches.
   * - top 93, 97
     - The abort controller sees the readout FIFO empty, and rank 0's link
       opens a few cycles early after a flush
     - The replay of the configuration after every abort lasts longer
       (about 110 ns) than the readout FIFO's discard and the flush
       handshake, and credits are returned only after it.
   * - top 109
     - Rank 3's flush head shifts whenever it is free, even while a bag is
       partly captured
     - Once the first final sum of a bag is captured, the other seven
       follow on consecutive loop advances, and the loop stops whenever the
       head is not free. A free head during a fill therefore always meets a
       capture, as the read words of a slice arrive back to back.

Coverage
~~~~~~~~

Sign-off coverage (``--only coverage -j 4``) with this bench reaches 99.2%
of lines and 98.0% of branches in the rank, and 99.3% and 98.5% at the top,
against the specification's 90%. What is left:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Not reached
     - Why
   * - ``ndp_flush.sv`` column wrap
     - At 4 lanes the flush buffer has one column, so it always wraps.
   * - ``ndp_ownership.sv`` saturation of ``waited`` and one arm of the
       release under a host reset
     - A request would have to wait 31 cycles, which takes host resets
       back to back.
   * - ``ndp_scheduler.sv`` RD_LATENCY 5, 6 and 8
     - The runs program 4, 7, 9 and 10.
   * - ``ndp_clock_mux.sv`` scan clock
     - Scan shift only.
   * - ``ndp_own_bridge.sv`` dfi reset seen while another rank's
       acknowledge is served
     - No run puts an acknowledge and a dfi reset of two ranks in one cycle.

Both levels run in CI as ``ci-rank-coverage`` and ``ci-top-coverage``.
Nearly all of each step is the compile of the instrumented model, which
runs on one core. The table gives two measurements of the two steps side by
side, on 15 cores shared with other jobs (load 11 to 18).

.. list-table::
   :header-rows: 1

   * - Beside them
     - Rank coverage
     - Top coverage
     - CPU per step
   * - Top mutants
     - 11.8 min
     - 12.3 min
     - 1.2 cores
   * - Rank and top mutants
     - 13.7 min
     - 13.6 min
     - 1.05 cores

Each step therefore has a group of its own beside the three existing
groups. That adds about 2.5 cores to the 12 of those groups, and both steps
end before the top group's bench and mutants (3.1 and 14.4 to 16.2 minutes),
so ``make ci`` should still take about as long as that group. Added to the
rank group, coverage would take it to about 22 minutes, and both steps in one
group to about 26. A whole ``make ci`` was not run with the new groups.

Open points
-----------

* The cases run releases all four ranks on consecutive cycles, but the
  bench does not record whether two hand-backs reached the bridge in one
  cycle. The 10-cycle bound for acknowledges queued behind lower ranks rests
  on the Rank ownership document's count.

* Only one outcome of each ownership case was reached. A two-cycle host
  reset inside a grant crossing always left the rank owned, and a dfi reset
  with an overlapping host reset always handed it back without an
  acknowledge. The other allowed outcomes are accepted but not exercised.
* The workload check bounds REFabs from below only. Rank 0 issued 5 in a
  window of 4 tREFI, and refresh pulled in beyond a count of zero is not
  bounded, because the specification gives no lower limit.
* The Scheduler document's tCCD case runs with ``host_res_ready`` low,
  which fills the read-data FIFO through the result path. The bench cannot
  hold ``fl_ready`` low on one rank.
* The specification asks for the lost-state acknowledge "at once". The bench
  allows 40 ns from the dfi reset, and the design takes 4.6 to 5.4 ns.
* The column bit C10 (CA8 of the second half of RD) is not checked, because
  the device has no C10 and the Interface document gives no value.
* Timing is checked in whole dfi_clk cycles, as the Interface document
  states, with each command kind held to its phase.
* A REF_LIMIT write is a crossing from cfg_clk into host_clk, and a
  simulation without delays never shows a metastable flop on it. The
  ref_limit_lost case checks only the time from which the Interface
  document says the new value is reported.
* The grant_in_replay case depends on the replay after a core reset lasting
  past the first grants (about 19 to 119 ns after the reset in the runs so
  far). It fails, rather than passing unchecked, when no grant falls in it.
* The lost_near_host_reset case finds the cycle in which the acknowledge
  and the start of the host reset meet by a sweep of the delay. The steps
  are a seventh of a host_clk period, but which delays hit it depends on the
  phase of dfi_clk2 at that point of the run.
* A dfi reset clears the scheduler's tFAW, tRC and precharge counters,
  while the DRAM's own windows run on. A rank released, reset while not
  owned and granted again issues its first ACT about 45 dfi_clk cycles
  after its last one, so a tFAW programmed above about 50 cycles could be
  broken there. This is reasoning on the RTL, not a simulated case; at
  DDR5-4400 values (tFAW 8 to 10, tRC 27) it cannot happen.
