==============================================================
Power grid of release 2.0 below M8 (gr-1 to gr-8)
==============================================================

1 Design
========

The runs lay out the RTL of release 1.5 (the synthesized netlists of run
rel-1.5, unchanged) with a new grid below M8 and with every level's stream
port cells placed at their pins. The grid is that of the specification,
section 10.9: the rails meet vertical M3 straps (0.090 um, pairs at
5.4 um), the M3 straps reach horizontal M6 pairs (0.288 um at 5.7 um)
through one stack each where they cross, the stack lands on M4 at the
minimum width, and each SRAM has six M5 pairs of its own at 2.7 um. M7,
M8 and M9 are those of release 1.5. Every layout stage ran at eight
threads, one level at a time, and every sign-off run at eight.

2 Cause
=======

The global route counts the tracks that the grid blocks in each gcell
(0.57 um). In release 1.5 the M4 pad of each rail's stack to M5 lies
between two M4 tracks on seven rails of eight, and a strap column loses
15 of the 45 M4 tracks in every 2.16 um. Counted in the floorplan of
rel-1.5 against the M4 track grid, the strap columns of the crossbar band
lose 33.2% to 33.5% of their M4 tracks at the three levels, and the
overflowed edges of the normal rounds stand in and beside the gcell of
each strap pair.

The first new grid (gr-1, M6 pairs at 5.4 um with full stacks) left more
overflow than release 1.5 (283 tracks against 233 in the base), still at
the strap columns. Global routes of gr-1's placement with parts of the
grid removed showed why. Without the M3 straps the overflow stayed where
it was (230 edges), and without the stacks that reach M4 the peak at the
strap columns vanished (43 horizontal edges against 150). The overflowed
edges lay at y = 2.5 to 3.1 um within each 5.4 um, the rows of the M6
pairs (VSS at 2.67 um, VDD at 3.06 um). A pair is 0.672 um tall and leaves
its gcell rows without M6, and the stacks' M4 pads (0.046 x 0.082 um and
0.040 x 0.104 um) took M4 in the same rows. Where a strap column met an M6
row, an edge kept M2 and what was left of M4, and that is where the normal
rounds ended over the adjusted capacity.

3 Trials
========

Each trial ran the base from its floorplan to the global route on a
placement of its own. Overflow is that of the normal rounds, and the drop
is the worst rail of the base at 6 mW per SRAM, from sign-off (gr-2) or
from a static solution drawn the sign-off's way with the trial's grid over
gr-2's routed base layout (the others; section 6). Setup is the flow's
figure at SS on the global routes.

=======  =============================================================  ============  ======  =======  ==========
Run      Grid below M8                                                  Overflow      Extra   Setup    Drop
                                                                        (tracks)      rounds  (ps)
=======  =============================================================  ============  ======  =======  ==========
rel-1.5  Release 1.5, M5 straps at 5.4 um, a stack at every rail        233 on 220    4       +15.6    1.79%
gr-1     M3 straps, M6 pairs at 5.4 um, full stacks                     283 on 264    3       +19.3    not run
gr-2     M3 straps, M6 pairs at 10.8 um, full stacks, SRAM M6 at 5.4    127 on 110    5       +21.1    3.12%
gr-3     M3 straps, M6 pairs at 5.4 um, full stacks, six SRAM M5 pairs  268 on 233    6       stopped  1.55%
gr-4     As gr-3, minimum-width M4 landing                              102 on 97     3       +23.2    1.55%
gr-5     As gr-4, M6 pairs at 5.7 um centred on gcell rows (kept)       89 on 88      4       +16.9    1.62%
gr-6     As gr-5, M3 pairs at 5.7 um centred in gcell columns           119 on 119    2       +21.4    not run
gr-8     As gr-5, M3 pairs midway between the M7 pairs                  102 on 99     5       +15.4    not run
=======  =============================================================  ============  ======  =======  ==========

