Holdenmoor-TXFFE specification
==============================

Holdenmoor-TXFFE is the host-side electrical transmitter of one 800G optical
engine. It takes eight lanes of PAM4 symbols from the FEC encoder, 50 symbols
a lane in every cycle of the 1.0625 GHz transmit clock, and drives eight rows
of 7-bit DAC codes at the same rate. Each code is a feed-forward equalizer sum
of the lane's own symbols and one crosstalk term from each adjacent lane. The
coefficients adapt by sign-LMS from error-sign reports that the engine returns
on a back channel. The kit is ASAP7.

The block is hardened in two levels. The lane partition (``txffe_lane``,
sign-off name ``lane``) is placed eight times, as ``u_lane_0`` to ``u_lane_7``
from west to east. The top (``txffe``, sign-off name ``txffe``) holds the
configuration decoder, the back-channel deframer, the PRBS training
generators, the clock-domain crossings and the wiring between lanes.

Ports and registers are specified in the interface document
(doc/interface.rst). This document specifies behaviour, timing, clocking and
the floorplan.

Symbols and codes
-----------------

A PAM4 symbol is two bits, with the level in binary order.

====  =====
bits  value
====  =====
00    -3
01    -1
10    +1
11    +3
====  =====

Symbol ``n`` of a word is bits ``2n+1:2n`` of the 100-bit host word. Symbol 0
is sent first. Within word ``t``, ``x[n]`` is the lane's own symbol ``n``, and
``xw[n]`` and ``xe[n]`` are the symbols of the west and east neighbours in the
same word. Indices outside 0 to 49 reach into the adjacent words:
``x[-1]``, ``x[-2]`` and ``x[-3]`` are symbols 49, 48 and 47 of word ``t-1``,
and ``x[50]`` and ``x[51]`` are symbols 0 and 1 of word ``t+1``.

Code ``n`` of word ``t`` is

.. code-block:: text

   sum[n]  = c7*x[n+2] + c0*x[n+1] + c1*x[n] + c2*x[n-1] + c3*x[n-2]
           + c5*xw[n+ow] + c6*xe[n+oe]
   code[n] = min(127, max(0, 64 + floor(sum[n] / 2)))

``c0`` to ``c7`` are the active integer coefficients, each 6-bit two's
complement (-32 to 31). ``ow`` and ``oe`` are the crosstalk offsets, each -1,
0 or +1. The sum lies within -672 to +672 and needs 11 bits. ``floor(sum/2)``
is an arithmetic shift right by one. The idle code is 64.

=====  ===================  ============
slot   tap                  symbol
=====  ===================  ============
7      second pre-cursor    ``x[n+2]``
0      first pre-cursor     ``x[n+1]``
1      main                 ``x[n]``
2      first post-cursor    ``x[n-1]``
3      second post-cursor   ``x[n-2]``
4      third post-cursor    ``x[n-3]``
5      west crosstalk       ``xw[n+ow]``
6      east crosstalk       ``xe[n+oe]``
=====  ===================  ============

Slot 4 belongs to the third post-cursor tap ``c4*x[n-3]`` of the final
revision (section Final revision). It is absent in the base revision: its slot
reads as zero everywhere, and its fields in the registers and the coefficient
bank are reserved and written as zero.

The number of own taps is the parameter ``OWN_TAPS`` of ``txffe_lane``
(default 5: slots 7 and 0 to 3). With 4 the second pre-cursor (slot 7) is
absent, and with 3 the second post-cursor (slot 3) as well. The third
post-cursor is not a value of ``OWN_TAPS``. Only the default is built and
signed off.

At the outer lanes the straps ``edge_west`` (lane 0) and ``edge_east``
(lane 7) hold that side's crosstalk coefficient at zero in the shadow set and
stop its adaptation. The outer inputs ``west_sym_in`` of lane 0 and
``east_sym_in`` of lane 7 are tied to zero.

Pipeline and latency
--------------------

Cycle ``c`` is the interval that follows rising edge ``c`` of ``clk_tx``. A
host word presented in cycle ``c`` is sampled at edge ``c+1``, and its 50
codes are driven on ``dac_code`` during cycle ``c+6``. The latency is six
cycles on every lane by construction, because both paths run through exactly
six registers inside the lane and the top adds none.

=====  ==========  ===============================================  =============
stage  edge        registers                                        placed
=====  ==========  ===============================================  =============
1      ``c+1``     host word; far copies of symbols 0 and 1 (south  slice rows
                   end) and of symbols 47 to 49 (north end)
2      ``c+2``     own word, west and east words from the exchange  slice rows
3      ``c+3``     window: words ``t`` with the tails of ``t-1``    slice rows
4      ``c+4``     offset select, term select, compression to two   slice rows
                   rows
5      ``c+5``     carry-propagate add and the code's limits        slice rows
6      ``c+6``     codes, or the idle code after reset              south band
=====  ==========  ===============================================  =============

Each output is one slice (``lane_slice``). The 50 slices are stacked north to
south, slice 0 northmost, so that the symbols that a slice takes from its
neighbours cross the lane edge at its own height. The exchange buses carry
stage 1 of one lane to stage 2 of its neighbours, registered at both ends.
Each exchange bus is 104 bits: the word (bits 99:0), the south-end copy of
symbol 0 (bits 101:100) and the north-end copy of symbol 49 (bits 103:102).

Outputs 48 and 49 of word ``t`` need symbols of word ``t+1``: output 49 needs
``x[50]``, ``x[51]`` and, at offset +1, ``xw[50]`` and ``xe[50]``, and
output 48 needs ``x[50]``. When stage 3 holds word ``t``, stage 2 holds word
``t+1``, so stage 4 of slices 48 and 49 reads the south-end copies of own
symbols 0 and 1 and of the neighbours' symbol 0 from stage 2. The look-ahead
symbols therefore pass five registers and the word six. The neighbours' far
copies stay symbol 0 and symbol 49, which is all that an offset of -1 or +1
needs. Slices 0 to 2 need symbols 47 to 49 of word ``t-1``, which
come from the north-end copies delayed by one more register. No path of
stages 2 to 4 runs the length of the lane.

Stages 1 to 5 have no reset. Stage 6 is loaded with the idle code at every
edge that ends a cycle in which ``rst_n`` is low, and for the five cycles
after reset, until the first word presented after reset reaches it. The first
word after reset takes the word presented in the last reset cycle as its word
``t-1``.

Every slice has one adder tree of eight term inputs, one for each slot, in
four carry-save levels: stage 4 selects the terms and reduces the eight to
two rows, and stage 5 adds the two and limits the code to 0 to 127. The
stage-4 register holds the two rows (21 bits) and the stage-5 register the
7-bit code. Release 1.2 registered four rows at stage 4 and the 10-bit sum at
stage 5 (49 bits a slice); revision B moved two carry-save levels ahead of
the stage-4 register and the limits ahead of stage 5, which takes 1,050
registers out of the lane (section Revision B). A term is
its coefficient or three times it, inverted for a negative symbol, and the
input of an absent slot is the value of a zero term, which synthesis removes.
Both revisions use this shape, so the final revision adds no level, and its
stage-4 registers equal the base's while its new tap is disabled. The slice
rejects at elaboration a number of terms that the tree does not hold.

Coefficients
------------

Three copies of the coefficients exist in each lane.

- The shadow set holds each coefficient as a 12-bit two's complement fixed
  point number with six fraction bits (value ``S/64``, ``S`` from -2048 to
  2047), and the two offsets. Register writes, LMS steps and bank loads act
  on the shadow set.
