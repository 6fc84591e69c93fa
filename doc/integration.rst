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
the tile must provide at the block's boundary. The ports and their protocols
are given in Tempest-FBUF Interface, and the function and budgets in
Tempest-FBUF Specification.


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


2. Resets
=========

``rst_n`` and ``axil_rst_n`` are active low and may be asserted
asynchronously, at any time and in either order. Each is synchronized inside
the block in its own domain, so the tile needs no synchronizer of its own.
Their minimum lengths are listed below.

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
The effect of each reset alone is given in Tempest-FBUF Specification,
section 6.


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

The AXI4-Lite slave returns OKAY on every response, so ``s_axil_bresp`` and
``s_axil_rresp`` are constant 0.


5. Pins and supplies
====================

The pins of each interface stand on one edge of the block, as listed below.

=====  ==========================================================================
Edge   Interfaces
=====  ==========================================================================
North  AXI4 read master (``m_axi_``)
South  Lane ports (``lane_``), each lane's pins below that lane, lane 0 at the west
West   Frontier (``fr_``), AXI4-Lite (``s_axil_``), clocks, resets and scan, with the clocks at the middle
East   None
=====  ==========================================================================

Signals inside the block use M1 to M7. M8 and M9 carry only power, and the
block's supply pins (``VDD`` and ``VSS``) are its M9 straps, which the tile's
grid must reach along their length. The static IR drop of 3% a rail in
Tempest-FBUF Specification is the block's own share, from its M9 pins down to
its cells. The drop of the tile's grid above the pins is added to it and must
be budgeted by the tile.


6. Test
=======

The block has full scan in 16 chains, listed below with the modes.

============  ============  =============  ============================================
Mode          ``scan_en``   ``test_mode``  Clocks
============  ============  =============  ============================================
func          0             0              ``clk`` and ``axil_clk``
shift         1             1              250 MHz scan clock on both clock pins
============  ============  =============  ============================================

Chain ``k`` runs from ``scan_in[k]`` to ``scan_out[k]``. Chain 15 holds the
``axil_clk`` domain alone, and chains 0 to 14 hold the ``clk`` domain. Every
scan flip-flop drives its successor from QN, so a chain inverts its data at
each flip-flop, and a pattern comes out inverted after a chain of odd length.
The length of each chain is given with the netlist. In shift mode
``test_mode`` holds the lane clock gates open and bypasses the reset
synchronizers, so the reset pins act directly.


7. Hand-off views
=================

The views below are built from the repository for both revisions of the block.

=============  ==================================================================
View           Content
=============  ==================================================================
GDS            Full layout, standard cells and macros merged
LEF            Abstract: outline, pins and obstructions
Liberty        Timing model of the block at the slow and fast corners
Netlist        Final Verilog netlist with scan chains
SPEF           Parasitics extracted from the final layout
SDC            Constraints of the functional and shift modes
=============  ==================================================================

The SRAM macros have only a typical view, so the timing of paths through them
is an estimate in every view.
