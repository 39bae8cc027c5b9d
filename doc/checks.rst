Reset and scan checks
=====================

Two things that the sign-off command does not look at are checked by short
simulations of our own: that no control output of the top is unknown after
reset, and that every scan chain shifts. Each script exits nonzero and prints
a line starting with ``FOURSTATE FAIL`` or ``SCAN FAIL`` when a port or
chain is wrong, and also when a tool, an input file or an expected result
line is missing. Icarus 13 or later is needed. Icarus 12 leaves the delayed
nets of the kit cells' timing checks undriven, so both scripts refuse to run
with it.

Four-state reset check
----------------------

``scripts/fourstate.sh`` simulates the RTL of ``craton_ndp`` in Icarus with
the macro models from ``models/``. The clock gate (ICGx1_ASAP7_75t_R) and the
lockup latch (DLLx1_ASAP7_75t_R) come from the kit's own Verilog, read in
place from ``$FLOW_HOME/platforms/asap7/verilog/stdcell/``. Every register
starts at X, as Icarus starts it.

All seven resets are asserted from time 0 while the clocks run, and are
released together at 80.013 ns, away from every clock edge. By then core_clk
has run 64 cycles and cfg_clk, the slowest functional clock, 32. ``test_mode``
and ``scan_en`` are low, and every other input is low, ready inputs included.
We keep the ready inputs low because Icarus takes the else branch of an
``if`` on X. With ``axil_bready`` high, a ``axil_bvalid`` without reset would
be cleared by the next edge and pass unseen.

============ ========= =========================================
Clock        Period    Notes
============ ========= =========================================
core_clk     1.25 ns
cfg_clk      2.5 ns    rises with every other core_clk edge
host_clk     0.909 ns
dfi_clk0-3   1.818 ns  first edges at 0.11, 0.37, 0.62 and 0.83 ns
scan_clk     10 ns
============ ========= =========================================

cfg_clk has its own generator on the same time base rather than being
divided from core_clk in the testbench. A divider would raise cfg_clk one
delta after core_clk, and the synchronous cfg_clk to core_clk paths would
then race.

The check runs from the release until the end. At 160 cfg_clk cycles after
the release, one read of STATUS puts a value on ``axil_rdata``, and 400
core_clk cycles follow it. Each port is sampled on the falling edge of its
own clock. A port fails if any bit is X or Z. A data bus is judged only while
its valid is high.

.. list-table::
   :header-rows: 1
   :widths: 55 15 30

   * - Ports
     - Clock
     - Judged
   * - host_idx_ready, host_res_valid, host_res_last, host_ack_valid
     - host_clk
     - always
   * - host_res_data
     - host_clk
     - while host_res_valid is high
   * - host_ack_rank, host_ack_timer, host_ack_postponed, host_ack_lost
     - host_clk
     - while host_ack_valid is high
   * - dfiN_cs_n, dfiN_ca, dfiN_rddata_en
     - dfi_clkN
     - always
   * - axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid
     - cfg_clk
     - always
   * - axil_bresp
     - cfg_clk
     - while axil_bvalid is high
   * - axil_rdata, axil_rresp
     - cfg_clk
     - while axil_rvalid is high
   * - scan_out
     - core_clk
     - always

The script reads the output ports of ``rtl/top/craton_ndp.sv`` and fails if
one is missing from the testbench's list, so a new output port can't go
unchecked. It also fails if any clock domain was sampled fewer times than
expected.

``--replace FILE`` puts FILE in the place of the RTL file of the same name.
``tests/cases/fourstate_bvalid_reset/ndp_registers.sv`` is a copy of the
register block in which ``axil_bvalid`` has lost its reset:

.. code-block:: text

   $ scripts/fourstate.sh --replace tests/cases/fourstate_bvalid_reset/ndp_registers.sv
   FOURSTATE FAIL: axil_bvalid is X or Z at 82.500 ns
   FOURSTATE FAIL: 1 ports unknown after reset
   FOURSTATE FAIL

========================================== ====== ===================================
Run                                        Result Output
========================================== ====== ===================================
RTL as it stands                           pass   30 output ports, STATUS 0x00000003
bad input, ``axil_bvalid`` without reset   fail   ``axil_bvalid is X or Z``
========================================== ====== ===================================

