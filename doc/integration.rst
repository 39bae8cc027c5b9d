Integration notes
=================

Craton-NDP is delivered as one hardened block, ``craton_ndp``, which contains
four placed copies of the hardened partition ``ndp_rank``. The chip connects
it to the host-side data path on the north edge, to the four DRAM PHY slices
on the south edge, and to the register bus, clocks, resets and test controls
on the west edge. Every port and register is described in the Interface
document. Both levels pass the sign-off command, but the top misses the
insertion caps, flat timing across the hierarchy and its hold-buffer share,
so the design is not signed off. Each figure below names the run that it
comes from.

These notes describe the hand-off of release 1.0. Since then the partition's
core_clk and dfi_clk pins stand at the middle of its north edge (at
42.97 um and 43.93 um from its west edge) and its clock tree is built
again, and the top's clocks run on a spine along the channel. The top has
not been routed with the spine, so no hand-off view of the current state
exists yet (run record Clock spine).

Outline and pins
----------------

The top is a 2:1 rectangle routed to M7, and the partition a 1:1.6 rectangle
(width to height) routed to M6. At both levels the pins on the east and west
edges are on M4 and those on the north and south edges on M5. The figures
below are read from the final databases built in a clean checkout of
88b6d50.

============ ================ ===========
Level        Die (um)         Core margin
============ ================ ===========
``ndp_rank`` 85.968 x 137.16  1.08 um
Top          503.28 x 251.64  2.16 um
============ ================ ===========

The top's outline is computed by its floorplan stage from the synthesized
area at 52% utilization, and it must also hold the partition row with its
channels and the stack of south strip, partition and 84-um result SRAMs. Its
die of 126,645.4 um2 is within the specification's goal of 128,816.3 um2.

The partitions sit in rank order along the south edge, 6.5 um above the
core's edge, which leaves room for the DFI port buffers, with 10-um channels
between them. Rank 0 stands against a 24-um west strip that holds the clock
entry, the test clock muxes, the reset synchronizers and the registers, and
the spare width (103 um) lies east of rank 3. Above each partition stands
its memory column, with the SRAM pair (west one MY, east one R0) and its two
regfiles.

=========== ====== ==========================================================
Level       Edge   Pins
=========== ====== ==========================================================
Top         south  ``dfi0_`` to ``dfi3_`` (not ``dfi_clk0-3``), each straight
                   below the partition pin that it feeds
Top         north  ``host_idx_data`` and ``host_res_data`` bits [64r+63:64r]
                   above rank column r, and ``host_clk`` and the other
                   ``host_`` pins within 30 um of the middle of the channel
                   between ranks 1 and 2
Top         west   ``core_clk``, ``cfg_clk``, ``scan_clk`` and
                   ``dfi_clk0-3`` in the band between the partition row and
                   the foot of the SRAMs (145.80 to 163.39 um above the south
                   edge; the clock pins stand at 149.1 to 150.8 um). ``axil_``, resets, ``test_mode``,
                   ``scan_en``, ``scan_in`` and ``scan_out`` anywhere on the
                   edge.
Top         east   none
Partition   south  ``dfi_cs_n``, ``dfi_ca``, ``dfi_rddata_en``, ``dfi_rddata``,
                   ``dfi_rddata_valid``
Partition   north  every other pin, ``dfi_clk`` and ``dfi_rst_n`` too
=========== ====== ==========================================================

The west clock pins stand in that band so that the trunks run east above
the partitions. ``host_clk`` enters on the north edge above its flops.

Clocks and port budgets
-----------------------

================ ======== ===================================== ============= ========
Clock            Period   Source and relation                   Ports on it   Budget
================ ======== ===================================== ============= ========
``core_clk``     1.250 ns chip clock unit, main clock           none
``cfg_clk``      2.500 ns core_clk divided by 2 in the same     ``axil_``     1,250 ps
                          unit, rising on every other core_clk
                          rising edge, timed as synchronous
``host_clk``     0.909 ns host-side PHY, asynchronous           ``host_``     360 ps
``dfi_clk0-3``   1.818 ns one per PHY slice, asynchronous to    ``dfiN_``     820 ps
                          each other and to all others
``scan_clk``     10 ns    tester, shift mode only               every data    2,500 ps
                                                                port in shift
================ ======== ===================================== ============= ========

Each budget is the specification's and holds for inputs and outputs alike.
The block also gives its other data ports the scan budget in shift mode, and
in functional mode times each chain's ``scan_in`` and ``scan_out`` against
the chain's clock with 250 ps, only to keep them constrained.

