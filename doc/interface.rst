Interface
=========

Craton-NDP is seen from outside through five interfaces: the host port on
host_clk, one DFI slice per rank on dfi_clk0 to dfi_clk3, the AXI4-Lite
register port on cfg_clk, the clock and reset inputs, and the scan port. Every
output is driven by a register (a lockup latch for ``scan_out`` bits 0 to 55),
every input is sampled on the rising edge of its clock, and no input reaches
an output without a register between them. Signals ending in ``_n`` are
active low. All other control signals are active high.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - 800 MHz engine clock
   * - ``cfg_clk``
     - in
     - 1
     - 400 MHz, core_clk divided by 2 in the clock unit. Its rising edges
       coincide with every other rising edge of core_clk.
   * - ``host_clk``
     - in
     - 1
     - 1,100 MHz host-side clock, asynchronous to all others
   * - ``dfi_clk0`` to ``dfi_clk3``
     - in
     - 1 each
     - 550 MHz DFI clock of rank 0 to 3, asynchronous to each other and to
       all others
   * - ``scan_clk``
     - in
     - 1
     - 100 MHz tester clock, used only while ``test_mode`` is high
   * - ``core_rst_n``, ``cfg_rst_n``, ``host_rst_n``, ``dfi_rst_n0`` to ``dfi_rst_n3``
     - in
     - 1 each
     - Reset of the core, cfg, host and dfi_clk0 to dfi_clk3 domains.
       Asserted asynchronously, released through a synchronizer clocked by
       its domain's clock. Held inactive inside the engine while
       ``test_mode`` is high.

Host port
---------

All host port signals are sampled and driven on the rising edge of host_clk.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``host_idx_valid``
     - in
     - 1
     - Index word offered
   * - ``host_idx_ready``
     - out
     - 1
     - Index queue can take a word. A word moves when valid and ready are
       both high.
   * - ``host_idx_data``
     - in
     - 256
     - Eight lookups, lookup k in bits [32k+31:32k], lookup 0 first
   * - ``host_res_valid``
     - out
     - 1
     - A result beat is offered. Once high, it and the beat hold until the
       host takes the beat, except that an abort withdraws it.
   * - ``host_res_ready``
     - in
     - 1
     - Host takes the beat when valid and ready are both high
   * - ``host_res_data``
     - out
     - 256
     - Result beat, layout below
   * - ``host_res_last``
     - out
     - 1
     - High on beat 15, the last beat of a bag
   * - ``host_grant_valid``
     - in
     - 1
     - One-cycle pulse that grants rank ``host_grant_rank`` to the engine
   * - ``host_grant_rank``
     - in
     - 2
     - Rank of the grant
   * - ``host_grant_timer``
     - in
     - 12
     - dfi_clk cycles until the rank's next refresh falls due
   * - ``host_grant_postponed``
     - in
     - 4
     - Refreshes already postponed on the rank
   * - ``host_release_valid``
     - in
     - 1
     - One-cycle pulse that asks for rank ``host_release_rank`` back
   * - ``host_release_rank``
     - in
     - 2
     - Rank of the release request
   * - ``host_ack_valid``
     - out
     - 1
     - High for one cycle for each acknowledge: rank ``host_ack_rank`` is
       handed back. Acknowledges of several ranks come in consecutive
       cycles.
   * - ``host_ack_rank``
     - out
     - 2
     - Rank of the acknowledge
   * - ``host_ack_timer``
     - out
     - 12
     - dfi_clk cycles until the rank's next refresh falls due, counted
       from the host_clk cycle after the acknowledge, already shortened by
       the crossing time
   * - ``host_ack_postponed``
     - out
     - 4
     - Refreshes postponed at hand-back
   * - ``host_ack_lost``
     - out
     - 1
     - The rank's refresh state was lost by a dfi reset. The timer reads 0
       and the count reads the rank's lost-state count (REF_LIMIT row).

