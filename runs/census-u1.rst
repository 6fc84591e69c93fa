.. ----------------------------------------------------------------------------
.. census-u1.rst
.. Run U1: census of the cells that revision 4's layout added
.. ----------------------------------------------------------------------------

===================================================
Run U1: where revision 4's layout put its area
===================================================

What was run
============

``make rev4-census`` on the build of release 2.1, the ``make signoff`` of a
clean checkout of commit 824fd52, whose revision 4 layout is the one that
sign-off runs SO16 and B5 signed and that revision 5 keeps. The target runs
``flow/census_causes.py`` on revision 4's synthesized netlist, its final
netlist and DEF, and the kit's and macros' LEF files. The report below is
that script's output, copied unchanged; it is generated, and the script is
its generator.

The script was seen to fail on two bad inputs: a DEF with the banks taken
out ("census: no bank in the DEF", exit 1) and the RVT LEF alone, which has
no size for the LVT cells ("census: no size for INVx1_ASAP7_75t_L", exit 1).

How to read it
==============

An added cell is one that synthesis did not write. Its kind comes from its
name, its region from its place: the north band above the bank rows, the
bank rows with the lane channels, and the south band. A repair or hold
buffer is traced back through added buffers to its net's root driver, and a
root in logic further back to the registers, macros or ports of its fan-in
(up to eight levels); the sinks are found forward through added buffers. A
cause is named by the root's unit and the sinks' kind, with lane indices
taken out. "restructured gate" is a gate that repair built anew in place of
synthesized logic. The last table ranks the repair buffers whose root leads
back to a lane register by that register's name.

Report
======

::

    Synthesized: 68528 cells, 9462.4 um2
    Layout: 106991 standard cells, 14436.4 um2 (taps, fill and macros left out)
    Synthesized cells kept: 10870.3 um2; 19177 flip-flops made scan flip-flops (+1484.2 um2), 20493 other cells resized or swapped in threshold voltage (+171.4 um2)
    
    Added cells by kind and region: count / um2
    
    kind                       north band             bank rows            south band                   all
    spare                    72       6.6           0       0.0         176      16.0         248      22.6
    hold                  3,865     339.3       1,062      89.1       1,264     105.3       6,191     533.7
    clock tree              419      88.4         160      39.0         447     159.8       1,026     287.2
    port                    640      47.3          26       2.1         821      60.8       1,487     110.2
    scan enable             753     120.9         224      34.7       1,364     219.3       2,341     374.9
    tie                     318      13.9           0       0.0          22       1.0         340      14.9
    timing repair        11,690     806.7      11,731     925.8       7,159     490.2      30,580    2222.6
    all                  17,757    1423.0      13,203    1090.7      11,253    1052.4      42,213    3566.1
    
    Timing repair cells by cause (source -> sinks), largest first
    
    source                                  sinks                                                  cells      um2  regions (N/B/S)
    lane register via logic                 lane logic                                             8,726    547.6  3311/2780/2635
    lane register via logic                 restructured gate                                      1,625    174.2  809/528/288
    lane register                           lane logic                                             2,438    136.6  1967/210/261
    lane register                           lane logic (+lane register)                            1,698    115.4  1341/116/241
    u_splitter register via logic           u_splitter logic                                         770     56.8  383/265/122
    u_fill register via logic               lane logic                                               656     50.8  599/52/5
    u_splitter register                     lane register (+lane logic)                              580     48.9  0/2/578
    u_core_reset register                   lane logic                                               548     48.8  480/44/24
    u_splitter register                     lane register                                            463     39.9  2/0/461
    lane register via logic                 output lane_*                                            469     36.4  0/70/399
    lane register                           lane register                                            682     32.2  67/55/560
    u_fill register via logic               restructured gate                                        298     29.8  244/54/0
    lane register via logic                 lane register                                            442     26.4  83/236/123
    u_regs register via logic               u_regs logic                                             333     21.2  0/16/317
    input scan_*                            lane register                                            122     15.3  52/56/14
    u_splitter register                     u_splitter logic                                         237     14.4  142/48/47
    input m_axi_r*                          u_fill register                                          180     14.2  160/20/0
    u_tags register via logic               u_tags logic                                             162     11.1  160/0/2
    u_fill register                         lane logic                                               106     10.0  6/86/14
    u_fill register via logic               bank we_in                                                99      8.8  39/57/3
    u_fill register via logic               u_fill logic                                              93      8.6  56/35/2
    u_tags register via logic               restructured gate                                         85      7.9  61/0/24
    lane register                           u_splitter logic                                         108      7.9  0/13/95
    lane register via logic                 lane logic (+lane register)                              150      7.7  99/37/14
    u_fill register                         output _*                                                 67      7.4  31/27/9
    u_regs register via logic               restructured gate                                         65      5.9  0/7/58
    u_regs register                         u_regs logic                                              98      5.5  0/1/97
    other causes under 5 um2 each                                                                  9,280    732.7  (4137 causes)
    all                                                                                           30,580   2222.6
    
    Hold cells by cause (source -> sinks), largest first
    
    source                                  sinks                                                  cells      um2  regions (N/B/S)
    input m_axi_r*                          u_fill register                                        2,911    262.7  2483/428/0
    lane register via logic                 lane register                                            713     60.1  17/538/158
    lane register                           lane register                                            702     58.8  422/41/239
    input fr_*                              u_intake register                                        671     53.5  671/0/0
    input lane_*                            lane register                                            365     29.2  0/0/365
    input lane_*                            lane logic                                               183     16.1  0/0/183
    lane register via logic                 output lane_*                                             88      6.9  0/0/88
    u_regs register via logic               u_regs register                                           76      6.9  0/0/76
    lane register                           u_fill register                                           68      5.9  68/0/0
    other causes under 5 um2 each                                                                    414     33.6  (125 causes)
    all                                                                                            6,191    533.7
    
    Timing repair buffers behind lane registers, by register (all lanes), largest first
    
    register                                                       cells      um2  regions (N/B/S)
    lane.u_lane.u_scoreboard.done[]                                5,522    317.8  5119/384/19
    lane.u_lane.bank_record[]                                      2,340    159.6  0/2339/1
    lane.u_lane.u_scoreboard.head_onehot[]                         2,044    133.6  1808/202/34
    lane.u_lane.gen_entry[].entry[]                                1,960    102.4  0/0/1960
    lane.u_lane.list_read_pointer[]                                  553     47.9  0/0/553
    lane.u_lane.skid[][]                                             544     41.4  0/462/82
    lane.u_lane.rdata[]                                              522     39.8  0/124/398
    lane.u_lane.bank_miss                                            213     14.5  0/212/1
    lane.u_lane.window_lines[]                                       246     12.6  0/0/246
    lane.u_lane.release_pointer[]                                    179     12.4  0/23/156
    lane.u_lane.request_offset[]                                     142      9.5  0/12/130
    lane.u_lane.read_base[]                                          165      9.5  0/36/129
    
