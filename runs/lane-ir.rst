Lane: static IR drop at the memories
====================================

The whole sign-off of the routed lane failed the static IR drop on both
rails, with the lane drawing 28.7 mW at the workload against the 25 mW that
the grid was sized for.

::

   FAIL  ir           0 of 2 items passed, 218 s
           fail drop/VDD: 1.4054 % (at most 1), 9.84 mV at u_bank.u_bank.u_macro (3.04, 147.024)
           fail drop/VSS: 1.3404 % (at most 1), 9.38 mV at u_bank.u_bank.u_macro (3.04, 147.024)
           note: static, with ideal supplies: VDD over its 54 pin shapes on M6; VSS over its 54 pin shapes on M6

Cause
-----

The drop was local to the memories. The mean drop was 1.0 mV and the worst
standard cell 3.4 mV, while the bank dropped 9.8 mV and the history memory
7.3 mV. Sign-off's power gives the bank 2.99 mW and the history 5.85 mW
(Liberty and the configured macro power), against 0.5 and 3 mW in the grid's
sizing.

A memory's supply pins are horizontal M4 bars 0.096 um wide, 14 a net on the
bank and 44 on the history, and the solver feeds the macro from the middle
of each bar. The memories had no straps of their own. Only the lane's M5
straps (0.12 um at a 5.4 um pitch) crossed them, two a net, so each bar was
met by two vias of two cuts near its ends, 2.5 and 2.9 um from its middle
(about 13 ohm of M4 each way). The bank's 14 VDD bars met the grid through
28 vias. Its lower half lies under the reserved band from 141.75 to
147.42 um, and the nearest M6 pairs are at 150.57 and 139.23 um, so the two
M5 straps carried the current 11.3 um across the band, at 3.9 ohm/um each.

The current files show the crowding. The two VDD vias from M6 at 150.57 um
carried 1.99 and 1.91 mA. The bar next to that strap took 0.44 mA from the
west strap alone, about 8.4 mV across its via and half-bar, while the bars
under the band took about 0.07 mA each from that strap, after some 7 mV
along it. The history memory was fed the same way through 88 vias a net.

Fix
---

Each memory now has a grid of its own in the lane's power-grid script: M5
strap pairs of the lane's width and spacing at a 0.9 um pitch, centred on
the macro, joined to every M4 bar below and to the M6 straps that cross it.
That gives 7 pairs on the bank and 9 on the history. Every bar is met by a
via within 0.45 um of its middle, and the band is bridged by 7 or 9 straps a
net. The pitch leaves two thirds of the M5 tracks over the memories free,
where the router had put 12 wires, and keeps the bank's east pair 0.2 um
clear of its pins. The grid has no halo, so the lane's straps stop at the
macro's edge. With the former 2 um halo they were cut short of the rail
beside the bank, which lost its vias (PDN-0257).

M6 is unchanged, so the lane's supply pins and the reserved bands are as
before, and the bands are still 5.67 um tall and bridged by M5.

Result
------

::

   PASS  ir           2 of 2 items passed, 166 s
           note: static, with ideal supplies: VDD over its 54 pin shapes on M6; VSS over its 54 pin shapes on M6
   figures: power_mw=28.664

with these items in its report:

::

   drop/VDD: 0.51 % (at most 1), 3.57 mV at u_bank.u_bank.u_macro (3.04, 147.024)
   drop/VSS: 0.48343 % (at most 1), 3.38 mV at u_bank.u_bank.u_macro (3.04, 147.024)

=================================  ====================  ====================
lane, final                        before                after
=================================  ====================  ====================
IR drop, VDD (sign-off)            1.41% (9.84 mV)       0.51% (3.57 mV)
IR drop, VSS (sign-off)            1.34% (9.38 mV)       0.48% (3.38 mV)
history memory, VDD / VSS          7.28 / 7.31 mV        2.02 / 2.03 mV
worst standard cell, VDD / VSS     3.42 / 3.16 mV        3.43 / 3.18 mV
bank: M5 straps, VIA45 (VDD)       2, 28                 7, 98
bank: vias from M6 at 150.57 um    2                     7
lane power (sign-off)              28.667 mW             28.664 mW
setup, SS (sign-off)               +45.2 ps              +53.3 ps
hold, worst corner (sign-off)      +9.3 ps               +8.8 ps
setup slow / hold fast (flow)      42.2 / 9.3 ps         47.8 / 9.5 ps
router violations, overflow        0, 0                  0, 0
signal wire length                 127,420 um            127,380 um
=================================  ====================  ====================

The lane was built again from the grid on. Sign-off passes placement, grid,
macros, LVS, electrical, slack, routing, DRC and clocks on the new layout,
and the reserved M6 bands hold nothing of the lane. The DRC deck runs on 36
of the 80 windows. Of four draws, two covered the bank and none the history
memory, which holds no standard cells, so the history's new straps were
checked by the router's rule check alone, which covers the whole die and
found nothing. The unjudged stock markers rose from 12,379 to 12,816, mostly
via-to-M5 and via-to-M6 markers on the new strap vias, of the same kind that
the lane's own straps already had. The bank is still the worst node, but
within 0.15 mV of the worst standard cells, which lie at the band edges. The
top and the lane's views were not run again, and the flow's port buffering
has changed since this layout was built.