- The commit snapshot holds the integer parts (``S >> 6``, arithmetic), their
  multiples by 3, and the offsets.
- The active replicas, one for each group of ten slices, are copies of the
  snapshot that the term selects read.

The reset set is: ``c1`` (main) 16.0, all other coefficients 0.0, both
offsets 0.

A commit copies the shadow set to the replicas. A commit requested in cycle
``m`` takes the snapshot of the shadow's value in cycle ``m`` at edge
``m+1``, and all replicas load it together at edge ``m+2``. Codes driven in
cycle ``m+5`` and later use the new set, and codes driven up to cycle ``m+4``
the old one. Every code of one word uses one set.

A commit is requested in cycle ``w+1`` by a write to ``COMMIT`` presented in
cycle ``w``, and in cycle ``q+5`` by an LMS step (from a report presented in
cycle ``q``) while ``CTRL.auto_commit`` is 1 in cycle ``q+4``.

Adaptation
----------

The engine tags each error-sign report with the stamp of the word it sampled
and a sample position. The lane writes one history word every cycle, at the
address given by the word's stamp.

Stamps
~~~~~~

Let ``e0`` be the first cycle in which ``rst_n`` is high after a reset. The
host word presented in cycle ``e0+i`` has stamp ``i mod 128``. The engine
counts words from the first code word that is not idle (driven in cycle
``e0+6``), which has stamp 0.

History
~~~~~~~

The history holds, for each stamp, the symbols around two sample positions
``p``: position 12 (``rpt_pos`` 0) and position 37 (``rpt_pos`` 1). For each
position it stores the own symbols ``x[p-3]`` to ``x[p+2]`` and both
neighbours' ``xw[p-1]`` to ``xw[p+1]`` and ``xe[p-1]`` to ``xe[p+1]``, 48 of
the word's 64 bits. Neither position reaches across a word boundary.
``x[p-3]`` is stored in the base revision too, for the tap of slot 4.

The word presented in cycle ``c`` is written to the history in cycle ``c+3``
(the memory samples it at edge ``c+4``).

Reports
~~~~~~~

A report presented on ``rpt_*`` in cycle ``q`` reads the history in cycle
``q+1``. It is used only if all of these hold:

- ``CTRL.lms_enable`` is 1 in cycle ``q+1``;
- ``q >= e0+130``, so that every address has been written since reset (the
  history is full). This outlasts the back-channel round trip, so every report
  on a word sent before the reset has arrived and been dropped by then;
- its stamp differs from that of the word presented in cycle ``q-2``, which is
  being written in cycle ``q+1``. Such a report names a word 128 cycles old
  that is being overwritten, and it is dropped;
- ``rst_n`` is high in cycles ``q`` to ``q+4``.

A used report reads the latest word of its stamp presented in or before cycle
``q-3``.

Step
~~~~

With ``e`` = +1 for ``rpt_sign`` 1 and -1 for ``rpt_sign`` 0, and ``s`` =
``CTRL.lms_shift`` in cycle ``q+3``, a used report steps each present coefficient at edge
``q+5``:

.. code-block:: text

   S[k] = min(2047, max(-2048, S[k] - e * v[k] * 2**s))

``v[k]`` is the value of the stored symbol: ``x[p+1]``, ``x[p]``, ``x[p-1]``,
``x[p-2]`` for slots 0 to 3, ``xw[p+ow]`` for slot 5, ``xe[p+oe]`` for
slot 6 and ``x[p+2]`` for slot 7, with the shadow's offsets in cycle ``q+3``. Slot 5 does not step
while ``edge_west`` is 1, and slot 6 while ``edge_east`` is 1.

Conflicts at the shadow
~~~~~~~~~~~~~~~~~~~~~~~

At one edge the shadow can be written by a bank load, a register write and an
LMS step. The outcome is computed in this order: the loaded set replaces the
shadow, the step is applied to the result, and a ``COEF`` or ``OFFSET`` write
then replaces the field it names. A step is thus never lost to a load, and a
register write always wins over a step on its own coefficient. A snapshot is
taken from the registered shadow, so it sees either all or none of the
changes made at one edge.

Coefficient bank
~~~~~~~~~~~~~~~~

The bank holds 16 sets of two words. Set ``s`` occupies addresses ``2s``
(slots 0 to 3 and the west offset) and ``2s+1`` (slots 4 to 7 and the east
offset). One layout serves both revisions, because the proof of the final
revision compares their stores and loads. Eight coefficients of 12 bits and
two offsets would need 100 bits against the set's 92, so the bank stores each
coefficient in 11 bits, ``S >> 1`` (arithmetic), dropping the lowest fraction
bit by truncation. Rounding is not used because it would wrap the largest
value, 2047. A load restores ``S = 2 * stored``, so a loaded coefficient has
an even ``S`` and is at most 1/64 below the value that was stored. A valid
bit for each set is cleared by the transmit reset and set by a store.

A store presented in cycle ``w`` snapshots the shadow at edge ``w+2`` (its
value in cycle ``w+1``), writes both words in cycles ``w+2`` and ``w+3``, and
sets the valid bit at edge ``w+4``. A load presented in cycle ``w`` reads both
words in cycles ``w+1`` and ``w+2`` into a holding register and writes the
shadow at edge ``w+5`` in one step. A load of a set whose valid bit is clear
in cycle ``w+1`` writes the reset set instead. A ``BANK`` write presented in
cycle ``w+1`` or ``w+2`` after a store, or in cycles ``w+1`` to ``w+3`` after
a load, is ignored. A load does not commit.

Neither memory is read before it is written: the history's fill rule and the
bank's valid bits keep every value that reaches a coefficient known.

Neither memory is enabled while ``rst_n`` is low: the history is neither
written nor read, and a bank operation neither starts nor continues. The lane's
reset must last at least four cycles, three to refill stages 1 to 3 from the
ports and one for the clock gates' latch, so that from the first cycle after
a reset every memory input depends only on what the ports have carried since
the reset began. The top holds ``rst_n`` low for at least eight cycles.

Register writes
~~~~~~~~~~~~~~~

A register write presented in cycle ``w`` takes effect at edge ``w+2``. A
write presented in a cycle in which ``rst_n`` is low, or whose effect would
fall at an edge that resets the lane, is ignored.

Top
---

Configuration
~~~~~~~~~~~~~

