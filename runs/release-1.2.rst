Release 1.2: metal change 1 on both revisions
=============================================

Release 1.2 is commit ``d723250``. It keeps release 1.1 of both revisions,
rebuilt from the same files, and adds metal change 1 (``CTRL`` bit 8,
``main_hold``) on its lane layouts, with four more configurations:
``lane_eco1``, ``txffe_eco1``, ``lane_final_eco1`` and ``txffe_final_eco1``.
The change itself is recorded in the run record metal-change-1.

Recorded runs
-------------

The eight configurations were run with ``--record`` beside the lock, each on
its own, on the layouts of a build of the working tree (release 1.1's built
from commit 01b0e80 and checked against its digest). Release 1.1's four gave
the figures recorded for release 1.1 unchanged. ``lane_final``'s first run
stopped with a bench that did not start (``Text file busy``, with the
machine loaded by other runs) and passed when run again; the first runs of
``txffe_eco1`` and ``txffe_final_eco1`` failed their ``cells_added`` goal,
which the frozen check gives and which cannot be measured at the tops, and
passed once the goal was taken out.

Clean-checkout make signoff
---------------------------

A clean checkout of ``d723250``, beside the lock, was built from an empty
``build/`` at eight threads a stage and two stages at a time by one ``make
signoff`` run, with no step re-run by hand. It took 88 minutes and ended with
``signoff: every step passed``:

- ``SIGNOFF PASS`` at ``lane`` (30 passed), ``txffe`` (31), ``lane_final``
  (30), ``txffe_final`` (31), ``lane_eco1`` (30) and ``lane_final_eco1``
  (30); ``SIGNOFF OPEN`` at ``txffe_eco1`` and ``txffe_final_eco1`` (30
  passed, the frozen item open on its ``tool:`` row). ``lock`` and ``record``
  passed in all eight;
- the rebuilt release layouts passed the digest of release 1.1 at all four
  levels before the change was applied, and the changed lanes have the same
  digest;
- flat timing, func: base +44.7 ps setup at SS and +8.2 ps hold at FF, final
  +45.7 and +7.6, changed base +44.7 and +8.2 (through the new logic +56.1
  and +27.6), changed final +32.9 and +7.6 (through the new logic +32.9 and
  +14.0); shift met in all four;
- ``dac-timing``: window at the top's pins 181.0 ps at SS and 85.5 ps at FF
  (limits 190 and 90) in the base and the changed base, 169.0 and 86.7 in the
  final and the changed final;
- target checks: SLVT 5.5% and 1.9% (final 4.9% and 2.9%), lane utilization
  43.48% (final 47.01%), placed standard cells 22,643 a lane and 15,541 at the
  top, block 196,685 (final 24,965, 14,900 and 214,620), the same with the
  change, channels 10.03 um, port registers at most 10.6 ps off the mean
  (final 7.5 ps), nothing in the reserved M6 bands;
- band IR at most 0.48% at a band centre (final 0.50%), the same with the
  change;
- scan shift through every chain of all four revisions, the changed lanes'
  floorplan and scan check with the change's chain lengths, four-state runs
  of every reset on all four, ``frozen-tops-eco1``, the FIFO proof,
  ``mutants-eco1`` (base 17 caught and 3 argued, final 19 and 3), and ``make
  proof``: 9 of 9 runs as expected, release 1.1's proof in 72 s of
  preparation and 572 s in the solvers, the three new proofs in about 70 s
  and 60 s each.

Two clean runs that stopped
---------------------------

Two earlier clean-checkout runs, of ``5043cee`` and of ``ebf77ef``,
stopped before any sign-off, on faults of the Makefile that a build with the
patched copies already in place had hidden:

- the changed lane's synthesis failed with ``[FLOW-005] no source files``:
  its file list was read from ``build/eco1/base/src`` while make parsed the
  Makefile, before that copy existed. The calls are now passed unexpanded and
  read when synthesis runs (``ebf77ef``); a clean clone then synthesized the
  changed lane in one make call;
- the cut-point rule stopped in the shell (``unexpected EOF while looking for
  matching `'``): the step register's name ends in a dollar sign, which the
  recipe's second expansion took for a variable. The reference is deferred
  (``d723250``); the rule, first run by make on the lane with one cell moved,
  gave the same cut points as the stage had used.

Neither fault changed a layout: the stage's database and cut points are
those of the recorded runs, which the clean run's ``record`` check matched.

Release bars
------------

``make release`` then ran ``signoff run --release`` on all eight
configurations in the same checkout, in two streams, in 63 minutes: SIGNOFF
PASS at ``lane`` (30 passed), ``txffe`` (31), ``lane_final`` (30),
``txffe_final`` (31), ``lane_eco1`` (30) and ``lane_final_eco1`` (30), with
``lock`` passed in each. ``txffe_eco1`` and ``txffe_final_eco1`` failed: at
a release nothing may be open, and their frozen item is (30 passed, failed:
frozen)::

   ERROR frozen       0 of 1 items passed, 3 s
           error run: frozen.start is the final layout itself [open: tool: ...]
   SIGNOFF FAIL txffe_eco1 (not signed off): 30 passed; failed: frozen

CI (``.ci/run``) on a fresh clone of ``5a0de8a`` with an empty HOME: 16
passed, 0 failed, in about 57 minutes with the machine loaded by the release
runs; on a fresh clone of ``b868722`` with the machine otherwise idle: 16
passed, 0 failed, in 6 minutes 2 seconds.

What is open
------------

The tops of the change are release 1.1's layouts, byte for byte, and
sign-off's frozen check refuses a start equal to the final layout, so
``txffe_eco1`` and ``txffe_final_eco1`` end SIGNOFF OPEN on that item alone
(signoff/pending), with ``make frozen-tops-eco1`` in its place. Review
findings R13 and R14 need a change of the base layers and stay open.
