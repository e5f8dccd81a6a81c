Release 3.1
===========

Release 3.1 fixes three places where the project's own timing disagreed with
itself, each of which release 3.0 had offset with a setting, and lays the
112G grade out again without the offsets. The standard grade's layouts stay
release 2.0's.

What changed
------------

- The timing views of every level carry the level's derates on their check
  arcs and read the parent's slews, and each corner has a ``shift`` view
  (run record view-correlation). The standard tops keep laying out on the
  models as written, the built views.
- The 112G tops hold the DAC codes to the delivered 50 ps edge as sign-off
  times it, on extracted wires only (run record flow-correlation).
- The 112G grade's ``func`` constraints drop the setup check of the scan
  ports, which ``make scan-exception-112g`` and ``-final-112g`` back on the
  routed, stitched netlists.
- The 112G tops' repair margins came down from 45 and 15 ps to 30 and 11 ps.
- Each 112G lane places its code registers at their DAC pins.
- The 112G tops' ECO stage judges and repairs hold in ``shift`` as well.

The standard grade's four layouts, rebuilt from release 3.1's files, match
the digest of release 2.0's at all four levels.

Margins
-------

The 112G base top, laid out on the corrected lane views with the codes held
as sign-off times them, against release 3.0's. Flat timing and the window
are ``make flat-timing-112g`` and ``dac-timing-112g``, hold buffers on code
bits are counted on each code pin's path from its lane in the routed netlist.

===============================  ==============  ==============  ==============
base, 112G                       3.0, 45/15      3.1, 30/11      3.1, 30/11
                                                 no lever        lever
===============================  ==============  ==============  ==============
flow, routed: setup SS, hold FF  +12.3, +15.1    +60.0, +8.1     +57.9, +9.7
flat setup at SS                 +22.8           +26.0           +24.0
flat hold at FF                  +9.7            +8.2            +8.5
DAC window at SS                 166.6 ps        171.4 ps        124.4 ps
DAC window at FF                 82.3 ps         81.9 ps         66.7 ps
lane's window at SS, FF          138.5, 59.9     136.8, 58.9     88.0, 38.2
lane's register-to-pin spread    74.7, 27.9      73.2, 27.7      22.3, 8.0
hold buffers on code bits        113             0               0
===============================  ==============  ==============  ==============

Release 3.0's flow figures read the scan output and code paths against the
reference register as the router times it, and its 113 hold buffers on code
bits were put there on estimated wires (run record flow-correlation). With
margins of 30 and 11 ps flat timing keeps both guard bands, at +8.2 and +8.5
ps of hold at FF. Lower margins were not tried.

The final top was laid out with the lever only (its layout without the lever
was replaced before it was timed): flat +24.0 ps at SS and +8.5 ps at FF,
window 120.1 ps at SS and 64.1 ps at FF, no hold buffer on a code bit
(release 3.0: 175.2 and 86.7 ps).

Code registers at their pins
----------------------------

Release 3.0 dropped this lever because the moved cells changed the chains'
order and the scan wire into lane 7 failed a ``func`` budget that the scan
ports no longer carry. The lane's placement stage moves each code register
and its output inverter to the x of its DAC pin, one bit a row and seven
rows a code, the codes taking the output band's three groups of seven rows
in turn. The pairs are held in place while the placement's last improvement
runs, which otherwise pulled them back up to 14 um towards the logic that
feeds them: in a trial without the hold, the final lane's code arrivals from
its clock pin still spread over 41.2 ps at SS. The chains
are stitched after the move and keep their lengths. The lane's spread from
a code register's clock pin to its DAC pin falls from 73.2 to 22.3 ps at SS
and from 27.7 to 8.0 ps at FF (base; final 23.6 and 8.6 ps).

The lever narrows the top's window by 47.0 ps at SS and 15.2 ps at FF, keeps
the guard bands and puts no hold buffer on a code bit, so it is kept and the
112G lanes were laid out again. On the lanes with the lever, ``make
scan-sim-lane-112g``, ``scan-sim-final-112g`` and ``scan-sim-txffe-112g``
shifted every chain (840, 840, 840 and 841 flops in the base lane, 871 each
in the final, 35 chains at the top), ``check-floorplan-routed-112g`` and its
final run passed with all 350 code registers in the south band, and the
lanes' sign-off gave +27.8 and +30.6 ps of setup at SS, the reset's way to the
bank memory included (release 3.0: +30.5 and +30.4 ps).