Gr-2 halved the overflow, but its sign-off ir check failed at 2.41% (VDD)
and 3.12% (VSS). The M6 pairs at 10.8 um left the cells above the south
SRAM row 16.9 mV down, and the SRAMs' own M6 straps fed them worse than
the core's (the east twiddle SRAM at 21.8 mV on VSS). Gr-3 restored the
drop, but its route stopped after six extra rounds with four edges still
over (the stage's own stop). The minimum-width landing of gr-4 gives one cut
of V3 and V4 and takes two M4 tracks of a stack where the full pad took
four, and it cleared the strap columns: its horizontal overflow no longer
gathers there. Gr-5 moved the M6 pairs onto a gcell pitch. On gr-4's
placement, pairs centred on gcell rows left 125 tracks and pairs across a
gcell boundary 165. Gr-6 did the same for the M3 pairs and was worse, and it
left room for 28 spare clusters instead of 30. Gr-8 moved the M3 pairs
(offset 4.145 um) away from the M7 straps, because the vertical edges that
gr-5 left at x = 111.7 and 122.0 to 125.4 um, where an M3 pair stands
beside an M7 strap, kept 6 to 19 of their 27 tracks. It left more
overflow than gr-5 and also 28 clusters.

The table below gives the M4 tracks that the grid takes in the strap
columns of each level's crossbar band, counted in the floorplans, and the
mean M4 demand of a gcell in the band in a global route of each clock tree
(normal and extra rounds), in the strap columns and beside them.

==========  =============================  ========  ========  =============  =============
Level       Band (um)                      M4 taken  M4 taken  Demand         Demand
                                           rel-1.5   gr-5      rel-1.5        gr-5
==========  =============================  ========  ========  =============  =============
smp         x 82.1-119.0, y 51.3-93.8      33.3%     3.2%      6.73 / 7.33    7.17 / 7.49
smp_1g6     x 72.3-108.6, y 49.1-71.7      33.5%     3.0%      6.29 / 6.84    6.62 / 6.96
smp_lanes2  x 77.7-117.2, y 49.2-104.7     33.2%     3.1%      5.52 / 5.73    5.65 / 5.85
==========  =============================  ========  ========  =============  =============

Demand is given as strap columns / other columns, in tracks a gcell. The
band is the one that flow/spares.tcl finds in rel-1.5's placement.

4 Results at global route
=========================

Gr-5 was built at all three levels. The figures are the flow's, setup at
SS and hold over all corners, after repair on the global routes.

===================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure                               smp         smp         smp_1g6     smp_1g6     smp_lanes2  smp_lanes2
                                     rel-1.5     gr-5        rel-1.5     gr-5        rel-1.5     gr-5
===================================  ==========  ==========  ==========  ==========  ==========  ==========
Overflow after the normal rounds     233 on 220  89 on 88    123 on 118  101 on 100  26 on 26    24 on 24
Extra rounds                         4           4           4           2           2           3
Setup, global route (ps)             +15.6       +16.9       +9.3        -13.8       +23.7       +14.0
Hold, global route (ps)              +8.4        +7.7        +7.1        +7.7        +7.1        +7.6
Setup, final (ps)                    +21.5       +25.2       +16.3       +2.6        +32.6       +31.5
Hold, final (ps)                     +8.1        +7.5        +9.1        +7.8        +7.2        +7.8
Cells, final                         61,737      61,354      63,168      63,365      46,395      46,580
Router DRC markers                   0           0           0           0           0           0
===================================  ==========  ==========  ==========  ==========  ==========  ==========

The extra rounds of gr-5 went 89, 10, 1, 1 and 0 tracks in the base, 101,
2 and 0 in the grade and 24, 4, 1 and 0 in the derivative. make
check-route-margin fails on the base and make lanes2-grt on the
derivative, and make check-route-grade passes on the grade (101 of the
233 tracks that it allows)::

    FAIL check-route-margin: 4 extra rounds after the normal rounds left 89 tracks on 88 gcell edges, 2 edges short of tracks.
    PASS check-route-grade: the normal rounds left 101 tracks on 100 gcell edges, 3 edges short of tracks. (233 allowed), then 2 extra rounds
    FAIL check-route-margin: 3 extra rounds after the normal rounds left 24 tracks on 24 gcell edges, 3 edges short of tracks.

The edges that remain no longer follow the strap columns. A global route
of gr-5's clock tree in the base without extra rounds reported 86 edges, 40
horizontal, 21 of them in the band from x = 70 to 110 um and y = 80 to
90 um, and 46 vertical, 22 at the crossbar's column of selects (x = 100 to
120 um, y = 100 to 110 um) and 20 at the mouths of the south pin channels
(x = 50 to 60 and 120 to 130 um, y = 30 to 50 um). In the grade, 59 of its
100 edges are vertical, 34 of them in one gcell column (x = 110.58 um) of
a north pin channel, beside the pins of the SRAM at x = 111.3 um. That
column keeps its full capacity (27 tracks), and the release's route had
no overflow there.

