==========================================
Release 2.0 function: OVERRANGE in the RTL
==========================================

1 Design
========

Release 2.0 takes ECO 1's function into the design's own RTL, model and
cases. Bit 44 of a record result's first beat (OVERRANGE) is set when any
sample of the record is 0x7FFF or 0x8000, and the identity word reads
version 0x02 (specification, section 8.4). The flag is built in
rtl/smp_overrange.v, instantiated in the loader as u_overrange, and reaches
the egress through the engine and the top level as one registered bit.

The registers of the flag are listed below.

===============  ==================  =============================================
Register         Clock               Function
===============  ==================  =============================================
word_first       word_clk (loader)   the beat in the word registers is a first beat
word_loaded      clk                 load_valid one cycle later, reset to 0
overrange        flag_clk            full_scale | (overrange & ~word_first), reset
                                     to 0
===============  ==================  =============================================

The eight compares read the loader's word registers, so nothing of the flag
lies between the s_axis pins and their first registers. flag_clk comes from
its own clock gate, enabled by word_loaded | rst, and ticks in the cycle
after each loaded beat, when the word registers hold that beat. A flag
register on word_clk alone would see a beat only when the next beat loads,
so the last beat of a record would wait for the next record. The second
gate is therefore kept. The egress forms (STATUS == OK) & overrange
directly, without ECO 1's copy register. The flag holds still from the
cycle after a record's last beat until its result leaves thousands of
cycles later, and synthesis shows no path through it among its worst
(run fn-synth). The path crosses the die from the loader to the egress and
is timed as one cycle, so the layout has to confirm it.

2 Cases
=======

model/gen_cases.py appends a group of overrange records to six sign-off
cases, each group after its own IDENTITY, and model/gen_case_rewrite.py
does the same for twiddle_rewrite. workload, quarter and idle keep their
stimulus. model/gen_cases_overrange.py writes ECO 1's nine cases as
overrange_* at four lanes into tests/cases and at two lanes, each opened by
an IDENTITY, into tests/cases/lanes2. Every generator checks the (status,
OVERRANGE) of each appended result against the model and has a --check
mode, which make model-check runs.

The groups cover the items below.

===============  =============================================================
Case             Overrange records
===============  =============================================================
sizes            0x7FFF in lane 3 of the last beat, lane 0 of the first beat,
                 lanes 1 and 2 of middle beats, then a clean record
extremes         0x8000 in lane 0 of the last beat, lane 1 of the first beat,
                 lanes 2 and 3 of middle beats, then a clean record
commands         SITE_UNSET, LENGTH (short and long) and FRAMING records with
                 full-scale samples while the flag is set, clean records after
resets           a reset in mid-record and one while a flagged record is
                 computed, each followed by a clean record
backpressure     first-beat and last-beat samples with idle cycles inside the
                 packets and random m_axis_tready
twiddle_rewrite  N = 4,096 with the sample in the last beat, then N = 2,048 in
                 the first beat, then a clean N = 1,024 record
===============  =============================================================

make check-cases compares tests/cases and tests/cases/lanes2 with release
1.5's cases, which it takes from 13272fe with git archive into
build/cases_13272fe (scripts/compare_cases.py). Each release 1.5 input must
begin the new input, each release 1.5 output must begin the new output with
only the version and bit 44 changed, the appended part must begin with a
reset or an IDENTITY and hold a full-scale sample, bit 44 may be set only on
a result with status OK, and the description may only gain lines besides its
totals line. It needs release 1.5's commit in the checkout, so it runs in
make signoff and not in make test, which ran it in fn-test. It passed there
with the counts below (four lanes; at
two lanes every case has one more identity word, the opening query).

===============  ==========  ============  ========  =======  ======================
Case             Identity    Results that  Appended  Results  Cycles, 4 lanes
                 words       gain bit 44   records   with 44  (2 lanes)
===============  ==========  ============  ========  =======  ======================
workload         1           0 of 4        0         0        unchanged
quarter          0           0 of 2        0         0        unchanged
idle             0           0 of 0        0         0        unchanged
sizes            0           0 of 5        5         4        12,473 to 18,540
                                                              (16,770 to 25,717)
commands         10          0 of 10       8         2        5,064 to 10,631
                                                              (6,216 to 14,087)
