.. ----------------------------------------------------------------------------
.. integration.rst
.. Notes for placing Tempest-FBUF in a tile
.. ----------------------------------------------------------------------------

===============================
Tempest-FBUF Integration Notes
===============================

Tempest-FBUF is a hard block, one in each of the 16 tiles of the chip. It is
delivered as a placed and routed macro in ASAP7, timed at 1.41 GHz on
``clk``, with its own power grid up to supply pins on M9. These notes give what
the tile must provide at the block's boundary and what the hand-off views
contain. The ports and their protocols are given in Tempest-FBUF Interface,
and the function and budgets in Tempest-FBUF Specification.

Figures marked "views run" in sections 1 to 7.4 were read from the views
that ``make views`` and ``make views-eco`` wrote (views run V2) from the
layouts of release 1.1: revision 1 of sign-off run SO6 and revision 2 of ECO
run E3, both built from commit 3c22d47. Those of section 7.5 come from views
run V3 of release 1.2 (section 7.5 names its layouts). They change when the
layout is rebuilt.


1. Clocks
=========

The block has two clock pins, both on the west edge. The tile must drive them
as listed below.

============  ========  ============================================================
Pin           Period    Source
============  ========  ============================================================
``clk``       709 ps    Core clock of the tile
``axil_clk``  1418 ps   Synchronous divide-by-two of ``clk``
============  ========  ============================================================

The rising edges of ``axil_clk`` must coincide with every other rising edge of
``clk``. The crossings between the two clocks inside the block are timed as
synchronous paths, with no synchronizer, so the tile must hold the skew
between the two clock pins at the block boundary to 20 ps at most, at every
corner. The block's constraints add those 20 ps to the setup and hold
uncertainty of every path between the two clocks, in both directions, which
gives 41 ps for setup and 25 ps for hold (30 ps for hold in revision 2).

In shift mode both clock pins carry the 250 MHz scan clock, with the same
20 ps limit on their skew.

The insertion delay inside the block, from each clock pin to the earliest and
latest of its registers, is listed below. The figures are the timing models'
clock tree paths at a clock slew of 0 ps, with the 5% derate of the
functional constraints (views run).

============  ===============  ===============
Pin           SS, ps           FF, ps
============  ===============  ===============
``clk``       212.4 to 331.3   140.0 to 213.8
``axil_clk``  325.7 to 345.1   174.4 to 187.2
============  ===============  ===============

The tile's tree must allow for these delays where it balances its own
registers against the block's. The 20 ps limit applies at the pins and is
unaffected by them.


2. Resets
=========

``rst_n`` and ``axil_rst_n`` are active low and may be asserted
asynchronously, at any time, together or in either order. Deassertion may also
come at any time. Each is synchronized inside the block in its own domain, so
the tile needs no synchronizer of its own. Their minimum lengths are listed
below.

===============  ======================================  ===============================
Reset            Resets                                  Minimum low time
===============  ======================================  ===============================
``rst_n``        Core and AXI4 read link                 8 ``clk`` cycles (4 ``axil_clk``)
``axil_rst_n``   Register block and AXI4-Lite slave      4 ``axil_clk`` cycles (8 ``clk``)
===============  ======================================  ===============================

The memory side and the interconnect of the AXI4 read link must be reset with
``rst_n``, so that no response to a read issued before a core reset reaches
the block after it. The AXI4-Lite master must be reset with ``axil_rst_n``,
because a transfer in progress at that reset is abandoned without a response.
The effect of each reset alone and the first transfer after it are given in
Tempest-FBUF Specification, section Resets.


3. Port timing
==============

Every port is timed against a budget outside the block, counted from the mean
clock arrival at the block's port registers. The budgets of the functional
mode are listed below.

==========  =====  ============  ===========  ============  ================
Interface   Edge   Clock         Input delay  Output delay  Time left inside
==========  =====  ============  ===========  ============  ================
Lane ports  south  ``clk``       460 ps       460 ps        249 ps
AXI4 read   north  ``clk``       320 ps       320 ps        389 ps
Frontier    west   ``clk``       280 ps       280 ps        429 ps
AXI4-Lite   west   ``axil_clk``  640 ps       640 ps        778 ps
==========  =====  ============  ===========  ============  ================

