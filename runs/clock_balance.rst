Clock balance and chain stitching in the partition
==================================================

The first clock tree of ``ndp_rank`` (Placement, clock tree and global route)
spread dfi_clk sinks over 103 ps against the specification's 80 ps, and
hold repair after it added 4,894 buffers. These runs take the RTL of commit
15af3a5 (the ``cfg_`` port now registered) with the flow of commit 01df33d
through placement, the tree and global route. Timing is at SS with 5% OCV
and the specification's uncertainty, hold at FF.

Cause
-----

The tree builder balances each clock gate's subtree apart from the free
flops. Before the fix the free dfi_clk flops (bank-table rows, scheduler
state) arrived at 288 to 331 ps and the gated read-data FIFO words at 335 to
356 ps. Scan chains also hopped between FIFO words behind different gates,
so every such hop was a hold path between two differently delayed leaves.

Fix
---

After the tree and before timing repair, ``flow/clock_balance.tcl`` delays
every leaf that arrives more than 20 ps before the latest flop of its clock,
with a BUFx4 in front of its flops or a smaller driver, measuring again after
each round (45 buffers and 388 smaller drivers). ``flow/scan_stitch.tcl``
now walks the flops behind one gate together, so hops into or out of a FIFO
word fell from 3,565 to 10. The global-route stage repairs hold once more,
because the first route missed it by 5.4 ps on a scan input.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (RTL 3b29fa7)
     - Tree
     - Global route
   * - core_clk WNS (ps)
     - +7.9 after the tree, -8.4 at global route
     - +21.6
     - +1.2
   * - dfi_clk WNS (ps)
     - +145.9
     - +266.4
     - +247.6
   * - Hold WNS at FF (ps)
     - +9.1
     - +6.7
     - +6.3
   * - core_clk insertion and spread (ps)
     - 272 to 344, 72.0
     - 283.5 to 360.3, 76.9
     -
   * - dfi_clk insertion and spread (ps)
     - 253 to 356, 103.1
     - 293.5 to 359.0, 65.4
     -
   * - Late-arrival spread, core_clk and dfi_clk (ps)
     - about 31 and 68
     - 31.4 and 24.6
     -
   * - Hold buffers
     - 4,894
     - 1,111
     - 1,277
   * - Utilization, cells
     - 0.569, 46,363
     - 0.540, 42,383
     - 0.541, 42,552

Global route left no congested gcell. The spread figures are the latency
report's, which include the derates; the late-only spread is the one to
compare with the plan's 30 ps inside a partition, and core_clk misses it by
1.4 ps. core_clk's margin is thin at global route (+1.2 ps, on core_rst_n
into the table bases), and the 76.9 ps spread is close to the 80 ps limit.

The top was placed again against the new rank views: every clock positive,
host_clk at +31.4 ps (was +116.2), not yet examined. A first try of the
top's tree balanced against the worst arrival at each clock pin, which at
the top includes data paths into clock gates, and was stopped. The rank's
views still come from its placed database with ideal clocks. Not run:
detailed route, sign-off, the macros' early clock window.
