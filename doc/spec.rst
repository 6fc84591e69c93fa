.. ----------------------------------------------------------------------------
.. spec.rst
.. Specification of the Tempest-FBUF frontier edge buffer
.. ----------------------------------------------------------------------------

============================
Tempest-FBUF Specification
============================

Tempest-FBUF is the frontier edge buffer of one graph analytics tile. It takes
vertex descriptors, fetches each neighbor list from memory as 64-byte lines
over an AXI4 read master, puts the out-of-order returns back in list order for
each lane, and serves 64-bit edge records to the edge-processor array. The
block is built flat, as one level named ``tempest_fbuf``, in ASAP7 at
1.41 GHz (709 ps), with 36 SRAM macros, about 78,000 synthesized cells and
108,195 placed cells (run SO6, section 2).

The ports, registers and transfer rules are given in Tempest-FBUF Interface.
This document gives the function, the sizes, the pipelines and the physical
design.

The revisions of this specification are listed below.

========  ==========================================================================
Revision  Content
========  ==========================================================================
1         The base design, as described in sections 1 to 14
2         The late change of section 15: hold uncertainty 10 ps and data transition 120 ps, by ECO on the routed database of revision 1
3         The register responses of section 16: SLVERR for bad register accesses, by ECO on the routed database of revision 2
4         The power respin of section 17: clock gates on the macro ports and list entries, spare cells, laid out afresh on revision 3's outline
5         The metal stepping of section 18: lanes enabled from reset and a stepping field, wired from revision 4's spare cells on its routed database
========  ==========================================================================

The RTL of revision 1 is frozen at commit 309ef2d. A later change of the RTL
needs a reason from a report, a review or a failing test.


1. Design
=========

The block is made of the units below, one module a file. Every macro, clock
gate and synchronizer is reached through a wrapper.

==================  ===================  =============================  ====================================================================================================
Unit                Module               Storage                        Function
==================  ===================  =============================  ====================================================================================================
Frontier intake     ``fbuf_intake``      2 x fakeregfile_32x46 (1R1W)   Descriptor queue
Line splitter       ``fbuf_splitter``    flip-flops                     One list context a lane, lane assignment, credit check, AR issue
Tag allocator       ``fbuf_tags``        2 x fakeregfile_128x64 (1R1W)  Free-tag bitmap and tag table
Fill path           ``fbuf_fill``        flip-flops                     R capture, tag lookup, null edges, end-of-list flag, lane write
Lane (x ``LANES``)  ``fbuf_lane``        4 x fakeram_256x128 (1RW)      Banks, read pipeline, shrink, pointers, list queue, clock gate
Reorder scoreboard  ``fbuf_scoreboard``  flip-flops                     Completion bitmap and head advance, one in each lane
Registers           ``fbuf_regs``        flip-flops                     AXI4-Lite slave, lane enables, thresholds, counters
Wrappers            five modules         kit cells and macros           ``fbuf_bank_ram``, ``fbuf_tag_ram``, ``fbuf_queue_ram``, ``fbuf_clock_gate`` and ``fbuf_reset_sync``
==================  ===================  =============================  ====================================================================================================

Data flows from the west edge (descriptors) through the north band (line
requests, responses and the fill path) down into the lanes and out at the
south edge (edge records). The floorplan of section 9 follows that flow.


2. Sizes
========

``LANES`` is the only sizing parameter. It is 8 in the built block, and any
value from 4 to 9 is accepted. Every other size is fixed and is listed below.

==================================  ======================================================
Item                                Size
==================================  ======================================================
Lanes                               ``LANES`` = 8
Data banks                          4 a lane, fakeram_256x128
Line slots                          256 a lane, one bank word in each of the 4 banks
Edges                               8 a line, 64-bit records, 2 in each bank word
Read tags                           256 (``m_axi_arid``, 8 bits)
Tag table                           256 entries in 2 x fakeregfile_128x64, tag bit 7 selects the RAM
Descriptor queue                    32 entries of 92 bits in 2 x fakeregfile_32x46
List queue                          32 entries a lane (vertex ID 31 bits, first slot 3 bits), flip-flops
Completion bitmap                   256 bits a lane
Macros                              32 + 2 + 2 = 36
==================================  ======================================================

Bank ``b`` of a lane holds edges ``2b`` (bits 63:0) and ``2b+1`` (bits
127:64) of every line, and the line slot is the bank address. The list queue
is sized at 256 tags over 8 lanes, so that a lane of one-line lists can keep
its share of tags in flight.

The register map places the per-lane registers 32 bytes apart, so it holds
eight lanes. A build with ``LANES`` = 9 needs a wider map, and none is defined
here.

The first synthesis of the full-size block with ``LANES`` = 8 gave 74,871
cells, 18,960 of them flip-flops, and 10,009 um2 of standard cells (run S1).
The netlist of the frozen RTL has 78,172 standard cells and 10,221 um2. The
routed layout of revision 1 (run SO6) has 108,195 cells without taps and fill
and 14,523 um2, 38% more cells than synthesis. ``LANES`` stays at 8: the
register map addresses no more lanes, and fewer lanes would not carry the
tile's edge rate.

The cells that the layout adds are listed below by kind, as the census of the
layout (``flow/census.py``) counts them on run SO6. The layout removed 2,924
synthesized cells, mostly buffers and gates that repair rebuilt.

====================  ========  ==================================================
Kind                  Cells     Source
====================  ========  ==================================================
Timing repair         23,312    setup repair after placement, the tree and global
                                routing (rebuffered, rebuilt and split logic) and
                                slew repair
Hold                  4,327     hold repair at 12 ps of margin, 1,008 of them in
                                the south band on the lane inputs
Scan enable tree      2,341     fan-out of ``scan_en`` to 19,177 scan flops
Port buffers          1,812     one on every switching port, ten of them put on
                                the scan inputs after routing
Clock tree            846       tree buffers, bank taps and bank buffers, the
                                ``axil_clk`` delay buffers
Tie cells             309       constant macro inputs
All added             32,947
====================  ========  ==================================================

Two thirds of the timing repair cells stand in the north and south bands, where
the fill path, tags and splitter meet the die-wide lane buses. No logic is
added to or removed from the design to move these counts.


3. Operation
============

3.1 Frontier intake
-------------------

Descriptors of 92 bits (vertex ID 31, edge offset 40, degree 21) enter on a
valid/ready handshake and are written into the descriptor queue. The queue
holds 33 descriptors, 32 in two 32 x 46 register files side by side and one at
its head, their output register, and descriptors leave it in order.
``fr_ready`` is registered, so it falls while the queue still has room for the
descriptors that can arrive in the meantime.

A descriptor of degree 0 is removed from the head of the queue and counted in
``ZERO_DEGREE``. It produces no line request and no list entry, and it does not
wait for an enabled lane.

3.2 Line splitting and lane assignment
--------------------------------------

A neighbor list of ``d`` edges at edge offset ``o`` covers lines ``o >> 3`` to
``(o + d - 1) >> 3``. The valid edges of the first line start at slot
``o & 7`` and those of the last line end at slot ``(o + d - 1) & 7``. Every
other slot of a line is valid. The last line carries the end-of-list bit.

The splitter keeps one list context a lane (next line, lines left, first and
last valid slot). The descriptor at the head of the queue goes to the next
lane, in round-robin order after the lane that took the previous list, that
meets every condition below:

- its bit of ``LANE_ENABLE`` is set;
- its list context is free;
- its free lines, 256 minus (alloc pointer minus release pointer), reach its
  ``CREDIT_THRESHOLD``;
- its list queue has room.

When no lane qualifies the descriptor waits. On assignment the list entry
(vertex ID, first valid slot) is pushed into the lane's list queue and the
context is loaded.

Line requests are issued from the active contexts in round-robin order, one
request a cycle in all, each only when its lane has a free line slot and a
tag is free. A hub vertex therefore holds only its own lane, and the other
lanes keep their full rate. The request takes the lane's alloc pointer as its
line slot, and the pointer then moves by one.

3.3 Tags
--------

A free-tag bitmap of 256 bits gives the tag of each request. The tag entry
(lane, line slot, first valid slot, last valid slot, end-of-list bit) is
written into the tag table before the AR transfer is offered, so it is in
place before any response can arrive. The tag is freed when its R beat is
taken by the fill path, and ``TAGS_IN_USE`` counts the tags in use.

3.4 Fill path
-------------

Every R beat is taken (``m_axi_rready`` is 1 out of reset), and the fill path
never stalls. The beat is held in the R register at the north edge, its ID
reads the tag table, and the tag fields are registered straight out of the RAM.
In the next cycle the null mask and lane decode are formed from one 512-bit
register at the middle of the north band, all four banks of the target lane
are written together, and the line's completion bit is set.

Slots outside the line's valid range are written as the null edge. The
end-of-list flag of every record is cleared and is set on the record at the
last valid slot of a list's last line. A beat with an error response is
written as eight null edges, keeps the end-of-list flag of a last line,
completes as usual and is counted in its lane's ``ERROR_LINES``. A beat whose
ID is not outstanding is dropped and counted in ``DROPPED_BEATS``.

A fill holds the lane's banks for one cycle and stalls that lane's read for
that cycle. A lane therefore sustains eight edges, one line, every nine
cycles, which is 888 edges per 1,000 cycles.

3.5 Reorder scoreboard
----------------------

Each lane keeps a 256-bit completion bitmap, one bit a line slot. In every
cycle the head advances over 0 to 4 contiguous completed lines starting at the
head, and their bits are cleared. The advance takes exactly one cycle, because
each advance decides the next window, and ``lane_visible_lines`` is loaded in
the same cycle from the next head.

3.6 Lane pointers, read and shrink
----------------------------------

A lane is a ring of 256 line slots. Four pointers of 9 bits (a wrap bit and
an 8-bit slot) move around it in the order below, and each only moves
forward.

================  ===================================================================
Pointer           Moves
================  ===================================================================
Release           When the lines of an accepted shrink are freed
Read base         When a shrink is accepted
Head              When completed lines at the head are found in the bitmap
Alloc             When a line request is issued
================  ===================================================================

The visible window is the lines from the read base to the head, and
``lane_visible_lines`` is head minus read base. The free lines are 256 minus
(alloc minus release).

A read is accepted in the cycle after its port transfer. At acceptance its
slot (read base plus ``offset[10:3]``) and its window check
(``offset[10:3]`` below head minus read base) are fixed, and the read keeps
them until it returns. A read outside the window returns the null edge and is
counted in ``WINDOW_MISSES``. A fill that takes the banks delays the read by a
cycle but cannot change its result. Reads return in order, one
``lane_rdata_valid`` pulse each. ``lane_rd_ready`` is registered, so the read
pipeline has a skid buffer deep enough to keep every accepted read through a
burst of fills.

A shrink is also accepted in the cycle after its transfer. It is clamped to
head minus read base, and the read base moves by the clamped count at the end
of that cycle, so ``lane_visible_lines`` shows it in the next cycle. The
release pointer follows only after every read accepted before the shrink has
passed the bank stage. The read base and the release pointer are separate
for this reason: a read keeps its slot after the window has moved past it,
and the slot cannot be reallocated and refilled under it.

3.7 List port
-------------

Each lane has a list queue of 32 entries in flip-flops. The port shows the
oldest entry, its vertex ID and the first valid slot of its first line, and
the edge processor pops it when it starts the list. Because each list starts
on a new line slot and the lines of a lane hold their lists in order, the edge
processor can walk a list from that slot to the record with the end-of-list
flag.

3.8 Registers
-------------

The register block is an AXI4-Lite slave on ``axil_clk``. The configuration
registers (``LANE_ENABLE`` and ``CREDIT_THRESHOLD``) are in the ``axil_clk``
domain, and the status counters are in the ``clk`` domain, read with no
synchronizer over the synchronous crossing. Lane enables reset to 0, so no
list is assigned until software enables a lane. In revision 5 they reset to
1, so every built lane takes lists from reset (section 18). Thresholds reset to 1 and
saturate at 256, and a threshold of 256 gives a lane a new list only when its
ring is empty.

3.9 Lane disable
----------------

Clearing a lane enable only stops new lists for that lane. The lane finishes
its active list, fills every line in flight, and serves reads, shrinks and
list pops as before. Its clock stops when it is idle, under the conditions of
section 8.


4. Pipeline and latency
=======================

Cycle 0 is the transfer at the port, and each row names the register loaded
at the end of that cycle. The two latency budgets and their pipelines are
given below.