Hold in shift
-------------

Recorded with the layouts above, the final 112G top gave SIGNOFF PASS with
+2.5 ps of hold at FF in ``shift``, under the +5 ps guard band, on
``test_mode`` to ``u_bc_fifo.u_core.u_sync_wr_reset.stage1[1]``. In ``func``
``test_mode`` is held at 0, so no layout stage times its paths to the reset
synchronizers, and the router's extraction read this one at +9.1 ps. The 112G
tops' ECO stage now reads the ``shift`` constraints on the extracted wires
as well and repairs hold there below 12 ps, up to 15 ps: 50 hold buffers on
the base top and 40 on the final, with 13 and 4 more from the ``func`` repair
of the same round. Sign-off then gave:

=======================  ================  ================
112G, sign-off           base              final
=======================  ================  ================
setup at SS              +52.3 ps          +70.1 ps
hold at FF               +6.2 ps           +9.2 ps
flat setup, hold         +24.0, +8.5 ps    +24.0, +10.1 ps
DAC window, SS and FF    123.3, 65.9 ps    120.1, 64.0 ps
hold buffers, code bits  0                 0
top's own standard       4.56 mW           4.76 mW
cells, locked workload   (3.0: 4.79)       (3.0: 4.88)
=======================  ================  ================

The base top's worst hold at FF is a code (``dac_code_2[225]``, +6.2 ps
against the 50 ps edge), which the ECO stage read at +8.1 ps.

Lane clock pins
---------------

The view correlation then failed on every top, by up to 1.0 ps at the lane
pins and 3.3 ps at the block's ports, because the views held each lane's
clock pin as its wire lumped (run record view-correlation). The views now
hold each clock pin at its effective capacitance for a BUFx8, and the 112G
tops' clock tree stage makes the leaf buffer of each lane clock pin a BUFx8
and moves it to the pin (``lane_clock_driver`` in the 112G setup file,
``flow/common/lane_clock_driver.tcl``), so that the views' assumption holds:
the tree had put BUFx4, BUFx8 and BUFx12f there, 3.5 to 13.8 um from the
pins. The 112G tops were laid out again on these views (commit ``92c5d05``);
the lanes are unchanged. The standard tops keep release 2.0's layouts, whose
lane clock pins have BUFx12f leaf buffers (one BUFx8 in the final top), and
their digest passes.

Recorded with ``--record`` beside the lock on those layouts, the four tops
gave SIGNOFF PASS:

=====================  ================  ================
top, sign-off          before            92c5d05
=====================  ================  ================
``txffe``              +54.2, +6.5 ps    +52.1, +7.9 ps
``txffe_final``        +39.9, +6.0 ps    +37.3, +6.0 ps
``txffe_112g``         +52.3, +6.2 ps    +62.0, +8.8 ps
``txffe_final_112g``   +70.1, +9.2 ps    +61.1, +8.0 ps
=====================  ================  ================

Setup at SS and hold at FF. The standard tops' figures move only because
their lanes' views changed; the 112G tops are new layouts.

Records
-------

The 112G grade's four configurations were recorded with ``--record`` beside
the lock on the layouts of ``c1c055c`` and gave SIGNOFF PASS: ``lane_112g``
+27.8/+8.6 ps, ``lane_final_112g`` +30.6/+9.3 ps, ``txffe_112g`` +52.3/+6.2
ps and ``txffe_final_112g`` +70.1/+9.2 ps (``runs/excerpts/``). The first
record of the 112G tops failed ``crossings``: with their setup dropped in
``func``, sign-off takes the scan inputs as asynchronous, and their way into
the lanes is now listed with the scan exception as its reason. The standard
tops, release 2.0's layouts, were recorded again, since the corrected lane
views move their figures: ``txffe`` +54.2/+6.5 ps (+82.6/+7.9 on the models
as written) and ``txffe_final`` +39.9/+6.0 ps (+68.9/+6.0). One run of
``txffe`` lost its mutants check to the bench's script being busy
(``Text file busy``) and passed when run again. The standard lanes passed
against their records. ``make handoff`` of both grades wrote all eight
levels with their ``func`` and ``shift`` views.

