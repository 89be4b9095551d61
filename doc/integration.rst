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
come from release 1.2 (run rel-1.2, commit 6c5ea03) unless another run is
named. Section 10 describes the spare cells and the metal-only changes made
on them.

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
its M9 straps, is 1.79% of the supply (12.5 mV) on VDD and 1.72% (12.0 mV) on
VSS, both at the SRAM of bank 3, against a limit of 2%. These figures are the
sign-off's IR check of run rel-1.2. Release 2.0's base, with the grid of
the agalega-smp specification, section 10.9, below M8, read 1.62% on VDD
and 1.46% on VSS in sign-off run so-b20. The analysis takes each SRAM's power from the
workload and its Liberty and adds the 6 mW for each SRAM that the grid was
sized for. The powers that the analysis was given are 7.47 to 7.88 mW for each
twiddle SRAM and 8.59 to 8.82 mW for each bank SRAM, with 202.7 mW for the
whole macro (section 8). The chip's own drop down to M9 adds to this figure,
so the chip's budget for the macro's supply pins is the chip limit less the
macro's share.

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
Insertion delay, SS             276 ps to the registers' mean (255 to 298 ps early to late)
Insertion delay, FF             160 ps to the registers' mean (149 to 172 ps early to late)
SRAM clocks                     at least 50 ps ahead of the registers at SS
==============================  ===============================================

The chip's tree should deliver clk to the macro pin early by the insertion
delay, as the hand-off constraints give it, so that the port registers on
both sides of the boundary see the same edge.

rst_n is asynchronous to clk and is synchronized inside the block. It must be
held low for at least 16 cycles of a running clock. The stream ports' timing
in and after reset is given in the reset table of the interface document
(agalega-smp interface, section 6).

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

The macro has 16 scan chains of 624 to 625 flops, shifted at up to 100 MHz
with scan_en high. scan_en must be low in functional operation and in
capture. The clock-gate test enables are tied to scan_en. Each chain runs
from scan_in[n] to scan_out[n]. The chains take their clock-net groups in the
order of a walk of the clock tree, from the latest clock arrival to the
earliest, which keeps most scan links clear of hold buffers
(runs/power_recovery.rst, section 3.4). The scan flops have only an inverted
output, so each chain inverts the data an odd or even number of times, as
listed below from make check-scan of run rel-1.2 (parity 1: scan_out gives
the complement of the bit shifted in). The parity follows the layout, and
make check-scan reports it again for every build.

The chains are listed below.

=====  ======  ======
Chain  Flops   Parity
=====  ======  ======
0      624     0
1      624     0
2      625     1
3      624     0
4      624     0
5      625     1
6      624     0
7      625     1
8      624     0
9      624     0
10     625     1
11     624     0
12     624     0
13     625     1
14     624     0
15     625     1
=====  ======  ======

7 Timing views and hand-off constraints
=======================================

smp_ss.lib and smp_ff.lib describe functional mode, with scan_en held low.
They are written one corner per session, from the block's constraints
without the driving cells of the outside ports, because a view written with
several corners loaded carries the slow clock-to-output into the fast view.
The views carry no power tables. The SRAM has a typical model only, so every
figure that depends on SRAM timing is an estimate, also inside the views.

7.1 Derates
-----------

The views are written with the block's on-chip-variation derates in the
session, and the model writer takes them into the check arcs only. Each
setup arc holds late data against an early clock and each hold arc early
data against a late clock, so every check table serves one analysis and is
exact for it. Each clock-to-output arc is written without derate, once as a
late arc and once as an early arc (the arc with sdf_cond). The chip must
therefore derate the macro's delay arcs as it derates its own cells, and
leave the check arcs as they are. The factors are listed below. The same
rule stands in a generated comment at the head of each view.

=============================  =====  ===========================  =========
Arcs of the view               Check  Factor at SS and FF          Set by
=============================  =====  ===========================  =========
clk to output, late arc        setup  cell delay, late 1.05        the chip
clk to output, early arc       hold   cell delay, early 0.95       the chip
setup_rising of each input     setup  data 1.05, clock 0.95        the view
hold_rising of each input      hold   data 0.95, clock 1.05        the view
=============================  =====  ===========================  =========