=====  ==============================================  ============================================================
Cycle  Read request to edge data                       AXI4 response to visible entry
=====  ==============================================  ============================================================
0      Request register at the south edge              R register at the north edge
1      Window check, slot and bank address into banks  Tag RAM read address
2      Bank access, 8:1 edge select                    Tag fields registered straight out of the RAM
3      Output register at the south edge               Null mask and lane decode, bank write, bitmap set
4      Edge valid at the port                          Head advance, ``lane_visible_lines`` loaded from the next head
5      Spare                                           Line counted at the port
6                                                      Spare
=====  ==============================================  ============================================================

Without contention, an edge must be valid at the lane port by cycle 5
(``read_latency_cycles`` at most 5), and a filled line at the head must be
counted in ``lane_visible_lines`` by cycle 6 (``fill_latency_cycles`` at most
6). The sustained rate of every lane must reach 880 edges per 1,000 cycles
(``lane_edges_per_kcycle``, lowest lane) with lists of whole lines, every ring
full and a read offered in every cycle.

The tag RAM read cycle holds only the RAM and a register, because a RAM read,
lane decode and a die-wide fan-out in one cycle come to about 770 ps at RVT
(an estimate). The 512-bit fill register sits at the middle of the north band,
so that no lane is more than half the die away.


5. Clocks
=========

The clocks are listed below. Both clock pins are driven from the tile, and
``axil_clk`` is a synchronous divide-by-two of ``clk`` whose rising edges
coincide with every other rising edge of ``clk``.

============  ========================  =====  =======
SDC clock     Pin                       Mode   Period
============  ========================  =====  =======
``clk``       ``clk``                   func   709 ps
``axil_clk``  ``axil_clk``              func   1418 ps
``scan_clk``  ``clk`` and ``axil_clk``  shift  4000 ps
============  ========================  =====  =======

Clock uncertainty is 21 ps for setup and 5 ps for hold within a clock. The
crossings between ``clk`` and ``axil_clk`` are synchronous and timed, with no
synchronizer. The two clock pins may arrive up to 20 ps apart at the block
boundary, so that skew is added to the uncertainty of every path between the
two clocks in both directions: 41 ps for setup and 25 ps for hold.


6. Resets
=========

6.1 Effect of each reset
------------------------

``rst_n`` resets the core (``clk`` domain) and the AXI4 read link, and
``axil_rst_n`` resets the register block (``axil_clk`` domain). Both are
asynchronous active-low inputs. Each is synchronized in its own domain by
``fbuf_reset_sync`` (two flip-flops) and then acts synchronously, because no
ASAP7 scan flip-flop has an asynchronous reset. One more register stage,
copied for each unit and lane, carries the synchronized reset to its loads
within 709 ps.

While a domain is in reset none of its ports accepts a transfer. The
AXI4-Lite port also refuses transfers while the core is in reset, because the
status counters sit behind it. The memory side and the interconnect of the
AXI4 read link are reset with ``rst_n``, so no response to a read from before
a core reset arrives after it. A beat that arrives anyway with an ID that is
not outstanding is dropped and counted.

The effect of each reset alone is given below.

======================  =====================================================================================
Reset                   Effect
======================  =====================================================================================
``rst_n`` alone         Empties the descriptor queue, list contexts, tags, lane rings, list queues and counters. The configuration registers keep their values, so enabled lanes take lists as soon as the core leaves reset.
``axil_rst_n`` alone    Returns ``LANE_ENABLE`` to 0 (to every lane enabled in revision 5) and the thresholds to 1, and abandons an AXI4-Lite transfer in progress. The core drains its assigned lists and keeps its counters.
Both                    Every state returns to its reset value.
======================  =====================================================================================

6.2 Minimum length
------------------

Each reset must stay low long enough for its synchronizer, its reset pipeline,
the lane clock gates' enable latch and the other clock domain to see it. The
steps are counted below in cycles of the reset's own clock, from the worst
arrival of the falling input, just after a rising edge.

=======================================================  ================  =========================  ==============
Step                                                     ``rst_n``, lanes  ``rst_n``, register block  ``axil_rst_n``
=======================================================  ================  =========================  ==============
Input sampled by the first synchronizer flop             1                 1                          1
Second synchronizer flop                                 1                 1                          1
Reset pipeline register                                  1                 1                          1
Clock gate enable latch, bounded at one cycle            1                 none                       none
Next ``axil_clk`` edge takes the core reset              none              2                          none
Register block refuses for one whole ``axil_clk`` cycle  none              2                          none
Flip-flops load their reset values                       1                 none                       1
Sum                                                      5 clk             7 clk                      4 axil_clk
=======================================================  ================  =========================  ==============

The longest path for ``rst_n`` is 7 ``clk`` cycles, which is rounded up to
whole ``axil_clk`` cycles. ``rst_n`` must therefore stay low for at least
8 ``clk`` cycles (4 ``axil_clk`` cycles), and ``axil_rst_n`` for at least
4 ``axil_clk`` cycles (8 ``clk`` cycles). The lane enables that
``axil_rst_n`` clears reach the ``clk`` domain on the edge at which they are
loaded, because the crossing is synchronous. Deassertion may come at any time,
and the two resets may be asserted together or in either order.

6.3 First transfer after reset
------------------------------

After ``rst_n`` rises, the readys of the core ports rise after the 4th rising
edge of ``clk``, and the first transfer on a core port can complete on the 5th.
After ``axil_rst_n`` rises, alone or with ``rst_n``, the first AXI4-Lite
transfer can complete on the 5th rising edge of ``axil_clk``. After ``rst_n``
alone, the first AXI4-Lite transfer can complete on the 6th or 7th rising edge
of ``clk``, depending on which ``clk`` edges carry an ``axil_clk`` edge. In
test mode, where the synchronizers are bypassed, both first transfers can
complete on the 3rd rising edge of their clock.

An access offered in the first cycle after a reset ends waits until its ready
rises and is then served as usual. A read taken right after ``rst_n`` finds an
empty window, so it returns the null edge and is counted.


7. Modes
========

The block has three modes, listed below.

=======  ===========  =============  =====================  ==================================================================================================
Mode     ``scan_en``  ``test_mode``  Clocks                 Use
=======  ===========  =============  =====================  ==================================================================================================
func     0            0              ``clk``, ``axil_clk``  Normal operation
shift    1            1              ``scan_clk``           Scan shift through the 16 chains
capture  0            1              ``clk``, ``axil_clk``  The function of func, with the lane clock gates open and the reset synchronizers bypassed (section 6.3)
=======  ===========  =============  =====================  ==================================================================================================

In shift mode both clock pins carry ``scan_clk``, every flip-flop shifts, the
lane clock gates are held open through their test enable and the reset
synchronizers are bypassed, so the reset pins drive the reset pipeline
directly. Every port but the clocks has a budget of 1,600 ps, 40% of the shift
period, in shift mode.


8. Lane clock gates
===================

Each lane's interior flip-flops and its four banks are clocked through one
clock gate in ``fbuf_clock_gate``, whose test enable is ``test_mode``. The RTL
writes it as ICGx1 RVT, and the layout sets it to ICGx3 LVT, the same function
at three times the drive, so that it scales between corners as the tree
buffers do (section 11). The
lane's port registers, inputs and outputs, are on the ungated clock. The gate
is open while any of the conditions below holds:

- the lane's reset is active;
- the lane is enabled;
- the lane holds allocated lines (alloc differs from release);
- a fill for the lane is in flight, from tag allocation to the bitmap set;
- the lane's list queue holds an entry;
- the splitter holds a list context for the lane;
- a line request or list entry is on its way from the splitter to the lane;
- a read or shrink is in the lane's port registers or pipeline, or a shrink
  waits to release its lines.

The RTL has no term of its own for a fill in flight. The fill's line is
allocated from its line request until a shrink releases it, and a shrink
releases only lines inside the visible window, which are complete, so the
allocated-lines term holds the gate open for every fill.

The conditions outside the lane (reset, enable, splitter, fill path and port
registers) come from ungated flip-flops, so a closed gate reopens for them. The
enable is latched in the low phase of ``clk``, so a condition held in a
flip-flop during a cycle clocks the lane at the end of that cycle, and the
gate adds no latency to a read or shrink.
A lane with no allocated line has an empty window, so every read that reaches
a closed lane returns the null edge.


9. Floorplan
============

9.1 Outline
-----------

The outline is a rectangle 1.3 times as wide as it is high, sized so that the
synthesized cells and the macros fill 60% of the core at the start. It was
frozen with the RTL and serves both revisions. The derivation is shown below.

====================================  =====================  =====================================
Item                                  Value                  Source
====================================  =====================  =====================================
Standard cells                        10,221 um2             78,172 synthesized cells
Banks                                 44,940 um2             32 x 16.72 x 84 um
Register files                        769 um2                4 macros
Macros in all                         45,709 um2
Core area                             93,217 um2             (10,221 + 45,709) / 0.60
Core height                           267.84 um              square root of (93,217 / 1.3), to 2.16 um
Core width                            348.192 um             1.3 x 267.84, to 0.432 um
Die                                   352.512 x 272.160 um   2.16 um margin on every side
Die area                              95,940 um2             limit 96,000 um2
====================================  =====================  =====================================

Heights are a whole number of rows (0.27 um) and M4 tracks (0.048 um), and
widths a whole number of sites (0.054 um) and M5 tracks (0.048 um). The
core's starting utilization is 60.0%.

9.2 Banks
---------

The 32 banks (16.72 x 84 um, pins on M4 on one side, M1 to M4 blocked) stand
in two rows of 16 columns and take about half of the core. Each lane is a
2 x 2 group of banks. Its west column is mirrored (MY) and its east column is
not (R0), so the pin edges of all four banks face one channel in the middle of
the lane. Lanes are placed in order 0 to 7 from west to east.

The lane pitch is 347 / 8 = 43.4 um. Two bank columns take 33.4 um of it,
which leaves a channel of about 10 um. The channel holds the lane's bank
drivers, read select and scoreboard. Its rows are shorter than 14 um, so the
project's own tap script places their taps, because the stock tap command
leaves such rows without them. The two bank rows take 168 um of the height,
and the remaining 99 um is split between the north and south bands.

9.3 Bands and pins
------------------

The placement of the other logic follows the data flow, as listed below.

======================  ====================================================================================
Region                  Contents
======================  ====================================================================================
North band              AXI4 read interface and R register, tag RAMs, fill pipeline, the 512-bit fill register at the middle
North-west corner       Descriptor queue RAMs, intake and splitter, next to the frontier pins
Lane channels           Bank drivers, read select, scoreboard and pointers of each lane
South band              Each lane's port registers and list queue, under the lane and its own pins
South-west corner       Register block, by the AXI4-Lite pins
West edge, middle       Clock pins, then reset and scan pins
======================  ====================================================================================

The 512-bit write bus runs east to west across the north band and down each
lane's channel on M5 and M7 over the banks. The AXI4 read pins are on the
north edge, the lane pins on the south edge below their lanes, and the
frontier, AXI4-Lite, clock, reset and scan pins on the west edge.

9.4 Layers
----------

Signals are routed on M2 to M7, and clock trunks on M5 to M7. M8 and M9 carry
only power.


10. Power grid
==============

The grid has M1 and M2 rails on the standard cell rows, M5 and M6 straps, and
an M8 and M9 mesh whose M9 straps are the block's supply pins. The banks' M4
supply pins are joined by M5 straps in a grid of their own over the macros.

Static IR drop must stay within 3% of the supply on each rail, which is
18.9 mV at 0.63 V. The macro power taken for the analysis is listed below.

======================  =====  ========  ==========
Macro                   Count  Each      Total
======================  =====  ========  ==========
fakeram_256x128         32     4 mW      128 mW
fakeregfile_128x64      2      1.5 mW    3 mW
fakeregfile_32x46       2      1.5 mW    3 mW
All macros                               134 mW
======================  =====  ========  ==========

The power of the standard cells is taken from the final netlist with its
parasitics on the workload run of the testbench.


11. Clock tree
==============

One tree from ``clk`` reaches the 36 macros and the flip-flops. Each lane's
interior flip-flops and banks hang below that lane's clock gate. Every port
register, the lane port registers included, is on an ungated leaf, and all
port registers are balanced to within 30 ps of their mean arrival at every
corner. ``axil_clk`` has its own small tree at the register block, delayed at
its root by a chain of BUFx2 cells to the arrival of ``clk``.

