Top's first whole sign-off run
==============================

The top's final database of the run of f7016fa (RTL 2ad070e, partition
views and GDS of d99340e; record: Top clock trees balanced for shift mode)
was judged whole by ``signoff run signoff/craton_ndp.toml -j 8``, in both
modes, in 8,434 s. It is the first whole run of the top, and it was run on
a database that the flow's own extraction had already shown to miss timing.

Verdict and what it showed
--------------------------

The run said SIGNOFF FAIL. Seventeen checks failed only because their
pending rows, written before any whole run, named nothing that failed:
gatesim, equiv, rtl, placement, macros, grid, routing, antenna, power, ir,
drc, lvs, corners, parasitics, sdc, constrained and exceptions. Every other
item of those checks passed:

- drc: the kit's deck found 0 violations in the top's GDS (258 rules; the
  deck ran on 266 of the die's 1,326 windows, and 91,662 markers lie in 16
  rules that stock blocks break too, which signoff does not judge); the GDS
  holds every wire, via, pin and cell of the database.
- lvs: 0 opens on 30,564 nets, 0 shorts, every port labelled on its pin
  (the kit has no LVS deck: metal and vias were traced to the cells' pins,
  the partitions and memories taken as their LEF pins).
- ir: 1.16% (8.09 mV) on VDD and 1.08% on VSS against 2%, worst at
  ``g_column[2].u_result_regfile``; static, fed over the 58 pin shapes of
  each rail on M7.
- power: 137.5 mW at TT on the workload, 130.2 mW of it in the memories by
  their Liberty and the specification's per-macro figures.
- equiv: 564 outputs, 4,710 registers, their clocks and resets, and 3,732
  macro inputs proved equal to the synthesized netlist (scan_en and
  test_mode at 0).
- gatesim: the twelve tests pass on the synthesized and the final netlist
  from three random starts and from all ones.
- routing 0 violations, opens and shorts; placement legal, taps within
  12.42 um; parasitics on every loaded net at SS, TT and FF.

Checks that failed on the design or on its configuration:

- structure: seven constant outputs not listed (``axil_rdata[31:27]`` and
  bit 0 of ``axil_bresp`` and ``axil_rresp``).
- crossings: 68 crossings into the ranks with no entry (``own_req``,
  ``own_grant_timer``, ``own_grant_postponed``), the synchronized host
  reset reaching the ranks' ``own_host_rst_n`` pins, which are no
  flip-flops, and the two regfile entries matching nothing, since the
  check does not see into a macro.
- slack: setup/func/SS -148.0 ps (``u_rank1/own_ack_timer[2]`` into
  ``host_ack_timer[2]_reg`` under the 909 ps maximum delay; 195 of 12,634
  endpoints, 12.96 ns in all); setup at TT +37.0 ps and at FF +135.2 ps;
  hold/func -3.4 ps at SS (a scan input of ``host_res_data``), -2.6 ps at
  TT, -29.4 ps at FF (``g_column[0].u_even_bank.enable_q_reg`` into its
  SRAM's ``ce_in``, 30 endpoints); hold/shift -17.8 ps at SS (the first
  stage of an index-read pointer synchronizer), -29.4 ps at FF. Shift
  setup +1,503.4 ps.
- clocks: clock-pin slew at TT 181.4 ps against 60 ps on 311 of 4,766
  clock pins, worst at the lockup latches of the dfi_clk3 chains, then at
  leaves whose drivers the leaf balancing weakened to BUFx5 and BUFx4; port
  skew at SS 69.0 ps against 62.5 ps (core_clk, the lockup latches) and
  54.7 ps against 45.5 ps (host_clk, the result data registers).
- electrical: Liberty's 320 ps slew exceeded on 50 pins at SS (worst
  399.4 ps at ``place3371/Y``, which also drives 93.5 fF against 92.2 fF),
  and 375.7 ps at ``clock_memory_88/A``, the input of a memory clock buffer.
- levels: the partition's run is OPEN; record: no row for the top yet.

After the run
-------------

The pending rows of the top were rewritten from these figures, and the
configuration was mended: the seven constant outputs are listed under
``[[allow]]`` with the register map as their reason; the crossings into the
ranks take scheme ``other``, since each rank synchronizes ``own_req`` and
``own_host_rst_n`` and qualifies the grant fields inside, where the
partition's own run verifies them; the regfile entries were removed with a
comment, since their words cross inside the macros. ``signoff run
--only structure,crossings`` on the same database then failed only on the
old pending rows. A second whole run (``-j 7 --record``, 5,660 s for the
longest check) on the same database with the configuration of f000095 said
SIGNOFF OPEN: 25 checks pass, structure and crossings among them, and
slack, clocks, electrical and levels fail only on their pending rows, with
the figures above. Its 21 figures are in ``runs/signoff.csv``.

Flat timing
-----------

``scripts/flat_timing.tcl`` read both netlists and SPEF files of the two
sign-off runs (top of this run, partition of its run on RTL 2ad070e), one
SPEF copy per rank, 198,669 cells. The func run at SS read the run's folder;
the other five read a copy of its layout and parasitics folders, made so
that the second whole run could start. Each took about 20 minutes.

- Functional setup: host_clk -146.8 ps at SS (as in sign-off), +37.5 ps at
  TT, +134.9 ps at FF; every other clock met (core_clk +70.0 ps at SS).