Inside the check arcs the SRAM carries 1.10 and 0.90. A -cell_check derate
must not be put on the macro. Most setup values of the views are negative, and
a late factor would make them more negative and the check optimistic. A timer
must keep both arcs of each output, because one that drops the early arc times
hold on the late arc, which was up to 44 ps later at SS in release 1.0.1.
Every output of the macro agrees with flat timing within 1.4 ps under the cell
factor in run rel-1.2, so no delay arc needs the SRAM's larger one. The chip's
own cells and nets outside the macro, the cell that drives each input
included, keep the chip's own derates.

7.2 Accuracy
------------

With these derates a view is never more optimistic than flat timing of the
macro by more than 3.0 ps (0.45% of the period), in setup and in hold at
both corners. The block signs off setup at SS and hold at SS and FF. The
bound covers the two things that a Liberty view cannot represent.

- The wire between a pin and its first cell is lumped into the pin
  capacitance, and its delay is held in the tables as driven from an ideal
  ramp. The chip's driver is then timed into the whole capacitance, and the
  arrival at the first cell comes out later than on the real network.
  In release 1.0 s_axis_tlast had by far the longest pin wire (1,642 ohm and
  12.4 fF, against at most 697 ohm and 4.9 fF on any other stream or clock
  pin), and its arrival moved by up to 2.2 ps (runs/handoff_views.rst). This
  is optimistic in hold and pessimistic in setup.
- A timer interpolates linearly between the index points of a table. At the
  loads and transitions of the hand-off environment (about 12 fF at the
  outputs, 20 to 50 ps at the inputs) the curvature of the tables puts
  this error at no more than 0.75 ps on delay arcs and 0.45 ps on check
  arcs. This share is estimated from the tables, not measured.

The two add up to 3.0 ps. make check-views reads each view in a wrapper
whose ports meet the macro's pins, under the environment of
smp_func_handoff.sdc (its driving cell, loads, budgets and derates) and with
the factors above. It compares the slack at every stream port with flat
timing of the routed netlist, fails where the view is more optimistic than
the bound, and reports pessimism beyond 10 ps. In run rel-1.2 the worst
optimism was 1.3 ps, in hold at FF on s_axis_tlast, and the worst pessimism
8.3 ps, in setup at SS on s_axis_tlast. make check-views-no-derate times
the views without the cell factor on the macro and passes only when that
check fails. In run rel-1.2 it failed on all 146 output figures at each
corner, with s_axis_tready optimistic by up to 23.8 ps at SS, while the
inputs did not move. The method and the release 1.0 figures are in
runs/handoff_views.rst.

7.3 Hand-off constraints
------------------------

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
Each input budget ends at the input of a BUFx4_ASAP7_75t_R that drives the
pin, and each output drives a load of 10 fF, as in the block's
constraints. The files are generated from the routed layout at every build
and must not be edited. Every exception in them keeps the comment that gives
its reason.

Scan shift at 100 MHz is timed at the chip's side of the macro pins against
the budgets of smp_shift_handoff.sdc, not with a view. The views hold no arc
of the shift path, because they are written with scan_en low. The shift
budgets leave 2,500 ps on either side of the 10 ns period, and the macro met
them at its sign-off in shift mode at SS and FF. Hold is the close check in
shift, and the file gives its early arrival at the fast corner.

8 Power
=======

The power of the three bench workloads at TT is listed below. It comes from
the routed netlist with its extracted parasitics and from the activity of the
netlist simulation over each workload's steady part (make check-power in run
rel-1.2). The clock tree row holds the clock buffers and gates with the
switching of the clock nets, the registers row the flops with the internal
power of their clock pins, and the logic row all other standard cells. These
three rows hold internal and switching power, and the leakage of the standard
cells stands in its own row. The shares are those of the specification's
targets, on standard-cell power.

The SRAM rows are measured as well. Internal power is the energy per
transition that the SRAM's Liberty (fakeram_256x64.lib) gives each input pin,
times the toggles of that pin at each SRAM in the window. The Liberty gives
1.345 pJ on clk and 0.013 pJ on every other input pin, and 128.9 uW of
leakage for each SRAM. It names no energy unit, so the unit follows from its
capacitance and voltage units (1 pF and 1 V give 1 pJ). The output row is the
switching power of the read data nets that the SRAMs drive.

