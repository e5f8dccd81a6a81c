Integration notes
=================

The block is delivered in two revisions with the same pins, outline and
memories. The base revision has five own taps (two pre-cursors, the main tap
and two post-cursors) and serves the first engine supplier. The final revision
adds the third post-cursor tap ``x[n-3]`` with its adaptation and the enable
bit ``CTRL.post3_enable`` for the second supplier's longer host trace. With
the enable at 0, its reset value, the final revision behaves exactly as the
base at every lane output, which a proof at lane RTL shows
(doc/verification.rst).

``CTRL`` bit 8, ``main_hold``, holds the main tap while the other taps
adapt, in both revisions. Release 2.0 is revision B of both revisions: new
base layers that draw less power, with release 1.2's function and the same
footprint (section Revision B).

Each revision comes in two grades with the same function, pins, outline,
memories and latency. The standard grade runs ``clk_tx`` at 1.0625 GHz
(0.941 ns) and is release 2.0's layouts. The 112G grade, for engines whose
lanes run at 112 Gb/s (56 GBd), runs it at 1.12 GHz (0.8928 ns) and is laid
out on its own. ``clk_bc``, ``clk_cfg``, scan shift and every port budget of
the top are the same in both grades. The back-channel round trip that the
engine may take differs (section Back-channel round trip).

Views
-----

``make handoff`` writes each level of each revision of the standard grade to
``build/handoff/LEVEL/``, and ``make handoff GRADE=112g`` those of the 112G
grade to ``build/handoff/LEVEL_112g/``:

====================  =====================  ========  ========  ==========
folder                files                  grade     revision  ``clk_tx``
====================  =====================  ========  ========  ==========
``lane``              ``txffe_lane.*``       standard  base      0.941 ns
``txffe``             ``txffe.*``            standard  base      0.941 ns
``lane_final``        ``txffe_lane.*``       standard  final     0.941 ns
``txffe_final``       ``txffe.*``            standard  final     0.941 ns
``lane_112g``         ``txffe_lane_112g.*``  112G      base      0.8928 ns
``txffe_112g``        ``txffe_112g.*``       112G      base      0.8928 ns
``lane_final_112g``   ``txffe_lane_112g.*``  112G      final     0.8928 ns
``txffe_final_112g``  ``txffe_112g.*``       112G      final     0.8928 ns
====================  =====================  ========  ========  ==========

The 112G grade's Liberty views also carry the grade in their library names
(``txffe_lane_112g_slow`` and so on); the cell names stay ``txffe_lane`` and
``txffe``. Each folder holds:

=========================  =================================================
file                       content
=========================  =================================================
``NAME.gds``               layout, the lane's merged into the top's
``NAME.lef``               abstract with pins, obstructions and supply pins
``NAME_slow.lib``,         timing views of ``func`` at SS, TT and FF, each
``NAME_typical.lib``,      written in a session of its own corner from an
``NAME_fast.lib``          SDC without input drivers
``NAME_shift_CORNER.lib``  timing views of ``shift`` at each corner
``NAME.v``                 routed netlist
``NAME.CORNER.spef``       parasitics at each corner
``NAME.func.sdc``,         constraints of each mode
``NAME.shift.sdc``
=========================  =================================================

``NAME`` is ``txffe_lane`` or ``txffe``, followed by ``_112g`` in the 112G
grade. The views of the two revisions differ
only in their contents: the final's lane views have the same pins, pin
shapes, outline (47.088 x 164.16 um) and memory placement as the base's.

Timing views
~~~~~~~~~~~~

Each view carries the level's 5% derates on its check arcs and reads the
parent's slews. A check arc is a table over the transition at the clock pin
(0 to 80 ps) and at the data pin (0 to 160 ps), timed with the level's
derates, and a clock-to-output arc is a table over the clock pin's
transition and the load, timed without derates, which the parent applies to
the arc as a cell delay. The parent must therefore derate the views' cell
delays by 5% early and late, as the delivered constraints do, and must not
derate their checks. The fast view serves hold: its clock-to-output arcs are
the earliest paths, about 10 ps sooner than the latest on the codes, the
exchange and the scan outputs, so setup at FF read with it is optimistic by
as much. The slow and typical views hold the latest paths. Time ``shift``
with the shift views.