The block is characterized with every input driven by a BUFx4_ASAP7_75t_R and
every output loaded with 4 fF. The tile's drivers and loads must be no weaker
and no larger, or the budgets must be agreed again. Every data port is
registered inside the block, and no input reaches an output through logic
alone. In shift mode every port but the clocks has a budget of 1,600 ps.

The written SDC of each mode expresses the budgets with a reference pin, the
clock pin of the register nearest the mean arrival. The tile can read them as
they are for flat timing, or take the Liberty models, whose arcs already
include the block's side of every port path.


4. AXI4 read master
===================

The AXI4 read master has an 8-bit ID and can have 256 reads outstanding, with
responses in any order. The interconnect must return each response with the
ID of its request. The block has no write channels. The fields below are
constant.

==================  =========  ====================================================
Field               Value      Reason
==================  =========  ====================================================
``m_axi_arlen``     0          Every read is one beat of one line
``m_axi_arsize``    6          Lines are 64 bytes
``m_axi_arburst``   1 (INCR)   Required by AXI4 for a one-beat burst of this size
``m_axi_araddr``    bits 5:0   0, because lines are aligned to 64 bytes
``m_axi_rlast``     not read   Every burst has one beat
``m_axi_rready``    1          The fill path takes every beat, out of reset
==================  =========  ====================================================

In revisions 1 and 2 the AXI4-Lite slave returns OKAY on every response, so
``s_axil_bresp`` and ``s_axil_rresp`` are constant 0. In revision 3 it
returns SLVERR on a write to a read-only or unmapped word and on a read of an
unmapped word, so bit 1 of each switches and bit 0 stays 0 (section 7.5, and
Tempest-FBUF Interface, section Responses).


5. Pins and supplies
====================

The die is 352.512 x 272.160 um. The signal pins of each interface stand on
one edge, as listed below (LEF abstract of the views run). Each pin is a
shape 0.024 um wide that reaches 0.084 um into the block from the die edge.

=====  =====  =====  ===============  =========================================================================
Edge   Layer  Pins   Span, um         Interfaces
=====  =====  =====  ===============  =========================================================================
North  M5     591    x 0.8 to 281.8   AXI4 read master (``m_axi_``)
South  M5     1,072  x 5.7 to 335.3   Lane ports (``lane_``), each lane's pins below that lane, lane 0 at the west
West   M4     230    y 0.8 to 269.5   AXI4-Lite (``s_axil_``) to y 49.7, then scan, clocks and resets to y 217.9, then frontier (``fr_``) from y 230.5
East   none   0
=====  =====  =====  ===============  =========================================================================

The clock pins lie at the middle of the west edge, ``clk`` at y = 137.388 um
and ``axil_clk`` at y = 137.772 um. The reset pins and ``test_mode`` follow at
y = 157.5 to 157.8 um. The abstract marks the clock pins as signal pins, not
clock pins.

Signals inside the block use M1 to M7, and M8 and M9 carry only power. The
abstract keeps the block's shapes as routed, so its obstructions cover about
94% to 95% of the outline on M1 and M2, 87% to 89% on M3 and M4, 31% to 65% on
M5 to M7 and 43% on M8 and M9 (views run). The
block's parasitics were extracted with no tile wires above it, so the tile
must keep its own signals out of the outline on every layer.

The supply pins are the block's M9 straps, listed below (LEF abstract of the
views run).

=======  =====  ======  ==========  =======================  ===================
Pin      Layer  Straps  Width, um   First and last x, um     Length, um
=======  =====  ======  ==========  =======================  ===================
``VSS``  M9     32      1.6         4.36 to 339.16           y 2.151 to 270.009
``VDD``  M9     32      1.6         7.56 to 342.36           y 2.151 to 270.009
=======  =====  ======  ==========  =======================  ===================