Lookup format
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - ``last``
     - Closes the bag after this lookup
   * - 30:28
     - ``table``
     - Selects one of eight table bases
   * - 27
     - ``valid``
     - Low marks an unused slot. Such a lookup is dropped at the rank's
       ingress, and its ``last`` and ``table`` bits are ignored.
   * - 26:0
     - ``row``
     - Row index in 64-byte slices from the table base

The burst address of a lookup on a rank is ``(TABLE_BASE[table] + row) mod
2**27``. It maps onto the rank's DRAM as follows, with the bank group lowest
so that consecutive rows fall in different bank groups.

.. list-table::
   :header-rows: 1

   * - Burst address bits
     - DRAM field
   * - 2:0
     - Bank group BG[2:0]
   * - 4:3
     - Bank BA[1:0]
   * - 10:5
     - Column C[9:4] (C[3:0] are zero for BL16)
   * - 26:11
     - Row R[15:0]

Result layout
~~~~~~~~~~~~~

A bag's result is 128 FP32 sums, element ``32r+e`` being element ``e`` of the
slice on rank ``r``. It leaves as 16 beats. Beat k carries, for each rank r,
elements ``32r+2k`` in bits [64r+31:64r] and ``32r+2k+1`` in bits
[64r+63:64r+32]. Bags leave in the order in which their ``last`` lookups were
written.

DFI slices
----------

Each rank r has its own slice with prefix ``dfiN_`` (N = r), timed on
dfi_clkN. The ratio is 1:4, so each dfi_clk cycle carries four DRAM clock
cycles (phases 0 to 3, tCK = dfi_clk period / 4, phase 0 earliest). The
rank is one 32-bit DDR5 subchannel of x8 devices, 16 Gb, eight bank groups
of four banks, BL16.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``dfiN_cs_n``
     - out
     - 4
     - Chip select of phase p in bit p, low on the first cycle of a command
   * - ``dfiN_ca``
     - out
     - 56
     - Command/address of phase p in bits [14p+13:14p]
   * - ``dfiN_rddata_en``
     - out
     - 1
     - High for the two dfi_clk cycles that start ``RD_LATENCY`` cycles
       after the cycle that carried a read's first half
   * - ``dfiN_rddata``
     - in
     - 256
     - Read data, 16 BF16 elements, element j in bits [16j+15:16j]
   * - ``dfiN_rddata_valid``
     - in
     - 1
     - Read data present. A read returns two words on two consecutive
       cycles: elements 0 to 15, then 16 to 31. The PHY returns them at
       most 6 cycles after the matching ``dfiN_rddata_en`` cycles. Read data
       cannot be stalled. A word that arrives while no read is outstanding
       is ignored.

Commands
~~~~~~~~