The configuration stream carries packets of 32-bit words on ``cfg_valid``,
``cfg_data`` and ``cfg_ready`` (clock ``clk_cfg``). The decoder
(``cfg_decoder``) turns each data word into one register write with a lane
mask. The writes cross to ``clk_tx`` through an eight-entry asynchronous FIFO
(``cfg_fifo``), and the bridge (``cfg_bridge``) issues them to the lanes on
the register bus, at most one every eight ``clk_tx`` cycles (every write, a
top register's included, takes one such slot), so that a bank operation
always ends before the next write. The bus runs east along the
strip through two register stages to every lane, so that a broadcast write
lands in all lanes in the same cycle.

Back channel
~~~~~~~~~~~~

The back channel carries frames of six 16-bit words on ``bc_valid`` and
``bc_data`` (clock ``clk_bc``, forwarded with the data). The deframer
(``bc_deframer``) finds the sync word, collects four report words and the
CRC, and only after the CRC passes releases the frame's valid reports into an
eight-entry asynchronous FIFO (``bc_fifo``). The demultiplexer
(``rpt_demux``) takes one report a cycle from the FIFO and sends it to its
lane's report bus through two register stages, the same number for every
lane. A report that finds the FIFO full or blocked is dropped.

Training
~~~~~~~~

Each lane has a PRBS generator (``prbs_gen``) for the polynomial
``x^31 + x^28 + 1``. While bit ``k`` of the top register ``TRAIN`` is set,
lane ``k`` receives the generator's word in place of ``host_sym_k``, through a
static multiplexer that adds no register. The sequence is ``p[i]`` with
``p[i] = p[i-31] xor p[i-28]`` for ``i >= 31``. Word ``m`` holds
``p[100m + j]`` in bit ``j``. The generator for lane ``k`` starts at word 0
of the sequence whose first 31 bits ``p[0]`` to ``p[30]`` are bits 0 to 30 of
the seed ``0x2AAAAAAA + k``. It advances one word in every cycle in which its
bit of ``TRAIN`` is set, holds its word while the bit is clear, and returns
to word 0 on a transmit reset.

Clocks, resets and modes
------------------------

=========  ============  ==========  ================================
clock      frequency     period      domain
=========  ============  ==========  ================================
clk_tx     1.0625 GHz    0.941 ns    lanes, bridge, demux, training
clk_bc     312.5 MHz     3.2 ns      deframer, FIFO write half
clk_cfg    250 MHz       4.0 ns      decoder, FIFO write half
=========  ============  ==========  ================================

The three clocks are asynchronous to each other. ``clk_bc`` is forwarded
with the back-channel data and can stop.

Each domain has its own reset port, asserted asynchronously and released
through a two-stage synchronizer (``reset_sync``). All other flip-flops reset
synchronously, because ASAP7's scan flip-flops have no asynchronous reset. The
transmit reset reaches every lane through the same two register stages, so
the lanes leave reset in the same cycle: if edge ``E`` is the first edge of
``clk_tx`` to sample ``rst_tx_n`` high, the lanes' ``rst_n`` is high from
cycle ``E+3`` (``e0 = E+3``).

Every clock gate (``clock_gate``) is enabled while its domain is in reset, so
that the registers behind it see the synchronous reset. The gate's latch adds
one cycle, which the minimum reset lengths include.

==========  ==========================  =================================================
reset       minimum length              effect when asserted alone
==========  ==========================  =================================================
rst_tx_n    8 cycles of clk_tx          lanes: codes idle, coefficients to the reset set,
                                        bank valid bits and history fill cleared, reports
                                        and writes in flight discarded; ``TRAIN`` cleared
                                        and the generators back to word 0; both FIFOs
                                        emptied, the deframer's released reports that are
                                        not yet in ``bc_fifo`` dropped (a frame being
                                        received is kept)
rst_bc_n    4 cycles of clk_bc          deframer back to hunting, partial frame dropped,
                                        ``bc_fifo`` emptied; lanes untouched
rst_cfg_n   4 cycles of clk_cfg         decoder back to a packet start, partial packet
                                        dropped, ``cfg_fifo`` emptied; lanes untouched
==========  ==========================  =================================================

At power-up all three resets must be asserted together, with all three clocks
running, for their minimum lengths.

FIFO resets
~~~~~~~~~~~

A reset of either side of a FIFO empties both sides, and no entry that was in
the FIFO when the reset started is delivered after the first edge of the
reading clock that follows the start. Each half has its own reset
synchronizer, fed by the two port resets combined, so either port reset
asserts both halves' resets at once and asynchronously, even while one of the
clocks is stopped. A half stops at the first edge of its own clock after its
reset is asserted: a transfer can still complete at that edge (a pop then
delivers the oldest entry, and a push is lost), and none after it. The half
clears its pointer at that edge and stays blocked while its reset is
asserted. Blocking is registered, so that neither ``cfg_ready`` nor the
read side's valid changes between clock edges. At power-up, when every reset
is asserted, a transfer at a half's first edge carries unknown data into
logic that is itself in reset, and is lost there. After its
reset is released, a half stays blocked until it sees, through a synchronizer,
that its partner's reset has been released too. The partner clears its
pointer at least two of its own edges before that release, so the pointer
that a half compares after resuming is never one from before the reset,
whatever the delays of the two synchronizers. A half whose partner's clock is
stopped stays blocked: ``cfg_ready`` stays low, or back-channel reports are
dropped, instead of old entries being replayed. A reset shorter than its
minimum length, such as a pulse on ``rst_bc_n`` while ``clk_bc`` is stopped,
is outside this guarantee: the read half could then compare a stale pointer.

The deframer drops the released reports that have not yet entered the FIFO
whenever the back-channel FIFO's write half is stopped, which a transmit
reset causes too, because they name words sent before the reset. A frame
that is still being received is kept, so the deframer stays aligned with the
engine's frames through a transmit reset. When such a frame completes, its
reports are dropped here if its CRC word arrives while the write half is
stopped, and otherwise enter the FIFO; from an engine within its round-trip
allowance they then reach the lanes before 128 words have been written since
reset, and the lanes drop them (interface document, Requests that meet). If a
frame stops in the middle (``clk_bc`` stopped or ``bc_valid`` low) and
completes after a transmit reset and after the history has filled again, its
reports are delivered and can step the coefficients with unrelated symbols;
as with any report delayed beyond the round trip, the engine must not
complete such a frame.

Modes
~~~~~

``func`` is the functional mode. In ``shift`` every clock port runs at 100 MHz
with ``scan_en`` high. ``test_mode`` bypasses the reset synchronizers and
holds the clock gates open. Each lane has four scan chains, and each top
domain one, and every chain reaches the top's ports. Chains keep to one clock
domain and invert, because ASAP7's scan flip-flop has only an inverted
output.

Memories
--------

==========  ===================  ==============  =================================
memory      macro                size            use
==========  ===================  ==============  =================================
history     fakeregfile_128x64   8.36 x 33.6 um  128 words of sampled windows
bank        fakeram_32x46        6.08 x 11.2 um  16 coefficient sets of two words
==========  ===================  ==============  =================================

Each macro sits behind a wrapper (``sram_history``, ``sram_bank``) with the
project's own simulation model. Both macros have only a typical Liberty view,
so their timing carries a 10% derate, and figures that rest on it are
estimates. The history's 128 words cover the back-channel round trip.

Final revision
--------------

The final revision adds the third post-cursor tap ``c4*x[n-3]`` to every
output, for a longer host trace, with its adaptation and an enable bit,
``CTRL.post3_enable`` (bit 5), which resets to 0. Pins, outline, memories and
their placement are those of the base revision. It is built from the base's
RTL and benches with the patches in eco/ applied to a copy, and its layout
starts from the base's floorplan.

With the enable set, slot 4 behaves as every other own tap: a ``COEF`` write
sets it, a used report steps it by the rule of section Step with
``v[4] = x[p-3]``, a store writes it to its bank field and a load restores it.
At every edge after which the enable is clear, the shadow's slot 4 is written
with zero, so a write, a step or a load of slot 4 has no effect, a store
writes its field as zero (as the base does), and the term of slot 4 enters
every tree as the value of a zero term. A load keeps the stored slot 4 only if the enable is 1
in cycle ``w+3`` and after edge ``w+5``.

The enable travels with the coefficients. Every snapshot carries it to the
replicas, and the slices take the term of slot 4 from the replica's copy, so
all 50 outputs take or drop the tap on the same word. A ``CTRL`` write
presented in cycle ``w`` that changes ``post3_enable`` also requests a commit
in cycle ``w+2``: the replicas load the whole shadow and the new enable at
edge ``w+4``, and codes driven from cycle ``w+7`` use them. Other changes
waiting in the shadow are committed with it. A ``CTRL`` write that leaves the
bit unchanged requests no commit. Clearing the enable therefore never leaves a
committed third post-cursor on the outputs.

The final revision with the enable held at zero is proved equal to the base,
cycle for cycle at every output from reset (doc/verification.rst).

Main-tap hold
-------------

The first engine's laser driver regulates its swing from the main cursor's
amplitude with a loop of its own. With the main tap adapting at the same
time the two loops fight, so the engine needs a register bit that holds the
main tap while the other taps adapt.

``CTRL`` bit 8 is ``main_hold``. It resets to 0 and is written with the
other ``CTRL`` fields, so a write presented in cycle ``w`` sets it at edge
``w+2``. While it is 1, a used report steps every present coefficient except
slot 1, which keeps its value. A report presented in cycle ``q`` reads
``main_hold`` in cycle ``q+4`` for its step at edge ``q+5``. Slot 1's
``COEF`` writes, bank loads and stores, commits and auto-commits are not
changed, also at the edge of a step. In the final revision slot 4 steps
under ``main_hold`` like the other slots. The interface document gives the
field and its outcomes.

The register sits in ``lane_regs`` on the free-running ``clk_tx``. The step
is stopped at slot 1's adder, not by holding slot 1's register, so that a
``COEF`` write or a bank load at the edge of a step still lands (review
finding R20).

Release 1.2 added the bit to the taped-out base layers of release 1.1 as a
metal change on the lane's spare cells (metal change 1), with its own
patches, flow stage and sign-off configurations. Revision B has new base
layers, so the bit is ordinary RTL in both revisions and the spare cells
are spares again. Release 1.2 is rebuilt and signed off from its release
commit (README), and the run records of metal change 1 stay in runs/.

Revision B
----------

A switch carries 64 engines, so the block's power is multiplied by 64 in
every switch. Revision B is the next mask set of both revisions: new base
layers that draw less power, with release 1.2's function (the main-tap hold
included) cycle for cycle at every output from reset, and the block's
footprint in the switch kept: outline, pins and pin order (release 1.0's),
the memories and their places, the reserved M6 bands, the output band, the
spare-cell groups, the pipeline and the latency.

Workloads
~~~~~~~~~

Power is measured at two points. The locked workload is the lane bench's
sustained run that sign-off's power check simulates on the routed netlist:
reports on 70% to 90% of cycles and a register write every few cycles. It is
a stress case, and its figure is the signed-off one. The engine's operating
point is far quieter: the back channel carries at most four reports in six
``clk_bc`` cycles for all eight lanes (about 2.5% of ``clk_tx`` cycles a
lane), and the bridge issues at most one write in eight cycles. The
project's own power run (tests/power) drives the lane at one report in 40
cycles and one write in 8, and the block at the back channel's and the
bridge's maxima, checks every code against the reference model, and gives
the activity of the routed netlist, whose power is computed with its
parasitics at TT as sign-off does.

Targets
~~~~~~~

A level's standard-cell power is sign-off's power less its macro part, which
holds the memories' views and the specification's 3 mW and 0.5 mW for them.
The block's is the top's own part plus eight lanes'. At the locked workload
it must be at most 90% of release 1.2's in each revision:

==================  ===========  ===========  ===========
figure              release 1.2  limit        checked by
==================  ===========  ===========  ===========
base lane           18.83 mW     16.94 mW     sign-off goal of ``lane``
final lane          19.95 mW     17.95 mW     sign-off goal of ``lane_final``
base block          155.36 mW    139.82 mW    ``make target-checks``
final block         164.31 mW    147.87 mW    ``make target-checks-final``
==================  ===========  ===========  ===========

The plan's first figures (183.4 mW and 192.3 mW) left the specification's
3.5 mW of memory power a lane in the standard cells; the limits above take
sign-off's macro part out whole. At the operating point no level's power may
rise above release 1.2's (``make power-operating-point``). Every level and
the flat timing keep at least 10 ps of setup slack at SS and 5 ps of hold
slack at FF, in both modes: goals on sign-off's slack figures of each mode at
SS and FF in every level's sign-off configuration hold each level to it, and
``make flat-timing`` and ``flat-timing-final`` hold the flat timing. Every
other target of the requirements holds.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

In release 1.2 the slices take 71% to 76% of the lane's standard-cell power
at both workloads, about half of it in their registers, and the operating
point is only about 4% below the locked workload, because random host
symbols move the slices in every cycle whatever the reports do. A register
costs about 2.2 uW at 1.0625 GHz whether or not its data changes, most of it
in its clock pin, while a register behind a closed clock gate costs about
0.4 uW. The LMS, the registers and the replicas, which hold their values on
most cycles and are already gated, take under 4%. The run record
revision-b-power gives the breakdown by class and unit.

Levers
~~~~~~

==========================  ====================================================
lever                       change
==========================  ====================================================
slice registers             two carry-save levels moved ahead of the stage-4
                            register, so it holds two rows (21 bits) instead of
                            four (39), and the code's limits ahead of the
                            stage-5 register, so it holds 7 bits instead of 10:
                            1,050 registers fewer a lane
recovery stage              after global routing, every logic cell whose paths
                            keep 10 ps beyond the setup margin is returned to
                            RVT and then given the smallest drive that keeps
                            that band and the slew limits (flow/common/recover.tcl)
lane clock tree             buffers from BUFx3 to BUFx6f under a BUFx8 root,
                            in place of BUFx4 to BUFx12f
==========================  ====================================================

The slice registers are the only RTL change. They keep every stage of the
pipeline and every output in its cycle, and the stage-4 paths, which had
over 160 ps of slack at SS, take the two levels. Finer clock gating found
nothing to gate: the registers that hold their value on most cycles are
gated already, and the slices' registers change in every cycle. No operand
is isolated, since no unit toggles without need at either workload.

The recovery stage takes cells from the most slack down, one at a time, and
undoes a change at once if a path through the cell or through the drivers of
its inputs falls under the band. A last pass undoes every change on, or
loading, a path that ends under the band. Hold is repaired after it. Its
measured gain is small (run record revision-b-power), because synthesis and
repair leave few cells larger than their paths need.

Memory clocks
~~~~~~~~~~~~~

The memory views charge their clock-pin energy at every edge whatever the
enable, so gating the bank's clock and the history's read clock would remove
most of their figure, while real deselected memories draw less. That gain
could only be an estimate, and the target falls on the standard cells
(review finding R25), so revision B gates no memory clock. The tree step
hangs each memory's clock pins on a buffer of their own from an ungated
leaf, and the floorplan check holds the routed lane to that, failing on a
memory clock pin behind a clock gate that the RTL does not have (R27). A
later memory gate needs separate read and write clocks for the history,
each gated pin behind its own gate and buffer hung from an ungated leaf, and
its inputs' hold timed at FF against the gated clock.

112G grade
----------

Engines whose lanes run at 112 Gb/s (56 GBd, for a stronger FEC) need the
same transmitter at 1.12 GHz, with 50 symbols a cycle as before. The 112G
grade is a second implementation of revision B's function in both revisions,
beside the standard grade (release 2.0's layouts at 1.0625 GHz). It keeps
the footprint of every release: outline, pins and pin order against release
1.0's, the memories and their places, the reserved M6 bands, the output band
and the spare groups, the pipeline and the latency of 6 cycles, equal on
every lane. The RTL is the same.

Clocks and names
~~~~~~~~~~~~~~~~

``clk_tx`` has a period of 892.8 ps in ``func`` (1.12 GHz, rounded down).
Scan shift stays at 100 MHz, ``clk_bc`` at 3.2 ns and ``clk_cfg`` at 4.0 ns,
and the uncertainty at 28 ps for setup and 8 ps for hold. The grade is named
by its rate wherever it differs, since ``fast`` already names the FF corner's
views: locked limits ``lane_112g`` and ``txffe_112g``, configurations
``lane_112g``, ``txffe_112g``, ``lane_final_112g`` and ``txffe_final_112g``,
and the build and hand-off folders and files of the same names. Clocks,
modes, ports, units and cell names stay (review finding R33).

One main line
~~~~~~~~~~~~~

The standard grade is built from files that give it exactly what they gave
release 2.0 (R29). Its period is a variable whose default is 941 ps; the 112G
grade's constraints (``constraints/*_112g_*.sdc``) set it, and any other
value of their own, before they read the standard grade's. Its layout
settings and stage scripts sit in ``flow/LEVEL_112g/``, and ``make
GRADE=112g`` builds it. A committed digest of release 2.0's four routed
layouts (cells, places, rows, wiring and fill) is checked after every rebuild
of the standard grade, and its rebuild from these files matched it at all
four levels.

Budgets
~~~~~~~

The top's budgets are the outside world's and stay in picoseconds (host
symbols 376 ps, DAC codes 330 ps, back channel 1.6 ns, configuration 2.2 ns),
so the cycle loses 48.2 ps inside the block. The lane's exchange and DAC
budgets are derived again at 892.8 ps with the sums of section Port budgets,
from paths measured flat on the 112G layouts:

===============================  ===========  ===========
term, 112G layouts               base         final
===============================  ===========  ===========
C + K on one bit, worst          27.1 ps      16.0 ps
exchange sum, margin             88.1 ps      99.2 ps
W + F, worst lane                54.8 ps      67.1 ps
DAC sum, margin                  85.2 ps      72.9 ps
===============================  ===========  ===========

The margins are those of ``make budget-check-112g`` and
``budget-check-final-112g`` (at least 10 ps each), on the 112G layouts of
release 3.1 that were signed off.

The lane keeps 490 ps each way and 470 ps for the codes. Reset, register
writes and reports come from registers of the top's strip, whose path to a
lane pin ends about 210 ps after the lane's reference at SS, so the 112G lane
counts 450 ps for them instead of 500 ps and keeps the rest of the period
for the reset's fan-out to the memories' enables and the coefficient
registers (run record grade-112g).

DAC window
~~~~~~~~~~

The analog row keeps its window of 190 ps at SS and 90 ps at FF at the top's
pins. The grade's delivered edge is 50 ps after the top's reference (a minimum
output delay of -50 ps): the 112G tops meet it flat at FF with 8.6 ps (base)
and 10.2 ps (final) to spare (``make flat-timing-112g`` and
``flat-timing-final-112g``), and with their last settle it bounds the window
at FF to under 90 ps. The standard grade's edge of 65 ps would have needed a
buffer on most code bits of these layouts, and padding widens the window at
SS, since a padded bit is slowest there. The layout stages hold the codes to
the delivered edge as sign-off times it, on extracted wires only (section Flow
against sign-off), and the repair's hold margin pads beyond it.

Each 112G lane places every code register and its inverter at the x of its
DAC pin, one bit a row and seven rows a code in the output band, before the
chains are stitched, and holds them there through the placement's last
improvement. The lane's spread from its clock pin to the DAC pins falls from
about 73 to 22 ps at SS and from 27 to 9 ps at FF, and with it the top's
window.

=============  ======  ====================  ====================  ========
revision       corner  first change (ps)     last settle (ps)      window
=============  ======  ====================  ====================  ========
base           SS      493.1                 619.0                 125.9
base           FF      253.8                 321.9                 68.1
final          SS      528.4                 652.6                 124.2
final          FF      269.0                 332.1                 63.0
=============  ======  ====================  ====================  ========

The figures are those of ``make dac-timing-112g`` and
``dac-timing-final-112g`` on the 112G layouts of release 3.1 that were
signed off. No hold buffer sits on a DAC path at either top. Release 3.0's
112G base top had one on each of 113 code bits, put there on the estimated
wires of global routing and recovery, where this section then said none.

Closure
~~~~~~~

At 892.8 ps release 2.0's layouts miss by about 19 ps in the lane and 24 ps
flat. The period in synthesis and in every layout stage closed the slices'
paths, so threshold voltage by slack and sizing had no path left: synthesis
and repair take LVT and SLVT only where a path needs them, and the recovery
stage keeps its band of 10 ps beyond the margin. The lane's reset paths
closed with the budget above. Release 3.0 closed the paths from the top's
ports and strip into the lanes with the top's repair margins raised to 45 ps
of setup and 15 ps of hold, since its lanes' views read them up to 21 ps
better than flat timing. Release 3.1's views remove the cause (section
Timing views). Every level and the flat timing keep at
least 10 ps of setup at SS and 5 ps of hold at FF in both grades (R31), held
by the same goals and checks as in the standard grade (section Revision B,
Targets) and by the ``-112g`` runs of the flat checks. The
run record grade-112g gives each lever's run with its worst paths.

Timing views
~~~~~~~~~~~~

A level's views carry its 5% derates on their check arcs and read the
parent's slews, and each corner has a view of ``shift`` beside the view of
``func`` (integration notes, Timing views). Timed on release 3.0's views,
which held the timer's model as written, the 112G base top read paths across
a lane pin up to 37.8 ps better than flat timing, and its repair kept 45 ps of
setup and 15 ps of hold to make up for it. ``make view-correlation`` times
every top on its lanes' views and flat, in both modes, setup at SS and hold at
FF, and compares the worst slack across every lane pin by class, both sides
counting the port delays from one named register (R37). A view may read at
most 3 ps better than flat. The block's views are compared in the same way
with flat timing of the whole block, every port counted from its clock pin.

Each clock pin in the views has its effective capacitance for a BUFx8 at the
pin, not its wire lumped, since the lane's clock pin drives 76 um of wire to
its first clock buffer and the lumped pin read the lane's clock 3 to 4 ps
late. A weaker or stronger driver, or one further from the pin, sees another
capacitance, so the 112G tops drive every lane clock pin with a BUFx8 moved
to the pin after the tree is built. The standard tops keep release 2.0's
BUFx12f there.

Flow against sign-off
~~~~~~~~~~~~~~~~~~~~~

The layout stages read the codes' hold at FF about 30 ps worse than
sign-off. Most of it is the reference register of the codes' output delay:
sign-off times it with its early clock for hold, while the router takes its
late clock less the common path, 25.9 ps later on the 112G top. On estimated
wires the router also puts the top's registers 6 to 9% late at FF. The 112G
grade's setup file switches on ``dac_hold_as_signoff``: on estimated wires
the codes carry no hold check, and on extracted wires the constraints are
read again with the pad that makes the router's requirement equal sign-off's,
so the codes are padded only in the ECO stage and to the delivered edge (R35).
The standard grade's stages pad to their 40 ps and count on the offset, so
they stay as released (R36). Run record flow-correlation compares each
hold-repairing stage with sign-off by class on one lane and one top of each
grade.

With views and flow correlated, the 112G tops' repair keeps 30 ps of setup
and 11 ps of hold, which leaves room for the 3 ps that the views may read
better than flat and the 3 ps that the router may read better than sign-off
(R38).

Power
~~~~~

Sign-off's power check runs at the grade's clock: the 112G grade's design
descriptions give ``clk_tx`` its period and every bench run applies it. The
standard cells at the locked workload may draw at most 110% of release
2.0's in each revision (frequency alone gives about 5.4%):

=============  ===========  ===========  ==============================
figure         release 2.0  limit        checked by
=============  ===========  ===========  ==============================
base lane      15.67 mW     17.23 mW     sign-off goal of ``lane_112g``
final lane     16.86 mW     18.54 mW     goal of ``lane_final_112g``
base block     130.48 mW    143.5 mW     ``make target-checks-112g``
final block    140.41 mW    154.4 mW     ``make target-checks-final-112g``
=============  ===========  ===========  ==============================

The operating-point run (``make power-operating-point``) reports both
grades. The static drop stays within 1.0% (lane) and 2.0% (top). Revision
B's higher lane drop at lower power was traced first: the worst node in both
releases is the history clock buffer on a dead-end stretch of rail, and
sign-off's solver reads it 0.67% or 0.78% by how the M1 and M2 nodes of that
rail line up (run record lane-ir-revision-b).

Round trip
~~~~~~~~~~

The history's 128 words are 120.4 ns at 1.0625 GHz and 114.3 ns at 1.12 GHz,
while the back channel's part of the round trip is fixed in nanoseconds. The
interface document gives the block's own part and the engine's allowance for
each grade (section Round trip), and ``make roundtrip-112g`` runs the top at
the grade's clocks with reports at the longest round trip allowed (R32).

Floorplan
---------

The lane is a tall rectangle of about 1:3.5. A north band of about 40 um holds
the register block, the LMS and both macros with their pins facing the
logic. The slice rows fill the middle, and a short south band holds the output
registers. Host pins are on the north edge, DAC pins on the south edge in code
order, and exchange pins on the east and west edges at their slices' heights,
all on M4 and M5. The outline is fixed at RTL freeze from the synthesized
area at 43.5% utilization.

The top is a long rectangle with the eight lanes side by side along its south
edge, in one orientation, with channels of at most 12 um, and the top logic in
a north strip. The deframer and decoder sit at the west end, and each training
generator and host multiplexer sits above its lane.

Output band
~~~~~~~~~~~

Stage 6 is placed in the south band. The floorplan script traces each
``dac_code`` pin back through buffers and inverters to its register and puts
the register, its output inverter (the scan flip-flop has only an inverted
output) and the pin's port buffer into an exclusive region over the band's
whole rows, from 0.27 um to 5.94 um. The band holds nothing else but three
spare-cell groups. Clock and repair buffers that serve the band stand just
above it.

====================================================  ====  ==========
cells in the band                                     each  area (um2)
====================================================  ====  ==========
350 code registers, SDFHx1 (1.35 x 0.27 um)           0.36  127.6
350 output inverters, INVx1 (0.162 x 0.27 um)         0.04  15.3
350 port buffers, BUFx2 (0.27 x 0.27 um)              0.07  25.5
3 spare groups (section Spare cells)                  1.30  3.9
total                                                       172.3
====================================================  ====  ==========

The band's 21 rows give 267.0 um2, of which the cells take 64.9% once the
taps are counted out. At that density the band routes without a violation,
so the depth stays 6 um and the slices keep their 2.36 um pitch and the
exchange pins their heights. The long wire now lies between stage 5 in the
slices and stage 6 in the band, and costs little: the worst stage-5 to
stage-6 path (run record release-1.1) runs from slice 7's sum to code 7, with
more than 500 ps of slack at SS, so the lane's margin still sits in the
stage-5 trees of the slices.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a small late change can be made in
the metal layers alone. A group is one run of twelve RVT cells in one row.

==========  =====  ===================================================
cell        count  use in a change
==========  =====  ===================================================
INVx2       2      an inversion; with AO22x1, a 2:1 multiplexer
NAND2x1     1      a two-input gate of either polarity (decode terms)
NOR2x1      1
AND2x2      1
OR2x2       1
AO21x1      1      an and-or term (saturation select, register decode)
OA21x2      1      an or-and term (enables, valid and ready qualifiers)
XOR2x1      1      a sign or parity term (LMS step sign, CRC)
AO22x1      1      a 2:1 multiplexer (code select, deframer lane select)
DFFHQNx1    1      a register stage
TIELOx1     1      ties every input of the group
==========  =====  ===================================================

The mix follows the logic that a late change would touch: the saturation and
code registers, the LMS steps, the register decode in the lane, and the
top's decoder and deframer. ASAP7 has no multiplexer cell, so an AO22 and an
inverter stand in for one.

The lane has 28 groups (336 cells, 1.5% of its placed cells): three columns
at a sixth, a half and five sixths of the width, seven rows of them over the
slice rows, one row in the south band, and four groups between the memories.
The top has 16 groups (192 cells, 1.2%) in two rows of eight along the
strip. The groups are placed and fixed in the floorplan step, before global
placement, so every later step leaves them in place. Each cell is named
``spare_NN_function`` (for example ``spare_07_nand2``), and each group's tie
net ``spare_NN_low``. The tie net is held against repair, which would
otherwise give most of its pins tie cells of their own, so a change must
release it before it takes a pin off it. Outputs are left open.

The flip-flop of each group is a plain DFFHQNx1, so the chains, which take
only scan flip-flops, leave it out. Its D input is tied low and its clock pin
is on a clock net: ``clk_tx`` in the lane. At the top the two groups of the
second column, over the deframer, are on ``clk_bc``, the two of the third,
over the decoder, on ``clk_cfg``, and the rest on ``clk_tx``, so that no
slow clock's tree runs the length of the strip to reach a spare. A clock pin tied low would leave an unclocked
register, which the timer reports and sign-off counts as unconstrained. With
the clock connected and the data constant, no path ends at a spare flip-flop.
Sign-off's structure, equivalence and constraint checks pass with the spares
in place and need no entry for them (run record release-1.1). The project's
floorplan check takes a spare flip-flop out of its rule that every flip-flop
is a scan flip-flop only while its D input is on its group's tie net, so a
spare that a change takes into use is held to the rule. Such a change must
give the flip-flop its scan path or list the exception, and a reset if the
logic needs one. A logic 1 comes from an inverter of the group, since the
group has no TIEHI cell. Each tie net drives 23 inputs, which sign-off's
electrical check passes (Liberty and the constraints set no fanout limit).

Power and layers
~~~~~~~~~~~~~~~~

=====  ============  ================================================  ========
level  signals       grid                                              IR share
=====  ============  ================================================  ========
lane   M1 to M6      M1 and M2 rails, M5 and M6 straps, pins on M6     1.0%
top    M1 to M7      own strip grid, M7 straps joined to the lanes     2.0%
=====  ============  ================================================  ========

A third of the M6 tracks over the lane row is reserved for the switch core's
buses, as horizontal bands through all lanes and channels. Each band is at
most 18 um tall, because the M5 straps must bridge it: at about 18 mW a lane
the drop across a band of height ``B`` um is about ``7.6e-6 * B**2`` V, so one
band of a third of the lane (55 um) would drop 23 mV against the lane's 7 mV share.
The grid was sized for the plan's 25 mW a lane, with the history memory
counted at 3 mW and the bank at 0.5 mW. Sign-off gives revision B's lane
28.0 mW at the workload (29.2 mW in the final revision) and a static drop of
0.78% (0.65%) against the lane's 1.0% share; release 1.2's lane drew 31.2 and
32.3 mW with 0.67% in both. The drop does not follow the total power closely:
layouts of revision B gave 0.79% and 0.95% on the way, so the grid keeps at
least 0.05 points of the share, not the half again of release 1.2.

At most 32% of each level's cells are SLVT.

Sizes and margins
-----------------

Lane size
~~~~~~~~~

The cell count was taken at the first synthesis of the full lane with the
eight-input tree (slow corner, registers kept as written, both memories as
black boxes). The final revision was synthesized from the same base with its
patch applied.

===============  ===========  =========  ==============
lane             cells        registers  area (um2)
===============  ===========  =========  ==============
OWN_TAPS 3       17,368       4,186      3,039.6
OWN_TAPS 4       18,569       4,300      3,210.8
OWN_TAPS 5       18,791       4,410      3,349.0
final revision   20,869       4,533      3,622.2
===============  ===========  =========  ==============

``OWN_TAPS`` is 5, the value whose first synthesis comes nearest the 25,000-cell
estimate. Its fifth tap is the second pre-cursor ``x[n+2]``. An earlier
freeze kept 4 on the reading that the fifth tap would be the third
post-cursor, but that tap is the final revision's own addition and not a value
of ``OWN_TAPS``, so the freeze was reopened.

The lane stays below the estimate at 5. A tap costs far fewer cells than the
2,000 planned, because the eight-input tree is built at every value of
``OWN_TAPS`` and an absent tap removes only its term select, its coefficient
copies and its LMS step (1,200 cells from 3 to 4, 220 from 4 to 5). The
planned size is therefore corrected to the measured figures: 18,791 cells
synthesized for the base lane and 20,869 for the final (11% more cells and
8.2% more area). The placed counts are in the run table.

Lane outline
~~~~~~~~~~~~

The five-tap lane synthesizes to 3,361.0 um2 of cell and memory footprints
(349 um2 of it the memories). At 43.5% utilization the lane needs 7,726.5 um2,
which at an aspect of 1:3.5 is 46.98 um wide. The outline is 47.088 x 164.16
um, a die of 7,730.0 um2 (43.48%, aspect 1:3.49). Its width is rounded up to a
whole number of placement sites and of M5 tracks (109 times 0.432 um), so that
the pins on the north and south edges land on tracks, and its height to whole
rows (608). The core lies one row inside the die at the north and south
edges. The north band is 40 um deep and holds the memories in its two corners
with their pin edges facing each other, the south band is 6 um deep, and each
of the 50 slices has 2.36 um of height between them.

The final revision's synthesis fills the same outline to 47.01%. A
trial of it was placed and routed in this outline before the freeze (run
table, row r10-trial).

RTL freeze
~~~~~~~~~~

The RTL of the base revision is frozen at five own taps, and with it the lane
outline: 47.088 x 164.16 um, a die of 7,730.0 um2, from the synthesized area
at 43.5%. The flow reads this outline from its
settings and does not recompute it, and the floorplan check fails on any
other. The lane's limits hold the die area to 7,730.0 um2 (the goal
die_area_um2), so that sign-off fails on any other outline too. The previous freeze at four taps (44.496 x 153.09 um) was reopened
because the sizing rule gives five taps (section Lane size). A later RTL change
needs a reason from a report, a review or a failing test, and is recorded in
its commit. The final revision changes the RTL only through its patch.

