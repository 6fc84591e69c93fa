.. ----------------------------------------------------------------------------
.. layout-n1.rst
.. Revision 4 layout runs N1 to N8 and sign-off run SO11
.. ----------------------------------------------------------------------------

==================================
Runs N1 to N8: revision 4 layout
==================================

Revision 4 was laid out afresh from its own netlist (68,564 cells after
synthesis, 9,666 fewer than revision 3's RTL, since the list entries lost
their reload multiplexers) on revision 3's outline. Each run below went from
the stage named to the final report, with the flow's own timing (WC for
setup, BC for hold, 5% derate, revision 2's limits). The runs are listed in
the order they were made. A star marks a commit with the change of the run
not yet committed.

====  ==========  ==============  =======  ========  ========  ==============================================
Run   Commit      Stage           Setup    Hold      Area      Change and outcome
====  ==========  ==============  =======  ========  ========  ==============================================
N1    d2b9667*    clock tree      -70.0    -         14,323    Register file gates off the tree, ICGx2: 107 ps
                                                               and 161 ps of slew at the queue's read clock
N2    d2b9667*    clock tree      -117.9   -         14,530    ICGx5, 40 ps advance, nearest buffer in a
                                                               window: port clocks 120 ps late
N3    d2b9667*    final           -11.6    +1.2      14,505    Nearest buffer within 60 um: lane inputs miss
N4    d2b9667*    clock tree      -96.6    -         -         List entry gates off the tree: entry flops up to
                                                               159 ps late, given up
N5    92b4e89     final           -1.4     +1.2      14,504    Closure takes out hold buffers on lane inputs
SO11  92b4e89     sign-off (N5)   -0.3     -0.6      14,504    Pins moved, two bank gate clocks at 138 ps
N6    92b4e89*    final           -38.5    -3.7      14,442    Pins from revision 3's DEF: queue clock late
N7    92b4e89*    final           -0.4     -0.4      14,435    Five tap buffers tried for each port gate
N8    59bb4b0     final           +0.1     +1.7      14,436    Closure adds delay cells and faster registers
====  ==========  ==============  =======  ========  ========  ==============================================

Area is the standard-cell area in um2. Revision 3's was 14,523.7 um2 (run
SO10), which is revision 4's limit.

1. Clock tree
=============

The first layouts kept every new gate on the tree as a sink. The tree builder
balanced the whole die to the deepest branch, a lane gate, its tree, a list
entry gate and the entry's own buffers, so the ungated flops came at 421 ps
against revision 1's 355 to 380 ps. The macro gates then came a gate and a
buffer after the flops that they should match.

The register file gates are taken off the tree before it is built and hung
on its ungated part afterwards, as revision 1 does with the banks. The queue's
read path to the splitter is the block's longest, and revision 1's tree
happened to clock the queue about 50 ps ahead of the mean, so the gates aim
at 40 ps ahead (N2 onwards). A gate of twice the drive took 107 ps into its
25 fF pin with 161 ps of slew (N1), so the macro gates are ICGx5 LVT. The
nearest buffer of the right arrival was often 100 um or more away, and its
wire made the pin 60 to 120 ps late (N2, N6). The gate now tries the five
buffers within 120 um whose arrival comes nearest, each timed, and keeps the
best (N7): the pins come 8 to 18 ps after the aim.

Taking the list entry gates off the tree as well gave a shallower tree (366
ps) but left each gate driving its 34 flops across the lane's list queue with
no buffer, up to 159 ps late (N4). The entry gates stay on the tree, and the
insertion delay of revision 4 is longer than revision 1's for that reason.

2. Pins
=======

Sign-off run SO11 of N5 failed ``frozen`` on 1,269 pins and 1,052 changes of
pin order: the pin placer spreads each interface over its edge region by the
netlist's connections, and revision 4's netlist differs. Revision 4 now reads
every signal pin's layer, size and place from revision 3's final DEF (N6
onwards), and ``frozen`` passes on N8 (4 of 4 items).

3. Lane inputs
==============

The lane input paths carry hold buffers sized on the placement's estimate
and are the block's narrowest window, as in revision 1. After routing, some
held 25 to 31 ps of hold at FF while setup missed by up to 11.6 ps at SS
(N3). The closure stage, on the routed layout, takes out hold buffers on
input paths that miss setup while each register keeps 12 ps of hold at FF,
puts a BUFx2 in front of registers short of hold where setup has 30 ps of
room, and, where an input path still misses, gives its register and the gate
in front of it a faster threshold voltage while hold keeps its margin. Only
the touched cells move and only their nets are routed again. In N8 it took
out one hold buffer, added 12 delay cells and made 15 threshold swaps, and
routed 34 nets again with no router violation.

==================================  ========  ========
Figure of the flow's final report   N3        N8
==================================  ========  ========
Setup WNS at WC                     -11.6     +0.1
Hold WNS at BC                      +1.2      +1.7
Standard-cell area, um2             14,505.4  14,436.4
SLVT share of cells                 22.3 %    21.5 %
Clock pins over 120 ps              2         0
==================================  ========  ========

4. Sign-off run SO11
====================

SO11 is the sign-off command's whole run on N5, with revision 3's layout of
release 1.2 as the frozen start. Its power, 226.9 mW, is the first reading of
revision 4's saving, and its other failures led to N6 to N8. It passed every
function, equivalence, crossing, grid, routing, DRC and LVS check. It failed
``frozen`` (section 2), ``electrical`` on the two bank gate clock pins of lane
2 (138 ps at SS), and ``slack`` by 0.33 ps of setup at SS on
``lane_rd_offset[23]`` and 0.58 ps of hold at FF on ``lane_list_ready[6]``.