- Functional hold: host_clk -3.4 ps at SS, -2.6 ps at TT, -13.6 ps at FF;
  core_clk -29.4 ps at FF (the SRAM enables); the rest met.
- Shift-mode hold: -151.5 ps at SS, -126.8 ps at TT, -121.6 ps at FF, from
  ``u_rank1/dfi_down_reg`` into ``u_rank1/u_down_sync.stage[0]_reg``: the
  rank's dfi_clk pin took scan_clk at 264.4 ps through its test mux with no
  scan-side delay, its core_clk pin through three scan-side delay buffers,
  and the two flops stood 260 ps apart. The tree stage's scan-side delay
  takes the net that two or more test muxes share as the scan net, but the
  muxes' select net, from ``test_mode``, is shared as well. For the DFI and
  cfg_clk muxes the select input was recorded as the scan input, so 249
  of the 252 scan-side delay buffers went onto the select, where case
  analysis holds a constant, and the select of the host_clk mux got
  repeaters; this is why the tree stage's shift-mode measure of those
  trees never moved.
- Skew across the hierarchy 76.0 ps against 100 ps (met); each domain's
  skew at the top 37.4 ps (cfg_clk), 81.5 ps (host_clk), 99.3 ps (core_clk),
  91.7 to 130.2 ps (DFI) against 80 ps; the ranks' own 32.1 to 34.9 ps.
- Insertion: the top's sinks 598.2 to 765.3 ps against 350 ps, the ranks'
  sinks 613.3 to 691.7 ps from the top's ports against 590 ps.
- Memory clock lead on its writers -36.2 to 100.1 ps against 30 to 40 ps.

Cause of the top's setup miss
-----------------------------

An OpenROAD session on the ECO's first database (``eco_func.odb``) in shift
mode compared the two parasitics that the shift-mode session could use.
On placement estimates, which the flow's shift-mode session used, the worst
hold read -130.7 ps and the total -4,973.4 ps; on the routed extraction
(``route.spef``), -63.5 ps and -1,416.1 ps. At ``host_ack_timer[2]_reg``
the estimates read -74.3 ps and the extraction +16.4 ps: the estimate put
the host_clk flop's clock at 680.2 ps at FF against 608.2 ps. The session
so added 456 hold buffers where the extraction needed few, four of them in
series on the rank-to-host acknowledge path, which broke its 909 ps maximum
delay, and one behind ``host_res_ready``, which broke host_clk. The
shift-mode session now reads the routed extraction (``flow/eco.tcl``),
which reruns the partition's ECO and, through its views, the top.

Trial tree and the leaf ratchet
-------------------------------

A trial of the top's tree stage (uncommitted change to
``flow/craton_ndp/clock.tcl``) delayed each clock gate's clock pin after the
flop delay and moved each memory's clock buffer, after the leaves, to a
tree net without flops. It did not help: the gates' gated flops already
stood within 60 ps of the target, so the gates gained 54 ps at most;
host_clk's setup at the result-read gates read -38.2 ps after the tree
(-36.2 ps before), the hold buffers were 4,213 (4,256), the memories'
leads still ranged from -21.3 to 75.8 ps, and the change was dropped. An
instrumented run of the tree stage on the committed flow found the cause
of the late top flops: at the end of ``flow/craton_ndp/clock.tcl`` the
top's core_clk leaves already spread from 699.0 to 742.4 ps against their
695.5 ps target (31 leaves in the 700s, 119 in the 710s, 71 in the 720s,
one each at 732.7 and 742.4 ps), and the leaf delay after the port budgets
in ``flow/cts.tcl`` then brings every leaf up to the latest. Each leaf
balancing pass takes the latest leaf as its target and only delays the
others, so one late leaf sets the whole tree.

Trial tree with the scan net fixed
----------------------------------

A second trial of the tree stage on the same placed database and
partition views (``make top-cts``, 4 threads) took as scan net only a shared
net that leads back to the scan_clk port, and stopped the leaf drivers'
weakening at BUFx8. Every tree then reached its flops in shift mode within
14 ps of the latest (1,098.4 to 1,118.9 ps against 1,112.3 ps; before, the
DFI and cfg_clk trees stood at 975.6 to 1,010.2 ps and never moved).
host_clk setup after the tree read -22.6 ps (-36.2 ps on f7016fa), hold
-4.8 ps at SS and -9.4 ps at FF (-17.2 and -16.0), with 43 leaf delay
buffers (153) and 4,392 hold buffers (4,256). The change is commit
b11de76; the clock-pin slew at TT was not measured on the trial.

Partition on the new outline
----------------------------

The partition was run from synthesis to its views with the changes of
f000095 (``make rank-final rank-abstract``, 4 threads, routing and ECO at
8): die 85.968 x 137.16 um, 11,791.4 um2 against the 11,820.5 um2 goal;
core_clk setup +45.1 ps after the tree, +1.4 ps at global route, +11.3 ps
after detailed route with 0 violations, and +19.7 ps on the final
extraction; the functional ECO session added 28 hold buffers and the
shift-mode session, now on the routed extraction, 17; hold on the final
extraction +4.9 ps at SS and -4.3 ps at FF; utilization 58.6% after the
ECO. Its whole sign-off run (``-j 12``) passed 25 checks, slack (setup
+31.0 ps at SS) and electrical among them, and met the die-area goal; it
failed only on the two pending rows that it no longer needed and on
record, whose figures moved (setup +31.0 ps against -1.8 ps, power
10.34 mW against 9.99 mW). The top has not been run on it.
