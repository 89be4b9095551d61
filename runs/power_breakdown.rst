==============================================================
Power breakdown of release 1.0.1 (bd-1)
==============================================================

1 Design
========

Run bd-1 splits the power of the release 1.0.1 layout (the layout of release
1.0, commit 283188b) by kind of cell, by unit and by clock-tree level, and
counts the SRAM clock pulses of each record. It reads the routed netlist,
its slow-corner parasitics and the activity of the three bench runs that
make check-power wrote for that layout, whose totals equal run rel-1.0.1's
(36.018 mW of standard cells and 53.694 mW of SRAMs in the workload at TT).
scripts/power_breakdown times every cell at TT with that activity and sums
the cells. The release 1.1 changes in doc/design_review.rst, section 4, each
cite a line of this record.

Registers keep their module path in the netlist, so each register and clock
gate is given to the unit of its path. Logic cells lost their names in
synthesis. Each is given to the unit of the registers and SRAMs that it
feeds, and to a crossbar where it feeds lane registers only from bank
registers (read) or bank registers only from lanes, power units or loader
(write). Logic that feeds several units is listed as shared. A clock buffer
or gate takes the power of the net that it drives, so the leaf level
carries the switching of the register clock pins.

2 Standard cells
================

The table gives the power of each kind of cell in mW at TT.

=====================  ==========  =========  =======  =======
Kind                   Workload    Quarter    Idle     Cells
=====================  ==========  =========  =======  =======
Clock buffers          5.939       3.390      2.540    852
Clock gates            0.646       0.253      0.109    167
Registers              12.622      3.792      0.683    9,954
Logic                  16.349      4.221      0.093    48,001
Hold buffers           0.461       0.120      0.003    2,103
Sum                    36.018      11.776     3.428
=====================  ==========  =========  =======  =======

The units' registers and logic are listed below, in mW at TT in the
workload. The lanes take 45% of the standard-cell power.

=================================  =========  =======  =======  =======  =====  =======
Unit                               Registers  Logic    Total    Quarter  Idle   Cells
=================================  =========  =======  =======  =======  =====  =======
Lanes (four)                       6.742      9.617    16.359   4.304    0.116  26,202
Bank ports (sixteen)               2.368      2.087    4.456    1.193    0.104  6,091
Power units (two)                  0.721      2.491    3.212    0.842    0.017  7,311
Twiddle units (four)               1.119      0.319    1.439    0.478    0.134  2,323
Sequencer                          0.932      0.495    1.427    0.522    0.213  4,242
Metrics                            0.389      0.073    0.463    0.157    0.050  6,386
Power units to bank ports          0          0.452    0.452    0.117    0.001  155
Write crossbar                     0.001      0.364    0.365    0.093    0      524
Read crossbar into the lanes       0          0.295    0.295    0.076    0.001  837
Configuration                      0.127      0.029    0.156    0.062    0.030  1,222
Ingress, loader, egress, ports     0.203      0.055    0.258    0.134    0.094  1,926
Other shared logic and reset       0.018      0.072    0.090    0.035    0.016  736
=================================  =========  =======  =======  =======  =====  =======

3 Clock tree
============

The tree has 852 buffers and 167 gates over ten levels. Levels 1 to 4 and
most of levels 5 to 7 run in every cycle, so the idle column is close to
the tree's free-running part (2.649 mW). The leaf buffers of level 8 drive
8,561 register clock pins behind gates and take 2.942 mW of the 6.585 mW in
the workload.

======  =================  ========  =======  =====  =====
Level   Cells              Workload  Quarter  Idle   Count
======  =================  ========  =======  =====  =====
1 to 3  buffers            0.137     0.137    0.137  5
4       buffers            0.395     0.395    0.395  22
5       buffers            0.688     0.688    0.688  62
5       gates              0.176     0.056    0.013  13
6       buffers            0.555     0.511    0.497  87
6       gates              0.276     0.104    0.041  58
7       buffers            0.885     0.493    0.362  113
7       gates              0.102     0.048    0.028  50
8       buffers            2.942     0.972    0.314  487
8       gates              0.086     0.042    0.025  44
9, 10   buffers and gates  0.344     0.197    0.149  78
======  =================  ========  =======  =====  =====

Levels 5 and 6 hold 149 buffers that drive 1.3 to 2.3 loads on average,
most of them a single gate. The tree builder balanced every branch to
within 12 ps (the skew bound of 25 ps less its routing reserve), so
gated branches, which are one or two levels deeper below their gate, are
met by buffers that only add delay above the ungated registers and the
gates. The 20 SRAM gates drive the SRAM clock pins (25 fF each) and take
0.43 mW of the 0.65 mW of all gates. 9,631 registers are behind a gate and
323 are not.

4 Hold buffers
==============

Of the 2,103 hold buffers (0.461 mW), 783 lie on scan links, and the rest
on functional paths into the lanes (578), the bank ports (328, most of them
on SRAM inputs, which the SRAM clock lead serves), the ingress (110), the
twiddle units (95), the metrics (85) and others (124). The chains were
ordered by clock net and then by place, so 880 links join flops on
different leaf nets, with no regard to which arrives first.

5 SRAM accesses
===============

The SRAMs take 53.694 mW in the workload, and their clock pins 47.9 mW of
it. The table gives the clock pulses of each SRAM per N = 4,096 record in
the workload window (four records) against the least that the algorithm
needs: for a bank SRAM one access per word in the load, in each of the
eleven passes and in the split pass, and for a twiddle RAM one read for each
change of table row along the lane's sequence of twiddles.

==========================  ======  ===============  ==========
SRAM                        Pulses  Least            Extra
==========================  ======  ===============  ==========
Banks 0 to 7 (set A), each  3,328   3,328            0
Bank 8 (set B)              3,073   3,073            0
Banks 9 to 15, each         3,072   3,072            0
Twiddle RAM, lane 0         2,815   2,121            694
Twiddle RAM, lanes 1 to 3   1,793   1,607 to 1,610   183 to 186
==========================  ======  ===============  ==========

The bank SRAMs are clocked exactly as often as the record needs. The
twiddle RAMs are read 8,194 times a record where 6,947 reads would do: in
passes with span bit 3 every read fetches row 128, and in the split pass
consecutive k share a row. These 1,247 reads are 2.1% of the 59,394 SRAM
pulses of a record, worth 1.0 mW at 1.345 pJ a clock edge. The bank
accesses alone take 41.3 mW, which no change short of fewer passes can
lower.

6 Run
=====

The figures come from build/checks/power_breakdown/breakdown.txt, written by

    make check-power
    scripts/power_breakdown

on the release 1.0.1 layout. The script's least-access column follows the
reference model's pass schedule. Crossbar logic is told apart from the
lanes and bank ports by its sources and sinks only, so logic inside a lane
that also feeds another unit counts as shared.