Clean run
---------

A clean checkout of ``ca09dbe`` beside the lock, with ``build/`` linked to an
empty folder, ran ``make signoff`` once as it stands, from 22:41 to 01:31
(2 h 50 min; the release run below ran beside it for 2 h 20 min). The
build of both grades took 23 minutes and matched the committed digests at
all eight levels. All eight configurations gave SIGNOFF PASS with ``lock``
and ``record`` passed: the lanes with 30 checks passed, the tops with 31.
Of its 68 steps 65 passed: ``make proof``, the digest check and
its fault, the scan exception runs and their fault, flat timing, the DAC
window, the budget sums, the target checks, the round trips and both power
runs among them. It failed on:

- ``view-correlation-112g`` and ``view-correlation-final-112g`` failed, as
  listed in ``signoff/pending`` (3.4 and 3.0 ps, run record
  view-correlation); both standard runs passed.
- ``formal-fifo`` timed out (600 s) on its data task with the machine loaded
  by the release run; run again alone in the same checkout afterwards,
  all three of its tasks passed (prove, data, cover; 7 min 29 s).

Figures of that run: flat timing +24.0/+8.6 ps (112G base) and +24.0/+9.3
ps (112G final); DAC window 125.9/68.1 ps and 124.2/63.0 ps; budget
margins 88.1/85.2 and 99.2/72.9 ps; block standard cells at the locked
workload 137.30 and 148.81 mW, the top's own 4.61 and 4.76 mW; SLVT share of
the 112G tops 0.8% and 0.4%. The standard grade's figures are release 2.0's
layouts' and move only with the lanes' views (budget margins 44.9/42.7 and
49.6/31.3 ps).

``make release`` (one stream) on the layouts of ``92c5d05`` in the working
build, the same layouts by digest, gave SIGNOFF PASS at all eight
configurations, from 22:54 to 01:12.

Specification tables
--------------------

The specification's 112G tables (sections Budgets and DAC window of chapter
112G grade) held the figures of the layouts of ``c1c055c``. On a replaced
machine a checkout of ``48782ad`` (documents changed since ``ca09dbe``) built
the 112G grade of both revisions from an empty ``build/`` with ``make -j2
GRADE=112g lane txffe final`` from 07:25 to 07:40; all four layouts matched
the committed 112G digest (release 3.1, commit ``92c5d05``). On them:

===============================  ======================  ======================
figure                           base                    final
===============================  ======================  ======================
DAC window at SS: first change,  493.1, 619.0, 125.9 ps  528.4, 652.6, 124.2 ps
last settle, window
DAC window at FF, the same       253.8, 321.9, 68.1 ps   269.0, 332.1, 63.0 ps
C + K on one bit, worst          27.1 ps (2.4 + 24.7)    16.0 ps (-2.7 + 18.7)
exchange sum, margin             88.1 ps, lanes 4 to 3   99.2 ps, lanes 3 to 4
W + F, worst lane                54.8 ps (31.1 + 23.7)   67.1 ps (31.3 + 35.8)
DAC sum, margin                  85.2 ps, lane 0         72.9 ps, lane 0
flat hold at FF on a code bit    8.6 ps                  10.2 ps
===============================  ======================  ======================

The windows and margins are the clean run's (section Clean run), from ``make
dac-timing-112g``, ``dac-timing-final-112g``, ``budget-check-112g`` and
``budget-check-final-112g``. The code-bit hold is the worst ``dac_code`` path
in the FF ``func`` hold report of ``make flat-timing-112g`` and
``flat-timing-final-112g``, whose whole-block worst hold was +8.6 and +9.3
ps, as in the clean run. The specification's tables hold these figures.

The first ``make dac-timing-112g`` and ``dac-timing-final-112g`` of that
build failed, each with ``FAIL: missing input`` on the top's netlist and
parasitics: those targets list no prerequisites and ran beside the budget
checks, whose prerequisites were still writing the tops' outputs. Run again
once the outputs were there, both passed with the figures above. ``make
signoff`` writes the outputs before its checks, so it is not affected; a DAC
window run on a fresh build needs ``make handoff`` or the budget check
first.

Guard band checks
-----------------

