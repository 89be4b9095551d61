===========================================================================
Power recovery of release 1.1 (x1 to x12, c1 to c7, t0 to t7, s1 to s3, f2)
===========================================================================

1 Design
========

Release 1.1 lowers the power of the workload at the same clock, outline and
function. The power breakdown of release 1.0.1 (runs/power_breakdown.rst)
set the order of work: the SRAMs take 53.7 mW, nearly all of it in clock
pulses that the schedule needs, so the standard cells (36.0 mW) carry most
of what can be recovered, and within them the clock tree (6.6 mW), the
sizing that timing repair leaves and the logic's own switching.

Every figure below is the workload's power at TT from scripts/power_check,
on extracted parasitics for routed runs and on wires estimated from the
placement for runs judged after the clock tree. The router's results hang
on its thread count, so runs are compared only with runs of the same count
from the same placement, and the count is given. Runs from the x series
used the RTL of release 1.0.1; all later runs use the RTL with the twiddle
row hold (runs/twiddle_row_hold.rst).

2 Changes kept
==============

The table lists each change that release 1.1 keeps, the line of the
breakdown that it answers, and the run pair that measured it.

=============================  ==========================================  =================  ===========
Change                         Breakdown line                              Runs               Standard
                                                                                              cells (mW)
=============================  ==========================================  =================  ===========
Twiddle row hold (RTL)         1,247 twiddle reads of a held row a record  bd-1, f2           SRAMs -1.018
Tree skew bound 40 ps          149 delay-only buffers above the gates      t0, t2 (4 thr.)    -0.351
Setup repaired to 10 ps        16,677 cells resized after the tree         t1, t4 (8 thr.)    -0.160
                               (run t1), 1,100 more SLVT cells
Leaf clusters of 64 pins       487 leaf buffers, 2.9 mW in the workload    t4, t7 (8 thr.)    -0.604
within 60 um
Synthesis power weight with    logic 16.3 mW, registers 12.6 mW            t7, s1 (8 thr.)    -1.179
the workload's port activity
Scan chains by tree walk       783 hold buffers on scan links              bd-t1              hold
                                                                                              buffers -608
SRAM clock wires 0.12/0.16 um  worst SRAM clock pin 62.0 ps                slew-0, slew-4     clock slew
                                                                                              -13.2 ps
=============================  ==========================================  =================  ===========

Run f2 built the flow of these changes from synthesis to GDS at eight
threads, and rel-1.1, the release, adds the useful skew step of section
3.5. Both were measured with make check-power (all three runs):

=====================  ==========  ==========  ==========
Figure (mW at TT)      rel-1.0.1   f2          rel-1.1
=====================  ==========  ==========  ==========
Clock tree             6.580       5.677       5.684
Registers              12.548      12.251      12.405
Logic                  16.708      15.914      15.874
Leakage                0.181       0.149       0.146
Standard cells         36.018      33.991      34.110
Quarter / workload     32.7%       31.7%       31.7%
Idle / workload        9.5%        8.2%        8.1%
SRAMs                  53.694      52.676      52.675
Whole macro            89.713      86.667      86.785
Clock buffers          852         714         718
Hold buffers           2,103       1,502       1,612
SLVT share             14.4%       11.6%       11.7%
=====================  ==========  ==========  ==========

The whole-macro target (80.7 mW) is missed by 6.1 mW, as section 4 shows.
The standard-cell target (34.2 mW) is met with 0.09 mW to spare. Each
figure comes from one placement draw, and trials of one change differed by
up to 0.3 mW between draws, so the margin is within that spread; the
release's own figure is what make check-power-targets judges.

3 Trials
========

3.1 Clock tree
--------------

The tree builder balanced every branch to 12 ps under the 25 ps bound, so
the gates and the ungated registers were met by buffers that only add
delay. With 40 ps (run x2a against the release build, estimated wires) the
tree took 692 buffers instead of 832 and setup gained 7 ps at the tree
stage. A bound of 55 ps built exactly the same tree (x5), and letting the
tree builder spend 20 ps of skew on data paths changed nothing (x6). Routed, the bound saved 0.35 mW (t0, t2).

Leaf clusters were tried on one placement at three threads (c1 to c7,
estimated wires):

==========================  =======  ==========  =============
Leaf clusters               Buffers  Clock tree  Standard cells
==========================  =======  ==========  =============
Builder's default (c1)      859      5.124       34.205
32 pins (c2)                816      4.587       33.844
48 pins (c4)                654      4.326       33.654
64 pins within 60 um (c5)   604      4.311       33.454
64 pins within 90 um (c6)   595      4.354       33.524
64 pins within 40 um (c7)   797      4.535       33.880
==========================  =======  ==========  =============

Larger leaves need fewer buffers above them, and 60 um keeps the leaf wires
short enough that the register pins stay under 45 ps. Routed, 64 pins
within 60 um saved 0.60 mW against the default (t4, t7).

