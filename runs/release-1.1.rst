Release 1.1: sign-off of both revisions
=======================================

Release 1.1 fences the lane's stage-6 code registers into the south band,
adds spare-cell groups to both levels, takes the pins that the pin placer
chose at release 1.0 from a frozen view of that release (run record
top-frozen-pins), and holds the base configurations to release 1.0's pins, pin order and outline. The RTL, the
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

Clean-checkout make signoff
---------------------------

A clean checkout of ``01b0e80``, beside the lock, was built from an empty
``build/`` at the default eight threads by one ``make signoff`` run, with no
step re-run by hand. It took 80.5 minutes and ended with ``signoff: every step
passed``:

- ``SIGNOFF PASS lane: 30 passed``, ``SIGNOFF PASS txffe: 31 passed``,
  ``SIGNOFF PASS lane_final: 30 passed``, ``SIGNOFF PASS txffe_final: 31
  passed``, each with ``lock`` passed and ``record`` passed against the
  figures above;
- flat timing, func: base +44.7 ps setup at SS and +8.2 ps hold at FF, final
  +45.7 ps and +7.6 ps; shift met;
- ``dac-timing``: window at the top's pins 181.0 ps at SS and 85.5 ps at FF
  (limits 190 and 90), final 169.0 and 86.7;
- target checks: SLVT 5.5% and 1.9% (final 4.9% and 2.9%), lane utilization
  43.48% (final 47.01%), placed standard cells 22,643 a lane and 15,541 at the
  top, block 196,685 (final 24,965, 14,900 and 214,620), channels 10.03 um,
  port registers at most 10.4 ps off the mean (final 7.6 ps), nothing in the
  reserved M6 bands;
- band IR at most 0.48% at a band centre (final 0.50%);
- scan shift through all chains of both revisions, four-state runs of every
  reset, the FIFO proof, and the base-versus-final proof, which closed by
  k-induction at depth 2 (61 s of preparation, 615 s in the solvers), while
  the faulty final gave a counterexample and the copy with a dropped
  invariant stayed open.

Release bars
------------

``make release`` then ran ``signoff run --release`` on all four configurations
in the same checkout, in 29 minutes: SIGNOFF PASS at ``lane`` (30 passed),
``txffe`` (31), ``lane_final`` (30) and ``txffe_final`` (31), with ``lock``
passed in each and nothing open.

One recorded run was stopped and run again: a ``txffe_final`` run that a
waiting job started before the tops were rebuilt with the moved spare-flop
clocks read the old layout, and was killed before it wrote its figures.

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

==========================================  ==================  ==================
figure                                      release 1.0         release 1.1
==========================================  ==================  ==================
DAC window at the top, SS and FF (ps)       334.4 and 148.0     181.0 and 85.5
same, final revision                        353.6 and 159.0     169.0 and 86.7
DAC register-to-pin spread, SS and FF (ps)  245.2 and 103.9     81.4 and 34.4
spare cells, lane and top                   none                336 and 192
worst setup SS, lane and top                +35.1 and +91.8     +44.1 and +116.6
worst hold FF, lane and top                 +10.6 and +7.7      +10.0 and +9.2
final: setup SS, lane and top               +50.2 and +98.2     +50.0 and +110.2
final: hold FF, lane and top                +12.1 and +10.9     +8.6 and +5.4
block power at the workload                 252.9 mW            254.1 mW
same, final revision                        264.2 mW            263.0 mW
==========================================  ==================  ==================

The DAC figures come from ``make dac-timing`` and ``make dac-timing-final`` on
release 1.0's build and on this one; release 1.0's were measured after the
fact with the same script.

DAC timing by lane
------------------

The late delay from each code register's clock pin to its DAC pin, in ps,
minimum to maximum with the spread in parentheses, of the base revision, at
the lane alone and at the top's pins for each lane (``make dac-timing``, whose
table also gives the early delays):

