.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, registers and transfer rules of Tempest-FBUF
.. ----------------------------------------------------------------------------

========================
Tempest-FBUF Interface
========================

Tempest-FBUF is seen from outside through five interfaces: the frontier
descriptor input, the AXI4 read master, the lane ports of the edge-processor
array, the AXI4-Lite register slave, and the clock, reset and scan pins. This
document gives every port, register and transfer rule that a testbench needs.
Sizes, pipelines and the reasons behind the rules are given in
Tempest-FBUF Specification.

``LANES`` is the sizing parameter (8 in the built block). Lane ports are
vectors packed by lane, so lane ``l`` of a port of width ``W`` a lane uses bits
``[W*l +: W]``.


1. Ports
========

1.1 Clocks, resets and scan
---------------------------

The clock, reset and scan ports are listed below. All of them are on the west
edge.

================  =====  =====  ========  =====  =====================================================
Name              Dir    Width  Clock     Edge   Description
================  =====  =====  ========  =====  =====================================================
``clk``           in     1      (clock)   west   Core clock, 709 ps; scan clock in shift mode
``axil_clk``      in     1      (clock)   west   Register clock, 1418 ps, a synchronous divide-by-two of ``clk``; scan clock in shift mode
``rst_n``         in     1      async     west   Core and AXI4 read link reset, active low
``axil_rst_n``    in     1      async     west   Register block reset, active low
``scan_en``       in     1      scan_clk  west   Scan shift enable, 1 in shift mode
``test_mode``     in     1      static    west   Forces the lane clock gates open and bypasses the reset synchronizers
``scan_in``       in     16     scan_clk  west   Scan chain inputs, one a chain
``scan_out``      out    16     scan_clk  west   Scan chain outputs, one a chain
================  =====  =====  ========  =====  =====================================================

The rising edges of ``axil_clk`` coincide with every other rising edge of
``clk``. In the functional mode ``scan_en`` and ``test_mode`` are held at 0.

1.2 Frontier
------------

The frontier ports carry vertex descriptors into the block. They are on the
west edge and are timed on ``clk``.

================  =====  =====  ========  =====  =====================================================
Name              Dir    Width  Clock     Edge   Description
================  =====  =====  ========  =====  =====================================================
``fr_valid``      in     1      clk       west   Descriptor valid
``fr_ready``      out    1      clk       west   Descriptor ready (registered)
``fr_vertex``     in     31     clk       west   Vertex ID
``fr_offset``     in     40     clk       west   CSR edge offset of the first edge, in 8-byte edge records
``fr_degree``     in     21     clk       west   Number of edges in the neighbor list
================  =====  =====  ========  =====  =====================================================

1.3 AXI4 read master
--------------------

The AXI4 read master fetches neighbor lists as single 64-byte lines. Its ports
are on the north edge and are timed on ``clk``. The block has no write
channels.

==================  =====  =====  ========  =====  ===================================================
Name                Dir    Width  Clock     Edge   Description
==================  =====  =====  ========  =====  ===================================================
``m_axi_arvalid``   out    1      clk       north  Read address valid
``m_axi_arready``   in     1      clk       north  Read address ready
``m_axi_arid``      out    8      clk       north  Read ID (tag)
``m_axi_araddr``    out    43     clk       north  Byte address of the line, a multiple of 64
``m_axi_arlen``     out    8      clk       north  Constant 0 (one beat)
``m_axi_arsize``    out    3      clk       north  Constant 6 (64 bytes)
``m_axi_arburst``   out    2      clk       north  Constant 1 (INCR)
``m_axi_rvalid``    in     1      clk       north  Read data valid
``m_axi_rready``    out    1      clk       north  Read data ready, 1 whenever the core is out of reset
``m_axi_rid``       in     8      clk       north  Read ID of the beat
``m_axi_rdata``     in     512    clk       north  One line of eight edge records
``m_axi_rresp``     in     2      clk       north  Read response
``m_axi_rlast``     in     1      clk       north  Last beat, always 1 for one-beat bursts, not read by the block
==================  =====  =====  ========  =====  ===================================================

The address of a line is its line index times 64, where the line index is the
edge offset shifted right by 3. Record ``i`` of a line is
``m_axi_rdata[64*i+63 : 64*i]``.

1.4 Lane ports
--------------

Each lane has a read port, a read data port, a shrink port, a visible-line
count and a list port. All lane ports are on the south edge, each lane's pins
below the lane, and are timed on ``clk``.