Commands use the DDR5 encoding. A two-cycle command has ``cs_n`` low on its
first cycle and high on its second, which is the next phase (phase 0 of the
next dfi_clk cycle after phase 3). The engine issues only the commands
below. Within a command, bits not listed are driven high and CID0 to CID2
are zero. CID3 (CA13 of a two-cycle command's second cycle) is 0 in ACT and
1 in RD, and a device without a die stack ignores it. A phase that carries
no command half drives its idle pattern, which inverts the bits that ACT
fixes on phases 0 and 1 and that RD fixes on phases 2 and 3: 0x3803 on
phase 0, 0x3000 on phase 1, 0x3802 on phase 2 and 0x0103 on phase 3. The DRAM ignores CA while ``cs_n`` is high outside a
command's second cycle. In reset every ``cs_n`` bit is high and CA holds
the idle patterns.

.. list-table::
   :header-rows: 1

   * - Command
     - Cycles
     - First cycle CA[4:0]
     - Other fields
   * - ACT
     - 2
     - CA[1:0] = 00, CA[5:2] = R[3:0]
     - First: CA[7:6] = BA, CA[10:8] = BG, CA[13:11] = 000.
       Second: CA[11:0] = R[15:4], CA[13:12] = 00
   * - RD
     - 2
     - 11101 (CA0 first: H L H H H)
     - First: CA5 = 1 (BL16), CA[7:6] = BA, CA[10:8] = BG,
       CA[13:11] = 000. Second: CA[8:0] = C[10:2] with C10 = 0 (the
       device has no C10) and C[3:2] = 00, CA9 = 1, CA10 = 1 (no
       auto-precharge), CA[13:11] = 111
   * - PREpb
     - 1
     - 11011 (H H L H H)
     - CA[7:6] = BA, CA[10:8] = BG, CA[13:11] = 000
   * - PREab
     - 1
     - 01011 (H H L H L)
     - CA10 = 0, CA[13:11] = 000
   * - REFab
     - 1
     - 10011 (H H L L H)
     - CA10 = 0, CA[13:11] = 000

In this encoding RD and a write differ only in CA4, which is why every CA
and chip-select register of a slice is reset and updated on the same edge.

Command timing is held in whole dfi_clk cycles from the registers below,
counted between the dfi_clk cycles that carry the commands' first halves.
The engine starts ACT on phase 0, PREpb on phase 1, RD on phase 2, and
PREab and REFab on phase 3, so every chip select carries commands. Two
commands can therefore be up to 3 tCK closer than their cycle count (REFab
to ACT), and a programmed value must cover the DDR5 minimum plus that
offset. The reset values of TRP and TRFC include it. Refresh is all-bank,
issued only while every bank is closed and the rank is owned.

AXI4-Lite register port
-----------------------

The port is an AXI4-Lite slave on cfg_clk with 8-bit byte addresses and
32-bit data. ``axil_awprot`` and ``axil_arprot`` are not implemented.
Responses are OKAY (00) or SLVERR (10).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``axil_awvalid``, ``axil_awready``
     - in, out
     - 1
   * - ``axil_awaddr``
     - in
     - 8
   * - ``axil_wvalid``, ``axil_wready``
     - in, out
     - 1
   * - ``axil_wdata``
     - in
     - 32
   * - ``axil_wstrb``
     - in
     - 4
   * - ``axil_bvalid``, ``axil_bready``
     - out, in
     - 1
   * - ``axil_bresp``
     - out
     - 2
   * - ``axil_arvalid``, ``axil_arready``
     - in, out
     - 1
   * - ``axil_araddr``
     - in
     - 8
   * - ``axil_rvalid``, ``axil_rready``
     - out, in
     - 1
   * - ``axil_rdata``
     - out
     - 32
   * - ``axil_rresp``
     - out
     - 2

Registers
~~~~~~~~~

Timing values count dfi_clk cycles. Reset values fit DDR5-4400 at 16 Gb.
A write whose strobes are not all high, or to an unlisted address, returns
SLVERR and changes nothing. Reads of unlisted addresses return zero with
SLVERR. Bits outside the listed fields read as zero, and writes to them are
ignored with OKAY, except in RD_LATENCY and REF_LIMIT, whose range check
takes the whole 32-bit value. In the timing registers other than TREFI a
value of 0 acts as 1, and TCCD_S and TCCD_L below 2 act as 2, because a
read holds the data bus for two dfi_clk cycles. The registers are reset by
the cfg domain's reset unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Description
   * - 0x00
     - STATUS
     - 0
     - W1C
     - 1
     - ABORT: the stream was aborted. Held set while the abort lasts. While
       set, and until the abort sequence ends, ``host_idx_ready`` and
       ``host_res_valid`` stay low.
   * -
     -
     - 1
     - RO
     - 0 (core reset)
     - IDLE: the index queue, every rank's ingress, lookahead and lanes
       and the result path (result store, readout and readout FIFO) are
       empty, so IDLE stays low until the host has taken every result beat
   * -
     -
     - 2
     - RO
     - 0
     - REPLAY: the configuration replay into the ranks is running
   * -
     -
     - 7:4
     - RO
     - not reset
     - OWNED: rank r has been granted and not yet acknowledged, as the host
       port sees it, from the cycle after the grant is registered until the
       acknowledge, seen through a two-flop synchronizer on cfg_clk. A cfg
       reset does not change it. After a host reset it shows the ranks that
       the engine still owns (Host reset section of the Rank ownership
       document).
   * -
     -
     - 11:8
     - W1C
     - 0
     - LOST: rank r was handed back with its refresh state lost. Set by
       every lost-state acknowledge, also one followed at once by a host
       reset, and never by a reset. One that leaves the port while the cfg
       domain is in reset, or within 5 cfg_clk and then 4 host_clk cycles
       (16.1 ns) after that domain leaves reset, may or may not set it.
   * - 0x10 + 4t
     - TABLE_BASE0 to 7
     - 26:0
     - RW
     - 0
     - Table base of table t in 64-byte slices. A write while IDLE is low
       returns SLVERR and changes nothing.
   * - 0x30
     - TRCD
     - 5:0
     - RW
     - 9
     - ACT to RD, same bank
   * - 0x34
     - TRP
     - 5:0
     - RW
     - 10
     - PRE to ACT, same bank, and PREab to REFab
   * - 0x38
     - TRAS
     - 5:0
     - RW
     - 18
     - ACT to PRE, same bank
   * - 0x3C
     - TRC
     - 5:0
     - RW
     - 27
     - ACT to ACT, same bank
   * - 0x40
     - TRRD_S
     - 3:0
     - RW
     - 2
     - ACT to ACT, different bank group
   * - 0x44
     - TRRD_L
     - 3:0
     - RW
     - 3
     - ACT to ACT, same bank group
   * - 0x48
     - TFAW
     - 5:0
     - RW
     - 10
     - Window holding at most four ACTs
   * - 0x4C
     - TCCD_S
     - 3:0
     - RW
     - 2
     - RD to RD, different bank group
   * - 0x50
     - TCCD_L
     - 3:0
     - RW
     - 3
     - RD to RD, same bank group
   * - 0x54
     - TRTP
     - 3:0
     - RW
     - 5
     - RD to PRE, same bank
   * - 0x58
     - TRFC
     - 8:0
     - RW
     - 164
     - REFab to the next command
   * - 0x5C
     - TREFI
     - 11:0
     - RW
     - 2145
     - Average refresh interval
   * - 0x60
     - RD_LATENCY
     - 3:0
     - RW
     - 9
     - RD to ``dfiN_rddata_en``. Values 4 to 10 only; any other value
       returns SLVERR and changes nothing.
   * - 0x64
     - REF_LIMIT
     - 3:0
     - RW
     - 4
     - Postponed-refresh limit. Values 1 to 8 only; any other value returns
       SLVERR and changes nothing. A lost-state acknowledge of rank r never
       carries less than the REF_LIMIT under which rank r runs. It carries a
       larger new value if its ``host_ack_valid`` rises 4 cfg_clk cycles and
       then 7 host_clk cycles (16.4 ns) or more after the cfg_clk edge that
       raises the write's ``axil_bvalid``; an acknowledge raised earlier
       carries the old or the new value. After a cfg reset the same holds
       for a reset value larger than the old one, counted from 7 host_clk
       cycles after the eighth cfg_clk rising edge that follows the rise of
       ``cfg_rst_n`` (26.4 ns). A smaller value, written or from a cfg
       reset, is carried only once rank r has loaded it (Colliding
       requests).

Each rank keeps its own copy of the table bases and the timing set. A
timing write reaches a rank's scheduler only while that rank is not owned,
and one written while it is owned takes effect at its release.

Colliding requests
------------------

The table gives the outcome wherever two requests can meet on one address or
resource, or says that the order is free. What a reset of each domain alone
does, and the abort sequence that follows every reset, are given in the
Resets section of the Craton-NDP specification.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Index word against a full index queue
     - ``host_idx_ready`` is low while the queue holds 128 words as seen on
       host_clk. Ready is registered and assumes that a word moved whenever
       it was high, so with 127 words and no word moving it is also low in
       every other cycle. An entry freed by the ranks is seen after its
       pointer has crossed into host_clk. The word waits with
       ``host_idx_valid`` high and moves in the first cycle in which ready
       is high. No word is dropped or overwritten.
   * - Result read against an empty readout FIFO
     - ``host_res_valid`` stays low and ``host_res_ready`` moves nothing. The
       host may hold ready high or low in any order with valid.
   * - Index write or result read during an abort
     - Ready and valid stay low from the start of the abort until STATUS.ABORT
       is cleared and the abort sequence has ended, whichever is later. They
       fall a few host_clk cycles after the abort starts, once it has crossed
       from core_clk. A word accepted in those cycles is discarded with the
       queue, and a result beat that is offered then is withdrawn without a
       transfer. A transfer in the first cycle after a reset ends is refused.
   * - Flush write against readout read on one result SRAM
     - They never meet. Each SRAM takes flush writes on cycles of one parity
       and readout reads on the other, and the two SRAMs of a pair run in
       opposite phase. A flush that would overwrite a bag not yet read out
       waits with ``fl_ready`` low until the readout has read that bag.
   * - Grant and release of one rank crossing each other
     - A release that arrives after the grant but before the engine has taken
       the rank (``own_req`` still crossing, or tRP still running) is held
       until the rank is taken. The engine then closes it with PREab and
       returns exactly one acknowledge.
   * - Grant and release of one rank in the same host_clk cycle
     - The grant is taken and the release is ignored, because the rank was not
       granted when the release was sampled. The host releases it again later.
   * - Grant for a rank that is granted and not yet acknowledged (owned,
       being taken or being released)
     - Ignored. No acknowledge follows and the refresh state sent with it is
       not used. A grant that the port samples on the edge that raises the
       rank's ``host_ack_valid``, or later, is taken as a new grant.
   * - Release for a rank that has not been granted since its last
       acknowledge, or a second release of one grant
     - Ignored. No acknowledge follows.
   * - Release during a refresh
     - The acknowledge waits until tRFC has passed and the closing PREab has
       been issued. No acknowledge is given while tRFC runs.
   * - Acknowledges of several ranks in one host_clk cycle
     - Sent one per cycle in rank order, each within 12 host_clk cycles of its
       rank's closing PREab.
   * - Grant or release pulse near the end of a host reset
     - A pulse sampled while the host domain is in reset is ignored. A pulse
       from the sixth host_clk rising edge after ``host_rst_n`` rises is
       taken as usual, because the domain leaves reset at the fourth or fifth
       edge. The host rules still ask for 24 host_clk cycles, because a grant
       that waits out the ranks' hold-off is shortened.
   * - Grant of a rank whose dfi domain is in reset or has just left it
     - If the bridge still sees the rank in reset, the grant is acknowledged
       at once with ``host_ack_lost`` high. Otherwise the rank takes it after
       its hold-off and once its timing set is reloaded, at most 16 dfi_clk
       cycles after its reset ends, as in the Dfi reset section of the Rank
       ownership document.
   * - Grants or releases of different ranks in one cycle
     - Each rank's request is taken independently.
   * - Link fetchers of several ranks waiting for the index queue's read port
     - The port serves the ranks in a fixed rotation, one rank per core_clk
       cycle. A rank that has no request in its turn leaves the cycle
       unused, and a queue entry is freed once all four ranks have read it.
   * - Lookups of one rank to the same bank or row
     - Reads leave in index order. A lookup to the row that is open reuses
       it, and one to another row of the bank waits for the older lookups of
       that bank, then takes PREpb and ACT. A row named twice in a bag is
       read and added twice.
   * - Read data on a DFI slice with no read outstanding, or while the
       rank's stream is held by an abort or a dfi reset
     - Ignored. Words that return during an abort or in the 24 dfi_clk
       cycles after a dfi reset are dropped.
   * - Several AXI4-Lite writes
     - Address and data are taken independently, and a write is performed
       once both are held and the previous write response has been
       accepted. Writes land one at a time in that order.
   * - AXI4-Lite write while the configuration replay runs, or while the
       previous configuration write is still being sent to the ranks
     - The write waits, and its response follows once it has landed. A
       write that lands after the replay is sent to the ranks after it, so
       the ranks keep the written value.
   * - AXI4-Lite write and read of one register in one cfg_clk cycle
     - The read's AR handshake and the write's last AW or W handshake fall
       on one edge, with no earlier response waiting. The read returns the
       value before the write. For STATUS this means the read shows the W1C
       bits before they are cleared. Otherwise a read accepted before the
       write response may return either value, and one accepted after it
       returns the new value. A read waits one cycle while a configuration
       write is being sent to the ranks.
   * - An abort or a lost-state acknowledge in the cycle of a clearing write
       to STATUS
     - The set wins. ABORT stays set for as long as the abort lasts
       (``lk_abort`` high), and LOST[r] stays set.
   * - TABLE_BASE write while STATUS.IDLE is low
     - SLVERR, and no table base changes.
   * - TABLE_BASE write while STATUS.IDLE is high, against index writes
     - The order is free for index words accepted between the IDLE check and
       the write response, which may use either base. Software keeps the host
       index port quiet from before the write until its response. Lookups
       accepted after the response use the new base on every rank.
   * - Timing write (TRCD to REF_LIMIT) while a rank is owned
     - OKAY, and reads return the new value at once. The rank's scheduler
       keeps its old timing set until the release and loads the whole current
       set once the rank is no longer owned. Several writes while owned leave
       only their last values.
   * - Timing write while a rank is not owned
     - The rank's scheduler loads the whole set within about 30 ns (16
       dfi_clk cycles) of the write reaching the rank, and not before its
       last read has ended. A REF_LIMIT value leaves for the ranks only once
       the ownership bridge has it, 7 cfg_clk cycles after the edge that
       raises the write's ``axil_bvalid``, where other fields leave after 1.
       After a core reset the scheduler loads nothing until the replay has
       written every timing field again.
   * - REF_LIMIT write while a rank is owned
     - A rank runs under the REF_LIMIT of its dfi copy, which it loads only
       while it is not owned, so the bridge keeps a count for each rank. A
       larger value raises every rank's count after the delay given under
       REF_LIMIT. A smaller one lowers rank r's count only once rank r has
       been the host's for 128 host_clk cycles (116 ns) with its dfi domain
       out of reset, the engine not held (no abort under way and STATUS.ABORT
       clear) and no further change, which is time enough for the rank to
       load it (about 40 ns). Until then a lost-state acknowledge of rank r
       reports the larger earlier value. The same holds for the reset value
       after a cfg reset, which the ranks take only with the replay, and for
       a value written after a core reset, which they take only once the
       replay has rewritten every field. A dfi reset returns a rank's copy to
       the reset value 4, so from a dfi reset of rank r, once it is not owned,
       its count is at least 4 until it has loaded the programmed set again,
       and so is every count after power-up. The rank's own refresh limit
       changes at its release, as for every timing field.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``test_mode``
     - in
     - 1
     - Static. Selects scan_clk into every clock tree, holds resets inactive
       and opens every clock gate.
   * - ``scan_en``
     - in
     - 1
     - Static. Shift enable.
   * - ``scan_in``
     - in
     - 63
     - Chain inputs, west edge, on scan_clk in shift. Chain 14r+c is chain c
       of rank r (0 to 8 on dfi_clkr, 9 to 13 on core_clk), chains 56 and 57
       are on host_clk, 58 to 61 on core_clk and 62 on cfg_clk.
   * - ``scan_out``
     - out
     - 63
     - Chain outputs, west edge. Bits 0 to 55 leave through lockup latches
       that are open while their clock is low, so they change after the
       falling edge. Bits 56 to 62 change after the rising edge.

