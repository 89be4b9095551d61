==================================================
The 1.6 GHz grade (ga-1, g1 to g7, t7, t8)
==================================================

1 Design
========

The 1.6 GHz grade lays out the RTL of release 1.2 (cd27935) again at a
625 ps clock, with release 1.2's outline, pins, pin order and spare plan,
in build/smp_1g6 (flow/smp_1g6.mk, signoff/smp_1g6.toml, specification
section 11). The functional constraints are the release's, read with
PERIOD_PS at 625.0. Every run below used eight threads, except t7, which
used four. Power is that of the workload at TT on the routed netlist and
its extracted wires (scripts/power_check), at 1.6 GHz and again at 1.5 GHz.

2 Release 1.2 at 625 ps (ga-1)
==============================

make grade-analysis times release 1.2's routed layout at 625 ps at SS, with
the wires that the flow extracted, and sorts the setup endpoints by class
(scripts/path_classes.py). It is an analysis of the released layout, not a
layout of the grade. Skew is the capture clock's arrival less the period
and the launch clock's arrival, so a negative skew is a capture branch
that arrives early.

::

    class                  paths     worst  failing      data      skew  worst endpoint
    power unit add          1940     -16.9       11     577.4     -43.0  u_engine.u_power1.power[39]$_DFF_P_
    sequencer bank row       256     -12.4       26     586.0     -34.0  u_engine.u_sequencer.bank_row[85]$_DFF_P_
    lane multiplier         2883      -8.0       15     537.6     -67.0  u_engine.lanes[0].u_lane.product[0].kept_a[26]$_DFF_P_
    lane add                1598     -20.0       14     573.5     -54.7  u_engine.lanes[1].u_lane.sum_im2[24]$_DFF_P_
    metrics                 2592     -12.8       25     571.8     -43.0  u_metrics.s3_harmonic[49]$_DFF_P_
    port input                99       7.2        0     749.2            u_egress.u_out_gate.u_icg
    SRAM write              1244      28.4        0     322.9    -200.2  u_engine.banks[0].u_bank.u_ram_gate.u_icg

Ninety-one endpoints fail, all between registers, by 20.0 ps at most. In
each failing class the capture branch arrives 34 to 67 ps before the launch
branch. The port paths keep 7.2 ps (inputs) and 37.4 ps (outputs), and the
SRAM paths more. Timed with the sign-off's own extraction instead, the same
layout fails 34 endpoints by 15.2 ps at most, with the same classes.
The specification (section 11.2) gives the budget of each class and the fix
chosen.

3 Trials
========

The table lists the trials in order. Overflow is that of the global
route's normal rounds, and extra rounds are those that cleared it. Setup,
hold, cells and SLVT are the flow's own figures at the final stage; the
power columns are the standard cells in the workload. G1 and g4 stopped at
the global route with edges still over the adjusted capacity after their
extra rounds, and t8 gave g7's tree and layout again.

====  ======================================  ==========  =====  ======  =====  ======  =====  ======  =======  =======
Run   Change from the run before              Overflow    Extra  Setup   Hold   Cells   SLVT   Slew    1.6 GHz  1.5 GHz
                                              (tracks)           (ps)    (ps)           (%)    (ps)    (mW)     (mW)
====  ======================================  ==========  =====  ======  =====  ======  =====  ======  =======  =======
g1    Release flow, synthesis at 625 ps       255 on 247  30+    n/a     n/a    n/a     n/a    n/a     n/a      n/a
g2    Placement aim 0.85, OA332 padding,      161 on 154  4      +22.4   +8.4   62,764  13.5   60.2    36.570   34.379
      two word clusters
g3    As g2 with release 1.2's netlist        94 on 90    3      +16.1   +6.8   62,005  15.8   55.1    37.314   35.079
      (synthesis at 666.6 ps)
g4    As g2 without the placement aim         604 on 534  6+     n/a     n/a    n/a     n/a    n/a     n/a      n/a
g5    As g2 with a placement aim of 0.9       195 on 179  4      +20.8   +7.4   63,123  20.2   n/a     n/a      35.895
g6    As g2, shared SRAM clock taps judged    140 on 133  3      +22.1   +7.6   63,129  14.5   54.0    36.727   34.526
      together
t7    As g6, SLVT priced lower in synthesis   220 on 210  n/a    +12.8   +7.1   63,232  13.0   n/a     n/a      34.639
      (leak_price 0.2), four threads
