==========================================
agalega-smp integration notes
==========================================

1 The macro
===========

smp is one flat hard macro for the instrument ASIC, placed once for each
digitizer channel. It is clocked at 1.5 GHz from the channel's sample clock
divided by four, and it needs no other clock, supply or analog pin. Its
interface is given in the interface document (agalega-smp interface) and its
function in the specification (agalega-smp specification).

2 Views
=======

The hand-off views are built by ``make views`` from the routed database into
build/smp/views/. The files are listed below.

============================  =============================================
File                          Content
============================  =============================================
smp.gds                       layout, with the SRAM and standard cells merged
smp.lef                       abstract: outline, pins, obstructions on M1 to M7
smp_ss.lib, smp_ff.lib        timing views at SS 0.63 V 100 C and FF
smp.v                         routed netlist
smp_slow.spef                 parasitics of the routed netlist, slow RC
smp_fast.spef                 parasitics of the routed netlist, fast RC
smp_func.sdc, smp_shift.sdc   the block's constraints by mode
============================  =============================================

The Liberty views are written one corner per session, from constraints
without the driving cells of the outside ports, because a view written with
several corners loaded carries the slow clock-to-output into the fast view.
The SRAM has a typical model only, so every figure that depends on SRAM
timing is an estimate.

3 Placement at the top
======================

The macro is a 1.25:1 rectangle, long side east-west, and must not be
rotated: the sample stream enters on the west edge, the result stream leaves
on the east edge, and clock, reset and scan pins sit on the south edge. The
capture logic should abut the west edge, because the sample stream leaves only
300 ps of the 666.6 ps period outside the block. The host bridge may sit across
the die, with 360 ps outside the block on the result stream.

The 40 x 40 um area at the north-east corner is kept free of cells and of
routing on M1 to M7 for the sample-clock PLL. The macro uses M1 to M7 for
signals and its own grid. M8 and M9 carry the chip's grid across the whole
macro, the keep-out included, and the macro's supply pins are its M9 straps.

4 Power
=======

The static IR drop inside the macro is held to 2% of the supply with 6 mW for
each SRAM, fed at the macro's M9 straps. The chip's own drop down to M9 adds to
this figure, so the chip's budget for the macro's supply pins is the chip
limit less the macro's share.

5 Test
======

The macro has 16 scan chains, balanced to within one flop, shifted at
100 MHz with scan_en high. The scan flops have only an inverted output, so
each chain inverts the data an odd or even number of times, as the scan
description of the routed netlist gives. The clock-gate test enables are tied
to scan_en.

6 Reset
=======

rst_n is asynchronous to clk and is synchronized inside the block. It must be
held low for at least 16 cycles of a running clock. The ports are quiet from
the 4th edge after rst_n is seen low, and s_axis_tready rises by the 8th
edge after it is seen high.
