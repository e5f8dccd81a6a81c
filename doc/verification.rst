Verification
============

The RTL of both levels is checked against reference models written from the
specification before the RTL: ``model/txffe_lane_model.sv`` is cycle-true at
the lane's ports, and ``model/txffe_model.sv`` adds the top's packet
decoding, deframing, report routing and training to eight lane models.

Testbenches
-----------

===============  =====  =====================================================
bench            runs   content
===============  =====  =====================================================
``lane_tb``      13     workload (sustained traffic, 50 codes checked a
                        cycle, latency 6), R1 (codes 48 and 49 and the word
                        boundary), R2, R3, R5 (with the bank's truncation),
                        stale reports across a reset, reports on the word
                        being written, register writes, resets, edge straps
``txffe_tb``     12     workload (400 codes checked a cycle, latency 6,
                        spread 0), R1, R2, R4 for each FIFO with its write
                        clock stopped, each reset alone, all resets together,
                        the configuration FIFO's resume after a reset
                        released at a known phase, bad CRC, broadcast writes
===============  =====  =====================================================

The final revision's benches are the same files with the patch in eco/
applied. Its workload runs with the third post-cursor enabled and non-zero,
R1 and R5 include it, and the register runs set and clear the enable in
mid-traffic with and without commits, checking all 50 codes cycle by cycle
(finding R11).

Through the crossings the arrival cycle of a write or report is known only
within a window, so the top bench runs two references, one applying each
event at its earliest cycle and one at its latest, and requires every lane to
match one of them and switch from the late to the early one at most once.
Outside those windows the comparison is exact. The scheme allows one change
of coefficient set per lane in each window, so cases with an enable change
and a second commit in one window are checked at the lane only.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Every bench reaches 100% of the RTL's lines and branches. The mutants that the
sign-off command draws were caught as follows, in revision B's recorded
runs.

========================  ===========  ================
configuration             all          control logic
========================  ===========  ================
lane, base                30 of 30     18 of 20
top, base                 29 of 30     18 of 20
lane, final               30 of 30     19 of 20
top, final                29 of 30     18 of 20
========================  ===========  ================

The survivors, and why no test within the specification can see them:

- A coefficient replica's clock gate held open (both levels, both
  revisions). The commit snapshot reloads from the shadow during reset, so
  after a reset of two cycles or more it holds the reset set, and the mutant
  changes an output only after a reset one cycle long, which the minimum
  lengths (4 cycles at the lane, 8 at the top) exclude.
- The lane's shadow clock gate enabled always (base). The shadow's next-value
  logic holds its value when nothing writes it, and the straps that could
  otherwise change a slot are static.
- A first stage of the back-channel FIFO's write-half reset synchronizer stuck
  at 1 (top). The half leaves reset one edge earlier but cannot resume before
  it sees the transmit half's release, which takes as long as before, and both
  pointers were cleared during the minimum reset.
- The test-mode bypass lost in a back-channel FIFO synchronizer (top). In test
  mode the write half resumes at most one ``clk_bc`` edge later, before the
  deframer can push its first report.

The same runs pass on the synthesized and the routed netlists of both levels,
from random and all-ones start states, in the sign-off command's gate-level
check.

