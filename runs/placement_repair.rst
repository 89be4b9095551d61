==============================================
Setup repair at placement (place-1 to place-3)
==============================================

1 Cause
=======

The planned placement stage ran timing-driven global placement, port buffers,
electrical repair and detailed placement, and nothing else. On the RTL of
613dd0d it missed the clock by 124.7 ps, with 211 failing ends (place-1). The
failing ends fell into four groups: the lanes' carry-save rows (kept_a to
kept_d and high4, 139 ends), the sequencer's bank rows (27), the power units'
rows (20) and the metrics product (14), with the ingress port registers
worst. The worst path runs from the sample stream's valid input:

::

    Startpoint: s_axis_tvalid (input port clocked by clk)
    Endpoint: u_ingress.s_axis_tready$_DFFE_PP_
                          300.0  300.0 v input external delay
         5   22.0  104.8   53.2  409.5 v rebuffer4064/Y (BUFx2_ASAP7_75t_L)
         3   13.7  131.8   90.1  630.7 v _076749_/Y (AO32x1_ASAP7_75t_L)
                                -124.7   slack (VIOLATED)

The lane paths are chains of FAx1 cells behind an operand register that
drives 38 loads through one BUFx4:

::

    Startpoint: u_engine.lanes[3].u_lane.diff_re2[13]$_DFF_P_
    Endpoint: u_engine.lanes[3].u_lane.product[1].kept_a[16]$_DFF_P_
        38   32.5   96.1   80.1  183.3 ^ rebuffer2447/Y (BUFx4_ASAP7_75t_SL)
         1    5.6  153.8   79.1  368.7 ^ _094547_/CON (FAx1_ASAP7_75t_L)
         1    5.8  163.8   91.4  503.6 ^ _094548_/CON (FAx1_ASAP7_75t_L)
                                -102.3   slack (VIOLATED)

In both, cells were left at the sizes that global placement gave them, and
weak buffers drive loads that legalization spread out. The south port buffers
also legalize 40 um or more from their pins, which stand below the SRAM row.

2 Fix
=====

The placement stage now legalizes, estimates the wires again and repairs setup
timing (sizing, buffering, flavour swaps and pin swaps), then legalizes once
more. On the same netlist this met the clock with 32.7 ps to spare (place-2).
A repair before legalization alone left the scan output path of chain 11 at
-60 ps, because the port buffers move away from their pins in legalization
afterwards.

The table compares the runs on the RTL of 613dd0d, and the same flow on the
RTL of c982b55.

===============================  ========  ========  ========
Figure                           place-1   place-2   place-3
===============================  ========  ========  ========
Setup WNS (ps)                   -124.7    +32.7     +17.2
Setup TNS (ps)                   -4,097.4  0         0
Failing ends                     211       0         0
Hold WNS (ps)                    +16.6     +21.9     +20.7
WNS on global routes (ps)        -113.9    +25.6     +16.5
Global route overflow            0         0         0
Cells                            58,745    58,432    58,218
Standard-cell area (um2)         9,110     9,111     9,092
SLVT share (%)                   6.1       12.3      11.4
===============================  ========  ========  ========

The repair swaps flavours freely, so the SLVT share rose from 1.5% after
synthesis to 11.4%, still under the limit of 25%.

3 Paths that remain
===================

In place-3 the slowest ends are logic bound: their nets carry 1 to 4 fF, and
the time goes to FAx1 cells (up to 109 ps with three loads) and long carry
networks. The worst ends of each unit are listed below.

========  ======  ==========================================================
Slack     Levels  Path
========  ======  ==========================================================
+17.2     17      lanes[0].u_lane.product[0].kept_c[17] to high4[25]
+20.1     21      u_metrics.d_difference[2] to p_product[16]
+21.2     19      u_sequencer.n[0] to bank_row[77]
+21.4     16      lanes[0].u_lane.split_round.y1_q[2] to u_power1.kept[0][24]
+22.0     16      lanes[3].u_twiddle.w_im[8] to lanes[3].u_lane.product[1].kept_a[27]
+42.5     11      s_axis_tvalid to u_ingress.s_axis_tready
========  ======  ==========================================================

A clock tree and routing will take part of these margins, so the RTL should
shorten them:

- smp_lane: the second multiply stage compresses the kept rows and adds the
  high part in one cycle (kept_c to high4). One compression row earlier, or
  the carry-propagate add in the round stage, shortens it.
- smp_metrics: the product d_difference to p_product runs 21 levels; it
  needs a second stage.
- smp_sequencer: bank_row is computed from the pass counter through the bank
  map in 19 levels; the map can be formed one cycle earlier.
- smp_power: the first row of the square (y1_q to kept) starts behind an
  operand net of 22 loads; copies of the operand register, one for each half
  of the partial products, shorten it.
- smp_ingress: s_axis_tready, in_packet and waiting take s_axis_tvalid
  through eight to eleven levels after 300 ps outside; they met only after
  repair.

4 Not checked
=============

Hold was not repaired and the clocks are ideal, so hold at the fast corner,
clock skew and the port budgets against the tree are open. Mode shift was
timed once on place-3 (setup +410 ps on the reset bound, hold +20.7 ps with
ideal clocks). Nothing was routed in detail.