Reserved M6 bands
~~~~~~~~~~~~~~~~~

The reserved third of the M6 tracks is drawn as nine bands of 6.08 um, one in
every 18.24 um of lane height. Each gap between bands holds a pair of the
lane's M6 straps (0.288 um wide), and the M5 straps (0.12 um at a 5.4 um
pitch) cross every band. The M5 straps bridge about 12.2 um between the strap
pairs on either side of a band, so by the estimate of the plan's review the
drop across a band is about 7.6e-6 x 12.2 squared V, which is 1.1 mV,
against the lane's share of 7 mV. Each memory has its own M5 strap pairs at a
0.9 um pitch, joined to every one of its supply bars, because the memories
draw more than the plan counted: sign-off gives the bank 3.0 mW and the
history 5.9 mW (their Liberty power and the counted figures together), and
the lane 31.2 mW at the workload (32.3 mW in the final revision).

Port budgets
~~~~~~~~~~~~

The top's budgets are the specification's. Every lane budget counts from the
lane's own clock reference, the register nearest the mean clock arrival at the
lane's registers, and the timer takes that register's late arrival at both
ends of a port path. The exchange and DAC budgets are derived from paths
measured flat on the routed layouts, so that two lanes, or a lane and the top,
that each use exactly their budgets still close the period with at least
10 ps to spare.