=====  ======  ====  =========================  =========================
level  corner  lane  release 1.0                release 1.1
=====  ======  ====  =========================  =========================
lane   SS      all   158.6 to 438.5 (279.9)     156.3 to 234.3 (78.0)
lane   FF      all   72.4 to 191.5 (119.2)      71.9 to 106.4 (34.5)
top    SS      0     224.7 to 466.3 (241.6)     183.2 to 264.3 (81.1)
top    SS      1     224.7 to 466.4 (241.6)     186.3 to 264.1 (77.8)
top    SS      2     243.9 to 466.3 (222.4)     221.3 to 264.2 (42.9)
top    SS      3     221.2 to 466.3 (245.2)     199.2 to 264.1 (64.9)
top    SS      4     252.4 to 466.3 (214.0)     193.0 to 264.1 (71.2)
top    SS      5     255.8 to 466.3 (210.5)     210.6 to 264.3 (53.7)
top    SS      6     252.5 to 466.4 (213.8)     182.9 to 264.3 (81.4)
top    SS      7     248.2 to 466.4 (218.2)     183.0 to 264.1 (81.2)
top    SS      all   221.2 to 466.4 (245.2)     182.9 to 264.3 (81.4)
top    FF      0     102.6 to 205.0 (102.5)     85.4 to 119.7 (34.3)
top    FF      1     103.1 to 205.1 (101.9)     86.4 to 119.6 (33.2)
top    FF      2     110.7 to 205.0 (94.3)      102.3 to 119.7 (17.3)
top    FF      3     101.1 to 205.0 (103.9)     91.5 to 119.7 (28.2)
top    FF      4     115.5 to 205.1 (89.6)      89.0 to 119.6 (30.6)
top    FF      5     116.3 to 205.1 (88.8)      96.6 to 119.7 (23.1)
top    FF      6     115.2 to 205.1 (89.9)      85.4 to 119.7 (34.4)
top    FF      7     112.9 to 205.1 (92.1)      85.4 to 119.7 (34.3)
top    FF      all   101.1 to 205.1 (103.9)     85.4 to 119.7 (34.4)
=====  ======  ====  =========================  =========================

The same for the final revision (``make dac-timing-final``):

=====  ======  ====  =========================  =========================
level  corner  lane  release 1.0                release 1.1
=====  ======  ====  =========================  =========================
lane   SS      all   156.4 to 415.2 (258.8)     153.4 to 220.6 (67.2)
lane   FF      all   71.2 to 184.7 (113.5)      70.1 to 98.9 (28.8)
top    SS      0     183.1 to 443.0 (259.9)     180.0 to 250.0 (70.1)
top    SS      1     196.6 to 442.9 (246.3)     179.8 to 249.7 (69.9)
top    SS      2     215.9 to 442.8 (227.0)     180.3 to 250.1 (69.8)
top    SS      3     232.0 to 442.9 (210.9)     180.3 to 250.0 (69.7)
top    SS      4     183.5 to 442.9 (259.4)     183.5 to 249.8 (66.3)
top    SS      5     183.0 to 442.9 (259.9)     202.0 to 249.7 (47.7)
top    SS      6     183.2 to 442.9 (259.7)     180.0 to 249.7 (69.7)
top    SS      7     183.2 to 443.0 (259.8)     180.3 to 249.7 (69.3)
top    SS      all   183.0 to 443.0 (260.1)     179.8 to 250.1 (70.3)
top    FF      0     84.8 to 198.3 (113.5)      83.6 to 113.1 (29.5)
top    FF      1     90.1 to 198.2 (108.1)      83.5 to 112.9 (29.4)
top    FF      2     98.7 to 198.2 (99.5)       83.7 to 113.1 (29.4)
top    FF      3     106.2 to 198.2 (92.1)      83.7 to 113.0 (29.4)
top    FF      4     84.9 to 198.2 (113.3)      85.0 to 113.0 (27.9)
top    FF      5     84.7 to 198.2 (113.5)      92.8 to 113.0 (20.1)
top    FF      6     84.8 to 198.3 (113.4)      83.6 to 112.9 (29.3)
top    FF      7     84.8 to 198.3 (113.5)      83.7 to 112.9 (29.2)
top    FF      all   84.7 to 198.3 (113.6)      83.5 to 113.1 (29.5)
=====  ======  ====  =========================  =========================
