===============================================================
Global route margin at the strap columns (ra0 to rm1, f2 to f4)
===============================================================

1 Design
========

The runs place and route the working tree of commit 0fa1b3f, whose only
flow change at the time was the scan order of flow/scan_order.tcl. They start
from the netlist and floorplan of build/smp (1_synth.v and 2_floorplan.odb),
with the clock tree bounded to 40 ps of skew, a placement density of 0.65, an
ECO margin of 0 and four threads. Run ra0 is the flow unchanged, and up to
the global route it gave the same stage summaries as the build of the same
working tree that build/smp then held. Run rm1 is the flow with the
placement change of section 4, and rh2 the same with a lower routability
aim. Ra0, rm1 and rh2 were taken to the final layout, and the other trials
ran placement, clock tree and global route only.

The global route keeps 25% of every layer from M2 to M7 free for detailed
routing, and no gcell edge may be used beyond the capacity that is left. The
router first routes every net, then runs its normal rounds of rip-up and
reroute, and runs its extra rounds only if edges are still over
the adjusted capacity. Release 1.1 asks that the normal rounds reach zero.

2 Cause
=======

In ra0 the first routes ended 14,456 tracks over on 5,750 edges and the
normal rounds 305 tracks over on 297 edges. Four extra rounds took this to 43,
5, 2 and 0 tracks. The tightest area of the final route, from (107.2, 78.7)
to (109.4, 80.9) um, stood at 97% of what detailed routing can fill.

A global route of ra0's clock tree without extra rounds, written with a
congestion report, listed 290 edges (234 horizontal). Most lie between
x = 90 and 120 um and y = 50 and 110 um, in the band between the SRAM rows,
and they form vertical lines at the M5 strap pairs (x = 85.35, 90.75,
96.15, 101.55, 106.95 and 112.35 um, each with its partner 0.192 um east).
A density map of the placement with these edges marked showed them through
the middle of the write crossbar. At the placer's uniform 0.65, 1,100 of the
design's 1,976 OA332 gates, most of them the crossbar's, stand in a block
from x = 100 to 120 um and y = 70 to 110 um, and a second group from
x = 90 to 105 um and y = 45 to 80 um.

The nets most often named at the crowded edges are the following.

======================================  =====================================
Nets                                    Path
======================================  =====================================
Crossbar selects (43 and 48 pins)       A column of OA332 gates at x = 112 um,
                                        from y = 72 to 96 um
Bank write data (banks 4 and 12)        From the crossbar north and south to
                                        both SRAM rows
Lane outputs (pass_round.y0_q)          East from x = 95 um to the crossbar
Twiddle write data (ram_wdata)          From the loader at x = 102 um to the
                                        edge twiddle RAMs at x = 193 um
======================================  =====================================

The via stacks of the M5 straps take M4 tracks in every strap column, as
runs/global_route_overflow.rst describes. The crossbar packs its pins and
its short nets into those columns at the same density as the rest of the
die, while the long nets of the band cross them. The placer's own estimate
of ra0 saw no need to spread the crossbar, because it aims at a demand of
1.0 of the capacity, and its last estimate put the top 1% of gcells at
1.001 of that aim and the top 5% of horizontal edges at 0.900.

3 Trials
========

The table lists the trials. Overflow is that of the normal rounds, and
extra rounds are those of the first global route. The route after repair ran
no extra rounds in any trial that logged it (rb1 onwards). Setup, cells and
wire length are the flow's figures at global route, after repair.

===  ===============================================  ============  ======  ========  =====  ======  =======
Run  Change from the flow                             Overflow      Extra   Tightest  Setup  Cells   Wire
                                                      (tracks)      rounds  area      (ps)           (um)
===  ===============================================  ============  ======  ========  =====  ======  =======
ra0  None                                             305 on 297    4       97%       +15.8  60,878  659,587
rb1  Density screen of 50%, x 95-125, y 55-110 um     426 on 389    6       105%      +26.3  60,587  672,523
rb2  Density screen of 40%, same area                 411 on 380    6       104%      +19.7  60,666  675,162
rc1  Density screen of 50%, x 85-125, y 44-112 um     338 on 301    6       101%      +22.2  60,646  681,416
rc2  OA332 gates padded one site each side            279 on 256    6       102%      +22.9  60,597  661,594
rd1  Layer adjustment set before global placement     1320 on 1169  8       113%      +28.5  60,336  659,694
rd2  Routability aim 0.85                             160 on 152    4       93%       +28.2  60,731  662,633
rd3  Routability aim 0.75                             114 on 113    6       89%       +12.7  60,824  670,435
rd4  Routability aim 0.65                             60 on 60      3       83%       +25.0  60,583  687,608
rd5  Routability aim 0.55                             41 on 41      2       83%       +19.7  61,227  707,100
rd6  Aim 0.75, swelling twice as steep                82 on 82      3       89%       +13.5  60,384  667,124
rd7  Aim 0.65 and OA332 padding                       37 on 37      2       86%       +18.3  60,870  684,410
rd9  Aim 0.55 and OA332 padding                       45 on 45      3       89%       +25.3  61,318  708,182
rf1  As rd7, placement seed 2                         50 on 50      1       79%       +15.4  60,894  676,816
rg1  As rd7, routability looked at from overflow 0.6  27 on 27      5       94%       +15.0  61,138  692,248
re1  Rd7's tree, global route without timing weights  12 on 12      2       84%       +11.0  61,732  685,208
rk1  Aim 0.85 and OA332 padding (rm1)                 90 on 90      2       91%       +28.2  60,293  659,892
rk2  Aim 0.75 and OA332 padding                       66 on 65      2       87%       +29.7  60,946  665,523
===  ===============================================  ============  ======  ========  =====  ======  =======