The run takes about 2 s. Note that it covers the idle design after reset. X
that arrives with traffic, such as an unwritten SRAM word read out as a
result, is left to the testbench.

Scan shift simulation
---------------------

``scripts/scan_shift.sh BLOCK`` takes the block's placed database
(``build/BLOCK/place.odb``, after scan stitching and detailed placement) and
its chain list (``build/BLOCK/scan_chains.txt``). OpenROAD writes the netlist
from the database with ``write_verilog``, leaving out the tap, fill and decap
cells, and Icarus simulates it with the kit's Verilog cell models read in
place. The kit has Verilog for its RVT cells only. The LVT and SLVT cells have
the same functions, so the simulated copy of the netlist names their RVT
twins.

In the testbench ``test_mode`` and ``scan_en`` are high, the resets are
inactive and every other input is low. The shift clock has a period of 10 ns.
On ``ndp_rank`` it drives core_clk and dfi_clk, which the top muxes for test.
On ``craton_ndp`` it drives scan_clk only and the functional clocks stay low,
so the test muxes are exercised too. Every chain gets its own pseudo-random
bit stream for the longest chain's length plus 128 shifts. Inputs change and
outputs are sampled 7.5 ns after each rising edge, after the lockup latches
have opened on the falling edge.

Each chain must return every bit it was sent exactly as many shifts later as
the chain list has flops. Each SDFH flop shifts QN into the next SI, so a
chain of odd length returns its input inverted and one of even length
returns it true. When a chain fails, the testbench looks for the delay and
polarity that do match and prints them:

.. code-block:: text

   SCAN chain 2 dfi_clk: 603 shifts, inverted
   SCAN FAIL: chain 3 dfi_clk should arrive true after 602 shifts, but it arrives inverted after 603
   SCAN FAIL: 1 of 14 chains

Before simulating, the script checks the chain list. Every line must read
chain, domain, length and that many flop names, every flop must be a scan
flop of the database and stand on one chain only, and the chains must cover
every bit of ``scan_in``. The default database is refused if any RTL file of
the block is newer. A database named with ``--db`` only gets a note.

At the top, chain 14r+c runs through chain c of rank r. The script then also
writes the netlist of ``ndp_rank`` from its own database, and takes the
length of each rank chain from the partition's chain list. The lockup latch
at the end of a rank chain adds neither a shift nor an inversion.
``--child-db`` and ``--child-chains`` replace the partition's files.

The bad input ``tests/cases/scan_chains_missing_flop.txt`` is the chain list
of the partition with one flop left out of chain 3 and the length lowered to
match. Synthesis names some flops by number (``_59847_``), and those names
change with every synthesis run, so the list fits only databases from one
run. When the name check rejects it, it is written again from the current
chain list with the same flop left out.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Run
     - Chains
     - Result
   * - ``ndp_rank``, 603 to 632 flops a chain
     - 14
     - pass
   * - ``ndp_rank`` with the bad chain list
     - 14
     - fail, chain 3 is one flop longer than listed
   * - ``craton_ndp``, earlier placement
     - 57
     - pass, rank chains through their latches

The top has been run only on an earlier placement, in which each rank had 13
chains and the top's own chains were numbered 52 to 56. A run on a placement
with all 63 chains is still to come. A partition run takes 60 to 90 s and
the top about 13 minutes, nearly all of it simulation, which grows with the
cell count and the longest chain.

The netlist is taken before the clock tree. The kit's flop models have no
clock-to-output delay, so they rely on every flop seeing its clock edge
before its neighbour's output changes. A clock gate delays the edge by only
a few delta cycles, fewer than the data path inside the flop model, and the
chains pass through gated flops. After the tree a flop with a longer clock
path could take its neighbour's new value, and a chain would then look one
flop short.

Layout targets and flat timing
------------------------------

A few targets of the specification are measured neither by the flow's
reports nor by the sign-off command. Two scripts of our own measure them on
the final layouts. Each prints one figure a line (``FIGURE name value``) and
one line for each target, ``PASS name`` or ``FAIL name figure limit``. A
script exits nonzero on any miss, and also when an input is missing, does
not read or holds nothing to measure, in which case it prints
``FAIL ... cannot_run`` with the cause.

