Layout stages against sign-off timing
======================================

The layout stages of the tops read the DAC codes' hold at FF about 30 ps worse than sign-off, which
is why the 112G grade held the codes to 20 ps in the flow instead of the delivered 50 ps. This record
traces the difference in each stage that repairs hold (clock tree, global routing, recovery, ECO) and
on the routed layout, for the DAC codes and the other port classes, on release 3.0's layouts of both
grades and of one lane each. It then gives the change that holds the 112G codes to the delivered edge
as sign-off times it.

Method
------

Sign-off's timing was reproduced in openroad sessions of one corner each, on sign-off's own
exported layout and parasitics, the release's constraints and sign-off's libraries, with the clocks
propagated and the parasitics read again after the constraints. Every endpoint's worst slack
equals the sign-off report of release 3.0 to 0.01 ps at FF and SS for both tops and both lanes.

The flow's timing was reproduced with the flow's own setup, platform and ``load_parasitics`` on each
stage's DEF, since openroad cannot read the router's databases. One corner a session was used,
because openroad times the fast corner 3.3% fast when the slow corner is defined first in the same
session (see Open tools). The global routes of the grt and recover stages were made again by
openroad's router. On the routed layout, sessions on the router's own SPEF give the router's
reported slacks to 0.4 ps, except on outputs that are timed against a reference register (see
Reference clock). Each endpoint's worst path was put in a class:

=============  ==================================================================
class          paths
=============  ==================================================================
dac            lane output to a ``dac_code_*`` pin
host           ``host_sym_*`` pin into a lane
exchange       one lane's output into its neighbour
strip_lane     register of the top's strip into a lane (reset, writes, reports)
scan_in        ``scan_in`` pin into a lane or a strip register
scan_out       lane or strip register to a ``scan_out`` pin
strip          the strip's own paths, back channel and configuration pins
=============  ==================================================================

Figures use release 3.0's lane views unless marked as corrected views (the views with the lane's
derates on their check arcs and slew-dependent tables, run record view-correlation).

DAC codes of the 112G top
-------------------------

Hold at FF against the delivered edge of 50 ps, worst code of each stage (the grt and recover
stages report against their pad of 20 ps, and 30 ps is taken off). Times in ps from the ``clk_tx``
edge at the top's pin.

===========  ===================  ===============  ==========  ======================  =======  ======
stage        wires                code             lane clock  reference clock         at pin   slack
===========  ===================  ===============  ==========  ======================  =======  ======
grt          global routes, est.  dac_code_5[34]   91.2        237.5 late, -3.1 CRPR   277.4    -15.0
recover      global routes, est.  dac_code_5[304]  92.4        238.8 late, -3.1 CRPR   278.7    -15.0
ECO, routed  router's extraction  dac_code_5[326]  78.2        213.3 late, -2.8 CRPR   264.2    -4.2
sign-off     sign-off extraction  dac_code_5[326]  81.1        190.6 early             267.1    +18.4
sign-off     sign-off extraction  dac_code_2[334]  80.6        190.6 early             264.1    +15.5
===========  ===================  ===============  ==========  ======================  =======  ======

The clock tree stage's codes were not among its reported paths. The lane's clock-to-code arc (169.5
ps) and the port buffer (16.5 ps) are the same in every stage and in sign-off, so the whole offset
is in the two clocks. Mean clock arrival at the top's registers at FF is 216.8 ps (clock tree),
222.9 ps (grt), 223.7 ps (recover) and 199.3 ps (ECO) in the router's stages, and 205.0 ps in
sign-off. At SS it is 400.8, 415.5, 416.9 and 369.0 ps, against 378.0 ps.

On the routed layout the 22.6 ps between the router and sign-off on ``dac_code_5[326]`` adds up as
follows:

=====================================================  ======
step                                                   slack
=====================================================  ======
sign-off                                               +18.4
reference register chosen over three corners           +18.1
router's extraction, clock taken as sign-off takes it  +21.6
reference register's late clock less CRPR (router)     -4.3
router's report                                        -4.2
=====================================================  ======

At grt the same bit is -15.0 ps against about +18.3 ps in sign-off without the hold buffer that
recovery later put on it (+29.3 ps with it): about 28 ps from the reference clock and about 5 ps from
the estimated tree, which puts the reference register 46.9 ps later than sign-off and the lane's clock
pin only 10.1 ps later. The standard top shows the same at its edge of 65 ps: ``dac_code_0[14]``
reads -9.2 ps in the router's routed timing and +21.5 ps in sign-off (reference register 222.0 ps
late less 2.4 ps CRPR, against 191.8 ps early). Its worst codes in the router's stages sit at -14.7
ps (clock tree), -14.8 ps (grt) and -14.7 ps (recover) against 65 ps, that is at its pad of 40 ps
and hold margin of 10 ps, with the mean clock at FF at 218.3, 231.2 and 232.3 ps, 206.9 ps routed
and 213.3 ps in sign-off.