The tree is built of LVT buffers with no skew on purpose. Its trunks, the nets
that reach no register or macro, are routed on M5 to M7, whose resistance is a
quarter of that of M2 and M3. Wire delay does not scale with the corner, so a
branch that crosses the die on low metal keeps its delay at FF while a local
branch speeds up, and the ungated port registers then arrive late at FF
against the gated flops, which costs hold delay on every lane input. For the
same reason the lane clock gates are set to LVT in the layout.

The insertion delay, 350 to 380 ps at SS (run C6), is spent as listed below
for a flop behind a lane gate, read from the worst setup path of run C6 and
the worst hold path of run C5. The ungated flops reach the same arrival
through six levels of the die-wide tree. Every port path pays the 5% derate on
the whole latency at both ends, so 100 ps of latency costs about 10 ps of
setup at SS and 5 ps of hold at FF on the port paths. Settings that should
have made the tree shallower (a slower slew aim and larger sink clusters, runs
C3 and C4) did not shorten it.

====================================  ===========  ===========
Segment                               SS           FF
====================================  ===========  ===========
Port to the lane gate (3 levels)      140 ps       77 ps
Lane gate                             35 ps        18 ps
Lane tree (4 levels)                  177 ps       97 ps
All                                   352 ps       192 ps
====================================  ===========  ===========

Every clock net is held to 120 ps of transition at SS, the limit of revision
2, since the late change freezes the tree. Run C6's slowest clock pin reads
90 ps.

Each bank input has a 50 ps hold requirement, on 4,416 pins (138 a bank).
The banks are clocked ahead of the flip-flops that drive them, from an earlier
tap added after the tree is built. A BUFx12f LVT tap hangs on the net of the
lane's tree whose arrival is closest to the aim, and a BUFx6f LVT buffer
stands at each bank clock pin. The advance is sized for the hold
requirement, the 10 ps hold uncertainty of revision 2 and 5 ps of margin, less
the fastest clock-to-output and wire delay of the drivers: 50 + 10 + 5 - 30 =
about 35 ps, which is an estimate from typical cell delays. The advance also
adds to the time of the bank read path. Hold buffers must stay under 7% of the
cell area.

The advance reached in run C6 is listed below (the mean arrival of the lane's
flops less that of its banks, late at SS and early at FF). No bank input has a
hold buffer. Before run C5 the tap chain of RVT cells took up to 220 ps, more
than the lane tree gives from its gate, so three lanes could not reach the
aim of 50 ps. With the LVT gate and tap cells every lane reaches it at SS,
but a tap can only hang on one of the tree's nets, so five lanes are advanced
further than the aim.

====  ==========  ==========  ===================
Lane  SS          FF          Bank hold buffers
====  ==========  ==========  ===================
0     99.5 ps     54.1 ps     0
1     93.5 ps     49.8 ps     0
2     58.5 ps     34.7 ps     0
3     51.8 ps     31.1 ps     0
4     46.3 ps     27.7 ps     0
5     87.1 ps     51.1 ps     0
6     80.2 ps     45.5 ps     0
7     76.5 ps     40.5 ps     0
====  ==========  ==========  ===================


12. Test
========

Every flip-flop is a scan flip-flop (SDFH, output QN), so each chain inverts
its data at every flip-flop. There are 16 chains, stitched by location after
global placement. The ``axil_clk`` domain has a chain of its own (chain 15,
``scan_in[15]`` to ``scan_out[15]``), so no chain mixes clocks. The other 15
chains hold the ``clk`` domain and are balanced in length. ``test_mode``
holds the clock gates open and bypasses the reset synchronizers. A project
script shifts a pattern through every chain of the final netlist in shift
mode.

Every scan port meets a buffer at its pin, as every other switching port does.
Setup repair in placement turns the buffers of some scan inputs into inverter
pairs, because the chains are stitched again by clock leaf only after the
clock tree is built. The layout's closure stage, after routing, puts a buffer
beside the pin of each input that has none (ten scan inputs in run SO6),
places only the new cells and routes only their nets again, so that the rest
of the routed layout and its timing stay as they were.


13. Timing budgets
==================

Setup is timed at SS, 0.63 V, 100 C, with 5% OCV, and hold at SS and FF. The
budgets below follow from the period, the uncertainty and the port delays.

========================================  ==========================================================
Item                                      Budget
========================================  ==========================================================
Setup, inside one clock                   709 - 21 = 688 ps, with 5% derate
Lane port paths inside the block          709 - 460 = 249 ps, and 198 ps after 21 ps of uncertainty and the 30 ps register window
AXI4 read paths inside the block          709 - 320 = 389 ps
Frontier paths inside the block           709 - 280 = 429 ps
AXI4-Lite paths inside the block          1418 - 640 = 778 ps
Crossings between clk and axil_clk        41 ps setup and 25 ps hold uncertainty
Macro clock to read data                  218 ps typical, 240 ps with its 10% derate
Macro setup and hold                      50 ps each
Max transition, data nets                 160 ps
SLVT share of cells                       32% at most
Hold buffer area                          under 7% of the cell area
Static IR drop                            3% a rail
========================================  ==========================================================

The lane ports are the tightest budget. A port register at the south edge
leaves 198 ps for its own logic, so the lane's read and shrink inputs go
straight into flip-flops and every lane output is driven from one. The head
advance is the tightest path inside a lane, and it needs LVT cells or a
one-hot head to stay within the SLVT share. The macros have only a typical
view, so every figure that rests on them is an estimate.

Every port is driven by a BUFx4_ASAP7_75t_R and loaded with 4 fF. The AXI4
fields that the protocol fixes (``m_axi_arlen``, ``m_axi_arsize``,
``m_axi_arburst``, ``s_axil_bresp[0]``, ``s_axil_rresp[0]``) and the low six
bits of ``m_axi_araddr`` are constant outputs, and ``m_axi_rlast`` is an
unread input because every burst has one beat.


14. Protocol model
==================

The reorder path restores the order of the AXI4 reads, so its protocol was
model-checked before its RTL was written. Two Murphi models run at the
smallest size at which requests collide (2 lanes, 4 lines a lane, 4 tags).
The first covers the messages (descriptor, line request, tag, response, fill,
head advance, read, shrink, credit) and treats an unexpected message as an
error. The second covers the fill and scoreboard pipeline cycle by cycle, with
its tables and only the stalls and bypasses of section 4. Both check tag and
slot ownership, data, list order and deadlock. Their results, what they leave
out and the decisions made in writing them are given in Tempest-FBUF Protocol
Model, and each counterexample is a case of the testbench.


15. Revision 2: late change
===========================

Revision 2 is revision 1's routed database with the hold and slew limits of
the next stepping. It is made by an ECO on that database, and the RTL,
constraints and scripts of revision 1 stay as they are, so that revision 1 can
still be rebuilt. The limits that change are listed below. Each mode (``func``,
``shift``) is read with ``constraints/late_change.sdc`` on top.

============================================  ==========  ==========
Limit                                         Revision 1  Revision 2
============================================  ==========  ==========
Hold uncertainty, SS and FF                   5 ps        10 ps
Hold uncertainty between clk and axil_clk     25 ps       30 ps
Max transition, data nets, SS                 160 ps      120 ps
Setup at SS                                   met         met
============================================  ==========  ==========

The RTL, macros, pins and their order, the outline, the clock tree and the
power grid are frozen. The revision 2 netlist must be proved equivalent to the
unchanged RTL, and revision 2 has a sign-off configuration of its own
(``signoff/tempest_fbuf_eco.toml``) with the same limits as revision 1 but for
the two above.

15.1 Change count
-----------------

An instance counts as changed if it is added, removed, resized (its cell
differs, a swap of threshold voltage included) or moved (its place or
orientation differs). Each instance counts once. Fill and decap cells are not
counted, because they are taken out and put back around every placement
change. Tap cells and macros are compared like the other instances.

The base is the smaller of two counts: the standard cells of the synthesized
netlist (78,172) and the instances of revision 1 without macros, taps, fill
and decap (108,195 in run SO6). At most 3% of the base may
change, which is 2,345 instances. The ECO script stops with an error after any
step that passes this count. The sign-off configuration bounds the sum of the
sign-off command's own counts (cells added, removed, resized and moved) by the
same number. That command counts a resized cell that was also moved twice, so
its sum can only be higher.

15.2 Steps
----------

The ECO runs the steps below on one database. After each step it records the
figures of section 15.3 and stops with an error if the change count passes
the budget or if the worst setup slack at SS falls below the smaller of 0 and
its value at the start.

1. The routed database of revision 1 is read with the SS and FF libraries,
   its wires are extracted, and both modes are timed at both corners.
2. Fill is removed and an incremental global route is opened.
3. Data nets over 120 ps at SS are repaired by buffering and sizing.
4. Setup. Cells on the worst late path of each end with less than 2 ps of
   setup slack at SS take a faster threshold voltage, one at a time. A swap is
   kept only if hold through the cell stays above 2 ps or where it was.
5. Hold by slower cells. Cells on the worst early path of each end with less
   than 2 ps of hold slack take a slower threshold voltage, or else another
   drive of the same voltage. A change is kept only if the end gains hold, the
   worst setup slack and TNS at SS do not change, and the setup slack and hold
   slack through the cell stay above 2 ps or where they were.
6. Hold by a buffer. Where an early path shares its cells with late paths that
   have no slack to give, a BUFx2 is put in front of the register. The three
   threshold voltages are tried from the fastest, and the slowest that leaves
   2 ps of setup slack at that register is kept.
7. Where an end still misses hold, the layout tool's own hold repair takes it,
   without breaking setup.
8. Every instance of revision 1 that kept its cell and place is locked, the
   new and resized cells are legalized, and the lock is taken off again. A
   swap of threshold voltage keeps the cell's layout, so such cells stay
   locked.
9. Every net on a pin of a new or legalized cell loses its wires, the
   incremental global route is closed and the detailed router connects those
   nets.
10. The fill cells of revision 1 that still fit are put back under their own
    names, and new fill closes the gaps.
11. The wires are extracted again and the figures recorded. The database, DEF
    and netlist are written, and the GDS is merged by the layout flow's own
    step.
12. The ECO fails if hold misses at either corner in either mode, setup misses
    at SS, a data net is over 120 ps at SS or the router leaves a violation.

Swaps of threshold voltage are the first choice because the three flavors of
an ASAP7 cell share one layout, so no wire has to change.

15.3 Results
------------

The figures below come from run E3, the ECO on the routed layout of revision
1 of release 1.1 (signed off as SO6), and from run SO7, the sign-off command's
run on its result. Run E2 on the layout of release 1.0 and run E4 of release
1.2 gave the same figures. The start and the ECO's own figures use the layout tool's
extraction. Slack is in ps, and hold is the worst over all ends of the mode
at that corner, timed with the limits of revision 2.

==================================  ==========  ==========  ==========
Figure                              Start       ECO         Sign-off
==================================  ==========  ==========  ==========
Setup WNS, SS, func                 +3.5        +3.5        +3.5
Setup TNS, SS, func                 0.0         0.0         0.0
Hold WNS, FF, func                  +4.0        +4.0        +4.0
Hold WNS, FF, shift                 +3.9        +3.9        +2.9
Hold WNS, SS, func                  +14.1       +14.1       +12.4
Hold WNS, SS, shift                 +4.4        +4.4        +7.1
Data nets over 120 ps, SS           5           0           0
Clock nets over 120 ps, SS          0           0           0
==================================  ==========  ==========  ==========

Revision 1 already meets hold with 10 ps of uncertainty, because its hold
repair kept 12 ps of margin, so the ECO only repairs five data nets over
120 ps. It added one buffer and resized five cells, 6 of a budget of 2,345
(7 in the sign-off command's count, which also counts one resized cell that
the legalizer shifted).
The run on the development database (run E1, an older layout of revision 1
that missed setup by 7 ps) exercised the setup and hold steps as well: it
resized 91 cells and met both limits.

15.4 Preparation in revision 1
------------------------------

The 3% cap is fewer than the inputs of 17 banks, so revision 1 is built for
the change. The bank clock advance of section 11 already counts 10 ps of hold
uncertainty, and hold repair in revision 1 aims 12 ps past the 5 ps of
uncertainty in both modes and at both corners. Before revision 1 is frozen it is timed against the
limits of revision 2, and its failing endpoints and over-limit nets together
must come to fewer than 1,500.


16. Revision 3: register responses
==================================

