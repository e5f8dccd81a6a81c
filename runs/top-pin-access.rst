Top: access to the lane pins
============================

The first detailed route of the top ended with 14,662 violations after four
rounds, every one of them at the north and south edges of the lanes, on M5
and M6 (shorts with the lane, end-of-line keep-out, cut spacing).

Cause
-----

The lane's abstract blocks M1 to M6 over its whole extent, and that extent
ran 23 nm past the outline at the north and south edges, where the via
stacks of the edge rails stick out. A wire coming to a pin on the edge had
to cross the obstruction first, and the router tried vias down onto the
84 nm pins instead, which reach into M6 of the lane.

::

   violation type: Short
     srcs: net:net1006 inst:u_lane_0
     bbox = (5.0400, 3.0240) - (5.0640, 3.1150) on Layer M5

Fix
---

The lane's rows stop one row (0.27 um) short of the north and south edges,
so that the rails and their vias stay inside the outline and the view's
obstructions end exactly at the edge. The memories sit against the top row,
and the floorplan check holds them there.

A second try put the lanes flush with the top's south edge, to join the DAC
pins to the ports without wire. Global routing then could not close
(overflow 66,346, up to 2,646% near the DAC ports), because every DAC net
ended inside the lanes' obstruction. The lanes stay 3 um above the edge.

Result
------

========================  ===========  ===========  ============
top                       first route  lanes flush  rows inset
========================  ===========  ===========  ============
global route overflow     0            66,346       0
router violations         14,662       not routed   0
setup at global route     93.5 ps                   84.6 ps
========================  ===========  ===========  ============

Nothing of the lane is drawn in the reserved M6 bands (``make lane-bands``).
The check was seen to fail on the same layout with the bands moved 3 um down,
over the M6 straps.
