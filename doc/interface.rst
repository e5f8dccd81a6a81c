Holdenmoor-TXFFE interface
==========================

This document gives every port and register of the top (``txffe``) and of the
lane partition (``txffe_lane``), the formats of the configuration packets and
back-channel frames, and the outcome wherever two requests meet on one
address or resource. Behaviour and cycle timing are in the specification
(doc/plan.rst). Cycle ``c`` is the interval after rising edge ``c`` of the
port's clock.

Top ports
---------

================  =====  =====  =======  =============================================
port              dir    width  clock    function
================  =====  =====  =======  =============================================
clk_tx            in     1               transmit clock, 1.0625 GHz
clk_bc            in     1               back-channel clock, 312.5 MHz, forwarded
clk_cfg           in     1               configuration clock, 250 MHz
rst_tx_n          in     1               transmit reset, active low, asynchronous
rst_bc_n          in     1               back-channel reset, active low, asynchronous
rst_cfg_n         in     1               configuration reset, active low, asynchronous
host_sym_0 to 7   in     100    clk_tx   host symbols of lane k, symbol n in bits 2n+1:2n
dac_code_0 to 7   out    350    clk_tx   DAC codes of lane k, code n in bits 7n+6:7n
bc_valid          in     1      clk_bc   back-channel word valid
bc_data           in     16     clk_bc   back-channel word
cfg_valid         in     1      clk_cfg  configuration word valid
cfg_data          in     32     clk_cfg  configuration word
cfg_ready         out    1      clk_cfg  configuration word accepted when high with cfg_valid
scan_en           in     1               scan shift enable
test_mode         in     1               reset synchronizer bypass, clock gates open
scan_in           in     35              scan chain inputs
scan_out          out    35              scan chain outputs
================  =====  =====  =======  =============================================

Bits ``4k+3:4k`` of ``scan_in`` and ``scan_out`` are the four chains of lane
``k``. Bit 32 is the top's ``clk_tx`` chain, bit 33 its ``clk_bc`` chain and
bit 34 its ``clk_cfg`` chain.

``host_sym_k`` presented in cycle ``c`` gives codes on ``dac_code_k`` in cycle
``c+6``, on every lane. ``dac_code_k`` holds the idle code 64 in every field
while the lanes are in reset and for six cycles after.

Lane ports
----------

=============  =====  =====  ================================================
port           dir    width  function
=============  =====  =====  ================================================
clk_tx         in     1      transmit clock
rst_n          in     1      synchronous reset, active low
host_sym       in     100    host word, symbol n in bits 2n+1:2n
reg_valid      in     1      register write
reg_addr       in     8      register address
reg_data       in     32     register data
rpt_valid      in     1      error-sign report
rpt_stamp      in     7      stamp of the sampled word
rpt_pos        in     1      sample position: 0 for symbol 12, 1 for symbol 37
rpt_sign       in     1      error sign: 1 positive, 0 negative
edge_west      in     1      no west neighbour (static)
edge_east      in     1      no east neighbour (static)
scan_en        in     1      scan shift enable
test_mode      in     1      clock gates open
scan_in        in     4      scan chain inputs
scan_out       out    4      scan chain outputs
dac_code       out    350    DAC codes, code n in bits 7n+6:7n
west_sym_in    in     104    exchange word from the west neighbour
west_sym_out   out    104    exchange word to the west neighbour
east_sym_in    in     104    exchange word from the east neighbour
east_sym_out   out    104    exchange word to the east neighbour
=============  =====  =====  ================================================

All lane ports but the straps are synchronous to ``clk_tx``. The exchange
word that a lane drives in cycle ``c+1`` is the host word presented to it in
cycle ``c``, with two copies.

=======  ===========================================
bits     content
=======  ===========================================
99:0     the host word
101:100  symbol 0 of the word (south-end copy)
103:102  symbol 49 of the word (north-end copy)
=======  ===========================================

The scan outputs are tied low in the RTL and driven once the chains are
stitched.

Lane registers
--------------

