==========================================
Global route without overflow (route-4)
==========================================

1 Design
========

Route-4 is the layout of RTL 431e921 with the stream pins placed four M6
tracks (0.256 um) apart instead of two. Synthesis gives the same netlist as
route-3, and every other setting of the flow is unchanged. The global route
keeps 25% of every layer from M2 to M7 free for detailed routing, and the
specification asks that no gcell edge be used beyond that capacity.

2 Cause
=======

Route-3 ended its first global route with seven gcell edges one track over
the adjusted capacity (five on M4 and two on M6), and the route after repair
with six. All thirteen are horizontal, and each lies in or beside a gcell
column that a pair of M5 straps crosses. In the first route six stood in the
column from x = 106.59 to 107.16 um, between y = 79.8 and 102.6 um, and one
at x = 100.9 um, y = 56.4 um. After repair three stood in the same column,
and the others at (84.9, 74.7), (165.9, 57.0) and (187.5, 48.5) um.

The grid joins the M2 rails to each M5 strap (0.12 um wide, VDD and VSS
0.192 um apart, 5.4 um pitch) with a via stack at every rail. The stack's
M4 pad (0.104 x 0.024 um) lies between M4 tracks on seven rails of eight,
so horizontal M4 loses tracks wherever a strap pair crosses. In a global
route of route-3's clock tree, the mean M4 demand in the rows from y = 79.8
to 102.6 um fell to 6.0 to 6.5 tracks a gcell row in the strap columns at
x = 96.2, 101.6 and 107.0 um, against 7.0 to 7.8 tracks beside them.

The band between the two SRAM rows carries the sample stream from west to
east, the twiddle write data from the loader to the edge twiddle RAMs, and
the write crossbar (about 1,800 OA332 gates). The 73 s_axis pins stood at
the default spacing of 0.128 um, within 9.2 um of the west edge (y = 77.3 to
86.5 um), and the input nets they fed ran east in the same rows to the
ingress registers near x = 124 um. Where these rows and the crossbar's
input nets met the three strap columns nearest the middle, demand exceeded
the reduced capacity by one track.

More rounds of rip-up do not help. The router stops once every edge that is
over the adjusted capacity still has free tracks, which route-3 reached
after six rounds of the 30 allowed.

3 Trials
========

The table lists the changes tried and the overflowed edges of each. The
first six were global routes of route-3's clock tree alone, without the
repair that follows. The next two ran from route-3's floorplan through the
global route stage.

============================================  ===========  ============  ==========
Change                                        First route  After repair  Setup (ps)
============================================  ===========  ============  ==========
None (route-3)                                7            6             +19.0
100 rounds, early end off                     7            not run       not run
M4 adjustment 0.20                            9            not run       not run
M4 adjustment 0.15                            2            not run       not run
M6 adjustment 0.20                            4            not run       not run
M4 and M6 adjustment 0.20                     1            not run       not run
OA332 gates padded one site, at placement     10           7             +21.0
Routability-driven placement, adjustment set  1            1             +9.1
Stream pins four tracks apart (route-4)       0            0             +27.8
============================================  ===========  ============  ==========

Setup is the flow's figure at SS after repair on global routes. The layer
adjustments add whole tracks only where a gcell's track count allows, and
the router moved demand between layers without clearing the strap columns.
Padding the crossbar gates moved the overflow without reducing it, and
routability-driven placement left one edge and cost 10 ps of setup.

4 Fix
=====

place_pins now keeps the stream pins four M6 tracks apart. The s_axis pins
stand from y = 68.0 to 86.5 um and the m_axis pins from 69.8 to 93.1 um, both
inside their regions. The placement of the whole design moves with the
pins, and the peaks of horizontal demand fall. In a global route of each
clock tree, the gcell edges with 21 or more horizontal tracks in the band
between the SRAM rows fell from 337 to 76, and the rows at 20 tracks or
more on the edge at x = 107.16 um from 23 to 1. The first global route of
route-4 is free of overflow after four rounds, and the route after repair
stays so.

5 Results
=========

The table compares route-3 and route-4. Sign-off figures are the worst over
both modes on extracted wires. Route-3's come from its whole sign-off run,
and route-4's from the checks slack, clocks, electrical and routing alone.

==========================================  ==============  ==============
Figure                                      route-3         route-4
==========================================  ==============  ==============
Overflowed edges, first global route        7               0
Overflowed edges, after repair              6               0
Router markers                              0               0
Flow setup at SS, global route (ps)         +19.0           +27.8
Flow setup at SS, detailed route (ps)       +27.5           +31.5
Flow hold, detailed route (ps)              +7.1            +6.4
Setup, sign-off, SS (ps)                    +31.96          +35.74
Setup, sign-off, TT (ps)                    +127.5          +118.0
Setup, sign-off, FF (ps)                    +161.0          +153.8
Hold, sign-off, SS (ps)                     +20.06          +17.56
Hold, sign-off, TT (ps)                     +11.31          +11.02
Hold, sign-off, FF (ps)                     +5.87           +5.79
Port skew at SS, mode func (ps)             26.2            16.5
Clock slew at TT (ps)                       34.5            34.2
Cells                                       66,236          65,450
Standard-cell area (um2)                    9,948           9,880
Wire length (um)                            531,213         529,168
==========================================  ==============  ==============

Sign-off reported the narrowest margins of route-4 as follows::

    setup/func/SS: 0.035742 ns (at least 0),
        u_engine.lanes[0].u_lane.product[1].kept_c[2]$_DFF_P_/QN to
        u_engine.lanes[0].u_lane.product[1].high4[17]$_DFF_P_/D
    hold/func/FF: 0.005792 ns (at least 0),
        u_egress.g_queue[3].entry[27]$_DFF_P_/QN to
        u_engine.banks[7].u_bank.wdata_q[9]$_DFF_P_/SI
    port_skew/func/SS/clk: 0.016496 ns (at most 0.03333)
    SIGNOFF PARTIAL smp (not signed off): 4 passed

Setup at TT and FF lies 7 to 10 ps lower than in route-3, and hold at FF
0.1 ps lower, all with their margins intact. The slacks at the SRAMs rest
on the typical-only fakeram model and are estimates.

6 Not checked
=============

Route-4 has not had the rest of sign-off, so IR drop, DRC, LVS, antennas,
power, equivalence and the record were not run on it. The grid is unchanged,
but the cells under it moved, so the IR drop of route-3 (1.79% of 2%) does
not carry over. The overflow had been one track on each edge, and route-4
clears it with little to spare. A later netlist or placement change can
bring single edges back, as the padding trial showed.
