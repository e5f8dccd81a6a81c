Top sign-off: six whole runs
============================

Six whole sign-off runs of the top, each on a fresh layout, decided the
changes below. Runs 2 to 5 were stopped once the failure that the next layout
answered had shown; runs 1 and 6 ran to the end. The lane's own whole run
passed between runs 1 and 2.

.. list-table::
   :header-rows: 1

   * - run
     - failed
     - change that followed
   * - 1
     - sdc (ports with no budget), equiv and rtl (scan not listed), electrical
       (three port buffers removed by repair), slack (-1.366 ns, ``rst_tx_n``
       to ``cfg_ready``), crossings (no entries), levels (lane not yet passed)
     - budgets, drivers and loads for every port; scan insertion listed; every
       port buffer held; FIFO blocking registered instead of gated by the
       asynchronous reset; crossing entries written
   * - 2
     - lock (an unlocked file set ``against``), slack (-137 ps from
       ``scan_in[28]`` into lane 7 with 500 ps outside), crossings (the reset
       synchronizer's assertion reached clock-gate enables)
     - shift budget of the back channel from the mean arrival; scan ports get
       200 ps in func; the top's ``clk_tx`` logic resets from a register
   * - 3
     - crossings (two port resets combined ahead of one synchronizer reach
       the FIFO pointers and the deframer)
     - each port reset synchronized on its own in every half
   * - 4
     - crossings (the deframer's holding register), static drop 2.80% on VSS
     - the deframer on its own reset; rows two rows off the die edge
   * - 5
     - crossings (a chain ended on a synchronizer's first stage; the FIFO
       pointers, reset from two synchronized resets combined after them)
     - chain ends fixed
   * - 6
     - crossings (the FIFO pointers, as in run 5)
     - left open in ``signoff/pending``

The drop in run 4 sat entirely on the rail that the die edge cut to half its
width, under the DAC port buffers::

  fail drop/VSS: 2.8043 % (at most 2), 19.6 mV at output3170 (75.681, 0)

Nodes one row higher read 1.0 mV. With the rows two rows short of the edge,
runs 5 and 6 read 0.63%.

The remaining crossing item, from run 6::

  fail reset/rst_tx_n: rst_tx_n to u_bc_fifo.u_core.rd_count[0]: stage 1 of 2
  (u_bc_fifo.u_core.rd_count[0]) must feed one flip-flop of its own clock and nothing else

A trial on a placed copy with the combined reset registered once more gave the
same failure on that register, while ``tx_reset_stage``, fed straight from one
synchronizer, passes. The gate that combines two synchronized resets is what
the check does not follow.

=================  ==========  ==========  ==========
figure             run 2       run 4       run 6
=================  ==========  ==========  ==========
setup, SS          -137 ps     met         +56.9 ps
hold, FF           met         met         +9.6 ps
static drop        not run     2.80%       0.63%
checks failed      3           2           1
=================  ==========  ==========  ==========
