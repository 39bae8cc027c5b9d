Top to detailed route
=====================

This run took ``craton_ndp`` (RTL of commit 75fa434) with the flow of
commit b5df61a and the views of the routed partition (run of d99340e) from
synthesis through detailed routing: ``make top-final`` at 4 threads,
detailed routing at 8. Timing is at SS with 5% OCV and the specification's
uncertainty, hold at FF and SS, from the stage summaries under
``build/craton_ndp/reports``; placement, the tree and global route use
estimated wires, the route the flow's own extraction.

The frozen RTL (2ad070e) differs from 75fa434 only in the two registers
that ``ndp_result_bank`` keeps for its collision assertion, which synthesis
drops; the netlist's generated names still differ, so ``make`` rebuilds the
top from synthesis.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk, cfg_clk, host_clk WNS
     - Hold WNS at FF, at SS
     - Cells, utilization
     - Note
   * - place
     - +287.1, +327.4, +87.8
     - +9.7, +35.2
     - 21,654, 0.520
     - 1,374 input and 620 output port buffers, one more input
       buffered by hand
   * - cts
     - +82.1, +67.1, +0.8
     - +1.8, +9.9
     - 25,422, 0.524
     - 1,998 hold buffers; late spread of the flops 58.0 ps (core_clk),
       24.9 (cfg_clk), 69.6 (host_clk), 16.7 to 50.0 (dfi_clk0 to 3)
   * - global route
     - +66.5, -23.1, -43.5
     - -11.6, -4.6
     - 25,823, 0.524
     - 0 congested gcells
   * - route
     - +80.9, +120.7, -8.8
     - -13.8, -5.4
     - 25,823, 0.524
     - 0 violations, 78 minutes at 8 threads

The tree's report (``cts_hard_pins.txt``) puts the four rank core_clk pins
at 439.4 to 440.9 ps, the ranks' flops at 685.2 ps by the views, and the
top's latest core_clk and cfg_clk flops at 694.5 and 683.8 ps after the
root delay. The memory clock pins lead the flops that write them by -18.0
to +43.4 ps against the plan's 30 to 40 ps.

The one setup miss after routing is ``host_res_ready`` into the
result-read clock gate: the gate sits near the root of host_clk's tree, so
its clock arrives about 300 ps before the registers from which the port's
360 ps budget counts.

The ECO
-------

The functional ECO session's setup repair (commit 38f8bbb) crashed
OpenROAD with signal 11 in the global router's dirty-net callback at its
first move on this database, with the full move list and with sizing
alone; hold repair alone ran clean in the same session (178 hold buffers
on 202 endpoints), so the setup repair was taken out again. A trial top on
early views (runs/top_trial.rst) found that the shift mode needs about
4,000 hold buffers at the top: there one scan_clk drives trees of about
460 ps (host_clk) to 700 ps (core_clk), and OpenSTA keeps the scan flops'
unconditional D hold arc with scan_en held at 1, so every functional path
between domains gets a hold check.

The ECO sessions without the setup repair then ran on this routed
database, started by hand with the Makefile's command lines: the frozen
RTL had changed the top's synthesized netlist text, so ``make`` would
have rebuilt the top from synthesis. The functional session added 178
hold buffers on 202 endpoints, the shift-mode session 3,615 on 1,065, and
every signal wire was routed again.

Result of the ECO (final stage, flow's own extraction, figures from
``build/craton_ndp/reports/summary.txt``): the top reached GDS with 0
routing violations, but the shift-mode hold buffers broke functional
timing. host_clk fell to -2,034.9 ps and the set_max_delay paths to
-826.5 ps, functional hold to -161.9 ps at FF, and shift-mode hold was
still -115.3 ps at FF after the session (core_clk +110.1 ps, cfg_clk
+107.7 ps). The shift session repairs hold without reading the functional
mode, so its buffers landed on functional paths. This database is not fit
for sign-off, and no whole run was made on it; the fix is to balance the
trees so that shift mode needs few hold buffers, and to repair shift-mode
hold before, not after, the functional session.

.. image:: craton_ndp_routed.png
   :width: 600

The picture is that GDS drawn by ``flow/gds_image.py`` at 800 pixels (M2
to M7).