Release 3.1's checks held the guard band of both grades (+10 ps of setup at
SS and +5 ps of hold at FF at every level and flat, in both modes) only to
0 ps: ``make flat-timing`` failed only on a negative slack, and sign-off's
slack check judges every level against 0. Commits ``03ed934`` and
``c3dabcf`` hold it; the layouts are unchanged.

- ``scripts/flat_timing.py`` takes ``--band CHECK:CORNER=PS``, fails below it
  in every mode and prints each worst slack against its band; the Makefile
  passes ``setup:slow=10`` and ``hold:fast=5``, and the other corners stay at
  0. ``make flat-timing-fault`` runs the base top with a hold band of 12 ps
  at FF and must see it fail.
- Each of the eight sign-off configurations has goals on
  ``setup_slack_func_SS_ns`` and ``setup_slack_shift_SS_ns`` (at least
  0.010 ns) and ``hold_slack_func_FF_ns`` and ``hold_slack_shift_FF_ns`` (at
  least 0.005 ns).

With the checks of ``03ed934`` and ``c3dabcf``, on the 112G layouts built from
``7434b5d`` (section Specification tables):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - run
     - result
   * - ``make flat-timing-112g``
     - pass: setup at SS +24.0 (func), +6792.8 (shift); hold at FF +8.6
       (func), +10.0 (shift) ps
   * - ``make flat-timing-final-112g``
     - pass: +24.0, +6871.9; +9.3, +10.1 ps
   * - ``make flat-timing-fault-112g``
     - the flat run fails on hold at FF in both modes (+8.6 and +10.0
       against 12 ps); the target passes
   * - ``signoff run signoff/lane_112g.toml --only slack,goals``
     - the four band goals pass (setup at SS +27.8 ps, hold at FF +8.6 ps in
       both modes)
   * - the same with one more goal, ``hold_slack_func_FF_ns`` at least
       0.012 ns
     - that goal fails (0.008646 against 0.012); the four band goals pass

The partial sign-off runs also report the goals whose figures they did not
measure (bench, power, area) as errors; only the slack goals are read here.
The configuration of the bad input was::

    include = "signoff/lane_112g.toml"
    name = "lane_112g_band_fault"

    [[goal]]
    figure = "hold_slack_func_FF_ns"
    min = 0.012

A clean checkout of ``d527ca1`` (the checks of ``03ed934`` and ``c3dabcf``
and their documents) beside the lock, with ``build/`` linked to an empty
folder, ran ``make signoff`` from 08:54 to 11:32 (2 h 38 min; CI ran beside
its build). Both grades' layouts matched their committed digests at all
eight levels. All eight configurations gave SIGNOFF PASS with ``lock`` and
``record`` passed, each with its four band goals passed
(``runs/excerpts/guard-band-goals.txt``):

==================  ===================  ===================
configuration       setup at SS,         hold at FF,
                    func and shift (ps)  func and shift (ps)
==================  ===================  ===================
lane                +28.9, +7761.9       +9.1, +9.1
lane_final          +33.4, +7766.4       +8.6, +8.6
txffe               +52.1, +7160.9       +7.9, +8.3
txffe_final         +37.3, +7114.4       +7.8, +6.0
lane_112g           +27.8, +7725.1       +8.6, +8.6
lane_final_112g     +30.6, +7734.4       +9.3, +9.3
txffe_112g          +62.0, +6739.9       +8.8, +14.6
txffe_final_112g    +61.1, +6819.4       +8.0, +13.4
==================  ===================  ===================

The closest to the band is ``txffe_final``'s hold at FF in ``shift``, 1.0
ps above it. Flat timing with the band passed in both grades: setup at SS
and hold at FF in ``func`` +23.9/+8.8 (base) and +28.5/+8.6 ps (final)
standard, +24.0/+8.6 and +24.0/+9.3 ps 112G; in ``shift`` hold at FF +8.8,
+8.7, +10.0 and +10.1 ps. ``flat-timing-fault`` and
``flat-timing-fault-112g`` passed, each flat run failing on hold at FF in
both modes (standard +8.8 ps against 12). Of the 70 steps 68 passed; the two
that failed are ``view-correlation-112g`` and ``view-correlation-final-112g``
with the figures listed in ``signoff/pending`` (3.4 and 3.0 ps).
``formal-fifo`` passed in this run.