Release 3.0's views held the timer's model as written: scalar arcs without
derates, at ideal slews, and one view for both modes. Timed on them, the
112G base top read paths across a lane pin up to 37.8 ps better than flat
timing of the same layout. On that layout, the worst optimism of a view
against flat timing, by class (run record view-correlation):

==========================  ==================  ==================
class                       release 3.0 views   release 3.1 views
==========================  ==================  ==================
host symbols into a lane    34.4 ps             2.4 ps
exchange                    36.9 ps             1.8 ps
codes to the top's pins     8.7 ps              1.6 ps
strip into a lane           37.8 ps             2.3 ps
scan                        23.0 ps             2.2 ps
==========================  ==================  ==================

The figures are the worst of ``func`` and ``shift``, setup at SS and hold at
FF. ``make view-correlation`` and its ``-final`` and ``-112g`` runs allow
every path across a lane pin at most 3 ps of optimism in ``make signoff``.

Each clock pin's capacitance in the views is its effective capacitance for a
BUFx8 at the pin, not the pin's wire and loads lumped: the capacitance at
which a BUFx8's delay into it, followed by the view's arcs at the slew it
gives, reaches the level's first clock cells when the BUFx8 drives the
extracted wire. On the lane, whose clock pin drives 76 um of wire to its
first clock buffer, that is 8.0 fF at SS and 6.6 fF at FF against 10.2 and
10.4 fF lumped (112G base lane); the lumped pin read the lane's clock 3 to 4
ps later than flat timing. Drive each lane clock pin with a BUFx8 placed at
the pin, as the 112G tops do: a weaker driver sees more of the wire and a
stronger one less (a BUFx4 read the lane's clock about 5 ps sooner on the
views than flat, a BUFx12f about 1 ps later), and a leaf buffer 10 to 13 um
away adds the top's wire in series (2.9 ps). The standard tops drive their
lane clock pins with BUFx12f (one BUFx8 in the final top), as release 2.0
laid them out. A clock pin whose wire is too short to matter, such as the
block's ``clk_tx``, keeps the capacitance as written.

On release 3.1's layouts the views read paths across a lane pin at most 2.5
ps better than flat timing, except ``test_mode`` into lane 7 of the 112G
final top in ``shift`` (3.0 ps at FF), and the block's views at most 2.9 ps
better than the whole block flat, except two hold paths into the 112G base
block at FF (``scan_in[26]`` 3.4 ps, ``host_sym_7[88]`` 3.1 ps). Both 112G
runs are open (run record view-correlation). Allow 3.5 ps for hold at FF
across a lane pin or at the block's ports when timing with the views.

The standard grade's tops were laid out on the models as written
(``build/LEVEL/txffe_lane_built_CORNER.lib``) and keep reading them, so that
their layouts stay release 2.0's. Sign-off, flat timing, the correlation
check and the hand-off read the views.

What differs between the revisions
----------------------------------

======================  ===========================  ===========================
item                    base                         final
======================  ===========================  ===========================
own taps                slots 7, 0, 1, 2, 3          slots 7, 0, 1, 2, 3 and 4
``CTRL`` bit 5          reserved, ignored            ``post3_enable``, resets 0
``COEF`` slot 4         ignored                      present while enabled
bank field of slot 4    written as zero              slot 4 while enabled
pins, outline, macros   same                         same
latency                 6 cycles                     6 cycles
======================  ===========================  ===========================

A ``CTRL`` write that changes ``post3_enable`` commits the shadow set, so the
tap enters or leaves all 50 outputs of a lane on one word (specification,
section Final revision).

Revision B
----------