Causes
------

Reference clock
~~~~~~~~~~~~~~~

The constraints count the DAC codes, scan outputs and ``cfg_ready`` from a reference register
(``-reference_pin`` from ``at_mean_arrival``). Sign-off's timer takes that register's clock as early
or as late as the data path: early for hold, late for setup, with no reconvergence credit. The router
times the register as a capturing clock: late less CRPR for hold, early plus CRPR for setup. On the
112G top that makes the router 25.9 ps worse at FF on the codes' hold and 48.4 ps worse at SS on the
scan outputs' setup (``scan_out[19]``: +12.3 ps in the router, +60.7 ps on its parasitics timed as
sign-off times them, +65.6 ps in sign-off). Inputs counted from a reference register are timed alike
by both. This is the largest part of the 30 ps in every stage.

Estimated clock tree
~~~~~~~~~~~~~~~~~~~~

On estimated wires the router puts the top's registers 5.8% (clock tree), 8.7% (grt) and 9.1%
(recover) later than sign-off at FF. The reference register sits deeper in the tree than the lanes'
clock pins, so the codes read about 5 ps worse at grt on top of the reference clock. Openroad's own
estimates on the same DEFs are later still (mean 232.9 and 242.6 ps at FF) and are no stand-in for
the router's.

Router's extraction
~~~~~~~~~~~~~~~~~~~

