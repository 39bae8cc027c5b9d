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
