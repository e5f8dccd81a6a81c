Release 1.0: sign-off of both revisions
=======================================

A clean checkout of commit ``07a6394`` was built from an empty ``build/`` at
eight threads with ``make signoff``, which rebuilt the base and final
revisions at both levels and ran the project's own checks. Every own check
passed (flat timing, target checks, band IR of the base, scan shift and
four-state runs, the FIFO proof, the base-versus-final proof) except two steps
of that run, which failed for the run's own setup:

- the four sign-off calls, given ``--release --record`` together, stopped with
  ``SIGNOFF ERROR: CI and releases compare figures with the record; write it
  in a run of your own``;
- ``band-ir-final`` read the final lane's sign-off report before it existed
  (``No such file or directory: 'build/signoff/lane_final/layout/final.def'``).

On the same build the four configurations were run one after the other with
``--record``, and ``band-ir`` and ``band-ir-final`` were run again:

=============  ==============  =========  ========  ==========
configuration  verdict         setup SS   hold FF   static IR
=============  ==============  =========  ========  ==========
lane           SIGNOFF PASS    +35.1 ps   +10.6 ps  0.63%
txffe          SIGNOFF PASS    +91.8 ps   +7.7 ps   0.75%
lane_final     SIGNOFF PASS    +50.2 ps   +12.1 ps  0.76%
txffe_final    SIGNOFF PASS    +98.2 ps   +10.9 ps  0.78%
=============  ==============  =========  ========  ==========

``band-ir`` read at most 0.44% at a band centre of the base lane and
``band-ir-final`` 0.46% of the final lane, against 1.0%. Flat timing of the
base block gave +29.8 ps setup at SS and +9.1 ps hold at FF in func, and of the
final block +49.9 ps and +11.2 ps. The proof closed (72 s of preparation, 778 s
in the solvers), the faulty final gave its counterexample and the run with a
dropped invariant stayed open.

Where the margin sits
---------------------

The lane's worst setup path is a slice's stage 5, the last two carry-save
levels and the 11-bit add from a stage-4 register to the sum register::

  Startpoint: g_slice[14].u_slice.stage4_carry_a[0]$_DFF_P_
  Endpoint: g_slice[14].u_slice.sum[8]$_DFF_P_
      1.0788   data arrival time
      1.1139   data required time
      0.0351   slack (MET)

Its worst hold path runs from a coefficient replica into a slice's stage 4,
+10.6 ps at FF. In the final lane the trees have more room (+50.2 ps at SS),
and the worst setup path is the lane reset into the LMS clock gate's enable,
against the 500 ps budget of ``rst_n``; its worst hold path is a scan hop
between slices (+12.1 ps).

At the top the worst setup paths are host symbols into the lanes against
their 376 ps budget (``host_sym_0[96]`` to ``u_lane_0``, +91.8 ps;
``host_sym_3[94]`` to ``u_lane_3`` in the final, +98.2 ps). The worst hold
path of the base top is ``scan_in[33]`` into the deframer's scan input, +7.7
ps at FF, and of the final top a synchronizer into a PRBS register's scan
input, +10.9 ps. Hold at FF is the thinnest margin at every level, and the
flat timing of both blocks agrees with it within 1.5 ps.

Release bars
------------

The release bars (``signoff run --release`` on each configuration, as ``make
release`` runs them) were run on the same build after the recorded runs, with
``runs/signoff.csv`` as those runs wrote it:

- ``lane``: SIGNOFF PASS lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
- ``txffe``: SIGNOFF PASS txffe: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
- ``lane_final``: SIGNOFF PASS lane_final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
- ``txffe_final``: SIGNOFF PASS txffe_final: 30 passed; not applicable: lock, antenna, rebuilt, faults

Every configuration passes the release bars with nothing open.