The router's extraction keeps about two thirds of sign-off's coupling capacitances (99,353 against
153,881 on the 112G top) and gives the clock nets 7 to 13% less capacitance, so the routed tree
arrives 2.8% earlier at FF and 2.4% earlier at SS. On the 112G top the codes' hold moves by -3.2 to
+3.5 ps a code, other ends' hold at FF by -3.0 to +6.7 ps, and setup at SS on long wires by -28.2 ps
(the strip's reset fan-out into the configuration bridge) to +15.1 ps (``scan_in[26]`` into lane 6).
The lanes' trees agree to 1%.

Not causes
~~~~~~~~~~

- Parasitic corner: ASAP7 has one set of extraction rules, and sign-off's three SPEFs are the same
  file, as are the flow's.
- Lane view and derate: both bind the same view to each corner and derate the lane's arcs by the
  constraints' 5%, and the lane arc is 169.5 ps in both.
- The reference register chosen over three corners lies within 0.3 ps of sign-off's at FF.

Other classes
-------------

112G top, release views. "Routed, router" is the router's timing of the routed layout (its reports
where they hold the class, else openroad on the router's SPEF with the reference clock applied); the
stage columns are the flow's procedures in openroad on each stage's DEF. Causes: R reference clock,
X router's extraction, E estimated wires.

=============  ========  ==============  =======  =======  =======  =======  =======
hold at FF     sign-off  routed, router  ECO      recover  grt      cts      cause
=============  ========  ==============  =======  =======  =======  =======  =======
dac            +15.5     -4.2            +15.5    -8.5     -9.5     -0.1     R, E
host           +32.5     +36.0           +32.5    +40.4    +40.6    +40.3    X, E
exchange       +83.4     +85.2           +83.4    +69.4    +69.7    +76.3    E
strip_lane     +56.0     +57.9           +56.0    +70.5    +74.0    +61.5    E
scan_in        +16.1     +18.4           +16.1    +21.2    +19.7    +14.6    E
scan_out       +64.9     about +39       +64.9    +68.4    +67.9    +64.4    R
strip          +14.5     +15.1           +14.5    +6.5     +3.9     +7.2     E
=============  ========  ==============  =======  =======  =======  =======  =======

=============  ========  ==============  =======  =======  =======  =======  =======
setup at SS    sign-off  routed, router  ECO      recover  grt      cts      cause
=============  ========  ==============  =======  =======  =======  =======  =======
dac            +283.0    about +237      +283.0   +301.6   +301.6   +296.4   R, E
host           +45.2     +47.4           +45.2    -4.0     -3.4     +14.9    X, E
exchange       +364.6    +366.6          +364.6   +348.9   +349.3   +364.7   E
strip_lane     +120.9    +122.3          +120.9   +70.4    +89.5    +117.3   E
scan_in        +35.5     +49.4           +35.5    -34.4    -34.3    +29.0    X, E
scan_out       +55.7     +12.3           +55.7    +29.0    +28.5    +65.5    R, E
strip          +82.6     +65.3           +82.6    +37.8    +38.6    +102.9   X, E
=============  ========  ==============  =======  =======  =======  =======  =======

On the routed layout the flow's procedures in openroad equal sign-off, since openroad's extraction
with the platform's via resistance is sign-off's. The router's own estimated stages report worst
setup at SS of +11.5 ps (clock tree), -40.4 ps (grt) and -46.7 ps (recover), all on scan outputs,
against +12.3 ps after ECO.

The other levels, in the same way ("so" is sign-off; "routed" is the router's report for the
standard top's codes at FF and scan outputs at SS, else openroad on the router's SPEF, so without the
reference clock):

Standard top (edge 65 ps):

==========  =====  ======  =====  =====  =====  ======  ======  ======  ======  ======
class       FF so  routed  rec.   grt    cts    SS so   routed  rec.    grt     cts
==========  =====  ======  =====  =====  =====  ======  ======  ======  ======  ======
dac         +19.9  -9.2    +10.0  +5.7   +2.8   +315.8  +318.9  +333.6  +332.4  +323.0
host        +29.9  +32.1   +40.4  +40.1  +36.9  +89.1   +88.0   +55.4   +56.5   +66.8
exchange    +87.1  +88.7   +83.7  +83.7  +83.3  +376.1  +378.4  +367.7  +367.7  +369.0
strip_lane  +57.7  +57.5   +65.0  +65.1  +59.1  +84.5   +79.8   +31.6   +61.2   +409.9
scan_in     +8.4   +8.8    +13.6  +16.6  +19.3  +101.2  +105.1  +39.9   +63.5   +107.7
scan_out    +74.0  +73.5   +77.2  +77.2  +71.8  +135.4  +86.2   +80.7   +82.5   +111.0
strip       +7.9   +10.0   +3.1   +5.8   +9.6   +82.6   +73.6   +23.9   +75.5   +140.8
==========  =====  ======  =====  =====  =====  ======  ======  ======  ======  ======

112G lane:

==========  =====  ======  =====  =====  =====  ======  ======  ======  ======  ======
class       FF so  routed  rec.   grt    cts    SS so   routed  rec.    grt     cts
==========  =====  ======  =====  =====  =====  ======  ======  ======  ======  ======
dac         +56.0  +55.0   +57.5  +57.5  +55.3  +170.9  +167.9  +168.7  +168.6  +178.4
host        +9.0   +9.6    +9.3   +10.6  +9.4   +66.7   +56.2   +77.2   +134.2  +118.3
exchange    +10.4  +10.0   +9.3   +8.4   +8.4   +79.7   +74.4   +52.1   +64.7   +76.7
strip_lane  +10.3  +11.1   +9.4   +10.5  +11.4  +36.4   +37.6   +1.5    +14.8   +15.1
scan_in     +10.6  +11.2   +11.8  +11.5  +11.3  +189.7  +188.6  +177.6  +182.1  +184.2
scan_out    +62.1  +62.4   +66.9  +66.9  +66.3  +118.8  +112.6  +102.9  +102.8  +98.4
strip       +7.6   +9.7    +9.1   +9.1   +8.7   +30.5   +23.1   -36.7   -14.3   +25.4
==========  =====  ======  =====  =====  =====  ======  ======  ======  ======  ======

Standard lane:

==========  =====  ======  =====  =====  =====  ======  ======  ======  ======  ======
class       FF so  routed  rec.   grt    cts    SS so   routed  rec.    grt     cts
==========  =====  ======  =====  =====  =====  ======  ======  ======  ======  ======
dac         +57.2  +57.5   +54.8  +55.6  +55.0  +216.7  +210.9  +215.6  +214.1  +220.7
host        +9.3   +8.7    +8.6   +7.8   +12.5  +122.3  +114.1  +120.2  +158.9  +150.6
exchange    +9.3   +9.1    +8.3   +7.8   +8.3   +84.5   +80.2   +51.6   +80.6   +88.9
strip_lane  +9.1   +9.2    +8.0   +11.6  +11.4  +37.4   +33.0   -5.3    +23.5   +13.1
scan_in     +9.6   +9.8    +9.5   +11.5  +13.8  +224.1  +222.8  +219.2  +223.1  +226.0
scan_out    +67.9  +68.6   +70.6  +71.4  +69.2  +202.9  +197.2  +169.2  +167.7  +161.8
strip       +9.4   +10.1   +9.2   +9.3   +9.4   +28.9   +23.9   -24.1   +11.2   +55.1
==========  =====  ======  =====  =====  =====  ======  ======  ======  ======  ======

Away from the outputs timed against the reference register, the worst hold at FF of each class
agrees within 3.5 ps at every level, the router being the more optimistic. At SS the router reads the
lanes' host, exchange and strip paths 4 to 11 ps worse than sign-off (extraction), and the standard
top's scan outputs 49 ps worse (reference clock). The lanes' codes and exchange outputs are counted
from the lane's reference register as well, so the router reads their setup at SS worse by that
register's spread less CRPR (not in its reports), while their hold keeps more than 50 ps. On
estimated wires openroad moves the lanes' setup at SS by up to 67 ps (host into the 112G lane at
grt), and the router's lane stages read their tree 5.7 to 13.6% late at FF.