g7    As g6, pins copied from release 1.2     123 on 118  4      +17.5   +7.3   63,168  16.6   54.0    36.830   34.625
t8    As g7, tree with -useful_skew 30        123 on 118  4      +17.5   +7.3   63,168  16.6   54.0    n/a      n/a
====  ======================================  ==========  =====  ======  =====  ======  =====  ======  =======  =======

G1 is the release flow at 625 ps. Its global route left 255 tracks over
after the normal rounds, more than release 1.2's 233, and thirty extra
rounds left one edge over, so the stage stopped. The crowded edges lay at
the strap columns of the crossbar band, as in release 1.1
(runs/route_margin.rst). G2 takes the placement change of that record's
run rk1, a swelling aim of 0.85 and one free site beside each OA332 gate,
and the two word clusters of the revised spare plan. Its normal rounds left
161 tracks, and timing closed with 22.4 ps, but the input of one SRAM clock
driver reached 60.2 ps at SS: seven drivers hung on one tap, and the stage
had judged each driver's input only when it was placed.

G3 asked whether synthesis at the grade's clock was worth its cells. With
release 1.2's netlist the layout's repair did the work, with 15.8% SLVT,
and the standard cells took 0.7 mW more than g2's. G4 showed that the
padding alone leaves 604 tracks over, so the placement aim is what clears
the band. G5, at an aim of 0.9, left 195 tracks but took 20.2% SLVT and
1.5 mW more than g2. G6 judges every driver on a tap each time a driver is
added; the worst clock pin fell to 54.0 ps.

The sign-off run of g6 (so-g6) failed only the frozen table, on the pins:

::

    FAIL  frozen       2 of 4 items passed, 217 s
            fail pins: 117 changes: m_axis_tdata[0] (was M6 219.981 88.256 220.05 88.288,
            is M6 219.981 84.672 220.05 84.704), ...

The pin placer orders the stream pins by the netlist, so a new netlist
moves them. G7 copies every signal pin from release 1.2's routed layout
(flow/floorplan.tcl, PIN_DEF), and its sign-off run (so-g7) passed.

T7 priced the SLVT twins lower in synthesis, so that late cones would take
SLVT rather than larger LVT cells; the layout took less SLVT than g6 and
no less power. T8 let the tree builder spend 30 ps of useful skew on the
failing classes: the tree's skew bound of 40 ps was already taken up by its
reserve for routing (CTS-0911), and the tree came out the same as g7's.
repair_timing -recover_power on g2's global route changed nothing in the
power at SS (79.996 against 80.002 mW for the whole macro) or the slack.

One trial also stopped in the clock tree stage on a repair inverter
(CKINVDCx16) on a scan link, which the scan reorder did not walk through.
The reorder now walks clock inverters too; the release layout has none on
its links and is unchanged (section 6).

4 Result
========

G7 is the layout of the grade. Its whole sign-off run (so-g7) gave SIGNOFF
PASS with 29 checks, the frozen table included. It ran with --record,
which wrote the grade's rows of runs/signoff.csv, and rel-1.3 passed the
record check on them too (runs/release_1_3.rst).

::

    PASS  frozen       4 of 4 items passed, 226 s
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed, 773 s
    SIGNOFF PASS smp_1g6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The same analysis as in section 2, on g7 with its own extracted wires,
finds no failing endpoint. The worst path of each class is listed below.

::

    class                  paths     worst  failing      data      skew  worst endpoint
    power unit add          1941      35.5        0     513.8     -48.4  u_engine.u_power0.kept[6][33]$_DFF_P_
    sequencer bank row       256      26.5        0     540.5     -35.2  u_engine.u_sequencer.bank_row[74]$_DFF_P_
    lane multiplier         2883      20.6        0     550.5     -36.8  u_engine.lanes[2].u_lane.product[1].kept_a[23]$_DFF_P_
    lane add                1599      39.7        0     488.2     -74.5  u_engine.lanes[2].u_lane.sum_im2[23]$_DFF_P_
    metrics                 2591      27.7        0     552.9     -20.3  u_metrics.p_product[12]$_DFF_P_
    port input                99      21.4        0     723.3            u_egress.u_out_gate.u_icg
    SRAM write              1244      89.1        0     240.5    -222.7  u_engine.banks[1].u_bank.u_ram_gate.u_icg

The lane adds' data path fell from 573.5 to 488.2 ps and the power units'
from 577.4 to 513.8 ps, while the capture leads stayed as large. The
flow's extraction reads the worst path at +20.6 ps, the sign-off's at
+21.8 ps.

The table compares the grade with release 1.2. The sign-off figures are
so-g7's and so-b3's.

