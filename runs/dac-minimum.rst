Minimum output delay of the DAC codes
=====================================

The top's constraints give the DAC codes a maximum output delay of 330 ps and
a minimum of 0 from the top's reference register. Only the layout stages use
-40 ps (``dac_window_pad``), so that hold repair holds the fastest codes back
and the window at the analog row stays within 190 ps at SS and 90 ps at FF
(specification, DAC timing at the analog row). Sign-off, flat timing and the
hand-off constraints keep 0, so an ECO or the integrator's timing does not
hold the early edge. Review finding R30 asked which minimum the delivered
constraints can carry on release 2.0's tops.

Method
------

Release 2.0's tops were timed on the clean build of ``57d0b96`` with that
commit's constraints, in one
OpenSTA session per revision, corner and level: flat, with the eight lanes and
their parasitics as ``make flat-timing`` reads them, and the top level alone
on the lane's Liberty view, as sign-off reads it. After the constraints were
read, each candidate minimum was set again on the 2,800 ``dac_code_*`` ports
against the reference register that the constraints had chosen, and the
worst hold slack over the ports was read. Sessions that read the constraints
with the layout stages' own -40 ps gave the same slacks (+44.7 ps base top
alone, +33.8 ps final flat, both at FF). The first change and last settle of
the flat sessions equal those of ``make dac-timing`` in the clean run.

Worst hold slack on the DAC ports in ps, with the ports under +5 ps and under
0 in parentheses where there are any:

=======  ===============  ===========  =========  =========
minimum  base flat FF     top FF       flat SS    top SS
=======  ===============  ===========  =========  =========
0        +77.4            +84.7        +161.5     +182.1
-10      +67.4            +74.7        +151.5     +172.1
-20      +57.4            +64.7        +141.5     +162.1
-25      +52.4            +59.7        +136.5     +157.1
-30      +47.4            +54.7        +131.5     +152.1
-35      +42.4            +49.7        +126.5     +147.1
-40      +37.4            +44.7        +121.5     +142.1
-50      +27.4            +34.7        +111.5     +132.1
-60      +17.4            +24.7        +101.5     +122.1
-65      +12.4            +19.7        +96.5      +117.1
-70      +7.4             +14.7        +91.5      +112.1
-75      +2.4 (80, 0)     +9.7         +86.5      +107.1
-80      -2.6 (755, 80)   +4.7 (12,0)  +81.5      +102.1
=======  ===============  ===========  =========  =========

=======  ================  ===========  =========  =========
minimum  final flat FF     top FF       flat SS    top SS
=======  ================  ===========  =========  =========
0        +73.8             +83.0        +160.0     +181.2
-10      +63.8             +73.0        +150.0     +171.2
-20      +53.8             +63.0        +140.0     +161.2
-25      +48.8             +58.0        +135.0     +156.2
-30      +43.8             +53.0        +130.0     +151.2
-35      +38.8             +48.0        +125.0     +146.2
-40      +33.8             +43.0        +120.0     +141.2
-50      +23.8             +33.0        +110.0     +131.2
-60      +13.8             +23.0        +100.0     +121.2
-65      +8.8              +18.0        +95.0      +116.2
-70      +3.8 (41, 0)      +13.0        +90.0      +111.2
-75      -1.2 (405, 41)    +8.0         +85.0      +106.2
-80      -6.2 (1353, 405)  +3.0 (70,0)  +80.0      +101.2
=======  ================  ===========  =========  =========

The minimum moves no arrival, so the window is the same for every candidate.
The last column gives the hold requirement at a minimum of 0, the reference
register's late clock plus the 8 ps hold uncertainty. Each session chose its
own reference register, a lane register when flat and a top register alone.

========  ======  =====  ============  ===========  ======  ===========
revision  corner  level  first change  last settle  window  requirement
========  ======  =====  ============  ===========  ======  ===========
base      FF      flat   275.1         349.4        74.3    197.7
base      FF      top    283.4         347.8        64.4    198.7
base      SS      flat   511.7         668.0        156.3   350.2
base      SS      top    529.8         662.9        133.1   347.6
final     FF      flat   281.3         357.8        76.5    207.6
final     FF      top    289.1         356.3        67.2    206.1
final     SS      flat   526.6         691.1        164.6   366.6
final     SS      top    543.6         685.8        142.2   362.4
========  ======  =====  ============  ===========  ======  ===========

Recommendation
--------------

The delivered minimum should be -65 ps. It is the most negative step that
both revisions meet with at least +5 ps, flat and alone, at FF and SS. The
final top flat at FF sets the limit (+8.8 ps at -65, +3.8 ps at -70), and SS
never binds.

A change that meets hold against -65 ps keeps every code bit from changing
until 73 ps (the 65 ps and the 8 ps hold uncertainty) after the reference
register's clock. Flat at FF that is 262.7 ps (base) and 272.6 ps (final)
after the edge at the top's clock pin, which with release 2.0's last settle
at FF leaves a window of at most 86.7 and 85.2 ps. At -60 ps the bound would
be 91.7 and 90.2 ps, and at -40 ps 111.7 and 110.2 ps, so no weaker edge
keeps the FF window. At SS the edge (415.2 and 431.6 ps) lies far before the
first change, and the SS window rests on the layout alone. The maximum of
330 ps does not hold the late edge, so the bound holds only while a change
leaves the slowest codes as they are.