==========================  =====  ============  ======  =====  ===================================================
Name                        Dir    Width         Clock   Edge   Description
==========================  =====  ============  ======  =====  ===================================================
``lane_rd_valid``           in     LANES         clk     south  Read request valid
``lane_rd_ready``           out    LANES         clk     south  Read request ready (registered)
``lane_rd_offset``          in     11 x LANES    clk     south  Edge offset from the lane's read base, 0 to 2047
``lane_rdata_valid``        out    LANES         clk     south  Read data valid, one pulse for every accepted read
``lane_rdata``              out    64 x LANES    clk     south  Edge record
``lane_shrink_valid``       in     LANES         clk     south  Shrink request valid
``lane_shrink_ready``       out    LANES         clk     south  Shrink request ready (registered)
``lane_shrink_lines``       in     9 x LANES     clk     south  Lines to release from the read base, 0 to 256
``lane_visible_lines``      out    9 x LANES     clk     south  Visible lines, 0 to 256 (registered)
``lane_list_valid``         out    LANES         clk     south  Oldest list entry valid
``lane_list_ready``         in     LANES         clk     south  Pop of the oldest list entry
``lane_list_vertex``        out    31 x LANES    clk     south  Vertex ID of the oldest list
``lane_list_slot``          out    3 x LANES     clk     south  First valid slot of the list's first line
==========================  =====  ============  ======  =====  ===================================================

1.5 AXI4-Lite register slave
----------------------------

The register slave is on the west edge and is timed on ``axil_clk``. The
address is a byte address, and bits 1:0 are ignored. The protection fields of
AXI4-Lite are not implemented.

====================  =====  =====  ========  =====  ================================================
Name                  Dir    Width  Clock     Edge   Description
====================  =====  =====  ========  =====  ================================================
``s_axil_awvalid``    in     1      axil_clk  west   Write address valid
``s_axil_awready``    out    1      axil_clk  west   Write address ready (registered)
``s_axil_awaddr``     in     8      axil_clk  west   Write byte address
``s_axil_wvalid``     in     1      axil_clk  west   Write data valid
``s_axil_wready``     out    1      axil_clk  west   Write data ready (registered)
``s_axil_wdata``      in     32     axil_clk  west   Write data
``s_axil_wstrb``      in     4      axil_clk  west   Write byte strobes
``s_axil_bvalid``     out    1      axil_clk  west   Write response valid
``s_axil_bready``     in     1      axil_clk  west   Write response ready
``s_axil_bresp``      out    2      axil_clk  west   Write response (section 5.1)
``s_axil_arvalid``    in     1      axil_clk  west   Read address valid
``s_axil_arready``    out    1      axil_clk  west   Read address ready (registered)
``s_axil_araddr``     in     8      axil_clk  west   Read byte address
``s_axil_rvalid``     out    1      axil_clk  west   Read data valid
``s_axil_rready``     in     1      axil_clk  west   Read data ready
``s_axil_rdata``      out    32     axil_clk  west   Read data
``s_axil_rresp``      out    2      axil_clk  west   Read response (section 5.1)
====================  =====  =====  ========  =====  ================================================


2. Edge record
==============

Every edge record, in memory and at ``lane_rdata``, has the format below.

=======  ==========  ===================================================
Bits     Field       Description
=======  ==========  ===================================================
63:33    neighbor    Neighbor vertex ID, 31 bits
32       end         End-of-list flag
31:0     weight      Edge weight
=======  ==========  ===================================================

Bit 32 of a record read from memory is ignored. The block clears the flag on
every record and sets it on the record at the last edge offset of each list
(``fr_offset + fr_degree - 1``).