Three trials were dropped. Placement that lines registers up by clock
(x1) made 1,014 tree buffers and 1,620 hold buffers where the release
placement made 832 and 1,238. A looser tree slew of 58 ps (x2b) made 1,001
buffers. Moving each register clock gate to the centre of its registers
before the tree (x12) lost 27 ps of setup on the gate enables and made
1,424 hold buffers.

3.2 Sizing
----------

Setup repair after the tree aimed at 30 ps and resized 16,677 cells
(11,263 of them to another threshold voltage) in run t1. Aimed at 10 ps it
resized 8,877, the SLVT share fell from 13.4% to 11.6%, and the final setup
slack of the flow stayed within 2 ps (t4). repair_timing -recover_power
took back every move it tried, on the tree and on the global route (t3,
35.844 against t1's 35.837 mW), and is not used.

3.3 Synthesis and placement for power
-------------------------------------

Synthesis with a power weight of 1 and the ports' activity of the workload
run (clock gating left as the RTL has it) gave 732 more cells and 0.5% more
area, and 1.18 mW less in the routed workload (t7, s1): logic 16.857 to
15.840 mW, registers 12.528 to 12.252 mW, and a tree that was 0.14 mW
dearer. A weight of 3 (s3) saved another 0.08 mW for 2,100 more cells and
135 um2, and is not used. The router's own pricing of power with the same
activity during placement and repair (t5) moved the total by 0.07 mW,
within the spread of one draw, and is not used.

3.4 Hold buffers
----------------

Scan chains used to take their clock-net groups in the order of place, so
880 links joined flops on different leaf nets with no regard to which
clock comes first, and 783 hold buffers stood on them. Taking the groups
in the order of a walk of the tree, siblings from the latest arrival to
the earliest, left 175 (t1) and 164 (f2). The links carry 43% more wire,
whose switching cost about as much as the buffers saved (t1, t2), so the
gain is in cells and in the hold repair, not in power. The hold buffers on
functional paths rose with the skew bound of 40 ps alone, to 1,728 in t1
against 1,320 in release 1.0.1, and came back to 1,338 in f2 with the leaf
clusters and the later SRAM clock aim. Which change moved them was not
traced.

3.5 Useful skew
---------------

In f2 the sign-off's worst setup path at SS ran from the pair sum of power
unit 1 to its power register (+31.7 ps, run so-f2): the capturing branch
arrived 54 ps before the launching one. After setup repair the clock tree
stage now looks at the gated branches that capture paths within 60 ps of
failing, and delays by one buffer ahead of its gate each branch whose own
registers launch with at least 80 ps more to spare (flow/useful_skew.tcl).
On f2's placement it delayed the sequencer's row branch and the branches of
stage 1 and stage 3 of power unit 0 and stage 3 of power unit 1 (run u2).

=====================================  ==========  ==========
Figure                                 f2          u2
=====================================  ==========  ==========
Sign-off setup at SS (ps)              +31.7       +38.7
Sign-off hold (ps)                     +8.3        +8.9
Hold buffers                           1,502       1,612
Standard cells, workload (mW)          33.991      34.110
=====================================  ==========  ==========

The step answers the paths of the power units and the sequencer, but it
adds 110 hold buffers rather than removing those on their D inputs; where
the new ones stand was not traced. Release 1.1 keeps it for the setup
margin, at 0.12 mW. The same step before setup repair (run
u1) delayed lane branches whose slack repair would have mended anyway, and
lost 7 ps of setup; it was dropped.

4 Whole macro
=============

The SRAMs take 52.7 mW of release 1.1's 86.8 mW. Their bank accesses (41.3 mW) are
exactly those of the schedule (runs/power_breakdown.rst, section 5), and
their leakage (2.6 mW), data and address pins (2.8 mW) and outputs (0.4
mW) follow from the SRAM model and the data. The target of 80.7 mW would leave 28.0 mW for the standard
cells, 22% under release 1.0.1, against the 5.3% reached. Three means
were tried:

- The twiddle row hold removes every read of a held row, 1.0 mW.
- A cache of more twiddle rows in each lane was judged on the pass
  schedule: 2, 4, 8 and 16 rows would cut the reads from 6,947 to 6,528,
  5,911, 4,884 and 3,899 a record, at most 2.0 mW more, for 512 to 4,096
  flops per lane that would run in every pass. It was not built.
- The standard-cell changes above, 2.0 mW.

What limits the figure is the number of passes: each of the eleven
radix-2 passes reads and writes every word once. Fewer passes would need
radix-4 lanes, which changes the architecture, and the target stays open.

5 Not checked
=============

Runs in the x and c series were judged on estimated wires only. The
trials at three and four threads (t0, t2, t3) are not comparable with
those at eight. The trials of t, s and u were judged on the workload run of
scripts/power_check alone, and f2's setup and hold on the sign-off's slack,
clocks, electrical and routing checks (run so-f2). Only rel-1.1 went
through the whole sign-off.
