Release
=======

A release of Craton-NDP is one commit whose checkout rebuilds both levels
and signs them off, with the hand-off views and the hold reports that chip
integration takes (``doc/integration.rst``).

Release 1.1, not cut: the rebuild of fef13e8
--------------------------------------------

Release 1.1 was to be cut from fef13e8 (the clock spine with trees from
the sinks up, the partition's -60 ps DFI minimum and the port-skew
session). A clean checkout of fef13e8, with ``build/`` a link to an empty
scratch folder and the locked limits beside it, ran ``RECORD=1 make -j2
signoff``. The partition rebuilt from RTL and signed off, its ``--release``
run passed, but the top's whole sign-off run said **SIGNOFF FAIL** on its
electrical check, so release 1.1 was not cut and release 1.0 stays the last
release. The failing net and the repair that answers it are below and in
``runs/clock_spine.rst``.

================================================= ============================
Run (clean checkout of fef13e8, empty build/)     Verdict
================================================= ============================
Partition, whole sign-off run (``--record``)      SIGNOFF PASS, 27 checks,
                                                  1,336 s; setup +63.2 ps,
                                                  hold +2.2 ps, power
                                                  10.12 mW, lock check passed
``signoff run signoff/ndp_rank.toml --release``   SIGNOFF PASS, 28 checks,
(own ``--out``, 4 jobs)                           2,458 s
Top, whole sign-off run (``--record``)            **SIGNOFF FAIL**, 28 passed,
                                                  electrical failed; setup
                                                  +3.5 ps, hold +10.0 ps,
                                                  power 143.9 mW; 3,254 s
``make layout-targets``                           PASS: top hold-buffer share
                                                  8.44% (3,544 buffers),
                                                  partition 3.00%
``make targets-selftest``, scan shift at both     PASS
levels (14 and 63 chains), ``make fourstate``
``make flat-timing``                              FAIL: see below
``make hold-reports``, partition                  PASS (hold in both modes
                                                  at SS, TT and FF, hold-
                                                  buffer share), 171 s
``make handoff``, partition                       manifest written, 86 s
Top: ``make hold-reports``, ``make handoff``,     not run: the top failed
``--release``                                     its sign-off (the
                                                  ``--release`` run was
                                                  started and stopped)
================================================= ============================

The electrical check failed on slew: 14 pins at SS and TT and 17 at FF
over the 320-ps limit, the worst 349.4 ps at FF, all on one net that a
port buffer (``wire5008``) drives to the SE pins of the flush-capture
clock gate copies of memory column 1. The closing rounds' slew repair
reads placement estimates with a 15% margin, and that net read under it.
The development build of c95065e, whose top came from other partition
views, had passed the same check; the rebuild shows that the margin does
not hold every net. The ECO rounds now add an extracted slew pass
(``repair_signal_wires`` in ``flow/eco_round.tcl``).

Flat timing on the rebuild's sign-off extraction (``make flat-timing``):
setup met in both modes; insertion at SS core_clk up to 356.2 ps,
dfi_clk0, dfi_clk1 and dfi_clk3 up to 367.8, 371.5 and 350.2 ps (cap 350);
skew per domain met (dfi_clk3 79.0 ps); skew across the hierarchy
134.6 ps (100); functional hold at FF -7.8 ps (core_clk) and -15.4 ps
(dfi_clk0); shift-mode hold at SS -12.8 ps, at TT -23.3 ps and at FF -29.7 ps. The
``make -j2 signoff`` run was stopped during this, its last step, by a
command meant for another run; ``make flat-timing`` itself went on to its
end, so its figures stand, but the run's summary file was not written.

The partition repeated exactly: its detailed-route report from the empty
folder equals that of the development folder, byte for byte, and its
sign-off figures equal the development build's (release 1.0's review,
item 4, for the partition). The top's placement could not be compared the
same way, since its partition views came from a different ECO route
repair; the top's tree stage, global route and detailed route did repeat
exactly between two folders on one placement, and detailed route gave the
same result at 6 and at 12 threads (``runs/clock_spine.rst``).

Wall times of the rebuild, from the stages' log files, with development
builds of the top running beside it (load average 10 to 19 on 15 cores):

=============================== ============== ===========================
Stage                           Wall time      Note
=============================== ============== ===========================
Synthesis, both levels          1.5 min
Partition, floorplan to         7 min
placement
Partition, tree stage, global   3.5 min
route
Partition, detailed route       17.5 min       14 threads
Partition, ECO sessions 1, 2    1.6 min
Partition, ECO session 3        59.6 min       its route of the changed
                                               nets stopped at DRT-1231,
                                               the retry at DRT-0206, and
                                               every wire was routed again
