==========================================
agalega-smp engineering change orders
==========================================

1 ECO 1, overrange flag
=======================

ECO 1 sets bit 44 of a record result's first beat (OVERRANGE) when any sample
of the record is 0x7FFF or 0x8000, and raises the identity word's version to
0x02 (the interface, sections 3.1 and 3.2). It is made as a metal-only change
on the routed database of release 1.2, so rtl/, model/ and tests/cases/ keep
release 1.2 and the change is held here as patches that make applies to a
copy.

The patched RTL adds the three registers below, none with reset or clock
gate. The layout change builds them from spare flops, and equivalence
compares them one for one.

=====================================  ===========================================================
Register                               Function
=====================================  ===========================================================
``u_engine.u_loader.first_held``       load_first one cycle later, when the word registers hold
                                       a record's first beat
``u_engine.u_loader.overrange``        set by a full-scale sample in the word registers, which
                                       hold the last loaded beat, and cleared where first_held
                                       is high
``u_egress.overrange_held``            copy of the flag beside the egress, ANDed with a status of
                                       OK into bit 44
=====================================  ===========================================================

The flag reads the loader's word registers and not the 64-bit sample
register of the configuration unit, because the samples' bits of that
register lie in two groups 110 um apart and the compare could not be built
from spares within the clock (runs/eco1.rst, section 3). The word registers
keep the last beat until the next record loads, so the flag sees every beat
of a record once and then holds.

The loader sits inside the engine, so smp_engine.v passes the flag up to the
top level as an added output.

2 Files
=======

The folder eco/eco1 holds the files below.

=======================  =================================================================
File                     Content
=======================  =================================================================
rtl.patch                smp_config.v, smp_loader.v, smp_engine.v, smp_egress.v and smp.v
model.patch              model version 0x02 and bit 44, the model's own tests of both, and
                         the case folder of the copy
flag_low.patch           bit 44 tied low, on top of rtl.patch, for the control
gen_cases_eco1.py        the ECO cases, written with the patched model of the copy
eco_design.py            design.json of the copy
compare_cases.py         check that only the version and bit 44 changed in the cases
check_control.py         verdict on one control run
patch.tcl                the change as gates on spare kinds, read by flow/spare_eco.tcl
flow.mk                  synthesis of the patched RTL, the metal-only layout stage and the
                         views
=======================  =================================================================

3 Targets
=========

Every output is written under build/smp_eco1. The source stage is stamped by
the hashes of the patches, the generators and the release sources, and runs
again only when one of them changes. The targets are listed below.

=====================  ===========================================================================
Target                 Action
=====================  ===========================================================================
eco-source             copies rtl/, model/, tb/, tests/cases/ and design.json to src/, applies
                       rtl.patch and model.patch, and flag_low.patch to a further copy of the RTL
                       in src_flag_low/. The patched model writes every expected output of the
                       release cases again from their unchanged inputs into cases/, and the ECO
                       cases beside them. src/design.json points at the patched RTL and lists
                       the sign-off's twelve runs with ``+cases=build/smp_eco1/cases``, and
                       src/runs.txt all 24 runs of make eco-bench.
eco-model-check        the patched model's tests, both case generators and the ECO generator
                       against cases/, and compare_cases.py against tests/cases
eco-bench              the locked testbench with the patched RTL, every run of src/runs.txt
eco-bench-gating       the same with the clock-gating and quiet-start checks bound in
eco-bench-control      each ECO case on the RTL of flag_low.patch
eco-test               all four
=====================  ===========================================================================

A control run passes only when its log holds a BENCH MISMATCH, ends with
BENCH FAIL and shows no mismatch outside bit 44. Note that the simulator
exits with 0 after BENCH FAIL, so the verdict is taken from the log. A case
that passes on the control RTL, a crash or a failed build fails the target.

4 Checks seen to fail
=====================

The two checks of this folder were each run on a bad input, with the results
below.

================  ================================================================  ============
Check             Bad input                                                         Result
================  ================================================================  ============
check_control.py  the log of eco1_sizes that passed on the patched RTL              FAIL, exit 1
check_control.py  the log of eco1_sizes on the release RTL (identity word differs)  FAIL, exit 1
compare_cases.py  cases/sizes.out.hex with bit 0 of the first SNR word flipped      FAIL, exit 1
================  ================================================================  ============

5 Layout and sign-off
=====================

ECO 1 is built on the routed database of release 1.2 (build/smp) by
flow/spare_eco.tcl, which reads patch.tcl. The patch writes each new gate
as a spare kind with its inputs named by register (the register's QN net,
since the flops give QN only, or the net now on its D pin), and names the
register pins that move to a new gate. The stage takes for each gate the
nearest free spare of its kind, the gates nearest the registers that they
feed first, drives a net longer than 20 um through a free spare buffer
within 6 um of its driver, clocks each new flop from the leaf net of its
clock nearest to it, links it into a shortest scan chain and reroutes only
the nets whose pins changed. It adds, moves and removes no cell, and a
spare is free only while every input is on its tie net.

The targets of flow.mk are listed below. Each writes into build/smp_eco1.

=====================  ===========================================================================
Target                 Action
=====================  ===========================================================================
eco1-synth             synthesis of the patched RTL, the reference of the equivalence checks
eco1-layout            the metal-only change, with spares_used.txt, spare_registers.txt and
                       nets_rerouted.txt beside the layout
eco1-views             GDS and the hand-off views of section 9 of the integration notes
eco1-equiv             equivalence of the routed netlist with the patched RTL, on a copy whose
                       spare flops carry their registers' names
eco1-checks            the project's own checks of the release, on ECO 1's layout, netlist,
                       views and bench cases
eco1-signoff           eco1-flow, the sign-off command with signoff/smp_eco1.toml and
                       eco1-checks
eco1-picture           the layout picture with the used spares and new wires marked
=====================  ===========================================================================

signoff/smp_eco1.toml includes the locked limits and holds a [frozen]
table: it starts from release 1.2's routed DEF and keeps its ports, base
layers, pins, pin order, outline and the grid's layers V7, M8, V8 and M9.
ECO 1 may change M1 to M7 and V1 to V6; the V1 vias that land on the spares'
pins add their enclosures on M1. Its goals are no cell added, moved or
removed. runs/eco1.rst records the runs.
