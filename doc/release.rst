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
* ``craton_ndp``: built to GDS on that partition with the flow of e4d7979
  (its stages ran in one build folder across 6d32f7c and e4d7979, each
  rerun where its inputs changed). Its whole run says SIGNOFF FAIL: every
  timing item passes in both modes at SS, TT and FF (setup +1.2 ps, hold
  +10.0 ps) and so do DRC, LVS, IR, power and routing, but clock-pin slew
  at TT misses on one pin and Liberty slew at SS on 20, the timing check
  failed only on its own pending row (since removed), the levels check on
  a partition GDS whose header dates were written again after the
  partition's run (``--only levels`` passes on the GDS that the clean
  checkout's run judged), and the record check on figures not yet
  recorded. ``make flat-timing`` and the hold-buffer share miss
  (``signoff/pending``).
* ``make hold-reports-craton_ndp`` and ``make handoff`` ran on cc665cc over
  the top of e4d7979 and the partition of 5f93357; the top's per-level hold
  passes, its flat hold and hold-buffer share miss (``runs/hold_reports.rst``).
* Not run on one commit: ``make -j2 signoff`` from a clean checkout at both
  levels (the top's build alone took about three hours on 15 cores, more
  than was left), and no ``--release`` run at either level.

Open items: clock-pin slew on one lockup latch and Liberty slew on 20 pins
at the top, both insertion caps and the skew across the hierarchy, the
top's hold-buffer share (16.11% against 10%), and flat timing
(``signoff/pending``).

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