==========================  ===========================================================
item                        revision B (release 2.0) against release 1.2
==========================  ===========================================================
function                    release 1.2's, cycle for cycle at every output from reset
``CTRL`` bit 8              ``main_hold``, resets 0; while 1, LMS steps leave slot 1 alone
pins, pin order, outline    unchanged (release 1.0's)
memories, M6 bands,         unchanged places
output band, spare groups
latency                     6 cycles
layout                      new: every cell placed, the trees and chains built again
lane budgets                exchange 490 ps each way and DAC codes 470 ps (were 450 and
                            350), derived from measured paths (specification, Port
                            budgets)
scan chains                 lengths changed (below)
==========================  ===========================================================

The lane holds 1,050 fewer registers, because each slice registers two
carry-save rows and a 7-bit code where release 1.2 registered four rows and a
10-bit sum. Nothing of this is seen at the pins. A host that never writes bit
8 sees release 1.1's behaviour. The lane's register map and the outcomes
where a ``CTRL`` write meets an LMS step are in the interface document.

Clocks
------

``clk_tx`` enters the top at the centre of its north edge, ``clk_bc``,
``clk_cfg`` and the three resets on its west edge. The three clocks are
asynchronous to each other, and ``clk_bc``, which is forwarded with the back
channel, may stop. The lane's clock pin is at the centre of its north edge,
and its tree runs down a central trunk. The lane's insertion delay, from its
clock pin to its registers, is given in its Liberty views:

==========  ==================  ==================
corner      base                final
==========  ==================  ==================
SS          225 to 252 ps       245 to 279 ps
TT          153 to 172 ps       169 to 193 ps
FF          112 to 128 ps       125 to 146 ps
==========  ==================  ==================

Revision B's lane trees use smaller buffers than release 1.2's, which saves
power and adds about 40 ps of insertion delay. The figures are the standard grade's;
the 112G lanes' trees are built the same way, and their own views give
their delays.

The top's tree reaches the eight lane clock pins early by that delay, so that
the lanes' registers and the top's strip registers see one clock.

Port budgets and modes
----------------------

The lane's own budgets are in the specification (Port budgets). They only
matter to a top that is built again from the lane's views. In ``func`` the
top's host symbols have 376 ps of input delay, the DAC codes 330 ps
of output delay, the back channel 1.6 ns against the ``clk_bc`` edge at its
pin, and the configuration port 2.2 ns each way, in both grades. Every
budget but the back channel's counts from the mean clock arrival at the
registers. The scan ports carry nothing in ``func``. In the standard grade
they have 100 ps there against their chain's clock, and in the 112G grade
they keep only their hold check there (section Scan ports in func). In ``shift`` every clock runs at 100 MHz with
``scan_en`` high, and the scan ports have 2 ns. Minimum delays are zero but
the DAC codes', which hold the early edge of the analog row's window: every
code stays 65 ps (standard grade) or 50 ps (112G grade) after the reference
edge, a minimum output delay of -65 ps or -50 ps. An ECO timed with the
delivered constraints keeps that edge. Inputs are driven by
BUFx4_ASAP7_75t_R, and outputs are loaded with 4 fF (10 fF for ``cfg_ready``
and the scan outputs).

The 112G lane counts 450 ps for its reset, register-write and report inputs
instead of the standard grade's 500 ps; a top built again from its views must
bring them from registers of its strip, as both tops do.

Back-channel round trip
-----------------------

The engine must put the CRC word of a frame on the back-channel pins no later
than the allowance below after the code that its reports sample is at the DAC
pins. The history then still holds the sampled word. A later report is not
flagged, and it steps the coefficients with the symbols of a newer word. The
allowance is 117 cycles of ``clk_tx`` less 16.0 ns (interface document,
section Round trip).

=========  =========  ==========
grade      clk_tx     allowance
=========  =========  ==========
standard   0.941 ns   94.097 ns
112G       0.8928 ns  88.4576 ns
=========  =========  ==========

Scan and test mode
------------------

Each lane has four chains and the top one chain for each clock domain. Bits
``4k+3:4k`` of ``scan_in`` and ``scan_out`` are lane ``k``'s chains, bit 32
the top's ``clk_tx`` chain, bit 33 its ``clk_bc`` chain and bit 34 its
``clk_cfg`` chain. Chains use ASAP7's scan flip-flop, which has only an
inverted output, so a chain inverts. ``test_mode`` bypasses the reset
synchronizers and holds every clock gate open. The scan simulations report
each chain's length and parity for both revisions.

Revision B builds the chains again, with lengths that differ by at most one:

================  ==========================  ==========================
chain             base (release 1.2 / 2.0)    final (release 1.2 / 2.0)
================  ==========================  ==========================
lane chain 0      1103 / 840                  1133 / 871
lane chain 1      1103 / 840                  1134 / 871
lane chain 2      1102 / 840                  1133 / 871
lane chain 3      1103 / 841                  1134 / 871
top ``clk_tx``    1332                        1332
top ``clk_bc``    241                         241
top ``clk_cfg``   431                         431
================  ==========================  ==========================

The 112G grade's chains have the lengths of release 2.0's in both revisions.

Scan ports in func
~~~~~~~~~~~~~~~~~~

In ``func`` ``scan_en`` and ``test_mode`` are 0, so every scan flip-flop
takes its functional input. A scan input then reaches only the scan input of
the first flip-flop of its chain, and a scan output shows the last
flip-flop of its chain, which no logic of the block reads. The 112G grade's
``func`` constraints of both levels therefore drop the setup check of every
``scan_in`` and ``scan_out`` port, each with its comment. Each port keeps its
hold check as a clocked port, and its setup is timed in ``shift`` with 2 ns.
The standard grade keeps its ``func`` budget of 100 ps at the top and 500
ps at the lane, which its layouts meet.

An integrator of the 112G grade may leave the scan inputs at any value in
``func`` and must not capture the scan outputs there, since their setup is
not checked. ``scan_en`` and ``test_mode`` must stay 0 throughout ``func``.
``make scan-exception-112g`` and ``scan-exception-final-112g`` run the routed,
stitched netlists of each 112G top with its eight lanes in ``func`` twice,
with random and with zero scan inputs, and the codes must be equal in every
cycle (verification document, Scan ports in func).

Resets
------

Each domain's reset port is asserted asynchronously and released through a
synchronizer. At power-up all three resets must be asserted together, with
all clocks running, for at least 8 cycles of ``clk_tx``, 4 of ``clk_bc`` and
4 of ``clk_cfg``. A reset shorter than that, for example a pulse on
``rst_bc_n`` while ``clk_bc`` is stopped, is not supported. The lanes' own
reset (``rst_n``) must last at least 4 cycles, which the top always gives
(it holds it for at least 8); neither lane memory is accessed while it is
low.

Floor, layers and power
-----------------------

The analog row abuts the top's south edge, where the DAC codes leave below
their lanes in code order. Every code register stands in its lane's south
band, within 6 um of the lane's pin, and its code passes the lane's port
buffer and the top's. Counted from the ``clk_tx`` edge at the top's clock pin,
every code bit of the block changes and settles within a window of at most
190 ps at SS and 90 ps at FF, in both revisions (the specification, section
DAC timing at the analog row, gives where it lies). The lane row carries horizontal bands of M6 that
are left free for the switch core's buses: nine bands of 6.08 um in every
18.24 um of lane height, continued through the channels. Nothing of either
level is drawn in them. The lanes use M1 to M6 with their supply pins on M6;
the top uses M1 to M7 and feeds the lanes from M7 straps joined to those
pins. The static drop is shared as 1.0% for the lane and 2.0% for the top,
since the two add.

Spare cells
-----------

Both levels carry fixed groups of spare cells for a change in the metal
layers alone: 28 groups in each lane (336 cells) and 16 along the top's strip
(192 cells). Each group holds two inverters, NAND2, NOR2, AND2, OR2, AO21,
OA21, XOR2 and AO22 gates, a plain flip-flop and a tie cell, and its cells are
named ``spare_NN_function``. Their inputs are tied low through the group's
tie net ``spare_NN_low``, which is held against repair, and their outputs are
open. Each spare flip-flop is clocked (``clk_tx`` in the lanes; ``clk_tx``,
``clk_cfg`` and ``clk_bc`` in turn at the top) and lies outside the scan
chains. The specification (section Spare cells) gives their places.

Revision B has the same groups in the same places, and every spare cell is
unused: the cells that metal change 1 took in release 1.2 are spares again.

Estimates
---------

Both memories (``fakeregfile_128x64`` and ``fakeram_32x46``) have only a
typical timing view and no layout. Their timing carries a 10% derate at the
slow and fast corners, their power is what their Liberty view and the
counted 3 mW and 0.5 mW give, and their GDS cells are empty. Timing, power
and IR drop figures that rest on them are estimates.
