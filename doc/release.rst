Release
=======

A release of Craton-NDP is one commit whose checkout rebuilds both levels
and signs them off, with the hand-off views and the hold reports that chip
integration takes (``doc/integration.rst``).

Release 1.0
-----------

**Not cut.** Release 1.0 needs SIGNOFF PASS at both levels from one clean
checkout, and ``signoff run signoff/NAME.toml --release`` at each level.
Neither has happened on one commit yet, so no ``--release`` run has been
made and no commit is tagged.

State of the levels:

* ``ndp_rank``: SIGNOFF PASS, whole run with ``--record`` on the layout of
  the flow of 5f93357 (figures in 927d5ed). A clean checkout rebuilt it
  from RTL byte for byte (every database, the netlist, DEF, LEF and the
  Liberty views; only the GDS and SPEF headers' dates differ), and its whole
  run there again says SIGNOFF PASS with the same figures (checkout of
  6d32f7c; the partition's stages ran at fbeef09, whose partition inputs
  are the same, and make reran none of them after the checkout moved).
  ``make hold-reports-ndp_rank`` passes in both modes at SS, TT and FF, with
  1.61% hold buffers.
* ``craton_ndp``: ``RECORD=1 make -j2 signoff`` ran from a clean checkout
  of 88b6d50; every top stage was built in that folder, and the partition's
  stages were up to date there from inputs of identical content. The
  partition's run says SIGNOFF PASS again. The top's run says SIGNOFF FAIL
  only on the pending rows of the clocks and electrical checks, under which
  nothing failed: every timing item passes in both modes at SS, TT and FF
  (setup +8.2 ps, hold +10.1 ps), and so do clock-pin slew (43.8 ps at TT),
  Liberty slew (304.7 ps at SS), DRC, LVS, IR, power, routing and levels;
  its figures are recorded in ``runs/signoff.csv``. The two rows are
  removed, and ``signoff run --only electrical,clocks`` on the same layout
  then passes both; no whole run has judged the top since. ``make layout-targets``
  (hold-buffer share 16.35%) and ``make flat-timing`` fail
  (``signoff/pending``).
* ``make hold-reports-craton_ndp`` and ``make handoff`` ran on cc665cc over
  the top of e4d7979 and the partition of 5f93357, not on the top of
  88b6d50; the top's per-level hold passed there, its flat hold and
  hold-buffer share missed (``runs/hold_reports.rst``).
* No ``--release`` run at either level: release 1.0 is not made, since the
  release bars allow nothing open and the top's hold-buffer share, flat
  timing and insertion caps are.

Open items: both insertion caps and the skew across the hierarchy, the
top's hold-buffer share (16.35% against 10%), flat timing
(``signoff/pending``), and a whole run of the top without the stale rows.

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
and the routing stages' own counts (8 in the partition, 12 at the top) are
fixed, and a run repeats exactly at those counts. The partition's whole
sign-off then runs beside the top's build, and the top's beside the
project's scripts; flat timing follows the top's run, whose netlist and
extraction it reads. On 15 cores shared with other runs, the partition took
two hours from RTL to its views and 47 minutes for its sign-off, and the top
about three hours from its tree stage to GDS through the ECO sessions and
the closing and trim rounds.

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
