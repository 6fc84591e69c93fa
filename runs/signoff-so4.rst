.. ----------------------------------------------------------------------------
.. signoff-so4.rst
.. Run SO4, sign-off of revision 1 for release 1.0
.. ----------------------------------------------------------------------------

=========================================
Run SO4: sign-off of revision 1 (release)
=========================================

``make signoff`` ran on a clean checkout of commit 7e96b8e with an empty
build folder. It synthesized the RTL, built revision 1 to GDS with the
layout flow (the layout of run C6, cell for cell), and ran the sign-off
command on ``signoff/tempest_fbuf.toml`` with ``--record -j 8`` (50 minutes),
then the project's own checks on the same layout. The verdict was:

.. code-block:: text

   SIGNOFF PASS tempest_fbuf: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

1. Figures
==========

The main figures of the run are listed below.

=============================  ====================================
Figure                         Value
=============================  ====================================
Setup slack, SS, func          +5.3 ps (``lane_rd_offset`` inputs)
Hold slack, FF, func / shift   +8.3 ps / +8.6 ps
Hold slack, SS, func / shift   +19.2 ps / +11.2 ps
Port-register skew             25.3 ps
Clock latency, SS              346 ps, skew 42 ps
Placed cells                   108,185
Standard-cell area             14,522 um2, utilization 65.0 %
Die area                       95,940 um2
Power                          361 mW (291 mW macros)
IR drop                        2.75 % (19.3 mV)
Lines and branches covered     100 %, 100 %
Mutants caught                 96.7 %, 95 % in control
Router violations, DRC         0, 0 (107,665 stock markers)
=============================  ====================================

2. Project checks
=================

The checks that ``make signoff`` runs after the sign-off command all passed
on the same layout, as listed below.

====================  ==================================================
Check                 Result
====================  ==================================================
Floorplan and scan    pass, 16 chains, 19,177 scan flops on chains
Four-state run        pass, no control output unknown after reset
Scan shift            pass through every chain of the final netlist
SLVT share            17.0 % (limit 32 %)
Hold buffer area      2.66 % (limit 7 %)
Starting utilization  60.0 % (60 +- 1 %)
Late-change count     7 (3 hold endpoints, 4 nets; limit 1,500)
====================  ==================================================

3. Against SO3
==============

Setup at SS went from -4.8 ps to +5.3 ps and hold at FF from +2.3 ps to
+8.3 ps, through the clock and port changes of runs C1 to C6. Every switching
port that sign-off judges has a buffer. The routed-design check of the
project still finds ten ``scan_in`` ports without one, which the pending list
holds as ``flow_port_buffers``.
