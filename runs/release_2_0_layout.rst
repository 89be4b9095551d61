==============================================================
Release 2.0 layouts on the second base's RTL
==============================================================

1 Runs
======

The runs lay out the RTL of release 2.0 (the overrange flag, runs/
release_2_0_function.rst) at all three levels, with every signal pin from
the pin lists (runs/pin_lists.rst), the grid candidates of runs/
grid_2_0.rst and the stream port cells at their pins. Every stage ran at
eight threads in the project's build folder, and the figures are the
flow's own unless a sign-off run is named. Overflow is that of the global
route's normal rounds.

========  ==========  ============================================  ============  ======  ===================================
Run       Level       Grid and settings                             Overflow      Extra   Result
========  ==========  ============================================  ============  ======  ===================================
ci-18a    smp         release 1.5's grid, no port-cell step         not read      n/a     global route left 4 edges over
b20-2     smp         M3 grid, port cells at their pins             206 on 198    6       global route left 1 edge over
b20-3     smp         as b20-2, free site beside each OA332         127 on 126    4       global route closed
b20-4     smp         as b20-3, routed                              127 on 126    4       3 port cells 36 to 41 um away
b20-5     smp         as b20-4, port cells held after placement     155 on 153    4       routed, 0 markers (kept)
b20-6     smp         as b20-5 on release 1.5's grid                275 on 261    n/a     global route left edges over
g20-1     smp_1g6     M3 grid, port cells at their pins             77 on 77      n/a     1 marker, mended by the router
g20-2     smp_1g6     as g20-1, port cells held                     106 on 106    2       1 marker, mended by the router
g20-3     smp_1g6     as g20-2 on release 1.5's grid                140 on 139    3       routed, 0 markers (kept)
l20-1     smp_lanes2  M3 grid, port cells at their pins             27 on 27      n/a     2 shorts on M2 after routing
l20-2     smp_lanes2  as l20-1, second route and a mending pass     27 on 27      n/a     2 shorts on M2 left
l20-3     smp_lanes2  as l20-2, free site beside 3-input groups     n/a           n/a     2 shorts on M2 left
l20-4     smp_lanes2  as l20-2, placement kept off the M3 straps    27 on 27      n/a     global route left 4 edges over
l20-5     smp_lanes2  release 1.5's grid, port cells held           49 on 47      5       routed, 0 markers (kept)
========  ==========  ============================================  ============  ======  ===================================

Every short of l20-1 to l20-3 lay on M2 within 0.1 um of an M3 strap pair
(x = 81.2, 119.0 and 156.8 um), among crowded AO32, AO331, AO332 and OA332
gates. A pair covers seven M3 tracks, so the pins of a cell beneath it can
leave only on M2. Keeping the cells off the straps (l20-4) took 4.7% of the
rows, and the global route no longer closed. The derivative therefore
keeps release 1.5's grid, and so does the grade, whose standard cells took
less power with it (section 3). The base needs the M3 grid: on release
1.5's grid its global route did not close (b20-6). The two settings that
the layouts kept are in flow/place.tcl and flow/route.tcl: the port cells
are held (FIRM) once placement has made them legal, since the clock tree's
legalization had moved three of b20-4's 36 to 41 um from their pins, and
the route stage runs a second detailed route on leftover markers and
stops on any that remain. In g20-1 and g20-2 the second route left one
marker each, which a further mending pass of the router cleared. No kept
layout ended its first detailed route with a marker, so that pass is not
part of the flow.

The layout scripts' last clean-ups (settings that no level used taken out
of flow/place.tcl, the route stage's mending pass taken out of
flow/route.tcl, and a tidying of the grid, placement and route scripts in
f9a6282) were rebuilt at every level, and every final DEF and
netlist came out byte for byte as before (smp 54a3faaf and 9ab14d7f,
smp_1g6 fcf85fcb and ed7fd4a6, smp_lanes2 cf28fc90 and 6a7c9faa).

2 Kept layouts
==============

The table gives the kept layouts. Setup is at SS and hold over all
corners, from the flow, and the port cell is the largest distance of
make port-buffers.

==================================  ==============  ===============  ==============
Figure                              smp (b20-5)     smp_1g6 (g20-3)  smp_lanes2
                                                                     (l20-5)