The straps of each net repeat every 10.8 um. The tile's grid must reach every
strap from above along its length, because sign-off computed the block's drop
with the supply fed over the whole length of the M9 straps. Run SO6 measured
2.75% on ``VDD`` and 2.64% on ``VSS`` that way. The static IR drop of 3% a
rail in Tempest-FBUF Specification is the block's own share, from its M9 pins
down to its cells. The drop of the tile's grid above the pins is added to it
and must be budgeted by the tile.


6. Test
=======

The block has full scan in 16 chains. Its modes are listed below.

============  ============  =============  ============================================
Mode          ``scan_en``   ``test_mode``  Clocks
============  ============  =============  ============================================
func          0             0              ``clk`` and ``axil_clk``
shift         1             1              250 MHz scan clock on both clock pins
capture       0             1              ``clk`` and ``axil_clk``
============  ============  =============  ============================================

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Every scan
flip-flop drives its successor from QN, so a chain inverts its data at each
flip-flop, and a pattern comes out inverted after a chain of odd length. In
shift mode ``test_mode`` holds the lane clock gates open and bypasses the reset
synchronizers, so the reset pins act directly. Capture has the function of
func, with the lane clock gates open and the reset synchronizers bypassed. The
chain lengths of the SO6 layout, from the floorplan and scan check, are listed
below.

============  ============  ==========  ==================
Chains        Clock         Flops       Output
============  ============  ==========  ==================
0 to 13       ``clk``       1,268 each  as shifted in
14            ``clk``       1,254       as shifted in
15            ``axil_clk``  171         inverted
============  ============  ==========  ==================


7. Hand-off views
=================

7.1 Contents
------------

The views of revision 1 are written into ``build/views/rev1`` and those of
revision 2 into ``build/views/rev2``. They are listed below with the sizes of
the views run.