A budget counts from the mean clock arrival at the block's own port
registers. The sign-off tool's SDC procedure ``at_mean_arrival`` takes every
register's latency midway between the early and late arrival of its active
edge, averages them at each corner, and references the port delay to the
register nearest that mean. The chip may use the input budget after the
launching edge and must capture an output no sooner than the output budget
before the next edge. The minimum delay is 0 on every port, which is the
hold that the block expects at its boundary. An input may change as early as
the mean clock arrival at the port registers, and the block meets its own
hold against that. An output changes no earlier than the mean arrival of its
launching edge, so the chip's capturing register may need no more hold than
its own clock path and wire give it from there. The chip's registers on
these interfaces are therefore expected to be clocked close to the block's
mean arrival.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The specification caps insertion at SS to 350 ps at the top's sinks and
590 ps at the partitions' sinks, counted from the block's clock ports, to
match the host-side path and the PHY slices. Skew is limited to 80 ps within
a domain and 100 ps across the hierarchy. The plan splits the partitions'
share into a trunk of 180 to 200 ps to the partition pins and a tree of 200
to 220 ps, with the top's flops at 320 to 350 ps (Clock tree windows section
of the specification). The figures below are flat at SS on the sign-off
extraction, from ``make flat-timing`` in the clean checkout's ``make -j2
signoff`` of 88b6d50.

=============== =================== ==================== ===============
Clock           Top sinks           Partition sinks      Skew, top and
                (cap 350 ps)        (cap 590 ps)         partition
                                                         (limit 80 ps)
=============== =================== ==================== ===============
``cfg_clk``     290.3 to 301.5 ps   none                 11.3 ps
``core_clk``    423.4 to 490.6 ps   510.2 to 567.2 ps    67.2, 35.4 ps
``host_clk``    334.4 to 386.5 ps   none                 52.1 ps
``dfi_clk0``    295.8 to 332.7 ps   525.0 to 541.0 ps    36.8, 16.0 ps
``dfi_clk1``    308.2 to 359.9 ps   505.8 to 521.7 ps    51.7, 15.9 ps
``dfi_clk2``    328.3 to 383.9 ps   493.2 to 509.2 ps    55.6, 15.9 ps
``dfi_clk3``    310.6 to 383.3 ps   555.1 to 571.0 ps    72.8, 15.9 ps
=============== =================== ==================== ===============

Every partition sink and every skew within a domain is met. The cap at the
top's sinks is missed in ``core_clk``, ``host_clk`` and ``dfi_clk1`` to 3,
and the skew across the hierarchy is 277.0 ps against 100 ps, because the
trunk to the partition pins takes about 300 ps and the top's flops are held
near the cap (run record Clock windows under the insertion caps). Until the
caps are met, the chip must time the block from its Liberty views, whose
arcs count from the clock pins. The memory clock pins lead their writers on
purpose (7.3 to 77.6 ps in this run, against a planned 30 to 40 ps) and are
left out of the skew figures.

Resets
------

================ ======== ===================== ============
Reset            Clock    Synchronizer          Bound inside
================ ======== ===================== ============
``core_rst_n``   core_clk ``u_core_reset_sync`` 1,250 ps
``cfg_rst_n``    cfg_clk  ``u_cfg_reset_sync``  2,500 ps
``host_rst_n``   host_clk ``u_host_reset_sync`` 909 ps
``dfi_rst_n0-3`` dfi_clkN ``u_dfiN_reset_sync`` 1,818 ps
================ ======== ===================== ============

