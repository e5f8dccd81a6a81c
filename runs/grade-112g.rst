112G grade: closure at 892.8 ps
===============================

The 112G grade lays revision B's RTL out again at ``clk_tx`` 892.8 ps in both
revisions, from the standard grade's flow with settings of its own
(``flow/*_112g/``, ``constraints/*_112g_*.sdc``). Each lever below was read
from the paths that needed it and judged at placement or global routing, then
carried to a routed layout when it looked closed. Figures named "flow" are
the layout stages' own timing (three corners in one session); "sign-off" is
``signoff run --only slack,power,ir`` on the routed lane, and "flat" is
``make flat-timing-112g``. The last section gives the layouts that were
signed off.

Release 2.0 at the new period
-----------------------------

Release 2.0's layouts timed flat at 892.8 ps (``flat_timing.py`` with the
112G constraints on the clean build of ``57d0b96``) give -24.3 ps of setup at
SS (total -8,018.7 ps), inside the lanes, from a bank slot's ``apply``
register to a shadow coefficient (``u_bank.g_slot[0].apply`` to
``u_coef.g_shadow[0].value[4]``), and hold stays +8.8 ps at FF. So the period moves into synthesis and every layout
stage first, and the other levers follow the paths that remain.

Lever 1: synthesis and layout targets at the new period
-------------------------------------------------------

Synthesis met the period by its estimate with 2 ps to spare (18,011 cells,
against 17,960 at 941 ps), and the layout stages repaired to it.

===================  ==================  ==================
figure               lane                final lane
===================  ==================  ==================
flow, global route   +15.2 ps            +12.8 ps
flow, routed         +21.3 ps            +12.5 ps
sign-off setup, SS   +22.9 ps            +19.0 ps
sign-off hold, FF    +8.0 ps             +8.3 ps
flat setup, SS       +24.9 ps            +13.0 ps
flat hold, FF        +7.7 ps             +9.0 ps
standard cells       17.12 mW            18.08 mW
SLVT share           3.5%                not counted
static drop          0.77%               0.80%
===================  ==================  ==================

The lane's worst paths at sign-off are the reset's, from ``rst_n`` (500 ps
budget) to the memories' enables and the coefficient registers' synchronous
resets; flat, the final lane's worst is a slice's stage-3 to stage-4 path
(``g_slice[15].own_stage3[1]`` to ``g_slice[14].stage4_sum[0]``, +13.0 ps).
Timing closed with the guard band, so the threshold-voltage and sizing levers
had no path to work on: synthesis and repair took LVT and SLVT only where a
path needed them (3.5% SLVT), and the recovery stage kept its band of 10 ps
beyond the margin.

The tops did not close the other targets. The base top's DAC window was
197.4 ps at SS (limit 190) and its DAC sum missed by 4.4 ps:

.. code-block:: text

   top   slow   0      350     178.6     252.0    73.4     153.2     220.6    67.5
   top   slow   5      350     242.5     294.0    51.5     205.4     254.0    48.6
   top   slow          503.5        700.9   197.4  limit 190  FAIL
   dac sum: 394.8 + top part 144.8 + offset -0.4 + 10 = 549.2 of 534.8, margin -4.4 (at least 10) lane 5: MISS

Hold repair had padded the codes of lane 5 with 751 buffers and those of
lane 0 with 27, since the flow reads the codes' hold at FF about 30 ps worse
than sign-off's timing of one corner a session and pads to the layout
stages' edge of 40 ps. The lane's own spread from a code register's clock
pin to its DAC pin was 73.4 ps at SS: the placer had left some code
registers up to 30 um from their pins (code 44 at x 9 um, its pins near
x 41 um).

Lever 2: placement of the code registers (dropped)
--------------------------------------------------

The lane's placement stage moved each code register and its inverter to the
x of its DAC pin, seven rows a code in the south band, before the chains were
stitched. The lane's spread fell from 73.4 to 31.1 ps at SS and from 31.2 to
13.3 ps at FF, and with it the top's window, unpadded, to 122.3 ps at SS and
66.1 ps at FF. But every code then reached its pin as fast as the fastest had
before, so any edge held in the flow needed a buffer on most code bits, and
the moved cells changed the scan chains' order: the base top's scan wire from
the west edge into lane 7 ended at -0.4 ps at sign-off (``scan_in[31]``, 543
ps of strip wire and three hold buffers at the lane's pin), and no ECO round
mended it. Tried with it, and dropped as well:

- Padding the codes only on the extracted wires of the ECO stage: 5,411 hold
  buffers, an overflow of 1,555 in the incremental global route and 8,099
  violations left by the router (``RCX-0577``).
- The top's clock skew bound cut from 20 to 10 ps: the tree came out the
  same, and the ECO stage's padding congested global routing
  (``GRT-0232``).
- The lane padding its own codes to 55 ps (1,345 hold buffers a lane): the
  top's window grew to 214.6 ps at SS and 95.9 ps at FF.
- A second, incremental global placement around the moved cells: the
  reset's path to the bank macro came out at +0.4 ps at global routing.

The flow reads the codes' hold at FF about 30 ps worse than sign-off's timing
of one corner a session (``dac_code_5[107]`` at the ECO stage: -19.0 ps
against an edge of 50 ps, where sign-off's timing gives +10.5 ps). That is
why release 2.0's layout edge of 40 ps lands near 85 ps on the routed tops,
and why holding the codes to the delivered edge in the flow padded them
twice.

Lever 3: the lane's budget for the strip's registers
----------------------------------------------------

The lane's worst paths in every layout above start at ``rst_n``. Reset,
register writes and reports come from registers of the top's strip, and flat
timing of release 2.0's tops at 892.8 ps gives every path through a lane's
``rst_n`` more than 350 ps of slack: the strip's register is clocked about 90
ps after the lane's registers, and its path to the lane pin takes about 125
ps. The 112G lane counts 450 ps for these inputs instead of 500 ps and keeps
the rest of the period for the reset's fan-out to the memories' enables and
the coefficient registers. The lane, placed as in the standard grade, then
gave +30.5 ps of setup and +7.6 ps of hold at sign-off (from +22.9 and +8.0),
16.63 mW of standard cells and 0.77% of static drop.

Lever 4: the grade's DAC edge and the top's padding
---------------------------------------------------

Timed one corner a session, as sign-off does, the top of lever 2 met
candidate minimum output delays at FF as follows (the sessions of run record
dac-minimum with the 112G constraints):

=======  ===========  ===========
minimum  flat FF      top FF
=======  ===========  ===========
-40      +18.4        +20.5
-45      +13.4        +15.5
-50      +8.4         +10.5
-55      +3.4         +5.5
-65      -6.6         -4.5
=======  ===========  ===========

The 112G grade delivers -50 ps, the most negative step that its tops meet
with 5 ps to spare; with their last settle it bounds the window at FF to
about 75 ps. The standard grade's -65 ps would need a buffer on most code
bits. The layout stages hold the codes to 20 ps in the flow's own timing,
which with the flow's 30 ps and the repair's hold margin keeps them about
10 ps beyond the delivered edge. With the lane of lever 3 the codes met it
with no hold buffer at the top (release 2.0's base top: 2,340), and the
top's window was 171.5 ps at SS and 84.1 ps at FF.

Lever 5: the top's repair margins
---------------------------------

Flat timing of that layout gave +0.3 ps of setup, on a host symbol into
lane 6 (``host_sym_6[91]`` to ``g_slice[45].host_stage1[1]``), where the top
with the lanes' views gave +21.2 ps: flat, the lanes' own clock paths take
the derate as well. The 112G top's repair keeps 45 ps of setup at SS
instead of 30 and 15 ps of hold at FF instead of 10:

===============================  ==============  ==============
base, 112G                       margins 30/10   margins 45/15
===============================  ==============  ==============
flow setup, routed               +21.2 ps        +12.3 ps
flat setup, SS                   +0.3 ps         +22.8 ps
flat hold, FF                    +5.1 ps         +9.7 ps
sign-off setup and hold, top     not run         +35.5, +14.5 ps
DAC window, SS and FF            171.5, 84.1 ps  166.6, 82.3 ps
top's own power, locked          not run         4.79 mW
===============================  ==============  ==============

The flow's worst path after it is a lane's scan output to the top's pin
(``scan_out[19]``, +12.3 ps), which flat timing reads better.

Not needed
----------

Threshold voltage by slack and sizing had no path left once the period was
in synthesis: synthesis and repair take LVT and SLVT only where a path needs
them, and the recovery stage keeps its band of 10 ps beyond the margin. The
slices' stage registers were not moved, since the slice paths keep the band
flat. The RTL did not change.

Signed off
----------

The final revision took the same settings. Each configuration was recorded
with ``--record`` beside the lock (runs/excerpts/\*_112g-signoff.txt):

====================  =============  ==========  ==========  ==========  ===========
configuration         verdict        setup SS    hold FF     power       static drop
====================  =============  ==========  ==========  ==========  ===========
``lane_112g``         SIGNOFF PASS   +30.5 ps    +7.6 ps     29.45 mW    0.77%
``txffe_112g``        SIGNOFF PASS   +35.5 ps    +14.5 ps    240.38 mW   0.71%
``lane_final_112g``   SIGNOFF PASS   +30.4 ps    +8.7 ps     30.92 mW    0.76%
``txffe_final_112g``  SIGNOFF PASS   +68.9 ps    +11.2 ps    252.26 mW   0.75%
====================  =============  ==========  ==========  ==========  ===========

=================================  ===============  ===============
project checks                     base             final
=================================  ===============  ===============
flat setup SS, hold FF             +22.8, +9.7 ps   +23.9, +8.7 ps
DAC window SS, FF                  166.6, 82.3 ps   175.2, 86.7 ps
exchange and DAC sums, margins     97.1, 81.9 ps    95.5, 88.5 ps
block standard cells, locked       137.84 mW        149.72 mW
                                   (limit 143.5)    (limit 154.4)
SLVT share, lane and top           1.7%, 2.2%       3.9%, 1.9%
lane utilization                   39.89%           43.37%
=================================  ===============  ===============

The standard grade's tops timed with the delivered edge of 65 ps gave the
recorded figures of release 2.0 unchanged (``signoff run --only slack``:
+82.6/+7.9 ps base, +68.9/+6.0 ps final), so it was not recorded again.
