.. ----------------------------------------------------------------------------
.. closure-c1.rst
.. Runs C1 to C10, clock tree and lane port closure
.. ----------------------------------------------------------------------------

===============================================
Runs C1 to C10: clock tree and lane port timing
===============================================

These runs took the layout of run SO3, whose lane inputs missed setup at SS
by 4.8 ps in sign-off, to a layout that meets setup and hold with room. Each
run went from the clock tree stage to the final report with the flow at 8
threads; C1 and C4 also placed again. The slack figures are the layout's own
final report, which from C1 on reads the extracted parasitics for each
corner. Runs marked with a sign-off figure were also given to the sign-off
command with ``--only slack,electrical,clocks``.

1. Cause
========

The port budgets count from the register closest to the mean clock arrival,
a flop behind a lane clock gate, and OpenSTA gives an input port path no
clock reconvergence credit, so 5% of both latencies is lost on it at each
corner. The ``request_offset`` and ``list_*`` registers that take the lane
inputs are not gated. In SO3 the gated flops were reached through the lane
clock gate (ICGx1 RVT, 50 ps at SS and 20 ps at FF) and the ungated ones
through four or five more levels of long wire, which the tree builder had
padded to match the gate at SS. Wire delay does not scale with the corner,
so at FF the input registers were clocked 30 to 37 ps after the reference
and hold wanted 40 to 55 ps of delay on each lane input. Hold repair put it
there in RVT buffers, which take 2.4 times as long at SS, and the path that
has about 150 ps of room at SS lost 110 to 150 ps of it.

The per-lane reading below is from the fast-corner hold report of SO2's
layout (``lane_list_ready[0]`` into ``list_valid``) and is typical of every
lane input.

==========================  ==========  ==========
Clock arrival               SS          FF
==========================  ==========  ==========
Reference (gated flop)      403 ps      194 ps
Input register (ungated)    328 ps      230 ps
Difference                  -75 ps      +37 ps
==========================  ==========  ==========

2. Runs
=======

The runs are listed below in order. Setup is the worst slack at SS and hold
at FF, in ps.

=====  ===================================================  ========  ======  =====  ===============================
Run    Change                                               Cells     Setup   Hold   Outcome
=====  ===================================================  ========  ======  =====  ===============================
C1     clock trunks on M5 to M7, bank taps moved to the     111,774   -52.8   +0.6   gate outputs drove the tap
       banks' midpoint, every port buffered, setup margin                            wires, 280 ps clock slew; the
       10 ps, parasitics read per corner                                             taps went back
C2     as C1 with the taps beside the tree                  106,887   +10.6   -3.4   sign-off: setup +14.2, hold
                                                                                     -7.3 (19 lane inputs), ports
                                                                                     all buffered
C3     tree slew aim 60 ps, LVT bank taps                   107,371   -4.4    -2.3   latency unchanged, dropped
C4     as C3, sink clusters of 64 within 60 um              107,675   +12.0   -7.6   latency +20 ps, dropped
C5     C2 tree, lane clock gates ICGx3 LVT, LVT bank taps   106,555   -5.7    +10.3  sign-off setup -5.4; hold met
C6     C5 with hold repair in LVT and SLVT buffers only     108,185   +1.4    +10.2  sign-off setup +5.3, hold +8.3
C7     C6 with a root buffer beside each lane gate for      109,368   -1.2    +9.8   the tree builder copied the
       the lane's ungated flops                                                      roots down to the leaves
C8     as C7 without copies of gates                        107,139   +8.4    +3.0   hold window smaller, dropped
C9     C6 with SLVT hold buffers only                       108,441   +0.8    +11.1  no gain, SLVT share 21.9 %
C10    C6 with a buffer put back on each bare scan port     107,360   -7.9    +11.4  lane inputs lost 9 ps, dropped
       after the chains are rewired (11 ports)
=====  ===================================================  ========  ======  =====  ===============================

C6 was kept. With the lane gates in LVT, the gate and the tree buffers scale
alike between corners, the tree builder no longer pads the ungated branches
with buffers that keep their delay at FF, and the lane inputs need less hold
delay. With the hold delay in LVT buffers, each ps of it at FF costs about
1.9 ps at SS in place of 2.4. A lane input path of C6 at SS reads:

.. code-block:: text

   460.00  811.91 v input external delay
    39.85  864.55 v input439/Y (BUFx2_ASAP7_75t_R)
    22.43  886.99 v hold55906/Y (BUFx2_ASAP7_75t_L)
    ...
    29.41  958.99 v hold128761/Y (BUFx4_ASAP7_75t_L)
                                  +1.76   slack (MET)

3. Flow against sign-off
========================

The layout's final report and sign-off were compared on the same layouts.
The flow reads port paths 4 ps worse for setup and 2 to 4 ps better for hold
than sign-off, because sign-off picks the reference register of the port
budgets in each corner's own session. The setup repair margin of 10 ps and
the hold margin of 12 ps cover the difference.

============  ==================  ==================  ==================  ==================
Layout        Setup SS, flow      Setup SS, sign-off  Hold FF, flow       Hold FF, sign-off
============  ==================  ==================  ==================  ==================
SO3           -9.2                -4.8                +6.1 (one SPEF)     +2.3
C2            +10.6               +14.2               -3.4                -7.3
C5            -5.7                -5.4                +10.3               met
C6            +1.4                +5.3                +10.2               +8.3
============  ==================  ==================  ==================  ==================

4. Not done
===========

Ten ``scan_in`` ports of C6 go straight to the first scan flop of their chain.
Setup repair in placement removes their buffers, which are kept only once the
clock tree stage has rewired the chains. C10 put a buffer back on each of
them and otherwise changed nothing, and the lane inputs came out 9 ps worse
at SS: the hold repair and the routing of those paths shift by a few ps with
any change, and the window between their setup and hold is narrower than
that. The ports stand in the pending list as ``flow_port_buffers``. Sign-off's
own port buffer check passes them. Closing them needs either a wider window
on the lane inputs or a post-route closure step that trades hold margin for
setup on those paths alone. Release 1.1 closed them with a closure stage
after routing that adds the ten buffers and routes only their nets (record
signoff-so6.rst).

The lane inputs still carry four or five hold buffers each, because the
ungated registers come later at FF than the gated reference. A root buffer
for each lane's ungated flops (C7, C8) did not give the tree that was meant,
and the tree builder's clustering settings (C3, C4) did not shorten the
insertion delay, which stays at 350 to 380 ps at SS.