=====================  ================  =====================================
lane port              budget            derived from
=====================  ================  =====================================
host_sym (in)          440 ps            376 ps at the top plus 64 ps for the
                                         training multiplexer and strip wire
dac_code (out)         470 ps            the DAC sum below
west/east_sym_in       490 ps            the exchange sum below
west/east_sym_out      490 ps            the exchange sum below
reg_*, rpt_*, rst_n    500 ps            a register of the top's strip
edge_*, test_mode      500 ps            static
=====================  ================  =====================================

The exchange hop runs from a stage-1 register of one lane to a stage-2
register of its neighbour. With the period T of 941 ps and the setup
uncertainty u of 28 ps, a lane that meets an output budget O exactly takes
T - u - O from its register's clock to its pin, and a lane that meets an input
budget I exactly takes T - u - I from its pin to its register. Flat timing
adds a channel term C and a clock term K, and the sum must leave 10 ps:

.. code-block:: text

   (T - u - O) + (T - u - I) + C + K <= T - u - 10 ps
   O + I >= T - u + 10 ps + C + K

C is the delay that flat timing gives from the input of the lane's output
buffer to the output of the neighbour's input buffer, less what the two lanes
give there with their own 4 fF load and BUFx4_ASAP7_75t_R driver. It holds the
channel's wire and any top buffer. K is how much later flat timing clocks the
launching register (late) than its lane does, less how much later it clocks
the capturing register (early) than the neighbour does, less the pessimism
that flat timing removes on the top's common clock path. Both lanes count
from the same reference register, so the reference drops out of K, and K
holds the difference between the two lanes' clock pins and the derate on the
top's clock paths to them that are not common.

