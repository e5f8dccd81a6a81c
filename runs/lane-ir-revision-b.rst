Lane: static IR drop of revision B
==================================

Sign-off's static drop of the base lane rose from 0.67% in release 1.2
(configuration lane_eco1, commit d723250) to 0.78% in release 2.0
(configuration lane, commit 57d0b96), while the lane's standard cells fell
from 18.83 to 15.67 mW at the locked workload. The final lane gave 0.67% in
release 1.2 (lane_final_eco1) and 0.65% in release 2.0. These are the
recorded sign-off runs of the clean builds of both releases. Runs of
``--only power,ir`` on the same builds, with each release's own
configuration, gave the same items, and current files equal to the recorded
ones byte for byte.

::

   release 1.2, lane_eco1
   drop/VDD: 0.608 % (at most 1), 4.26 mV at clkbuf_macro_u_history_u_history_u_macro (36.126, 162)
   drop/VSS: 0.67029 % (at most 1), 4.69 mV at clkbuf_macro_u_history_u_history_u_macro (36.126, 161.73)
   release 2.0, lane
   drop/VDD: 0.78129 % (at most 1), 5.47 mV at clkbuf_macro_u_history_u_history_u_macro (36.126, 162)
   drop/VSS: 0.68014 % (at most 1), 4.76 mV at clkbuf_macro_u_history_u_history_u_macro (36.126, 161.73)

Where the drop is
-----------------

In both releases, and in both final lanes, the worst node is the same cell
in the same place. It is the history memory's clock buffer (BUFx12f), which
the tree step puts at the memory's clock pins and the legaliser at the east
end of row 598 (x 35.64 to 36.61 um). The rows beside the history memory,
from y 128.25 um to the top, end at x 36.72 um, 2 um short of the memory.
The lane's M5 pair in that gap (x 38.10 and 38.29 um) meets none of their
rails, so each rail is fed from the M5 straps at x 32.70 (VSS) and 32.89 um
(VDD) alone and runs on for 3.8 um to a dead end. The buffer's VDD pin lies
3.2 um along such a stub and its VSS pin 3.4 um.

The power-grid script and the layout setup's grid settings are the same at
both commits, the sources are the 54 M6 pin shapes of each net in both, and
the straps and vias near the point are the same shapes in both databases.
Away from the stubs the drop followed the power. The mean drop fell from
1.14 to 0.94 mV, and the worst node outside the stubs from 3.47 to 3.12 mV
(VDD) and from 3.53 to 3.51 mV (VSS).

Cause
-----

The current at the point did not rise. The buffer draws the same in both
releases, and the cells around it drew less in release 2.0. Sign-off's
instance power, summed over the stub strip (x 32.9 to 36.72 um, y 128.25 to
163.89 um) and over its north end above the last M6 pair:

==============================================  ===========  ===========
sign-off power check                            release 1.2  release 2.0
==============================================  ===========  ===========
lane standard cells                             18.83 mW     15.67 mW
history memory's clock buffer                   32.08 uW     32.00 uW
north end of the strip (y above 161.58 um)      60.7 uW      56.8 uW
whole strip                                     320 uW       188 uW
flip-flops in the strip                         52           15
==============================================  ===========  ===========

The slice registers, the smaller tree buffers and the hold repair did not
crowd the point. Beside the buffer, the north end holds port and hold
buffers of at most 2.8 uW each in both layouts.

The rise comes from the solver's model of the stub. In the current files a
rail is an M1 and an M2 wire joined through V1 links between their nodes.
The M2 nodes lie on a fixed 0.216 um grid. The M1 nodes have the same
spacing with shorter steps here and there along the row, so their phase
against the M2 nodes changes from rail to rail and from layout to layout.
Where the M1 nodes lie 36 nm off the M2 nodes, each is linked to two M2
nodes on a slant, and these links carry a quarter to a third of the current
along the rail. The rail then looks like 19 to 22 ohm/um. Where the nodes
line up, the links carry nothing along the rail, which has the resistance of
M1 and M2 in parallel, 27.9 ohm/um (70.4 and 46.2 ohm/um for the 18 nm rails
at sign-off's 1.268 and 0.832 ohm per square). No real rail of these two
wires can do better than that.

Release 2.0's VDD rail of row 598 lines up, and it alone of the buffer's
four rails. Figures from the current and voltage files, taken between x 33.5
and 35.5 um on each rail:

=======================================  =======  =======  =======  =======
rail under the buffer                    1.2 VDD  1.2 VSS  2.0 VDD  2.0 VSS
=======================================  =======  =======  =======  =======
cells' current east of the strap         45.8 uA  51.7 uA  49.0 uA  47.3 uA
carried in M1 and M2                     35.5 uA  35.3 uA  46.8 uA  36.6 uA
slanted V1 links                         18       20       0        18
rail resistance in the solver, ohm/um    21.5     19.1     27.9     21.6
drop at the strap                        1.05 mV  1.32 mV  1.18 mV  1.42 mV
drop at the buffer                       4.26 mV  4.69 mV  5.47 mV  4.76 mV
=======================================  =======  =======  =======  =======

The same buffer in the same layout gives 5.47 mV on its lined-up VDD rail
and 4.76 mV on its VSS rail, with about the same current. A sign-off run of
an earlier revision B layout, with other constraints, had it the other way
round at the same buffer: 0.79% (5.54 mV) on a VSS rail whose nodes lined
up over most of the stub (48.5 uA in its wires), and 4.30 mV on VDD with
slanted links. All four rails of both final lanes have slanted links (4.35
to 4.67 mV).

Release 2.0's 0.78% is therefore the true figure of this stub, and the
rails with slanted links understate theirs by about 1 mV. With its nodes lined up, release
1.2's VDD rail would give about 5.2 mV (0.74%) by the same arithmetic
(1.05 mV at the strap, then 45.8 uA over 3.24 um at 27.9 ohm/um).

For the 112G grade
------------------

The buffer's power follows the clock, so at 1.12 GHz it draws about 5% more,
and this node would then give about 5.8 mV (0.82%) on a lined-up rail, more
with other cells beside it. Between layouts the figure at this node has
moved from 4.3 to 5.5 mV by the solver's node phase alone, so the 112G
layout should be judged by the lined-up figure.

The lever inside the frozen footprint is placement. The 112G lane's tree
stage should put the history memory's clock buffer with its rails on the M5
pair at x 32.70 and 32.89 um, about 3.5 um further from the memory's clock
pins, and keep the other large cells off the east ends of the rows beside
the memory. That removes the stub's 3 to 4 mV, while the drop at the strap
(1.2 to 1.4 mV) stays. The next worst nodes of release 2.0, at 3.1 to 3.5 mV,
are not touched by it. The bank's clock buffer stands on the same kind of
stub at the west end of the top row, 2.6 um from the straps at x 11.10 and
11.29 um (2.9 mV in release 2.0). The tree step is shared with the standard
grade, whose layouts must stay as released, so the change must apply to the
112G lane only.

A strap pair in the 3.8 um gap, or rows that reach the pair at x 38.10 and
38.29 um, would feed the stubs from both ends, but both change the grid or
the rows beside the memory, which are part of the frozen footprint.

Not checked
-----------

The lever was neither laid out nor run, and its figures above are by hand
from the current files. The top was not looked at.