Own checks
----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - check
   * - ``scan-sim-lane``, ``scan-sim-txffe``
     - every chain traced from its scan output, held to the flow's lengths,
       clocks and parities, and shifted with a pattern of its own (lane: chains
       of 840 and 841 flops; top: 32 lane chains and chains of 1,332, 241 and
       431)
   * - ``xreset-lane``, ``xreset-txffe``
     - four-state runs from all unknown: each reset alone at its minimum
       length, with no traffic, then every DAC code, ``cfg_ready`` and scan
       output known, on RTL and on the synthesized netlists
   * - ``formal-fifo``
     - unbounded proofs (PDR) of the FIFO reset protocol
   * - ``flat-timing``
     - both levels' netlists and SPEFs in one timing session a mode and corner,
       each worst slack printed against its band: setup at SS at least +10 ps
       and hold at FF at least +5 ps in both modes, the other corners at least
       0; ``flat-timing-fault`` sets a hold band of 12 ps at FF on the base top
       and must see ``func`` hold at FF fail
   * - ``target-checks``
     - SLVT share, lane utilization, channel widths, skew at the lane's port
       registers, the reserved M6 bands
   * - ``band-ir``
     - the static drop at the centres of the reserved bands
   * - ``dac-timing``
     - the delay from each code register's clock pin to its DAC pin at SS and
       FF, at the lane and flat at the top, with its minimum, maximum and
       spread (measured, not judged)
   * - ``check-floorplan``
     - the placed lane against the floorplan and scan targets, the code
       registers in the south band and the spare cells fixed among them (also
       in CI)
   * - ``check-floorplan-routed``
     - the same on the routed lanes, with every memory clock pin on a buffer of
       its own and behind a clock gate exactly where the RTL gates it (R27)
   * - ``budget-check``
     - the exchange and DAC budget sums with the measured channel, top buffers
       and wire and clock terms of flat timing at SS (specification, Port
       budgets)
   * - ``power-operating-point``
     - the project's power run at the engine's operating point on the routed
       netlists of both revisions and levels, held to release 1.2's figures;
       tests/power
   * - ``new-line-mutants``
     - hand mutants of every RTL line that revision B adds to release 1.1, in
       both revisions (also in CI)
   * - ``digest-check``
     - the standard grade's four routed layouts against the committed digest of
       release 2.0's (cells, places, rows, wiring and fill); ``digest-fault``
       moves one cell of the lane by one site and must see the check fail on
       that cell's band
   * - ``roundtrip-112g`` and ``-standard``
     - the top's RTL at each grade's clocks with the reports of every frame at
       the longest round trip allowed, every code checked against the model;
       ``roundtrip-fault`` sends each frame three cycles late and must see the
       codes leave the model
   * - ``view-correlation`` and ``-final``
     - each top timed on its lanes' views and flat, ``func`` and ``shift``,
       setup at SS and hold at FF: the worst slack across every lane pin by
       class, counted from the register that the views' session names, and the
       block's views against the whole block flat at its ports; at most 3 ps of
       optimism. The fault run ``view-correlation-fault`` times the lane's
       built views and must fail
   * - ``scan-exception-*``
     - the routed, stitched 112G top with its eight lanes in ``func``, run
       twice with random and with zero scan inputs: every code equal in every
       cycle (``-112g`` and ``-final-112g``); ``scan-exception-fault`` breaks
       one scan multiplexer and must see that lane's codes differ

``make signoff`` runs each check on both grades: ``NAME-112g`` is ``NAME`` with
``GRADE=112g``, on the 112G grade's layouts and constraints.

Each was seen failing on a bad input: a broken or shortened chain, a clock
gate without its reset term, FIFO copies with the resume condition removed or
the reset made synchronous, an SDC with a shorter period, a netlist with its
cells renamed to SLVT, a lane moved to widen a channel, shifted bands and a
lowered voltage near a band. ``check-floorplan-fault`` puts the bank's
clock pin behind a clock gate in a copy of the routed lane, and
``check-floorplan`` must fail on it with the memory-clock rule.
``budget-check`` failed on release 1.2's budgets in both revisions (run record
port-budgets). ``target-checks`` failed on release 1.2's block power, and
``power-operating-point`` fails when a breakdown is missing. The power run's
benches failed on a wrong expected code and on a netlist with one cell
changed, and its power step on activity that misses an eighth of the nets
(tests/power). ``dac-timing`` fails on a missing SPEF, on a
report cut short and on a session that times out. ``view-correlation`` failed
on release 3.0's views of the 112G base top (host symbols 34.4 ps better than
flat), and it also fails on release 3.1's views by up to 1.0 ps at the lane
pins and 3.3 ps at the block's ports, which ``signoff/pending`` lists (run
record view-correlation). ``scan-exception-fault`` sees the broken lane's
codes differ in 2,021 of 4,125 cycles. ``check-floorplan`` gives
six findings on release 1.0's placed lane, whose code registers lie among the
slices and which has no spare cells.

The base configurations compare the routed layouts with release 1.0's die,
rows and pins (``signoff/frozen/``, written by ``scripts/frozen_start.py``
with ``make frozen-starts`` from a build of that release), so that sign-off
shows that the integrator's view did not move. A copy of the start with one
pin moved by one track failed that check at both levels.

Scan ports in func
~~~~~~~~~~~~~~~~~~