The grade's setup at global route is that of m_axis_tready into the
egress clock gate. Its input cell now stands at the east pin, and the wire
from it to the gate (input3771 and remap5969) leaves -13.8 ps at global
route and +2.6 ps in the final layout, where release 1.5 had 16.3 ps over
the whole design.

5 Port cells
============

PLACE_PORT_BUFFERS is set for every level. make port-buffers, run with
PORT_BUFFER_LEVELS set to the three levels (ECO 1 has no layout here),
passes on all three::

    PASS check_port_buffers smp: 146 stream ports of build/smp/6_final.def, every first cell within 34 um
    PASS check_port_buffers smp_1g6: 146 stream ports of build/smp_1g6/6_final.def, every first cell within 34 um
    PASS check_port_buffers smp_lanes2: 146 stream ports of build/smp_lanes2/6_final.def, every first cell within 34 um

The worst are s_axis_tvalid at 26.10 um in the base, m_axis_tdata[43] at
25.33 um in the grade and s_axis_tvalid at 17.80 um in the derivative.

6 IR drop
=========

Each level's gr-5 layout had the sign-off groups routing, grid, power, ir,
slack, electrical, placement, macros and antenna (runs so-5a, so-5b and
so-5c). The drop of each rail, against 2%, is listed below with the
estimate that the specification derives from gr-5's grid drawn over rel-1.5
(ir-2) and release 1.5's own grid on the same layouts (ir-1). Ir-1 gives
exactly the sign-off figures of rel-1.5 for the grade and the derivative,
which checks the method.

==========  ===========  ===========  ===========  ===========  ===========  ===========
Level       VDD, so-5    VSS, so-5    VDD, ir-2    VSS, ir-2    VDD, ir-1    VSS, ir-1
==========  ===========  ===========  ===========  ===========  ===========  ===========
smp         1.62%        1.46%        1.62%        1.46%        1.79%        1.72%
smp_1g6     1.72%        1.55%        1.73%        1.55%        1.90%        1.83%
smp_lanes2  1.79%        1.75%        1.82%        1.66%        1.53%        1.60%
==========  ===========  ===========  ===========  ===========  ===========  ===========

Every ir check passed. The worst node of the four-lane levels is a north
bank SRAM (banks[4], 11.3 mV in the base and 12.1 mV in the grade), which
gains from its six M5 pairs. The standard cells lose, since they reach M6
through one single-cut stack in each 5.4 x 5.7 um tile. Their worst is
10.0 mV in the base and 9.6 mV in the grade, and in the derivative
12.5 mV at clkbuf_2_0__f_clk (51.2, 66.7 um), beside its SRAM clock
drivers, which is the derivative's worst node on both rails. Each run
ended in SIGNOFF PARTIAL with its 8 groups passed and antenna not
applicable. The slack items of mode func read as follows::

    so-5a setup/func/SS: 0.030135 ns (at least 0), u_engine.lanes[0].u_lane.split4$_DFFE_PP_/QN to u_engine.lanes[0].u_lane.split_round.y0_q[49]$_DFF_P_/D
    so-5a hold/func/FF: 0.007308 ns
    so-5b setup/func/SS: 0.00236 ns (at least 0), m_axis_tready to u_egress.u_out_gate.u_icg/ENA
    so-5b hold/func/FF: 0.007828 ns
    so-5c setup/func/SS: 0.037717 ns (at least 0), u_engine.lanes[1].u_lane.product[0].kept_c[25]$_DFF_P_/QN to u_engine.lanes[1].u_lane.product[0].high4[22]$_DFF_P_/D
    so-5c hold/func/FF: 0.007651 ns