Registers are written, never read. A write presented on ``reg_*`` in cycle
``w`` takes effect at edge ``w+2``. An address that is not listed, and a
reserved field, is ignored.

=======  ======  ==============================================================================================
address  name    fields
=======  ======  ==============================================================================================
0x00     CTRL    0: ``lms_enable``; 1: ``auto_commit``; 4:2: ``lms_shift``; 5: reserved (final: ``post3_enable``); 8: ``main_hold``
0x01     COEF    2:0: slot; 13:8: integer part; 21:16: fraction
0x02     OFFSET  1:0: west offset; 3:2: east offset
0x03     COMMIT  any value: commit the shadow set
0x04     BANK    3:0: set; 8: operation (0 store, 1 load)
=======  ======  ==============================================================================================

``CTRL`` resets to zero. In the final revision bit 5 is ``post3_enable``,
which makes slot 4 present; a write that changes it also commits the shadow
set (section Final revision of the specification). A ``COEF`` write sets shadow slot ``k`` to
``integer + fraction/64``, where the integer part is 6-bit two's complement.
Slots 0 to 3 (first pre-cursor, main, first and second post-cursor), 5
(west), 6 (east) and 7 (second pre-cursor) are present. A write to slot 4
(the final revision's third post-cursor) is ignored, as is one to slot 5
while ``edge_west`` is 1 and one to slot 6 while ``edge_east`` is 1.

``CTRL`` bit 8 is ``main_hold`` in both revisions (release 1.1 ignored it
as reserved; release 1.2 added it as metal change 1). It resets to 0 and is
written with the other ``CTRL`` fields, so a write presented in cycle ``w``
sets it at edge ``w+2``. While it is 1, a used report steps every present
coefficient except slot 1, the main tap, which keeps its value. A report
presented in cycle ``q`` reads ``main_hold`` in cycle ``q+4``, for its step
at edge ``q+5``. A ``COEF`` write to slot 1, a bank load, a store, a commit
and an auto-commit act as they do with ``main_hold`` at 0, also at the edge
of a step, and a held slot 1 still reaches the snapshot and the bank. In the
final revision slot 4 steps under ``main_hold`` like the other slots, and bit
5 stays ``post3_enable``. With bit 8 written 0 the lane behaves as release
1.1's, cycle for cycle.

======  ======
code    offset
======  ======
00      0
01      +1
10      0
11      -1
======  ======

Error-sign reports
------------------

A report presented on ``rpt_*`` in cycle ``q`` with ``rpt_valid`` high steps
the shadow set at edge ``q+5`` if it is used. The rules that decide whether it
is used are in the specification (section Adaptation). A report that is not
used has no effect.

Memory words
------------

History word (64 bits, address = stamp). For sample slot ``j`` (0 for
position 12, 1 for position 37), with ``b = 24*j``:

=============  ===================================
bits           content
=============  ===================================
b+11:b         ``x[p-3]``, ``x[p-2]``, ``x[p-1]``, ``x[p]``, ``x[p+1]``, ``x[p+2]``, two bits each from bit ``b``
b+17:b+12      ``xw[p-1]``, ``xw[p]``, ``xw[p+1]``
b+23:b+18      ``xe[p-1]``, ``xe[p]``, ``xe[p+1]``
63:48          zero
=============  ===================================

Coefficient bank words (46 bits), set ``s``. Each coefficient is stored as
``S >> 1`` in 11 bits (section Coefficient bank of the specification).

=========  ==================  =============================================
address    bits                content
=========  ==================  =============================================
2s         11k+10:11k          slot ``k``, k = 0 to 3
2s         45:44               west offset code
2s+1       11(k-4)+10:11(k-4)  slot ``k``, k = 4 to 7 (slot 4 zero in the base)
2s+1       45:44               east offset code
=========  ==================  =============================================

Configuration packets
---------------------

A word transfers on the configuration port in a cycle of ``clk_cfg`` in which
``cfg_valid`` and ``cfg_ready`` are both high. A packet is a header word
followed by ``N`` data words.

=======  ========================================
bits     header field
=======  ========================================
31:24    opcode: 0x01 write; any other is discarded
23:16    lane mask (bit k for lane k; 0 for the top's registers)
15:8     ``N``, the number of data words (0 to 255)
7:0      first register address
=======  ========================================

Data word ``j`` of a write packet (``j`` from 0) writes register address
``(address + j) mod 256`` in every lane whose mask bit is set, or in the top
if the mask is zero. The data words of a packet with another opcode are
consumed and discarded. Writes reach the lanes in the order of the words,
at most one every eight cycles of ``clk_tx`` (every write, a top register's
included, takes one such slot), and a write to several lanes
reaches all of them in the same cycle. A data word taken at a ``clk_cfg``
edge reaches the lanes' register bus three or four ``clk_tx`` cycles after
the first ``clk_tx`` edge that follows it, plus any wait for the spacing.

``cfg_ready`` is low while the configuration or transmit domain is in reset,
while either half of the configuration FIFO is blocked by a reset handshake,
and while the FIFO is full.

Top registers
-------------

=======  ======  ==================================================================
address  name    fields
=======  ======  ==================================================================
0x00     TRAIN   7:0: bit k sends lane k's PRBS word in place of ``host_sym_k``
=======  ======  ==================================================================

``TRAIN`` resets to zero and is cleared by the transmit reset. A write to
``TRAIN`` acts from the cycle in which a lane write of the same data word
would be on the register bus. Other addresses are ignored.

Back-channel frames
-------------------

A word transfers on the back channel in a cycle of ``clk_bc`` in which
``bc_valid`` is high. A frame is six words: the sync word ``0x5A3C``, four
report words and a CRC word. While hunting, the deframer starts a frame at any
word equal to the sync word, takes the next five words as the frame, and then
hunts again.

=======  =================================
bits     report word field
=======  =================================
15       valid
14:12    lane
11:5     stamp
4        sample position
3        error sign
2:0      ignored
=======  =================================

The CRC word is CRC-16 with polynomial 0x1021 and initial value 0xFFFF, not
reflected and not inverted, over the four report words in order, each from
bit 15 down. If it matches, the frame's reports with the valid bit set enter
the back-channel FIFO in order. If it does not, the whole frame is dropped. A
report that finds the FIFO full or blocked by a reset handshake is dropped.
Each report reaches its lane's ``rpt_*`` bus through the FIFO and two register
stages, one report a cycle over all lanes, in the order of the frames.
Report ``i`` of a frame (``i`` from 0), if valid, is written to the FIFO at
the ``(i+1)``-th ``clk_bc`` edge after the edge that takes the CRC word,
whether or not the reports before it are valid, and reaches its lane three or
four ``clk_tx`` cycles after the first ``clk_tx`` edge that follows that
write.

Round trip
~~~~~~~~~~

The history keeps each word for 128 cycles of ``clk_tx``, from the edge that
writes it to the edge that writes the next word of its stamp, and a report
steps its lane with the window that the engine sampled only if it reads the
history within that time. The block takes part of it. The rest is the
engine's allowance, which runs from a code at the DAC pins to the CRC word of
the frame that reports on it at the back-channel pins. A report that reaches
its lane one cycle too late is dropped, and any later one reads the newer word
of its stamp and steps the coefficients with unrelated symbols, which nothing
at the pins shows.

The block's part is counted for word ``c`` (the word presented in cycle
``c``) and for the fourth report of a frame, which enters the FIFO last, at
the worst phase of each crossing.

=======  ======  ===============================================================
clock    cycles  step
=======  ======  ===============================================================
clk_tx   2       history write at edge ``c+4`` to edge ``c+6``, which drives
                 the code
clk_tx   1       code register to the DAC pins
clk_bc   1       CRC word at the pins to the edge that takes it
clk_bc   4       CRC check to the FIFO write of the fourth report
clk_tx   1       FIFO pointer to the first synchronizer stage
clk_tx   1       wait for the edge that captures the pointer
clk_tx   5       second synchronizer stage, both demultiplexer stages, the
                 lane's report register and the history read, at edge
                 ``c+131`` at the latest
clk_tx   1       edge ``c+132``, which writes word ``c+128`` over word ``c``
=======  ======  ===============================================================

The CRC word can be at the pins a whole ``clk_bc`` period before the edge that
takes it, because its minimum input delay is zero. The constraints hold the
pointer's path to one ``clk_tx`` period, and the first synchronizer stage
captures the pointer at most one period after it arrives, also when it
resolves late at the first edge. By its output budget a code reaches its pin
358 ps (330 ps and the 28 ps uncertainty) before the end of its cycle. That
remainder must hold what the table does not count: the insertion delay of
the ``clk_bc`` tree ahead of the deframer and the skew between the strip's
and the lanes' registers.

The block's part is thus 11 cycles of ``clk_tx`` and five of ``clk_bc``
(16.0 ns), and the allowance is 117 cycles of ``clk_tx`` less 16.0 ns.

=========  =========  ===========  ============  ==========
grade      clk_tx     128 cycles   block's part  allowance
=========  =========  ===========  ============  ==========
standard   0.941 ns   120.448 ns   26.351 ns     94.097 ns
112G       0.8928 ns  114.2784 ns  25.8208 ns    88.4576 ns
=========  =========  ===========  ============  ==========

An engine that just meets the standard grade's allowance is 5.64 ns too slow
for the 112G grade.

``make roundtrip-112g`` and ``make roundtrip-standard`` run the top's RTL with
the reports of every frame on the oldest word that the allowance permits,
counting each code at the pins at the end of its cycle, and check every code
against the reference model. For a third of the frames ``clk_bc`` is started
again so that the round trip is exactly the allowance. The simulation has no
delay on the pointer's path, so those reports reach their lane in cycle
``c+128``, one cycle before the last that reads their word, and the bench fails
any report that comes later. ``make roundtrip-fault`` sends every frame three
cycles later, and the codes must leave the model.

Requests that meet
------------------

=================================================  ==============================================================
case                                               outcome
=================================================  ==============================================================
report on the history word being written           dropped (its stamp names a word that is being overwritten)
report before 128 words have been written          dropped; this covers reports on words sent before a
since reset                                        transmit reset from an engine within its round-trip
                                                   allowance
LMS step and ``COEF`` write on one slot at one     the write wins on its slot; the other slots step
edge
LMS step and bank load at one edge                 the step is applied to the loaded set
``COEF`` or ``OFFSET`` write and bank load at one  the write wins on its field
edge
commit and a shadow change at one edge             the snapshot holds the shadow before that edge; the change
                                                   joins the next commit
store and LMS step at the snapshot edge            the stored set is the shadow before that edge
``BANK`` write while a bank operation runs         ignored
load of a set never stored since reset             loads the reset set
register write or report while ``rst_n`` is low    ignored; one in the first cycle with ``rst_n`` high is taken
configuration word while a reset or handshake      not accepted (``cfg_ready`` low)
blocks the FIFO
back-channel report while the FIFO is blocked      dropped
or full
entries in a FIFO when either side is reset        discarded; only a pop at the first edge of the
                                                   reading clock after the reset starts still delivers
reports released by the deframer but not yet in    discarded by a transmit or back-channel reset
the FIFO
``CTRL`` write that changes ``main_hold`` and an    a step at edge ``q+5`` uses ``main_hold`` of cycle ``q+4``:
LMS step                                           the new value from a write presented in cycle ``q+2`` or
                                                   earlier, the old one from a write in cycle ``q+3``
``main_hold`` 1 and a ``COEF`` write to slot 1 or  the write or load sets slot 1; the step leaves it alone
a bank load at the edge of a step
``TRAIN`` change                                   takes effect between words; a lane never gets a mixed word
two writes to one register                         applied in order
reports to different lanes                         delivered in frame order, one a cycle
=================================================  ==============================================================
