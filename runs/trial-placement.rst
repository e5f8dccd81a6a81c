Trial placement of both levels
==============================

The first full synthesis of the lane (OWN_TAPS 4) and of the top, each taken
through floorplan, scan swap and stitch, and placement with repair at the
slow corner with 5% OCV and 28 ps of uncertainty.

=====  ===============  ===========  ===========  ===========  =========
level  cells (synth)    registers    setup WNS    setup TNS    hold
=====  ===============  ===========  ===========  ===========  =========
lane   16,055           3,856        +70.2 ps     0            -7.4 ps
top    7,340            2,018        -9.1 ps      -9.1 ps      -0.3 ps
=====  ===============  ===========  ===========  ===========  =========

Hold is with ideal clocks and was left to the clock-tree stage.

Lane
----

The worst paths were inside the lane's control and arithmetic, with no
RTL change needed::

  u_bank.load_apply[5] -> u_coef.g_shadow[5].value[*]          +70.2 ps
  g_slice[13].stage4_other[1] -> g_slice[13].sum[8]             +70.3 ps
  g_slice[11|42] stage 4 -> sum[8]                              +73.6 ps

After a trial clock tree the tightest path was ``rst_n`` to the replica
clock-gate enables, at +9.1 ps.

Top
---

The only failing path ran from the reset port through the transmit reset
synchronizer into every synchronous reset of the ``clk_tx`` domain::

  rst_tx_n -> u_tx_reset -> u_prbs_7.state[65]                  -9.1 ps

The synchronizer's test-mode bypass, ``test_mode ? rst_in_n : stage2``, was
built as an OA222 with a consensus term, so case analysis on ``test_mode``
could not cut the port's path in func mode. Written as an and-or
(``(test_mode & rst_in_n) | (~test_mode & stage2)``), the bypass is cut, and
the worst top path became ``u_tx_reset.stage2 -> u_prbs_7.state[65]`` at
+71.4 ps.

A later version of the FIFO reset gated ``cfg_ready`` combinationally with
the asynchronously asserted reset, and the top's first whole sign-off failed
setup at -1.366 ns on ``rst_tx_n`` to ``cfg_ready``. Blocking is now
registered (see the specification, section FIFO resets), which removes the
path.