Revision 3 is revision 2's routed database with one functional change of the
register slave. A write to a read-only or unmapped address is still ignored
but is answered with BRESP SLVERR, and a read of an unmapped address still
returns 0 but is answered with RRESP SLVERR, so that software sees a bad
access. Every other access keeps its outcome and OKAY. The outcome of each
address class and of the cases around it is given in Tempest-FBUF Interface,
section 5.1. Revision 3 keeps every limit of revision 2.

16.1 Patches
------------

The RTL, bench, constraints and scripts of revision 1 stay as they are, so
that revisions 1 and 2 can still be rebuilt. A change of RTL or bench made by
an ECO is a patch in ``eco/``, and ``make`` applies it to a copy in
``build/rev3/src`` together with a design description that names the copy.
Four patches make revision 3.

========================  =====================================================================
Patch                     Change
========================  =====================================================================
``fbuf_regs.patch``       ``s_axil_bresp[1]`` and ``s_axil_rresp[1]`` decoded from the held word address and the valid flag
``fbuf_ref.patch``        The reference model gives each address its class and expected response
``fbuf_tb.patch``         Every B and R transfer compared with the model, and the register run extended
``fbuf_regs_tb.patch``    A new bench of the register slave alone, at any lane count
========================  =====================================================================

The block's bench runs the built size of eight lanes, where every per-lane
word belongs to a lane, so the rule that the per-lane words of lanes at or
above the smaller of ``LANES`` and 8 are unmapped has no address to act on
there. The register slave's own bench (``make rev3-lanes``) runs it at one,
four, eight and nine lanes. It reads every word of the map from reset, writes
each with all ones, reads each again, and then writes the first 16 words with
partial and empty strobes, taking AW and W in each order and leaving B and R
waiting on ready for up to two cycles. Each response, each read value, and the
enable and threshold outputs of every lane after each write are compared with
the register table and the response table of Tempest-FBUF Interface, section
5; BRESP and RRESP must be 0 while their valid is low and hold while it waits.
At nine lanes it thus sees lane 8 keep a credit threshold of 1 while every
word is written. It fails on revision 1's register slave, and on each of six
hand-made mutants of the patched one at one lane count or more (runs record
L1).

16.2 Logic
----------

A write is answered with SLVERR unless its word address (address bits
``[7:2]``) is 0 or 8 to 15, and a read unless its word address is 0 to 4 or 8
to 31, with the per-lane words counted only for lanes below the smaller of
``LANES`` and 8. The response bit is that decode ANDed with ``s_axil_bvalid``
or ``s_axil_rvalid``, so it is 0 while no response is offered and never
unknown after reset.

No flip-flop is added. The register slave refuses AW while BVALID is high and
AR while RVALID is high, so the held word address of the transfer being
answered cannot change until its response is taken, and the response stays
stable for as long as the handshake waits. The path runs from the
``axil_clk`` registers of the slave to two output ports, with no input port on
it, and is timed against the AXI4-Lite output budget of 640 ps.

16.3 Steps
----------

The ECO is a scripted stage (``make rev3``) on revision 2's routed database.
It runs the steps below and records the figures of section 16.4 after each,
stopping with an error if the change count passes 782 instances (1% of the
78,172 standard cells of revision 1's synthesized netlist, counted as in
section 15.1) or if setup at SS falls below the smaller of 0 and its value at
the start.

1. The patched RTL is synthesized in whole with revision 1's script. Its
   netlist stands for the patched RTL in sign-off's equivalence checks.
2. The fan-in cones of ``s_axil_bresp[1]`` and ``s_axil_rresp[1]`` are taken
   from that netlist back to its registers, which keep their names in the
   layout: 11 cells whose leaves are the outputs of 14 registers.
3. The routed database of revision 2 is read with the SS and FF libraries,
   extracted and timed in both modes with the limits of revision 2. Fill is
   removed and an incremental global route is opened.
4. The cone's cells are created and connected by query, each leaf to the
   output net of its register in the layout. The tie cell that fed each of
   the two port buffers is removed, and the cone's output takes its net, so
   the port buffers stay.
5. Each new cell is put at the middle of the cells on its nets, and only the
   new cells are legalized, every other instance being locked.
6. Nets over the 120 ps limit at SS are repaired by buffering and sizing,
   and hold is repaired where it misses, without breaking setup.
7. Every net on a pin of a new cell, the register outputs that gained a load
   among them, loses its wires and is routed again.
8. Fill is put back, the wires are extracted, and the database, DEF, netlist
   and GDS are written.

The ECO fails if hold misses at either corner in either mode, setup misses at
SS, a data net is over 120 ps at SS or the router leaves a violation.
Revision 3's netlist is then proved equal to the patched RTL, and, register
by register in every mode, equal to revision 2's netlist on every output but
``s_axil_bresp`` and ``s_axil_rresp``.

16.4 Results
------------

The figures below come from run E5 of release 1.2, the ECO on revision 2's
layout as ECO run E4 of the same build made it. The ECO's own timing uses the
layout tool's extraction, with the limits of revision 2, in ps. The sign-off
figures of revisions 2 and 3 (runs SO9 and SO10) are given in the runs record
of release 1.2.

==================================  ==========  ==========
Figure                              Start       ECO
==================================  ==========  ==========
Setup WNS, SS, func                 +3.5        +3.5
Setup TNS, SS, func                 0.0         0.0
Hold WNS, SS, func                  +14.1       +14.1
Hold WNS, FF, func                  +4.0        +4.0
Hold WNS, SS, shift                 +4.4        +4.4
Hold WNS, FF, shift                 +3.9        +3.9
Data nets over 120 ps, SS           0           0
==================================  ==========  ==========

The change count is 19 of 782: the 11 cells of the cones and six buffers of
slew repair added, and the two tie cells removed. No cell of revision 2 was
resized or moved. The cone's cells stand beside the register slave in the
west of the die, between x = 8 and 23 um and y = 46 and 127 um, and the
removed tie cells stood at the south-west corner beside the port buffers.
The synthesized cone used the smallest gates, which cannot drive the 45 to
125 um from the registers to the ports within the slew limit, so eight nets
were over 120 ps after the patch and slew repair added the six buffers. Hold
needed no repair, and 31 nets were routed again with no router violation.
On their own paths the responses have at least 292.3 ps of setup slack at SS
(``s_axil_bresp[1]``, 379.7 ps for ``s_axil_rresp[1]``) and at least 80.4 ps
of hold slack at FF (``s_axil_rresp[1]``, 114.9 ps for ``s_axil_bresp[1]``).



17. Revision 4: power respin
============================

Revision 4 is a full-layer respin of revision 3 for power. It keeps revision
3's function, cycle timing, outline, pins and pin order, so that it drops into
the tile unchanged, and it must draw at most 288 mW on the workload, 20% below
revision 3's 360.6 mW (run SO10), with a standard-cell area no larger than
revision 3's 14,523.7 um2. Every other limit of revision 2 holds from the
start. The block is synthesized, placed, clocked and routed afresh on revision
3's outline.

The RTL of revision 4 is a patch set on revision 3's patched copy
(``eco/rev4``), applied by ``make rev4-src`` into ``build/rev4/src``. The
patches read as the difference from revision 3, revisions 1 to 3 stay
buildable from the same tree, and revision 3's bench and reference model come
with the copy unchanged. Revision 4 is judged on that bench as it is.

17.1 Where the power goes
-------------------------

Revision 3's workload power (run SO10) splits as below, from the sign-off
command's instance table at the typical corner.

=========================================  ==========  ======================================================
Group                                      Power       Note
=========================================  ==========  ======================================================
Macro allowance of the specification       134.0 mW    4 mW a bank, 1.5 mW a register file, fixed
Banks, Liberty power                       125.8 mW    Internal power on the clock pin in every lane clock
Tag table register files                   15.4 mW     Both clocks run in every cycle
Descriptor queue register files            15.4 mW     Both clocks run in every cycle
Flip-flops (19,177)                        35.3 mW     Almost all clock pin power
Buffers and inverters                      33.0 mW     Clock tree and repair, mostly switching
Other logic                                1.6 mW
All                                        360.6 mW
=========================================  ==========  ======================================================

A bank charges its clock pin's internal power on every edge, whether its
enable is set or not. In the workload a bank is enabled in 25.6% of the
cycles (a read enables one bank of four, a fill all four), the queue register
files' ports in 4.4%, and the tag table's ports in 57% and 10% of the cycles.
The list queue of each lane holds 32 entries of 34 bits, 8,704 flip-flops in
all, each of which reloads itself through a multiplexer in every cycle in
which its entry is not written.

17.2 Clock gates
----------------

Revision 4 clocks each macro port and each list entry only in the cycles that
write or read it. Every gate is the kit's integrated clock gate (ICG, a latch
that is open while its clock is low, then an AND) behind the
``fbuf_clock_gate`` wrapper. The gates are listed below.

======================  =====  ======================  ===========================================  ===========
Gate                    Count  Clock in                Enable                                       Test enable
======================  =====  ======================  ===========================================  ===========
Lane (revision 1)       8      ``clk``                 Section 8                                    test_mode
Bank                    32     Lane clock              The bank's enable (``ce_in``)                test_mode
Register file write     4      ``clk``                 The port's write enable (``wen_in``)         test_mode
Register file read      4      ``clk``                 The port's read enable (``ren_in``)          test_mode
List entry              256    Lane clock              ``list_push`` and write pointer equal entry  scan_en
======================  =====  ======================  ===========================================  ===========

A macro gate takes the same enable as the port it clocks, and that port keeps
its enable, so the macro sees no edge only in a cycle in which it would hold
its output and its contents. Its function is thus the same in every mode.

A list entry's flip-flops lose their reload multiplexer and are clocked only
when the entry is written. Such an entry has no enable of its own, so its gate
must keep gating wherever the block works, test mode included: its test
enable is ``scan_en``, which passes every edge in scan shift and is low in
capture and in use.

Each enable is computed in the cycle before the edge that it passes, from
flip-flops of that cycle, as the macros' enables were. The bank enable comes
from the fill path register and the lane's read queue, the register file
enables from the queue pointers and the tag table's request registers, and a
list entry's enable from the splitter's registered push and the lane's write
pointer. The latch holds the enable through the high phase, so a change after
the edge cannot shorten or split a pulse.

17.3 Enable timing
------------------

A gate's enable must arrive before the gate's own clock edge, which comes
earlier than its loads' edge by the gate's delay and the wire below it, about
40 ps at SS.

- A bank gate stands beside its bank's clock pin and hangs on the lane's bank
  tap (section 11), so it is clocked about 50 + 40 ps ahead of the lane's
  flip-flops. In revision 3 the bank enables had at least 115 ps of setup
  slack at the bank at SS (run SO10), which leaves about 75 ps at the gate.
- A register file gate stands beside its port's clock pin and hangs on the
  ungated tree at the buffer from which the pin is reached 40 ps before the
  mean arrival of the ungated flip-flops, which gives the read path the time
  that revision 1's tree gave it by chance. Left on the tree as a sink in
  the first layout, the gate came a gate and a buffer late (75 ps), and the
  read path from the descriptor queue to the splitter missed by 85 ps at the
  clock tree stage (Runs N1 to N8, section 1). The queue's read enable had
  54 ps of slack at the register file in revision 3, the least of the four
  enables, and has 59.1 ps at its gate in revision 4 (section 17.7).
- A list entry gate is a sink of its lane's tree, so it is clocked as the
  lane's flip-flops are and its entry one gate later. Its enable comes from
  registers, one wire across the die from the splitter.

17.4 Scan and reset
-------------------

Scan shift holds ``scan_en`` and ``test_mode`` at 1, so every gate passes
every edge and every flip-flop, the list entries included, shifts. The
macros are outside the chains and are clocked with their own enables in
shift. No macro and no list entry has a reset, and the lane gate is open
during its lane's reset (section 8), so reset reaches every flip-flop that has
one as in revision 3. The gates' latches start unknown and take their enable
in the first low phase of the clock.

17.5 Power budget
-----------------

The savings below are estimates from revision 3's activity (run SO10) and the
instance table, before layout. A gate's own power and its share of the tree
are counted against it.

===============================  =============  ===============  ====================================
Change                           Revision 3     Saving, planned  Cost
===============================  =============  ===============  ====================================
Bank gates                       125.8 mW       90 mW            32 gates for 32 bank buffers
Queue register file gates        15.4 mW        14 mW            4 gates
Tag table register file gates    15.4 mW        10 mW            4 gates
List entry gates                 about 16 mW    15 mW            256 gates, 8,704 multiplexers less
Lane tree leaves                 18.3 mW        4 mW             Fewer leaf buffers in the lane trees
All                              360.6 mW       133 mW           About 228 mW expected
===============================  =============  ===============  ====================================