The density screens were removed again after global placement, because the
detailed placement check counts the taps under a partial blockage as
misplaced. A screen pushed the crossbar against its own edge, where rb1 and
rb2 overflowed at (98.0, 51.3) to (101.5, 53.6) um, and the wider screen of
rc1 moved the peak north. Padding alone spread the crossbar without freeing
the band. Setting the 25% adjustment before global placement gave the placer
a different estimate and a far worse route. Rd1's route stopped after eight
extra rounds with 21 tracks on 19 edges still over the adjusted capacity,
so that change was dropped.

A lower routability aim spreads the cells that the estimate finds in
crowded gcells, and the normal rounds fall from 305 tracks to 160, 114, 60
and 41 at aims of 0.85, 0.75, 0.65 and 0.55. Below 0.65 the wire length
grows by 7% and cells by 350 without clearing more edges. With the crossbar
padded, the aims of 0.85, 0.75 and 0.65 leave 90, 66 and 37 tracks. A second
placement seed of rd7 (rf1) leaves 50 tracks, so the gain is not one draw's.

Rd7's settings were taken to the final layout as rh2, and rk1's as rm1
(section 5). Rh2 leaves the least overflow, but its routed wire is 4.6%
longer than ra0's and its final setup 3.1 ps lower. Rm1 clears 70% of ra0's
overflow at ra0's wire length, and its final layout has 12.9 ps more setup,
592 fewer cells and 1.29 mW less standard-cell power in the workload run
than ra0's (1.03 mW less than rh2's), so its settings are the ones kept.
Each figure comes from one placement draw.

Rd9, rf1 and rg1 copied a later flow/cts.tcl of the working tree, with the
wide rule on the SRAM clock nets, so their trees differ from the others'.
Re1 shows that routing without timing weights clears most of the rest, but
it cost 7.3 ps of setup and 860 cells, and it was not kept. A trial that
extended the pin channels' placement blockages 4.32 um beyond the SRAM rows
(rd8), against the vertical overflow at the channel mouths, stopped at the
placement check, because edge cells stood under the extension.

4 Change tried
==============

Global placement aims at a routing demand of 0.85 of the capacity instead of
1.0, so that it swells the cells of crowded gcells, and the OA332 gates of
the crossbar keep one free site on either side. The density target, the
reserve, the layer adjustments, the outline, the SRAM places and the pins
are unchanged. Section 7 gives why release 1.1 does not keep it.

5 Results
=========

The table compares ra0, rm1 and rh2, each taken from its own stages to the
final layout. The stages of rm1 and rh2 up to the global route are the same
as those of rk1 and rd7, which logged no extra rounds in the route after
repair. Power is that of the workload run at TT on the final netlist and its
extracted wires (scripts/power_check --runs workload), which ends with a
FAIL line because the quarter and idle runs were not measured.

==========================================  ============  ============  ============
Figure                                      ra0           rm1           rh2
==========================================  ============  ============  ============
Overflow of the first routes (tracks)       14,456        7,670         3,681
Overflow after the normal rounds (tracks)   305 on 297    90 on 90      37 on 37
Extra rounds to zero                        4             2             2
Tightest area, final global route           97%           91%           86%
Congestion report, max H / max V            0 / 0         0 / 0         0 / 0
Global route wire length (um)               659,587       659,892       684,410
Setup at SS, global route (ps)              +15.8         +28.2         +18.3
Hold, global route (ps)                     +6.2          +6.0          +8.4
Cells, global route                         60,878        60,293        60,870
Cell area, global route (um2)               9,512.5       9,515.1       9,512.6
Setup at SS, final (ps)                     +23.8         +36.7         +20.7
Hold, final (ps)                            +7.4          +6.0          +7.8
Cells, final                                60,885        60,293        60,870
Cell area, final (um2)                      9,513.0       9,515.1       9,512.6
Routed wire length (um)                     530,064       532,175       554,221
Router DRC markers                          0             0             0
Antenna violations                          0             0             0
Slew misses after the ECO stage             1             0             0
Standard-cell power, workload (mW)          35.837        34.545        35.572
Clock tree power, workload (mW)             6.333         6.152         6.153
SRAM power, workload (mW)                   52.715        52.647        52.660
==========================================  ============  ============  ============

