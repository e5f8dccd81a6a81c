Lane: pins beside the strap vias
================================

The first detailed route of the lane left 12 violations, all on M5 at the
north edge: shorts and end-of-line spacing between pins (``reg_data[25]``,
``reg_data[26]``, ``test_mode``, ``scan_en``, ``host_sym[56]``, ``host_sym[76]``)
and VDD.

Cause
-----

The M5 strap pairs meet the M1 and M2 rails at the north edge with via
stacks whose M5 enclosure is wider than the strap and reaches 23 nm past the
outline. The pin placer had put vertical pins on the tracks next to the
straps, inside that enclosure.

::

   violation type: Short
     srcs: net:reg_data[26] net:VDD
     bbox = (11.2320, 153.0060) - (11.2320, 153.0900) on Layer M5

Fix
---

Pins on the north edge keep 0.15 um clear of every strap pair
(``strap_exclusions``). The strap pattern is set once in ``setup.tcl`` and
read by both the floorplan and the grid.

Result
------

=====================  ======  =====
lane                   before  after
=====================  ======  =====
router violations      12      0
global route overflow  0       0
setup at route, slow   20.8    26.9
=====================  ======  =====