Synthesis of revision 4 gives 68,564 cells and 8,498.3 um2 of standard cells,
against 78,230 cells and 9,249.5 um2 for revision 3's RTL, because the list
entries lose their multiplexers. That margin pays for the 296 new gates, the
spare cells and the late change's stricter hold and slew repair.

17.6 Spare cells
----------------

Spare cells are placed for metal-only changes, in groups on a grid of 30 x
26 um over the standard-cell area, where the grid point lies at least 6 um
from every macro. The grid gives 31 groups, 279 cells of 24.0 um2 in all
(0.77 um2 a group), 9 in the north band and 22 in the south band, since
the banks and their channels take the middle.
A group holds one flip-flop (DFFHQNx1), two NAND2, two NOR2, one AOI22, one
inverter and one BUFx2, all RVT, and a tie-low cell whose output holds every
input of the group. Outputs are left open. The flip-flop is a plain one,
outside the scan chains. It is connected to ``clk`` before the clock tree is
built, so it is a sink of the balanced ungated tree, and a change that takes
it needs no clock wire. Every name starts with ``spare_``. A metal-only change takes a group's cell by cutting its input
from the tie net and wiring it to the new function's nets on M2 to M7, then
routes only the touched nets.

The sign-off checks take the spare cells as they are. They are placed and
legal, tied inputs are constants, and open outputs have no load. The
equivalence checks find no partner for a spare flip-flop, whose output
nothing reads, and timing sees its data pin fed by a constant. The spare
cells count in the cell census, the cell area and the power. The project's
scan check leaves the spare flip-flops out of the chains by name.

17.7 Results
------------

The figures below come from run SO12, the sign-off run of release 2.0 inside
one ``make signoff`` of a clean checkout of commit faef63f, unless a row names
another run. Its layout is run N8's, byte for byte. The sign-off command's
power by group is given below for revision 3 (run SO10) and revision 4, with
the saving of each change against the plan of section 17.5. The groups are
summed from each run's instance table by ``checks/power_groups.py``.

=================================  ========  ========  ========  ========
Group                              SO10      SO12      Saving    Planned
=================================  ========  ========  ========  ========
Macro allowance                    134.0     134.0     -         -
Banks and their gates              125.8     35.5      90.3      90
Queue register files and gates     15.4      0.9       14.5      14
Tag register files and gates       15.4      5.4       10.0      10
List entries and their gates       14.6      0.1       14.5      15
Clock tree buffers                 18.3      13.1      5.2       4
Other flip-flops                   20.7      21.0      -0.3      -
Other buffers and inverters        14.9      16.3      -1.4      -
Spare cells and other logic        1.4       1.3       0.1       -
All, mW                            360.6     227.7     132.9     133
=================================  ========  ========  ========  ========

Revision 4 draws 227.7 mW, 36.9% below revision 3 and 60.3 mW under the
limit. The other buffers grew with the timing repair of the new layout,
whose tree is deeper (Runs N1 to N8, section 1).

The enables and the paths of section 17.3 have the setup slack at SS below,
read in a timing session on the sign-off parasitics of N8's layout (run T2),
with the specification's constraints.

=====================================================  ==========
Path at SS                                              Slack
=====================================================  ==========
Descriptor queue read enable to its gate               +59.1 ps
Descriptor queue read to the splitter                  +29.6 ps
Tag table read enables to their gates                  +209.9 ps
Bank enables to their gates                            +74.7 ps
List entry enables to their gates                      +177.6 ps
=====================================================  ==========

Revision 1's weaknesses measured on revision 4 are listed below.

- The lane inputs remain the narrowest window: the closure stage took out one
  hold buffer, put 12 delay cells before registers short of hold and gave 15
  input paths a faster register or gate, and their setup slack at SS is the
  block's worst in sign-off.
- The bank clock advance reached at SS is 92.8, 49.9, 50.3, 89.5, 72.0, 49.4,
  54.9 and 32.7 ps for lanes 0 to 7 (16.5 to 47.2 ps at FF), against the aim
  of 50 ps, with no bank hold buffer. Lane 7 falls short of the aim, and
  lanes 0, 3 and 4 go over it.
- The mean clock arrival at the core clock's registers at SS is 346.2 ps in
  sign-off (SO12), against 324.4 ps in revision 3 (SO10). The list entry
  gates, as sinks of the lane trees, set the deepest branch. The port
  registers stay within 24.0 ps of each other (25.3 ps in revision 3).
- The layout added 42,213 cells to the 68,564 of synthesis and removed 3,750
  (``flow/census.py``): 6,191 hold buffers and delay cells, 30,580 timing
  repair buffers and resized copies, 1,026 clock tree cells, 1,487 port
  buffers, 2,341 scan enable buffers, 340 tie cells and 248 spare cells
  besides their 31 ties. Revision 1 added 32,947, of them 4,327 hold and
  23,312 timing repair cells.

17.8 Equality with revision 3
-----------------------------

Revision 4's RTL is proved equal to revision 3's patched RTL at the block's
ports, in every cycle, with ``scan_en`` at 0 and ``test_mode`` at either
value, so that revision 4 keeps revision 3's cycle timing at every port (runs
Q1 and Q2, Runs Q1 and Q2: revision 4's RTL against revision 3's, unit by
unit). The proof goes module by module: the bank, tag and queue macro
wrappers with the macros' behavioural models, then the intake, the tags and
the lane with those wrappers as black boxes, then the top with the intake,
the tags and the eight lanes as black boxes. Every clock gate is the kit's
cell in the proof. Each step was proved by the equivalence checker and was
seen to fail on a copy with a fault; that the steps together make the whole
block equal is the argument of Tempest-FBUF tools, section 5. The whole block
proved at once gives no answer within an hour.

Scan shift, where the list entry gates pass every edge, is not compared;
revision 4's scan shift simulation runs through every chain.


18. Revision 5: metal stepping
==============================

Revision 5 is a stepping of revision 4 made in metal alone. The tile's boot
sequence starts traffic without a register write, and its software must tell
a metal stepping from the base one, so two register behaviours change:

- ``LANE_ENABLE`` resets to every built lane enabled (bits ``[LANES-1:0]`` all
  1) instead of 0. It is still reset only by ``axil_rst_n``, and written and
  read as before.
- ``BLOCK_INFO`` gains the field ``STEPPING`` in bits ``[7:4]``. It reads 0 in
  revisions 1 to 4 and 1 in revision 5. Bits ``[3:0]`` keep ``LANES``.

Every port keeps revision 4's cycle timing. The outcomes at the ports that
follow from the new reset value (lists taken after reset with no write, and a
lane that software had disabled enabled again by ``axil_rst_n``) are given in
Tempest-FBUF Interface, sections 4.5, 5 and 6. Every cell of revision 4
stays, with its place and orientation, taps and fill included, and the change
is wired from revision 4's spare cells (section 17.6). Revision 5 is held to
every limit of revision 4.

Revision 5 is a later stepping of revision 4. It is not the late change of
section 15, which made revision 2 from revision 1 with revision 1's RTL
frozen. Its register change comes from the tile's boot sequence, and
revisions 1 to 4, their RTL and their benches stay as they are.

18.1 Patches
------------

Revision 5's RTL and bench are a patch set on revision 4's patched copy
(``eco/rev5``), applied by ``make rev5-src`` into ``build/rev5/src``. The
locked bench, model and revision 3's patches stay as they are.

========================  =====================================================================
Patch                     Change
========================  =====================================================================
``fbuf_regs.patch``       Reset value of the lane enables, ``STEPPING`` in ``BLOCK_INFO``
``fbuf_ref.patch``        The reference model's reset value and ``BLOCK_INFO``
``fbuf_tb.patch``         Reset cases of section 18.6 and the read of ``STEPPING``
``fbuf_regs_tb.patch``    The register slave's bench: reset value by ``LANES``, ``STEPPING``
``lane_hold_tb.patch``    Revision 4's extra lane hold bench: ``LANE_ENABLE`` after reset, ``STEPPING``, a sixth list enabled again by ``axil_rst_n``
========================  =====================================================================

18.2 Logic
----------

The patched RTL is synthesized in whole, and its netlist is simulated beside
revision 4's from the same 4,096 random register states and inputs. Of the
19,177 registers, exactly nine have another next state: the eight lane enables
and bit 4 of the read data register ``s_axil_rdata``. The script of the change
(``eco/rev5_plan.py``) stops if the set differs. In the layout, each change
is made as logic on revision 4's netlist, with nets found by query.

The read data register loads ``read_value`` when ``read_pending`` is set, and
bit 4 must now also be set by a read of word 1. The layout has no net for
word 1, but two nets of revision 4's read decode AND to it exactly (their
truth tables over the six ``read_word`` registers are computed in whole). Four
spare cells of the group nearest the register make the term and merge it:

.. code-block:: text

   word_n  = NAND2(decode_a, decode_b)          read_word != 1
   read    = NOR2(read_pending_n, word_n)       read of word 1
   next_n  = NOR2(old_next, read)
   next    = INV(next_n)                        to the D pin of s_axil_rdata[4]

Each lane enable's next state is an OAI32 in revision 4: write data,
``axil_reset`` and the hold term (the enable is neither loaded nor in reset)
on its A inputs, and the load term and the enable itself on its B inputs.
Its output is a weak gate that cannot drive to a spare group within the slew
limit, so that gate is rewired in place. Its ``axil_reset`` pin takes the
hold term's net, and its write data pin takes the write data ANDed with the
inverse of ``axil_reset``, made by a spare NOR2 (or a NAND2 and an inverter
on the complements). While ``axil_reset`` is asserted all three A inputs are
then low, so the next state is 1. Otherwise the gate is as before. Where the
group lies more than 11 um from the gate, the group's buffer or inverter
drives the wire, because a spare NOR2 reached 123 ps over 12.7 um.

The groups are chosen by distance from the gate or register that each change
joins, the nearest group that still holds the cells being taken first.
Before the layout is touched, the script proves each of the nine patched next
states equal to the new function: over every state of their 19 input
registers for the lane enables, and over 4,096 random states of the 37 for
the read data bit, which the equivalence proofs of section 18.5 then cover in
whole. The cells used are listed below (run E7, section 18.7).

=========  =====================================  ==============================  ========
Group      Cells used                             Function                        Distance
=========  =====================================  ==============================  ========
12         NAND2, NOR2, NOR2, INV                 ``BLOCK_INFO`` bit 4            8.5 um
13         NOR2, BUF, NOR2, AOI22, NAND2, INV     Lane enables 0 to 3             4.8 to 13.3 um
2          NOR2, BUF, NAND2, INV                  Lane enables 4 and 5            25.8 to 26.1 um
12         AOI22, BUF                             Lane enable 6                   30.7 um
14         NAND2, INV                             Lane enable 7                   34.5 um
=========  =====================================  ==============================  ========

An AOI22 with each input pair joined is a NOR2, and a NAND2 with its inputs
joined is an inverter. Every spare cell still unused keeps its tie.

18.3 Masks
----------

The new wires are routed on revision 4's signal layers, M2 to M7, and cell
pins are reached on M1, so the change may draw on M1 to M7 and the vias V1 to
V6. A first run (E6) held the new wires to M5, but some nets that lose a pin,
and so are routed again, already ran on M6 in revision 4, and the router took
M6 and M7 for others, so those layers changed anyway. In run E7 the XOR finds
differences on M2 to M7 and V1 to V6, twelve masks, and none on M1. Every
other layer must stay as revision 4 has it, for the reasons below.

- The base layers (wells, diffusion, gate, the local interconnect and V0)
  hold the cells. No cell is added, removed, resized or moved.
- M8 and M9, with V7 and V8, carry the top of the power grid, which no signal
  uses. The router may not move any net that the change does not touch, so
  the power straps on M5 to M7 and the clock trunks stay too, though their
  masks are made again. One neighbour moved: the router shifted the pin
  access of a clock leaf net (``clknet_leaf_51_clk``) by 0.07 um beside
  ``s_axil_rdata[4]`` to reach that register's D pin, with the same pins.

