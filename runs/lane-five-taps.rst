Lane at five own taps: outline, trial of the final revision, first layouts
==========================================================================

The lane went from four own taps to five, with one eight-input tree for both
revisions. Before the outline was frozen, the base and a draft of the final
revision's patch were synthesized, placed and routed in the candidate outline
at eight threads.

Outline
-------

The flow's synthesis gave 18,791 cells and 3,361.0 um2 of footprints (349.0
um2 of memories). At 43.5% that needs 7,726.5 um2, and at 1:3.5 a width of
46.98 um, rounded up to 109 times 0.432 um: 47.088 x 164.16 um (608 rows),
7,730.0 um2. A first candidate sized from the Liberty area (3,349.0 um2) came
out 47.088 x 163.62 um and failed the utilization check at 43.62%, because
that check counts footprints, so the outline is sized from footprints as
before. At the old band period of 16.2 um this height would take ten bands,
so the period became 18.2 um: nine bands of 6.08 um every 18.24 um.

Trial
-----

===============================  ==================  ==================
figure                           base (5 taps)       final (draft)
===============================  ==================  ==================
synthesized cells / registers    18,791 / 4,410      20,869 / 4,533
utilization of the outline       43.48%              47.01%
placed area after placement      49.65%              53.52%
setup at SS, placement / CTS     +8.1 / +23.0 ps     +16.1 / +29.8 ps
setup at SS, routed              +29.7 ps            +50.9 ps
hold at FF, routed               +10.9 ps            +10.7 ps
placed cells, lane / block       22,401 / 194,152    24,549 / 211,157
top, setup SS / hold FF          +10.0 / +12.0 ps    +13.6 / +8.6 ps
===============================  ==================  ==================

Both fit the outline with margin at SS, so the outline was frozen. The routed
slack moves by about 15 ps between runs with small changes: in the 163.62 um
candidate the routed figures were +28.7 ps (base) and +35.5 ps (final).

First sign-off reads
--------------------

The base lane's first layout passed every layout, logic, deck and timing check
of its sign-off (setup +35.1 ps at SS, hold +10.6 ps at FF, IR 0.63% on VDD
against 1.0%, 31.0 mW). The top failed setup by 3.9 ps on one path, which the
flow had met by 10.0 ps::

  fail setup/func/SS: -0.003895 ns (at least 0), scan_in[31] to u_lane_7/scan_in[3]

The path is the scan wire from the top's west edge to lane 7, 450 um of
buffered wire that the lane's view times against the scan flop's setup in
func. The top's repair margin went from 10 to 30 ps, and the next layout met
it by 25.8 ps in the flow and 15.4 ps at sign-off.

The final lane's first layout failed the slew check at SS in both modes::

  fail slew/func/SS: 11 pins over; worst load_slew3613/A 0.4554 ns (at most 0.32)

A repair after global route had left an INVx1 driving 27 fF of the scan
enable's net. The flow times func with ``scan_en`` held at 0, so its net had
no slew there, and the flow counted no miss. The ECO stage now counts slew
misses with that case analysis lifted, and repairs them with it lifted
(eleven misses on this layout, none before).
