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
