First synthesis
===============

We synthesized both levels at the planned 8 lanes to check the design
against its cell estimates. The partition came out at more than twice its
estimate, so ``REDUCE_LANES`` was set to 4. The scan swap that followed found
that eight dfi_clk chains per rank could not hold the partition's dfi_clk
flops, so a ninth was added.

What ran
--------

The partition went through the flow's synthesis, floorplan, power grid and
scan swap stages. The top was synthesized alone, with ``ndp_rank`` as a
black box. Both ran on the working tree on top of commit 711cfba, before
the rank RTL was committed in e762d98 (still at 8 lanes), before the flow
scripts were committed in ca86944, and with ``ndp_own_bridge`` not yet
committed. We have not checked that the synthesized rank files are
identical to e762d98, so this run cannot be rebuilt exactly from a commit.

To get the flop count of every domain, the partition's scan swap and the
top's floorplan and scan swap were also run once on these netlists with the
chain limit raised (1,010 in the partition, 1,200 at the top). Those trial
runs are used here only for their counts and the top's first outline.

Reports
-------

The partition's synthesis report:

.. code-block:: text

   design                   ndp_rank
   cells                       57849
   flops                       11469
   latches                         0
   clock_gates                    43
   macros                          0
   logic_cells                 46337
   buffers                      4785
   ties                            2
   slvt_pct                     17.8
   area_um2                   7665.7

The top's synthesis report:

.. code-block:: text

   design                 craton_ndp
   cells                       16460
   flops                        4710
   latches                        52
   clock_gates                    15
   macros                         20
   combinational               10626
   buffers                      1035
   ties                            2
   cells_less_buffers          15423
   slvt_pct                     10.2
   area_um2_with_memories    15363.7

The partition's scan swap stopped with:

.. code-block:: text

   FLOW-ERROR: dfi_clk needs chains of 1002 flops, above 1000

and the trial runs counted:

.. code-block:: text

   core_clk     3459 scan flops   5 chains  longest  692
   dfi_clk      8010 scan flops   8 chains  longest 1002
   host_clk     1284 scan flops   1 chains  longest 1284

Diagnosis
---------

The partition has 57,849 cells against an estimate of 26,000. The flops
(11,469) are close to the plan's 12,000 and take 43.6% of the area, 3,344.4
of 7,665.7 um2. The excess is in the logic. The plan counted 19,000 other
cells, and synthesis gave 46,337, of which 4,785 are buffers and 6,456
inverters. Note that the ``cells`` figure includes eight ``$scopeinfo``
objects of the synthesis tool, which are not cells.

The mapped netlist is flat, so it gives no count per module. A generic
synthesis of each module alone, with its default parameters (8 lanes and a
12-slice read-data FIFO), shows where the cells are. These counts are the
synthesis tool's generic gates before mapping, so they show the shares and
not the mapped numbers.

=============================================== ============= ======== ======
Module                                          Generic cells Flops    Share
=============================================== ============= ======== ======
``ndp_read_fifo``                               19,672        6,254    37.9%
``ndp_scheduler`` with its lookahead and banks  15,780        1,623    30.4%
``ndp_reduce`` (lanes and flush buffer)         14,012        2,696    27.0%
``ndp_lookup_fifo``                             739           254      1.4%
``ndp_ingress``                                 650           194      1.3%
``ndp_ownership``                               581           55       1.1%
``ndp_cfg_copy``                                346           297      0.7%
``ndp_timing_copy``                             84            82       0.2%
Sum                                             51,864        11,455   100%
=============================================== ============= ======== ======

Of the read-data FIFO's flops, 6,168 are its 24 words of 257 bits. Most of
its 13,400 gates select one of the 24 words onto the 257-bit output (3,920
AND, 7,744 NAND and 1,586 MUX), which the estimate did not count. The
reduce path holds eight FP32 adders in four-stage pipelines and the
1,024-bit flush buffer. Both scale with the lane count, because the FIFO
depth follows the lane rate.

The top has 16,460 cells against 15,000. They include its 20 macros (16
memories and the four ranks), 4,710 flops (14 of them the asynchronously
cleared reset synchronizer stages), 52 lockup latches for 13 chains per rank
and 15 clock gates. That is within the specification's limit of 30,000
cells and needed no change.

Fix
---

``REDUCE_LANES`` became 4 in commit 6963a1f, because halving the lanes
shrinks both the reduce path and the read-data FIFO (12 slices to 7), and
16 lanes would grow both. A rank now reduces one slice every 8 core_clk
cycles. The Sizing and Throughput sections of the specification give the
consequences.

Commit a48c98d added a ninth dfi_clk chain per rank and a second host_clk
chain and a fourth core_clk chain at the top, so a rank has 14 chains and
the top 63.

================================ ========================= ===================
Item                             First synthesis, 8 lanes  After the fix
================================ ========================= ===================
``ndp_rank`` cells               57,849                    43,008
``ndp_rank`` flops               11,469                    8,584
``ndp_rank`` cell area           7,665.7 um2               5,711.2 um2
Read-data FIFO                   24 words, 6,168 flops     14 words, 3,598
                                                           flops (derived)
dfi_clk flops per rank           8,010 in 8 chains         5,428 in 9 chains
                                                           (604 a chain)
Chains per rank                  13                        14
Chains at the top                57                        63
Lockup latches at the top        52                        56 (derived)
Lane rate, lookups per rank per  250                       125
1,000 core_clk cycles
================================ ========================= ===================

The partition's figures after the fix come from the next flow run, whose
scan swap ran on commit a48c98d and whose synthesis was repeated on commit
3f391dd after a scheduler fix. Its synthesis report reads ``cells 43008``,
``flops 8584``, ``buffers 3855``, ``slvt_pct 20.2`` and
``area_um2_with_memories 5711.2``, so the partition is still 1.65 times its
estimate (derived) but below the specification's limit of 52,000 cells. The
nine chains were sized from the 8-lane count, so at 4 lanes they are only
60% full. We keep them, because the scan ports are fixed in the Interface
document.

Not checked
-----------

The scan swap failed, so the partition did not reach placement in this run,
and neither level was timed. The top's netlist still has 13 chains per rank
and 52 lockup latches until it is synthesized again. The first outlines
(partition die 103.25 x 165.24 um, top die 578.88 x 289.44 um) rest on the
8-lane area and will shrink.