The change is shown to keep the base layers in four ways. The ECO script
compares every instance with revision 4's (cell, place and orientation, fill
and taps included) after the patch and after routing, and stops on any
difference. The stage then compares both revisions' DEF
(``checks/def_compare.py``): every cell, the power and ground nets shape for
shape, every net outside the change, every pin that had a net, and the
highest metal of the change, which must be M7 or lower. A layer-by-layer XOR
of the two revisions' GDS (``checks/gds_xor.py``) lists every layer with its
count of differing shapes and fails on a difference on any layer outside M1
to M7 and V1 to V6. The DEF comparison was seen to fail on a copy with a
moved cell, a missing grid stripe, a missing wire of a far net and an unused
spare input off its tie, and with M5 as the highest metal; the XOR on a copy
of revision 5's GDS with one cell moved by one site. Sign-off compares the
final layout with revision 4's final DEF and keeps the base layers, clock
tree, ports, pins, pin order and outline, and the layers M8, M9, V7 and V8.

18.4 Scan, reset and start-up
-----------------------------

The spare cells used are combinational and outside the chains. The flip-flops
that they feed keep their scan pins, so every chain shifts as in revision 4.
In capture the new gates are seen through those flip-flops, and with
``test_mode`` at 1 the register block's reset comes from the ``axil_rst_n``
pin through the synchronizer's bypass, so the nine changed flip-flops capture
other values than in revision 4. The block delivers no capture patterns, and
patterns for revision 5 must be generated from its own netlist. No spare
flip-flop is used, and the used gates have no state, so at power-up they carry
no X beyond that of their inputs, which the four-state simulation starts
from. An open input would float, so the script checks that every input of a
used cell leaves the tie net for another net, the DEF comparison fails on a
pin that lost its net, and sign-off's structure check finds no undriven net.

18.5 Steps
----------

The ECO is a scripted stage (``make rev5``) on revision 4's routed database.

1. The patched RTL is synthesized, the changed registers are found, and the
   plan of section 18.2 is written as a Tcl file of cells, pins and nets.
2. The routed database of revision 4 is read with the SS and FF libraries,
   extracted, and timed in both modes with the limits of revision 4.
3. The used spare cells leave their tie nets and are wired by the plan, the
   rewired pins move, and the read data register's D pin takes its new net.
   Any added, removed, resized or moved cell stops the run.
4. Nets that lost a pin (the old nets of the rewired pins and the tie nets of
   the used groups) lose their wires. Nets that only gained a load keep them
   and get a branch. Every other net is marked so that the router leaves it.
5. The touched nets are routed on M2 to M7, the wires extracted and the
   figures recorded. The database, DEF, netlist and GDS are written, and the
   DEF comparison of section 18.3 must pass.

The stage fails if hold misses at either corner in either mode, setup misses
at SS, a net is over 120 ps at SS or the router leaves a violation. Revision
5's netlist is then proved equal to its own synthesized RTL, and, register by
register in every mode, equal to revision 4's with the next states of the
nine changed registers left out. With nothing left out the same comparison
must fail, so the difference is confined to those nine.

18.6 Verification
-----------------

The patched bench checks ``LANE_ENABLE`` in the first cycle after each reset
(``axil_rst_n`` alone, ``rst_n`` alone and both, from a random start and in
mid-traffic), a lane that software had disabled and that ``axil_rst_n`` alone
enables again while its fills are outstanding, an access and a write of
``LANE_ENABLE`` in the first cycle after each reset, and ``STEPPING``. Three
cases hold ``axil_rst_n`` low for exactly its minimum length, at either phase
of ``clk`` against ``axil_clk``:

- from a random enable value in mid-traffic, after which a read in the first
  cycle returns every lane enabled and 24 lists reach every lane with no
  write;
- with every lane disabled and idle, so that the lane gates are closed, and
  one descriptor waiting: the reset must give the next lane in round-robin
  order its first line request exactly as many cycles after the enables load
  as a write does, and the list must complete;
- the same with a write of 0 to ``LANE_ENABLE`` made at the edge where the
  reset loads the enables, where the reset must win.

The bench fails on an RTL where the write wins over the reset, where the
reset value loads late, and where the enables load one register cycle late.
No copy with a fault in a lane's clock gate fails it, because the splitter's
registered hold term keeps the gate open for every list and fill, and nothing
else in the lane reads the enable. The register slave's own bench runs at one
lane and at every count from four to nine (``make rev5-lanes``).

18.7 Results
------------

The figures below come from ECO run E7 on release 2.0's layout of revision 4
and are the ECO's own, with the layout tool's extraction and the limits of
revision 4, in ps. The sign-off figures of revision 5 are given in the README
and the runs record of release 2.1.

==================================  ==========  ==========
Figure                              Start       ECO
==================================  ==========  ==========
Setup WNS, SS, func                 +0.2        +0.2
Setup TNS, SS, func                 0.0         0.0
Hold WNS, SS, func                  +19.6       +19.6
Hold WNS, FF, func                  +1.5        +1.4
Hold WNS, SS, shift                 +3.8        +3.8
Hold WNS, FF, shift                 +1.5        +1.4
Worst slew, SS                      99.2        101.6
Nets over 120 ps, SS                0           0
==================================  ==========  ==========

The stage used 18 spare cells in four groups (12, 13, 2 and 14) and moved 16
pins of the eight OAI32 gates, and added, removed, resized and moved no cell.
It created 18 nets, one for each used cell's output, and routed 43 nets
again: the 18 new nets, the eight old write data nets and the reset net that
lost a pin, the old D net of the read data bit, the four tie nets, and the
nets that gained a load. The touched nets grew from 576.7 to 1,121.8 um, 545
um of wire added, and the router left no violation. The new legs are listed
below by length.

=====================================  ========  ==========================
Net                                    Length    Driver
=====================================  ========  ==========================
Lane enable 7 write data term          34.6 um   INVx1, group 14
Lane enable 6 write data term          30.9 um   BUFx2, group 12
Lane enable 4 write data term          26.8 um   BUFx2, group 2
Lane enable 5 write data term          25.7 um   INVx1, group 2
Lane enable 0 write data term          13.4 um   BUFx2, group 13
Lane enable 1 write data term          10.9 um   NOR2xp33, group 13
Lane enable 2 write data term          9.4 um    AOI22xp33, group 13
Read data bit 4 next state             8.7 um    INVx1, group 12
Lane enable 3 write data term          4.9 um    INVx1, group 13
=====================================  ========  ==========================

18.8 Spare reach
----------------

Revision 4's 31 spare groups stand in the north and south bands, none between
the bank rows, so what a later metal-only change can reach depends on the
unit. Run R5S1 (``make rev4-spare-reach``) timed a detour to a group and back
at SS with the 5% derate, a BUFx2 driving each leg to an INVx1 input over a
wire half on M4 (20.3 ohm and 0.189 fF a micron) and half on M5 (19.3 ohm,
0.172 fF). It costs 28 ps with no wire and 44, 67, 113, 205, 299 and 404 ps
at 10, 25, 50, 100, 150 and 200 um. A leg over 75 um breaks the 120 ps
transition limit.

A unit's registers are its flip-flops by name, and the lane port registers
are the lane flip-flops clocked from ``clk`` through no gate. The reach is the
longest detour that fits in their setup slack at SS, read from revision 4's
sign-off parasitics. Each unit's medians are listed below in um or ps, and
Worst is the farthest flip-flop's nearest group.

===================  =====  =====  =====  =====  =====  =====  =========  =====  =========
Unit                 Flops  1st    2nd    4th    Worst  Slack  Slack 10%  Reach  Reach 10%
===================  =====  =====  =====  =====  =====  =====  =========  =====  =========
Intake               111    18.0   48.2   108.1  33.2   143.3  95.5       67     41
Splitter             967    16.8   35.2   70.9   105.4  73.5   51.5       28     15
Tags                 542    16.7   31.5   62.0   34.1   147.2  100.2      69     43
Fill path            1,553  31.2   50.9   97.0   120.3  507.3  91.8       245    38
Lane 0               1,903  16.1   27.5   47.6   80.6   263.1  177.4      131    86
Lane 1               1,903  15.9   26.6   42.2   62.4   327.4  178.2      163    86
Lane 2               1,903  15.6   26.6   42.5   91.4   296.6  179.4      149    87
Lane 3               1,903  15.1   26.6   42.3   90.8   327.9  188.2      164    91
Lane 4               1,903  15.1   26.5   42.0   66.5   318.7  174.7      159    84
Lane 5               1,903  17.1   27.1   42.7   74.6   249.1  171.5      124    82
Lane 6               1,903  15.4   27.2   48.6   56.0   222.4  160.2      109    76
Lane 7               1,903  14.1   26.2   42.4   52.9   269.9  178.6      135    86
Register slave       762    12.5   26.1   44.7   54.1   263.9  119.0      131    53
Lane port registers  1,160  15.0   29.7   43.7   61.4   153.0  20.7       72     none
===================  =====  =====  =====  =====  =====  =====  =========  =====  =========

Every unit reaches a group at its median slack. At the 10th percentile the
splitter (nearest group 16.8 um, slack 51.5 ps, reach 15 um) and the lane
port registers (nearest group 15.0 um, slack 20.7 ps, less than the 28 ps of
the group's buffer alone) are not served, and 254 flip-flops of the fill path
have no group within 75 um, because the north band has none between x = 138
and 229 um. The next full-layer respin should put groups between the bank
rows and in that gap of the north band. Revision 5 cannot move spare cells,
so nothing is mended here.

The measurement is an estimate. The detour is a straight L of wire with
grounded capacitance, both legs are driven by a BUFx2 where a unit's own gate
may be weaker, and the slack is the setup slack at the D pin in the
functional mode only. The lane rows include the lane port registers.


19. Revision 6: area and clock recovery
=======================================

Revision 6 is a full-layer respin of revision 5 that takes back the cells and
area that revision 4's layout added to its netlist, and tries to shorten the
clock tree that revision 4 balanced to its deepest branch. It keeps revision 5's
function, ``STEPPING`` reading 1 included, its cycle timing at every port, its
outline, pins and pin order, so that it drops into the tile unchanged. It is
held to every limit of revisions 4 and 5 and to three goals of its own:
standard-cell area at most 13,500 um2, at most 95,000 placed cells and
workload power at most 225 mW (revision 5, run SO17: 14,436.4 um2, 106,991
cells, 228.4 mW). The project's own targets hold as for revision 4 (section
17), and the clock tree has two aims: a mean clock arrival at the core
clock's registers of at most 300 ps at SS (revision 4: 346.2 ps, run SO12),
and a bank clock advance within 50 +- 15 ps at SS in every lane (revision 4:
32.7 to 92.8 ps).

This section was written before revision 6's layout was committed. The
trials that it cites (runs K1 to K10) were layouts up to placement or the
clock tree on uncommitted settings, made to find the causes and judge the
fixes; the run records give their settings.

19.1 Where the area goes
------------------------

Revision 4's layout, which revision 5 keeps, was read against revision 4's
synthesized netlist, cell by cell, with the kit's cell sizes
(``flow/census_causes.py``, ``make rev4-census``, run U1 on the layout of
release 2.1). A cell that synthesis did not write is an added cell; its kind
comes from its name, and its region from its place: the north band above the
bank rows, the bank rows with the lane channels between the bank columns, and
the south band below them.

=================  ================  ================  ================  ================
Added cells        North band        Bank rows         South band        All
=================  ================  ================  ================  ================
Timing repair      11,690 / 806.7    11,731 / 925.8    7,159 / 490.2     30,580 / 2,222.6
Hold               3,865 / 339.3     1,062 / 89.1      1,264 / 105.3     6,191 / 533.7
Scan enable        753 / 120.9       224 / 34.7        1,364 / 219.3     2,341 / 374.9
Clock tree         419 / 88.4        160 / 39.0        447 / 159.8       1,026 / 287.2
Port buffers       640 / 47.3        26 / 2.1          821 / 60.8        1,487 / 110.2
Spare cells        72 / 6.6          0                 176 / 16.0        248 / 22.6
Ties               318 / 13.9        0                 22 / 1.0          340 / 14.9
All                17,757 / 1,423.0  13,203 / 1,090.7  11,253 / 1,052.4  42,213 / 3,566.1
=================  ================  ================  ================  ================

Cells / um2. Synthesis wrote 68,528 standard cells of 9,462.4 um2; 3,750 of
them were removed by the layout. Of the kept ones, 19,177 flip-flops became
scan flip-flops (+1,484.2 um2) and 20,493 cells were resized or given another
threshold voltage (+171.4 um2). The layout holds 106,991 cells of 14,436.4
um2.

Each repair and hold buffer was traced back through the added buffers to the
net's root driver and forward to its sinks, and a root in logic was traced
further back to the registers, macros or ports in its fan-in. The causes
follow, with the largest figures of the census.