The power of each workload is listed below in mW.

========================  ==========  ==========  ==========
Group                     Workload    Quarter     Idle
========================  ==========  ==========  ==========
Clock tree                5.611       2.790       1.835
Registers                 12.296      3.700       0.660
Logic                     16.053      4.050       0.000
Leakage                   0.139       0.163       0.141
Standard cells            34.101      10.702      2.637
Share of the workload     100%        31.4%       7.7%
Target share              100%        40%         15%
SRAM internal             49.694      12.440      0.000
SRAM outputs              0.404       0.102       0.000
SRAM leakage              2.578       2.578       2.578
SRAMs                     52.675      15.120      2.578
Total                     86.776      25.822      5.215
Largest SRAM              3.021       0.853       0.129
========================  ==========  ==========  ==========

The 1,020 unused spare cells and their tie cells take 0.001 mW in each run,
their leakage alone.

Both targets are met. The clock pins take 46.9 mW of the SRAMs' internal
power in the workload, the write data pins 2.2 mW and the address pins
0.5 mW. An SRAM's clock pulses only when it is selected (the specification,
section 10.6), so in idle the SRAMs draw their leakage alone. The power grid
was sized for 6 mW for each SRAM ([power] macro_mw of the sign-off
configuration), and the largest SRAM draws 3.02 mW. make check-power fails
if any SRAM passes that figure. The sign-off's IR check adds the 6 mW to each
SRAM's power from the timer, which feeds the grid with 7.47 to 8.82 mW for
each SRAM and 202.7 mW in all, so the drop of section 3 holds a margin over
the measured power.

In idle the flops on ungated clock nets (359) and the clock gates (167) see
the clock, and nothing else switches. Of the 67,901 nets of the macro 131
toggle in the idle window: the clock port, the nets of the clock tree, the
SRAM clock nets ahead of their gates and a few nets that change once at the
start of the window (run rel-1.1 counted 132 clock tree nets, 20 SRAM clock
nets and 17 such nets of its 170). The logic row is therefore a real
zero, and the timer gives it 1.6 nW.

The hold repair buffers (1,843 cells) take 0.411 mW of the workload, 1.2% of
the standard cells.

The sign-off's power check gives 202.749 mW on the workload at TT in run
rel-1.2, with the grid figure of 6 mW for each SRAM included, against
86.776 mW from make check-power. The two were reconciled on release 1.0.1,
whose figures are set against each other below, in mW, with each group's
leakage included as the sign-off counts it. The causes are the steps from
the project's figure to the sign-off's, each measured by changing one input
of the timer at a time (runs/power_reconcile.rst). They have not been
measured again for releases 1.1 and 1.2.

=============  ========  =======  ==============================================
Figure         Sign-off  Project  Cause of the difference
=============  ========  =======  ==============================================
Clock          6.425     6.585    Parasitics -0.103, activity window -0.042,
                                  no clock in the sign-off's power run -0.015
Sequential     12.517    12.622   Parasitics -0.099, activity window -0.150,
                                  simulator +0.038, port loads +0.005, the
                                  sign-off's SRAM model +0.101
Combinational  16.290    16.810   Parasitics -0.298, activity window -0.242,
                                  simulator +0.019
Leakage        2.761     2.759    SRAMs (2.578) in both, simulator +0.002
Macro          170.472   53.694   Grid figure added +120.0, bus pins left out
                                  by the timer -2.724, activity window -0.478,
                                  parasitics -0.020
Total          205.704   89.713   Sum of the above
=============  ========  =======  ==============================================

The project's parasitics are the router's extraction, and the sign-off
extracts its own, which had 8% less wire capacitance in release 1.0.1 (83.6
against 90.9 pF). The project's activity covers each workload from the first
record (208.8 ns) to the end of the run, and the sign-off's covers the whole
run from 0 ns, whose reset and configuration lower the mean. Over the same
window the project's netlist simulation and the sign-off's own differ by the
simulator row. The sign-off's power run reads the port loads and drivers
alone, without the clock, and its copy of the SRAM Liberty times the read data
from the clock as a combinational arc. That arc gives the read data nets their
switching power in the timer and changes the slew at the registers that they
feed.

