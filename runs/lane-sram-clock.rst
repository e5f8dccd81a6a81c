Lane: memory clocks on the register tree
=========================================

The memories' clock pins are taken off the clock net before the tree is
built and hung on the register tree afterwards, so that the tree builder
makes no separate macro tree. The first trial hung all three pins straight
on the nearest leaf net, and the nearest leaf with registers was behind the
LMS payload clock gate.

Cause
-----

Two faults showed in the hold report after the tree. The memories were on a
gated clock, which is a functional fault, and each clock pin loads 25 fF, so
the leaf net carried 107 fF and its slew reached 159 ps. The registers on
that leaf moved 40 to 60 ps late, and the port registers behind it
(``u_lms.report_stamp``, ``u_bank.set_valid``) failed hold by up to 114 ps.

::

   clkbuf_leaf_12_clk_tx/Y  107.04 fF  158.87 ps  73.94  260.18
   u_bank.set_valid[11]$_SDFFE_PP0P_/CLK           273.58
   slack (VIOLATED)                               -114.51

Fix
---

Only leaves that reach the clock port through buffers alone are taken. Each
memory gets a BUFx12f of its own, fed from the net above the nearest such
leaf buffer, so that the buffer stands in for a leaf and the memory is
clocked with the registers.

Result
------

============================  ===============  ==================
after the tree (slow corner)  on a gated leaf  own leaf buffer
============================  ===============  ==================
worst hold, before repair     -114.5 ps        -68.1 ps
largest clock slew            159 ps           57 ps (rclk)
port registers off the mean   26.6 ps          17.7 ps
============================  ===============  ==================

The remaining hold misses before repair are the input ports, whose budgets
have a minimum delay of zero. Hold repair covers them.
