==========================================
agalega-smp integration notes
==========================================

1 The macro
===========

smp is one flat hard macro for the instrument ASIC, placed once for each
digitizer channel. It is clocked at 1.5 GHz from the channel's sample clock
divided by four, and it needs no other clock, supply or analog pin. Its
interface is given in the interface document (agalega-smp interface) and its
function in the specification (agalega-smp specification). The figures below
come from release 1.0 unless another run is named (runs/release_1_0.rst).

2 Placement and orientation
===========================

The macro is a 220.05 x 176.04 um rectangle, long side east-west, and must be
placed in R0 only: the sample stream enters on the west edge, the result
stream leaves on the east edge, and clock, reset and scan pins sit on the
south edge. The pins are listed below by edge.

==================================  ======  =====  ==================================
Pins                                Edge    Layer  Note
==================================  ======  =====  ==================================
s_axis_tdata, tvalid, tlast, tid,   west    M6     below twiddle RAM 0, over the
tuser, s_axis_tready                               west SRAMs
m_axis_tdata, tvalid, tlast, tid,   east    M6     below the keep-out, over the
tuser, m_axis_tready                               east SRAMs
clk, rst_n, scan_en                 south   M5     middle pin channel
scan_in, scan_out                   south   M5     spread over the pin channels
VDD, VSS                            top     M9     ten straps each
==================================  ======  =====  ==================================

The capture logic should abut the west edge, because the sample stream leaves
only 300 ps of the 666.6 ps period outside the block. The host bridge may sit
across the die, with 360 ps outside the block on the result stream.

The 40 x 40 um area at the north-east corner is kept free of cells and of
routing on M1 to M7 for the sample-clock PLL. The abstract shows it as
follows. M1 to M7 and the implant layers are obstructed over the whole macro
except the keep-out. M8 is obstructed outside the keep-out, and inside it only
by the macro's own M8 strap pieces, so the PLL can be fed by vias down from
the M9 straps. M9 carries no obstruction. The outline in the abstract stays
the full rectangle, because a block's non-rectangular outline in LEF needs an
overlap layer that the kit's technology LEF does not define. Placers and
placement checks that work from the outline therefore count the keep-out as
part of the macro. The PLL must be placed there as a fixed instance, and an
overlap reported between the PLL and the macro outline inside the keep-out
is expected.

3 Supply
========

The supply pins are the macro's M9 straps, ten for VDD and ten for VSS,
1.6 um wide at a pitch of 21.6 um, marked as power and ground in the
abstract. M8 and M9 cover the whole macro, the keep-out included, and the
chip's grid continues on them. The static IR drop inside the macro, fed at
its M9 straps with 6 mW for each SRAM, is 1.79% of the supply (12.5 mV) on the
worse rail against a limit of 2%. The chip's own drop down to M9 adds to this
figure, so the chip's budget for the macro's supply pins is the chip limit
less the macro's share.

4 Clock and reset
=================

clk is the only clock. It runs at 1.5 GHz in functional mode and at up to
100 MHz in scan shift. The requirements at the clk pin are listed below.