Change
------

A setup variable, ``dac_hold_as_signoff``, set in ``flow/txffe_112g/setup.tcl`` and so inherited by
the final 112G top, replaces ``dac_window_pad``. Whenever ``load_parasitics`` reads the constraints
again in a stage, the new proc ``hold_codes_as_signoff`` in ``flow/common/procs.tcl`` either

- on estimated wires (clock tree, grt, recover), puts a hold false path on the ``dac_code_*`` pins,
  so that no code is padded there, or
- on extracted wires (ECO, final), times the worst code with the hold uncertainty lifted, compares
  the reference time that the timer used with the reference register's early clock at FF, and reads
  the constraints again with the pad that makes up the difference. The timer's requirement then
  equals sign-off's: 50 ps after the early clock plus the 8 ps uncertainty. Under sign-off's own timer
  the pad comes out at 50 ps, and under the router's at 50 ps less its late clock less CRPR (24.1 ps
  on the routed 112G top).

Without the variable nothing of this runs. The standard top's grt stage, run in openroad from
release 3.0's ``4_cts.def`` with and without the change, gave the same DEF byte for byte. A repair
round in the ECO stage pads any code under the hold margin to the edge as sign-off reads it.

Before and after
----------------

112G top, release 3.0 layout, worst code at FF against 50 ps. The stage runs are openroad with the
corrected views, the fast corner first, on copies of the release's DEFs. The sign-off-like session on the same routed layout gives +9.8 ps with those
views (+15.5 ps with the release's).

===============================================  ======================  ======================
figure                                           before (pad 20)         after
===============================================  ======================  ======================
ECO stage, codes at FF                           +40.0 ps                +10.0 ps
ECO stage less sign-off, per code                +30.2 to +30.3 ps       +0.2 to +0.3 ps
codes under the 15 ps margin, stage/sign-off     0 / 324                 289 / 324
grt stage, hold buffers on DAC paths             0                       0
grt stage held to 50 ps, hold buffers            2,987 for 2,027 ends    \-
router, ECO stage, ``dac_code_5[326]``           +25.8 against 20 ps     +21.6 (computed)
router less sign-off at the delivered edge       +7.4 ps                 +3.2 ps
release run, hold buffers on DAC paths           113 (101 grt, 12 rec.)  not run
===============================================  ======================  ======================

The router's figures after the change are computed from its own reports (reference register at
213.3 ps late, 2.8 ps CRPR, 184.6 ps early, pad 24.1 ps). What is left is the router's extraction,
up to 3.5 ps per code in either direction. With the default order of corners openroad's ECO stage
reads the codes 1.6 to 3.2 ps better than sign-off. Note that the release's 112G base top carries
one hold buffer on 113 code bits, put there on estimated wires, where the specification says none.

Open tools
----------

Openroad cannot read the router's databases, so every flow session started from a DEF, and the grt
and recover sessions from routes that openroad's global router made again. In one openroad session
with several corners, a corner's wire delays depend on which corner was defined first: on the router's
SPEF, lane 5's clock pin at FF is 78.2 ps with the fast corner alone or first, 76.6 ps after the
typical corner and 75.6 ps after the slow one. The router shows no such effect.
The flow's stages in openroad also need ``repair_timing -hold`` without the router's option,
``detailed_route`` without layer options, and a stand-in for ``::clock_arrival::sinks``.

In the router
-------------

Release 3.1's 112G tops were laid out with the change (run record
release-3.1). Each ECO stage reported the pad it handed to the constraints:
25.2 ps on the base top and 23.6 ps on the final, against reference
registers whose early clock at FF is 183.6 and 201.5 ps. No code was padded
on estimated wires, and no hold buffer sits on a code bit of either top.
Before its shift repair, the base top's ECO stage read +9.7 ps as its worst
hold at FF, where sign-off of the same layout read the worst code at +6.2 ps
(``dac_code_2[225]``), so the router's extraction still reads the codes up to
about 3.5 ps better than sign-off, as above. The final top's ECO stage read
+8.5 ps, where sign-off read +9.3 ps on its worst code, +5.3 ps on
``scan_in[0]`` into lane 0 and +2.5 ps in ``shift`` on ``test_mode`` into a
reset synchronizer, a path that no stage timed, since ``func`` holds
``test_mode`` at 0. The ECO stage now also repairs hold in ``shift``.

Not checked
-----------

The first runs of the change were in openroad. In the router it read the constraints in the
global scope and gave the pads above. The ECO stage with a repair round (330 hold buffers with the corrected views)
could not be routed by openroad's detailed router (no access point on some port buffers), so no padded
layout was signed off. The clock tree stage was not run again, since openroad's tree builder lacks
the stage's skew and slew options. The final top, TT and the shift mode were not compared.