The tightest areas lie from (107.2, 78.7) to (109.4, 80.9) um in ra0, from
(101.5, 87.8) to (103.7, 90.1) um in rm1 and from (125.4, 38.8) to
(127.7, 41.0) um in rh2. No run had any part of the die above 100%.

The flow's summary of rm1 at global route reads::

    setup WNS, slow (ps)                 28.2
    setup TNS, slow (ps)                  0.0
    hold WNS, all (ps)                    6.0
    cells                               60293
    cell area (um2)                    9515.1

At the end of rm1's first global route, M4 is the fullest layer at 32.4% of
its derated resource, and no layer has an edge over it.

The detailed route of rm1 ended with no violations and its DRC report is
empty, as are those of ra0 and rh2. At the final layout, rm1's setup is
12.9 ps above ra0's and its hold 1.4 ps below, at +6.0 ps.

6 Open
======

The goal is not met. The global route of rm1 still needs two extra rounds
after its normal rounds, which end 90 tracks over on 90 edges, and rh2's
still needs two after 37 tracks. The remaining edges no longer gather in the
crossbar. In rd7 and rh2 they lie one track over at single strap columns
across the middle (x = 85, 90, 96 and 144 um), at the mouths of the south
pin channels (x = 43.3 and 125.4 um, y = 38 to 44 um) and beside the north
row, and most have free tracks on another layer of the same edge. Rm1's
remaining edges were not listed. The placement settings tried did not clear
them, and the route's own settings
(re1) cleared most of them only at a cost in setup and cells.

Rd1 also showed that the global route stage ended without an error when
its extra rounds stopped with edges over the adjusted capacity that still
had free tracks on the layer. The router then writes a congestion report of
those edges, and flow/global_route.tcl now stops on any such report, after
the first route and after the route of the repair (rd1's report, 17 edges,
stops it; the reports of rm1's layout are absent).

Ra0 did not log its route after repair. The trials from rb1 on logged it
with -verbose added to the incremental call in their copies of
flow/global_route.tcl, their only difference from the flow in that file.
Sign-off was not run on rm1 or rh2, so IR drop, DRC, LVS, the sign-off's
antenna check, equivalence and the clock checks of the new placements are
unchecked, as are the quarter and idle power runs. The power figures of
section 5 are single runs of one placement each, and the difference
between them was not split into placement noise and the change itself.

7 In the release flow
=====================

The trials above ran at four threads on the flow of commit 0fa1b3f. The
release flow adds the synthesis power weight, the leaf clusters and the
SRAM clock changes (runs/power_recovery.rst), so the placement change was
built again with it at eight threads, with and without the useful skew step
of the clock tree stage. Power is that of the workload at TT
(scripts/power_check).

===================================  ==========  ==========  ==========  ==========
Figure                               f2          u2          f4          f3
===================================  ==========  ==========  ==========  ==========
Placement change                     no          no          yes         yes
Useful skew                          no          yes         no          yes
Tracks over after normal rounds      not kept    249         not kept    100
Extra rounds                         not kept    5           not kept    1
Setup at SS, flow, final (ps)        +25.9       +28.0       +21.1       +21.7
Hold buffers                         1,502       1,612       2,070       2,018
Cells                                60,504      60,595      60,909      60,862
Standard cells, workload (mW)        33.991      34.110      34.113      34.117
===================================  ==========  ==========  ==========  ==========

U2's layout is that of release 1.1, whose global route leaves 249 tracks
over on 224 edges after its normal rounds and clears them in five extra
rounds (make check-route-margin on rel-1.1). F3 leaves 100 tracks and needs
one extra round. The global route logs of f2 and f4 were deleted with the
trial builds before their overflow was read, so those two columns give none.
In the release flow the change takes the extra rounds from five to one, but
it adds 406 and 568 hold buffers against u2 and f2 and 267 and 405 cells, and
its power is no lower. Release 1.1 keeps the placement of release 1.0.1, and the goal of a
global route without extra rounds stays open. What limits it is the M4
capacity that the straps' via stacks take at the strap columns, which no
placement setting tried here cleared without costing hold buffers, setup or
wire. The flow now stops on any edge that stays over the adjusted capacity
after the extra rounds, and make check-route-margin fails while any extra round
is needed.