Rank partition boundary
-----------------------

``ndp_rank`` is hardened once and placed four times. Its ports are listed here
for chip integration and for the top's constraints.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``, ``dfi_clk``
     - in
     - 1
     -
     - Clocks, already muxed for test at the top
   * - ``core_rst_n``, ``dfi_rst_n``
     - in
     - 1
     - core, dfi
     - Synchronized resets from the top. They assert and release on their
       own clock's edge.
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - Test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 14
     - dfi, core
     - Chains 0 to 8 on dfi_clk, 9 to 13 on core_clk
   * - ``lk_valid``
     - in
     - 1
     - core
     - A lookup is sent. The top sends only while it holds a credit.
   * - ``lk_data``
     - in
     - 32
     - core
     - The lookup
   * - ``lk_credit``
     - out
     - 1
     - core
     - High for one cycle for each returned credit, in consecutive cycles
       when several return. The rank has four buffer entries, and the top
       starts with no credits after reset or abort.
   * - ``lk_abort``
     - in
     - 1
     - core
     - Level. While high the rank drops all queued lookups, partial sums and
       returning read data, and withholds credits.
   * - ``lk_idle``
     - out
     - 1
     - core
     - Level. High when the rank holds no lookup, read or sum, neither
       domain is in reset, and no returning read data is being dropped.
   * - ``fl_valid``
     - out
     - 1
     - core
     - A flush word is offered
   * - ``fl_ready``
     - in
     - 1
     - core
     - The top takes the word when valid and ready are both high
   * - ``fl_data``
     - out
     - 128
     - core
     - Word w of a bag, elements 4w to 4w+3, element 4w+i in bits
       [32i+31:32i]. Words leave in order 0 to 7.
   * - ``cfg_toggle``
     - in
     - 1
     - cfg
     - Changes once for each configuration write. The ``cfg_`` port is
       launched on cfg_clk at the top and timed on core_clk in the rank. A
       cfg reset returns the toggle, address and data to 0, which a rank
       takes as a write of 0 to table base 0 when the toggle was 1. The
       replay that follows rewrites it.
   * - ``cfg_addr``
     - in
     - 5
     - cfg
     - 0 to 7: table base. 8 to 21: timing field in register order, from
       TRCD (8) to REF_LIMIT (21). 22 to 31 are ignored.
   * - ``cfg_data``
     - in
     - 27
     - cfg
     - Value, right-aligned. Held from the toggle until the next write.
   * - ``own_req``
     - in
     - 1
     - host
     - Level. Rising grants the rank, falling asks for it back.
   * - ``own_grant_timer``, ``own_grant_postponed``
     - in
     - 12, 4
     - host
     - Refresh state of the grant, held from before ``own_req`` rises
   * - ``own_host_rst_n``
     - in
     - 1
     - host
     - Low while the host domain is in reset (the top's synchronized host
       reset, high in test mode)
   * - ``own_owned``
     - out
     - 1
     - dfi
     - Level. High from the cycle in which the rank takes a grant until it
       hands the rank back, through the tRP wait and the release.
   * - ``own_ack_timer``, ``own_ack_postponed``
     - out
     - 12, 4
     - dfi
     - Refresh state handed back, held from before ``own_owned`` falls
   * - ``dfi_cs_n``, ``dfi_ca``, ``dfi_rddata_en``, ``dfi_rddata``, ``dfi_rddata_valid``
     - as the top's ``dfiN_``
     -
     - dfi
     - The rank's DFI slice