The constraints were not changed for this record, and -65 ps was not run
through sign-off. On release 2.0's tops it changes no worst figure. Sign-off's
worst hold at FF is on other paths, and flat timing's worst hold (+8.8 and
+8.6 ps) is below the codes' +12.4 and +8.8 ps. The 112G grade reads the same
constraints and pads against the same 40 ps in its layout stages, so its tops
would have to meet -65 ps as well, or deliver a minimum measured on their own
layouts. The standard grade's stages keep 40 ps, because its layouts must
stay release 2.0's.

The review's figures
--------------------

The review took sign-off's worst top hold (+7.9 ps base, +6.0 ps final) for
the DAC codes. The first is a ``bc_data`` input of the back-channel deframer
in func at FF and the second a shift path at FF. Sign-off's worst DAC hold at
FF with the minimum of 0 is +84.9 ps (base) and +84.2 ps (final). Flat timing
does read the codes worse than the top alone, by 7.3 and 9.2 ps, but at -40 ps
the worst code still has +37.4 and +33.8 ps.

The margin comes from the stage in which the codes were padded. Hold repair
after global routing timed the top's clock tree on estimated wires, which put
the top's registers later than the routed layout does (mean at FF 231.2 ps in
that stage, 206.9 ps at the end, by the stages' arrival reports). For the
same code bit of the base top, each timing with its own reference register:

=========================  =====================  ===================
dac_code_1[177] at FF      global routing stage   routed, top alone
=========================  =====================  ===================
reference register clock   248.4 ps               190.7 ps
lane clock pin             101.2 ps               84.8 ps
arrival at the pin         301.4 ps               284.7 ps
hold slack against -40     +10.2 ps               +46.0 ps
=========================  =====================  ===================

Cause of the window
-------------------

The window was split on the flat sessions at FF and SS, per bit, into the
clock at the code register, the lane part (from the register's clock pin to
the output of the lane's port buffer) and the top part (lane pin to top pin).
Spreads over the 2,800 bits, early timing unless noted, in ps:

=======================================  =======  =======  ========  ========
term                                     base FF  base SS  final FF  final SS
=======================================  =======  =======  ========  ========
clock at the code registers              11.2     12.7     15.4      18.7
clock within one lane, worst lane        2.7      3.1      2.3       3.2
lane part                                30.3     69.5     31.1      72.7
register clock to output                 19.3     41.6     18.5      40.5
register output to port buffer output    22.4     47.6     18.9      43.5
top part without hold buffers            2.3      5.2      2.6       5.8
top part with hold buffers               25.0     50.8     27.7      55.2
arrival at the pins                      26.4     61.2     28.7      66.3
early to late on the last bit to settle  47.9     95.9     47.7      98.2
window                                   74.3     156.3    76.5      164.6
=======================================  =======  =======  ========  ========

The window is the spread of the early arrivals plus the difference between
late and early timing on the last bit, and that difference (33.6 ps of clock
and 14.3 ps of code path at FF in the base) is about two thirds of it. No
placement narrows it short of a shorter clock path. Of the spread, the lane
part is the largest term. The code register drives its wire to the lane's
port buffer itself, so its own delay and that wire vary by about 20 ps each at
FF. The clock at the code registers differs by 11.2 ps (base) and 15.4 ps
(final) over the eight lanes at FF, but by at most 2.7 ps inside a lane. The
top's wire adds little.

The top's hold repair left 2,340 hold buffers (BUFx2) on DAC paths in the base
top, of 2,456 in all, on 1,834 code bits (one on 1,328 bits, two on 506), and
2,709 (2,698 BUFx2, 11 BUFx4) of 2,881 in the final top on 1,942 bits (one
on 1,175, two on 767). Sign-off's power per instance gives them 0.755 mW and
0.925 mW at the workload, 15% and 17% of the tops' own standard cells
(5.148 and 5.512 mW). Each adds about 10.6 ps at FF and 21 ps at SS.

Without their hold buffers (their mean delay subtracted, not timed again) the
tops would show 86.8 and 91.2 ps at FF and 172.4 and 184.3 ps at SS, and would
still meet -40 ps with +24.9 and +19.0 ps flat at FF. Holding the FF window to
85 ps would take one buffer on about 20 bits (base) and 218 bits (final), and
meeting -65 ps with +5 ps one on about 179 and 914 bits (at most 5.0 and
11.0 ps short, so a few take two). Padding on the routed layout rather than at
global routing would therefore save most of the buffers, roughly 0.6 to 0.7 mW
in each top.
In a new layout, placing each code register at its port buffer could bring the
lane part to about 10 ps, and balancing the top's tree to the eight lane clock
pins would save another 8 to 12 ps. That would narrow the FF window to about
60 to 65 ps, so that the window needs no padding and only the delivered edge
does.

Figures in the documents
------------------------

The README's DAC window of release 2.0 (156.3 and 74.3 ps base, 164.6 and
76.5 ps final) is that of ``make dac-timing`` and ``make dac-timing-final`` in
the clean run (run record Release 2.0), and the flat sessions above give the
same. The specification's table (173.1 and 81.1 ps, 168.1 and 73.2 ps) came
from ``make dac-timing`` on layouts made before the lane's DAC budget was
raised from 440 to 470 ps, which rebuilt the lanes and tops. The run table
gives the pad as 16 ps in row ``r20-dac-window``, but the commit that added
the row set 40 ps, the released tops' global routing hold report shows 40 ps
of output external delay on the DAC paths, and no layout with 16 ps is on
record.

Not checked: TT and the shift mode were not timed, the tops without hold
buffers are estimates, and the reference register of the hand-off constraints
(chosen again in each session that reads them) was not timed against.