``scan-exception-112g`` and ``scan-exception-final-112g`` check the exception
on the routed and stitched netlists of each revision of the 112G grade, the
top with eight copies of its lane, in ``func`` with ``clk_tx`` at 0.8928 ns,
``clk_bc`` at 3.2 ns and ``clk_cfg`` at 4.0 ns. After the power-up reset every
lane gets its own set of nonzero coefficients with the LMS and auto-commit
on, and the run then carries random host symbols, back-channel frames of
random reports, training on four lanes, a bank store and load and a second
set. The same stimulus is run twice, once with every scan input drawing a new
random value each ``clk_tx`` cycle and once with all of them at 0. Every DAC
code bit is logged in each ``clk_tx`` cycle from the release of the transmit
reset, and the two logs must be equal cycle by cycle. The scan outputs are
logged as well but not compared, because the exception allows them to differ.
The check fails on a missing or truncated log, an unknown code bit, scan
inputs that did not move, a lane whose codes changed in fewer than 500 cycles
after configuration, and any failed simulation.

``scan-exception-fault`` runs the same pair on a copy of the base netlists in
which one scan multiplexer is broken. The first flip-flop of lane chain 0 in
lane 3 (``g_slice[0].u_slice.stage4_sum[9]``, fed by the top's
``scan_in[12]``, two register stages ahead of code 0) has its scan enable tied
high in a copy of the lane module that only lane 3 uses. The comparison must
fail on the codes of that lane alone, and the check passes only then.

=============================  ============  =============  ===============
figure                         base, 112G    final, 112G    broken copy
=============================  ============  =============  ===============
cycles compared                4,125         4,125          4,125
code bits compared             11,550,000    11,550,000     11,550,000
code-bit toggles               5,290,344     5,300,083      5,278,657
code bits that toggled         2,800         2,800          2,800
cycles with differing codes    0             0              2,021, lane 3
cycles, ``scan_out`` differs   0             0              0
result                         equal         equal          differ (passes)
=============================  ============  =============  ===============

Each lane's codes changed in all 3,096 cycles after configuration. The runs
are zero-delay simulations of the cells' functions. They show that the scan
inputs reach no code through the routed netlists for this stimulus, and the
timing argument rests on the scan enable selecting the functional input. They
are not a proof over every input sequence.

The FIFO proof
~~~~~~~~~~~~~~

The proof takes both clocks and both port resets as free inputs. Each clock
can stop for any time, and each reset is asserted at any time and held for at
least four edges of its own clock. Each synchronizer bit resolves a change
after two or three destination edges, chosen independently. Under these
assumptions it proves that no entry from before a reset is popped after the
reading half's first edge that follows the reset's start, that entries come
out in order and exactly once, that neither half transfers while blocked, and
that both halves resume within seven rounds of edges once both resets are
released. It does not cover test mode. Two data bits of a freely chosen slot
are followed through the FIFO; that the other bits behave alike is argued, not
proved. A stronger condition, that a half resumes only after its partner has
released its reset since the reset started, could not be proved: the
synchronizer model lets a change made long before an edge resolve late, which
real flip-flops do not, and the data properties hold regardless.

Lane revision proofs
~~~~~~~~~~~~~~~~~~~~

``make proof`` proves at lane RTL, by k-induction over a sequential miter
(The First Taste of Formal Verification, sections "Sequential Miter" and
"Inductive Invariant"), that two trees of the lane drive the same
``dac_code``, ``west_sym_out``, ``east_sym_out`` and ``scan_out`` in every
cycle from reset and give their memories the same operations. Revision B's
base and final are each proved against the same revision of release 1.2,
which is made from its release commit in the repository's history, and
revision B's final is proved against its base.

=================================  ===========================  =============  =====================================
proof                              trees                        ``CTRL`` bits  faulty change, counterexample
                                                                held at 0
=================================  ===========================  =============  =====================================
base                               release 1.2's base, B's      none           ``COEF`` slots 1 and 2 swapped
                                   base                                        (cycle 7); the bank's clock gated by
                                                                               ``busy``, which loses the first read
                                                                               of a load (cycle 10); the history
                                                                               read three words early (base case
                                                                               holds, induction step fails)
final                              release 1.2's final, B's     none           slot 4 cleared one cycle late
                                   final                                       (cycle 10)
pair                               B's base, B's final          5              slot 4 written while disabled
                                                                               (cycle 8); without its slot 4 shadow
                                                                               invariant the step stays open
=================================  ===========================  =============  =====================================