Each reset may be asserted asynchronously at any time and in any order. Its
clock must run while it is asserted, and it must stay low for at least four
cycles of that clock, so that the synchronizer's two plain stages carry the
assertion to every flop, all of which reset synchronously. A domain leaves
reset at the fourth rising edge of its clock after its input rises (the
fifth when the release meets the first stage's setup window). The bound is a
maximum delay to the first stages, with no hold check. The synchronized
resets also drive the partitions' ``core_rst_n``, ``dfi_rst_n`` and
``own_host_rst_n`` pins. In shift mode ``test_mode`` holds them all
inactive. Every reset aborts the stream (Resets section of the
specification).

Scan
----

``test_mode`` and ``scan_en`` are held low in functional operation. In
shift, ``test_mode`` high selects scan_clk into every tree through the seven
test clock muxes beside the west-edge clock pins, holds the resets inactive
and opens the clock gates, and ``scan_en`` high shifts the 63 chains. There
is no capture mode. Each chain holds one clock domain and at most 1,000
flops.

================= ====== ========= ======= ====================
Chains            Level  Domain    Lockup  ``scan_out`` changes
                                   latch   after
================= ====== ========= ======= ====================
14r to 14r+8      rank r dfi_clkr  yes     falling edge
14r+9 to 14r+13   rank r core_clk  yes     falling edge
56, 57            top    host_clk  no      rising edge
58 to 61          top    core_clk  no      rising edge
62                top    cfg_clk   no      rising edge
================= ====== ========= ======= ====================

Each partition chain leaves through an ``ndp_lockup_latch`` at the top,
clocked by the top's branch of the chain's domain and open while it is low.
The half cycle that it adds gives the shift path across the hierarchy its
hold margin whatever the skew between the trees. In the build of 88b6d50
a partition has 9 dfi_clk chains of 5,429 shifts in all and 5 core_clk
chains of 3,189, and the top has 2 host_clk, 4 core_clk and 1 cfg_clk
chains, the longest of 943 flops. The scan shift simulation passes through
all 63 chains of the top's final database with the partitions' routed
netlists (``scripts/scan_shift.sh`` in the same ``make -j2 signoff``).

Power
-----

The supply nets are ``VDD`` and ``VSS``. The static IR limit of 3% per rail
is shared between the levels, because their drops add at every partition
cell. The partitions' M6 strap pins join the top's M7 straps, and the
memories' M4 pins join the M5 straps that cross them. The sign-off check
takes each drop as a share of the 0.7-V supply.

========= =================================== ======== ============================
Level     Grid, supply pins in bold           IR share Measured
========= =================================== ======== ============================
Partition M1 and M2 rails, M5 straps north    1.0%     VDD 0.18% (1.26 mV), VSS
          and **M6 straps east**, 4.32 um              0.16% (1.09 mV)
          pitch
Top       M1 and M2 rails, M5 and M6 straps   2.0%     VDD 1.38% (9.69 mV), VSS
          at 4.32 um, **M7 straps north**              1.23% (8.63 mV)
          at 8.64 um across the die
========= =================================== ======== ============================

Both figures come from the whole sign-off runs of each level in the clean
checkout's ``make -j2 signoff`` of 88b6d50. They were fed over every pin
shape of their rails (58 on M7 for each rail of the top) and not from real
bumps, so the chip must feed the top's M7 straps along their length. The
memories are taken at the specification's estimate of 2.5, 1.5 and 1.0 mW
(256x128, 128x64, 64x64), so the top's figure is an estimate.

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
  TRP + 30. Keep TREFI at 64 or more.
* Release only a rank that it has granted, once per grant and at least one
  host_clk cycle after the grant. The engine ends every ownership with a
  PREab, never while tRFC runs, and acknowledges within 12 host_clk cycles.
  Wait tRP after the acknowledge and take over the refresh state handed
  back with it.
* After an acknowledge with ``host_ack_lost`` high, precharge all banks and
  issue the returned count (``host_ack_postponed``) + 2 REFab before
  anything else, then restart its timer at
  TREFI with a count of 0.
* After ``host_rst_n`` is released, wait 24 host_clk cycles before the first
  grant or release, and read STATUS.OWNED. A granted rank shown owned is
  still the engine's and is released as usual, although an acknowledge may
  also arrive for it without a new release. A granted rank shown not owned
  has lost its refresh state. It is treated as after a lost-state
  acknowledge, with one more refresh for every TREFI that the reset lasted.
* After any reset, wait for STATUS.REPLAY low, clear STATUS.ABORT and read it
  back as 0, then send again every bag whose 16 result beats had not all been
  read, starting at a bag boundary.
* Write a TABLE_BASE only while STATUS.IDLE is high and with the index port
  quiet until the write response.

Hand-off views
--------------

``make handoff`` writes the views of each level under ``build/handoff/``
from its final database and its sign-off extraction, with a manifest that
names the commit and a checksum of each file. They are the GDS, the LEF
abstract, the gate-level netlist (no power pins, taps or fillers), Liberty
models and SPEF at SS, TT and FF, and the SDC of both modes. ``make
hold-reports`` adds each level's hold report and hold-buffer report. The
kit has one set of extraction rules, so a level's three SPEF files are the
same extraction, and the corners differ only in their cell models. Release
1.0 ships the views of the clean checkout's build of 42f84ce, whose levels
both say SIGNOFF PASS while the top still misses the targets listed under
Insertion and skew and its hold-buffer share (Release document).
