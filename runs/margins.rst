==========================================
Timing margins of the final layout
==========================================

1 Method
========

The worst ten setup paths at SS and the worst ten hold paths at FF, one for
each endpoint, were timed in functional mode on the layout of release 1.0, one
corner a session, with the parasitics that the sign-off extracted for that
corner (flow/margins.tcl). scripts/path_summary.py lists each path with its
launch and capture clock arrival. The worst slacks equal those of the
sign-off's own reports.

2 Setup at SS
=============

The ten worst setup paths are listed below (ps). Capture is the arrival at
the capturing register one period later.

::

       slack   launch  capture  from unit                          endpoint
        42.9    296.4    915.1  u_engine.u_power1                  u_engine.u_power1.power[23]$_DFF_P_
        44.3    296.0    914.6  u_engine.u_power1                  u_engine.u_power1.power[38]$_DFF_P_
        44.5    296.4    914.6  u_engine.u_power1                  u_engine.u_power1.power[39]$_DFF_P_
        45.2    301.9    926.3  u_engine.u_sequencer               u_engine.u_sequencer.bank_row[70]$_DFF_P_
        45.8    296.4    915.2  u_engine.u_power1                  u_engine.u_power1.power[47]$_DFF_P_
        45.8    301.9    926.7  u_engine.u_sequencer               u_engine.u_sequencer.bank_row[114]$_DFF_P_
        46.4    296.7    916.9  u_engine.lanes.u_lane              u_engine.lanes[1].u_lane.sum_re2[24]$_DFF_P_
        47.2    301.9    926.9  u_engine.u_sequencer               u_engine.u_sequencer.bank_row[94]$_DFF_P_
        47.3    301.5    927.2  u_engine.u_sequencer               u_engine.u_sequencer.bank_row[85]$_DFF_P_
        47.5    301.5    926.8  u_engine.u_sequencer               u_engine.u_sequencer.bank_row[88]$_DFF_P_

The paths fall into three classes.

- Power unit 1, from the pair sum and carry registers to the 48-bit power
  register (six paths). The path is the final carry-propagate add of
  re^2 + im^2, and its capture registers sit behind their own clock gate,
  whose branch arrives about 38 ps before the launching registers'. The
  worst path also carries a 24 ps hold buffer at the power register's D,
  put there for a short path into the same register.
- Sequencer, from the write base and pass counters to the bank row
  address registers (four paths), with the capture branch about 40 ps
  early in the same way.
- One lane path, into sum_re2 of lane 1 (+46.4 ps). The
  lane multiplier path from the kept rows to high4, the worst of rel-3
  (+35.7 ps), is no longer among the ten.

What limits the first two is the skew between gated branches rather than the logic.
The next step for more margin would be useful skew: delay the leaf nets of
the power and bank row registers by a buffer each (insert_buffer on the
leaf net ahead of repair), which would also take away the hold buffers on
their D inputs. Balancing the gated branches in the tree builder, which
bounds skew at 25 ps only between sinks it sees, would serve the same end.

3 Hold at FF
============

The ten worst hold paths are listed below (ps).

::

       slack   launch  capture  from unit                          endpoint
         6.9    149.6    158.3  u_engine.lanes.u_twiddle           u_engine.lanes[2].u_twiddle.w_re[20]$_DFF_P_
         7.3    153.3    161.6  u_engine.lanes.u_lane.split_round  u_engine.lanes[0].u_lane.split_round.y1_q[6]$_DFF_P_
         7.3    149.2    159.7  u_engine.u_power1                  u_engine.u_power1.pair_sum[1]$_DFF_P_
         7.5    148.0    156.2  u_engine.lanes.u_twiddle           u_engine.lanes[3].u_twiddle.w_im[22]$_DFF_P_
         7.6    149.8    158.6  u_engine.lanes.u_twiddle           u_engine.lanes[2].u_twiddle.w_im[16]$_DFF_P_
         7.7    151.8    160.3  u_engine.lanes.u_lane.product      u_engine.lanes[3].u_lane.product[0].kept_a[3]$_DFF_P_
         7.7    148.3    158.1  u_engine.lanes.u_twiddle           u_engine.lanes[3].u_twiddle.w_re[16]$_DFF_P_
         7.8    154.6    163.2  u_engine.lanes.u_lane.product      u_engine.lanes[1].u_lane.product[0].kept_c[0]$_DFF_P_
         7.9    151.4    159.8  u_engine.lanes.u_lane.product      u_engine.lanes[3].u_lane.product[1].kept_a[0]$_DFF_P_
         8.1    149.2    158.0  u_engine.lanes.u_twiddle           u_engine.lanes[2].u_twiddle.w_re[17]$_DFF_P_

All ten are scan links, from a flop's QN to the SI of the next flop of its
chain, where the capturing flop's clock net arrives 8 to 10 ps after the
launching one's. They are the links between clock nets that the reorder
leaves (scan_hold_buffers.rst), and hold repair brought each to its 5 ps
margin plus the 8 ps of uncertainty. Shift mode gave the same ten paths on
route-6, whose layout release 1.0 repeats.
The next step would be to order the clock nets of each strip by arrival,
so that a link between nets always runs from a later to an earlier one.

The forty worst hold paths at FF are all scan links, from +6.9 to +9.4 ps,
so every functional hold path has more than 9.4 ps. Hold at FF stays the
closest check because hold repair aims at a small margin.