==============================  ===============================================
Item                            Requirement or value
==============================  ===============================================
Period, functional              666.6 ps, 20 ps setup and 8 ps hold uncertainty
Transition at the clk pin       at most 40 ps at SS (a BUFx4 of the kit's RVT)
Transition inside the macro     at most 65 ps at every clock pin, all corners
Insertion delay, SS             275 ps to the registers' mean (254 to 296 ps early to late)
Insertion delay, FF             161 ps to the registers' mean (149 to 172 ps early to late)
SRAM clocks                     at least 50 ps ahead of the registers at SS
==============================  ===============================================

The chip's tree should deliver clk to the macro pin early by the insertion
delay, as the hand-off constraints give it, so that the port registers on
both sides of the boundary see the same edge.

rst_n is asynchronous to clk and is synchronized inside the block. It must be
held low for at least 16 cycles of a running clock. The ports are quiet from
the 4th edge after rst_n is seen low, and s_axis_tready rises by the 8th edge
after it is seen high.

5 Port budgets
==============

The block's constraints give each port a share of the period outside the
macro, counted from the registers' mean clock arrival. The budgets are listed
below by mode. rst_n is bounded instead by 500 ps of wire to the first
synchronizer stage, with no hold check. A -min budget of 0 ps means that the outside logic must hold
each signal until the clock edge at the macro's registers.

==============================  ==============  ==============  ===============
Ports                           Func, outside   Shift, outside  Direction
==============================  ==============  ==============  ===============
s_axis_tdata and the rest       300 ps          2,500 ps        input
s_axis_tready                   300 ps          2,500 ps        output
m_axis_tdata and the rest       360 ps          2,500 ps        output
m_axis_tready                   360 ps          2,500 ps        input
scan_in                         300 ps          2,500 ps        input
scan_en                         held low        2,500 ps        input
scan_out                        360 ps          2,500 ps        output
rst_n                           500 ps          500 ps          input
==============================  ==============  ==============  ===============

The hand-off constraints (section 7) give the same budgets with the clock's
insertion delay added in, counted from the edge at the clk pin.

6 Scan
======

The macro has 16 scan chains of 622 to 623 flops, shifted at up to 100 MHz
with scan_en high. scan_en must be low in functional operation and in
capture. The clock-gate test enables are tied to scan_en. Each chain runs
from scan_in[n] to scan_out[n]. The scan flops have only an inverted output,
so each chain inverts the data an odd or even number of times, as listed
below for release 1.0 (parity 1: scan_out gives the complement of the bit
shifted in). The parity follows the layout, and make check-scan reports it
again for every build.

The chains are listed below.

=====  ======  ======
Chain  Flops   Parity
=====  ======  ======
0      622     0
1      622     0
2      622     0
3      622     0
4      622     0
5      622     0
6      622     0
7      623     1
8      622     0
9      622     0
10     622     0
11     622     0
12     622     0
13     622     0
14     622     1
15     623     1
=====  ======  ======

7 Timing views and hand-off constraints
=======================================

smp_ss.lib and smp_ff.lib describe functional mode, with scan_en held low.
They are written one corner per session, from the block's constraints
without the driving cells of the outside ports, because a view written with
several corners loaded carries the slow clock-to-output into the fast view.
Their arcs are written without the block's on-chip-variation derates, so the
chip must derate the macro's arcs as it derates its own cells (0.95 early
and 1.05 late at the block's sign-off). The views carry no power tables. The
SRAM has a typical model only, so every figure that depends on SRAM timing
is an estimate, also inside the views.

smp_func_handoff.sdc and smp_shift_handoff.sdc hold the block's constraints
in a form that any timer reads with the netlist, the parasitics and the kit
and SRAM Liberty alone. The block's own constraints (smp_func.sdc and
smp_shift.sdc) count every port budget from the clock arrival at a register
near the mean of the tree, which a helper of the sign-off installation finds
on the routed layout. They stay the constraints of the flow and of sign-off.
In the hand-off files this arrival is added in, so their numbers count from
the clock edge at the clk pin. The -max values carry the late arrival at the
slow corner and the -min values the early arrival at the fast corner, as the
header of each file gives, so the files serve setup at SS and hold at FF.
They are generated from the routed layout at every build and must not be
edited. Every exception in them keeps the comment that gives its reason.

Scan shift at 100 MHz is timed at the chip's side of the macro pins against
the budgets of smp_shift_handoff.sdc, not with a view. The views hold no arc
of the shift path, because they are written with scan_en low. The shift
budgets leave 2,500 ps on either side of the 10 ns period, and the macro met
them at its sign-off in shift mode at SS and FF. Hold is the close check in
shift, and the file gives its early arrival at the fast corner.

The views were read back into the timer in a wrapper of kit flops at every
stream port (make check-views). The figures are in runs/handoff_views.rst.

8 Power
=======

The power of the three bench workloads at TT is listed below, from the
routed netlist with its extracted parasitics and the activity of the
netlist simulation (make check-power, release 1.0). The clock tree row holds
the clock buffers and gates with the switching of the clock nets, the
registers row the flops with the internal power of their clock pins, and the
logic row all other cells. These three rows hold internal and switching
power, and leakage stands in its own row. The SRAM row is the 6 mW for each SRAM
that the power grid was sized for, not a measurement, because the SRAM model
carries no usable power. The ratios are those of the specification's
targets, on standard-cell power.

The power of each workload is listed below in mW.

========================  ==========  ==========  ==========
Group                     Workload    Quarter     Idle
========================  ==========  ==========  ==========
Clock tree                6.580       3.637       2.642
Registers                 12.548      3.716       0.605
Logic                     16.708      4.213       0.000
Leakage                   0.181       0.210       0.181
Standard cells            36.018      11.776      3.429
Share of the workload     100%        32.7%       9.5%
Target share              100%        40%         15%
SRAMs, grid sizing        120.0       120.0       120.0
Total                     156.0       131.8       123.4
========================  ==========  ==========  ==========

The hold repair buffers take 0.461 mW of the workload, 1.3% of the
standard cells.

9 Views and make targets
========================

The hand-off views are built by ``make views`` from the routed database into
build/smp/views/. The files and the targets that build and check them are
listed below.

==================================  ==========================================  ====================
File                                Content                                     Built or checked by
==================================  ==========================================  ====================
smp.gds                             layout, SRAM and standard cells merged      make final
smp.lef                             abstract: outline, pins, M9 supply pins,    make views,
                                    obstructions with the keep-out open         make check-lef
smp_ss.lib, smp_ff.lib              timing views at SS 0.63 V 100 C and FF,     make views,
                                    functional mode                             make check-views
smp.v                               routed netlist                              make final
smp_slow.spef, smp_fast.spef        parasitics of the routed netlist            make final
smp_func.sdc, smp_shift.sdc         the block's constraints by mode             (copied)
smp_func_handoff.sdc,               constraints by mode with the budgets        make views,
smp_shift_handoff.sdc               resolved against clk                        make check-views
==================================  ==========================================  ====================

make equiv proves the routed netlist equal to the RTL with scan_en held low,
and make signoff rebuilds everything and runs the sign-off and the project's
own checks.