Layout targets
~~~~~~~~~~~~~~

``scripts/layout_targets.tcl`` reads one level's database in OpenROAD
(``BLOCK=ndp_rank`` or ``BLOCK=craton_ndp``) together with the flow's views.
It takes ``build/BLOCK/final.odb`` unless ``DB`` names another database or a
DEF, and writes ``build/targets/BLOCK/layout_targets.txt``.
``make layout-targets`` runs both levels. ``ndp_rank_TARGETS_DB`` and
``craton_ndp_TARGETS_DB`` on the make command line name other databases.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Target
     - ndp_rank
     - craton_ndp
     - Counted as
   * - utilization
     - 58% ± 1
     - 52% ± 1
     - standard cells with taps, without fill and decap, plus macros and
       partitions, over the core area
   * - channel
     - 
     - at most 12 um
     - gap between the outlines of neighbouring partitions in the row
   * - hold buffers
     - at most 8%
     - at most 10%
     - area of the cells that ``repair_timing -hold`` names ``holdN`` (also
       inside a kept module), over the level's standard-cell area
   * - SLVT cells
     - at most 35%
     - at most 35%
     - ``_SL`` cells over all cells except taps, fill, decap and macros, as
       the flow's summary counts them

Utilization is a goal and not a ceiling, so it gets a tolerance of one point
either way. Rounding the outline to the row and site grid moves it by less
than 0.3 points (one 0.27 um row of the partition's 140 um), and the rest
allows for the cells that repair adds or removes once the outline is fixed,
about 1.7% of the cell area at 58%. The script also prints the die that the
target gives for the measured area, with the flow's aspect ratio and core
margin (``target_die_width_um``, ``target_die_height_um`` and
``target_die_area_um2``). At RTL freeze these become the goal on
``die_area_um2``. At the top that outline comes from area alone. The
partition row and the memory columns set their own minimum, which the
floorplan script checks.

The buffers that the tree stage puts in front of early free flops
(``clock_delay_*``) are no hold buffers. Their area is printed as
``leaf_delay_area_um2`` and not counted.

Flat timing
~~~~~~~~~~~

``scripts/flat_timing.tcl`` times ``craton_ndp`` with its four ranks flat in
OpenSTA (``sta``), one corner and one mode in each session. It reads
``layout/final.v`` and ``parasitics/CORNER.spef`` of both levels from their
sign-off output folders (``TOP_OUT`` and ``RANK_OUT``, by default
``build/signoff/craton_ndp`` and ``build/signoff/ndp_rank``), links the top,
and reads the top's SPEF and then the rank's SPEF once for each of
``u_rank0`` to ``u_rank3`` with ``-path``. Every driver must be annotated.
The constraints are the top's, ``constraints/craton_ndp.MODE.sdc``.
``make flat-timing`` runs both modes at SS, TT and FF and writes
``build/targets/craton_ndp/flat_MODE_CORNER.txt``, with the worst paths in
``flat_MODE_CORNER_paths.txt``.

The SDC must be read with ``::clock_tree_built`` set to 1 for a layout with
its trees (the script sets it from ``CLOCK_TREE``, 1 by default). The clocks
are then propagated and every port delay refers to the register nearest the
mean clock arrival. Plain sta has no layout database, so the sign-off helper
that the SDC sources cannot tell macros from registers here. The mean then
includes the SRAM and regfile clock pins and the ranks' registers, while the
top's own sign-off run counts only its own registers. With the planned
balance this moves the reference by a few ps.

Two groups of exceptions do not carry over to the flat view, so in
functional mode the script adds them after the SDC:

* the rank's bound on its crossings from core_clk to dfi_clk (1,250 ps, no
  hold), which only the rank's SDC holds, once for each ``dfi_clkN``;
* the top's bounds on the ``own_`` paths, which it sets at the rank pins.
  Those pins are no endpoints once the ranks are flat (sta warns with 1551
  for each), so the same bounds are given through them.

