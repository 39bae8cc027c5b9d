Clock spine
===========

Release 1.0 missed the insertion caps, the skew across the hierarchy, flat
timing and the top's hold-buffer share for one reason: the partitions' flops
stood about 200 ps after the top's capped flops (Clock windows under the
insertion caps). The Clock tree windows section of the specification now
plans a spine at the top and a shorter tree in the partition. These runs
judge each level against it at the tree stage, on placement estimates at
SS, before anything is routed.

Partition tree
--------------

The partition's clock pins moved to the middle of the north edge, and the
tree stage now copies every clock gate once for each cluster of its sinks.
All trials ran the tree stage from the same placement. The figures are the
stage's own report: from the partition's clock port, with the constraints'
driving cell (a BUFx4) in front of the pin.

=============================== ============= ============= ======= ======= =========
Tree stage trial                core_clk, ps  dfi_clk, ps   Leaf    Hold    Cell area
                                                            delay   buffers um2
=============================== ============= ============= ======= ======= =========
A: copies of 64 sinks, a tree   198.1-267.2   232.5-279.4   115     1,015   6,625.4
below each copy
B: copies of 16 sinks, each     168.7-221.7   210.7-259.2   2       1,312   6,567.1
driving its flops
C: B with a buffer at each      176.3-230.9   201.5-248.9   36      1,346   6,575.1
clock pin (the flow)
D: C with clusters of 30        175.0-256.1   202.8-249.6   50      1,562   6,649.2
within 50 um and BUFx24
E: C with the gates clustered   202.4-264.0   232.4-293.8   410     2,294   6,714.1
by 20 in the builder
=============================== ============= ============= ======= ======= =========

The flow of 88b6d50 gave 232.5 to 298.8 ps for core_clk and 256.8 to
311.3 ps for dfi_clk on its own placement. In A the flush column's copies
came out right, but the builder still hung two levels under each copy
(a BUFx12, then BUFx2 leaves), and the lookup FIFO's gates, too small to be
copied, got a BUFx4 of leaf delay and set the latest flop. In B the gated
nets stay out of the builder and each ICGx4 copy drives its 16 flops
itself, 38 to 42 ps at SS with 48 ps of slew.

In B the pin still drove 35 fF, the wire to the builder's two roots near the
middle of the partition and the constraints' pin load, and stood at 81 to
85 ps. C puts a BUFx12 beside each pin after the tree is built; the pin then
stands at 23 ps. Judged from the port, C is 10 ps earlier than B for
dfi_clk and 9 ps later for core_clk, and it gives the top's spine one input
to drive instead of the partition's internal wire. C is the flow. D and E
each changed the builder's clustering and came out later; E put the gates'
own tree under the builder again and added 410 leaf delay buffers.

The latest flops of C, from the report of the tree stage:

::

  dfi_clk (in)                           23.3
  dfi_clk_pin_buffer       BUFx12_SL     56.9
  clkbuf_regs_1_           BUFx12_SL    111.8   (wire from the pin buffer)
  clkbuf_0_dfi_clk_regs    BUFx12_SL    138.9
  clkbuf_2_0_0_..._regs    BUFx12_SL    170.5
  clkbuf_3_0__f_..._regs   BUFx12_SL    204.7
  clkbuf_leaf_90_..._regs  BUFx8_SL     244.6
  dfi_ca[35]_reg/CLK                    248.9

  core_clk (in)                          23.3
  core_clk_pin_buffer      BUFx12_SL     55.8
  clkbuf_0_core_clk        BUFx12_SL     93.7
  clkbuf_2_1_0_core_clk    BUFx12_SL    130.5
  clkbuf_leaf_38_core_clk  BUFx8_SL     167.8
  u_loop_gate.u_icg_copy6  ICGx4_L      191.1
  clock_delay_core_clk_... BUFx4_L      230.1   (leaf delay)
  g_delay.delay[82]_reg/CLK             230.9

From the pin, C's trees take 153 to 208 ps for core_clk and 178 to 226 ps
for dfi_clk, against the plan's 195 ps at most. The dfi_clk miss is in the
1,831 ungated flops (scheduler, bank table, ownership and the DFI command
registers): the builder puts them on a register tree of its own behind a
buffer that it uses to balance them against the gates, and five levels
deep. The core_clk miss is leaf delay that the balancing after the tree puts
on gated leaves to meet the ungated flops. The late spread is 25.7 ps
(core_clk) and 15.7 ps (dfi_clk), within the plan's 30 ps. The stage met
setup (core_clk +24.6 ps) and hold (+8.6 ps at FF) with 1,346 hold buffers,
against 723 on the tree of 60ae4bc, since the copies and their earlier
flops put more paths from ungated into gated flops.

