Metal change 1: main-tap hold
=============================

Metal change 1 gives both revisions ``CTRL`` bit 8, ``main_hold``, which
holds slot 1 (the main tap) while the other slots adapt, in the metal layers
of release 1.1's lanes alone. The record below comes from the change's stage
(``make eco1``) on a build of release 1.1 whose layouts passed the digest of
commit 01b0e80, at eight threads, and from the project's own checks on it.

Cut points
----------

``scripts/eco_cut_points.py`` traced slot 1's next-state cone (12 registers)
in each revision's routed netlist and found the nets that carry the step
into the adder, each a function of ``u_lms.step``, slot 1's ``negative`` and
``treble`` registers and ``u_lms.shift`` alone, each loading only the cone,
and each constant with ``step`` at 0. Synthesis folds the sign into the
terms, so some are 1 when no step is taken.

Base revision (140 cells in the cone):

===========  =================  ==========  =========================================
net          driver             at no step  adder pins
===========  =================  ==========  =========================================
``_20105_``  _34441_ (INVx2)    0           _34464_/A _34489_/A1 _34494_/A1 _34528_/B
``_20106_``  _34442_ (AO332x1)  1           _34483_/A
``_20111_``  _34447_ (XOR2x2)   1           _34479_/A
``_20116_``  _34452_ (XNOR2x2)  0           _34478_/A
``_20121_``  _34457_ (AO332x1)  1           _34477_/A
``_20127_``  _34463_ (AO32x1)   0           _34464_/CI
``_20133_``  _34468_ (XOR2x2)   1           _34469_/CI
``_20141_``  _34475_ (AO332x1)  0           _34476_/CI
``_20151_``  _34481_ (AO332x1)  0           _34482_/CI
``_20159_``  _34487_ (AO332x1)  0           _34488_/B _34492_/A3 _34524_/A
===========  =================  ==========  =========================================

Final revision (142 cells in the cone):

===========  =================  ==========  =========================================
net          driver             at no step  adder pins
===========  =================  ==========  =========================================
``_22935_``  _39186_ (OR2x2)    1           _39201_/C2 _39240_/B
``_22936_``  _39187_ (INVx1)    0           _39212_/A _39266_/B
``_22939_``  _39190_ (AO332x1)  0           _39201_/A1 _39238_/B
``_22947_``  _39198_ (AO332x1)  0           _39201_/B2 _39201_/B3 _39239_/B _39263_/A
``_22953_``  _39204_ (OA332x1)  0           _39234_/A
``_22956_``  _39207_ (XNOR2x2)  0           _39227_/A
``_22960_``  _39211_ (AO32x1)   0           _39212_/CI
``_22966_``  _39216_ (XOR2x2)   1           _39217_/CI
``_22972_``  _39221_ (AO332x1)  0           _39222_/CI
``_22977_``  _39225_ (AO332x1)  1           _39226_/CI
``_22985_``  _39231_ (XOR2x2)   1           _39232_/CI
``_23016_``  _39259_ (INVx1)    1           _39261_/A
===========  =================  ==========  =========================================

Spare cells used
----------------

The stage takes spares from the four groups between the memories, next to
slot 1's adder (groups 24 to 27). It gives the step terms with the least
setup slack the nearest AND2 and OR2 cells, and the others OA21 and AO21
cells with their third input left on the tie net.

Base revision, 19 cells:

=================  ========  =======================================================
cell               master    function
=================  ========  =======================================================
``spare_26_flop``  DFFHQNx1  main_hold register
``spare_26_inv1``  INVx2     main_hold
``spare_26_inv0``  INVx2     main_hold, inverted for the step terms
``spare_26_and2``  AND2x2    step term _20127_, 0 while held (slack 93.5 ps before)
``spare_26_or2``   OR2x2     step term _20133_, 1 while held (slack 100.9 ps before)
``spare_24_and2``  AND2x2    step term _20141_, 0 while held (slack 129.6 ps before)
``spare_27_and2``  AND2x2    step term _20116_, 0 while held (slack 141.1 ps before)
``spare_25_and2``  AND2x2    step term _20159_, 0 while held (slack 155.2 ps before)
``spare_26_oa21``  OA21x2    step term _20105_, 0 while held (slack 165.6 ps before)
``spare_24_or2``   OR2x2     step term _20121_, 1 while held (slack 186.0 ps before)
``spare_24_oa21``  OA21x2    step term _20151_, 0 while held (slack 228.1 ps before)
``spare_27_or2``   OR2x2     step term _20111_, 1 while held (slack 250.1 ps before)
``spare_25_or2``   OR2x2     step term _20106_, 1 while held (slack 303.4 ps before)
``spare_27_inv0``  INVx2     CTRL write
``spare_27_inv1``  INVx2     reg_data bit 8
``spare_26_ao22``  AO22x1    write multiplexer
``spare_27_oa21``  OA21x2    synchronous reset
``spare_24_inv1``  INVx2     scan enable, inverted
``spare_27_ao22``  AO22x1    scan multiplexer
=================  ========  =======================================================

Final revision, 21 cells:

=================  ========  =======================================================
cell               master    function
=================  ========  =======================================================
``spare_26_flop``  DFFHQNx1  main_hold register
``spare_26_inv1``  INVx2     main_hold
``spare_26_inv0``  INVx2     main_hold, inverted for the step terms
``spare_26_and2``  AND2x2    step term _22960_, 0 while held (slack 62.6 ps before)
``spare_27_and2``  AND2x2    step term _22972_, 0 while held (slack 81.2 ps before)
``spare_26_or2``   OR2x2     step term _22966_, 1 while held (slack 105.6 ps before)
``spare_24_and2``  AND2x2    step term _22936_, 0 while held (slack 112.7 ps before)
``spare_27_or2``   OR2x2     step term _22977_, 1 while held (slack 127.6 ps before)
``spare_25_and2``  AND2x2    step term _22956_, 0 while held (slack 165.2 ps before)
``spare_24_or2``   OR2x2     step term _22985_, 1 while held (slack 171.9 ps before)
``spare_26_oa21``  OA21x2    step term _22939_, 0 while held (slack 191.6 ps before)
``spare_27_oa21``  OA21x2    step term _22947_, 0 while held (slack 207.0 ps before)
``spare_24_oa21``  OA21x2    step term _22953_, 0 while held (slack 242.8 ps before)
``spare_25_or2``   OR2x2     step term _23016_, 1 while held (slack 279.4 ps before)
``spare_26_ao21``  AO21x1    step term _22935_, 1 while held (slack 431.2 ps before)
``spare_27_inv0``  INVx2     CTRL write
``spare_27_inv1``  INVx2     reg_data bit 8
``spare_26_ao22``  AO22x1    write multiplexer
``spare_25_oa21``  OA21x2    synchronous reset
``spare_24_inv1``  INVx2     scan enable, inverted
``spare_27_ao22``  AO22x1    scan multiplexer
=================  ========  =======================================================

No cell was added, moved, resized or swapped: sign-off's frozen check gives
``cells_added`` 0, and the rebuilt release lanes and the changed lanes have
the same layout digest. The stage destroyed and routed again the wires of 38
(base) and 42 (final) nets; sign-off's frozen check counts 39 and 42 nets
re-routed against release 1.1's layout, its own comparison of the wiring.

How the timing was closed
-------------------------

The first layouts of the final revision missed setup at SS in the flow's
own timing of the routed, extracted lane. Each run changed only the choice
and the wiring of spare cells.

=====  ============================================================  ==============
run    change                                                        final, SS
=====  ============================================================  ==============
1      spares taken in the order of the cut points, from groups      -14.4 ps
       18 to 20 and 24 to 27; the register drives every gate
2      the most critical terms first, AND2 and OR2 before OA21 and   -34.0 ps
       AO21