Shift mode is timed with the clock gates open, as sign-off and the hold
reports time it. The shift SDC holds ``test_mode`` at its port unless
``::open_clock_gates`` is set, and OpenSTA passes no clock edge through an
ICG whose SE pin is held at 1, so every register behind a gate would go
untimed. The script sets the variable and then holds every load of
``test_mode`` at 1 except the gates' SE pins, following the net through its
buffers and down into the ranks. The counts are printed as
``shift_open_clock_gates`` and ``shift_test_mode_held_pins``, and a
``test_mode`` that reaches no gate stops the session with ``cannot_run``.

Setup and hold are reported as WNS, TNS and the count of failing endpoints
for each capture clock, with all ``set_max_delay`` paths in a group of their
own, and any negative slack fails. At FF the ten worst hold paths also go
into ``flat_MODE_FF_hold_paths.txt`` (see the hold reports below). In
functional mode at SS the script also measures the clocks, against the
specification's limits and against the windows that the specification,
Clock tree windows plans inside them. A missed limit fails the run. A window
only prints ``PLAN name met`` or ``PLAN name missed value low..high``,
because it is the plan and not a target. A sink's latency is the sign-off
helper's measure, midway between the early and late arrival of the
register's active edge, so the figures are the ones that the port budgets
count from.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Figure
     - Bound
     - On a miss
   * - insertion at the top's sinks, each clock
     - 350 ps
     - FAIL
   * - insertion at the ranks' sinks, each clock
     - 590 ps
     - FAIL
   * - skew within each level of each clock domain
     - 80 ps
     - FAIL
   * - skew between the top's core_clk and cfg_clk sinks and the ranks'
       core_clk sinks (``skew_hierarchy_core_clk``), and between the top's
       dfi_clkN sinks and rank N's dfi_clk sinks
       (``skew_hierarchy_dfi_clkN``)
     - 100 ps
     - FAIL
   * - earliest and latest of the top's sinks, each clock
     - 320 to 345 ps (host_clk at most 345 ps)
     - ``PLAN ... missed``
   * - earliest and latest of the ranks' sinks, each clock
     - at most 410 ps
     - ``PLAN ... missed``
   * - skew within a rank, each clock
     - at most 30 ps
     - ``PLAN ... missed``
   * - earliest and latest arrival at the ranks' core_clk and dfi_clk pins,
       each clock
     - 205 to 215 ps
     - ``PLAN ... missed``
   * - spread of the arrivals at the four ranks' core_clk pins
     - at most 10 ps
     - ``PLAN ... missed``
   * - latest insertion from a rank's clock pin to its own sinks, each clock
     - at most 195 ps
     - ``PLAN ... missed``
   * - lead of each SRAM and regfile clock pin over the registers that drive
       its inputs on the same clock
     - 30 to 40 ps
     - ``PLAN ... missed``

The flat netlist has no timing point at a rank's pin, so each rank's core_clk
and dfi_clk pin is read at the first cells inside the rank that the pin's
net reaches. The earliest of them counts, midway between early and late as
for the sinks, and is printed as ``rank_pin_arrival_ps_CLOCK_RANK``. Each
dfi_clkN reaches one rank only, so only core_clk has a spread. The
pin-to-sink insertion is a rank sink's latency less its own rank's pin
arrival on the same clock. The lead is the mean latency of the driving
registers less the latency of the memory's clock pin. A two-clock regfile
counts as a register of its read clock only, so its write clock pin is
measured on its own. ``make flat-timing`` prints the insertion, skew and
rank pin figures and every ``PLAN`` line of each session.

The spine itself is reported by the top's global-route and final stages
(``build/craton_ndp/reports/global_route_spine.txt`` and
``final_spine.txt``). For each ``clock_spine_*`` net they give the wire
length by layer, taken from the global-route guides before detailed
routing, and for each repeater stage its delay per 100 um at SS. These are
reports for comparison with the specification, Clock spine, and judge
nothing.

