==============================================================
Release 2.1: stream ports quiet in reset, mode shift in CI
==============================================================

1 Port handshake in reset
=========================

The reset synchronizer's output (rst_sync) reaches each unit through one
register of the reset tree, so a unit's reset first acts at edge 3, counting
the first rising edge at which rst_n is sampled low as edge 0. s_axis_tready
in the ingress and the valid flags of the egress (out_valid, and port_valid,
which drives m_axis_tvalid) were cleared by their unit's own reset, so both
ports still held 1 at edge 3 and a beat moved on each stream at the edge at
which the units were reset. Release 1.5's RTL (ada3936) has the same timing.

Both registers now also clear on rst_sync (the input rst_ahead of
smp_ingress and smp_egress), one edge ahead of the unit's reset, so the
last beat that can move in reset moves at edge 2. Leaving reset is as
before, because the unit's reset still holds both registers low for one
edge after rst_sync falls.

The locked testbench checks both ports from edge 3 (QUIET_EDGE = 3) and
offers the next beat of a case from that edge in every reset. The runs
below took make bench, all 24 runs, in the project's build folder.

=========  ====================================  ===============================================
Run        RTL                                   Result
=========  ====================================  ===============================================
rb-old     15073ff (release 2.0's)               24 of 24 runs failed
rb-new     a745126                               24 of 24 passed; make test and make
                                                 bench-lanes2 (24 runs) passed too
rb-probe   a745126 with the egress's change      21 passed, and the three resets runs failed
           taken out                             on m_axis_tvalid
=========  ====================================  ===============================================

The first error of each run of rb-old and of rb-probe reads::

    BENCH ERROR cycle 4: s_axis_tready is 1 at edge 3 of reset
    BENCH ERROR cycle 4146: m_axis_tvalid is 1 at edge 3 of reset

rb-probe shows that the bench sees the egress's half of the mend on its
own, in the runs in which a result is leaving when reset arrives.

2 Slack in mode shift
=====================

Mode func holds scan_en at 0 by case analysis, so the final stage's
figures did not time the scan links or the scan_en tree, and
scripts/check_flow.py judged CI's setup and hold on them alone. The final
stage now also times the routed layout with the shift constraints
(flow/shift_timing.tcl), one corner a session at SS, FF and TT, the
corners at which the sign-off times mode shift, with the constraints read
before the parasitics. It writes 6_final_shift.txt, and check_flow.py
fails on a negative figure there that signoff/pending does not list, or
on a missing line.

tests/controls/check_flow_control.py runs check_flow.py on made-up
results. Its run cfc-1 gave::

    control good             exit 0  PASS check_flow: 10 checks
    control hold-TT          exit 1  FAIL  shift hold   WNS -1.5 ps in mode shift at TT
    control setup-SS         exit 1  FAIL  shift setup  WNS -1.5 ps in mode shift at SS
    control hold-FF-missing  exit 1  no line 'shift hold WNS, FF (ps)'
    PASS check-flow-control: 4 cases

The worst shift setup path at every corner is the 500 ps bound from rst_n
to the synchronizer's first stage, and the worst shift hold path runs
between the scan flops of a lane's twiddle registers. The figures of the
layouts are in section 3.

3 Layouts
=========

The layouts b21, g21 and l21 were made from synthesis on the RTL of
a745126 with the flow of a1448f1, at eight threads in the project's build
folder, with the settings of release 2.0 at each level. The table gives the
flow's own figures at the final stage. Overflow is that of the global
route's normal rounds, followed by the number of extra rounds that cleared
it.

=======================  ==============  ==============  ==============
Figure                   b21 (smp)       g21 (smp_1g6)   l21 (smp_lanes2)
=======================  ==============  ==============  ==============
Cells, synthesis         55,663          56,594          41,230
Cells, final             61,594          62,711          46,637
Setup WNS, func, SS      +25.4 ps        +6.5 ps         +28.4 ps
Hold WNS, func           +8.5 ps         +8.7 ps         +7.5 ps
Hold WNS, shift, SS      +24.0 ps        +18.7 ps        +22.8 ps
Hold WNS, shift, FF      +8.5 ps         +2.7 ps         +7.5 ps
Hold WNS, shift, TT      +13.9 ps        +8.3 ps         +13.3 ps
Setup WNS, shift, SS     +415.7 ps       +426.4 ps       +422.8 ps
Overflow, extra rounds   434 on 413, 4   179 on 171, 5   79 on 79, 2
Router markers           0               0               0
Final DEF (md5)          1430a03f        ebafa0d7        592131af
Final netlist (md5)      25e19e54        847dd562        c153a030
=======================  ==============  ==============  ==============

The overflow after the normal rounds moved from release 2.0's 155, 140
and 49 tracks with the new placement draw; signoff/pending keeps the route
margin open at every level with these figures.

4 Sign-off
==========

Run so-g21 was the whole sign-off of the grade's working layout g21 in the
project's build folder without --record, before the release run. It gave
SIGNOFF PASS with 30 checks, the frozen table against the base included,
with setup at +16.7 ps and hold at +2.8 ps.

Run rel-2.1 is ``make signoff THREADS=8`` in a clean checkout of a1448f1
with an empty home folder, beside the checks of sections 1 and 5 and CI
run ci-19a. It rebuilt all three layouts byte for byte as b21, g21 and l21
(the checksums of section 3). It exited 0 after 11,660 s (194 minutes).
The verdict lines read::

    SIGNOFF PASS smp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS smp_1g6: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS smp_lanes2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check wrote each level's figures to runs/signoff.csv instead of
comparing them. The table gives the worst path of each class at
sign-off, in ps, with its ends.

==========  =================  ======  =====================================================
Level       Class              Slack   Path
==========  =================  ======  =====================================================
smp         setup, func, SS    +30.2   lanes[0] split4 to split_round.y1_q[48]
smp         hold, func, FF     +8.4    lanes[2] twiddle w_im[11] to w_im[5] (scan input)
smp         setup, shift, SS   +416.6  rst_n to the synchronizer's first stage (500 ps bound)
smp         hold, shift, FF    +8.4    as hold in func
smp_1g6     setup, func, SS    +16.7   lanes[3] twiddle w_re[14] to product[0].kept_a[22]
smp_1g6     hold, func, FF     +2.8    scan_in[12] to lanes[3] product[0].sticky4 (scan input)
smp_1g6     setup, shift, SS   +426.8  rst_n to the synchronizer's first stage
smp_1g6     hold, shift, FF    +2.8    as hold in func
smp_lanes2  setup, func, SS    +34.0   lanes[0] product[1].high4[2] to split_round.y1_q[23]
smp_lanes2  hold, func, FF     +7.4    lanes[0] diff_im2[7] to diff_im2[9] (scan input)
smp_lanes2  setup, shift, SS   +422.6  rst_n to the synchronizer's first stage
smp_lanes2  hold, shift, FF    +7.4    as hold in func
==========  =================  ======  =====================================================

The final stage's shift figures of section 3 are within 1 ps of these at
every level and corner (at the base, hold +24.0, +8.5 and +13.9 ps at SS,
FF and TT against the sign-off's +23.7, +8.4 and +13.7 ps). The static IR
drop is 1.62%, 1.91% and 1.63%. The routing check found no open, short or
rule violation, and the deck check passed on the windows that it ran (83
of the base's 414), leaving unjudged the markers of the rules that stock
blocks break too, as the sign-off reports. The frozen tables held ports,
pins, pin order, outline and M8, V8 and M9 at every level.

The own checks of each level ran after its sign-off, and every one passed.
The table gives their figures. The grade's power at 1.6 and 1.5 GHz and the
base's whole-macro power were held to their targets by the commands of
make grade-power-targets and make check-power-targets on rel-2.1's power
summaries.

=========================  ==============  ====================  ==============
Own check                  smp             smp_1g6               smp_lanes2
=========================  ==============  ====================  ==============
Standard cells, workload   34.133 mW       36.347 mW at 1.6 GHz  25.804 mW
                                           34.169 mW at 1.5 GHz
Idle, quarter / workload   8.2%, 31.8%     8.6%, 32.0%           9.0%, 32.4%
SRAMs, workload            52.688 mW       55.867 mW at 1.6 GHz  34.473 mW
Clock-tree pin slew, SS    53.4 ps         53.0 ps               52.2 ps
Least SRAM clock lead      64.8 ps         54.2 ps               65.6 ps
Stream port cell distance  25.51 um        25.68 um              18.28 um
=========================  ==============  ====================  ==============

The power targets' lines read::

    FAIL power_targets: whole macro in the workload 86.821 mW, target 80.7 mW (10% under 89.713), -3.2%
    PASS power_targets: standard cells in the workload 34.133 mW, target 34.2 mW (5% under 36.018), -5.2%
    PASS power_targets: standard cells in the workload at 1.6 GHz 36.347 mW, target 36.5 mW
    PASS power_targets: standard cells in the workload at 1.5 GHz 34.169 mW, target 34.2 mW

Release 2.0's working layouts had missed the base's and the grade's
standard-cell targets (34.437 and 34.272 mW) and the grade's SRAM clock
lead (43.0 ps). Nothing in the clock stage or the power recovery changed,
so the new figures come from the new placement draw, and the rows
grade-power-targets and grade-sram-lead left signoff/pending on them.

5 Mutant draw
=============

The sign-off's draw numbers its mutants by their place in the RTL, so the
new port of smp_ingress and smp_egress renumbered them. At four lanes the
survivors are 4, 12, 31, 95, 103 and 111 (release 2.0's 110), each the
same change as before. The patches keep release 1.2's numbers. The runs
below took release 2.1's RTL in the project's build folder.

=======  =============================  ========  ==========================================
Run      Target                         Time      Result
=======  =============================  ========  ==========================================
meq-3    make mutants-equiv             220 s     12 and 95 killed by the bench with its
                                                  checks, 29, 103 and 110 equivalent
ml2-4    make mutants-equiv-lanes2      519 s     12 and 95 killed, 27, 103 and 105
                                                  equivalent, and the control of 105 not
                                                  equal, as required
cone-3   make mutants-cone              71 s      5 and the derivative's 1 equivalent, and
                                                  both controls not equal, as required
=======  =============================  ========  ==========================================

6 Not checked and open
======================

- The testbench does not check that s_axis_tready stays low after a
  framing beat, nor the time bounds that the interface, section 5, now
  gives for s_axis_tready, a command's header and a READBACK. Those
  statements were read from the RTL and matched probe runs of a copy of
  the testbench that printed every transfer (the sizes, commands,
  extremes and twiddle_rewrite cases, m_axis_tready high); the probe is
  not part of the project.
- CI's shift check reads the final stage's timing, with the router's own
  extraction. On the layouts of this release it agreed with the sign-off
  within 1 ps at every corner (section 4), which does not bound it on
  another layout.
- The grade's hold slack of +2.8 ps at FF, from scan_in[12] to the first
  flop of chain 12, is the smallest margin of the release. The base's
  standard cells (34.133 mW) and the grade's at 1.5 GHz (34.169 mW) meet
  34.2 mW by 0.067 and 0.031 mW, and the grade's least SRAM clock lead is
  54.2 ps against 50 ps. Each layout rests on one placement draw, and
  release 2.0's working layouts of the same function missed the power
  targets and the grade's lead.
- The route margin stays open at every level, and the whole macro's power
  stays over its target (signoff/pending).
