==============================================================
Stream port cells near their pins (pb-1 and pb-2)
==============================================================

1 Limit
=======

The first cell on each stream port net must stand within 34 um of the pin,
the length at which the Elmore delay of an M4 wire (20.3 ohm/um,
0.189 fF/um) reaches the 2.25 ps that the views' bound of 3.0 ps leaves to
the pin wire (the specification, section 10.8). scripts/check_port_buffers.py
measures the Manhattan distance from the pin's shape to the origin of the
nearest cell on the net in a final DEF.

2 Levels (pb-1)
===============

Run pb-1 read the final DEF of each signed-off level as it stood. Every
stream net of the four holds exactly one cell. Direction is the pin's, so
s_axis_tready counts with the outputs and m_axis_tready with the inputs.
The worst port of each direction and the verdict are listed below, with the
first 16 digits of each DEF's sha256.

===================  ================  ===========================  ============================  ===============
Level                DEF (sha256)      Worst input                  Worst output                  Verdict
===================  ================  ===========================  ============================  ===============
Release 1.2          8516f867acb52c9e  66.50 um, s_axis_tlast       25.17 um, m_axis_tuser[1]     FAIL, 1 of 146
ECO 1                9af3b76e3a359a03  66.50 um, s_axis_tlast       25.17 um, m_axis_tuser[1]     FAIL, 1 of 146
1.6 GHz grade        1956b6ebec20a14f  83.23 um, s_axis_tlast       42.88 um, m_axis_tlast        FAIL, 16 of 146
Two-lane derivative  35503f3cb03ec53a  18.18 um, s_axis_tvalid      7.04 um, m_axis_tdata[18]     PASS
===================  ================  ===========================  ============================  ===============

In release 1.2 and ECO 1 every stream port but one has its cell within
25.95 um (s_axis_tdata[58], through hold buffer hold6147). s_axis_tlast
reaches rebuffer5339 at 66.5 um, the longest pin wire of the macro since
release 1.0 (agalega-smp integration notes, section 7.2). Its extracted wire
is 1,326 ohm and 9.70 fF (6_final_slow.spef), and the views read it 1.33 ps
optimistic (hold at FF, build/smp/check_views/wrapper_figures.tsv), so the
layout meets the view bound but not the distance::

    worst input     66.50 um  s_axis_tlast           rebuffer5339 (BUFx2_ASAP7_75t_L), of 73
    worst output    25.17 um  m_axis_tuser[1]        output4165 (BUFx2_ASAP7_75t_L), of 73
    FAIL s_axis_tlast: rebuffer5339 (BUFx2_ASAP7_75t_L) stands 66.50 um from the pin, limit 34 um
    FAIL check_port_buffers release 1.2: 1 of 146 stream ports of build/smp/6_final.def over 34 um or unread

The grade misses on three inputs and 13 outputs. s_axis_tlast reaches
rebuffer580 at 83.23 um, and s_axis_tuser[1] reaches an inverter
(rebuffer5456, INVx4_ASAP7_75t_SL) at 73.09 um, the form that made the
derivative's first views fail. These two are the most optimistic ports of
the grade's views, by 2.228 and 2.139 ps (hold at FF). s_axis_tid[3] reaches
hold7822 at 35.62 um. The 13 outputs are m_axis_tdata[17, 20, 23, 24, 26,
27, 40, 63], m_axis_tid[1, 2], m_axis_tlast, m_axis_tuser[1] and
m_axis_tvalid, whose BUFx3 output buffers stand 34.38 to 42.88 um from their
pins. Their views read 0.48 to 0.57 ps optimistic, within the 0.37 to
0.64 ps of the outputs under the limit.

In the derivative every port but s_axis_tvalid is within 7.04 um. Its
buffer input4093 stands 10.6 um in and 7.6 um up from the pin, 18.18 um
in all, where the derivative's record (The two-lane derivative's layout,
section 5) gives 6.5 um for every stream port net.

3 Control (pb-2)
================

make -f flow/port_buffers.mk port-buffers-control copied the derivative's
DEF to build/checks/port_buffers_control, moved the first cell of
s_axis_tdata[0] 100 um east and checked both files. The copy failed on that
port alone and the original passed, so the target passed::

    moved rebuffer3048 of s_axis_tdata[0] by 100 um east
    PASS check_port_buffers original: 146 stream ports of build/smp_lanes2/6_final.def, every first cell within 34 um
    worst input    105.69 um  s_axis_tdata[0]        rebuffer3048 (BUFx4_ASAP7_75t_L), of 73
    FAIL s_axis_tdata[0]: rebuffer3048 (BUFx4_ASAP7_75t_L) stands 105.69 um from the pin, limit 34 um
    FAIL check_port_buffers control: 1 of 146 stream ports of build/checks/port_buffers_control/6_final.def over 34 um or unread
    PASS port-buffers-control: the copy fails on s_axis_tdata[0] alone and the original passes

On release 1.2's DEF the target fails, because the original fails on
s_axis_tlast. The script also failed, as it must, on small DEFs with a
missing section, no stream pin, an unreadable component, a pin shape given
as a polygon, an unplaced, missing or absent cell, an open record and a
wrong record count.

4 Commands
==========

::

    python3 scripts/check_port_buffers.py --label "release 1.2" build/smp/6_final.def
    python3 scripts/check_port_buffers.py --label "ECO 1" build/smp_eco1/6_final.def
    python3 scripts/check_port_buffers.py --label "1.6 GHz grade" build/smp_1g6/6_final.def
    python3 scripts/check_port_buffers.py --label "two-lane derivative" build/smp_lanes2/6_final.def
    make -f flow/port_buffers.mk port-buffers-control

5 Open
======

Release 1.2, ECO 1 and the grade fail the check as built. A detoured route
is longer than the distance and passes on the distance alone. The limit
comes from the inputs' lumped wire, and the outputs over it read no more
optimistic than the others.