Partition, final stage, views   2 min
Partition, whole sign-off run   22.3 min       beside the top's build
Top, floorplan to placement     5.6 min
Top, tree stage, global route   5.6 min
Top, detailed route             10.5 min       12 threads
Top, ECO sessions               6.9 min
Top, closing rounds             25 min         route of their nets 22.9
Top, trim rounds                8.4 min
Top, port session, final stage, 2.7 min
GDS
Top, whole sign-off run         54.2 min       8 jobs
Flat timing                     13 min         ``make flat-timing``
=============================== ============== ===========================

From the start to the end of flat timing: 3 h 46 min, against about
8 h 45 min for release 1.0's flow. The partition's ECO route decides most
of the rest: when its route of the changed nets goes through, the stage
takes 7 to 20 minutes instead of 60.

Release 1.0
-----------

Release 1.0 is cut from the databases that a clean checkout of 42f84ce
built, whose design and flow files are those of 88b6d50. Its tag, ``v1.0``,
stands on the commit that records these runs, which changes only documents
and run records. **The design is not signed off.** Both levels say SIGNOFF
PASS, and so does each level's ``--release`` run, but the project's own
scripts miss three targets after three recorded attempts each
(``signoff/pending``):

============================= ================== ===========================
Target                        Specification      Release 1.0
============================= ================== ===========================
Insertion, top sinks at SS    at most 350 ps     core_clk 490.6 ps, host_clk
                                                 386.5, dfi_clk1 to 3 359.9
                                                 to 383.9 (cfg_clk and
                                                 dfi_clk0 met)
Skew across the hierarchy     at most 100 ps     277.0 ps
Flat timing                   no negative slack  func setup -219.2 ps
                                                 (dfi_clk3), func hold -137.1
                                                 ps at SS (dfi_clk0), shift
                                                 hold -188.3 ps at SS
Hold-buffer share, top        at most 10%        16.35% (7,774 buffers,
                                                 792.8 um2)
============================= ================== ===========================

The runs, all in one clean checkout of 42f84ce, with ``build/`` a link to an
empty scratch folder when the stages were first built there:

================================================= ============================
Run                                               Verdict
================================================= ============================
``RECORD=1 make -j2 signoff``, ``ndp_rank``       SIGNOFF PASS, 26 checks,
                                                  1,274 s
``RECORD=1 make -j2 signoff``, ``craton_ndp``     SIGNOFF PASS, 28 checks,
                                                  4,048 s
``make layout-targets``                           FAIL: the top's hold-buffer
                                                  share
``make flat-timing``                              FAIL: insertion caps, skew
                                                  across the hierarchy, flat
                                                  setup and hold
``make targets-selftest``                         PASS
Scan shift, ``ndp_rank`` and ``craton_ndp``       PASS, 14 and 63 chains
``make fourstate``                                PASS, 30 output ports
``make hold-reports``                             FAIL: the top's flat hold
                                                  and hold-buffer share; per
                                                  level both pass
``make handoff``                                  both manifests written
``signoff run signoff/ndp_rank.toml --release``   SIGNOFF PASS, 27 checks
``signoff run signoff/craton_ndp.toml --release`` SIGNOFF PASS, 29 checks
================================================= ============================

Every stage of both levels was up to date in that folder, from the build of
88b6d50 with inputs of identical content, so make ran only the sign-off and
the scripts. Both levels' figures equal those in ``runs/signoff.csv``. The
checkout has no locked limits beside it, so its runs report the lock check
as not applicable; ``signoff lock`` passes in the development checkout.

``make ci`` passed on a fresh clone of the tagged commit with an empty
HOME (12 of 12 steps, 1,077 s wall).

The top's layout comes from a place stage that did not repeat exactly
between two build folders (README), so a rebuild from an empty folder may
move its timing figures by a few ps. The release views are the ones that
``make handoff`` wrote in that checkout. They are not committed.

Building a release
------------------

From a clean checkout, with the tools that the README names on the path and
``build/`` empty (a link to a scratch folder serves):

.. code-block:: sh

   make -j2 signoff      # both levels to GDS, each level's whole signoff run
                         # and the project's own scripts
   make hold-reports     # hold in both modes at SS, TT and FF, per level and
                         # flat, and the hold-buffer report by class
   make handoff          # GDS, LEF, netlist, Liberty and SPEF per corner and
                         # both SDCs of each level, with a manifest
   signoff run signoff/ndp_rank.toml --release
   signoff run signoff/craton_ndp.toml --release

