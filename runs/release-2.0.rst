Release 2.0
===========

Release 2.0 is revision B of both revisions. Its four configurations were
recorded with ``--record`` beside the lock on the layouts of commit
``57d0b96``, each gave SIGNOFF PASS, and ``runs/signoff.csv`` and
``runs/excerpts/`` hold their figures and reports.

Clean run
---------

A clean checkout of ``57d0b96`` beside the lock, with ``build/`` linked to an
empty folder, ran ``make signoff`` once, with no step run again by hand::

   lane: SIGNOFF PASS lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   txffe: SIGNOFF PASS txffe: 31 passed; not applicable: antenna, rebuilt, faults
   lane_final: SIGNOFF PASS lane_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   txffe_final: SIGNOFF PASS txffe_final: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: every step passed

   real	84m14.655s

Every own check passed: ``flat-timing`` and ``-final``, ``dac-timing`` and
``-final``, ``budget-check`` and ``-final``, ``target-checks`` and ``-final``
(block standard cells 130.48 mW against 139.82), ``band-ir`` and ``-final``
(worst band-centre drop 2.49 mV of 7.0), the scan-shift and four-state reset
runs of both revisions, ``check-floorplan`` placed and routed in both
revisions with ``check-floorplan-fault``, ``formal-fifo``, ``proof`` (8 of
8), ``power-operating-point`` (every level below release 1.2) and
``power-locked-breakdown``.

Every sign-off run compared its figures with the record (``record`` passed),
so the clean rebuild gave the recorded layouts.

Release bars
------------

``make release`` on the recorded layouts (54 minutes, beside the clean run)::

   lane: SIGNOFF PASS lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   lane_final: SIGNOFF PASS lane_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   txffe: SIGNOFF PASS txffe: 31 passed; not applicable: antenna, rebuilt, faults
   txffe_final: SIGNOFF PASS txffe_final: 31 passed; not applicable: antenna, rebuilt, faults
   release: every configuration passed

Continuous integration
----------------------

``.ci/run`` on a fresh clone of ``57d0b96`` with an empty HOME, while the
clean run and the release bars ran: 14 passed and ``new-line-mutants``
failed, because 89 mutant builds stopped on a precompiled header that the
compiler would not take and whose text the runner had not copied. The runner
now copies the text too; ``make new-line-mutants`` on a fresh clone of the
fixed commit then passed (base 64 caught and 5 argued, final 66 and 5, 140
mutants in 450 s). ``.ci/run`` on a fresh clone of ``8ef0129`` with an empty HOME, with the machine idle: 15 passed, 0 failed, in 9 min 42 s, and on a fresh clone of ``127b4ea``, which adds these records: 15 passed, 0 failed, in 9 min 5 s.