``make flat-timing-dev`` runs the same sessions on inputs written from an
earlier stage's databases, with estimated parasitics. ``DEV_STAGE`` names
the stage of both levels (``place`` by default, ``cts``, ``global_route`` or
a later one), and ``ndp_rank_DEV_STAGE`` or ``craton_ndp_DEV_STAGE``
overrides it for one level, so that a partition with its trees can be timed
under a placed top. Each level's netlist (``write_verilog``) and estimate
(``estimate_parasitics -spef_file``) go to ``build/targets/dev/BLOCK_STAGE``,
and the reports to ``build/targets/dev/flat_top_STAGE_rank_STAGE``. A placed
database is estimated on its placement without constraints, because the
estimate leaves ideal clock nets out and the flat run needs every net
annotated. The tree stage is estimated on its placement and later stages on
the global-route guides that load with the database. Both read the
constraints first, so that the propagated clock nets take the wire values of
their level's clock layer (M5 in the partition, M6 at the top). The estimate
has one set of wire values, so the three corners share one file. The flat
run propagates the clocks only when both levels have their trees, and
otherwise every latency reads zero. The inputs are written again when the
database or the SDC is newer, and the stage itself is never rerun.

``make hold-buffers-dev`` counts the hold buffers of the same databases by
class (see the hold reports below) into ``hold_buffers.txt`` in each level's
folder, and ``DEV_LEVELS`` picks the levels. A session that leaves no verdict
fails with ``FAIL hold_buffers cannot_run 0``.

Bad inputs
~~~~~~~~~~

``make targets-selftest`` runs the layout targets on one small input and
flat timing on two, and expects each run to fail with the miss that its
input holds and no other.

* ``tests/cases/layout_targets_slvt.def`` is a partition of 12 cells and two
  taps at 57.7% utilization with one hold buffer (5.8% of the area), in
  which 5 cells are SLVT.
* ``tests/cases/flat_timing_gated_hold/`` holds both levels of a shift path
  from a top flop into a flop of each rank. The rank flop is clocked
  through a clock gate and four buffers, and the gate's SE pin takes
  ``test_mode`` through a buffer at the top. Its shift SDC holds
  ``test_mode`` at the port, as the design's does. The capture clock
  arrives 125 ps after the launch clock. The target expects the hold miss
  at the four gated flops with all four gates open, setup met, and the
  worst hold path ending at a gated rank flop. The flat script of 07c581e,
  which left ``test_mode`` held at the port, passes this case with 78.9 ps
  of hold slack.
* ``tests/cases/flat_timing_clock_windows/`` is timed in functional mode at
  SS with propagated clocks. The ranks' core_clk pins hang on four buffers
  at the top, and inside each rank three buffers lead to its core_clk flop
  and one to its dfi_clk flop. The top has one flop two buffers from the
  core_clk port, a regfile clocked at that port, and a flop one buffer from
  each dfi_clkN port, dfi_clk3's on a 60 fF net. The ranks' core_clk sinks
  stand 148 ps after the top's and the top's dfi_clk3 flop 193 ps after
  rank 3's, and the input delays give every flop hold margin, so the skew
  across the hierarchy of core_clk and of dfi_clk3 must be the only two
  ``FAIL`` lines, with dfi_clk0 to dfi_clk2 passing. The target also
  expects every clock figure, from the pin arrival of each rank to the
  insertion and skew of both levels, and the ``PLAN`` misses of the top's
  sink window and of the rank pins' window.

The SPEF files of both flat cases, one per level, are written by hand: a
0.5 fF node on every net but dfi_clk3's top flop clock, joined to each pin
by 10 ohm. The flat lines of the output below are the rank flop's hold and
the two hierarchy skews, with the worst hold endpoint between them.

