Top: lane timing views
======================

After the first top tree, 16 exchange paths between neighbouring lanes
failed setup by up to 73 ps at the slow corner, although the lane meets its
own 450 ps exchange budgets with 183 ps to spare.

Cause
-----

The lane's Liberty view, as written by the router, holds two ``rising_edge``
arcs from ``clk_tx`` to every output. The first matches the lane's own
timing; the second is about 380 ps later, and no path in the lane stands
behind it, with or without case analysis. The top takes the later arc:

::

   u_lane_1/clk_tx (txffe_lane)                197.79
   u_lane_1/east_sym_out[37] (txffe_lane)  855.03  1052.81
   slack (VIOLATED)                                -71.60

Fix
---

OpenROAD writes the views from the routed DEF and the extracted SPEF, one
corner a session, from the SDC without drivers. Its view has one arc a
pin (415 ps at the first table entry, slow corner) and the clock tree
latency of the lane (177 to 227 ps at slow).

Result
------

===================  ===================  ===============
top at global route  router's view        OpenROAD's view
===================  ===================  ===============
setup, slow          -73.0 ps (TNS -481)  +93.5 ps
hold, fast           +10.2 ps             +10.4 ps
===================  ===================  ===============

The top's tree now reaches the lane pins at 156 to 165 ps (slow); with the
lanes' own insertion the lane registers sit at about 362 ps against 375 ps
for the strip's registers, and within 2 ps of that at the fast corner.