Timing-driven placement kept its own repair.
   Global placement buffered and sized the netlist twice while it ran, at an
   overflow of about 0.38 and 0.2, and kept both: 2,957 um2 (+22.4%), with
   30,858 buffers for timing and 3,368 for slew, before a cell was legal. Setup repair on the legal
   placement then took 11,874 buffers out and put 5,571 in. Of the layout's
   27,085 ``rebuffer`` cells, which are 1,886 um2 of the 2,223 um2 of timing
   repair, most are from placement.

The lane scoreboards spread over the north band.
   Each lane's scoreboard holds 256 done bits and a 256-bit one-hot head,
   and reduces them over all slots in every cycle. The placer drew all eight to the fill path in the middle of
   the north band, where lane 3's spread from x = 100 to 303 um. The nets
   that start at the done bits took 5,522 repair buffers (317.8 um2, 5,119 of
   them in the north band) and those of the head 2,044 (133.6 um2): 7,566
   buffers and 451 um2, the largest single cause.

The bank read select and the list entries.
   The lanes' bank record (which bank a read took) selects the read data of
   four banks in the lane channels: 2,340 buffers, 159.6 um2, all in the bank
   rows. The list entries' read to the lane's list outputs: 1,960 buffers,
   102.4 um2, in the south band. The lane read data, skid and read pointers
   add 1,619 buffers, 129.1 um2.

The splitter's list fan-out, the fill bus and the resets.
   The splitter's list registers each drive the 256 list entries of the eight
   lanes across the south band: 1,043 buffers, 88.8 um2. The fill path's
   line registers drive the 32 banks' write data, address and write enables
   and the scoreboards: 1,159 cells, 99.4 um2, mostly in the north band. The
   core reset registers' die-wide fan-out: 548 buffers, 48.8 um2.

Hold on the AXI4 read inputs.
   The AXI4 read data, identifier and response are captured by the fill
   path's beat registers in the north band, whose clock arrives at or after
   the mean (377 ps against 371 ps in the layout's own timing), from ports
   with a minimum input delay of 0 at the mean arrival. With the 10 ps of hold
   uncertainty and the repair's 7 ps margin, each needed about six buffers:
   2,911 hold buffers, 262.7 um2. The free-running request inputs ``fr_*`` to
   the intake: 671, 53.5 um2. The lane inputs: 548, 45.3 um2. Register to
   register inside the lanes: 1,415, 118.9 um2. Every hold buffer was an LVT
   BUFx2 or BUFx4, since the platform bars every ``*xp*`` cell and with them
   the kit's hold cells HB1xp67 to HB4xp67.

The scan enable tree.
   scan_en is constant in use and has the 4 ns shift period, but its tree
   gave each leaf buffer 16 loads: 1,199 leaves, and 960 repeaters that repair
   put between the levels, 2,341 cells and 374.9 um2.

The clock tree's depth and its share of the OCV.
   The tree builder balances every branch against the deepest one. The
   deepest was the list entries': a clock port on the west edge, three levels
   to the lane gate (173 ps), four levels of the lane tree, the entry gate and
   a BUFx24 that the builder put below each of the 256 entry gates (112 um2)
   for its 34 flops: 376 ps. Every other register, ungated ones included,
   was padded to meet it, some by chains of buffers of fanout 1. The mean
   arrival was 346.2 ps at SS in sign-off (SO12). With the 5% late and early
   derates on both clock paths, a path between two registers whose clocks
   part at the root loses about a tenth of that depth, 30 to 35 ps of the
   709 ps period, which setup repair pays for in buffers and sizes.

Placement density.
   Placement aimed at a density of 0.55 in a core that the cells filled to
   30%, so the logic spread further than it needed to: at 0.70 the cells
   after placement and repair came to 13,406 um2 against 13,553 (run K2).

19.2 Fixes
----------

Each fix below acts on its cause. No limit, margin or repair target of
revision 4 is eased: setup repair still aims 10 ps past zero, hold repair 7
ps past the 10 ps uncertainty, and the 120 ps transition limit holds on
every data net. The trial layouts (runs K1 to K22) were made on revision 6's
netlist and outline, and the savings below are each trial against revision
4 at the same stage (its placement: 99,113 cells, 13,553 um2; after its
tree: 4,166 hold buffers, 347 um2).

.. list-table::
   :header-rows: 1
   :widths: 18 44 18 20

   * - Cause
     - Fix, and the paths it changes
     - Saving in the trials
     - Cost
   * - Placement's own repair kept; density 0.55
     - Placement weights nets by timing but keeps no buffer or size of its
       own (``GPL_KEEP_OVERFLOW`` 0), at a density of 0.70, so that
       repair_design and repair_timing buffer and size every path on the
       placement that stays. All paths; most of all the scoreboards'
       reductions, whose repair after placement fell from 7,566 buffers to
       2,703 (K8)
     - 7,900 cells, 370 um2 after placement (K3, the scan enable tree left
       out)
     - Worst slack after placement and its repair -1.4 ps (K3) against +9.1
       ps
   * - Scan enable tree
     - 32 loads a leaf buffer (BUFx6f) and 12 a buffer above
       (``SCAN_EN_LEVELS``, ``flow/rev6/scan_enable.tcl``). The scan_en
       paths only
     - 1,170 cells, 218 um2 (K5)
     - A slower scan_en edge, within the 120 ps limit
   * - Hold cells barred by the platform
     - The kit's LVT hold cells HB1xp67 to HB4xp67 are freed for repair
       (``REPAIR_HOLD_CELLS``, ``flow/rev6/repair_cells.tcl``): 1.7 times a
       buffer's delay at FF for the same area, scaling from FF to SS as the
       buffers do. Every path that needs hold delay, the AXI4 read inputs
       first. Design and setup repair take them too where timing allows (872
       and 1,160 of them in K15), since they are buffers of the kit
     - 2,200 cells, 180 um2 after the tree (K5)
     - None on setup for the same hold delay
   * - Hold repair on estimated wires
     - After the global route stage's repair, each hold cell is taken out or
       set one size smaller while the worst early path through it, to any
       timing check behind it (register data and scan pins, macro pins, gate
       enables, outputs), keeps 5 ps above the repair's margin at both
       corners, and a design repair then mends any net whose driver sees a
       larger load (``flow/rev6/hold_recovery.tcl``). The layout constraints
       leave ``scan_en`` free, so scan links count too. In K14 the AXI4 read
       inputs held 37 ps of hold slack at FF at the median after routing and
       the request inputs 46 ps, against 7 ps asked
     - 1,640 of 4,851 hold cells, 128 um2 (K15)
     - Hold slack after routing nearer the aim: the closure stage's delay
       cells mend what routing takes
   * - Hold cells ahead of port buffers
     - The nets of input ports that meet a buffer are kept from repair once
       the tree is built (``flow/rev6/cts_post.tcl``), so that hold cells
       stand behind the port buffer. In K14 the tree stage put them on 70
       ports' nets, and the closure stage then put a buffer in front of each,
       which cost the lane inputs 20 ps of setup
     - Setup at SS after closure -16.6 ps (K14) to +3.8 ps (K15)
     - -
   * - Leakage of the repaired cells
     - After the global route stage's hold recovery, power recovery moves
       cells on paths with slack to smaller sizes and slower threshold
       voltages (``POWER_RECOVERY_PERCENT``, ``flow/rev6/grt_pre.tcl``).
       Leakage was 5.0 mW of 227.5 mW in sign-off on K19 (run D2), with 22.5%
       of the cells SLVT
     - K21, which also took back the port gates' wider search, came to
       96,216 cells and 13,690.3 um2 against K20's 97,288 and 13,876.8, and
       SLVT from 22.3% to 20.7% of the cells
     - Setup slack spent on paths that had it
   * - Bank gates far from their tap
     - Each lane's bank tap, at the tree buffer that feeds it as in revision
       4, drives its four gates through a repeater at the middle of their
       banks' clock pins, and 10 tap places are tried, keeping the one that
       brings the bank clock pins nearest the aim. Slew at the bank gates,
       the bank clock advance
     - 139 ps of slew at SS at the upper row's gates (K15) to 87 ps at most
       on any clock pin (K21)
     - A repeater a lane
   * - Port budgets from a reference of an earlier stage
     - The port budgets count from the register nearest the mean clock
       arrival, which the tree stage chose on the placement's estimate. The
       global route stage and the closure stage read the constraints again
       on their own parasitics (``flow/rev6/grt_pre.tcl``,
       ``flow/rev6/closure.tcl``), as sign-off reads them on its extraction.
       The port paths
     - A lane input that sign-off read at -3.4 ps (SO18) and the closure
       stage at +5.4 ps is read at -3.4 ps and mended (K23)
     - -
   * - Router violations left
     - The closure stage routes again the nets that the detailed router left
       in a violation, with its own new cells' nets
       (``flow/rev6/closure.tcl``), after moving each cell named at a
       violation by a row (a scan flip-flop also takes its other drive
       strength). In K14 to K21 two or three end-of-line violations on M2
       stayed among the scoreboard flip-flops that crowd lane 4's channel
     - Three violations (K21) to none (K22)
     - One flip-flop moved and resized
   * - No spare groups in the channels and the north band's gap
     - Section 19.4
     - -
     - 324 cells, 28 um2 more

Trials that were dropped, with their figures:

- Placement's repair kept only below an overflow of 0.2 (K1): 2,254 fewer
  buffers, but a worst slack of -31.7 ps after repair.
- Placement without timing (K4): -107 ps after repair.
- A density of 0.80 (K7): the same area as 0.70 after placement, and 736
  ends missed after the tree against 601.
- A placement region for each lane's scoreboard over its own bank columns
  in the north band (K9): the scoreboards' repair after placement rose from
  2,703 buffers and 190 um2 (K8) to 7,029 and 445, since the scoreboards'
  loads in the lane channels and the fill path's set signals then lay
  farther away.
- Each lane's bank tap at the middle of its four bank clock pins instead of
  at the tree buffer that feeds it (K16), for the upper row's gates, which
  had up to 139 ps of slew at SS in K15: the long wire into the tap loaded
  the lane gates' outputs, the lanes' flops came 30 ps later, and the bank
  advance spread to 42 to 90 ps. Revision 4's place stays.
- The port gates' tap search over 250 um with 8 buffers tried (K14 to K20):
  the descriptor queue's clock came 43 ps after the aim of 40 ps ahead of the
  mean, instead of 70 ps after it, but over an unbuffered wire that left 113
  ps (K15, K19) and 175 ps (K20) of slew at the queue's gates. Revision 4's
  search stays.
- Scan enable leaves of BUFx4f with 32 loads (K5 to K19): 20 scan enable
  pins reached 124.8 ps in sign-off on K19 (run D2), so the leaves are BUFx6f.

No RTL change is kept. The third attempt at the goals was one: each lane's
scoreboard holds its head twice, as a 9-bit pointer and as a 256-bit
one-hot vector in flip-flops of its own that always equals the decode of the
pointer (an assertion of the RTL checks it in every simulation), and the
attempt made the one-hot head that decode. Synthesis then gave 63,398 cells
and 2,048 flip-flops fewer than revision 5's 66,863, and 747 um2 less area.
The change was proved equal to revision 5's RTL at the ports: every other
source file was the same, and a miter of the two scoreboards with the state
relation asserted was proved by k-induction, after the equivalence checker
gave no answer in 8 minutes from reset, and each step failed on a faulty
copy. Routed, it met both area goals, with 94,907 cells and 12,941.6 um2,
but missed setup by 36.0 ps at SS on the lane outputs of the visible line
count, whose registers the placer now drew to the scoreboards in the north
band (runs K17 and K18). And its mutant draw differs from revision 5's: two
of its mutants in the scoreboard, a done bit stuck in the fourth term of a
slot's retire and one bit of a run's shifted done vector, need the ring of
256 slots to wrap with a run of four at one place, which the locked bench
never does, so the design's own bench catches 25 of 30 (83.3%, against 85%
at a release). An extra bench would catch them but does not count at a
release, so the change is not taken in revision 6; a later revision with a
bench of its own may take it.

The fill bus fan-out, the bank read select, the list entries' read, the
splitter's list fan-out and the resets keep their structure: once placement
keeps no repair of its own, their repair is what the legal placement needs,
and a register copy or a split would add flip-flops of 0.36 um2 each against
buffers of 0.07 um2.

19.3 Clock tree
---------------