==============================================  ==============  ==============
Figure                                          Release 1.2     1.6 GHz grade
==============================================  ==============  ==============
Clock                                           666.6 ps        625 ps
Setup, SS, sign-off (ps)                        +26.4           +21.8
Hold, FF, sign-off (ps)                         +7.9            +6.9
Scan shift setup, SS (ps)                       +421.3          +426.9
Static IR drop                                  1.79%           1.90%
Synthesized cells                               55,682          57,408
Placed cells                                    62,359          63,792
SLVT share                                      10.4%           16.4%
Hold buffers                                    1,843           1,840
Spares and ties                                 990 and 30      1,042 and 32
Global route, normal rounds (tracks)            233 on 220      123 on 118
Worst clock-tree pin, SS                        58.5 ps         54.0 ps
Least SRAM clock lead, SS                       50.6 ps         55.6 ps
Standard cells, workload, own clock             34.101 mW       36.830 mW
Standard cells, workload, 1.5 GHz               34.101 mW       34.625 mW
Idle / workload, quarter / workload             7.7%, 31.4%     8.1%, 31.7%
==============================================  ==============  ==============

make grade-checks passed on g7 but for the spare-mix item of
check_floorplan, which did not yet know the word clusters' mix and failed
on spare_c30 and spare_c31; with the word mix read from flow/spares.tcl it
passed at both stages. make grade-power-targets failed on the two
standard-cell targets. The other lines were these.

::

    PASS check_cells: 3 checks
    PASS scan_flush: 16 chains, 624 to 625 flops, 1266 shift cycles
    PASS reset_x: control outputs known after reset (netlist, 63812 instances)
    PASS clock_slew func  SS: worst 54.0 ps against the target of 60.0 ps
    PASS check_sram_lead: 20 SRAMs lead the register mean of 290.5 ps by 55.6 to 148.6 ps
    PASS power_check: idle 8.1%, quarter 31.7% of the workload's 36.830 mW
    PASS check_lef: 32 items
    check_views: PASS (worst optimism +2.029 ps, fast hold s_axis_tuser[1])
    equiv-product: rtl reference, exit 0
    equiv-product-control: the wrong multiply differs, as it must
    PASS check-route-grade: the normal rounds left 123 tracks on 118 gcell edges

5 Power
=======

The grade misses its two standard-cell targets, 36.5 mW at 1.6 GHz and
34.2 mW at 1.5 GHz, by 0.9% and 1.2%. Against release 1.2 at 1.5 GHz
(power_breakdown), g2's clock tree took 0.23 mW more, with its gates one
level deeper and more of its buffers above them, which costs in every run,
and its registers 0.18 mW more, with 924 flops of drive 2 against 623 and
147 of drive 4 against 93. Logic took no more. The draws of the trials
spread from 34.38 to 35.90 mW at 1.5 GHz, wider than the miss, and the
best of them (g2) still missed both targets. Four different attempts
(synthesis at the release's clock, a milder placement aim, SLVT priced
lower, useful skew in the tree) gained nothing, and power recovery changed
nothing, so the targets stay open in signoff/pending.

6 Release 1.2 unchanged
=======================

The grade's settings reach the shared scripts through the environment
(PERIOD_PS, PIN_DEF, SPARE_PLAN, PLACE_ROUTE_AIM, PLACE_PAD_CROSSBAR,
CTS_TAP_SLEW), and each joins its stage's stamp only when it is set. The
shared scripts changed, so release 1.2's stages ran again at eight threads:
its final DEF and netlist came out byte for byte those of release 1.2
(6_final.def md5 5a620219, 6_final.v 6fb66a42).

7 What failed or stayed unchecked
=================================

- The standard-cell power targets of the grade are missed (section 5).
- Each trial is one placement draw, and the power of t7 at four threads
  is not comparable with the others'.
- The views and own checks ran on g7 alone.

8 Power attempt at the named cause (gp-1 to gp-7)
=================================================

The grade was first rebuilt with make grade-flow at eight threads, and
came out as released (6_final.def md5 38eb30e7, 6_final.v 5cf47e74, 36.830
and 34.625 mW). scripts/power_breakdown on its 1.5 GHz run and on release
1.2's own run splits the standard cells as the table shows, in mW at TT in
the workload. Register counts exclude the spare flops.