The assumptions, all on the lane's inputs, are a lane reset of the
four-cycle minimum from the first step, ``scan_en`` and ``test_mode`` at 0,
and edge straps that take any value and keep it. Every other input is free
in every cycle, ``reg_data`` bits 5 and 8 included, except that the pair
proof has no ``CTRL`` write with bit 5 set, which is the requirement's
disabled third post-cursor (finding R26). In scan or test mode every clock
gate opens, so the proofs say nothing about those modes; they rest on the
scan-shift runs and sign-off's equivalence.

Both macros are cut out (finding R24). A macro port acts at an edge where its
clock enable (1 on ``clk_tx``, or the enable of a clock gate on its clock
pin) and its ``ce_in``, ``ren_in`` or ``wen_in`` are both 1. At every edge
both copies must write alike and the revision may read only where the
reference reads. Where both act, the address must be equal, and on a write
the data too. The contents are not modelled. The revision takes the
reference's read data after every edge at which both acted on the port, and
its own free data after a read that only the reference made, so a dropped
read passes only if its data reaches no output, memory pin or compared
register. The same operation is taken to return the same data in both
copies, including the power-up contents and the data after a write.

The invariants, proved in the same runs, are that each matched register bit
is equal in both trees, that the final's own slot 4 and enable bits hold
their disabled value, and that the copies' read data stay together. Revision
B holds the slices' stages 4 and 5 in 28 bits a slice against release 1.2's
49, so those registers have no match, and the induction step reaches back to
stage 3 at depth 3; depth 2 does not close. Clock gates are modelled as
enables, so a glitch or a gate latch's first cycle is not covered, and
invariants are found from random runs, so a wrong one fails the proof rather
than passing it.

No report is used and no LMS step can happen within 131 cycles of a reset,
so the history read, the step path and every effect of ``main_hold`` are
covered by the induction steps alone. A lane that reads the history three
words early matches release 1.2 until its first history read in cycle 135,
so its 12-cycle base case holds, and its induction step fails on the read
address with every invariant of the base proof in place. The other faulty
changes act on a register write and fail from reset. The final proof covers
``main_hold`` and ``post3_enable`` at 1 together.

The installed Yices is known to have passed a false property on a 64-bit sum,
although no sum in the lane is wider than 13 bits. Each induction step is
therefore checked again without it, written as a bounded run of four steps
from a free state with every check assumed in the first three, on ABC's
``bmc3``. smtbmc with Z3 closes the pair proof's step as well. A bounded step
passes trivially if its assumptions cannot be met, so the dropped pair
invariant is run on it too and must fail.

The runs of one ``make proof`` on the RTL of commit d199831 (14 runs in
11 min 5 s, three at a time) all gave the expected verdict. The solver times
are the base case's, then the induction step's; the base case runs 12 cycles
in the faulty runs:

=================  ===================  ===========================  ==========
run                expected             verdict                      solvers
=================  ===================  ===========================  ==========
base-bank-gate     counterexample       fails in cycle 10            49 s
final-faulty       counterexample       fails in cycle 10            133 s
base-faulty        counterexample       fails in cycle 7             38 s
pair-faulty        counterexample       fails in cycle 8             65 s
base-history-read  step-counterexample  base case holds, step fails  84 s, 20 s
base               pass                 both halves hold             27 s, 56 s
final              pass                 both halves hold             32 s, 51 s
pair               pass                 both halves hold             55 s, 15 s
pair-dropped       open                 step fails                   28 s
base-abc           step-pass            step holds (ABC)             23 s
final-abc          step-pass            step holds (ABC)             26 s
pair-abc           step-pass            step holds (ABC)             44 s
pair-dropped-abc   open                 step fails (ABC)             29 s
pair-z3            step-pass            step holds (Z3)              16 s
=================  ===================  ===========================  ==========

Outside ``make proof``, under the same 900 s limit, smtbmc with Z3 gave no
result on the base and final steps, and ABC's ``pdr`` on each whole proof
from reset gave none either (50 to 52 properties still open), so none of
these runs counts as a pass. A bank clock gated by its own access enable was
accepted, a bank with one extra read and a slot 6 no longer cleared by
``edge_east`` failed, and a run with a 20 s limit ended ``0 passed, 8
failed``.

Main-tap hold
-------------