3      the register's output drives only an inverter and the chain;  -1.4 ps
       a second inverter feeds the AND terms
4      groups 24 to 27 only, next to the adder                       +25.9 ps
=====  ============================================================  ==============

Run 1's worst path ran from ``u_lms.shift[2]`` through the step term's
OA21 (68 ps) into the ripple of slot 1's adder. In run 2 the critical terms
took AND2 cells, but the worst path then started at the new register: its
DFFHQNx1 drove nine loads, up to 35 um apart, with a 306 ps slew and 216 ps
from clock to output. A ``CTRL`` write reaches a step at the next edge, so
that path is a single-cycle path and takes no exception. Run 3 split the
load between two inverters, and run 4 kept every gate within about 12 um of
the adder, which shortened the register's net. The base revision passed
from run 1 on and ends at +30.8 ps in the flow (+34.1 ps at sign-off).

Paths through the new logic
---------------------------

=======================  ==========================================  =============================================
where, check             base                                        final
=======================  ==========================================  =============================================
lane, setup at SS        +55.9 ps, ``u_lms.step`` to slot 1's        +25.9 ps, ``u_lms.shift[2]`` to slot 1's
                         ``value[10]``                               ``value[10]``
lane, hold at FF         +9.0 ps, ``rst_n`` to ``spare_26_flop``     +14.0 ps, ``spare_26_flop`` to
                                                                     ``u_lms.shift[2]`` (scan path)
flat, setup at SS        +56.1 ps                                    +32.9 ps, the final block's worst
flat, hold at FF         +27.6 ps                                    +14.0 ps
=======================  ==========================================  =============================================

The lane figures are the flow's timing of the extracted lane
(``reports/eco1.new_logic.*.rpt``), the flat ones ``make flat-timing-eco1``
and ``make flat-timing-final-eco1`` (func, paths through the ``main_hold``
nets of all eight lanes). At the lane the reset's input delay is zero; flat,
``rst_n`` comes from the top's registers and the hold margin grows.

Picture
-------

.. image:: metal-change-1-lane.png
   :width: 300

The changed base lane, drawn by ``make pictures-eco1``
(``scripts/render_layout.py``), with the 19 spare cells in use in magenta,
between the memories at the top of the north band.

Scan
----

``main_hold``'s flip-flop went into chain 0 of the base (ahead of
``u_coef.g_shadow[0].g_present.value[2]``) and chain 1 of the final (ahead of
``u_lms.shift[2]``), each then 1103 and 1134 flip-flops long. ``make
scan-sim-eco1`` shifted every chain of the changed lane and of the top with
eight copies of it: ``PASS 4 chains, 1167 shift cycles`` and ``PASS 35
chains, 1396 shift cycles``, with chain 0 of the base now inverting.

The floorplan check passed on both changed lanes with the lengths of the
change's log, and failed on a copy of the base's database in which the
follower's scan input was put back on the scan data, leaving the new
flip-flop off its chain::

   FAIL: scan chain 0 holds 1102 flops, the record build/lane_eco1/logs/eco1.log 1103
   FAIL: spare flop spare_26_flop has left its tie net (D on main_hold_d) but is on no scan chain
   check_floorplan: 2 failures

The tops
--------

The tops are release 1.1's databases, timed with the changed lanes' views
(``retime: slow setup 102.0 ps, hold 31.1 ps``, base, by the flow). Their
DEFs and netlists equal release 1.1's byte for byte, and sign-off's frozen
check refuses a start equal to the final layout, so ``make
frozen-tops-eco1`` stands in for that item (signoff/pending). It caught a
first version of the top's stage that read the release DEF instead of its
database: the netlist written from the DEF had lost the kept synchronizer
modules, and differed from release 1.1's from line 8,966 on.

DAC timing
----------

The change leaves the DAC paths as they are, and ``make dac-timing-eco1``
gives release 1.1's window at the top's pins: 181.0 ps at SS and 85.5 ps at
FF.
