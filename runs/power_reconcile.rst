============================================================
Power against the sign-off (pwr-1 to pwr-10, release 1.0)
============================================================

1 Cause
=======

The integration notes listed the standard-cell power of the three bench
workloads from make check-power (36.02 mW on the workload) with the SRAMs at
the 120 mW that the power grid was sized for. The sign-off's power check of
the same layout reports 205.7 mW on the workload at TT, 170.47 mW of it in
the SRAMs. The two tables could not be set side by side for three reasons.

- The SRAM row was a sizing figure. The SRAM's Liberty carries usable power
  data (1.345 pJ per transition on clk, 0.013 pJ on every other input pin and
  128.9 uW of leakage), and the bench records the toggles at every SRAM pin.
- The sign-off's macro figure is the timer's power of the SRAMs plus the
  [power] macro_mw of 6 mW for each SRAM, which it adds to every instance.
  The same 205.7 mW, 7.61 to 8.82 mW for each SRAM, fed its IR check
  (ir/VDD.tcl), not 6 mW alone.
- The sign-off's clock, sequential and combinational figures include the
  leakage of each group, and its leakage figure includes the SRAMs' 2.578 mW.
  The project's rows held dynamic power only, with leakage of the standard
  cells apart.

The timer also leaves part of the SRAMs out. Its Macro group of bank 0 in the
workload is exactly the Liberty energy of clk, ce_in and we_in times their
toggles (2.691 mW). The 0.013 pJ that the Liberty gives each bit of addr_in
and wd_in is not counted, which is 2.72 mW over the twenty SRAMs. The kit's
Liberty times the read data as a rising_edge arc, and with it the timer gives
the SRAM outputs no switching power (pwr-6 against pwr-7 below).

2 Fix
=====

scripts/power_check now reads the SRAM Liberty's energy per transition of
every input pin (bus pins included), its leakage and its units, and the
toggles at every SRAM pin from the SAIF of each run. The timer writes the
load of every SRAM output net, from which the switching power of the read
data nets is taken at the Liberty's 0.7 V. The check compares its own sum
over the scalar pins and the leakage with the timer's Macro group, to within
the timer's rounding, and fails if the Liberty, the SAIF or the load list is
missing a part, or if any SRAM passes the 6 mW that the grid was sized
for. The idle and quarter targets are judged as before, on
standard-cell power.

Every run used the release 1.0 layout (build of 66e85d4) from a checkout of
c391d5b. make check-power ran as make -o build/smp/6_final.gds check-power,
which runs the same command without remaking the layout from a newer
synthesis netlist in the build folder. The reconciliation changed one input of the timer at a time, on the
workload, with each result grouped as the sign-off groups its instances
(the GROUP lines of its power/clocks.log). The runs are listed below.

======  ============================================================
Run     Timer inputs
======  ============================================================
pwr-1   make check-power (all three workloads)
pwr-2   pwr-1's SAIF, router's SPEF, block SDC
pwr-3   as pwr-2 with the sign-off's TT SPEF
pwr-4   as pwr-3 with the sign-off's activity (power/activity.tcl)
pwr-5   as pwr-4 with the sign-off's port loads alone, no clock
pwr-6   as pwr-5 with the sign-off's SEQ Liberty
pwr-7   as pwr-6 with the sign-off's SRAM Liberty (macro0.lib)
pwr-8   as pwr-3 with the simulator's SAIF of the whole run, from 0 ns
pwr-9   make check-power after the SRAM rows were added
pwr-10  make check-power on the final check
======  ============================================================

pwr-2, grouped as the sign-off groups, gave exactly the timer's own Clock,
Sequential and Combinational figures of pwr-1 (6.5853, 12.6219 and
16.8103 mW with leakage), so the grouping adds no difference.
pwr-7 gave exactly the sign-off's clock (6.4254), sequential (12.5167) and
macro (50.4721 before the 120 mW) figures. Its combinational figure lies
0.008 mW under the sign-off's, and pwr-4 had met it, so the port loads and
the database reading move it by 0.008 mW each way. That was not traced
further. The SEQ Liberty of the sign-off changed nothing.

3 Result
========

The table lists the figures of make check-power before and after, in mW on
the workload at TT.

========================  ==========  ==========  ==========
Figure                    Before      After       Sign-off
========================  ==========  ==========  ==========
Standard cells            36.018      36.018      35.232
SRAMs                     120.0       53.694      170.472
SRAM leakage              not listed  2.578       2.578
Largest SRAM              6.0 sizing  3.024       8.820
Total                     156.0       89.713      205.704
Idle / workload           9.5%        9.5%        n/a
Quarter / workload        32.7%       32.7%       n/a
========================  ==========  ==========  ==========

The lines of pwr-10 for the three workloads follow. pwr-1 and pwr-9 gave the
same figures.