==============================  ============  ==============================================================
File                            Size          Content
==============================  ============  ==============================================================
``tempest_fbuf.gds``            150.9 MB      Layout with the standard cells merged, the SRAM macros as empty cells (copy of the flow's GDS)
``tempest_fbuf.lef``            6.7 MB        Abstract: outline, 1,893 signal pins, ``VDD`` and ``VSS``, obstructions as routed
``tempest_fbuf_SS.lib``         4.8 MB        Timing model at SS, 0.63 V, 100 C, functional mode
``tempest_fbuf_FF.lib``         4.7 MB        Timing model at FF, 0.77 V, functional mode
``tempest_fbuf.v``              13.9 MB       Final netlist with scan chains (copy of the flow's netlist)
``tempest_fbuf_SS.spef``        142 MB        Parasitics at SS, with coupling capacitances
``tempest_fbuf_FF.spef``        142 MB        Parasitics at FF
``tempest_fbuf_func.sdc``       0.9 MB        Functional mode, as the timer wrote it after reading ``func.sdc``
``tempest_fbuf_shift.sdc``      0.9 MB        Shift mode, as the timer wrote it after reading ``shift.sdc``
==============================  ============  ==============================================================

Each corner's model and SPEF are written in a session that has only that
corner's libraries loaded, so that the fast model cannot take the slow delays.
The platform's extraction rules hold one model, so both SPEF files come from
the same extraction and agree to rounding. The models are written from the
functional constraints with no driving cell on ``clk`` and ``axil_clk``,
because the tile's own tree times what drives them. They carry the 5% derate
of those constraints. No model of the shift mode is written, so shift timing
at the tile needs the netlist, the SPEF and the shift SDC.

The clock-to-output of ``fr_ready`` in the two models is given below, at a
clock slew of 0 ps and a load of 5.76 fF, rising (views run).

==========  =========  =========
Model       Early, ps  Late, ps
==========  =========  =========
SS          499.8      521.7
FF          280.1      291.6
==========  =========  =========

7.2 SRAM macros
---------------

The kit's SRAM macros have no layout, so the GDS holds them as empty cells of
their own names, which the chip's GDS merge must fill. They also have only a typical timing view, which serves both
corners with a derate of 10%. No path from a port reaches a macro input, and none
from a macro output reaches a port (SS timing of the views run), so the
models' port arcs do not rest on the macro views. Every figure inside the
block that can pass through a macro, such as the models' minimum period, is
an estimate.

7.3 Revision 2
--------------

Revision 2 is revision 1 after the late change of Tempest-FBUF Specification,
section Revision 2, which only adds and resizes buffers. The outline, pins,
macros, clock tree and grid stay as they are, so the LEF abstract has the same
pins. Its views are written with ``late_change.sdc`` read on top of each mode,
which changes them as listed below.

=================================  ==================  ==================
Item                               Revision 1          Revision 2
=================================  ==================  ==================
Hold uncertainty in each SDC       5 ps                10 ps
Hold uncertainty between clocks    25 ps               30 ps
Max transition in each SDC         160 ps              120 ps
Max transition of model outputs    160 ps              120 ps
Timing arcs                        revision 1 layout   ECO layout
=================================  ==================  ==================

The views of revision 2 in the views run were written from the ECO layout of
run E3. Its LEF abstract has the same 1,893 signal pins and two supply pins as
revision 1's and differs only in the obstructions of the changed cells. Its
models differ in the slew indices and limits listed above and in the arcs that
pass the six changed cells; the ``fr_ready`` arcs and the insertion delays
above agree to 0.1 ps. The views check passed on both revisions.

7.4 Rebuilding the views
------------------------

Every view is rebuilt from the repository with the commands below, once the
routed database exists. Each stops with the name of the first missing input
file.

===================  ===============================================  ==============
Command              Database read                                    Views run time
===================  ===============================================  ==============
``make views``       ``build/flow/final`` (``VIEWS_BASE``)            about 70 s
``make views-eco``   ``build/eco/final`` (``VIEWS_ECO_BASE``)         about 70 s
``make views-rev3``  ``build/rev3/final`` (``VIEWS_REV3_BASE``)       about 70 s
``make views-rev4``  ``build/rev4/flow/final``                        about 70 s
``make views-rev5``  ``build/rev5/final``                             about 70 s
``make views-diff``  the views of revisions 2 and 3                   about 5 s
===================  ===============================================  ==============

``VIEWS_DIR`` moves the output folder and ``VIEWS_THREADS`` (default 4) sets
the threads of each session. The sessions run one after another. Each target
ends with a check that every port and supply of the database is in the LEF
and in both models, that each model is at its corner's voltage, and that the
FF clock-to-output is below the SS one at every registered output (989 in the
views run). It failed, as it must, on a copy with ``fr_ready`` taken out of
the LEF and the SS model put in place of the FF one.

``make views-diff`` compares the views of revision 3 with those of revision
2 and fails on any difference that section 7.5 does not give: a LEF pin that
differs, an SDC line that differs once the port budgets' reference pins are
taken out, or a model pin other than ``s_axil_bresp[1]`` and
``s_axil_rresp[1]`` whose timing arcs are added or removed. It prints how far
each model pin's arcs moved, each table read at no input slew and 5.76 fF.
It failed, as it must, without the allowance for the two response bits, on
revision 1 against revision 2 (the late-change SDC), on a copy with one LEF
pin moved, on a model cut off in the middle and on a missing folder.

7.5 Revision 3
--------------

Revision 3 is revision 2 with the register slave's error responses of
Tempest-FBUF Specification, section Revision 3, made as an ECO on revision
2's routed layout. Its outline, pins, macros, clock tree and power grid are
those of revision 2. For the tile, it changes the items below.

- ``s_axil_bresp[1]`` and ``s_axil_rresp[1]`` are no longer constant. Each is
  high with ``s_axil_bvalid`` or ``s_axil_rvalid`` on a response that is
  SLVERR, and low whenever that valid is low. They are the block's only
  outputs that come from a gate after registers and not from a register
  alone; no input reaches them without a register between. Bits 0 stay
  constant 0. The tile's register master, and any monitor or tie-off check
  that took both buses as constant, must now accept SLVERR.
- The LEF abstract has the same 1,893 signal pins and two supply pins, shape
  for shape, and differs only in the obstructions (151,145 rectangles against
  revision 2's 151,169).
- The two models gain clock-to-output arcs from ``axil_clk`` on
  ``s_axil_bresp[1]`` and ``s_axil_rresp[1]``, which had none. Read at no
  clock slew and 5.76 fF, the late rising arcs are 779.2 ps and 695.8 ps at
  SS and 385.1 ps and 347.7 ps at FF, which the 640 ps output budget of
  section 3 allows (sign-off slack of both in the revision 3 run of the
  release). The arcs of every other pin are kept; their values move by at
  most 2.5 ps, except the ones below. The output nets of the
  ``s_axil_bvalid`` and ``s_axil_rvalid`` flip-flops now also reach the
  response gates, and grew from 3.7 to 30.0 um and from 2.6 to 9.1 um of
  wire in the routed layout, which slows the two valid outputs. The models'
  minimum period of ``axil_clk`` grew by 10.75 ps at SS (run T1): its worst
  path starts at ``u_regs.read_word[4]``, whose output the read decode now
  also loads, and that register's clock-to-output delay grew by 6.4 ps and
  the next cells' by 4.1 ps. It stays below the 1,418 ps period by 332 ps at
  SS.

  =================================  ===================  ===============
  Arc, ps                            SS, rev. 2 / 3       FF, rev. 2 / 3
  =================================  ===================  ===============
  ``s_axil_bvalid``, late rise       524.8 / 568.5        266.8 / 286.4
  ``s_axil_rvalid``, late rise       509.7 / 526.5        261.1 / 268.6
  ``axil_clk`` minimum period        1,074.8 / 1,085.5    522.6 / 525.8
  =================================  ===================  ===============

- The functional SDC differs only in the reference pins of the port budgets,
  since the register nearest the mean clock arrival is another one in this
  layout. The shift SDC is identical.

The views of revision 3 are written by ``make views-rev3`` into
``build/views/rev3`` with ``late_change.sdc`` read on top of each mode, as
for revision 2. In views run V3 they were written from the layout of ECO run
E5 of release 1.2 (commit 892dc0c) and compared with revision 2's views of
the same run, written from the layout of ECO run E4. Its views check passed
(991 registered outputs, the two response bits among them), and so did
``make views-diff``. The views of revisions 1 and 2 in run V3 passed their
checks too, and their ``fr_ready`` arcs equal those of section 7.1.

7.6 Revision 4
--------------

Revision 4 is the power respin of Tempest-FBUF Specification, section
Revision 4: revision 3's function with clock gates on the banks, the register
file ports and the list entries, laid out afresh on revision 3's outline with
revision 3's pins. For the tile it changes the items below. The figures come
from views run V4, written by ``make views-rev4`` from the layout of run N8
(commit 59bb4b0) and compared by ``flow/views_diff.py`` with revision 3's
views written in the same run from release 1.2's layout. The final DEF of
release 2.0's own run (SO12) has the same checksum as run N8's.

- The function, the cycle timing at every port and the register map are
  revision 3's. Revision 3's bench passes on it unchanged with the same
  throughput and latencies.
- The LEF abstract has the same 1,893 signal pins and two supply pins, shape
  for shape, on the same edges and layers and in the same order. Only the
  obstructions differ (151,031 rectangles against 151,145). The outline, the
  M9 supply straps and their pitch are those of revision 3.
- The two timing models have the same pins and the same arcs, with new
  values. The tile must time revision 4 with its own models. The largest
  moves are on the AXI4-Lite port, whose register tree and slave were laid
  out anew: its clock-to-output arcs are up to 172 ps shorter at SS, and the
  models' ``axil_clk`` minimum period fell from 1,085.5 to 862.1 ps at SS.
  The core clock's ports move by a few tens of ps, as listed below (late
  rising arcs at no clock slew and 5.76 fF).

  =====================================  ===================  ===============
  Arc, ps                                SS, rev. 3 / 4       FF, rev. 3 / 4
  =====================================  ===================  ===============
  ``clk`` to ``fr_ready``                521.7 / 527.7        291.6 / 299.1
  ``clk`` to ``lane_rdata[0]``           443.2 / 467.5        268.8 / 283.4
  ``clk`` to ``m_axi_arvalid``           510.8 / 507.4        293.4 / 286.3
  ``axil_clk`` to ``s_axil_rdata[8]``    693.3 / 521.2        355.6 / 266.0
  ``axil_clk`` to ``s_axil_bvalid``      568.5 / 544.3        286.4 / 274.2
  ``axil_clk`` insertion, late rise      345.1 / 359.0        187.2 / 190.9
  =====================================  ===================  ===============

- The functional and shift SDC files are revision 3's but for the port
  budgets' reference pins.
- Workload power falls from 360.6 mW to about 227 mW, 134 mW of it the
  specification's fixed macro allowance (227.7 mW in run SO12). The static IR
  drop falls with it, from 2.75% to 1.67% of the supply (SO12). The tile's
  grid budget for the block can shrink by the same share.
- The block holds 31 groups of spare cells for metal-only changes (279
  cells: a flip-flop, two NAND2, two NOR2, an AOI22, an inverter and a BUFx2
  with a tie cell each, names ``spare_*``), at a pitch of 30 x 26 um over the
  standard-cell area. Their inputs are tied low and their outputs are open, so
  they change no port. The spare flip-flops are plain flip-flops outside the
  scan chains, so the chain lengths and order of section 6 hold.
- The scan chains keep their ports and lengths (section 6) and shift through
  every gate, since shift holds ``scan_en`` and ``test_mode`` at 1.

7.7 Revision 5
--------------

Revision 5 is the metal stepping of Tempest-FBUF Specification, section
Revision 5: revision 4's layers up to the local interconnect unchanged, with
``LANE_ENABLE`` reset to every built lane enabled and ``STEPPING`` 1 in
``BLOCK_INFO``, wired from revision 4's spare cells. For the tile it changes
the items below. The figures come from views run V5, written by ``make
views-rev5`` from the layout of ECO run E7 and compared by
``flow/views_diff.py`` (``make views-diff-rev5``) with revision 4's views
written in the same run from release 2.0's layout.

- Boot: every built lane takes lists from reset, so the boot sequence needs
  no write of ``LANE_ENABLE`` before the first descriptor. ``axil_rst_n``
  alone now enables every lane again, also a lane that software had disabled
  (Tempest-FBUF Interface, section 6). Software tells the stepping by
  ``BLOCK_INFO`` bits ``[7:4]``: 0 in revision 4 and 1 in revision 5.
- The LEF abstract has the same 1,895 pins, shape for shape. Only the
  obstructions differ (151,018 rectangles against 151,031), since the
  change's wires run on M2 to M7. The outline, pins and pin order are
  revision 4's.
- The two timing models have the same pins and arcs. Values move by at most
  0.9 ps at the ports, and the ``axil_clk`` minimum period of the models
  rises from 862.1 to 918.4 ps at SS, still far below the 1,418 ps period,
  because the lane enables' next state now passes a spare gate.
- The SDC files are revision 4's but for the port budgets' reference pins.
- Masks: M2 to M7 and the vias V1 to V6 change, twelve masks (run E7, XOR of
  both revisions' GDS). The base layers, M1, M8, M9, V7 and V8 are revision
  4's, so a revision 4 wafer held before metal can be finished as revision 5.
- Scan keeps its chains. The nine flip-flops that the change feeds capture
  other values than in revision 4, so capture patterns, which the block does
  not deliver, must be generated from revision 5's netlist.


7.8 Revision 6
--------------

Revision 6 is the area and clock recovery respin of Tempest-FBUF
Specification, section Revision 6: revision 5's function on revision 5's
outline, pins and pin order, laid out afresh on every mask. For the tile it
changes the items below. The figures come from views run V6, written by
``make views-rev5`` and ``make views-rev6`` on the build of release 3.0's
``make signoff`` (clean checkout of commit 70dca49) and compared by
``flow/views_diff.py --groups`` (``make views-diff-rev6``), and from sign-off
runs SO17 (revision 5) and SO19 (revision 6). The change table by port group
of ``--groups`` was seen to fail on a pair of timing models without arcs.

- Function and registers are revision 5's. ``BLOCK_INFO`` reads ``STEPPING``
  1 in bits ``[7:4]`` in both, so software cannot tell revision 6 from
  revision 5 by a register.
- The LEF abstract has the same 1,895 pins, shape for shape; the outline,
  pins and pin order are revision 5's (sign-off's ``frozen`` check in SO19).
  Only the obstructions differ (137,077 rectangles against 151,018).
- The two timing models have the same pins and arcs, and values differ on
  1,857 pins, by up to 128.3 ps at SS and 50.1 ps at FF. The changes by port
  group, revision 6 minus revision 5, are listed below in ps.

  ===============  ===================  ===============  ===============
  Port group       Arc                  SS               FF
  ===============  ===================  ===============  ===============
  ``fr_*``         clock to output      -97.8 to -92.4   -29.7 to -28.9
  ``fr_*``         setup                -40.7 to +18.9   -28.2 to +2.2
  ``fr_*``         hold                 -22.7 to +26.5   -6.9 to +21.8
  ``lane_*``       clock to output      -76.8 to +28.3   -39.4 to +13.8
  ``lane_*``       setup                -46.3 to +45.3   -12.8 to +25.2
  ``lane_*``       hold                 -39.7 to +33.8   -24.1 to +7.3
  ``m_axi_ar*``    clock to output      -86.9 to -22.1   -35.0 to -2.6
  ``m_axi_r*``     clock to output      -66.2 to -56.1   -26.2 to -22.6
  ``m_axi_r*``     setup                -85.4 to +30.6   -43.1 to +13.8
  ``m_axi_r*``     hold                 -36.4 to +73.4   -13.1 to +34.3
  ``s_axil_*``     clock to output      -121.2 to +9.7   -47.4 to +8.6
  ``s_axil_*``     setup                -77.6 to +64.7   -38.6 to +24.8
  ``s_axil_*``     hold                 -58.5 to +2.8    -21.7 to +6.8
  ``scan_*``       clock to output      -99.2 to -0.8    -41.0 to +3.1
  ===============  ===================  ===============  ===============

  The outputs leave earlier almost everywhere, mostly since the core clock
  arrives earlier (mean arrival 326.1 ps at SS against 346.2 ps). Some inputs need more hold than in revision 5, up
  to 34.3 ps more at FF on the AXI4 read inputs: the tile's hold on those
  inputs must be timed again with revision 6's views. The port budgets of
  the SDC are unchanged and revision 6 meets them (SO19).
- The clock tree paths of the models at SS are 254.4 to 356.9 ps for ``clk``
  (243.9 to 371.9 ps in revision 5) and 345.3 to 359.8 ps for ``axil_clk``
  (372.8 to 390.9 ps). The ``axil_clk`` minimum period falls from 918.4 to
  867.8 ps at SS, and ``clk``'s is 678.9 ps against 678.2 ps, within the 709
  ps period.
- The SDC files are revision 5's but for the port budgets' reference pins.
- Power on the workload is 226.95 mW (SO19) against 228.4 mW (SO17), and the
  static IR drop 1.50 % on VDD and 1.56 % on VSS against 1.68 % at most.
- Spare cells: 67 groups of eight cells and a tie cell (603 cells), against
  revision 4's 31. The 36 new groups stand between the bank rows and in the
  north band's gap between the tag table's register files (section 19.4 of
  the specification). A metal-only change reaches every flip-flop of the
  fill path within 40.5 um; the splitter and the lane port registers stay
  unserved at their 10th-percentile slack (section 19.8).
- Masks: every mask is new, so no wafer of revisions 4 or 5 can be finished
  as revision 6.
- Scan: 16 chains over the 19,177 scan flip-flops, stitched again by
  location (fourteen of 1,268 flip-flops, one of 1,254 and one of 171), so
  shift and capture patterns must be generated from revision 6's netlist.
