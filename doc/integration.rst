Integration notes
=================

``make handoff`` writes each level's views to ``build/handoff/LEVEL/``: GDS,
LEF, Liberty for the slow, typical and fast corners, the routed netlist, SPEF
for each corner and the SDC of each mode. The lane's Liberty views are
written one corner a session, from an SDC without input drivers, so that the
fast view carries the fast clock-to-output delays.

Clocks and resets
-----------------

``clk_tx`` enters the top at the centre of its north edge, ``clk_bc``,
``clk_cfg`` and the three resets on its west edge. The three clocks are
asynchronous to each other, and ``clk_bc``, which is forwarded with the back
channel, may stop. At power-up all three resets must be asserted together,
with all clocks running, for at least 8 cycles of ``clk_tx``, 4 of ``clk_bc``
and 4 of ``clk_cfg``. A reset shorter than that, for example a pulse on
``rst_bc_n`` while ``clk_bc`` is stopped, is not supported.

The back-channel budget counts from the ``clk_bc`` edge at its pin in func,
and every other port budget from the mean clock arrival at the registers.
In ``shift`` every clock runs at 100 MHz with ``scan_en`` high.

Floor and layers
----------------

The analog row abuts the top's south edge, where the DAC codes leave below
their lanes in code order. The lane row carries horizontal bands of M6 that
are left free for the switch core's buses: nine bands of 5.67 um in every
17.01 um of lane height, continued through the channels. Nothing of either
level is drawn in them. The top uses M1 to M7 and feeds the lanes from M7
straps joined to their M6 supply pins. The static drop is shared as 1.0% for
the lane and 2.0% for the top.

Scan
----

Each lane has four chains and the top one chain for each clock domain. Bits
``4k+3:4k`` of ``scan_in`` and ``scan_out`` are lane ``k``'s chains, bit 32
the top's ``clk_tx`` chain, bit 33 its ``clk_bc`` chain and bit 34 its
``clk_cfg`` chain. Chains use ASAP7's scan flip-flop, which has only an
inverted output, and the scan simulation reports each chain's length and
parity.
