Revision B: power recovery
==========================

Release 1.2's power was broken down before any change, at the locked
workload (sign-off's power check of the recorded runs, with its instance
table) and at the engine's operating point (the project's power run,
tests/power). Each lever was then laid out alone on top of the ones before
it and measured at both points. Standard-cell power is each level's power
less its macro part (the memories' views plus the specification's 3 mW and
0.5 mW).

Release 1.2
-----------

=============================  ========  ========  ========  ========  ========
release 1.2, mW                total     cells     clock     seq       comb
=============================  ========  ========  ========  ========  ========
base lane, locked workload     31.164    18.828    2.535     8.242     8.051
base lane, operating point     30.403    18.077    2.379     7.873     7.826
final lane, locked workload    32.286    19.949    2.366     8.437     9.146
final lane, operating point    31.472    19.146    2.188     8.025     8.933
base block, locked workload    254.048   4.736     0.919     0.479     3.339
base block, operating point    248.474   5.248     0.933     0.555     3.760
final block, locked workload   263.007   4.715     0.957     0.478     3.281
final block, operating point   256.880   5.105     0.968     0.556     3.581
=============================  ========  ========  ========  ========  ========

The block's cells are the top's own; the block's total counts each lane at
its own run's power. By unit, the base lane's standard cells at the locked
workload and at the operating point:

=====================  ==========  ==========
unit                   locked      operating
=====================  ==========  ==========
slices                 13.400      13.408
clock tree             2.535       2.379
output band            1.897       1.929
LMS and registers      0.471       0.073
replicas               0.229       0.043
memory wrappers        0.249       0.209
spares                 0.046       0.036
=====================  ==========  ==========

The slices take 71% (locked) and 74% (operating point) of the lane's
standard cells, about half of it in their 3,150 registers, and the
operating point is only 4% below the locked workload: random host symbols
move the slices in every cycle whatever the reports do. An ungated register
draws about 2.2 uW, a gated one about 0.4 uW. The top's own cells are half
DAC port buffers (2.42 mW locked, 2.60 operating), then the host
multiplexers (0.86) and the clock tree (0.92). No unit holds its value on
most cycles without a gate already, and none toggles without need, so
finer gating and operand isolation had nothing to take.

Levers
------

Each row is a complete layout of both lanes from a commit, in the order the
levers were taken, with sign-off's power check (``--only power``) and the
operating-point run on it. The first row lays release 1.2's function out
with revision B's flow before any lever, to separate the levers from the
difference between two layouts. Standard cells, mW:

=====================================  =============  =============  =============  =============
layout                                 base locked    base op.       final locked   final op.
=====================================  =============  =============  =============  =============
release 1.2 (recorded)                 18.83          18.08          19.95          19.15
release 1.2's RTL laid out (6446b51)   18.61          17.89          20.18          19.38
+ slice registers (4e8cbb1)            16.37          15.65          17.16          16.35
+ recovery stage (50ee99c, old tree)   16.34          15.63          17.06          16.24
+ lane clock tree (50ee99c)            15.83          15.10          17.56          16.76
+ corrected budgets (6d5d015)          15.82          15.10          17.03          16.23
+ hold repair only where missed         15.66          14.95          16.83          16.06
  (released layout)
=====================================  =============  =============  =============  =============

- Slice registers: -2.24 and -2.24 mW in the base, -3.02 and -3.03 in the
  final, nearly all of it sequential (8.27 to 6.06 mW in the base) and in
  the clock pins of the 1,050 registers that went.
- Recovery stage: -0.03 and -0.02 in the base, -0.10 and -0.11 in the final.
  It returned 318 cells to RVT and gave 3,542 a smaller drive in the base
  lane (1,325 and 3,430 in the final), but synthesis and repair had left
  few cells larger than their paths need, and the hold repair after it puts
  some of the gain back.
- Lane clock tree (BUFx3 to BUFx6f under a BUFx8 root): -0.51 and -0.53 in
  the base, where the tree's power fell from 2.31 to 1.77 mW. In the final
  lane of the same commit the tree came out at 2.27 mW against 1.85 before,
  +0.50. The tree of the final lane varies by about 0.5 mW between
  placements; in the released layout it is 1.80 mW.
- The corrected budgets are not a power lever.
- Hold repair only where an end misses its margin (``repair_hold``, see
  tools/README.rst): -0.16 and -0.15 in the base, -0.20 and -0.17 in the
  final. The lane's hold buffers went from 1,020 to 755 (base).

At the top, the router's hold repair had also kept slack in hand at ends
that already met the margin: the final top carried 4,016 hold buffers
(release 1.2's had 386), most of them on DAC paths that met hold by at least
17 ps at FF before any repair. Moving the top's hold repair from the tree
stage to global routing gave 1,254 (base) and 3,520 (final), no gain, and was
taken back. Repair that pads only missed ends left 144 and 137, and the final
top's own cells fell from 6.01 to 4.37 mW at the locked workload. The final
top's DAC window at FF then came out at 91.3 ps against the specification's
90 (``make dac-timing-final``): release 1.2 had owed its window to those
buffers. The top's layout stages now ask every code to stay 40 ps past the
reference edge, which pads only the fastest codes (864 hold buffers in the
base top, 2,923 in the final) and gives 81.1 and 73.2 ps at FF. That costs
the tops part of the gain (below).

Release 2.0
-----------

The released layouts (commit 57d0b96), recorded beside the lock; the lanes
changed a little after the lever runs, when the DAC budget was raised to
470 ps (run record port-budgets). Standard cells, mW:

================================  ===========  ===========  ========  ===========
figure                            release 1.2  release 2.0  change    limit
================================  ===========  ===========  ========  ===========
base lane, locked workload        18.828       15.666       -16.8%    16.94
base lane, operating point        18.077       14.969       -17.2%
base top's own, locked            4.736        5.148        +8.7%
base top's own, operating point   5.248        5.682        +8.3%
base block, locked workload       155.357      130.478      -16.0%    139.82
final lane, locked workload       19.949       16.862       -15.5%    17.95
final lane, operating point       19.146       16.088       -16.0%
final top's own, locked           4.715        5.512        +16.9%
final top's own, operating point  5.105        5.928        +16.1%
final block, locked workload      164.307      140.407      -14.5%    147.87
================================  ===========  ===========  ========  ===========

Each level's whole power at the operating point fell: lane 30.40 to 27.30
and 31.47 to 28.41 mW, block 248.47 to 224.04 and 256.88 to 233.24 mW
(``make power-operating-point``). The tops' own cells rose, by the hold
buffers that keep the DAC window (above); the block's figure carries them.
The memory views and the 3.5 mW a lane counted for them are unchanged
(12.34 mW a lane), and no memory clock is gated, so no memory estimate
enters these figures.

Not measured: the two outer lanes, whose outer crosstalk taps are held at
zero, at the operating point (the block counts eight inner lanes); glitch
power, which neither power run counts.