==============================  =============  =============
Cells                           Release 1.2    Grade (g7)
==============================  =============  =============
Clock buffers                   4.969          4.987
Clock gates                     0.646          0.655
Registers                       12.342         12.812
Registers of drive 1            10.663         10.235
Registers of drive 2 (count)    1.349 (623)    1.665 (838)
Registers of drive 4 (count)    0.305 (93)     0.882 (224)
SLVT registers                  591            1,485
Hold buffers (count)            0.411 (1,843)  0.451 (1,840)
Logic                           15.730         15.718
Sum                             34.099         34.624
==============================  =============  =============

On the rebuilt layout the tree takes only 0.027 mW more than release
1.2's, against the 0.23 mW of g2 in section 5, and the registers take
0.470 mW more. A flop of drive 4 takes 3.9 uW, one of drive 1 1.1 uW. The
gates do sit one level deeper: 85 of the 147 register gates hang at level
7 and 17 at level 8, where release 1.2 has 117 at level 6, and 152 tree
buffers stand above the gates against 113.

The flops come from repair. Placement's setup repair, on ideal clocks,
leaves 177 flops of drive 4 where release 1.2's leaves 72, and the later
stages take few of them back (169 after the tree, 224 in the final
layout). The SLVT flops grow the same way. The deeper gates come from the
tree builder's timing-driven choices at the shorter clock rather than
from the placement: built from release 1.2's placement at 625 ps, the
tree hung 89 gates at level 7 and 16 at level 8, with 204 buffers above
them.

8.1 Changes tried
-----------------

Two changes were tried, each in the grade's settings alone.

- Flops back to drive 1 and LVT (GRT_SCRIPT, a stage script of the grade
  that runs the global route's script and then this step). On the global
  route's wires each flop of drive 2 to 4 goes to drive 1 (or from drive 3
  or 4 to drive 2), and then each SLVT flop to LVT. A change is kept only
  where the flop's output keeps 15 ps of setup and 5 ps of hold, its input
  keeps its slack (15 ps after a swap to LVT), the design's worst setup
  and hold do not fall, and no slew or load limit is newly missed. The
  smaller flops keep their origins, so only the guides of their nets are
  routed again.
- Leaf clusters of up to 70 um in place of 60 um (CTS_ARGS). On the
  grade's placement this put the gates at levels 5 and 6, as in release
  1.2, with a latency of 257 to 286 ps against 273 to 301 ps.

The runs are listed below, each from the grade's synthesis and placement,
which came out the same at four and eight threads. Setup and hold are the
flow's final figures, the power columns the standard cells in the
workload.

====  ======================================  =======  =====  =====  =======  =====  =======  =======
Run   Settings                                Threads  Setup  Hold   Hold     SLVT   1.6 GHz  1.5 GHz
                                                       (ps)   (ps)   buffers  (%)    (mW)     (mW)
====  ======================================  =======  =====  =====  =======  =====  =======  =======
g7    Released grade, rebuilt                 8        +17.5  +7.3   1,840    16.6   36.830   34.625
gp-1  Leaf clusters 70 um, flop drives        4        +13.7  +7.8   2,453    16.4   36.464   34.281
gp-2  Flop drives                             4        +16.1  +5.0   1,840    16.6   36.542   34.354
gp-3  As gp-1, SLVT flops to LVT              4        +12.9  +8.0   2,453    14.8   36.282   34.108
gp-4  As gp-3                                 8        +12.9  +8.0   2,453    14.8   36.282   34.108
gp-6  Flop drives, SLVT flops to LVT          4        +16.3  +9.1   1,840    14.8   36.346   34.168
gp-7  As gp-6, in build/smp_1g6_power         8        +16.3  +9.1   1,840    14.8   36.346   34.168
====  ======================================  =======  =====  =====  =======  =====  =======  =======

Gp-3 and gp-4 gave the same layout (6_final.def md5 b67abab4), as did gp-6
and gp-7 (5fd28b75, netlist fe4c128d). Gp-5 was gp-3's settings at eight
threads in the trial folder, stopped in its power check once gp-4 had
given the same layout.

The leaf clusters of 70 um lowered the tree by 0.064 mW, but hold repair
added 613 buffers (0.077 mW) across the lanes, power units, twiddle units
and metrics, and the SRAM clock taps found no tap early enough for three
SRAMs. Routed, the twiddle RAM of lane 0 led the register mean by 36.7 ps
and bank 9 by 42.4 ps, under the 50 ps of specification section 10.4:

::

    FAIL check_sram_lead: 20 SRAMs lead the register mean of 278.4 ps by 36.7 to 155.7 ps
         (least u_engine.lanes[0].u_twiddle.u_sram.u_ram), at least 50 ps