The top's DAC budget is 330 ps from the top's own reference. A lane that
meets its DAC budget D exactly leaves its code at T - u - D, and the top adds
its buffers and wire W and the offset F between the two references:

.. code-block:: text

   (T - u - D) + W + F + 10 ps <= T - u - 330 ps
   D >= 330 ps + 10 ps + W + F

W is the delay that flat timing gives from the input of the lane's code
buffer to the top's pin, less what the lane gives to its own pin with 4 fF.
F is the late arrival of the lane's reference as flat timing clocks it, less
the late arrival of the top's reference.

Each term is measured at SS on the routed layouts of release 1.2 by
``make budget-check`` (base) and ``make budget-check-final`` (final), over
every bit, the seven neighbour pairs both ways and all eight lanes. The sums
take the worst pair or lane.

===============================  ===========  ===========
term                             base         final
===============================  ===========  ===========
C, worst pair                    2.4 ps       5.0 ps
channel wire alone, worst        2.2 ps       3.5 ps
K, worst pair                    20.1 ps      29.5 ps
K, all pairs                     -8.8 to      -11.2 to
                                 20.1 ps      29.5 ps
C + K, worst pair                20.0 ps      33.3 ps
O + I needed                     943.0 ps     956.3 ps
W, worst lane                    91.1 ps      60.5 ps
top buffers on a code bit        1 to 3       1 or 2
F, all lanes                     -7.1 to      1.6 to
                                 9.8 ps       19.0 ps
