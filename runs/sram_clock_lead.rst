=====================================================
SRAM clock lead and clock slew (rel-3, release 1.0)
=====================================================

1 Cause
=======

The specification planned the SRAM clocks 50 ps ahead of the registers'
mean clock arrival. In rel-3, measured at SS on the extracted layout
(write_sram_clocks of flow/summary.tcl), seven of the twenty arrived less
than 50 ps ahead: banks 0, 1 and 5 of the north row by 11 to 29 ps, banks
11 to 13 of the south row by 27 to 50 ps and twiddle RAM 0 by 26 ps. The
clock tree stage hung each SRAM clock gate straight on a tree net near it.
Near the north row only leaf and third-level nets run, which arrive about
170 ps after the clock port, and the gate and its 45 um wire up the pin
channel add about 90 ps.

The gates and their long wires also loaded the tree nets that they hung on.
No check judged the slew of the tree itself, and the sign-off's clock check
judges register clock pins at TT only. The new measurement (scripts/
clock_slew, every pin of the tree at SS, TT and FF in both modes) gave the
following on rel-3 against the 65 ps limit of the specification, section
10.5.

::

    FAIL clock_slew func  SS: 11744 pins, worst 105.8 ps at
         u_engine.banks[4].u_bank.u_ram_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_L), limit 65 ps, 12 over
    FAIL clock_slew func  TT: 11744 pins, worst 81.2 ps at
         u_engine.banks[4].u_bank.u_ram_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_L), limit 65 ps, 11 over

2 Fix
=====

The paths support a larger lead. At SS the write path into the SRAMs had
about 260 ps of slack and the read path into the bank output registers
about 360 ps in rel-3. At FF the read data met hold into those registers by
about 130 ps. The lead serves the SRAM input hold, which the typical-only model
gives as 50 ps at every corner, while the tree's delays at FF are 0.58 of
those at SS. The specification (section 10.4) now derives this and asks
for at least 50 ps at SS. The tree stage was changed as follows.

- Each SRAM gate gets a BUFx12f driver of its own. The driver stands on the
  way from its tap to the gate, at most 30 um from the tap, so the long wire
  hangs on the driver and not on the tree net.
- The taps are tried within 150 um, early levels included, in the order of
  their predicted arrival, and each try is timed. A try whose slew at the
  driver or the gate passes 55 ps on estimated wires is not taken. The aim
  is 62 ps ahead on estimated wires, because routed clock wires came out
  faster than the estimate and left a lower aim short at one SRAM.
- The SRAM gates are ICGx8DC in SLVT. In LVT the north SRAM clock pins, at
  the far end of their 42 um pin channel, reached 61.5 ps at SS. A wider
  wire did not help: the router tapered the whole net to its pins.
- The tree is built to 50 ps on estimated wires, and the SDC of each mode
  sets the 65 ps limit on the clock paths.

3 Result
========

Release 1.0 rebuilt the layout of route-6 from a clean checkout. Lead is
the registers' mean arrival less the SRAM clock arrival at SS, midway
between early and late (6_final_sram_clocks.txt of the final stage).

===============================  ================  ================
Figure                           rel-3             release 1.0
===============================  ================  ================
SRAM clock lead at SS            11.4 to 72.7 ps   54.7 to 87.0 ps
SRAMs under 50 ps lead           7                 0
Worst clock slew, SS             105.8 ps          62.0 ps
Worst clock slew, TT             81.2 ps           55.0 ps
Worst clock slew, FF             70.9 ps           51.5 ps
Tree pins over 65 ps, SS         12                0
SRAM input hold buffers          384               138
Setup slack into SRAMs, SS       +261 ps           +260 ps
===============================  ================  ================

The check was seen to fail on a bad input: with clkbuf_2_0__f_clk swapped
for a BUFx2 in a copy of the release 1.0 DEF it reported 9 pins over the
limit at every corner, the worst 185.7 ps at SS.

The tree costs power. At TT the clock tree took 6.58 mW of the sustained
workload in release 1.0 against 5.77 mW in rel-3, and 2.64 mW against
1.92 mW in idle, because the tree is built to a tighter slew and the twenty
SRAM drivers stand ahead of the gates and switch in every cycle. The idle
share rose from 7.5% to 9.5% of the workload and the quarter-rate share
from 31.2% to 32.7%, within the targets of 15% and 40%. The two changes of
the tree were not priced apart.

4 Not done
==========

The lead is aimed on estimated wires, so the north row, whose drivers run
the longest wires, lands 20 to 30 ps further ahead than the south row once
routed. A second pass after global route could aim it on routed wires.