The lane bench and model are release 1.2's, in which metal change 1 added
``main_hold``. The lane model leaves slot 1 out of a step while
``main_hold`` is set, so the runs whose random ``CTRL`` writes carry a
random bit 8 compare exactly with the RTL. Two runs cover the field:

=================  ===========================================================
run                content
=================  ===========================================================
``hold``           one report on pinned samples at every ``lms_shift`` from 0
                   to 7, both signs and symbols of 1 and 3, held and not, with
                   and without auto-commit (128 cases); bit 8 written alone,
                   without ``lms_enable``, with the other fields and with the
                   reserved bits; a ``COEF`` write to slot 1 or 2 two to four
                   cycles after the report; a bank load two cycles before to
                   two after it; a store and a commit two to five cycles
                   after it; 3,500 cycles of traffic with ``main_hold``
                   toggling; a reset, after which slot 1 steps again. In the
                   final revision ``post3_enable`` is cleared and set while
                   held, alone and together with bit 8.
``hold_timing``    a ``CTRL`` write that sets or clears ``main_hold`` from
                   three cycles before the report to six after it: the new
                   value applies from a write in cycle ``q+2``, and
                   ``lms_shift`` changed by the same write from ``q+1``. In
                   the final revision ``post3_enable`` is set while held, and
                   slot 4 takes the step for a write in cycle ``q+3`` or
                   earlier.
=================  ===========================================================

Each case checks all 50 codes against a coefficient set computed by the
bench, before and after the commit, with each coefficient placed one unit of
``S`` below its next integer part, so that every step shows in the codes.
About half the steps of ``hold`` are held (1,229 of 2,498 in the base). Both
runs fail on release 1.1's RTL. The top's bench is unchanged: its runs never
write bit 8, and the lane runs cover the field. The lane bench now has twelve
runs, which is as many as the sign-off command takes.

Coverage stays at 100% of lines and branches in both revisions (sign-off's
coverage check). The drawn mutants seldom fall on the lines that revision B
adds, so ``make new-line-mutants`` (also in CI) applies hand mutants of
every such line, one at a time, in both revisions. Release 1.1's RTL is read
from the repository's history at run time, so the check needs a clone with
the full history. Lines that moved count as new, which takes in the slices'
third and fourth carry-save levels. The list names the bench runs that must
catch each group: ``hold`` and ``hold_timing`` for ``main_hold``, and
``workload`` and ``r2`` for the slices and the code path, where the bench
compares every code with the model. The run fails when a mutant changes a
line that release 1.1 already has or its text is not found exactly once, when
a new line that holds logic has no mutant, when the unmutated bench fails,
when a mutant survives without an argument or an argued one is caught, and
when a build or run gives no verdict. Argued mutants go through all twelve
runs. In one run of all 140 mutants (393 s on four jobs, the machine busy), 64
of 69 mutants of the base and 66 of 71 of the final were caught, each by both
of its runs. Five survived every run in each revision, as argued in
tests/mutants/revision-b-argued.txt:

- ``negative`` left ungated by the hold (``negative_ungated``). With the hold
  at 1, slot 1's magnitude is gated to zero, and an ungated sign adds the
  all-ones word and a carry of 1, which together add exactly zero modulo
  2^13, so slot 1 keeps its value.
- ``main_hold``'s reset lost, or its reset value 1 (``reset_lost``,
  ``reset_to_1``). Only a step reads ``main_hold``, and a step needs a report
  used while ``lms_enable`` is 1. Reset clears ``lms_enable``, and only a
  ``CTRL`` write sets it again, which loads ``main_hold`` at the same edge.
  A report reads ``lms_enable`` in cycle ``q+1`` and ``main_hold`` in cycle
  ``q+4``, and a reset between the two empties the step pipeline, so no step
  reads the value held through a reset. These three arguments are not proved.
- Bit 10 of ``heap_a`` dropped (``heap_a_bias_bit_dropped``). It reaches no
  register, because stage 5 adds ``BIAS[10]`` itself.
- ``heap_c`` and ``heap_d`` exchanged (``rows_c_d_swapped``). They have equal
  weight, and bit 10 of ``fourth_sum``, the only bit where they differ, is not
  registered.

The two slice arguments were checked by a bounded equivalence run of the
slice alone (eight cycles from a zero state, longer than its four-register
pipeline, for ``OWN_TAPS`` 4 and 5), which is not part of any make target.