.. code-block:: text

   $ make targets-selftest
   FAIL slvt_share 41.67 35.0
   FAIL hold_shift_SS_scan_clk -36.8 0.0
   u_rank0/gated_flop
   FAIL skew_hierarchy_core_clk 147.9 100
   FAIL skew_hierarchy_dfi_clk3 192.7 100
   targets self-test: both scripts fail on their bad inputs

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Run
     - Result
     - Output
   * - ``ndp_rank``, global route database
     - fail
     - utilization 54.1% (57 to 59), hold buffers 1.9%, SLVT 12.2%
   * - ``craton_ndp``, placed database
     - pass
     - utilization 51.8%, channels 9.94 um, hold buffers 5.2%, SLVT 8.0%
   * - flat timing on the placed databases, ideal clocks
     - pass
     - worst setup 31.4 ps (host_clk, SS) and worst hold 8.9 ps (core_clk,
       FF), memory leads 0 ps and so outside the plan
   * - flat timing, SS, partition with its trees (global route), top placed
     - fail
     - skew inside a rank 33.4 ps (core_clk) and 23.2 ps (dfi_clk), against
       31.4 and 24.6 ps in the tree stage's report. The top's unbuffered
       clock nets fail the rest.

The partition's core is sized for the area after the tree and repair, so its
routed utilization sits below 58% until the outline is taken from the
measured area (the script gives 86.5 x 137.1 um against the present
89.0 x 142.6 um). The table gives the first runs of both scripts. Both have
since run on the release's final layouts in ``make signoff`` (run record Top
closing rounds and leaf slew). Those flat figures, and the flat rows above,
come from the script as it stood before it opened the clock gates in shift
mode and printed the plan's windows. Its later runs are recorded in the run
records Build of the timing-set repairs and Clock ECO against the
partitions' registers. A flat session on the placed databases takes
about 45 s with ideal clocks. With propagated clocks it took about
5 minutes, most of it in reading the SDC, whose every mean arrival times the
whole design.

Hold reports
------------

The hand-over includes a hold report and a hold-buffer report for each
level. ``make hold-reports`` writes them to
``build/hold_reports/LEVEL/hold_report.txt`` and ``hold_buffers.txt``, with
each session's log and full path report in ``sessions/``. The lines are
those of the layout targets, ``FIGURE name value`` and then one ``PASS`` or
``FAIL`` line for each check at the end of the report. A missing database,
extraction, SDC or corner, and a session that stops or crashes before its
verdict, give ``FAIL ... cannot_run``. ``ndp_rank_HOLD_DB`` and
``craton_ndp_HOLD_DB`` on the make command line name other databases, and
``ndp_rank_HOLD_SIGNOFF`` and ``craton_ndp_HOLD_SIGNOFF`` other sign-off
folders.

Hold of each level
~~~~~~~~~~~~~~~~~~