W + F, worst lane                84.0 ps      77.2 ps
D needed                         424.0 ps     417.2 ps
===============================  ===========  ===========

The budgets add 15 ps to the worst need of the two revisions for the next
layout. O and I take half of 971.3 ps each, rounded up to 490 ps. D was
first set the same way to 440 ps, but revision B's tops hold the fastest
codes back with hold buffers to keep the DAC window (section DAC timing at
the analog row), and those buffers are part of W: the final top's first
layout gave a W of 119.6 ps and an F of -3.5 ps, which needs 456.1 ps, and
the check failed at 440 ps by 6.1 ps. D is therefore 470 ps. On release
1.2's layouts the budgets leave 47.0 ps (base) and 33.7 ps (final) in the
exchange sum. Release 1.2's budgets of 450 ps each way and 350 ps
left -33.0 ps and -46.3 ps in the exchange sum and -64.0 ps and -57.3 ps in
the DAC sum (review findings R13, R14 and R28).

The lane's own paths meet the new budgets at SS on release 1.2's layouts
with the following worst slacks.

=================  ===========  ===========
port group         base         final
=================  ===========  ===========
west_sym_out       94.4 ps      114.9 ps
east_sym_out       95.5 ps      105.6 ps
west_sym_in        200.2 ps     137.0 ps
east_sym_in        134.6 ps     196.9 ps
dac_code           236.9 ps     248.8 ps
=================  ===========  ===========

