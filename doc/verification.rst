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
     - dfi_clk cycles
     - Reset value
   * - tRCD, tRP
     - 16 ns
     - 36
     - 9
     - 9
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
     - 163
     - 163
   * - tREFI
     - 3.9 us
     - 8,580
     - 2,145
     - 2,145

tCK is 0.4545 ns and a dfi_clk cycle is 4 tCK. The values come from the DDR5
SDRAM standard (JESD79-5), speed-bin, core timing and refresh tables for
DDR5-4400 and 16-Gb x8 devices. A value in tCK is rounded up, and so is its
conversion to dfi_clk cycles, except tREFI, which is rounded down. The DDR5
set is the register reset values with tFAW at 8. The bench refuses to program
a set below these minimums. The conservative set of the reset runs is tRCD
11, tRP 10, tRAS 20, tRC 31, tRRD_S 3, tRRD_L 4, tFAW 12, tCCD_S 3, tCCD_L 4,
tRTP 6, tRFC 170, tREFI 2,000, RD_LATENCY 7 and REF_LIMIT 3.

The checks are these:

* ACT only to a closed bank, RD only to an open one, and REFab only with all
  banks closed.
* tRCD, tRP, tRAS, tRC, tRRD_S and tRRD_L, tFAW, tCCD_S and tCCD_L, tRTP
  before PREpb and PREab, tRP from the last precharge to REFab, and tRFC from
  REFab to any command.
* RD addresses in index order, against the burst addresses of the lookups
  taken on the host port.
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

While the host owns a rank, the model follows the host rules of the
Integration notes. It waits tRP after an acknowledge, closes every bank,
refreshes whenever its count is above zero, and grants again only with tRP and
its own tRFC passed. After a lost-state acknowledge it keeps the rank's true
state. A dfi reset of an owned rank must bring a lost-state acknowledge
within 40 ns with timer 0 and the count at REF_LIMIT.

Runs
----

Every run is one ``+test=NAME`` entry of ``tb/runs.txt``, and ``+period_ns``
is appended by sign-off. A run ends with ``BENCH PASS`` or
``BENCH FAIL: N errors``, and every error is printed at once as a line that
starts with ``BENCH FAIL``. A watchdog ends a run after 60 us of simulated
time (150 us for workload and ownership). After its traffic, each run drains
every bag, releases every rank and expects STATUS to show IDLE with no rank
owned and no abort.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Run
     - What it does
     - Covers
   * - workload
     - Four ranks granted with refresh timers a quarter of tREFI apart. Rows
       step through the 32 banks in order, so no bank is reused within 16
       lookups. Bags of 8 to 40 lookups, at most 512 lookups outstanding.
       After 1 us, reads are counted over 4 tREFI plus 0.4 us (16.0 us) and
       the run fails below 88% of the lane rate.
     - DR-1, DR-4, throughput goal
   * - random_rows
     - Uniform random burst addresses and mixed data, rate measured over
       6 us and reported, not held to a bound.
     - DR-4
   * - rowhit_maxlat
     - One open row per bank, RD_LATENCY 10, PHY latency 6, tREFI 4,095 and
       grant timers of 4,095, so no refresh falls in the run. Fails below
       98% of the lane rate over 3 us.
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
       (100 us), rank 2 granted at REF_LIMIT and released during the refresh
       that follows (twice), rank 3 granted at REF_LIMIT with tRP + 30
       cycles left on its timer, then one below the limit with 5 cycles
       left.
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
       TRCD write while owned that must wait for the release.
     - DR-5, DR-17
   * - cases
     - RD_LATENCY 4, PHY latencies 1, 3, 5 and 2, tREFI 700 with REF_LIMIT 1,
       table bases that wrap past 2\ :sup:`27`, same-bank conflicts and row
       hits, invalid slots inside words, a 300-lookup bag and mixed data.
       Then the bench cases of the Scheduler and Rank ownership documents:
       four releases on consecutive cycles, the same row four times back to
       back on closed banks, a release in the cycle after a grant, and an
       idle rank granted with 50 cycles on its timer that must refresh
       exactly twice in 1,100 cycles.
     - corner cases

Figures
~~~~~~~

The workload run prints ``FIGURE lookups_per_kcycle`` (reads per rank per
1,000 core_clk cycles, averaged over the four ranks) and ``FIGURE
reduce_lanes`` (from ``+lanes``, default 8, because the bench cannot read the
design's parameter). The steady-state window is printed as ``FIGURE
steady_start_ns`` and ``FIGURE steady_end_ns`` for the power run.
random_rows prints ``FIGURE random_lookups_per_kcycle`` and rowhit_maxlat
``FIGURE rowhit_lookups_per_kcycle``.

Running
-------

From the project root::

    verilator --binary --timing -j 4 -Wno-fatal --Mdir build/tb/obj \
        rtl/lib/*.sv models/*.sv rtl/rank/*.sv rtl/top/*.sv tb/*.sv \
        --top-module craton_ndp_tb
    build/tb/obj/Vcraton_ndp_tb +test=workload +period_ns=1.25

The kit cells behind ``ndp_clock_gate`` and ``ndp_lockup_latch`` need a
simulation model, which sign-off supplies. ``+trace_rank=N`` prints every
command of rank N with its cycle and the postponed count.

Status
------

On the first assembled RTL all twelve runs take about 13 s of wall time
together, the ownership run 5 s of that. Eleven runs pass and ownership
fails.

=============== ========================================================
Run             Result
=============== ========================================================
workload        pass, 243.5 lookups per 1,000 cycles (97% of the lane rate)
random_rows     pass, 154.9 lookups per 1,000 cycles (DR-4 estimated 212)
rowhit_maxlat   pass, 249.9 lookups per 1,000 cycles
ownership       fails, see below
all others      pass
=============== ========================================================

In reset_dfi2 and reset_dfi1 the lost-state acknowledge comes 5.4 ns after
the dfi reset. The grant sent in the first host_clk cycle after the reset
input rises comes back lost 6 ns later, which the Rank ownership document
allows, and the bench grants again 200 ns later.

In ownership, rank 3 is granted with 4 refreshes postponed (REF_LIMIT) and 39
dfi_clk cycles (tRP + 30) left on its timer. The rank issues an ACT 15
cycles after the grant, so tRAS holds off the PREab until cycle 33 and the
REFab until cycle 42, and the count passes the limit at cycle 39. A rank at
its limit should close its banks and refresh before anything else.

Open points
-----------

* These bench cases of the Rank ownership document are not run yet: a host
  reset of two cycles inside a grant crossing, a host reset during a release,
  a dfi reset of two cycles while ``own_req`` is high, and a dfi reset in
  the cycle a grant is taken. Each needs the bench to accept either of two
  outcomes and then learn which one happened from STATUS.OWNED.
* The Scheduler document's case with tCCD_S and tCCD_L at 1 is not run,
  because the bench refuses timing below the DDR5 minimums and cannot hold
  ``fl_ready`` low on one rank. Result backpressure in the backpressure run
  fills the read-data FIFO instead.
* The specification asks for the lost-state acknowledge "at once". The bench
  allows 40 ns from the dfi reset, and the design takes 5.4 ns.
* Refresh pulled in beyond the count of zero is not bounded. The shortened
  timers make the count drift below zero over many hand-overs, and the
  specification gives no lower limit.
* The column bit C10 (CA8 of the second half of RD) is not checked, because
  the device has no C10 and the Interface document gives no value.
* Timing is checked in whole dfi_clk cycles, as the Interface document
  states. A command on phase 3 followed by one on phase 0 a whole number of
  cycles later is up to 3 tCK closer than the cycle count says.
