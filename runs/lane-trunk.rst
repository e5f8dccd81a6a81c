Lane: central clock trunk
=========================

The tree builder put the root buffer of the lane's tree at (6.7, 74.0) um,
west of the centre line, so the clock ran 79 um down and 15 um across from
the pin at the centre of the north edge before the first buffer.

Fix
---

After the tree is built, the root buffer moves onto the lane's vertical
centre line at the height the builder chose (21.8 um), and the memories'
buffers are added and legalised with it. The clock now runs as a trunk
straight down the centre line from the pin to mid-lane, and the balanced
tree spreads from there. The top's root already sat on its centre line
(215.0 um of 434.2), with its two branches along the strip.

Result
------

==============================  ===============  ==============
lane, final                     builder's root   central trunk
==============================  ===============  ==============
setup, slow                     25.3 ps          42.2 ps
hold, fast (after the ECO)      13.4 ps          9.3 ps
port registers off the mean     7.1 / 5.7 / 6.2  9.1 / 7.9 / 8.4
(slow / fast / typical)
clock slew, worst corner        56.9 ps          56.9 ps
router violations               0                0
==============================  ===============  ==============

The worst path is still ``rst_n`` into ``u_regs.write_bank`` (42.2 ps), with
the slice compression paths (stage 4 to 5, 43 ps) next; the gain was not
traced to one cause and may partly be the repair's own spread. The port
registers stay well inside the specification's 30 ps.