``scripts/hold_timing.tcl`` times one level in one mode at one corner in
OpenROAD. It reads the level's final database with the corner's Liberty (at
the top, with the partition's timing model of that corner), the corner's
extraction from the level's sign-off folder (``parasitics/CORNER.spef``),
and then the mode's SDC with ``::clock_tree_built`` set, so that the port
delays' reference register is chosen on the extracted arrivals, as at
sign-off. In shift mode the clock gates are left open
(``flow/shift_mode.tcl``): OpenSTA passes no clock through an ICG whose SE
pin is held at 1, so with ``test_mode`` held at its port every gated
register would go untimed and out of the mean clock arrival. As in flat
timing, every driver must be annotated. Each session prints the worst hold slack
(``hold_wns_ps_MODE_CORNER``) and the count of failing endpoints
(``hold_failing_endpoints_MODE_CORNER``), and any negative slack fails. At
FF it also lists the ten worst hold paths, one for each endpoint:

.. code-block:: text

   ten worst hold paths, func mode at FF (ps)
      slack   launch  capture  from clock to clock   startpoint -> endpoint
       -4.3    157.2    197.1  dfi_clk    dfi_clk    dfi_rddata[145] -> u_read_fifo.g_word[3].word[145]_reg/D

Launch and capture are the clock arrivals at the launching and capturing
pins, as ``report_checks`` shows them. A path from an input port has no
launch clock path, so its launch figure is the port's arrival: the
reference register's clock arrival plus the minimum input delay. A path to
an output port whose delay refers to the ideal clock shows no capture
figure.

For ``craton_ndp`` the report adds the flat figures. The flat timing script
runs once for each mode and corner, with the clock gates open in shift mode
as described under Flat timing, and the report keeps its hold lines,
renamed ``flat_hold_...`` and given for each capture clock, with the ten
worst flat hold paths at FF. The ranks' netlist and extraction come from the
partition's sign-off folder. The partition's reports took about 6 minutes
at one thread, and the top's about 35 at two, 26 of them in the six flat
sessions.

Hold buffers
~~~~~~~~~~~~

``scripts/hold_buffers.tcl`` counts the cells that ``repair_timing -hold``
names ``holdN`` and takes the standard-cell area as the layout targets do
(taps in, fill and decap out), so both scripts give the same share. The
limit is 8% of the partition's standard-cell area and 10% of the top's. The
delay cells that the tree stages put on clock nets (``clock_delay_*``,
``clock_trunk_delay_*``, ``clock_root_delay_*`` and ``clock_scan_delay_*``)
are no hold buffers, and their count and area are printed apart.

Each buffer is put in the class of the path that it sits on, from the
endpoints that its fan-out reaches. A buffer whose fan-out reaches endpoints
of several classes takes the first of them in the table. A buffer that
reaches only endpoints of the other class is classed by the start points of
its fan-in, in the same order: a DFI port gives DFI, a partition at the top
gives partition to top, and any other input port in the partition gives top
to partition.
The report gives the count and area of each class
(``hold_buffers_CLASS``, ``hold_buffer_area_um2_CLASS``), and the session
stops with ``cannot_run`` if the classes do not add up to the total.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Class
     - Endpoint
   * - scan shift
     - an SI pin, a ``scan_out`` port, a lockup latch or a partition's
       ``scan_in`` pin
   * - synchronizer
     - the D pin of a synchronizer's first stage, found by the name that
       scan stitching uses (``stage[0]_reg``, ``sync_stage[0]_reg``)
   * - two-clock memory write
     - a write pin of a regfile whose ``wclk`` and ``rclk`` carry different
       clocks in functional mode (the index queue and the readout FIFO)
   * - memory input
     - any other SRAM or regfile input
   * - DFI
     - a DFI port of the level (``dfiN_`` at the top, ``dfi_`` in the
       partition) or, at the top, a partition's ``dfi_`` pin, whichever clock
       launches the path
   * - top to partition
     - at the top, any other input pin of a partition; in the partition, a
       path from any other input port
   * - partition to top
     - at the top, a path that starts in a partition; in the partition, any
       other output port
   * - other
     - any other endpoint, such as the top's registers behind the host port

Bad inputs
~~~~~~~~~~

``make hold-reports-selftest`` runs the reports of each level on a bad input
and expects them to fail with the misses that the input holds and no other.

* ``tests/cases/hold_reports_dfi/`` is a partition DEF of 18 cells in which
  a synchronizer's first stage is clocked through eight buffers behind one
  hold buffer. Three more hold buffers sit on the scan input, on a DFI
  read-data input into a word flop behind a clock gate, and on that gate's
  enable. The gate's SE pin takes ``test_mode``, because a shift session
  whose ``test_mode`` reaches no clock gate stops. The case comes with an
  SDC for each mode and a hand-written extraction for SS and TT only (the
  TT file is a link to the SS one). The target expects the hold misses at
  SS and TT in both modes, both FF sessions to stop on the missing
  extraction, the hold-buffer share over 8%, and the four buffers one each
  in the scan shift, synchronizer, DFI and other classes, with none in top
  to partition. The hold-buffer script of 07c581e, which had no DFI class,
  put the DFI buffer in top to partition.
* The top's reports run on ``tests/cases/flat_timing_gated_hold/``, which has
  no database, no functional SDC and no TT or FF extraction. Every
  per-level session and the hold-buffer count must stop, and the flat shift
  session at SS must report the hold miss at the four gated rank flops.

.. code-block:: text

   $ make hold-reports-selftest
   FAIL hold_func_SS -50.7 0.0
   FAIL hold_func_TT -41.7 0.0
   FAIL hold_func_FF cannot_run 0
   FAIL hold_shift_SS -50.7 0.0
   FAIL hold_shift_TT -41.7 0.0
   FAIL hold_shift_FF cannot_run 0
   FAIL hold_buffer_share 14.66 8.0
   FAIL flat_hold_shift_SS_scan_clk -36.8 0.0
   hold reports self-test: the reports fail on their bad inputs