Top spine, first trials
-----------------------

The top's tree stage ran with the spine from the placement of the committed
floorplan, with partition views written from the partition's tree stage of
the flow above (estimated parasitics, one corner a session; their clock
latency reads later than the routed partition's). Figures are arrivals at
SS from the top's clock ports.

S1 hung every rank pin on the spine net above it. Those nets reach a
partition's clock pin, which the global router and the parasitic estimate
count as a register clock, so they took the signal layers and their
estimate: the core_clk spine's stages took 120 to 133 ps, with 197 ps of
slew at the rank 3 pin, which stood at 500 ps.

::

  core_clk (in)                           20.3
  _25187_                AO21x2_SL        66.9   (test mux)
  clock_spine_core_clk_1 BUFx24_SL       104.9
  clock_spine_core_clk_2 BUFx24_SL       224.2
  clock_spine_core_clk_3 BUFx24_SL       350.8
  clock_spine_core_clk_4 BUFx24_SL       484.0
  u_rank3/core_clk                       548.4   (fall)

S2 gave every rank pin a tap buffer in the channel above it, so the spine
nets drive only buffers and keep the clock layers: the dfi_clk spines'
stages came to about 40 ps for 88 um. The core_clk spine also carried the
memory columns' taps and took 55 ps a stage, and its rank 3 pin stood at
321.3 ps. S3 moved the column taps to a second core_clk spine: the rank pins
then stood at 142.0 to 282.4 ps before the pads and 250.6 to 283.6 ps after
them. Below the taps the tree builder's trees were four and five levels
deep, the gated ones below the gates' own trees:

::

  core_clk (in)                                20.3
  _25187_                    AO21x2_SL         71.6   (test mux)
  clock_spine_core_clk_columns_15 to _18       112.5, 169.1, 226.8, 286.0
  clock_tap_core_clk_37      BUFx10_SL        334.0
  clkbuf_0_clock_tap_...     BUFx24_SL        363.3
  clkbuf_1_0__f_clock_tap_...BUFx24_SL        388.7
  u_even_gate.u_icg          ICGx4_L          413.2
  clkbuf_0_..._even_clk      BUFx24_SL        445.4
  clkbuf_4_0_0_..._even_clk  BUFx24_SL        488.1
  g_column[3].even_data[0]_reg/CLK            490.1   (fall)

=============================== ========= ========= =========
Tree stage, SS                  88b6d50   S1        S3
=============================== ========= ========= =========
Rank core_clk pins              307.0 to  160.4 to  250.6 to
                                308.2 ps  500.2 ps  283.6 ps
                                          (no pads) (padded)
Top core_clk flops, latest tap  518.2 ps  not run   324.4 to
tree before leaf balance                            456.5 ps
host_clk flops, latest          396.7 ps  not run   360.9 ps
cfg_clk flops, latest           323.6 ps  not run   191.7 ps
                                                    (before delay)
=============================== ========= ========= =========

The spine's stages took 40 to 57 ps for 88 to 96 um on the M6 estimate,
against the plan's 40 to 45 ps for 100 um, and the port, test mux and the
first repeater at the mux 103 to 139 ps against 80. From the west edge the
far rank pin is four stages away (353 um), so it stands near 280 ps and not
at 209 ps, and the partitions' sinks near 490 ps. The top's sinks can't pass
350 ps, so the skew across the hierarchy can't come under about 140 ps
with the spine entering at the west edge, where the statement of work puts
the clock pins, unless the partition's tree comes well under its 195 ps.

S4 copied the top's 15 clock gates once for every 16 sinks (163 copies),
kept the gates' nets out of the tree builder as in the partition, and gave
each memory column two taps, one for the flops of each half of the
column, each at the middle of its flops. The taps' trees still ran 110 to
190 ps deep below taps that stood at 150 to 320 ps on the spine, so the
latest flop of each column tap came to 330 to 478 ps before any delay, and
the leaf balancing, which brings every leaf of a clock up to its latest
flop, then put the top's core_clk flops at 500 to 540 ps.

The flow, judged at the tree stage and global route
---------------------------------------------------

The top then ran in the development build, with S4's tree stage, from
floorplan to global route on the routed partition's views of the flow
above (before its final stage's threshold swaps). The figures below are
the stage reports and the flat script on the global-route estimate of the
top and the routed partition (``make flat-timing-dev
craton_ndp_DEV_STAGE=global_route ndp_rank_DEV_STAGE=eco``), and the
hold-buffer classes on the top's global-route database (``make
hold-buffers-dev DEV_STAGE=global_route``).

=================================== =============== ====================
Figure at SS                        Release 1.0     Spine, global route
                                    (sign-off or    (flat script)
                                    flat, 88b6d50)
=================================== =============== ====================
Rank clock pins                     about 325 ps    245.4 to 265.0 ps
                                    (global route)  (core_clk spread 17.0)
Rank sinks, core_clk                493.2 to        413.9 to 455.1 ps
                                    571.0 ps
Rank sinks, dfi_clk                 same            438.9 to 466.9 ps
Rank pin to sink                    190 to 270 ps   core_clk met 195,
                                                    dfi_clk 209.9 to 211.1
Top core_clk sinks                  490.6 ps        418.1 to 495.3 ps
Top host_clk sinks                  386.5 ps        439.9 ps (skew 101.0)
Top cfg_clk sinks                   met             316.7 to 345 ps
Top dfi_clk0 to 3 sinks             359.9 to 383.9  349.8 to 399.7 ps
                                    (dfi_clk1 to 3)
Skew across the hierarchy           277.0 ps        138.4 ps
Flat setup                          -219.2 ps       host_clk -149.1 ps
                                    (dfi_clk3)
Flat hold, func (SS, FF)            -137.1, -107.5  -16.3, -42.4 ps
                                                    (dfi_clk0)
Flat hold, shift (SS, FF)           -188.3, -101.8  -105.3, -85.2 ps
Top hold buffers                    7,774, 16.35%   4,862, 10.58%
                                    (sign-off)      (global route)
=================================== =============== ====================

By class at global route: memory input 1,622 (165.5 um2), DFI 1,084
(110.6), scan shift 1,004 (102.5), other 511 (52.2), two-clock memory
writes 482 (49.0), partition to top 151 (15.1), top to partition 6 (0.6),
synchronizers 2. The top-to-partition class, 4,105 buffers at the global
route of b04a333, is gone: the partitions' flops now stand within about
100 ps of the top's. The DFI inputs, counted for the first time, are the
second class, as the Boundary hold section expects when the top repairs
them itself.

The spine's nets lie on M6 on the global route (with M7 at the taps),
except the first net of dfi_clk2's spine, which went on M4. On the
global-route estimate its stages take 41.6 to 59.4 ps for 82 to 90 um,
54.7 ps per 100 um on average, against the plan's 40 ps.

What is still missed, read from the paths:

* The top's core_clk flops stand up to 495 ps. A column tap far along the
  spine stands near 300 ps, and the builder's trees below the taps are
  three to five levels deep, so the latest column flop is near 440 ps, and
  the leaf balancing brings every core_clk leaf up to it.
* The rank pins stand at 245 to 265 ps, 30 to 50 ps after the plan's
  window: four spine stages of about 50 ps from the west edge, the test
  mux and the first repeater (about 105 ps with the port) and the taps.
* host_clk: its one tap at the north-edge mux feeds 1,297 flops through a
  register tree six levels deep (440 ps), and flat setup on host_clk paths
  is -149.1 ps.
* Flat hold in dfi_clk0 and in shift mode: the top's dfi_clkN flops and
  taps and the scan side of the muxes stand 100 ps and more apart from the
  ranks' flops.

None of these went on to detailed routing, since the windows are not met
at global route.

S5 then split each column's core_clk flops into taps of at most 200 flops
each (seven taps in all), from the same placement and views. The latest
flop below the column taps came to 268.7 to 436.1 ps before any delay,
against 271.5 to 436.6 ps with two taps a column, and to 459.7 to 512.9 ps
after the leaf balancing, against 455.6 to 472.3. The depth below the far
taps does not follow from their flop count, so S5 is not in the flow; the
paths below column 3's taps were read next. Below the tap at the north
half of column 3 the latest flop (``even_data[127]_reg``, 480 ps on the
falling edge) has the tap (54 ps, with 70 um of wire from the spine), then
the builder's root, one level and a leaf buffer (96 ps) and the gate copy
(38 ps). The leaf buffers there drive four gate copies each, since the
builder clusters the gates, which it counts as sinks with insertion delay,
in fours. S6 gave the builder clusters of 20 for those sinks as well; its
tree builder had not finished after 20 minutes (S4's took about 4) and it
was stopped, so that setting is not judged.

Trees from the sinks up (trials T1 to T9)
-----------------------------------------

The trials above left the top's core_clk flops at 455 to 473 ps after the
leaf balance, with three to five builder levels under every tap. Trials T1
to T9 replaced the tree builder below the taps and were each judged on the
top's tree stage from one placement (that of S4's build, before 30c2ae9)
with the earlier routed partition's views; the figures are the stage's own
report at SS (``insertion_max`` counts the memory clock pins too) and the
stage's log. Each trial changed what the one before it showed.

=== ============================================== ========= ======== ======== ===== ======== ===========
Run Change                                         core_clk  cfg_clk  host_clk Split Hold     Rank pins
                                                   max, ps   max, ps  max, ps  bufs  buffers  padded to
=== ============================================== ========= ======== ======== ===== ======== ===========
T1  own trees below the taps (build_tap_tree),     see text
    column taps moved into the channel
T2  clocks propagated for the whole stage          373.1     352.8    408.6    74    3,048    263.1 ps
T3  spine stages of at most 125 um                 380.1     352.3    408.6    107   2,865    243.3 ps
T4  leaves and gate copies within 50 um            380.1     348.9    408.5    96    3,261    243.3 ps
T5  gate copies ICGx5 SLVT of 12 flops, leaves 12  365.9     350.4    451.0    31    3,397    243.3 ps
T6  memory clock pins on taps of their own         491.8     354.9    414.9    33    5,271    243.3 ps
T7  leaf drivers weakened to BUFx10 at most,       490.5     329.5    408.3    30    5,166    243.3 ps
    leaves of 10
T8  memory pins two a buffer, the tap's place      380.1     329.5    408.2    30    3,479    243.3 ps
    counted in the span
T9  clusters cut at the median until both count    335.1     323.3    312.6    0     3,504    243.3 ps
    and span limits hold (the flow, 478e4d1)
=== ============================================== ========= ======== ======== ===== ======== ===========

What each run showed:

* T1: with the tree builder gone, nothing made the clocks propagated, and
  the stage's delays and pads were computed on ideal clocks. Read again
  with propagated clocks, host_clk's tap had 98.8 ps of slew where the
  stage had read 15.8, and its flops stood at 489 to 527 ps, not 345.
* T2 and T3: 125-um stages put rank 3's pin three stages from the mux,
  not four; the rank pins' pad target came 20 ps earlier. A stage took
  about 42 ps for 90 um and 54 ps for 118 um on the placement estimate,
  and moving the column taps into the channel took their input wires off
  the spine (the columns' stages had been 50 to 57 ps for 90 um).
* T3: dfi_clk3's 13 flops (reset synchronizer and lockup latches) lay in
  one leaf across the die, 460 to 480 ps; T4's 50-um span on leaves and
  gate copies brought them to 338 ps.
* T4 and T5: the leaves over the 40-ps slew limit were split behind a
  second buffer, which made them the latest leaves, and the second leaf
  balance lifted every core_clk leaf by about 32 ps. ICGx4 LVT copies of
  16 flops stood at 41 to 44 ps of slew; ICGx5 SLVT copies of 12 left 31
  splits.
* T6: the memory clock pins had hung on the flops' own nets, each through
  a BUFx4, and their wires made those flops later (host_clk's by up to
  100 ps). On taps of their own, host_clk's first leaf balance came to
  344.5 ps, from 372.5 ps in T5. The memory taps of columns 2 and 3 drove
  three 25-fF pins 90 um away themselves and stood at 471 and 501 ps with
  535 ps of slew, since the span check left the tap's own place out (T8
  fixed both).
* T7 and T8: the leaves still split were gate copies and leaf buffers with
  one far flop in an equal-count cluster (80 to 115 ps of slew). T9 cuts a
  cluster at the median of its longer side until both its count and its
  span are within limits: no leaf split, and the second leaf balance no
  longer moves the targets (core_clk 352.7 and 354.9 ps, host_clk 322.7
  and 323.6 ps on the stage's late arrivals).

T9's spine report: rank pins 214.6 to 235.9 ps after the pads, the taps'
latest flops 318.6 to 360.0 ps (dfi_clk1 360.0, core_clk at most 352.6),
memory pins leading their writers by 3.1 to 52.4 ps (column 3's index regfile
and odd SRAM by 3.1 and 3.9 ps, against 35). Judged at the tree stage only; the build of the flow
follows in the section below.

The flow of 478e4d1, judged at the tree stage and global route
-----------------------------------------------------------------

The top then ran from floorplan to global route in the development build
with T9's tree stage, on the views of the partition built with the
-60 ps DFI minimum (faf7622, ECO stage of 368cb36; signed off, see the
partition's record). Figures as in the section on the flow above: the
flat script on the top's global-route estimate and the routed partition
(``make flat-timing-dev craton_ndp_DEV_STAGE=global_route
ndp_rank_DEV_STAGE=eco``) and the hold-buffer classes on the top's
global-route database (``make hold-buffers-dev DEV_STAGE=global_route
DEV_LEVELS=craton_ndp``).

=================================== ==================== ====================
Figure at SS                        Spine, 4c925e9,      Spine, 478e4d1,
                                    global route         global route
=================================== ==================== ====================
Rank clock pins                     245.4 to 265.0 ps    200.8 to 224.8 ps
Rank sinks, core_clk                413.9 to 455.1 ps    379.2 to 415.3 ps
Rank sinks, dfi_clk                 438.9 to 466.9 ps    394.5 to 431.3 ps
Rank pin to sink                    core_clk met 195,    core_clk 191.4,
                                    dfi_clk 209.9-211.1  dfi_clk 210.2-211.1
Top core_clk sinks                  418.1 to 495.3 ps    318.4 to 377.0 ps
Top host_clk sinks                  439.9 ps             308.8 to 334.1 ps
Top cfg_clk sinks                   316.7 to 345 ps      308.7 to 319.7 ps
Top dfi_clk0 to 3 sinks             349.8 to 399.7 ps    301.2 to 386.3 ps
Skew across the hierarchy           138.4 ps             106.6 ps
Flat setup                          host_clk -149.1 ps   host_clk -19.1 ps
Flat hold, func (SS, FF)            -16.3, -42.4 ps      met, -12.6 ps
                                    (dfi_clk0)           (dfi_clk0)
Flat hold, shift (SS, TT, FF)       -105.3, not listed,  -21.6, -51.6,
                                    -85.2 ps             -71.6 ps
Top hold buffers                    4,862, 10.58%        2,806, 6.68%
Spine stage, per 100 um             54.7 ps (12 stages)  45.7 ps (9 stages)
=================================== ==================== ====================

By class at global route: memory input 1,068 (109.0 um2), scan shift 959,
two-clock memory writes 442, other 327 (33.4 um2), top to partition 6,
DFI 4 (0.4 um2), synchronizers and partition to top 0. The DFI class fell
from 1,084 to 4 with the partition's -60 ps minimum on its DFI inputs, and
the top's share meets the 10% target at global route. The tree stage's own
report read core_clk 355.4, cfg_clk 334.9 and host_clk 328.5 ps (the
stage's latency report, memory pins included) and 2,731 hold buffers.

What the flat paths show:

* The functional FF hold miss is the lockup latches of dfi_clk0's chains
  into their ``scan_out`` ports (-12.5 ps), a port budget against the
  top's own dfi_clk0 registers.
* The shift-mode misses are the top's core-to-host synchronizers
  (``u_index_write.u_free_sync``, ``u_result_read.u_write_sync``), a
  core_clk ``d_reg`` into a host_clk ``stage[0]``, launched near 334 ps
  and captured near 435 ps at FF: in shift mode every tree runs on
  scan_clk, and the host_clk mux on the north edge is reached over a
  repeated wire whose delay doesn't shrink at FF as the other trees' delay
  cells do. Both ends are the top's, so the top's own closing rounds see
  and repair them.
* The top's dfi_clk0, 1 and 3 sinks (reset synchronizers and the lockup
  latches) reach 372 to 386 ps, and core_clk's latest 377 ps: the caps
  are met at the tree stage on the placement estimate and missed by up to
  36 ps on the global-route estimate.
* The rank pins stand within 24 ps, but the partitions' dfi_clk trees
  take 210 to 211 ps from the pin against 195, so the partitions' latest
  sinks reach 431 ps and the skew across the hierarchy 106.6 ps.

Detailed route then took 16 minutes at 12 threads and ended with no
violation; on its extraction host_clk setup was -11.7 ps and hold -0.6 ps
at SS and -33.9 ps at FF, which the ECO stages repair.

Trial T10 (not in the flow): flop target 320 ps
------------------------------------------------

On the global-route estimate every tap tree stood 15 to 35 ps later than
on the placement estimate of the tree stage, so T10 padded the taps to a
latest flop of 320 ps instead of 340, from the same placement and views,
and was judged flat at global route as above. The dfi_clkN sinks came to
315.3 to 359.9 ps (from 348.8 to 386.3) and host_clk to 303.2 ps, but
core_clk's latest stayed at 377.4 ps, the skew across the hierarchy rose
to 109.8 ps (106.6), and core_clk flat setup fell to -85.7 ps, with
functional hold at FF -25.3 ps in dfi_clk0. T10 is not in the flow. The
latest core_clk flop on the global-route estimate,
``g_column[1].u_link_fetch.buffer[243]_reg`` at 369.5 ps late, stands
behind its tap (223.2 ps at the tap's input), a
level buffer, a gate copy (322.9 ps) and two leaf-balance buffers
(46 ps): the leaf balance had brought its leaf up to the latest leaf of
the tree stage, 352 ps, and the global-route estimate adds the rest.

The flow routed and signed off (development build)
---------------------------------------------------

The same build went on through detailed route, the ECO sessions, the
closing and trim rounds and the final stage with the flow of c7d95e1 (the
trees of 478e4d1; the first closing route had stopped on a missing
``source`` line, which c7d95e1 adds, and the rounds ran again), and ``RECORD=1 scripts/signoff_all.sh`` then ran the whole
sign-off of both levels and the project's scripts on the routed databases.
The partition's own record is in ``runs/signoff.csv``; the top's run
failed, so its figures below are from its report and are not recorded
there.

========================================= ================= =================
Figure                                    Release 1.0       This build
========================================= ================= =================
Top sign-off                              SIGNOFF PASS      **SIGNOFF FAIL**,
                                                            28 checks passed,
                                                            clocks failed
Top setup, hold (whole run)               +8.2, +10.1 ps    +17.6, +9.0 ps
Top power                                 141.4 mW          144.8 mW
Top hold buffers (layout targets)         7,774, 16.35%     3,358, 7.87%
Partition hold buffers                    1.61%             1,953, 3.00%
                                                            (DFI class 518)
Flat setup, func SS                       -219.2 ps         met
Flat hold, func FF                        -107.5 ps         -1.6 ps
                                                            (dfi_clk0)
Flat hold, shift SS, TT, FF               -188.3, -135.0,   -34.8, -41.6,
                                          -101.8 ps         -46.4 ps
Top core_clk sinks (flat, SS)             490.6 ps          292.6 to 374.8
Top dfi_clk0 to 3 sinks                   359.9 to 383.9    268.9 to 393.5
Top host_clk sinks                        386.5 ps          met, from 280.0
Skew per domain, top                      at most 72.8      core_clk 82.2,
                                                            dfi_clk1 82.5,
                                                            dfi_clk3 84.2 ps
Skew across the hierarchy                 277.0 ps          135.7 ps
Rank clock pins                           about 325 ps      195.9 to 253.6 ps
========================================= ================= =================

The one failed item of the top's run is the port skew of core_clk at SS:
``g_lockup[12]`` stands 63.3 ps after the mean of core_clk's 28 port
registers (311.4 ps), against 62.5 ps (5% of the period), and four more
lockup latches with it; at TT the same figure is 15.7 ps and at FF
12.7 ps. The mean counts the ranks' clock pins, which stand at 198.9 to
253.6 ps flat, and the five latches hang on core_clk's tap at the west mux
behind nine BUFx4 tap delay cells and a leaf delay buffer. The tree stage
padded that tap at SS on the placement estimate, by the rising edge; the
latches are low-enabled, and the likely reason for the 20 ps between the
two readings is the falling edge through that chain of cells, which was
not measured. A scripted session that would move such port
registers ahead of their leaf delay buffer was tried on the routed
database and moved none, since it measured the rising edge (the latches'
late rising arrival read 354.5 ps); it is not in the flow.

The flat misses, read from the paths:

* Shift-mode hold at FF (-46.4 ps) is inside rank 3, its dfi_clk to
  core_clk synchronizers (``dfi_busy_reg`` into ``u_busy_sync``): after
  routing, rank 3's core_clk pin stands at 253.6 ps and its dfi_clk pin at
  195.9 ps, where the tree stage padded all eight pins to 243.3 ps within
  10 ps, so in shift mode the partition's two trees no longer meet.
* The top's sinks over the cap and the per-domain skews over 80 ps are
  the west taps' delay chains (dfi_clkN's reset synchronizers and lockup
  latches, core_clk's west-strip flops) and the latest column leaves, both
  padded at the tree stage on placement estimates, which the routed
  extraction reads 20 to 40 ps later.
* The skew across the hierarchy (135.7 ps) is the latest rank sinks
  (core_clk 428.3 ps, behind rank 2's and rank 3's pins at 241.4 and
  253.6 ps) against the top's earliest core_clk sinks (292.6 ps).

The spine on the routed extraction (the final stage's spine report of the
same build): 45.7 ps per 100 um over nine stages, against the plan's 40,
and the same mean as on the global-route estimate, but not the same
stages. The detailed router put 56.5 um of core_clk's second spine net on
M4 and 13.2 um on M5 (a stage of 75.4 ps for 118 um, against 50.6 ps at
global route), 28.7 um of its first net on M4, and all of dfi_clk2's first
net on M4 (85.0 um), as global route already had. That is why rank 2's and
rank 3's core_clk pins came 17 to 29 ps later than at global route while
their dfi_clk pins did not, and why rank 3's two pins stand 58 ps apart in
shift mode. The spine's nets keep the clock layer range (M6 and M7) at
global route, but nothing holds the detailed router to it.

The port-skew session (c95065e)
-------------------------------

``flow/eco_port.tcl`` then ran on the same build's trim rounds: it read
g_lockup[9] to [13] at 374.5 to 374.8 ps against a mean of 311.6 ps over
core_clk's port registers (as the sign-off run read them), moved the five
latches ahead of their leaf delay buffer, removed that buffer and routed
the one changed net with no violation. The top's whole sign-off run on the
new final database then read core_clk's port skew at SS as 42.2 ps (at
most 62.5), with every other item as before; the run still said SIGNOFF
FAIL, because the pending row for that item had nothing left to fail
under, and the row was removed. Flat timing on that run's extraction: the
top's core_clk sinks now reach 353.6 ps (from 374.8) and core_clk's skew
is met, but the five latches' paths to ``scan_out[9]`` to ``[13]`` now
miss functional hold at FF flat by up to -8.9 ps, against the ranks'
later flops in the flat mean, while the top's own run meets it. Every
other flat figure is as in the table above.
A second whole run of the top (``signoff run --record``, its own output
folder) with the row removed said SIGNOFF PASS, 29 checks: setup
+17.6 ps, hold +8.3 ps, power 144.8 mW, written to ``runs/signoff.csv``.
``make hold-reports`` on this database: hold met in both modes at SS, TT
and FF at the top (shift FF +9.0 ps), the hold-buffer share 7.87%, and
the flat figures as above.

Spine rows off the power straps (d0420ba)
-----------------------------------------

The spine's repeaters stood on rows at the channel's middle plus a fixed
offset of 1.08 um a step. The top's M6 straps come in pairs (VSS and VDD,
0.288 um wide, 0.672 um for the pair) every 4.32 um, and three of the six
rows fell under a pair: core_clk's at 154.6 um (pair 154.30 to 154.97),
dfi_clk2's at 150.3 and dfi_clk3's at 158.9. The global router's cells are
0.57 um tall, so a row under a pair has almost no M6 capacity: global route
put the whole of dfi_clk2's first net on M4, and the detailed router, held
to a guide whose M6 was strap, ran core_clk's second net in short pieces on
M4 between M6 stretches on the tracks next to the pair (28.7 um of the
first net and 56.5 um of the second on M4).

d0420ba reads the straps on the clock wire layer across the channel and
puts the rows in the bands that they leave free, two to a band at a third
and two thirds of its width, in the bands nearest the channel's middle
(``spine_rows`` in ``flow/craton_ndp/clock_procs.tcl``): 151.86, 153.08,
156.18, 157.40, 160.49 and 161.69 um, each at least 1.2 um from a strap.
The top was built again from its tree stage on the same placement and the
same partition views (development build), first in a scratch folder at 6
routing threads and then in the development folder at the flow's 12; the
tree stage, global route and detailed route came out identical in both.

=================================== ================ =====================
Spine                               c95065e          d0420ba
=================================== ================ =====================
Spine nets on M4, global route      one net, 89.5 um none
Spine nets on M4, detailed route    five nets,       at most 0.5 um a net
                                    200.2 um in all
Stage core_clk_3, routed            75.4 ps          45.8 ps
Mean per 100 um, routed (9 stages)  45.7 ps          41.3 ps (final stage)
=================================== ================ =====================

Flat timing at global route (``make flat-timing-dev``, partition at its
ECO stage) reads much as c95065e's did at global route: the top's core_clk
sinks 315.5 to 379.9 ps, dfi_clk0 to 3 up to 392.3 ps, the skew across
the hierarchy 116.4 ps (106.6 before), with the rank pins 200.9 to
227.1 ps on the estimate. It also read functional setup at SS -85.1 ps on
``scan_in[41]`` into rank 2: global route had put that port's 302-um net
from the west edge to rank 2's south edge on M2 (on M6 before), and the
partition's hold buffer behind it took 708.8 ps for the slow edge. The
routed build's ECO sessions repair it with the rest (the top's final
stage: setup +5.1 ps, hold +10.0 ps in the flow's own report), and flat
functional setup passes on the routed extraction (below).

The whole sign-off of the top on this build (``scripts/signoff_all.sh``,
no record) said SIGNOFF FAIL on one check, electrical: 19 input pins of
one net over the 320-ps slew limit, up to 371.1 ps at SS (net2768, a
BUFx5 driving 28 loads over 173 um of M2 and M3, where the closing rounds'
slew repair, which reads placement estimates with a 15% margin, had seen
it under the margin). Every other check passed, 29 in all: setup
+27.3 ps, hold +10.0 ps, power 144.8 mW; port skew and the clock checks
passed. Layout targets passed. Flat timing on that run's extraction:

=================================== ================ =====================
Flat, on the sign-off extraction    c95065e          d0420ba
=================================== ================ =====================
Rank pins, SS                       195.9 to 253.6   196.0 to 220.0 ps
                                    ps
Rank 3, core_clk less dfi_clk pin   57.7 ps          21.6 ps
Top core_clk sinks                  292.6 to 353.6   296.8 to 358.8 ps
Top dfi_clk0 to 3 sinks, latest     393.5 ps         392.7 ps
Rank sinks, latest                  428.3 ps         414.2 ps
Skew per domain, top                dfi_clk1 82.5,   dfi_clk3 83.7 ps
                                    dfi_clk3 84.2 ps (others at most 72.5)
Skew across the hierarchy           135.7 ps         **95.8 ps** (met)
Setup, both modes                   met              met
Hold, functional, FF                -8.9 ps          **met** (TT and FF)
Hold, shift, SS, TT, FF             -34.8, -41.6,    -21.9, -22.2,
                                    -46.4 ps         -30.3 ps
=================================== ================ =====================

The shift-mode misses are now inside rank 2, the other way round: from
core_clk flops into dfi_clk flops (``core_ref_limit[3]_reg`` into
``ref_limit[3]_reg``). In shift mode the two pins of a rank stand apart by
the difference of their clocks' scan sides: the tree stage delays each
mux's scan input until the latest flop of each of the top's trees meets
one target (624.4 ps at SS), so dfi_clk2's scan side took five delay
buffers and a pad where core_clk's took four, and rank 2's dfi_clk pin
reads 301.0 ps against its core_clk pin's 251.6 at FF. The partition meets
hold in shift mode with both pins at the same time (its own sign-off), and
the top can repair nothing inside it. The scan side delays should bring
each rank's pins together in shift mode, as the tree stage already does
in the functional mode, and leave the top's own trees' shift-mode skew to
the top's hold repair; that is not built yet.

The same build with the extracted slew repair (516fd8f)
-------------------------------------------------------

516fd8f adds an extracted slew pass to the functional round at SS of the
closing and the trim rounds (``repair_signal_wires``), after the clean
rebuild of fef13e8 and the build above each failed sign-off on one net's
slew. The top was built again from its closing rounds on the same
databases: the closing round placed 124 repeaters on 83 nets, most of them
long nets into rank pins that read 380 to 1,100 ps at the pin, and the
trim round 11 more; the final stage's own slew report is empty (setup
+7.3 ps, hold +10.0 ps). ``RECORD=1 scripts/signoff_all.sh`` then said
SIGNOFF PASS for the top, 29 checks: setup +30.1 ps, hold +9.8 ps, power
144.8 mW, written to ``runs/signoff.csv``; layout targets passed with the
top's hold-buffer share at 7.66% (3,282 buffers). Flat timing on that
run's extraction:

=================================== =====================================
Flat, on the sign-off extraction    516fd8f
=================================== =====================================
Spine (final stage's report)        40.7 ps per 100 um, at most 0.5 um
                                    of M4 on any spine net
Rank pins, SS                       196.0 to 220.0 ps
Top core_clk sinks                  296.8 to 358.9 ps
Top dfi_clk0 to 3 sinks, latest     392.0, 374.2, 379.4, 331.1 ps
Skew per domain, top                at most 79.1 ps (dfi_clk2), met
Skew across the hierarchy           92.6 ps, met
Setup, both modes                   met
Hold, functional, SS, TT, FF        met
Hold, shift, SS, TT, FF             -22.9, -26.6, -34.6 ps
=================================== =====================================

The insertion cap and shift-mode hold inside the ranks stay open, with the
causes given above.