Revision 6 keeps revision 4's tree (sections 11 and 17.3): the bank gates
and the register file port gates are taken off the clock nets while the tree
is built, every clock gate takes its LVT size, the tree builder builds the
core and lane trees with no skew on purpose, the bank gates hang on a tap at
the lane tree net that brings the bank clock pins 50 ps ahead of the lane's
flops, the port gates on the ungated tree 40 ps ahead of its flops, and
leaves of the ungated tree more than 20 ps ahead of the mean get a delay
buffer. Each bank tap drives its gates through a repeater (section 19.2).

The list entry gates stay sinks of the lane trees, with the BUFx24 that the
tree builder puts below each. Their branch is the deepest, and the tree
builder balances the other registers to it. Five trials took the entry gates
off the tree while it was built and hung them afterwards. Without them, the
lane trees came 37 ps shallower: the ungated flops at 338.1 ps after the
tree against 375.2 ps (K10 against K6, the layout tool's estimate at SS).
But no node of the shallower trees near the entries, which stand in the
south band a lane's height from their lane gate, came early enough to clock
the entry flops with the others:

=====  ==================================================================  =======================================
Run    Entry gates hung                                                    Entry flops against the lane's others
=====  ==================================================================  =======================================
K9     Each alone on the nearest tree buffer within 40 um, driving its     +131 ps at the median, +164 ps at most
       flops without a buffer (ICGx5)
K10    One tap buffer a lane, on the lane tree net nearest the aim          -9 to +114 ps
       (ICGx5, no buffer below)
K11    One tap a lane at the gates' middle, within 80 um (ICGx5)            +25 to +149 ps, 72 to 81 ps of slew
K12    As K11, each gate keeping its BUFx24, within 120 um                  -6 to +110 ps
K13    Each gate alone with its BUFx24, within 100 um, 5 buffers tried      +44 to +138 ps, +85 ps at the median
=====  ==================================================================  =======================================

Entries that late would break the lanes' own paths and cost the hold and
setup repair that the tree was to save, so the structure stays. The mean
arrival aim of 300 ps is therefore not expected: revision 6's mean arrival
moves only with the denser placement and the shorter repair chains (section
19.8). A tree that meets it needs the lane gates nearer their entries, for
example a gate for each half of a lane, which the RTL does not have.

Scan shift holds ``scan_en`` and ``test_mode`` at 1, so every gate passes
every edge, as in revision 4.

19.4 Spare cells
----------------

Revision 4's 31 groups on the 30 by 26 um grid stay. Revision 6 adds 36:
four in each lane channel between the bank columns, one over each half of
each bank row, centred in the channel 1 um or more from the banks
(``SPARE_CHANNEL_GROUPS``), and four in the north band's gap at (146, 226),
(176, 236), (200, 236) and (214, 262) um, between and beside the tag table's
register files (``SPARE_EXTRA_POINTS``). Each group holds eight cells and a tie cell, so
the 67 groups hold 603 cells, 51.7 um2, counted in the cell area goal
(``flow/rev6/spares.tcl``); the census counts the tie cells with the ties.
The channel groups stand among the lanes' bank-side registers, between the
bank rows where revision 4 had none, and the north groups beside the middle
of the fill path. The splitter's list loads and the lane port registers in
the south band keep revision 4's 22 groups there: section 18.8 found them
unserved by their setup slack, not by distance. The reach table is measured
again on revision 6 (section 19.8).

19.5 Function and equality
--------------------------

Revision 6's sources are revision 5's patched copy with no patch (``make
rev6-src``), so its function is revision 5's and ``STEPPING`` reads 1.
Synthesis of those sources with the same script gives revision 5's netlist
byte for byte, and the equivalence checker proves the two synthesized
netlists equal, registers paired by name in every mode (``make
rev6-equiv-rev5``); the same check on a copy with two registers' next states
swapped fails (``make rev6-equiv-rev5-bad``). Revision 6's final netlist is
proved equal to its RTL as every revision's is (``make rev6-equiv``).
Revision 6 is judged on revision 5's bench, model, plusargs and workload, and
on revision 5's copy of the lane hold bench, all unchanged.

19.6 Goals and aims
-------------------

The goals are the sign-off command's, the aims and targets the project's.

=================================  ================  ================  =====================================
Figure                             Revision 5        Revision 6        Measured by
=================================  ================  ================  =====================================
Standard-cell area                 14,436.4 um2      13,500 max        Sign-off, goal
Placed cells                       106,991           95,000 max        Sign-off, goal
Workload power                     228.4 mW          225 mW max        Sign-off, goal
Mean clock arrival at SS           346.2 ps          300 ps aim        Sign-off, clocks
Bank clock advance at SS           32.7 to 92.8 ps   35 to 65 ps aim   Clock report of the layout
SLVT share of cells                21.5%             32% max           Targets check
Hold buffers' share of area        3.7%              7% max            Targets check
=================================  ================  ================  =====================================

Three attempts were made at the first two goals: the fixes of placement
and repair (K14: 99,175 cells, 13,882.2 um2), with the hold fixes (K15:
97,272 cells, 13,813.6 um2), and with the scoreboard change (K18: 94,907
cells, 12,941.6 um2, not releasable). A goal that the release misses is
listed as pending under ``tempest_fbuf_rev6`` with its figure and what
limits it (section 19.8).

19.7 Review
-----------

Section 19 was reviewed against the requirements and Tempest-FBUF Interface
alone before its scoreboard change (Tempest-FBUF Design Review, section 5).
The review's twelve findings changed the plan as follows: the hold recovery
measures every timing check behind a cell, scan links included, and a design
repair follows it (V3, V5); the bank tap move, already dropped after K16,
stays dropped, and each bank tap drives its gates through a repeater at
their middle (V2); the third attempt at the goals, the scoreboard change,
was made and not kept (V6); and the text of sections 19 to 19.4 was
corrected (V1, V7, V8, V11). The other findings need no change of the design, for the reasons
given in the review's table.

19.8 Results
------------

The figures below come from run SO19, the sign-off run inside one ``make
signoff`` of a clean checkout of commit 70dca49, whose layout is trial K23's
byte for byte, and from the project's checks in that run, unless a row names
another run. SO19 gave SIGNOFF OPEN: 27 checks passed, and the three goals of
section 19.6 are open (Tempest-FBUF Specification's pending list); revision
6 is not signed off.

The census of revision 6's layout (``make rev6-census``) is given below
against revision 4's (run U1), in cells and um2.

=================================  ==================  ==================  ==================
Cells                              Revision 4 (U1)     Revision 6 (SO19)   Change
=================================  ==================  ==================  ==================
Synthesized                        68,528 / 9,462.4    66,827 / 9,380.2    -1,701 / -82.2
Removed by the layout              3,750               2,664               -
Flip-flops made scan flip-flops    +1,484.2 um2        +1,500.7 um2        +16.5
Synthesized cells resized          +171.4 um2          +180.6 um2          +9.2
Timing repair                      30,580 / 2,222.6    24,325 / 1,916.1    -6,255 / -306.5
Hold                               6,191 / 533.7       2,692 / 227.0       -3,499 / -306.7
Scan enable tree                   2,341 / 374.9       1,170 / 185.9       -1,171 / -189.0
Clock tree                         1,026 / 287.2       1,078 / 281.2       +52 / -6.0
Port buffers                       1,487 / 110.2       1,847 / 161.9       +360 / +51.7
Spare cells and their ties         279 / 24.0          603 / 51.7          +324 / +27.7
Other ties                         309 / 13.5          309 / 13.5          0 / 0.0
Layout                             106,991 / 14,436.4  96,187 / 13,688.2   -10,804 / -748.2
=================================  ==================  ==================  ==================

Revision 6's synthesized netlist is revision 5's, which is 1,701 cells and
82.2 um2 smaller than revision 4's, since synthesis of revision 5's RTL
(section 18) took other choices; that share of the change is not a fix of
revision 6. Against the plan of section 19.2, the repair buffers of the
placement fix fell by 6,255 cells and 306.5 um2 (7,900 and 370 planned at
placement), the scan enable tree by 1,171 cells and 189.0 um2 with its BUFx6f
leaves (218 um2 planned with BUFx4f), and the hold cells by 3,499 cells and
306.7 um2 (3,840 and 308 planned from K5 and K15). The port buffers grew by
360 cells and 51.7 um2, which the plan did not foresee: placement's repair
no longer takes out output buffers, and revision 6 keeps the 975 output and
849 input buffers of the port buffering step.

The goals and aims stand as below.

=================================  ================  ================  ========================================
Figure                             Revision 5        Revision 6        Status
=================================  ================  ================  ========================================
Standard-cell area                 14,436.4 um2      13,688.2 um2      Open, goal 13,500 (1.4% over)
Placed cells                       106,991           96,187            Open, goal 95,000 (1.2% over)
Workload power                     228.4 mW          226.95 mW         Open, goal 225 (0.9% over)
Mean clock arrival at SS           346.2 ps          326.1 ps          Aim of 300 ps not met
Core clock arrival at SS           -                 309.6 to 351.7    Over 19,073 registers
Port register skew at SS           24.1 ps           16.3 ps           Limit 35.5 ps
Bank clock advance at SS           32.7 to 92.8 ps   -0.7 to 62.3 ps   Aim 35 to 65 ps missed on lanes 2, 5, 7
Setup at SS, hold at FF            +2.2, +1.2 ps     +3.5, +6.2 ps     Met
Static IR drop                     1.68 %            1.56 %            Limit 3 %
=================================  ================  ================  ========================================

The bank clock advance by lane is 38.5, 43.7, -0.7, 59.8, 62.3, 26.3, 48.4
and 29.7 ps at SS (22.7, 25.1, -2.3, 36.5, 38.6, 9.9, 27.3 and 13.5 ps at
FF), from the layout's clock report. Lane 2's banks are clocked with its
flops: none of the ten tap places tried came nearer the aim, and the banks'
hold is met by the flow's hold repair instead (no hold buffer on a bank pin;
SO19's hold check passes).

Power by group (``checks/power_groups.py`` on the instance tables) is given
below against revision 4 (SO12) and revision 5 (SO17), in mW.

=================================  ========  ========  ========
Group                              SO12      SO17      SO19
=================================  ========  ========  ========
Macro allowance                    134.0     134.0     134.0
Banks and their gates              35.5      35.9      36.2
Queue register files and gates     0.9       0.9       0.9
Tag register files and gates       5.4       5.4       5.4
List entries and their gates       0.1       0.1       0.1
Clock tree buffers                 13.1      13.1      12.8
Other flip-flops                   21.0      21.0      21.2
Other buffers and inverters        16.3      16.4      14.9
Spare cells and other logic        1.3       1.3       1.3
All                                227.7     228.3     226.9
=================================  ========  ========  ========

The 10,804 cells fewer saved 1.4 mW, most of it in the buffers. The rest of
the gap to 225 mW sits in the flip-flops, the clock tree and the macros,
which revision 6's fixes do not change. Leakage is 4.9 mW of the total,
4.64 mW of it in the macros and 0.28 mW in the standard cells, so no swap of
threshold voltages can take back the 1.95 mW over the goal. The lane
scoreboards' ``done`` and ``head_onehot`` registers, 4,096 flip-flops that no
gate stops, draw 7.5 mW of the 21.4 mW of all flip-flops
(``checks/power_groups.py --registers`` on SO19's instance table): each slot's two bits change only when a line of
that slot is set or retired, so clock gates on groups of slots, an RTL change
that keeps cycle timing, are the fix at the cause for the power goal. They
were not made in revision 6, whose RTL is revision 5's.

The lane inputs' window (``checks/port_window.py`` on SO19's timing tables)
is +3.5 ps of setup at SS and +6.5 ps of hold at FF, 10.0 ps in all, against
+2.2 and +1.7 ps (3.9 ps) in revision 5 (SO17). The AXI4 read inputs have
35.2 and 6.9 ps, the request inputs 163.5 and 6.8 ps.

The spare reach of section 18.8 measured on revision 6 (``make
rev6-spare-reach``, SS parasitics of SO19) serves every unit at its median
slack. No flip-flop of the fill path lies farther than 40.5 um from a group
(120.3 um in revision 4), and none of any unit beyond the 75 um at which a
leg breaks the transition limit. At the 10th percentile of their slack two
units stay unserved: the splitter (nearest group 20.2 um at the median, slack
54.4 ps, reach 17 um) and the lane port registers (nearest group 14.0 um,
slack 22.1 ps, less than a group's buffer alone), both by their slack and not
by distance, as in revision 4.