The tree setting was therefore dropped, and the grade keeps release 1.2's
tree settings and its tree.

8.2 Result
----------

Gp-7 meets both standard-cell targets, 36.346 mW against 36.5 at 1.6 GHz
and 34.168 mW against 34.2 at 1.5 GHz. The step took 945 flops to drive 1
and 66 to drive 2, kept 62 at their size, and took 1,145 of 1,485 SLVT
flops to LVT:

::

    flop drives: 1073 flops of drive 2 to 4, 945 to drive 1, 66 to drive 2, 62 kept
    flop drives: 1145 of 1485 SLVT flops to LVT
    PASS power_targets: standard cells in the workload at 1.6 GHz 36.346 mW, target 36.5 mW
    PASS power_targets: standard cells in the workload at 1.5 GHz 34.168 mW, target 34.2 mW

The breakdown at 1.5 GHz compares gp-7 with release 1.2 and the grade, in
mW at TT in the workload.

==============================  =============  =============  =============
Cells                           Release 1.2    Grade (g7)     gp-7
==============================  =============  =============  =============
Clock buffers                   4.969          4.987          4.975
Clock gates                     0.646          0.655          0.655
Registers                       12.342         12.812         12.305
Registers of drive 2 (count)    1.349 (623)    1.665 (838)    0.243 (81)
Registers of drive 4 (count)    0.305 (93)     0.882 (224)    0.179 (47)
SLVT registers                  591            1,485          340
Hold buffers                    0.411          0.451          0.452
Logic                           15.730         15.718         15.779
Sum                             34.099         34.624         34.167
==============================  =============  =============  =============

The registers take 0.507 mW less than g7's, 0.037 mW under release 1.2's.
The tree takes 0.012 mW less, from the lighter clock pins of the smaller
flops, and its gates stay one level deeper than release 1.2's. Logic
takes 0.061 mW more than g7's, which was not traced.

Timing holds. Sign-off's timing groups on gp-7 (run so-gp7, a copy of the
grade's configuration pointed at the trial folder) passed all eight, with
+22.2 ps of setup at SS and +9.0 ps of hold at FF, against +21.8 ps and
+6.9 ps for g7:

::

    PASS  slack        36 of 36 items passed, 232 s
    figures: period_ns=0.625 setup_slack_ns=0.022154 hold_slack_ns=0.008954 timed_endpoints=52405
    SIGNOFF PARTIAL smp_1g6_power (not signed off): 8 passed

On the same layout check_floorplan (both stages), check_cells, scan_flush,
clock_slew (54.3 ps at SS against 60.0), check_sram_lead (55.7 ps) and
check-route-grade (123 tracks on 118 edges) passed. Gp-1's and gp-4's
timing groups passed too, with +15.7 and +15.9 ps of setup.

The step joined the grade's settings (GRT_SCRIPT=flow/global_route_grade.tcl
in flow/smp_1g6.mk), and the trial target was removed. Release 1.2's
stages keep their scripts and stamps, since GRT_SCRIPT defaults to the
global route's own script. Make grade-flow at eight threads then rebuilt
build/smp_1g6 into gp-7's layout byte for byte (6_final.def md5 5fd28b75,
6_final.v fe4c128d).

8.3 Sign-off of the grade
-------------------------

The grade was signed off again on that layout with --record (so-g8), and
its rows of runs/signoff.csv were renewed:

::

    figures: ... cell_area_um2=9795 power_mw=215.95 period_ns=0.625 setup_slack_ns=0.022154
             hold_slack_ns=0.008954 timed_endpoints=52405 ... record_cycles_over_bound=-22
    SIGNOFF PASS smp_1g6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table passed (ports, pins, pin order and outline of release
1.2), and the static drop is 1.90% with 6.4 mW for each SRAM. make
grade-checks passed every own check: both floorplan stages, SLVT 14.6%,
96.4% of flops gated, the scan flush (16 chains of 624 to 625 flops),
reset_x, clock-tree pins within 54.3 ps at SS, SRAM lead 55.7 ps at
least, idle 8.1% and quarter rate 31.6% at both clocks, the abstract, the
views (+2.228 ps of optimism against 3.0), the equivalence of the product
registers and check-route-grade (123 tracks on 118 edges). make
grade-power-targets passed with the figures of section 8.2.

8.4 Not checked
---------------

- The 1.5 GHz target is met by 0.032 mW, less than the spread between
  placement draws in section 3. The layout came out the same at four and
  eight threads.
- The leaf clusters of 70 um might serve if the SRAM clock taps were
  searched again on that tree; this was not tried.
