Partition to GDS
================

This run took ``ndp_rank`` (RTL of commit 75fa434) with the flow of commit
d99340e from synthesis to GDS and the views for the top: ``make rank-final
rank-abstract`` at 4 threads, detailed routing and the ECO route at 8.
Timing is at SS with 5% OCV and the specification's uncertainty, hold at
FF and SS, from the stage reports under ``build/ndp_rank/reports``.
Placement, the tree and global route use estimated wires; the route, ECO
and final figures use the extracted layout.

.. image:: ndp_rank_routed.png
   :width: 300

The picture is the routed partition drawn from its GDS by
``flow/gds_image.py`` at 500 pixels (M2 to M6, one colour each).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk WNS, TNS
     - Hold WNS at FF, at SS
     - Cells, utilization
     - Note
   * - place
     - +32.4, 0
     - +10.2, +36.1
     - 40,462, 0.546
     - 357 input and 223 output port buffers
   * - cts
     - +6.9, 0
     - +8.7, +22.9
     - 42,659, 0.571
     - insertion 275 to 346 ps (core_clk), 285 to 356 ps (dfi_clk); late
       spread of the flops 27.5 and 33.0 ps; 994 hold buffers
   * - global route
     - -10.5, -212.0
     - +3.5, +19.6
     - 42,816, 0.573
     - 0 congested gcells; worst path ``core_rst_n`` into the table bases
   * - route
     - +5.2, 0
     - -1.8, +8.5
     - 42,816, 0.573
     - 0 violations; hold miss on ``dfi_rddata[227]`` into the read FIFO
   * - eco_func
     -
     -
     - 42,934
     - 0 port buffers missing, 75 hold buffers on functional hold within
       the 10 ps margin, read on the extracted route
   * - eco
     -
     - shift mode +6.8, +23.1
     - 42,954, 0.574
     - 20 hold buffers in shift mode, 276 nets changed, every signal wire
       routed again, 0 violations
   * - final
     - +3.2, 0
     - +4.0, +12.2
     - 42,954 without fill
     - dfi_clk +200.3 ps, set_max_delay paths +212.0 ps

The ECO sessions exist because the route moved some port paths by a few
ps past the global-route estimate (``dfi_rddata[227]``, -1.8 ps at FF) and
because no stage before them reads the shift mode, where the ``own_req``
synchronizer input has a zero minimum delay (-19.8 ps on the routed
database read in shift mode). A first ECO that counted a port as buffered
only when every load was a BUF cell added 325 buffers behind the hold
delay cells at the ports; it was stopped, and a port now counts as
buffered behind a BUF or HB cell.

Layout targets
--------------

``scripts/layout_targets.tcl`` on ``build/ndp_rank/final.odb``:

- standard-cell area 6,578.9 um2 on a core of 11,463.4 um2: utilization
  57.39% by the plan's definition, against 58%;
- die 11,943.9 um2; the outline that 58% gives is 86.36 x 136.88 um
  (11,820.5 um2);
- 1,305 hold buffers, 133.2 um2, 2.02% of the standard-cell area against
  the 8% budget;
- 5,202 SLVT cells of 42,954, 12.11% against 35%.

Run time
--------

Detailed routing took 66 minutes and the ECO session 74, both beside a
trial top at 4 and 8 threads on 15 cores (runs/top_trial.rst).
