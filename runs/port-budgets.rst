Port budgets from measured paths
================================

Review findings R13, R14 and R28 showed that the lane's exchange and DAC
budgets of releases 1.0 to 1.2 did not close when both sides use them
exactly: the exchange hop also carries the channel and a clock term between
two lanes, and the DAC path the top's buffers and wire and the offset between
the lane's and the top's clock references. ``scripts/budget_check.py`` now
computes both sums from the constraints, as the timer reads them, and from
flat timing at SS, and fails when either leaves less than 10 ps.

Release 1.2 (failing)
---------------------

Run on release 1.2's routed layouts (``lane_eco1`` with ``txffe_eco1``, and
the final pair) with its budgets of 450 ps each way and 350 ps::

   exchange sum: 463.0 + 463.0 + channel 3.8 + clock 29.5 = 959.3 of 913.0, margin -46.3 (at least 10) lanes 4 to 3: MISS
   dac sum: 563.0 + top part 58.2 + offset 19.0 + 10 = 650.3 of 583.0, margin -57.3 (at least 10) lane 4: MISS
   FAIL: port budgets

=================================  ===========  ===========
figure, release 1.2 at SS          base         final
=================================  ===========  ===========
channel C, worst pair              2.4 ps       5.0 ps
clock term K, all pairs            -8.8 to      -11.2 to
                                   20.1 ps      29.5 ps
C + K, worst pair                  20.0 ps      33.3 ps
exchange margin at 450/450         -33.0 ps     -46.3 ps
top buffers and wire W, worst      91.1 ps      60.5 ps
offset F, all lanes                -7.1 to      1.6 to
                                   9.8 ps       19.0 ps
DAC margin at 350                  -64.0 ps     -57.3 ps
=================================  ===========  ===========

The check also failed, as it must, on a constraints file with a line it
cannot read, on a flat log cut short and on a missing flat report.

Fix
---

The budgets take the worst need of the two revisions plus 15 ps for the new
layout: 490 ps for ``west_sym_in``, ``east_sym_in``, ``west_sym_out`` and
``east_sym_out``, and first 440 ps for ``dac_code``, in both modes. On release
1.2's layouts they leave 47.0 and 33.7 ps in the exchange sum and 26.0 and
32.7 ps in the DAC sum, and the lane's own paths there met them with at
least 90.9 ps (``east_sym_out``) to spare.

Revision B
----------

On the first complete layout of revision B (base, commit 6d5d015)::

   exchange sum: 423.0 + 423.0 + channel 2.7 + clock 28.0 = 876.7 of 913.0, margin 36.3 (at least 10) lanes 4 to 3: pass
   dac sum: 473.0 + top part 93.8 + offset -8.7 + 10 = 568.1 of 583.0, margin 24.9 (at least 10) lane 3: pass

The lane's own worst slack against the new budgets was 90.9 ps
(``east_sym_out``), 101.7 ps (``west_sym_out``), 155.2 and 161.4 ps (inputs)
and 240.5 ps (``dac_code``). The figures of the released layouts are in the
sign-off logs of ``make signoff`` (``budget-check``, ``budget-check-final``).

DAC budget raised to 470 ps
---------------------------

Once the tops' layout stages held the fastest codes back to keep the DAC
window (specification, DAC timing at the analog row), the hold buffers on
those codes joined the top's part of the DAC sum. The final top then gave::

   dac sum: 473.0 + top part 119.6 + offset -3.5 + 10 = 599.1 of 583.0, margin -6.1 (at least 10) lane 5: MISS
   FAIL: port budgets

while the base passed with 13.5 ps (top part 87.8, offset 8.7). The DAC
budget is now 470 ps, which needs the lane to reach its pin 30 ps sooner;
its DAC paths had 240 ps to spare at 440 ps. The released layouts' sums are
in the sign-off logs of ``make signoff``.

Hold and the FF corner are not part of these sums; flat timing at FF holds
the real hold paths.
