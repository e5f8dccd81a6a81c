Lane and top: port buffers and the final layouts
================================================

The first sign-off of the routed lane (slack, electrical, clocks) passed
slack and clocks and failed ``electrical/port_buffers``: 195 ports met logic
with no buffer between (``east_sym_in[0]`` and others).

Cause and fix
-------------

The flow put no cell on the ports, and only the ports that hold repair
happened to buffer passed. Placement now buffers every input and output
(BUFx2) before repair. ``buffer_ports`` leaves out inputs under case
analysis, and ``test_mode`` switches in shift, so any input still meeting
logic gets its own buffer, held with ``set_dont_touch``: the first run
without it lost the ``test_mode`` buffer to setup repair, and sign-off
failed on that one port.

The ECO stage repairs on extracted wires whenever a corner misses setup or
has under 5 ps of hold slack, and routes only the nets that changed. On the
lane before the central trunk it added 258 hold buffers and rerouted 698
nets with no violation, and the fast corner's hold went from 4.5 to 13.4 ps.
With the trunk the route left 9.3 ps, and the stage had nothing to do.

Results
-------

Flow figures are from the flow's own timing, all three corners loaded.

=====  ==========  ===========  ===========  ==========  ========  ===  =========
level  stage       setup slow   hold fast    hold slow   overflow  DRC  cells
=====  ==========  ===========  ===========  ==========  ========  ===  =========
lane   place       43.6         (ideal)                                 18,048
lane   cts         16.3         10.0         20.8
lane   grt         38.1         10.5         17.0        0
lane   route                                                       0
lane   eco, final  42.2         9.3          14.3                  0    18,948
top    place       -95.8        (ideal)                                 13,213
top    cts         64.3         10.1         35.9
top    grt         108.1        11.2         39.0        0
top    route                                                       0
top    eco, final  95.8         11.9         39.4                  0    14,777
=====  ==========  ===========  ===========  ==========  ========  ===  =========

Slacks are in ps. The top's placement is timed with ideal clocks against
lane views that carry the lanes' own insertion delay, which is the likely
reason for its miss (TNS -172 ps); from the tree on no stage of either level had negative slack, so
every other TNS is 0. The lane's area is 3,550 um2 (52% of the rows, memories
included, 2.7% SLVT); the top's cells take 2,229 um2 beside the lanes (3.7%
SLVT). Cells exclude taps and fill.

Sign-off of the final lane, one corner a session (``--only slack,electrical,clocks``):

======  ========  ========  ==========  ==========  ==================
corner  setup ns  hold ns   clock ns    port skew   clock slew (TT)
======  ========  ========  ==========  ==========  ==================
SS      +0.0452   +0.0151   0.226       0.0102 ns   31.9 ps
TT      +0.1571   +0.0145   0.159
FF      +0.2162   +0.0093   0.123
======  ========  ========  ==========  ==========  ==================

All 36 slack, 13 electrical and 10 clocks items pass, and clock skew is 17 ps.
The final top, timed on the lanes' views with the same three checks, passes
with setup +0.137 ns (SS), hold +0.011 ns (FF), 10 ps of clock skew, 5.6 ps of
port skew and 30.7 ps of clock slew. For the lane, the flow's last setup and
hold figures were within 3 ps and 0.1 ps of sign-off's. Sign-off's placement,
macros, grid, routing, DRC and LVS pass on the final lane; on the top they
passed on the layout before the trunk (the lane traced as a block) and were
not run again.