``make budget-check`` reads the budgets from the constraints as the timer
holds them, measures every term flat, and fails when either sum leaves less
than 10 ps or when a term, a budget or a reference cannot be read. It fails on
release 1.2's budgets. Hold and the FF corner are not part of these sums.

Every input is driven by BUFx4_ASAP7_75t_R, clocks included. Outputs are
loaded with 4 fF (the analog row's input and the neighbour lane's pin),
``cfg_ready`` and the scan outputs with 10 fF. In ``shift`` the scan inputs
and outputs have 2 ns against their chain's clock. In ``func`` they carry
nothing, and the top gives them 100 ps against their chain's clock, which
leaves room for the 450 um of strip wire between the west edge and lane 7.
Minimum delays are zero.

Port buffers
~~~~~~~~~~~~

Every port that switches meets a buffer (BUFx2) first, at both levels. The
lane's DAC pins and the top's DAC pins are only about 3 um apart, so a code
passes two port buffers, but each has a reason, and dropping either was laid
out and failed (run record top-port-buffers).

=====================  ======  =============================================
ports                  level   reason for the buffer
=====================  ======  =============================================
dac_code               lane    With the code register's inverter on the pin,
                               the top's timing-driven placement buffered
                               every lane pin again, and the top's worst DAC
                               path grew by 45 ps.
dac_code_N             top     Sign-off asks for a buffer or pad between
                               each switching port and logic, and takes a
                               lane pin for logic. The buffer also keeps the
                               analog row's load off the lane's timing view.
host_sym, host_sym_N   both    The host's driver sees one known load, and at
                               the top the pin meets the training
                               multiplexer, not the lane.
west/east_sym_in/out   lane    The pins face the neighbour across a 10 um
                               channel and carry 104 bits a side.
reg_*, rpt_*, rst_n,   lane    The pins fan out to the register block and the
edge_*                         LMS in the north band.
bc_*, cfg_*, rst_*     top     The west-edge pins fan out into the strip.
scan_en, test_mode     both    The nets reach every flip-flop or clock gate.
scan_in, scan_out      both    The top's strip wire to lane 7 is 450 um.
=====================  ======  =============================================

The top places a buffer at each of its 3,726 signal ports other than the
clocks, as before. Between a lane pin and the top's pin the DAC path holds
one buffer on 966 code bits, two on 1,328 and three on 506 in release 2.0's
base, and one on 858, two on 1,175 and three on 767 in its final; all but the
port buffer are hold buffers that keep the DAC window (release 1.0's base:
one on 2,188, two on 371, three or four on 241).

DAC timing at the analog row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The analog row samples all 2,800 code bits of the block on one clock, so
what it needs is the window in which they can change. ``make dac-timing``
measures it on the routed layouts, with the top timed flat and the
constraints' 5% on-chip variation: for each bit the late (max) and early
(min) arrival at its pin, both from the ``clk_tx`` edge at the top's clock
pin, and the same from its register's clock pin.

=============  ======  ====================  ====================  ========
revision       corner  first change (ps)     last settle (ps)      window
=============  ======  ====================  ====================  ========
base           SS      511.7                 668.0                 156.3
base           FF      275.1                 349.4                 74.3
final          SS      526.6                 691.1                 164.6
final          FF      281.3                 357.8                 76.5
=============  ======  ====================  ====================  ========

The analog row can count on a window of at most 190 ps at SS and 90 ps at FF
in both revisions, which leaves at least 751 ps of every 941 ps cycle in which
no code bit changes. ``make dac-timing`` fails above those figures. The
figures are release 2.0's, from ``make dac-timing`` and ``make
dac-timing-final`` in its clean run (run record Release 2.0); release 1.2 gave
181.0 and 85.5 ps (base) and 169.0 and 86.7 ps (final). About two thirds of
the window is the difference between late and early timing on one bit (47.9
of 74.3 ps at FF in the base). The rest is the spread of the early arrivals,
mostly the lane's path from a code register's clock pin to its port buffer
(30.3 ps at FF) and the clock over the eight lanes (11.2 ps) (run record
dac-minimum). With the code registers spread over the slices (release 1.0),
the register-to-pin spread was 245.2 ps at SS and 103.9 ps at FF.

The window's early edge is part of the interface: the delivered constraints
hold every code 65 ps after the top's reference edge (a minimum output delay
of -65 ps), so that an ECO or the integrator's timing keeps it. That is the
most negative 5 ps step that release 2.0's tops meet with at least 5 ps of
hold at FF, flat and top alone; the final top flat is the closest, at +8.8
ps. With release 2.0's last settle the edge bounds the FF window to 86.7 ps
(base) and 85.2 ps (final), while -40 ps would bound it only to 111.7 ps. The
standard grade's layout stages hold the codes 40 ps after the reference on
the estimated wires, before routing, where the estimated clock of the top's
registers runs about 24 ps late at FF, and that lands near 85 ps on the routed
tops. Hold repair pads the fastest codes with buffers: on release 2.0's tops
2,340 (base) and 2,709 (final) BUFx2 on the DAC paths, 0.76 mW and 0.93 mW of
the tops' own power. Without the layout stages' edge the final top gave
91.3 ps at FF, since revision B's hold repair no longer pads codes that meet
the minimum.

Top outline and IR split
~~~~~~~~~~~~~~~~~~~~~~~~

Eight lanes of 47.088 um with 10 um channels and 4 um side margins make the
top 454.896 um wide. Its height of 197.37 um is the lane's 164.16 um, a 3 um
south margin and a north strip of about 30 um. The static drop is shared out as
1.0% for the lane and 2.0% for the top, since the two add.
