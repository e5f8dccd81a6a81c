Frozen pins: the top's pin placer
=================================

The first sign-off of the top with the south-band fence (run table, row
r11-pins) failed ``frozen`` against release 1.0's view::

  FAIL  frozen       1 of 3 items passed
        fail pins: 809 changes: bc_data[0] (was M4 0.0 174.816 0.084 174.84,
        is M4 0.0 175.008 0.084 175.032), ...
        fail pin_order: 715 changes: bc_data[0] (was left edge after cfg_data[20],
        is left edge after bc_data[4]), ...

Cause
-----

The pins that the scripts place by rule (the clock, the DAC codes, the
exchange buses) did not move. The west-edge ports and the host symbols were
placed by the pin placer within their regions, and the pin placer follows the
netlist. The lane's new views changed the top's synthesis slightly, and the
placer then chose other tracks for 809 pins within the same regions. The lane
passed, but its north-edge ports are placed the same way.

Fix
---

At both levels the ports that the pin placer placed at release 1.0 now take
their pins, shape for shape, from the die-and-pins view of that release
(``signoff/frozen/``), and the floorplan script fails if such a pin lies
outside the region that the placer was given. The next top sign-off gave
``frozen`` 3 of 3 with 0 changes in pins, pin order and outline, as did every
later run.

The start view itself needed one cell: the sign-off command writes the start
as a netlist, and refused a view with no component (``start.v holds no cell
in txffe_lane``). The view keeps the first fixed tap cell of the release for
that reason, and a copy with one pin moved by one track fails the check.
