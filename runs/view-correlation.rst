View correlation
================

The 112G base top timed with its lanes' views read ``host_sym_6[91]`` into
lane 6 at +21.2 ps where flat timing of the same layout gave +0.3 ps (run
record grade-112g, lever 5). The path was traced on release 3.0's clean
build of commit 06f55aa, and the views were written again from the same
layouts.

Cause
-----

The path's check at the lane pin, in the lane's SS view and in a session of
the lane alone with the lane's constraints, the input delay at 0 against
``clk_tx`` at the lane's clock pin and no uncertainty:

===============================================  ==============
setup arc of ``host_sym[91]``, rising            value
===============================================  ==============
release 3.0's view                               117.25 ps
lane alone, no derates, ideal slews              117.25 ps
lane alone, 5% derates, ideal slews              139.73 ps
lane alone, 5% derates, data slew 32 ps          151.76 ps
===============================================  ==============

The timer's model writer leaves out the derates: a view written with and
without them is the same file, and the setup arc equals the lane's own
timing without derates to 0.1 fs. In the parent the check arcs take no
derate, while flat timing derates the lane's data path late and its clock
path early. The model also holds one value a port, timed at an ideal slew,
and the top drives the lane's pins with 15 to 75 ps.

Three more differences showed when the views' timing was compared with flat
timing pin by pin:

- The model holds one clock-to-output arc a pin, the latest path. Flat hold
  at FF takes the earliest, about 10 ps sooner on the codes, the exchange and
  the scan outputs (``dac_code[26]``: 178.4 ps latest, 168.4 ps earliest, at
  1.44 fF).
- One view served both modes. In ``shift`` the lane's report and reset
  inputs reach clock gate enables and ``test_mode`` is timed, neither of which
  the ``func`` view holds.
- A pin inside a path reads its slack without the clock reconvergence credit
  that an endpoint's takes (15.1 ps on ``rpt_valid`` in ``shift``), so the
  check compares both sides without it.

Fix
---

``flow/common/view_arcs.tcl`` times every arc of the written model again in
the same session. Check arcs are timed with the level's derates over the
clock pin's transition (0 to 80 ps) and the data pin's (0 to 160 ps), and
clock-to-output arcs without derates, which the parent applies as cell
delays, over the clock's transition and the load. The fast view takes the
earliest path to each output, since it serves hold, and the slow and typical
views the latest. ``scripts/view_model.py`` writes the tables into the view
and checks first that the sweep without derates at ideal slews gives the
written model's arcs (0 apart by more than 1 ps on every lane and top view;
the top's resets, bounded by exceptions against three clocks, are not
compared). Each corner has a ``shift`` view beside it. Interpolated at the
slews of the top's pins, the table gives ``host_sym[31]`` of lane 3 within
0.1 ps of the lane's own timing at those slews.

Check
-----

``make view-correlation`` times each top on its lanes' views and flat, in
``func`` and ``shift``, setup at SS and hold at FF, and compares the worst
slack across every lane pin by class. The flat session counts the port
delays from the register that the views' session names. On release 3.0's
112G base layout, with release 3.0's views and with the views written again
(worst optimism and pessimism of the view against flat, ps):

==========================  ============  ============  ============  ============
class, ``func``             3.0 SS setup  3.0 FF hold   3.1 SS setup  3.1 FF hold
==========================  ============  ============  ============  ============
host symbols into a lane    +34.4         +11.2         +2.4 / -0.0   +0.2 / -1.3
exchange                    +36.9         +19.0         +1.8 / -0.2   +0.5 / -1.8
codes to the top's pins     +8.7          +8.1          +0.0 / -2.6   +1.6 / -0.0
strip into a lane           +37.8         +9.7          +2.3 / -0.0   +0.0 / -1.3
scan                        untimed       +9.2          untimed       +1.1 / -1.4
==========================  ============  ============  ============  ============

