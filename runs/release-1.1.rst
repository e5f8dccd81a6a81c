Release 1.1: sign-off of both revisions
=======================================

Release 1.1 fences the lane's stage-6 code registers into the south band,
adds spare-cell groups to both levels, takes the pins that the pin placer
chose at release 1.0 from a frozen view of that release, and holds the base
configurations to release 1.0's pins, pin order and outline. The RTL, the
benches, the outline and the pins are those of release 1.0.

Recorded run
------------

The layouts were built by make at eight threads, and the four configurations
were run with ``--record`` in a checkout beside the lock, so that ``lock`` was
compared in each. The lanes were recorded on the checkout of ``7e96966`` and
the tops on ``574b663``, which changed only the top's spare-flop clocks, the
floorplan check and the DAC timing script; the lane's layout is the same in
both. The figures went into ``runs/signoff.csv`` (commit ``01b0e80``).

=============  ==============  =========  ========  ==========  ========
configuration  verdict         setup SS   hold FF   static IR   power
=============  ==============  =========  ========  ==========  ========
lane           SIGNOFF PASS    +44.1 ps   +10.0 ps  0.67%       31.2 mW
txffe          SIGNOFF PASS    +116.6 ps  +9.2 ps   0.75%       254.1 mW
lane_final     SIGNOFF PASS    +50.0 ps   +8.6 ps   0.67%       32.3 mW
txffe_final    SIGNOFF PASS    +110.2 ps  +5.4 ps   0.75%       263.0 mW
=============  ==============  =========  ========  ==========  ========

The tops' power includes their eight lanes. The final top's hold figure is
its worst over both modes; in func it is +6.5 ps.

Where the margin sits
---------------------

With the code registers in the band, the lane's worst setup path is no longer
in a slice's stage 5 but runs from the ``rst_n`` port into the coefficient
logic, with 44.1 ps at SS in the base (``u_coef.u_snapshot_gate``, the
snapshot clock gate's enable) and 50.0 ps in the final (a shadow register).
The stage-5 to stage-6 paths, which now carry the long wire, keep more than
500 ps. The worst hold paths are a slice's stage 4 to stage 5 at FF (+10.0 ps
base, +8.6 ps final).

At the top the worst setup path at SS is the scan input of a lane's chain
(``scan_in[23]`` into ``u_lane_5``, +116.6 ps) in the base and the report
demultiplexer (+110.2 ps) in the final. The worst hold path at FF in both is
the ``clk_bc`` chain's scan input into the deframer's CRC register (+9.2 ps
and +6.5 ps in func). Excerpts of each report, with these paths, are in
``runs/excerpts/``.

Before and after
----------------

=====================================  =================  =================
figure                                 release 1.0        release 1.1
=====================================  =================  =================
DAC window at the top, SS and FF       334.4 and 148.0    181.0 and 85.5
  (from the clock pin; final revision)   (353.6, 159.0)     (169.0, 86.7)
DAC register-to-pin spread at the top  245.2 and 103.9    81.4 and 34.4
  (SS and FF, ps)
spare cells                            none               336 a lane, 192
                                                          at the top
worst setup SS, lane and top           +35.1, +91.8 ps    +44.1, +116.6 ps
worst hold FF, lane and top            +10.6, +7.7 ps     +10.0, +9.2 ps
final: setup SS, lane and top          +50.2, +98.2 ps    +50.0, +110.2 ps
final: hold FF, lane and top           +12.1, +10.9 ps    +8.6, +5.4 ps
block power at the workload            252.9 mW           254.1 mW
  (final revision)                       (264.2 mW)         (263.0 mW)
=====================================  =================  =================

The DAC figures come from ``make dac-timing`` and ``make dac-timing-final`` on
release 1.0's build and on this one; release 1.0's were measured after the
fact with the same script.
