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
sign-off command draws were caught as follows, in the runs named in the
run table.

========================  ===========  ================
configuration             all          control logic
========================  ===========  ================
lane, base                30 of 30     18 of 20
top, base                 29 of 30     18 of 20
lane, final               30 of 30     19 of 20
top, final                29 of 30     17 of 20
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

=====================  ========================================================
target                 check
=====================  ========================================================
``scan-sim-lane``      every chain traced from its scan output, held to the
``scan-sim-txffe``     flow's lengths, clocks and parities, and shifted with a
                       pattern of its own (lane: four chains of 964 flops;
                       top: 32 lane chains and chains of 1,328, 239 and 429)
``xreset-lane``        four-state runs from all unknown: each reset alone at its
``xreset-txffe``       minimum length, with no traffic, then every DAC code,
                       ``cfg_ready`` and scan output known, on RTL and on the
                       synthesized netlists
``formal-fifo``        unbounded proofs (PDR) of the FIFO reset protocol
``flat-timing``        both levels' netlists and SPEFs in one timing session a
                       mode and corner
``target-checks``      SLVT share, lane utilization, channel widths, skew at
                       the lane's port registers, the reserved M6 bands
``band-ir``            the static drop at the centres of the reserved bands
``dac-timing``         the delay from each code register's clock pin to its DAC
                       pin at SS and FF, at the lane and flat at the top, with
                       its minimum, maximum and spread (measured, not judged)
``check-floorplan``    the placed lane against the floorplan and scan targets,
                       the code registers in the south band and the spare
                       cells fixed among them (also in CI)
=====================  ========================================================

Each was seen failing on a bad input: a broken or shortened chain, a clock
gate without its reset term, FIFO copies with the resume condition removed or
the reset made synchronous, an SDC with a shorter period, a netlist with its
cells renamed to SLVT, a lane moved to widen a channel, shifted bands and a
lowered voltage near a band. ``dac-timing`` fails on a missing SPEF, on a
report cut short and on a session that times out. ``check-floorplan`` gives
six findings on release 1.0's placed lane, whose code registers lie among the
slices and which has no spare cells.

The base configurations compare the routed layouts with release 1.0's die,
rows and pins (``signoff/frozen/``, written by ``scripts/frozen_start.py``
with ``make frozen-starts`` from a build of that release), so that sign-off
shows that the integrator's view did not move. A copy of the start with one
pin moved by one track failed that check at both levels.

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

The base-versus-final proof
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make proof`` proves at lane RTL that the final revision, with its enable
never written 1, drives the same outputs as the base in every cycle from
reset and gives both memories the same inputs, by k-induction (smtbmc with
z3) over a sequential miter (The First Taste of Formal Verification, sections
"Sequential Miter" and "Inductive Invariant"). Both macros are cut out, their
input pins compared, and their read data is one free input shared by the two
copies, so the memories' contents need no invariant. The assumptions, all on
the lane's inputs, are a lane reset of the four-cycle minimum from the first
step, no ``CTRL`` write with bit 5 set, and ``scan_en`` and ``test_mode`` at 0
(in scan or test mode every clock gate opens and a register may load any
value, the enable included). The invariants, proved in the same run, are that
each of the 4,410 register bits of the base equals its match in the final (891
assertions) and that the final's own 109 bits of slot 4 and its enable hold
their disabled value; tests/proof/README.rst gives the method. Depth 1 does
not close; depth 2 does.

In the release run the proof closed (72 s of preparation, 778 s in the
solvers). A final revision whose slot 4 takes ``COEF`` writes while disabled
gives a counterexample from reset (the bank's write data differs at step 8),
and the proof without the invariant on the slot 4 shadow does not close by
induction at the same depth. The proof does not cover scan or test mode, and
it models each clock gate as an enable.
