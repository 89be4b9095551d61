==============================================
ECO 1, the overrange flag (eco-a to eco-c, eco1)
==============================================

1 Change
========

ECO 1 sets bit 44 of a record result's first beat (OVERRANGE) when a sample
of the record is 0x7FFF or 0x8000, zero in a rejected record's result, and
raises the identity word's version to 0x02 (the interface, sections 3.1 and
3.2). It is made as a metal-only change on the routed database of release
1.2: the RTL, model and case changes are patches in eco/eco1, and the
layout change is flow/spare_eco.tcl reading eco/eco1/patch.tcl, which
writes the change as gates on spare kinds. The stage gives each gate the
nearest free spare of its kind, drives long nets through spare buffers,
clocks the three new flops from the nearest leaf of their clock, links them
into the shortest chains and reroutes only the nets that it touched. The
base's cells, fill and grid stay where they are. Every run used eight
threads.

2 Attempts
==========

Three implementations were tried before one met timing. The first two ran
on the layout b1 (runs/spare_cells.rst), the third on b1 and then, as
eco1, on release 1.2's b3.

=====  ====================================================  ==========  ===============
Run    Implementation                                        ECO setup   Cause
=====  ====================================================  ==========  ===============
eco-a  compare of the configuration unit's 64-bit sample     -279.8 ps   samples' bits
       register, flag on the loader's gated word clock                    110 um apart
eco-b  compare of the loader's word registers, flag on the   -599.0 ps   buffers taken
       free clock; a buffer on every long net                             from far off
eco-c  the same, each gate placed after the gates that it    +88.9 ps    met
       feeds, buffers only within 6 um of the driver
=====  ====================================================  ==========  ===============

In eco-a the register's bits stood in two groups, at x = 25 to 27 um beside
the west twiddle RAMs and at x = 133 to 142 um, because the same register
feeds the twiddle RAMs on both edges. Every four-input gate of a sample had
inputs from both groups, and the weak gates drove the 65 um between them.

::

    u_config.engine_data[50]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)      109.7  409.2 v
    spare_c22_nor4xp25_1/Y (NOR4xp25_ASAP7_75t_L)          16.1 fF  345.8  755.0 ^
    spare_c19_nand4xp25_0/Y (NAND4xp25_ASAP7_75t_L)                 278.2 1033.2 v
    slack (VIOLATED)                                                     -279.8

The flag now reads the loader's word registers, which hold the last loaded
beat in a block of about 30 by 38 um, one cycle later (eco/README.rst). The
RTL patch adds first_held, which marks the cycle in which the words hold a
record's first beat. In eco-b the gates were taken in the patch's order, so
the first samples' gates took the near clusters and the last ones went 60
um out, and each long net took the nearest free buffer, which was by then
30 um away.

::

    spare_c18_nor4xp25_2/Y (NOR4xp25_ASAP7_75t_L)          19.8 fF  421.6  831.3 ^
    spare_c28_bufx4_0/Y (BUFx4_ASAP7_75t_L)                         188.9 1020.2 ^
    slack (VIOLATED)                                                     -599.0

In eco-c the gates take their spares from the output back, each weighed
toward the gates already placed that it feeds, so that a sample's
compare tree stays in one or two clusters, and a net longer than 20 um takes
a buffer only within 6 um of its driver. Every ECO path met setup, and the
layout's setup and hold stayed those of the base.

3 Result
========

Eco1 is eco-c on release 1.2's layout. The stage's report follows.

::

    eco: 9990 registers, 990 free spares, 0 used before
    eco: 70 gates and flops, 6 pins rewired
    eco: first_reg joins chain 9 between u_engine.banks\[15\].u_bank.rdata\[12\]$_DFF_P_ and u_metrics.s1_power0\[4\]$_DFF_P_, 0.0 um longer
    eco: overrange_reg joins chain 6 between u_engine.u_xbar_write.held\[20\]$_DFF_P_ and u_engine.u_xbar_write.held\[4\]$_DFF_P_, 0.0 um longer
    eco: held_reg joins chain 8 between u_engine.lanes\[3\].u_lane.v_q\[47\]$_DFF_P_ and u_engine.u_sequencer.span\[3\]$_DFFE_PP_, 32.4 um longer
    eco: chain lengths 624 624 625 624 624 625 625 625 625 625 625 624 624 625 624 625
    eco: 92 spares used, 197 nets rerouted

The 92 spares used are listed below by kind. They come from thirteen
clusters, 30 of them from the two beside the loader (c20, c21).

==========  =====  ==========  =====
Kind        Used   Kind        Used
==========  =====  ==========  =====
NAND4xp25   23     OR2x2       2
NOR4xp25    21     NOR3xp33    2
BUFx2       14     NAND2x1     2
INVx1       9      AO21x1      2
BUFx4       9      AND2x2      2
SDFHx1      3      NOR2x1      1
NAND3xp33   1      AOI21x1     1
==========  =====  ==========  =====