In ``shift`` release 3.0's views read up to 34.4 ps better (host symbols),
and 112 lane pins a corner were timed on one side only. The views written again stay within
2.4 ps in both modes, so the check fails on release 3.0's views and passes
on the new ones. ``make view-correlation-fault`` runs it on the lane's built
views, the models as written, and must fail.

The block's own views against the whole block flat, every port counted from
its clock pin, gave at most 4.5 ps of optimism at SS (``host_sym_3[31]``,
2.4 ps of it the lane's) and 2.4 ps at FF on the same layout.

On release 3.1's layouts
------------------------

``make view-correlation`` and its ``-final`` and ``-112g`` runs on the
layouts of commit ``c1c055c`` (worst optimism, ps; bound 3.0):

==================  ==========  ==========  ============  ============
top                 lane pins,  lane pins,  block ports,  block ports,
                    SS setup    FF hold     SS setup      FF hold
==================  ==========  ==========  ============  ============
standard, base      2.9         1.8         4.8           2.4
standard, final     3.7         2.5         5.6           3.2
112G, base          3.5         2.2         5.5           3.0
112G, final         4.0         2.5         6.3           3.5
==================  ==========  ==========  ============  ============

Every run fails, by up to 1.0 ps at the lane pins and 3.3 ps at the block's
ports, and the four runs stand in ``signoff/pending``. The lane pins read
better on the inputs and worse on the outputs by about the same amount at
SS (112G final: host symbols +4.0 ps, codes -4.2 ps), so the lane's clock
reads later on the views than flat. The view holds the lane's clock pin as
one capacitance, 10.2 fF on the 112G base lane, of which 9.4 fF is the wire
from the pin to the lane's first clock buffer. Flat timing sees that wire as
distributed resistance and capacitance, so the top's leaf buffer
(``clkbuf_leaf_5_clk_tx`` into lane 5) arrives 2.7 ps sooner flat than on the
views. With the view's clock pin set to 7.0 fF by hand, the worst host path
into lane 5 read 185.7 ps on the views against 186.8 ps flat, and with 5.0
fF 182.4 ps. The block's views add the top's own paths to the lanes' error.
The lane pins' worst hold at FF stays within 2.5 ps on every top.

With only the clock pin's capacitance changed to 7.6 fF in every view of the
112G base lane (74% of the wire and pin capacitance), and the flat sessions
of the same run, the check passed at every lane pin: at most 2.7 ps of
optimism (host symbols into lane 7, hold at FF) and 3.1 ps of pessimism (the
strip into lane 2, setup at SS). The 7.6 fF was fitted by hand to one path,
so it shows the cause and not a view that can be delivered. The next step is
an effective capacitance for the clock pin computed where the views are
written, or a buffer at the lane's clock pin so that the pin drives a short
wire. Either changes the 112G tops' build, which reads the views.

Clock pins at their effective capacitance
-----------------------------------------

The lane's clock pin drives 9 to 10 fF of wire to the lane's first clock
buffer, 76 um inside the lane. The timer times the level's arcs from an ideal
source at the pin, whose slew the wire only adds to (18.9 ps at SS on the
112G base lane, plus the slew at the pin), and the parent's leaf buffer sees
the pin as one capacitance. In the 112G base lane's SS session, with the arrival at the output
of the lane's first clock buffer:

===========================================  ==========  ==========
driver at the clock pin, SS                  BUFx8       BUFx12f
===========================================  ==========  ==========
into the extracted wire                      69.98 ps    63.03 ps
into 10.22 fF lumped, then the view's arc    73.45 ps    66.70 ps
view's lane clock later than flat by         3.5 ps      3.7 ps
capacitance at which they agree              8.04 fF     6.98 fF
===========================================  ==========  ==========

``flow/common/view_arcs.tcl`` now measures, in each view's session, the
ideal source's arrival at the clock's first cells over the slew at the pin,
each driver's arrival into the extracted wire, and each driver's delay and
slew into a lumped capacitance from 0.2 to 1.1 times the pin's;
``scripts/view_model.py`` solves for the capacitance at which the lumped
driver, with the ideal source's arrival at the slew that it gives, arrives
as it does into the wire, and writes it as the clock pin's capacitance. A pin
whose wire is too short to correct (the block's ``clk_tx``, whose loads are
nearly all its capacitance) keeps the capacitance as written.

Three steps were run, each on all four tops (worst optimism, ps; bound 3.0):

1. The mean of a BUFx8's and a BUFx12f's capacitance (7.51 fF on the 112G
   base lane at SS). On the 112G base layout of ``c1c055c`` every lane pin
   passed (2.7 ps at most), and on the standard base top the lane pins passed
   with 2.6 ps and the block's ports read 3.1 ps. The 112G tops, laid out
   again on these views, got BUFx4 leaf buffers at four lane clock pins, for
   which the pin is heavier: 4.9 ps on the codes and 5.7 ps on a scan output
   at SS, the lane's clock 5 ps sooner on the views than flat.
2. One driver, a BUFx8, for which the views are written, and the 112G tops'
   flow makes each lane clock pin's leaf buffer that cell after the tree is
   built (``flow/common/lane_clock_driver.tcl``, switched on by
   ``lane_clock_driver`` in the 112G setup file). The standard base top
   passed; the standard final read 3.2 ps at a block scan output, the 112G
   base 2.9 ps at the lane pins and 3.7 ps at the block's host symbols, the
   112G final 3.0 ps on ``test_mode`` into lane 7 in ``shift``.
3. The same with each such leaf buffer moved to its lane's clock pin, since
   the top's wire from a leaf 10 to 13 um away puts its resistance in series
   with the lane's wire, which a capacitance leaves out (lane 7 of the 112G
   base top read its clock 2.9 ps sooner on the views than flat at FF, the
   view's first lane clock buffer output 137.3 ps against 140.2 ps), and the
   block's short ``clk_tx`` kept at its written capacitance (the step before
   took the loads' pin capacitance alone, which made the block's clock 0.6 ps
   fast for the BUFx4 that the block's constraints drive it with).

After the third step, on the layouts of commit ``92c5d05`` (worst optimism
and worst pessimism, ps):

==================  ============  ============  ============  ============
top                 lane pins,    lane pins,    block ports,  block ports,
                    SS setup      FF hold       SS setup      FF hold
==================  ============  ============  ============  ============
standard, base      1.4 / 1.7     2.4 / 1.8     2.8 / 1.6     2.5 / 1.8
standard, final     2.5 / 1.6     2.5 / 2.0     2.9 / 1.8     2.5 / 2.7
112G, base          1.9 / 2.3     2.4 / 1.5     1.9 / 2.5     3.4 / 2.9
112G, final         2.1 / 2.1     3.0 / 1.9     1.9 / 1.5     2.9 / 3.5
==================  ============  ============  ============  ============

``make view-correlation`` and ``-final`` pass. ``view-correlation-112g``
fails at the block's ports, at FF hold: ``scan_in[26]`` 3.4 ps and
``host_sym_7[88]`` 3.1 ps, of which 2.4 ps is the lane pin's. Its lane pins
pass. ``view-correlation-final-112g`` fails at one lane pin, ``test_mode``
into lane 7 in ``shift`` at FF, by 3.0 ps, which a port buffer at the lane's
pin takes in, so the clock pin's wire is not its cause; that path was not
traced further. The remaining optimism at the lane pins, 2.4 ps at most on
host symbols at FF, is the data pins' own wire inside the lane: the parent's
driver sees it lumped and the ideal source adds its slew, as on the clock
pin, and the block's views add the top's own 0.7 to 1.0 ps to the lanes'.
Both 112G runs stay in ``signoff/pending`` with these figures. The pessimism
stays under 3.5 ps on every class, so no class needs a cause for more than
10 ps.
