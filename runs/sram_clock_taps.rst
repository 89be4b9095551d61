==========================================
SRAM clock taps (cts-1 to cts-4)
==========================================

1 Cause
=======

Each SRAM is clocked through a clock gate of its own, whose output drives
the SRAM's clock pin alone. The clock tree stage takes the 20 gates off the
clock before the tree is built and hangs each back on a tree net whose
arrival puts the SRAM clock about 50 ps ahead of the registers' mean. The
first version of the search (cts-1) ranked every buffer output of the tree
by arrival alone and took the nearest only among taps of like arrival. With
a gate delay guessed at 45 ps it found no such tap near the gates, and then
hung twelve gates on the tree's root net and eight on its first branch.

The wires from the root to the gates ran up to 200 um. They loaded the top
of the tree, so that the registers' mean arrival at SS rose from 286.5 ps
before the gates were hung to 373.7 ps after repair, and the skew between
registers and clock gates grew to 275 ps. Hold repair then added 6,812
buffers, and the gates' clock pins saw slews of 330 to 430 ps.

2 Fix
=====

The search now takes only taps within 25 um of the gate, and widens that
only where fewer than four are found (cts-2). Each try is timed, and the
gate's delay as measured replaces the guess for the next try. The SRAM's
clock pin (25 fF) lies at the far end of its pin channel, 40 to 60 um from
the nearest row, which the ICGx2 of synthesis drove with a slew of 220 to
240 ps. The gates of the SRAMs are therefore swapped for ICGx8DC before the
tree is built (cts-3); the gates are kept from repair, so repair cannot size
them.

3 Result
========

The first three runs were made on RTL 358fdc7 with the placement of that
RTL, and cts-4 on RTL 431e921 (the clock tree of route-3). The figures are
estimates from placement wires at SS.

===============================  ==========  ==========  ==========  ==========
Figure                           cts-1       cts-2       cts-3       cts-4
===============================  ==========  ==========  ==========  ==========
Register mean arrival (ps)       373.7       291.4       290.3       289.4
SRAM clock arrival (ps)          212 to 279  230 to 327  222 to 275  229 to 263
SRAM clock slew, worst (ps)      220         216         125         see below
Hold buffers                     6,904       6,135       4,766       4,899
Setup WNS after repair (ps)      +2.6        +20.6       +20.2       +27.4
Cells                            65,054      64,283      62,914      63,571
===============================  ==========  ==========  ==========  ==========

Most hold buffers from cts-2 on sit on the scan links, which hold repair
sees once scan_en is free. The chains are stitched by location before the
tree, so neighbouring links can sit on branches about 20 ps apart.

4 Reach of the search
=====================

With the taps limited to 25 um, route-2 (RTL 431e921) found only leaves of
the tree near several gates, which come too late: its SRAM clocks arrived at
244 to 330 ps against a register mean of 293 ps, so banks 3 to 5 were
clocked after their registers. The search now takes every tap within 60 um
and adds 0.5 ps/um for the wire to the gate to the predicted arrival, and
the gate's own delay is measured for each SRAM afresh (cts-4). Every SRAM
clock then comes 21 to 55 ps ahead of the register mean of 284.5 ps (target
234.5 ps). The north row comes least early, because its clock pins lie at
the far end of a 42 um pin channel.

On the extracted wires of route-3 the slowest SRAM clock pin has a slew of
71 ps at SS. Sign-off's clock slew check at the typical corner covers the
9,954 register clock pins, and passed at 34.5 ps.