backpressure     2           0 of 2        5         3        5,021 to 11,701
                                                              (6,886 to 16,446)
resets           6           0 of 5        5         2 [#]_   6,463 to 11,355
                                                              (8,200 to 14,820)
extremes         0           7 of 47       5         4        69,921 to 75,988
                                                              (104,426 to 113,373)
twiddle_rewrite  3           0 of 4        3         2        14,834 to 23,516
                                                              (20,091 to 33,445)
===============  ==========  ============  ========  =======  ======================

.. [#] Four results, since the record cut in mid-load has none. The result
   of the record cut while it is computed is in the file with bit 44 set,
   and the bench drops it.

The seven results of extremes that gain bit 44 are those of its records of
all -32,768, its full-scale tones and its full-scale period-4 patterns. The
cycle counts are the generator's estimates. The twelve sign-off runs took
2,976 ms together in make bench (fn-test) against 1,704 ms for release
1.5's bench (fn-r15-bench, built from 13272fe), both beside a sign-off run
on the same machine, and the
sign-off's bench check took 31 s with its build (so_fn4), within the 40 s
of design.json.

make check-cases-control changes one digit of the first line of
sizes.out.hex in a copy and requires the comparison to fail on that line
alone. It passed in fn-test::

    PASS check-cases-control: compare_cases.py exited 1 on   line 1: 00700000000000000002 became 00700000000000000000

3 ECO 1 outputs
===============

Before any source changed, run fn-eco-src was make eco-source in the clone,
whose rtl/, model/, tb/ and tests/cases equal those of 13272fe. Its
build/smp_eco1/cases (the ECO cases and the release cases written again by
ECO 1's patched model) were kept beside the project. Run fn-eco-eq,
``scripts/compare_cases.py --before build/cases_13272fe --after tests/cases
--eco1 <kept cases>``, found every overrange_* input and output equal to
ECO 1's eco1_* files byte for byte, and the output of every release input in
the new cases equal to the output that ECO 1's model wrote for it::

    compare_cases: overrange_all        new case, 37 results with bit 44, input and output equal to eco1_all byte for byte
    compare_cases: overrange_clear      new case, 3 results with bit 44, input and output equal to eco1_clear byte for byte
    compare_cases: PASS tests/cases

With bit 44 of the first flagged result of overrange_clear.out.hex flipped
in a copy, the same command exited 1 (fn-eco-eq-bad)::

    compare_cases: overrange_clear      new case, 2 results with bit 44
      overrange_clear.out.hex differs from .../eco1_reference/cases/eco1_clear.out.hex

4 Tests
=======

Run fn-test, make test THREADS=4 from an empty build/tb, passed in 134 s:
the model checks and every generator's --check, check-cases and its
control, check-lanes, the 24 runs of make bench (the twelve sign-off runs,
the nine overrange cases, and overrange_sizes stalled, overrange_reset from
a random start and overrange_all stalled, the runs of release 1.5's make
eco-bench), the quiet-start control, the same 24 runs with the gating
checks bound in, and the flag-low control.

The flag-low control (make bench-flag-low) builds the RTL with bit 44 tied
low (tests/controls/flag_low.patch) and requires every overrange case and
every case with appended records to fail with mismatches in bit 44 alone
(tests/controls/check_control.py)::

    control build/tb/flag_low/overrange_code_7fff.log    BENCH FAIL, 12 of 32 result beats differ, bit 44 only
    control build/tb/flag_low/overrange_all.log          BENCH FAIL, 36 of 179 result beats differ, bit 44 only
    control build/tb/flag_low/sizes.log                  BENCH FAIL, 4 of 3628 result beats differ, bit 44 only
    control build/tb/flag_low/commands.log               BENCH FAIL, 2 of 120 result beats differ, bit 44 only
    control build/tb/flag_low/resets.log                 BENCH FAIL, 1 of 107 result beats differ, bit 44 only

Fed the passing log of overrange_sizes, the checker exited 1 (fn-ctl-bad)::

    control FAIL build/tb/verilator/_test_overrange_sizes.log: last line is 'BENCH PASS'; no BENCH MISMATCH line

Run fn-lanes2, make bench-lanes2 bench-gating-lanes2 bench-gating-miscount
THREADS=4, passed: 24 runs at two lanes on tests/cases/lanes2, the same 24
with the gating checks, and both miscount builds stopped on both count
errors.

In the four-state simulator, make sim passed its eleven runs, and the same
rule passed twiddle_rewrite and the nine overrange cases (fn-sim). The RTL
reset check, scripts/reset_x --design design.json, passed (fn-reset-x)::

    PASS reset_x: control outputs known after reset (RTL, 19 files)

make lint gave no warning (fn-lint). At two lanes verilator -Wall gives the
seven UNUSEDSIGNAL warnings of smp_engine.v that 13272fe gives, and none in
the flag.

5 Sign-off
==========

Runs so_fn4 and so_fn2 were ``signoff run signoff/smp.toml`` and
``signoff/smp_lanes2.toml`` with ``--only lock,design,bench,coverage,mutants
-j 4``. Both passed every group. The figures are listed below.

==========================  ==========================  ==========================
Figure                      smp (so_fn4)                smp_lanes2 (so_fn2)
==========================  ==========================  ==========================
Lines                       99.845%, 1,291 of 1,293     99.847%, 1,302 of 1,304
Branches                    99.723%, 719 of 721         99.725%, 726 of 728
Mutants over all modules    27 of 30 caught, 2          27 of 30 caught, 2
                            equivalent                  equivalent
Mutants in control logic    17 of 20 caught, 3          17 of 20 caught, 2
                            equivalent, 1 set aside     equivalent, 2 set aside
Survivors                   4, 12, 31, 95, 103, 110     1, 12, 28, 95, 103, 105
Time of the mutant check    318 s                       253 s
==========================  ==========================  ==========================

The lines left uncovered are those of release 1.5 (smp_config.v:348 and 349,
smp_sequencer.v:219). The draw holds one flag mutant, 13 (word_first
inverted in the flag's update), caught by commands at four lanes and by
commands stalled at two. The survivors are release 1.5's six, of which the
new module's mutants moved two numbers at each level: four-lane 5 and 29
are now 4 and 31, and the derivative's 27 is now 28. The patches in
tb/mutants keep their old numbers and still apply to the new RTL, with
offsets (fn-patch, patch --dry-run of all eight).

Run fn-flagmut put 17 single changes into the flag by hand and ran the
twelve sign-off runs on each. Fifteen were caught by one to nine runs, each
compare constant by sizes or extremes and the mask of a rejected result by
commands. Two survived, and no case can catch them, because neither changes
a port: the flag gate held open (the flag then takes the same words again
in each cycle), and the flag without reset (the next accepted record clears
it at its first beat, and a rejected result masks it).

6 Synthesis
===========

Run fn-synth was make build/smp/1_synth.v THREADS=8, and fn-synth2 make
lanes2-synth THREADS=8. The counts against release 1.5's working builds are
listed below.

===========  ==========================  ==========================
Level        Release 1.5                 Release 2.0
===========  ==========================  ==========================
smp          55,682 cells, 9,990 flops,  55,621 cells, 9,993 flops,
             22,017.5 um2, +2 ps         22,026.6 um2, +2 ps
smp_lanes2   41,093 cells, 7,983 flops,  41,599 cells, 7,986 flops,
             18,503.4 um2, +3 ps         18,541.1 um2, 0 ps
===========  ==========================  ==========================

The three new flops and one clock gate are in the netlist
(u_engine.u_loader.u_overrange). The derivative's latest path runs in the
sequencer, from n[0] to bank_row[30]. make synth-checksum wrote
flow/smp_synth.sha256 (08e9dc04...) from fn-synth. A second synthesis into
another build folder (fn-synth-repeat) gave the same sum, and make
check-synth-netlist passed, and failed on a sum with its first digit
changed.

7 Open
======

- No layout was run. The flag's one-cycle path from the loader to the egress
  and the new clock gate are unchecked at placement and routing, and so is
  the power of the flag.
- The derivative's synthesis grew by 506 cells and its estimated slack fell
  to 0 ps, with its latest path outside the flag. The cause was not looked
  into.
- The flag-low control runs at four lanes only.
- The sign-off numbers of the surviving mutants moved (section 5), while
  tb/mutants, tools/mutants.mk and the pending list keep release 1.5's.
