Release 3.0
===========

Release 3.0 adds the 112G grade of both revisions (``clk_tx`` at 1.12 GHz)
beside the standard grade, which is release 2.0's layouts. The 112G grade's
four configurations were recorded with ``--record`` beside the lock on its
layouts (run record grade-112g, ``runs/excerpts/*_112g-signoff.txt``). The
standard grade's four were not recorded again: timed with the delivered DAC
edge of 65 ps, its tops gave release 2.0's recorded figures unchanged.

Clean run
---------

A clean checkout of ``06f55aa`` beside the lock, with ``build/`` linked to an
empty folder, ran ``make signoff`` three times.

The first run, from ``dadf621`` with four sign-off streams, was stopped after
the lane's routing check failed: its openroad was killed (-9) when the
machine ran out of memory. ``make signoff`` now runs two streams.

The second run (``06f55aa``) built both grades in about 7 minutes. Six
configurations gave SIGNOFF PASS with ``lock`` and ``record`` passed:
``lane``, ``txffe``, ``lane_final``, ``txffe_final``, ``lane_112g`` and
``lane_final_112g``. The runs of ``txffe_112g`` and ``txffe_final_112g``
stopped with ``OSError: [Errno 28] No space left on device``: the disk had
filled with the machine's older build folders, which were then removed. Of
the own checks, every one that had ended passed but ``formal-fifo``, whose
PDR on the data task hit its 600 s limit with two runs loading the machine
(load average near 40); the proof, power and target checks had not ended
when the run was stopped to give the third the machine. Its figures equal
the recorded ones:

=======================  ==============  ==============
check (second run)       base            final
=======================  ==============  ==============
flat, standard           +23.9, +8.8     +28.5, +8.6
flat, 112G               +22.8, +9.7     +23.9, +8.7
DAC window, standard     156.3, 74.3     164.6, 76.5
DAC window, 112G         166.6, 82.3     175.2, 86.7
=======================  ==============  ==============

``digest-check`` passed (``pass: 4 of 4 levels match release 2.0 (commit
57d0b96)``), and ``digest-fault`` failed the check on the band that holds the
moved cell, as it must.

The third run, on a fresh clean checkout of ``06f55aa`` with the disk
cleared, ran once as it stands, from 11:40 to 13:43 (about 124 minutes, with
the release bars running beside it)::

   lane: SIGNOFF PASS lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   lane_final: SIGNOFF PASS lane_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   txffe: SIGNOFF PASS txffe: 31 passed; not applicable: antenna, rebuilt, faults
   txffe_final: SIGNOFF PASS txffe_final: 31 passed; not applicable: antenna, rebuilt, faults
   lane_112g: SIGNOFF PASS lane_112g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   lane_final_112g: SIGNOFF PASS lane_final_112g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   txffe_112g: SIGNOFF PASS txffe_112g: 31 passed; not applicable: antenna, rebuilt, faults
   txffe_final_112g: SIGNOFF PASS txffe_final_112g: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: every step passed

Every sign-off run passed ``lock`` and ``record``, so the clean rebuilds gave
the recorded layouts of both grades. All 51 own steps passed for both
grades: ``digest-check`` and ``digest-fault``, flat and DAC timing, the budget
sums (standard 44.9/44.6 and 49.6/30.1 ps, 112G 97.1/81.9 and 95.5/88.5 ps),
the target checks with the block's power (standard 130.48 and 140.41 mW,
112G 137.84 and 149.72 mW against 143.5 and 154.4), band IR, the floorplan
checks placed and routed with the faulty copy, the scan-shift and four-state
runs, ``roundtrip-112g``, ``roundtrip-standard`` and ``roundtrip-fault``,
``formal-fifo``, ``proof`` (14 passed, 0 failed), ``power-operating-point``
(standard grade below release 1.2 at every level; 112G reported: lane 28.69,
block 234.83, final lane 30.09, final block 246.01 mW) and
``power-locked-breakdown``. ``make handoff`` wrote the views of all eight
levels, the 112G grade's in ``LEVEL_112g/`` with ``_112g`` in every file
name.

Release bars
------------

``make release`` with one stream, on the layouts of the second clean run,
beside the third (the lanes passed ``levels`` from that run's records)::

   lane: SIGNOFF PASS lane: 30 passed; not applicable: antenna, rebuilt, levels, faults
   lane_final: SIGNOFF PASS lane_final: 30 passed; not applicable: antenna, rebuilt, levels, faults
   txffe: SIGNOFF PASS txffe: 31 passed; not applicable: antenna, rebuilt, faults
   txffe_final: SIGNOFF PASS txffe_final: 31 passed; not applicable: antenna, rebuilt, faults
   lane_112g: SIGNOFF PASS lane_112g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   lane_final_112g: SIGNOFF PASS lane_final_112g: 30 passed; not applicable: antenna, rebuilt, levels, faults
   txffe_112g: SIGNOFF PASS txffe_112g: 31 passed; not applicable: antenna, rebuilt, faults
   txffe_final_112g: SIGNOFF PASS txffe_final_112g: 31 passed; not applicable: antenna, rebuilt, faults
   release: every configuration passed

It ran from 11:58 to 13:59.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of ``06f55aa`` with an empty HOME, beside the
second clean run: 18 passed, 0 failed (the three new steps are the 112G
grade's design descriptions and its lane and top lock, design and bench
checks), in 42 min 9 s on the loaded machine. On a fresh clone of
``c4f256a`` (records and documents since) with an empty HOME and the machine
idle: 18 passed, 0 failed, in 9 min 8 s.