The null edge is ``64'hFFFF_FFFE_0000_0000`` (neighbor ``0x7FFFFFFF``, flag 0,
weight 0). Neighbor ID ``0x7FFFFFFF`` is reserved for it and must not appear
in a graph. The null edge is written into every slot of a line outside the
list's valid edges, into every slot of a line returned with an error, and is
returned for a read at or past the window edge. Where the null edge stands at
the last edge of a list (an error on the list's last line), its flag is set,
giving ``64'hFFFF_FFFF_0000_0000``.


3. Handshakes
=============

A transfer takes place on a rising clock edge at which valid and ready are both
high. Every output but the constant AXI4 fields is driven straight from a
flip-flop, and no input port reaches an output port through logic alone. In
revisions 3 to 5, ``s_axil_bresp[1]`` and ``s_axil_rresp[1]`` are the one exception:
each is decoded from flip-flops of the register slave (the held word address
and the valid flag), with no input port on the path, and that path is timed
against the AXI4-Lite output budget.

The readies below are registered, so they depend only on the state at the
previous edge: ``fr_ready``, ``lane_rd_ready``, ``lane_shrink_ready``,
``m_axi_rready``, ``s_axil_awready``, ``s_axil_wready`` and
``s_axil_arready``. The inputs ``m_axi_arready``, ``lane_list_ready``,
``s_axil_bready`` and ``s_axil_rready`` act at the edge of the transfer.

The AXI4 and AXI4-Lite ports follow the AXI rules in both directions. On the
frontier and lane inputs the block requires no more than the handshake itself,
so a source can lower valid or change the payload before a transfer. The block
holds ``lane_list_valid`` and its entry until the entry is popped.

Two outputs have no backpressure. ``lane_rdata_valid`` gives exactly one pulse
for each accepted read, in the order of the reads, and the data is valid only
in that cycle. ``m_axi_rready`` is 1 in every cycle in which the core is out of
reset, so every R beat is accepted in the cycle it is offered.


4. Transfers
============

Cycle numbers in this section count ``clk`` cycles from a port's transfer
(cycle 0). A read or shrink is accepted by its lane in cycle 1, when it leaves
the port register.

4.1 Descriptors and lines
-------------------------

Descriptors leave the descriptor queue in the order they arrived. The queue
holds 33 descriptors, 32 in its register files and one at its head, and
``fr_ready`` can fall before it is full. A descriptor whose degree is 0
produces no line request and no list entry, and is counted in ``ZERO_DEGREE``
when it reaches the head of the queue, whether or not a lane is enabled. The
list of a descriptor must end below edge offset 2\ :sup:`40`
(``fr_offset + fr_degree`` at most 2\ :sup:`40`).

A list covers lines ``fr_offset >> 3`` to ``(fr_offset + fr_degree - 1) >> 3``
and is fetched as one AXI4 read of one beat a line. Each list starts on a new
line slot of its lane, in the order the lane received its lists. The valid
edges of the first line start at slot ``fr_offset & 7`` and those of the last
line end at slot ``(fr_offset + fr_degree - 1) & 7``.

A descriptor goes to a lane when the lane is enabled, holds no other list
being requested, has at least its credit threshold of free lines and has room
for an entry in its list queue of 32. Lanes are tried in round-robin order
starting after the lane that took the previous list. After a core reset the
search starts at lane 0. When no lane qualifies the descriptor waits at the
head of the queue. The list entry (vertex ID and first valid slot) is pushed
into the lane's list queue when the list is assigned.

Line requests of different lanes are interleaved, one a cycle, in round-robin
order over the lanes that have lines left to request. A lane with no free line
slot or a cycle with no free tag issues nothing.

4.2 Tags and responses
----------------------

A tag (``m_axi_arid``) is outstanding from the first cycle in which
``m_axi_arvalid`` shows it until its R beat is accepted. At most 256 are
outstanding, and no two outstanding requests share a tag. Which free tag is
used next is not specified, and a tag can be reused in any later request once
its beat has been accepted.

R beats can return in any order. The outcomes of a beat are listed below.

=====================================  ==================================================================
Beat                                   Outcome
=====================================  ==================================================================
ID outstanding, ``rresp`` OKAY         The line is written with the list's valid edges and null edges elsewhere, completes and frees its tag
ID outstanding, ``rresp`` not OKAY     The line is written as eight null edges, keeping the end-of-list flag if it is the list's last line, completes, frees its tag and is counted in ``ERROR_LINES`` of its lane
ID not outstanding                     The beat is accepted and dropped, and counted in ``DROPPED_BEATS``; no line, tag or count of any lane changes
=====================================  ==================================================================

Every value of ``m_axi_rresp`` other than OKAY (``2'b00``) is an error,
EXOKAY included. An error line keeps its place in list order, so the lines
after it become visible as usual. A beat for a tag whose AR transfer has not
yet completed breaks the AXI4 protocol, and the block takes it as the
response.

A filled line counts in ``lane_visible_lines`` no later than cycle 6 after its
R transfer when every earlier line of its lane has completed.

4.3 Lane window, read and shrink
--------------------------------

Each lane holds its lines in list order in a ring of 256 line slots. The
visible window runs from the read base to the head, where the head is the end
of the oldest run of completed lines. ``lane_visible_lines`` shows the length
of the window, head minus read base, as it stands in the lane in that cycle.

A read asks for the edge at ``lane_rd_offset`` from the read base. Its base is
the read base after every shrink accepted in an earlier cycle, and the read
keeps that base until it returns, whatever happens later. The read returns the
edge when its offset is below 8 times ``lane_visible_lines`` as the port shows
it in cycle 1. Otherwise it returns the null edge and is counted in
``WINDOW_MISSES`` of its lane. A null edge that lies inside the window (a slot
outside a list, or an error line) is returned as data and is not counted.
Without a fill on the lane, the data is at ``lane_rdata`` no later than cycle 5.
Once it has risen after a reset, ``lane_rd_ready`` is low only while reads
delayed by fills wait in the lane.

A shrink releases ``lane_shrink_lines`` lines from the read base. It is clamped
to the visible lines when it is accepted, which is ``lane_visible_lines`` as
the port shows it in cycle 1. The read base moves at the end of cycle 1, and
``lane_visible_lines`` reflects the shrink from cycle 2, the cycle after
acceptance. A shrink of 0 lines is accepted and changes nothing. The released
line slots are freed for new line requests only after every read accepted
before the shrink has passed the bank stage, so a read accepted before a shrink
always returns the edge it addressed.

The cases in which requests meet on one lane are listed below.

=============================================  =================================================================
Case                                           Outcome
=============================================  =================================================================
Read and shrink in the same cycle              The read uses the read base before the shrink
Shrink, then a read in a later cycle           The read uses the read base after the shrink
Fill and read on the same lane in one cycle    The fill takes the banks and the read waits one cycle; data, order and window outcome are unchanged, and ``lane_rd_ready`` can fall
Read at or past the window edge                Null edge, counted in ``WINDOW_MISSES``
Shrink larger than the window                  Clamped to the visible lines at acceptance
Read or shrink on a disabled lane              Served as on an enabled lane
=============================================  =================================================================

4.4 List port
-------------

The list port of a lane shows the oldest entry of its list queue. An entry is
popped by a transfer on ``lane_list_valid`` and ``lane_list_ready``.
``lane_list_valid`` is low in cycles 1 and 2 after the transfer, and the next
entry appears in cycle 3 when the queue holds one, so a lane takes at most one
pop every three cycles. The edge processor finds the first valid edge of a
list at slot ``lane_list_slot`` of the list's first line and the last at the
record whose end-of-list flag is set.

4.5 Lane enable
---------------

Clearing a bit of ``LANE_ENABLE`` stops new lists for that lane and nothing
else. A list already assigned to the lane is requested, filled and made
visible in full, and reads, shrinks and pops are served as before. No list is
assigned to the lane after the B transfer of the write that cleared the bit.
Setting the bit again lets the lane take lists where its ring stands.

In revision 5 every built lane is enabled from reset, and ``axil_rst_n`` alone
sets every bit again, which acts on a lane that software had disabled as a
write setting its bit would (section 6).

The lane clock stops only when the lane is disabled and idle, and the clock
gate adds no cycle to any transfer. Its conditions are given in Tempest-FBUF
Specification, section 8.


5. Registers
============

The registers are listed below with their reset values by revision.
Addresses are byte addresses, and ``l`` is a lane number below ``LANES``.

============  ==========================  ======  ==============  ===================  ==========================================================
Address       Name                        Access  Reset, rev 1-4  Reset, rev 5         Fields
============  ==========================  ======  ==============  ===================  ==========================================================
0x00          ``LANE_ENABLE``             RW      0               2\ :sup:`LANES` - 1  ``[LANES-1:0]`` enables lane ``l`` for new lists
0x04          ``BLOCK_INFO``              RO      LANES           16 + LANES           ``[3:0]`` number of lanes, ``[7:4]`` ``STEPPING``
0x08          ``TAGS_IN_USE``             RO      0               0                    ``[8:0]`` outstanding tags, 0 to 256
0x0C          ``ZERO_DEGREE``             RO      0               0                    ``[31:0]`` degree-0 descriptors
0x10          ``DROPPED_BEATS``           RO      0               0                    ``[31:0]`` R beats whose ID was not outstanding
0x20 + 4l     ``CREDIT_THRESHOLD[l]``     RW      1               1                    ``[8:0]`` free lines a lane needs to take a list, 0 to 256
0x40 + 4l     ``ERROR_LINES[l]``          RO      0               0                    ``[31:0]`` lines filled from a beat with an error response
0x60 + 4l     ``WINDOW_MISSES[l]``        RO      0               0                    ``[31:0]`` reads at or past the window edge
============  ==========================  ======  ==============  ===================  ==========================================================

In revision 5 ``LANE_ENABLE`` resets with a 1 in each of its ``LANES`` bits,
so every built lane takes lists after reset without a write, and the bits
above ``LANES`` read 0 as before. ``STEPPING`` is 0 in revisions 1 to 4 and 1
in revision 5, so that software can tell the metal stepping apart.

Bits not named in the table read 0 and ignore writes. The counters count up
by one, wrap at 2\ :sup:`32`, are not cleared by a read and are reset only by
``rst_n``. ``LANE_ENABLE`` and ``CREDIT_THRESHOLD`` are reset only by
``axil_rst_n``. The per-lane blocks are 32 bytes apart, so this map serves at
most eight lanes.

``wstrb`` is honoured byte by byte on the RW registers. A write to
``CREDIT_THRESHOLD[l]`` stores the smaller of 256 and the 32-bit value formed
from the written bytes and the register's present value, so 511 stores 256.

The rules of the register slave are listed below. Cycles here are
``axil_clk`` cycles, and the readies rise only outside resets.

===========================================  ==========================================================================================
Case                                         Outcome
===========================================  ==========================================================================================
AW before W, W before AW, or both together   Each is taken when it arrives; the register is written at the ``axil_clk`` edge after the one that takes the later of AW and W, the edge that raises BVALID
Several writes or reads                      One write and one read are in progress at a time; AWREADY and WREADY rise in the cycle after the B transfer and ARREADY in the cycle after the R transfer, and RVALID rises at the ``axil_clk`` edge after the AR transfer
Write and read of one register together      A read whose AR is taken at or before the edge that takes the later of AW and W returns the value before the write, and a later read returns the new value, even before B
Write to an unmapped or read-only address    Ignored, with the response of section 5.1
Read of an unmapped address                  Returns 0, with the response of section 5.1
Counter read as it counts                    The value after the count if the count shows in the ``clk`` cycle that ends at the sampling edge (below), otherwise the value before it
===========================================  ==========================================================================================

A write takes effect in the ``clk`` domain before its B response is given. The
counters are read from the ``clk`` domain on the ``axil_clk`` edge after the
AR transfer, with no synchronizer, which samples them as they stand in the
``clk`` cycle that ends at that edge. Counted in ``clk`` cycles from the port
event that causes it (cycle 0), each counter shows a count from the cycle
below.

=======================  ===========================================================  =================================================
Counter                  Event, cycle 0                                               Shows it
=======================  ===========================================================  =================================================
``DROPPED_BEATS``        R transfer of the beat                                       From cycle 4
``ERROR_LINES[l]``       R transfer of the beat                                       From cycle 6
``WINDOW_MISSES[l]``     ``lane_rdata_valid`` pulse of the read                       From cycle 2
``ZERO_DEGREE``          The descriptor leaves the head of the queue (cycle 3 after   From cycle 3
                         its frontier transfer when no descriptor is ahead of it)
``TAGS_IN_USE``          First cycle in which ``m_axi_arvalid`` shows the tag         From cycle 1 to cycle 1 after the tag's R transfer
=======================  ===========================================================  =================================================

5.1 Responses
-------------

Revisions 1 and 2 answer every access with OKAY. Revisions 3 to 5 answer an
access that cannot act with SLVERR (``2'b10``), so that software sees it. The
outcome of an access depends only on the class of its address, which is
decided by address bits ``[7:2]``. The outcomes are listed below.

==========  ==============  ================  =============  ==============
Class       Write, rev 1-2  Write, rev 3-5    Read, rev 1-2  Read, rev 3-5
==========  ==============  ================  =============  ==============
RW          Made, OKAY      Made, OKAY        Value, OKAY    Value, OKAY
RO          Ignored, OKAY   Ignored, SLVERR   Value, OKAY    Value, OKAY
Unmapped    Ignored, OKAY   Ignored, SLVERR   0, OKAY        0, SLVERR
==========  ==============  ================  =============  ==============

The RW class holds ``LANE_ENABLE`` and ``CREDIT_THRESHOLD[l]``, and the RO
class the other registers of the map. Every other address is unmapped: 0x14
to 0x1C, 0x80 to 0xFC, and the per-lane addresses of lanes at or above the
smaller of ``LANES`` and 8. A build of nine lanes has no per-lane registers
for lane 8, whose credit threshold stays at its reset value of 1 and whose
counters cannot be read.

``BRESP[0]`` and ``RRESP[0]`` are always 0. The cases that the table leaves
open have the outcomes below in revisions 3 to 5.

================================================  =============================================================================================
Case                                              Outcome in revisions 3 to 5
================================================  =============================================================================================
Write to a RW register with ``wstrb`` 0           Nothing changes, OKAY
Write to a RO or unmapped address, any ``wstrb``  Ignored, SLVERR
Write and read of one address together            Each is answered by the class of its address, and the read returns the value before the write
AW and W in either order, or together             The response follows the class of the address of the AW transfer
Access offered as a reset ends                    Waits until its ready rises, then has the outcome of its class
``axil_rst_n`` during a transfer                  The transfer is abandoned without a response, as in revisions 1 and 2
``rst_n`` alone during a transfer                 The response is still given, with the outcome of its class
BVALID or RVALID waiting on ready                 BRESP and RRESP hold their value until the transfer, as RDATA does
================================================  =============================================================================================

No register is added for the response. While BVALID is high no AW is taken,
and while RVALID is high no AR is taken, so the held address of the transfer
being answered cannot change, and the response is formed from it and the
valid flag. BRESP and RRESP are 0 while their valid is low.


6. Resets
=========

Both resets are asserted asynchronously and act through a synchronizer in
their own domain, so the ports of a domain can still complete transfers for a
few cycles after its reset input falls. A transfer on a port of the reset
domain that completes while the reset input is low has no defined outcome,
and its state is cleared by the reset. An AXI4-Lite transfer that completes
while only ``rst_n`` is low is served, and a counter read by it can return any
value. The minimum lengths of the resets and the number of cycles from a reset
input rising to the first transfer are given in Tempest-FBUF Specification,
section 6.

While a domain is in reset, every ready and valid output of its ports is 0 and
``lane_visible_lines`` is 0. The AXI4-Lite port also takes no AW, W or AR while
the core is in reset, from the ``axil_clk`` edge after the core's synchronized
reset is seen. Its readies are registered, so a transfer at the first
``axil_clk`` edge of the core's reset is still taken and served as one made
while only ``rst_n`` is low.

The effect of each reset is listed below.

======================  ==================================================================================================
Reset                   Effect
======================  ==================================================================================================
``rst_n`` alone         The descriptor queue, list contexts, tags, lane rings, list queues and counters are emptied. ``LANE_ENABLE`` and ``CREDIT_THRESHOLD`` keep their values, so the enabled lanes take lists as soon as the core leaves reset. R beats are not accepted during reset, and the memory side must be reset with ``rst_n``, so no beat of a read from before the reset arrives after it. An AXI4-Lite response already due is still given.
``axil_rst_n`` alone    ``LANE_ENABLE`` returns to its reset value of section 5 and every ``CREDIT_THRESHOLD`` to 1. A write or read in progress on the AXI4-Lite port is abandoned without a response. The core goes on: assigned lists complete and the counters keep their values.
Both                    Every state of the block returns to its reset value.
======================  ==================================================================================================

The outcomes of ``axil_rst_n`` alone that differ by revision are listed below.

=========================================  =============================================  =============================================
Case                                       Revisions 1 to 4                               Revision 5
=========================================  =============================================  =============================================
Every built lane, from the reset on        Disabled                                       Enabled
Descriptors during and after the reset     Wait in the queue until a lane is enabled      Assigned to the lanes as usual
A lane that software had disabled          Stays disabled                                 Enabled again, as by a write that sets its bit
=========================================  =============================================  =============================================

In revision 5 the reset acts on a lane that software had disabled in
mid-traffic as an enable does. The list that the lane holds is requested,
filled and made visible in full, every fill in flight is written into its
line, and the lane then takes new lists where its ring stands (section 4.5
and Tempest-FBUF Specification, section 3.9). Such a lane can take a list
from the cycle in which the register block's synchronized reset loads the
enables, while ``axil_rst_n`` is still low.

In the first cycles after a reset ends, an access offered at a port waits until
its ready rises and is then served normally. A read taken just after
``rst_n`` finds an empty window, so it returns the null edge and is counted.
A read of ``LANE_ENABLE`` offered in the first cycle after ``axil_rst_n``
rises, alone or with ``rst_n``, returns the reset value of section 5, and
after ``rst_n`` alone it returns the value held before the reset. A write of
``LANE_ENABLE`` offered in that cycle is made as any other, and a read taken
at or before the edge that takes the later of its AW and W returns the value
before the write. In revision 5 a descriptor offered in the first cycle after
both resets end goes to a lane with no write to ``LANE_ENABLE``.