9 Views and make targets
========================

The hand-off views are built by ``make views`` from the routed database into
build/smp/views/, the 1.6 GHz grade's into build/smp_1g6/views/ (section
11) and the two-lane derivative's into build/smp_lanes2/views/ (section 12).
The files and the targets that build and check them are listed below.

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

10 Spare cells
==============

The macro holds spare cells in clusters, each with its own tie cell, so
that a late change of function can be made in the metal layers alone (the
specification, section 10.7). Unused spares have every input tied low and
draw leakage only, 0.001 mW at TT. A change is written as gates on spare
kinds and built on the routed database by flow/spare_eco.tcl (make
metal-eco), which adds, moves and removes no cell and keeps the base
layers, the fill, the pins and the grid above M7.

ECO 1, the first such change, added OVERRANGE and version 0x02 to release
1.2 on its spares. Release 1.5 (commit 13272fe) is the last commit that
builds it. From release 2.0 the flag is part of the RTL (agalega-smp
interface, section 3), and no run exercises the metal-only stage on the
second base.

11 The 1.6 GHz grade
====================

The 1.6 GHz grade (the specification, section 11) is the same macro for a
6.4 GSa/s channel, clocked at 625 ps. Its outline, pins and pin order, supply
pins, keep-out, SRAM places, scan ports and chain lengths (section 6) are
those of release 1.2, so it takes the same slot and the same wiring. The
port budgets of section 5 stand in absolute time, so the outside logic
keeps the same 300 ps and 360 ps and the macro's share is 41.6 ps shorter.
The items that differ from section 4 are listed below.

==============================  ===============================================
Item                            Requirement or value
==============================  ===============================================
Period, functional              625 ps, 20 ps setup and 8 ps hold uncertainty
Insertion delay, SS             291 ps to the registers' mean (267 to 314 ps early to late)
Insertion delay, FF             170 ps to the registers' mean (157 to 182 ps early to late)
Supply budget of each SRAM      6.4 mW for IR drop
==============================  ===============================================

make grade-views writes the grade's hand-off views into build/smp_1g6/views/
under the names of section 9, and make views writes them beside the
release's. Its smp_func.sdc and smp_func_handoff.sdc name the period of
625 ps, where the block constraints take it from PERIOD_PS. make
grade-signoff signs the grade off and runs the project's own checks on it.
The grade holds 1,042 spare cells in 32 clusters, two of them of four-input
gates and buffers beside the loader's word registers. From release 1.4 its
standard cells take 36.346 mW in the workload at TT at 1.6 GHz and
34.168 mW when clocked at 1.5 GHz (run gp-7), where release 1.3 took
36.830 and 34.625 mW.

12 The two-lane derivative
==========================

The two-lane derivative smp_lanes2 (the specification, section 12) is a
smaller macro with the function of the base at half the record rate. A record
of N = 4,096 takes 7,808 cycles from its first sample beat accepted to its
last result beat accepted, measured in the two-lane testbench's workload run,
and the identity word reports two lanes. Its ports, pin names, pin sides,
clock, modes, reset, scan ports, port budgets and hand-off files are those of
sections 2 to 9, and the items that differ are listed below.

==============================  ===============================================
Item                            Requirement or value
==============================  ===============================================
Outline                         203.85 x 163.08 um, long side east-west, R0
Keep-out                        40 x 40 um at the north-east corner, as in
                                section 2
Stream pins                     west (s_axis) and east (m_axis) edges, on M4
                                and M6, below the edge SRAM pairs
Supply pins                     nine M9 straps each for VDD and VSS
Insertion delay, SS             290 ps to the registers' mean (269 to 312 ps
                                early to late)
Insertion delay, FF             167 ps to the registers' mean (155 to 180 ps
                                early to late)
Scan chains                     16 chains of 498 (chain 0) or 499 flops
Power, workload at TT           26.061 mW standard cells, 60.548 mW whole
                                macro with 18 SRAMs
==============================  ===============================================

make lanes2-views writes the derivative's hand-off views into
build/smp_lanes2/views/ under the names of section 9, and make views writes
them beside the release's. make lanes2-signoff signs the derivative off and
runs the project's own checks on it.
