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

Release 1.2 adds metal change 1 to both revisions: ``CTRL`` bit 8,
``main_hold``, holds the main tap while the other taps adapt. It is made in
the metal layers alone on release 1.1's layouts, whose cells, places and fill
are unchanged, and it changes only the lane. Both revisions are delivered with
and without it.

Views
-----

``make handoff`` writes each level of each revision to
``build/handoff/LEVEL/``, with ``LEVEL`` one of ``lane``, ``txffe``,
``lane_final`` and ``txffe_final`` (release 1.1) and ``lane_eco1``,
``txffe_eco1``, ``lane_final_eco1`` and ``txffe_final_eco1`` (metal change 1,
release 1.2):

=========================  =================================================
file                       content
=========================  =================================================
``NAME.gds``               layout, the lane's merged into the top's
``NAME.lef``               abstract with pins, obstructions and supply pins
``NAME_slow.lib``,         timing views at SS, TT and FF, each written in a
``NAME_typical.lib``,      session of its own corner from an SDC without
``NAME_fast.lib``          input drivers
``NAME.v``                 routed netlist
``NAME.CORNER.spef``       parasitics at each corner
``NAME.func.sdc``,         constraints of each mode
``NAME.shift.sdc``
=========================  =================================================

``NAME`` is ``txffe_lane`` or ``txffe``. The views of the two revisions differ
only in their contents: the final's lane views have the same pins, pin
shapes, outline (47.088 x 164.16 um) and memory placement as the base's.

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

Metal change 1
--------------

==========================  ===========================================================
item                        with metal change 1 (release 1.2)
==========================  ===========================================================
``CTRL`` bit 8              ``main_hold``, resets 0; while 1, LMS steps leave slot 1 alone
configurations              ``lane_eco1``, ``txffe_eco1``, ``lane_final_eco1``,
                            ``txffe_final_eco1``
lane layout                 release 1.1's cells, places and fill; 19 (base) or 21
                            (final) spare cells connected, the touched nets re-routed
top layout                  release 1.1's, with the changed lane's GDS and views
pins, outline, timing       unchanged; the lane's views are written again from the
budgets                     changed layout
latency                     6 cycles
==========================  ===========================================================

A host that never writes bit 8 sees release 1.1's behaviour. The lane's
register map and the outcomes where a ``CTRL`` write meets an LMS step are in
the interface document.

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
SS          178 to 218 ps       182 to 213 ps
TT          131 to 158 ps       132 to 157 ps
FF          103 to 125 ps       103 to 127 ps
==========  ==================  ==================

The top's tree reaches the eight lane clock pins early by that delay, so that
the lanes' registers and the top's strip registers see one clock.

Port budgets and modes
----------------------

In ``func`` the host symbols have 376 ps of input delay, the DAC codes 330 ps
of output delay, the back channel 1.6 ns against the ``clk_bc`` edge at its
pin, and the configuration port 2.2 ns each way. Every budget but the back
channel's counts from the mean clock arrival at the registers. The scan ports
carry nothing in ``func`` and have 100 ps against their chain's clock. In
``shift`` every clock runs at 100 MHz with ``scan_en`` high, and the scan
ports have 2 ns. Minimum delays are zero, inputs are driven by
BUFx4_ASAP7_75t_R, and outputs are loaded with 4 fF (10 fF for ``cfg_ready``
and the scan outputs).

Scan and test mode
------------------

Each lane has four chains and the top one chain for each clock domain. Bits
``4k+3:4k`` of ``scan_in`` and ``scan_out`` are lane ``k``'s chains, bit 32
the top's ``clk_tx`` chain, bit 33 its ``clk_bc`` chain and bit 34 its
``clk_cfg`` chain. Chains use ASAP7's scan flip-flop, which has only an
inverted output, so a chain inverts. ``test_mode`` bypasses the reset
synchronizers and holds every clock gate open. The scan simulations report
each chain's length and parity for both revisions.

Metal change 1 puts ``main_hold``'s flip-flop, a plain spare flip-flop behind
an AO22 scan multiplexer on ``scan_en``, into one lane chain. That chain
grows by one flip-flop, and its parity changes, because the new flip-flop also
has only an inverted output:

==============  ========================  ========================
chain           base (release 1.1 / 1.2)  final (release 1.1 / 1.2)
==============  ========================  ========================
lane chain 0    1102 / 1103               1133 / 1133
lane chain 1    1103 / 1103               1133 / 1134
lane chain 2    1102 / 1102               1133 / 1133
lane chain 3    1103 / 1103               1134 / 1134
==============  ========================  ========================

The top's chains are unchanged.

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

Metal change 1 uses 19 (base) or 21 (final) cells of the four lane groups
between the memories, including one flip-flop, which joins a scan chain. The
specification (section Metal change 1) lists them by instance and says what
a second change would have left.

Estimates
---------

Both memories (``fakeregfile_128x64`` and ``fakeram_32x46``) have only a
typical timing view and no layout. Their timing carries a 10% derate at the
slow and fast corners, their power is what their Liberty view and the
counted 3 mW and 0.5 mW give, and their GDS cells are empty. Timing, power
and IR drop figures that rest on them are estimates.
