==========================================
Scan hold buffers (rel-3 and release 1.0)
==========================================

1 Cause
=======

Run rel-3 carried 6,900 hold buffers, 11% of its routed cells. Each buffer
was followed to the pins that it feeds and to the cell that drives it
(flow/hold_buffers.tcl on the routed database). The classes are listed
below.

===============================  ========  ===========
Class                            Buffers   Area (um2)
===============================  ========  ===========
Scan link, flop to SI            4,788     391.4
Functional, to D or logic        1,722     143.0
SRAM inputs                      384       31.1
From an input port               6         0.6
Total                            6,900     566.2
===============================  ========  ===========

The scan links are three quarters of them. The chains were stitched by
location after global placement, before the clock tree existed, so most
links joined flops under different clock gates or leaf buffers. The worst
hold path of rel-3 at FF was such a link: an egress queue flop clocked at
140.7 ps fed the SI of a bank write-data flop clocked at 166.6 ps, 26 ps
later, straight from QN with no buffer, and met hold by 5.8 ps. Hold repair
put buffers on every link where the capture branch was later.

2 Fix
=====

The clock tree stage now reorders each chain once the tree is built
(flow/scan_order.tcl). A chain keeps its flops, its scan-in and its scan-out,
so the chains stay balanced at 622 to 623 flops. It climbs the west half of
its strip and comes back down the east half as before, but visits its flops
one clock net at a time, each net's flops in nearest-neighbour order from
where the last net ended. Of the 9,938 links, 880 now join two clock nets.
A repair buffer that the scan output shares with functional loads keeps its
input, and the scan output takes a buffer of its own instead (fdcb3c2). The
routed netlist is proved equal to the RTL with scan held off.

3 Result
========

Release 1.0 rebuilt from a clean checkout the layout of route-6, which
adds an ECO repair of the scan_en slew to the reorder (067ddca). Both runs
were counted by flow/hold_buffers.tcl and the scan links by
flow/scan_links.tcl at global route. Power is the standard-cell power at TT
of the cells named hold*, in the sustained workload, by scripts/power_check
with the routed netlist and its extracted parasitics.

===============================  ==============  ==============
Figure                           rel-3           release 1.0
===============================  ==============  ==============
Hold buffers                     6,900           2,103
Scan link buffers                4,788           781
Functional buffers               1,722           1,171
SRAM input buffers               384             138
Port buffers                     6               13
Area of hold buffers (um2)       566.2           170.4
Power of hold buffers (mW)       1.251 (3.5%)    0.461 (1.3%)
Scan link wire at global route   23,952 um       18,052 um
Longest scan link                48.2 um         145.5 um
Worst hold slack, FF             +5.8 ps         +6.9 ps
Chains                           622 to 623      622 to 623
===============================  ==============  ==============

The scan wire is the sum of the Manhattan distances from each flop to the
flop that feeds its SI, at global route. It fell by a quarter, because the
flops of one clock net lie close together. One link is 145.5 um long, where
a clock net's flops end at one end of the strip and the next net starts at
the other. The SRAM input buffers fell with the earlier SRAM clocks.

4 Not done
==========

The 880 links between clock nets are ordered by location, not by arrival,
so a link whose capture net is the later one can still take a hold buffer.
Ordering the nets within each strip by arrival would remove most of the
781 that remain, at the cost of longer links.