The 197 rerouted nets are the 92 new ones, 13 tie nets, two clock leaf
nets and 90 others: the outputs of the word registers and of the
configuration and egress registers that gained a load, the six D nets of the
changed beat registers, and the three scan links and their scan-enable nets
(build/smp_eco1/nets_rerouted.txt).

Its whole sign-off run with the locked limits (so-eco4, run with --record,
which wrote ECO 1's rows of runs/signoff.csv) gave SIGNOFF PASS with 29
checks, the frozen table and ECO 1's goals among them.

::

    PASS  frozen       9 of 9 items passed, 214 s
    PASS  equiv        6 of 6 items passed, 255 s
    PASS  bench        15 of 15 items passed, 447 s
    PASS  slack        36 of 36 items passed, 182 s
    PASS  mutants      2 of 2 items passed, 940 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS smp_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change to the ports, the base layers, the pins,
their order, the outline or the grid's V7, M8, V8 and M9. Its figures are 0
cells added, removed, resized or moved, and 241 nets rerouted, 44 more
than the stage touched, because the router moved neighbours aside.

The figures of release 1.2 (so-b3 and make checks) and of ECO 1 (so-eco4
and make eco1-checks) are listed below. Power is at TT on the routed
netlist, with the patched bench's cases for ECO 1.

==============================================  ===========  ===========
Item                                            Release 1.2  ECO 1
==============================================  ===========  ===========
Setup at SS, sign-off (ps)                      +26.4        +26.4
Hold at FF, sign-off (ps)                       +7.9         +6.6
Scan shift setup at SS (ps)                     +421.3       +421.3
Worst ECO path, the stage's count (ps)          none         +45.5
Standard cells, workload (mW, at most 34.2)     34.101       34.141
Quarter rate / workload (at most 40%)           31.4%        31.4%
Idle / workload (at most 15%)                   7.7%         7.8%
Whole macro, workload (mW)                      86.776       86.817
Flops behind clock gates (at least 92%)         96.4% of     96.4% of
                                                9,990        9,993
Worst clock-tree pin at SS (ps, at most 60)     58.5         58.5
SRAM clock lead at SS (ps, at least 50)         50.6         50.6
Static IR drop                                  1.79%        1.79%
Sign-off power (mW)                             202.7        202.8
Registers                                       9,990        9,993
Wire length (um)                                536,179      539,315
Scan chains (flops)                             624 to 625   624 to 625
==============================================  ===========  ===========

The three new flops run on the free clock and are the only ungated flops
added. make eco1-equiv proves the routed netlist equal to the patched RTL
with the checker's pairing of registers by name, on a copy in which the
three spare flops carry their registers' names (exit 0, 13 s), and the scan
shift simulation of the ECO netlist passes on all 16 chains.

The picture runs/smp_eco1.png shows the change: the used spares as red
squares, the routed wires of the new nets in blue, the spare clusters in
grey and the SRAMs outlined.

4 Checks of the stage
=====================

Each check that the stage makes was seen to fail once on a bad input.

- A patch that leaves the D input of any_min_n open (run ecoctl-1, and
  ecoctl-3 on the stage of commit d936437, whose one check of tied inputs
  runs after the scan links):
  ``eco: spare_c20_nor4xp25_0/D of any_min_n is still tied``, exit 1.
- The stage run again on ECO 1's routed database (run ecoctl-2) counts
  ``898 free spares, 92 used before`` and takes none of ECO 1's cells.

The scripts beside the stage were each run once on a bad input too.

- scripts/spare_register_names.py with a spare that the netlist lacks:
  ``0 instances named spare_c99_sdfhx1_0``, and with a register that
  synthesis did not write: ``0 registers named u_engine.u_loader.nothing``,
  exit 1 both.
- eco/eco1/eco_design.py asked to leave out a run that the release lacks:
  ``runs to leave out are not in design.json: +test=nonexistent``, exit 1.
- scripts/power_check with a case folder that does not exist:
  ``FAIL power_check: no case folder /nonexistent``.

5 What failed or stayed unchecked
=================================

- Three long nets have no buffer, because no free buffer stood within 6 um
  of their drivers: s2_zeros0 (39.1 um), s2_ones1 (22.4 um) and first_reg
  (37.8 um). Their paths meet setup.
- ECO 1 used every four-input spare within 25 um of the loader's word
  registers.
- The gate patch was compared with the patched RTL by the sign-off's
  equivalence check and by make eco1-equiv, and by a random simulation of
  the traced cone in the independent review (20,000 cycles, no difference).
  skid_beat[44] never holds a set flag at a time when it is used, so no
  bench run can see a fault in its new term; only the equivalence checks
  cover it.
- The route margin of the global route is not judged for ECO 1, whose route
  is incremental.
