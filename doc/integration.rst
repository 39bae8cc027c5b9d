Integration notes
=================

Craton-NDP is delivered as one hardened block, ``craton_ndp``, which contains
four placed copies of the hardened partition ``ndp_rank``. The chip connects
it to the host-side data path on the north edge, to the four DRAM PHY slices
on the south edge, and to the register bus, clocks, resets and test controls
on the west edge. Every port and register is described in the Interface
document.

Clocks
------

============ ========== ==================================================
Clock        Period     What the chip provides
============ ========== ==================================================
core_clk     1.250 ns   From the chip clock unit
cfg_clk      2.500 ns   core_clk divided by 2 in the same clock unit, rising
                        edges on every other core_clk rising edge. Paths
                        between the two are timed as synchronous.
host_clk     0.909 ns   From the host-side PHY, asynchronous
dfi_clk0-3   1.818 ns   One per PHY slice, asynchronous to each other
scan_clk     10 ns      From the tester, used only in shift
============ ========== ==================================================

The block's clock trees keep insertion at SS below 350 ps to top sinks and
590 ps to partition sinks, which is what the host-side path and the PHY
slices expect.

Resets and test controls
------------------------

Each of ``core_rst_n``, ``cfg_rst_n``, ``host_rst_n`` and ``dfi_rst_n0`` to
``dfi_rst_n3`` may be asserted asynchronously at any time and in any order.
Its clock must run while it is asserted, and it must stay low for at least
four cycles of that clock, so that the synchronizer's plain stages carry the
assertion to every flop. Every reset aborts the stream (the Resets section of
the specification lists what each domain's reset does).

``test_mode`` is held low and ``scan_en`` low in functional operation. In
shift, ``test_mode`` high selects scan_clk into every tree, holds the resets
inactive and opens the clock gates, and ``scan_en`` high shifts the 63
chains (14 in each rank partition and 7 at the top, numbered in the Scan and
test section of the Interface document).

Host memory controller
----------------------

The host memory controller and the engine share each DRAM rank, and the
controller must keep these rules. The reasons are given in the Host rules
section of the Rank ownership document.

* Grant a rank only after a PREab that follows tRAS, tRTP and tRFC, and send
  it no command from the grant on. The engine waits tRP after the grant
  before its first command.
* Send the rank's true refresh state with the grant, which is a timer of at
  most TREFI dfi_clk cycles to the next due refresh and a postponed count of
  at most REF_LIMIT. With the count at REF_LIMIT the timer must be at least
  TRP + 30.
* Keep TREFI at 64 or more.
* Release only a rank that it has granted, once per grant and at least one
  host_clk cycle after the grant. The engine ends every ownership with a PREab
  and acknowledges within 12 host_clk cycles (10.9 ns) of it. No acknowledge
  is given while tRFC runs.
* Wait tRP after an acknowledge before its own first command to the rank, and
  take over the refresh state handed back with it.
* After an acknowledge with ``host_ack_lost`` high, precharge all banks and
  issue REF_LIMIT + 1 REFab before anything else, then restart its timer at
  TREFI with a count of 0.
* After a host reset, read STATUS.OWNED. A granted rank that is shown owned
  is still the engine's and is released as usual, although an acknowledge may
  also arrive for it without a new release. A granted rank that is shown not
  owned has lost its refresh state and is treated as after a lost-state
  acknowledge.
* After any reset, wait for STATUS.REPLAY low, clear STATUS.ABORT and read it
  back as 0, then send again every bag whose 16 result beats had not all been
  read, starting at a bag boundary.
* Write a TABLE_BASE only while STATUS.IDLE is high and with the index port
  quiet until the write response. A write while IDLE is low returns SLVERR and
  changes nothing.

Port budgets
------------

The budgets are counted from the mean clock arrival at the port registers.
The chip may use the input budget after the launching edge, and must capture
outputs no sooner than the output budget before the next edge. The minimum
delay is 0 on every port.

================ =========== ============= ==============
Interface        Clock       Input budget  Output budget
================ =========== ============= ==============
``host_``        host_clk    360 ps        360 ps
``dfi0_``-``3_`` dfi_clkN    820 ps        820 ps
``axil_``        cfg_clk     1,250 ps      1,250 ps
``scan_``        scan_clk    2,500 ps      2,500 ps
================ =========== ============= ==============

Hand-off views
--------------

Chip integration receives the following views of ``craton_ndp``, built by
the Makefile's hand-off target once the block is routed. The same set is
built for ``ndp_rank``.

* GDS of the routed block
* LEF abstract
* Liberty timing model at the SS, TT and FF corners
* Gate-level netlist
* SPEF of the routed block
* SDC for the functional mode and the scan shift mode
