.. ----------------------------------------------------------------------------
.. place-p1.rst
.. Run P1, first placement of the full design
.. ----------------------------------------------------------------------------

==========================
Run P1: first placement
==========================

The netlist of run S1 was placed on the designed floorplan (flow commit
335ab61, ``make place``): two rows of 16 banks with a channel in each lane,
the fill pipeline and tag RAMs in the north band and the lane port registers
in the south band, scan flops swapped in after the floorplan and 16 chains
stitched after global placement.

1. Result
=========

The figures below are read from ``build/flow/reports/place_summary.rpt``.

================================  ==============
Figure                            Value
================================  ==============
Placed cells                      97,889
Utilization (cells and macros)    63.2 %
Setup WNS, all paths              -522 ps
Setup WNS, no path from scan_en   -273 ps
Endpoints below -35 ps            102
================================  ==============

2. Diagnosis
============

Two causes were found in the paths. The layout constraints timed ``scan_en``
at the core period, and no buffer tree across the die meets 709 ps to 18,960
scan-enable pins. That took every flop below zero and made the repair give up
on the real paths.

The functional paths over budget were in the RTL: the head advance of each
lane into ``lane_visible_lines`` (14 to 16 gates and a wire to the south edge,
-273 ps), the shrink side of the same cone (-183 ps), the outstanding-bit
lookup into the tags-in-use count (-146 ps), the descriptor RAM into the list
push (-131 ps), the free-line compare across the die (-72 ps) and the read
address adder into the upper bank row (-68 ps).

3. Fix and effect
=================

``scan_en`` is now timed over three core cycles in the layout constraints
(commit 75881cc, counted in capturing-clock cycles since b473d45), as the
shift mode that signs it off allows, and the flow changed its floorplan,
clock tree and repair (commit dd473ed). The next placement was still made on
the netlist of S1, so its gain below comes from those two changes alone. The
RTL answered the paths as well (commits f31850a and 1fd853c, the visible-line
count kept apart from the port register and the clamp and list values
prepared a cycle ahead), but that RTL reached the layout only after R1.

=========================  ========  ========
Figure                     P1        next
=========================  ========  ========
Setup WNS, functional      -273 ps   +8.5 ps
Setup TNS                  large     0
Placed cells               97,889    96,362
=========================  ========  ========