Standard-cell power in the sign-off's workload run, its total less the
SRAMs', is 33.68 mW in the base, 35.49 mW in the grade (35.42 mW in
rel-1.5) and 25.67 mW in the derivative (25.55 mW). The base's rel-1.5
figure was not at hand.

The grade's final layout of release 1.5 kept 16.3 ps of setup at SS in the
flow's report, and gr-5's keeps 2.6 ps there and 2.4 ps at sign-off, on the
port path of section 4.

Pictures of the three routed layouts, without the grid, are kept beside
this record as grid_2_0_smp.png, grid_2_0_smp_1g6.png and
grid_2_0_smp_lanes2.png (600 pixels wide).

The clock-slew and SRAM-lead checks pass at every level (worst pin 57.7 ps
at SS in the base, 53.7 ps in the grade and 53.8 ps in the derivative, the
least SRAM lead 52.7, 58.2 and 62.9 ps).

7 Grade without its routability aim
===================================

Gr-7 built the grade with gr-5's grid but without the routability aim of
0.85 and the crossbar padding. Its normal rounds left 121 tracks on 117
edges and needed three extra rounds (7, 2 and 0 tracks), against gr-5's
101 tracks and two rounds. Setup at global route was +11.8 ps and hold
+7.8 ps, against -13.8 and +7.7 ps. Both stay within the 233 tracks that
make check-route-grade allows. The grid does not clear the grade's band,
so the aim and the padding stay in flow/smp_1g6.mk. Their power was not
measured here.

8 Open
======

The goal is not met. At every level the normal rounds still leave tracks
over the adjusted capacity: 89 on 88 edges in the base, 101 on 100 in the
grade and 24 on 24 in the derivative. After the placement settings and the
placement change of the record "Global route margin at the strap columns",
the grid is the third approach that has not cleared it. Each figure comes
from one placement, and any change of the grid moves the whole placement.
On one placement, offsets of the M3 pairs within a gcell gave 121 to 221
tracks, so the 13 to 30 tracks between gr-4, gr-5 and gr-6 do not tell
them apart.

The drop of the derivative rose from 1.53% to 1.79% on VDD and from 1.60%
to 1.75% on VSS, since its clock buffers and SRAM clock drivers stand close
together and the cells now reach M6 through fewer stacks. The grade's
setup margin fell to +2.6 ps in the flow, on the path of m_axis_tready,
which the port cell's new place lengthens.

Sign-off ran only the groups named in section 6, so DRC, LVS, equivalence,
the frozen shapes, the clock checks, the bench and the rest are unchecked
on these layouts, as are the power targets and the own checks other than
clock-slew, SRAM-lead and port-buffers. make port-buffers fails as it
stands, because it also reads ECO 1's layout, which these runs did not
build. The metal-only stage was not run on the new grid, and the spares'
places follow the M3 columns (30 clusters in the base, 32 in the grade, 22
in the derivative, as before).

9 What release 2.0 kept
=======================

These runs laid out release 1.5's RTL. On release 2.0's RTL the base kept
this grid, and the grade and the derivative kept release 1.5's grid below
M8 (GRID_PLAN m5), for the reasons and with the figures that
runs/release_2_0_layout.rst gives: the derivative's detailed route left
shorts beside the M3 straps, and the grade's standard cells took less
power on release 1.5's grid. make port-buffers no longer reads ECO 1's
layout.