``make -j2 signoff`` runs the partition first: the top's floorplan, placement
and trees read the partition's abstract LEF and its Liberty views at SS, TT
and FF, each written in an OpenROAD session of its own from the routed
partition. Each stage saves its database under ``build/<level>/`` and runs
again only when the content of its inputs changes; ``THREADS`` (default 4)
and the routing stages' own counts (14 in the partition, 12 at the top) are
fixed, and a run repeats exactly at those counts. The partition's whole
sign-off then runs beside the top's build, and the top's beside the
project's scripts; flat timing follows the top's run, whose netlist and
extraction it reads. In the rebuild of fef13e8 from an empty folder, on
15 cores shared with development runs, the partition took 93 minutes from
RTL to its views, the top 66 minutes from its floorplan to GDS, the top's
sign-off 54 and flat timing 13: 3 h 46 min in all (the section on the
rebuild of fef13e8 above).

What each result comes from:

============================== ==============================================
Result                         Made by
============================== ==============================================
Each level's database and GDS  ``make rank-final``, ``make top-final``
Partition views for the top    ``make rank-abstract``
Sign-off verdict and figures   ``signoff run signoff/NAME.toml`` (in
                               ``make -j2 signoff``), ``--record`` for
                               ``runs/signoff.csv``
Utilization, die, hold-buffer  ``make layout-targets``
and SLVT shares
Flat timing and insertion      ``make flat-timing``
Hold and hold-buffer reports   ``make hold-reports``
Hand-off views                 ``make handoff``
Scan shift, four-state reset   ``scripts/scan_shift.sh``, ``make fourstate``
Bench, checks and model tests  ``make ci``
============================== ==============================================

The README's table of targets is taken from one such run, and names its
commit.

Run time of the development builds
----------------------------------

A release is built from an empty ``build/`` folder in one commit, so the
whole rebuild has to fit in a working session of about five hours on
a 15-core machine. A rebuild of release 1.0's flow from empty took about
8 h 45 min: the partition 3 h 11 min to its views (detailed route 82 min at
8 threads, and 80 min for the ECO stage, which routed every wire again),
the top's build after it, then its 67-minute sign-off and 17 minutes of
flat timing.

Since then the partition routes at 14 threads, since nothing of
``make -j2 signoff`` runs beside it, and its ECO sessions route only the
nets that they change. The partition of the clock spine, built from empty
in the development build of 8f870c3's flow, took these wall times (4
threads unless given):

=============================== ============== ===========================
Stage                           Wall time      Note
=============================== ============== ===========================
Synthesis                       about 4 min
Floorplan to global placement   5.5 min
Placement                       3 min
Tree stage                      3 min
Global route                    1.7 min
Detailed route                  33 min         14 threads
ECO sessions 1 and 2            2 min
ECO session 3                   47 min         14 threads; the route of the
                                               385 changed nets stopped at
                                               DRT-1231 after about 20 min
                                               and every wire was routed
                                               again (27 min)
Final stage, GDS, four views    about 5 min
Whole sign-off run              19.6 min       8 jobs
=============================== ============== ===========================

That is about 1 h 50 min to the partition's views, and about 1 h 30 min
once the ECO route of the changed nets goes through. The top with the spine
took 14 minutes from synthesis to placement, 15 for the tree stage and 5
for global route in the same build; its later stages had not run with
the spine yet.

The next development build (partition with the -60 ps DFI minimum of
faf7622, top with the trees of 478e4d1) ran every stage of both levels,
the partition from floorplan (its synthesis was up to date) and the top
from floorplan, with two trials of 4 threads beside the partition's
stages. Wall times, from the stages' files:

=============================== ============== ===========================
Stage                           Wall time      Note
=============================== ============== ===========================
Partition, floorplan to views   65 min         ECO session 3 29 min: its
                                               route stopped at DRT-1231
                                               and every wire was routed
                                               again
Partition, ECO session 3 again  57 min         368cb36's repairs: the
                                               retry on the named cell
                                               stopped at DRT-0206, every
                                               wire was routed again, then
                                               two rounds on the 37
                                               violations' nets
Partition, final stage, views   4 min
Partition, whole sign-off run   23.4 min       8 jobs, with ``--record``
Top, floorplan to placement     5.7 min
Top, tree stage                 5.1 min
Top, global route               1.4 min
Top, detailed route             10.3 min       12 threads, 0 violations
Top, ECO sessions 1 and 2       1.3 min
Top, ECO session 3              7.4 min        580 nets routed, no retry
Top, closing rounds             about 7 min    four repair sessions and
                                               the route of 650 nets
Top, trim rounds                about 7 min    the same
Top, final stage, GDS, picture  3.2 min
=============================== ============== ===========================

The top took about 49 minutes from floorplan to its GDS, against 3 h or
more in release 1.0's flow, since its hold repair changes far fewer nets.
The partition's ECO route remains the stage that decides the rebuild's
length: 29 to 57 minutes here, where the ECO session of the top routed its
changed nets in 7. A rebuild from empty would take about 4 min of
synthesis, 65 to 95 min for the partition, 49 for the top and the top's
sign-off and flat timing after it; the top's sign-off time is in the
record below once measured.

