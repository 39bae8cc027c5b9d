Top trial on early partition views
==================================

These two runs took ``craton_ndp`` (RTL of commit 75fa434) from synthesis
through the clock tree and global route while the partition was still
being routed, to try the top's clock script and constraints before the
real views existed. The partition's views came from its global-route
database of the same RTL: an OpenROAD session outside the flow made the
same ``write_abstract_lef`` and ``write_timing_model`` calls as
``flow/abstract.tcl``, one corner a session, with the clock tree
propagated and placement estimates for the wires. Nothing from these runs
is kept; the figures below are their stage summaries. Timing is at SS with
5% OCV and the specification's uncertainty, hold at FF unless named.

What changed between the runs
-----------------------------

Run 1 used ``flow/craton_ndp/clock.tcl`` with the top's core_clk and
cfg_clk flops aimed at the 350 ps insertion cap. The tree alone brought
the latest core_clk flop to 595 ps, because the clock ports sit on the
west edge as the plan places them and the east columns lie about 500 um
away, so no root delay was added. The rank pins arrived at 446 to 448 ps
and the views put the ranks' flops at 703 ps, 108 ps after the top's
latest core_clk flop and 380 ps after the top's cfg_clk flops (324 ps),
against the 100 ps skew limit between those sinks. Run 2 aims every tree
that meets the ranks at the ranks' flops: core_clk and cfg_clk then came
to 702 and 709 ps, within 10 ps of the ranks' 702 ps.

Both runs also missed setup from the lockup latches to ``scan_out`` in
functional mode (161 ps in run 1, 82 ps in run 2 with the outside share
taken away). A partition chain leaves through a lockup latch that passes
its data on the falling edge, so half a cycle has to carry the signal
from rank 3 to the west edge. The functional SDC now times those 56 ports
against the falling edge with the nominal 250 ps outside
(doc/constraints.rst, Top budgets); read on run 2's global-route
database, the worst of them, ``scan_out[55]``, then had +419.7 ps.

.. list-table::
   :header-rows: 1

   * - Figure (ps unless noted)
     - Run 1, tree
     - Run 1, global route
     - Run 2, tree
     - Run 2, global route
   * - core_clk WNS
     - -63.9
     - -161.4
     - +8.6
     - -81.7
   * - cfg_clk WNS
     - +11.9
     - -38.8
     - +229.1
     - +169.6
   * - host_clk WNS
     - -28.7
     - -44.7
     - -6.5
     - -16.1
   * - Hold WNS at FF, at SS
     - -0.3, +13.4
     - -27.1, -65.1
     - +3.7, +12.6
     - -6.9, -3.1
   * - core_clk insertion, late spread of the flops
     - 494 to 626, 59.7
     -
     - 587 to 830, 58.3
     -
   * - cfg_clk insertion, late spread
     - 251 to 323, 29.0
     -
     - 611 to 726, 25.8
     -
   * - host_clk insertion, late spread
     - 362 to 531, 62.5
     -
     - 335 to 503, 60.0
     -
   * - Hold buffers after the tree
     - 4,046
     -
     - 3,987
     -
   * - Cells, utilization, SLVT share
     - 25,196, 0.524, 5.3%
     - 25,581, 0.524, 5.2%
     - 24,931, 0.524, 5.3%
     - 25,210, 0.524, 5.2%
   * - Congested gcells
     -
     - 0
     -
     - 0

Insertion here runs from the clock port to each register's clock pin, at
SS with the late derate; its range includes the macros' and gates' clock
pins, so the late spread of the flops is the figure for the 80 ps limit.

What stays open from these runs
-------------------------------

- The 350 ps insertion cap at the top's sinks: the west-edge clock entry
  leaves the east columns' flops near 600 ps before any delay.
- host_clk: ``host_res_ready`` into the result-read clock gate missed by
  16 ps at global route. The gate sits near the root of its tree, 300 ps
  ahead of the registers from which the port budget counts.
- The partition views and the top's hold figures change with the routed
  partition; the real run starts from those views.
