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
                       every run with ``+cases=build/smp_eco1/cases``.
eco-model-check        the patched model's tests, both case generators and the ECO generator
                       against cases/, and compare_cases.py against tests/cases
eco-bench              the locked testbench with the patched RTL, every run of src/design.json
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
