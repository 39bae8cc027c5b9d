Placement, clock tree and global route
======================================

These runs took both levels from the 4-lane RTL of commit 3b29fa7 with the
flow of commit e125377 through placement, and the partition on through its
clock tree and global route. All timing is at SS with scan flops, clock
gates, 5% OCV and the specification's uncertainty; placement is timed with
ideal clocks, the tree and global route with propagated clocks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - ndp_rank placed
     - ndp_rank tree
     - ndp_rank global route
     - craton_ndp placed
   * - core_clk WNS
     - +26.0
     - +7.9
     - -8.4 (TNS -42.3)
     - +172.4
   * - dfi_clk WNS (worst rank at the top)
     - +349.2
     - +145.9
     - +123.7
     - +329.4
   * - host_clk WNS
     -
     -
     -
     - +116.2
   * - Max-delay bounds WNS
     - +204.3
     - +198.4
     - +198.1
     - +365.8
   * - Hold WNS at FF
     - +10.2
     - +9.1
     - +4.8
     - +8.5
   * - Utilization
     - 0.513
     - 0.569
     - 0.569
     - 0.519
   * - Cells
     - 40,489
     - 46,363
     - 46,363
     - 19,282
   * - SLVT share
     - 14.6%
     - 12.7%
     - 12.7%
     - 8.0%

Global route left no congested gcell. The worst partition path at global
route runs from the ``cfg_`` inputs through the write decode into the table
bases::

   700.00 1031.60 v input external delay
    22.13 1053.72 v cfg_toggle (in)
    74.57 1128.29 ^ _34059_/Y (XNOR2x2_ASAP7_75t_R)
    ...
    49.06 1488.58 ^ _34439_/OA211x2_ASAP7_75t_R
     0.10 1488.68 ^ table_base[181]_reg/D (SDFHx1_ASAP7_75t_L)

The ``cfg_`` budget leaves the rank only what remains of the cycle after the
top's cfg_clk launch, so we now register the port before any decoding
(writes are at least two cfg_clk cycles apart, so the extra cycle costs
nothing). That change is in the RTL after these runs and has not been
placed yet.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion (ps)
     - Spread (ps)
     - Limit
   * - core_clk
     - 271.9 to 343.8
     - 72.0
     - 80 per domain, 30 planned inside a partition
   * - dfi_clk
     - 253.2 to 356.2
     - 103.1
     - 80 per domain

Insertion is well under the 590 ps cap, but the dfi_clk spread misses the
specification's 80 ps and both miss the plan's 30 ps. The tree builder puts
the clock gates of the read-data FIFO words on one tree and the ungated
flops on another, and leaves the ungated flops (the bank table rows, for
example) 60 to 100 ps early. Changing the cluster settings only moved the
spread between 60 and 103 ps. The fix is delay on the ungated leaves after
the tree, or our own trunk, and it stays open.

Hold repair after the tree added 4,785 buffers, about 7% of cell area
against the 8% budget. Most sit on the read-data FIFO's data flops, which
the zero minimum input delay on ``dfi_rddata`` exposes, and on scan shift
hops between differently gated FIFO words; stitching each chain within one
gated word would remove most of the second kind.

Not checked here: flat timing across the hierarchy, the top's clock tree,
and any figure after detailed routing. The rank's views for the top come
from its placed database with ideal clocks.