::

    power_check: routed netlist from build/smp/6_final.v, extracted parasitics build/smp/6_final_slow.spef
      workload from      208.8 ns:   36.018 mW (internal 19.883, switching 15.955, leakage 0.181), 100.0% of pins annotated
               SRAMs 53.694 mW (internal 50.698, outputs 0.418, leakage 2.578), largest 3.024 mW at u_engine.banks[5].u_bank.u_sram.u_ram
      quarter  from      204.1 ns:   11.776 mW (internal 6.718, switching 4.848, leakage 0.210), 100.0% of pins annotated
               SRAMs 15.375 mW (internal 12.691, outputs 0.106, leakage 2.578), largest 0.854 mW at u_engine.banks[4].u_bank.u_sram.u_ram
      idle     from      203.1 ns:    3.429 mW (internal 2.139, switching 1.108, leakage 0.182), 100.0% of pins annotated
               SRAMs 2.578 mW (internal 0.000, outputs 0.000, leakage 2.578), largest 0.129 mW at u_engine.banks[0].u_bank.u_sram.u_ram
    PASS power_check: idle 9.5%, quarter 32.7% of the workload's 36.018 mW; SRAMs 53.694 mW in the workload, largest 3.024 mW

The steps from the project's figure to the sign-off's are listed below in mW,
with each group's leakage included.

==============================  ========  ============  =============  ========
Step                            Clock     Sequential    Combinational  Macro
==============================  ========  ============  =============  ========
pwr-2 (project)                 6.585     12.622        16.810         53.694
Parasitics (pwr-3)              -0.103    -0.099        -0.298         -0.020
Activity window (pwr-8)         -0.042    -0.150        -0.242         -0.478
Simulator (pwr-4)               0.000     +0.038        +0.019         0.000
Port loads, no clock (pwr-5)    -0.015    +0.005        -0.008         0.000
Sign-off's SEQ Liberty (pwr-6)  0.000     0.000         0.000          0.000
Sign-off's SRAM model (pwr-7)   0.000     +0.101        0.000          0.000
Database against netlist        0.000     0.000         +0.008         0.000
Bus pins left out by the timer  0.000     0.000         0.000          -2.724
Grid figure added               0.000     0.000         0.000          +120.000
Sign-off                        6.425     12.517        16.290         170.472
==============================  ========  ============  =============  ========

The macro column starts from the project's own SRAM figure, which already
counts the read data nets. The timer counts them only with the sign-off's
SRAM model (+0.393 mW from pwr-6 to pwr-7), which is why that step is 0 here.
Its window step holds 0.006 mW of those nets, which was not split between
the window and the simulator. Leakage of the standard cells moves by
+0.002 mW in the simulator step (0.181 against 0.183 mW).

The parasitics are the router's extraction in the project (90.9 pF of wire
capacitance) and the sign-off's own (83.6 pF). Each gives one extraction for
every corner (the flow's slow and fast SPEF are the same file, as are the
sign-off's SS, TT and FF), so the step lies between the extractors, not the
corners.

The idle logic row of 0.000 mW is a real zero. The timer gives the
Combinational group 1.5 nW of dynamic power in idle. Of the 67,467 nets of
the macro 301 toggle in the idle window: the clock port, 264 clock tree
nets, the 20 SRAM clock nets ahead of their gates and 16 nets that change
once. The clock reaches 323 flops on ungated nets and 167 clock gates, and
no register changes its value, so no logic switches.

The simulator step is the sign-off's activity against pwr-8, over the same
window of 13,554.4 ns. A likely part of it is X time. In pwr-8 the
four-state simulation holds 310,887 of its SAIF's pin and net entries at X
for part of the run (the SRAM read data for up to 1,070 ns) and counts no
toggles there, while the sign-off's two-state run starts from random values.
That share was not measured.

The new parts of the check were seen to fail on bad inputs. With a copy of
the kit whose SRAM Liberty lacks cell_leakage_power (FLOW_HOME pointing at
it), scripts/power_check stopped before the simulations and exited 1::

    FAIL power_check: .../platforms/asap7/lib/NLDM/fakeram_256x64.lib gives fakeram_256x64 no cell_leakage_power

With the grid figure lowered to 2.0 mW for each SRAM in a wrapper that
imports the check, a whole run ended in a miss and exited 1::

    FAIL power_check: 17 SRAMs in workload draw more than the grid was sized for, the most u_engine.banks[5].u_bank.u_sram.u_ram at 3.024 mW (limit 2.0 mW)

Its functions were then fed the pwr-1 inputs with one part spoiled: a SAIF
without the block of bank 7's SRAM, the timer's Macro row with its internal
power raised by 5%, and a load list without bank 3's SRAM. Each failed::

    FAIL power_check: fail-2.saif has no activity of 1 SRAM instances, e.g. u_engine.banks[7].u_bank.u_sram.u_ram
    FAIL power_check: the SRAMs' Liberty and activity give 47.974 mW internal on scalar pins and 2.578 mW leakage, the timer's Macro group 50.372 and 2.578 mW
    FAIL power_check: the timer gave output loads of 19 SRAM instances where the netlist has 20

4 Not done
==========

The SRAM figures rest on the kit's fakeram Liberty, whose flat energy
tables are a model and not a characterized memory. The check fails on a
table that varies with slew or on state-dependent energy, which it does not
read. The reconciliation ran on the workload alone, the quarter and idle
runs were not set against a sign-off figure, which has none for them. The
0.008 mW between reading the database and the netlist was not traced.
Integration notes section 3 and the README still speak of 6 mW for each
SRAM in the IR drop, where the IR check used the timer's SRAM power plus
6 mW.