==================================  ==============  ===============  ==============
Grid below M8                       M3 straps       release 1.5's    release 1.5's
Overflow after the normal rounds    155 on 153      140 on 139       49 on 47
Extra rounds                        4               3                5
Setup, global route (ps)            +13.5           +14.0            +18.7
Setup and hold, final (ps)          +14.3, +7.3     +15.5, +8.7      +22.6, +6.8
Cells, final                        62,068          63,124           46,972
Router markers                      0               0                0
Port cell, worst (um)               25.51           25.56            6.58
Standard cells, workload (mW)       34.437          36.458 at 1.6    25.763
                                                    GHz, 34.272 at
                                                    1.5 GHz
Idle and quarter / workload         8.7%, 32.1%     n/a              9.1%, 32.4%
==================================  ==============  ===============  ==============

The sign-off of the base's layout (run so-b20, ``signoff run
signoff/smp.toml`` without --record on the build folder) gave SIGNOFF PASS
with 30 checks, the frozen check against release 1.5's floorplan included.
Its worst setup slack is +18.9 ps at SS (lane 0's split rounding) and its
worst hold slack +6.9 ps at FF, and its static drop is 1.62% on VDD and
1.46% on VSS at banks[4]. The derivative's and the grade's sign-off runs
are given in section 4.

3 Power
=======

ECO 1's flag cost 0.040 mW in release 1.2's workload, and the flag of
release 2.0 takes 0.004 mW in its own four named cells (run pw-1 below).
The grade's standard cells were measured before the grid changed, at the
clock tree with wires estimated from the placement (run pw-1,
scripts/power_check on 4_cts.def), on release 1.5's grade layout and on a
layout of the new RTL with release 1.5's grid and settings.

==================  ==================  ==================  ==========
Clock               Release 1.5 grade   New RTL, old grid   Difference
==================  ==================  ==================  ==========
1.6 GHz             34.763 mW           35.026 mW           +0.263
1.5 GHz             32.682 mW           32.929 mW           +0.247
==================  ==================  ==================  ==========

All of the difference is in the clock tree (4.384 against 4.644 mW at
1.5 GHz), whose buffers rose from 668 to 734 with 3 more sinks, while
registers and logic stayed within 0.013 mW. The routed figures show the
same at every four-lane level.

=================  ===========  ===========  ===========  ===========
Layout             Standard     Clock tree   Target       Met
                   cells (mW)   (mW)         (mW)
=================  ===========  ===========  ===========  ===========
smp, release 1.5   34.101       5.611        34.2         yes
smp, gr-5 [#]_     34.406       5.895        34.2         no
smp, b20-5         34.437       6.027        34.2         no
smp_1g6 at 1.6     36.346       5.990        36.5         yes
GHz, release 1.5
smp_1g6 at 1.6     36.682       6.379        36.5         no
GHz, g20-2
smp_1g6 at 1.6     36.458       6.281        36.5         yes
GHz, g20-3
smp_1g6 at 1.5     34.168       5.625        34.2         yes
GHz, release 1.5
smp_1g6 at 1.5     34.483       n/a          34.2         no
GHz, g20-2
smp_1g6 at 1.5     34.272       5.898        34.2         no
GHz, g20-3
smp_lanes2, l20-5  25.763       4.250        none         n/a
=================  ===========  ===========  ===========  ===========

.. [#] Release 1.5's RTL with the M3 grid and the port cells at their
   pins, from runs/grid_2_0.rst, measured here in the workload alone.

The clock tree of the base took 762 buffers against 653, and 633 leaf
buffers against 567, for 9,993 sinks against 9,990. Release 1.5's RTL on
the M3 grid (gr-5) already took 0.28 mW more in the tree than release
1.5, so part of the rise comes with the grid, and the rest with the new
placement. The clock gating did not change: in the synthesized netlists
9,633 of 9,993 flops sit behind a clock gate against 9,631 of 9,990 in
release 1.5, the one new free flop being the flag's word_loaded (counted by
each flop's clock net against the gates' outputs). The cause inside the
tree has not been found, and the recovery is open: the base misses 34.2 mW by 0.237 mW and the grade at
1.5 GHz misses it by 0.072 mW. The grade's routability aim and crossbar
padding were not dropped, because no grid cleared the band (runs/
grid_2_0.rst, run gr-7).

4 Sign-off of the grade and the derivative
==========================================

Run so-l20 signed off the derivative's layout l20-5 on the build folder
without --record. Every check passed but the record check, which failed
on the wire length alone: 472,570 um against the 486,290 um that release
1.5's run recorded, outside its allowance of 9,730 um. The record check
compares a layout with the figures of the last recorded run, and the new
layout's figures are recorded only by the release run's --record, so this
failure says that the layout changed and is expected until then. Its worst
setup slack is +26.6 ps at SS (metrics unit), its worst hold slack +6.9 ps,
the frozen check against release 1.5's floorplan passed, and the drop is
1.56% on VDD and 1.63% on VSS at lane 1's twiddle SRAM.

Run so-g20 signed off the grade's layout g20-3 in the same way and gave
SIGNOFF PASS with 30 checks, the record check and the frozen check against
the base's final DEF (ports, pins, pin order, outline, M8, V8 and M9)
included. Its worst setup slack is +21.0 ps at SS (lane 2's product), its
worst hold slack +8.3 ps at FF, and its drop 1.91% on VDD and 1.83% on VSS
at banks[3], with 6.4 mW for each SRAM.

5 Own checks
============

make checks ran every own check of the base on b20-5 and passed them all,
with route-margin left out as its pending row says: the clock-tree pins
within 55.8 ps at SS, the SRAMs 55.5 to 130.6 ps ahead of the register
mean of 285.6 ps, the views, the scan flush and the equivalences included.

make lanes2-checks passed every own check of the derivative on l20-5 with
route-margin left out: the clock-tree pins within 52.0 ps at SS and the
SRAMs 68.1 to 131.3 ps ahead of the register mean of 277.1 ps.

make grade-checks on g20-3 passed every own check of the grade but the SRAM
clock lead (clock-tree pins within 53.7 ps, the views within 0.657 ps of
flat timing, the equivalences, the scan flush and both power runs with
their ratios). The clock stage's
estimate put the twiddle SRAMs of lanes 0 to 3 at 245.1 to 255.5 ps
against its target of 200.9 ps (register mean 270.9 ps less the 70 ps
aimed lead), on leaf taps 47.6 to 94.3 um away. Release 1.5's grade had
them at 235.3 to 244.6 ps against 207.2 ps. Routed, lane 0's SRAM leads
by 43.0 ps and lanes 1 and 2 by 49.8 and 49.9 ps, against 50 ps (pending
row grade-sram-lead). The stage's log shows why for lane 0: the taps that
came near the target, such as clknet_2_0__f_clk at 125.8 ps and 91.1 um
(SRAM at 225.6 to 227.6 ps), and clknet_1_0_0_clk at 79.2 ps and 146.0 um
(180.9 ps), left 58.9 to 89.8 ps of slew with the driver 30 um out or at
the midpoint, over the 55 ps that the stage allows at its estimate, so a
leaf tap 88.8 um away at 154.4 ps was taken. A driver that serves such a
far tap with a second buffer on the way, or a stronger one, is the next
step; it changes the clock stage of every level. A trial of the grade
alone (g20-rs60, in a scratch clone and not kept) allowed 60 ps at the
estimate: lanes 2 and 3 then took clknet_2_2__f_clk at 123.2 ps, but lane
0 stayed on its leaf tap (247.4 ps at the estimate), led by 48.3 ps once
routed, and the clock-tree pins reached 62.2 ps at SS against the 60 ps
target, so the allowance alone does not serve.

6 What failed or stayed unchecked
=================================

- The global route of every level still needs extra rounds (pending rows
  route-margin, grade-route-margin and lanes2-route-margin).
- The standard-cell power targets of the base and of the grade at 1.5 GHz
  are missed (pending rows power-targets and grade-power-targets).
- Each result rests on one placement draw. Any change of a setting moves
  the whole placement, and the grade's and the derivative's figures moved
  by tens of tracks between draws.
- No whole make signoff ran on these layouts, and no release run, so
  runs/signoff.csv still holds release 1.5's figures.
- The grade's SRAM clock lead is missed (section 5).
