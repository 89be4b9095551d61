==============================================================
Twiddle row hold (tw-1 to tw-12, release 1.1)
==============================================================

1 Cause
=======

The SRAMs take 53.694 of the 89.713 mW of the workload at TT (run pwr-10 on
the release 1.0 layout, runs/power_reconcile.rst, section 3), and their
clock pins take 47.9 mW of it. Each twiddle RAM was clocked for every twiddle
other than W^0 and W^512, although consecutive reads of one lane often fetch
the same row. Passes with span bit s = 3 read row 128 at every read, and in
the split pass consecutive k share a row, because row r holds entries 2r and
2r+1. Of the 8,194 twiddle reads of an N = 4,096 record, 1,247 fetch the row
that the same RAM delivered at its previous read.

2 Change
========

Each twiddle unit keeps the row of its latest table read in a held row
register (8 flops) with a held-valid bit. A read of the held row is not
issued, so ram_ce stays low, the RAM gets no clock pulse and the entry
register is not loaded. Its meta bits still go down the pipe, and the octant
expansion works on the entry that is already there. A table write and a
reset clear the held-valid bit, and W^0 and W^512 leave the held row as it
is. The nine flops are fewer than the 16 that the gating rule (the
specification, section 10.4) puts behind a clock gate. The rule is stated in
the specification, section 6.

A transaction presented in cycle t loads ram_ce, ram_row, address_meta and
the held row at edge t+1. The SRAM reads at edge t+2, the entry register
loads at edge t+3 when read_pending is set, and the w registers load from
entry and entry_meta at edge t+4. For a skipped read presented in cycle t,
the entry register holds in cycle t+3 the data of the latest issued read
presented before t. An issued read presented after t loads entry at t+4 or
later, after the w registers have sampled it. The cases are as follows.

- Back-to-back reads of one row. The held row is loaded one edge after each
  read, so the second read already compares against it and is skipped. Every
  skipped read leaves the held row as it was, so a run of skips ends on the
  issued read that set the row, and entry holds that read's data.
- A read of another row in between. It is issued and moves the held row, so
  a later read of the first row is issued again.
- A table write in between, presented in cycle w. tw_we clears the
  held-valid bit at edge w+1, so the next read is issued. The SRAM writes at
  edge w+2, and a read presented at w+1 or later reaches the SRAM at w+3 or
  later, after the write.
- A reset. The entry register takes whatever the SRAM outputs during reset
  (its gate is enabled by reset), and the first read after reset is always
  issued.

A write and a read presented in the same cycle drop the read, exactly as in
release 1.0.1 (ram_row takes the write row and read_pending stays low). This
cannot occur at the top. The configuration controller raises tw_we only in
its TWIDDLE state, which it enters from IDLE. After the last beat of a
record it waits in REPLY until the result packet has gone out, and the
egress sends that packet only once metrics_ready is set, after the split
pass and the powers. Twiddle reads happen only while the sequencer runs a
record, so a table write never interleaves with them. This was read from
the RTL (smp_config.v, smp_sequencer.v and smp_egress.v) and is not
proved. The held row carries over from one record to the next while the
table is unchanged.

3 Runs
======

Every run below used the working tree on top of e8a5598, with the changed
smp_twiddle.v, unless the table says otherwise. No synthesis or layout of the
release was run. The runs are listed below.

=======  ================================================================
Run      Content
=======  ================================================================
tw-1     Read counts from the model's pass schedule (model/smp_model.py),
         N = 1,024, 2,048 and 4,096
tw-2     make lint, then make test THREADS=4 with its own bench folders
tw-3     Twiddle RAM clock pulses in the bench, counted by a bound
         counter outside the project, RTL of e8a5598 and working tree
tw-4     signoff run --only coverage -j 4
tw-5     Twiddle unit proofs of mutants 29, 110 and the control, and of
         mutant 5 with the twiddle method in place of its lane method;
         29, 110 and the control also on e8a5598 (tw-5-base)
tw-6     make mutants-control, proof at the top and at the unit
tw-7     tests/proofs/twiddle_hold.sh, the unit against release 1.0.1
tw-8     tw-7 on three broken copies of the unit
tw-9     The bench on a copy of the unit without the write clear
tw-10    State pairing of the lane miter of mutant 5, without the proof
tw-11    make test THREADS=4 again, with the quiet-start check of the
         metrics unit added to make bench-gating in the working tree
tw-12    signoff run --only lock -j 1
=======  ================================================================

4 Results
=========

4.1 Twiddle RAM reads
---------------------

The table lists the twiddle RAM clock pulses of one N = 4,096 record in the
workload (tw-3), with the count from the model's schedule (tw-1). Every
pulse is a read, since the table is written before the first record. All
four records of the workload gave the same counts.

=========  ==========  ==========  ==========  ==========
Lane       Before      After       Model       Saved
=========  ==========  ==========  ==========  ==========
0          2,815       2,121       2,121       24.7%
1          1,793       1,607       1,607       10.4%
2          1,793       1,610       1,610       10.2%
3          1,793       1,609       1,609       10.3%
Total      8,194       6,947       6,947       15.2%
=========  ==========  ==========  ==========  ==========

In the sizes test an N = 1,024 record went from 1,538 to 1,353 reads and an
N = 2,048 record from 3,586 to 3,219. The first N = 2,048 record after the
N = 1,024 records gave 3,218, because lane 0 found its first row held from
the record before. The model's schedule gives the same counts for both
sizes. The power that this saves was not measured.

::

    before  TWCOUNT run record 1 log2n 12 reads 2815 1793 1793 1793 sum 8194
    after   TWCOUNT run record 1 log2n 12 reads 2121 1607 1610 1609 sum 6947

4.2 Tests
---------

make lint passed (exit 0). In tw-2 model-check passed, and all 11 runs of
make bench and all 11 of make bench-gating ended in BENCH PASS (exit 0).
The gating check armed on every run, for example in the workload.

::

    +test=workload               BENCH PASS      216 ms
    +test=extremes               BENCH PASS      661 ms
    +test=resets +stall +seed=3  BENCH PASS       99 ms
    GATING armed at cycle 5: 20 SRAM clock pins, 20 register groups

In tw-11 every run passed except the random-reset run of make bench-gating,
which stopped on the quiet-start check before the first reset
(pw_valid at 0.999 ns with no start since the last reset). A bench built
with the twiddle unit of e8a5598 and the same checks stops in the same way,
so the failure does not come from this change.

The lock check passed in tw-12 (3 of 3 items). The coverage check passed in
tw-4, and none of the uncovered points lies in smp_twiddle.v.

::

    PASS  coverage     3 of 3 items passed, 36 s
    lines     99.843 % (at least 90), 1270 of 1272 covered
    branches  99.718 % (at least 90), 707 of 709 covered

4.3 Mutants
-----------

Patches 5, 29 and 110 copy smp_twiddle.v, so they were made again on the new
unit with the same single change each. All seven patches in tb/mutants pass
git apply --check. The control patch was not made again. It applies with
an offset of 19 lines and gives the same verdicts. The unit proofs give the
verdicts of release 1.0.1 (tw-5 against tw-5-base). The miter pairs the
nine new flops by name, 432 bits in place of 423.

==========================  ===============  ===============  ======
Proof                       tw-5-base        tw-5             Time
==========================  ===============  ===============  ======
29, twiddle unit            equivalent       equivalent       16 s
110, twiddle unit           equivalent       equivalent       13 s
5, twiddle unit             not run          not equal        2 s
5, digit values             not run          equivalent       14 s
control, twiddle unit       not equal        not equal        1 s
control, top (tw-6)         not run          not equal        64 s
==========================  ===============  ===============  ======

Mutant 5 fails at the w bits and passes on digit values, as in run unit-1
and unit-2 of runs/mutant_survivors.rst. Its lane proof was not run (it ran
25 minutes and stayed undecided in release 1.0.1). Only the state pairing of
its lane miter was run (tw-10), which fits in the 2,048 bits. The lines
follow.

::

    29 | equivalent | twiddle unit | exit 0 | 16 s | DONE (PASS, rc=0)
    110 | equivalent | twiddle unit | exit 0 | 13 s | DONE (PASS, rc=0)
    control | not equal | twiddle unit | exit 2 | 1 s | DONE (FAIL, rc=2)
    control | not equal | top | exit 1 | 64 s | Verdict: NOT-EQUIVALENT (exit 1)
    pair_state: 1227 register bits paired, 633 apart, unpaired: none

4.4 Proof against release 1.0.1
-------------------------------

tests/proofs/twiddle_hold_miter.v compares the new unit with the unit of
release 1.0.1 (283188b), each with its own SRAM cut. Every SRAM write gives
the table a new free token, and every read returns its row and the token in
each entry, so stale data and the data of another row both reach the
digits. The digits are compared once a transaction has reached them after
the last reset, and the SRAM write pins in every cycle after reset. The
proof passed in 5 s (tw-7).

The first attempt failed at the digits in step 8, on a write and a read
presented in the same cycle. Both units then leave entry as it was, and
their entries differed from power-up. The miter now assumes that no write
and read share a cycle, which holds at the top (section 2). tw-8 ran the
proof on three broken copies of the unit, and each failed at the digits.

==============================================  ==========================
Broken copy                                     Result
==============================================  ==========================
No clear of the held-valid bit on a write       FAIL at step 10
Held row loaded by W^0 and W^512 as well        FAIL at step 11
No held-valid bit                               FAIL at step 6
==============================================  ==========================

::

    tw-7  twiddle_hold: exit 0, DONE (PASS, rc=0)
    tw-8  twiddle_hold: exit 2, DONE (FAIL, rc=2)   (each broken copy)

5 Not checked
=============

- The bench does not see a missing write clear. All 11 bench runs of tw-9
  (without the gating check) passed on the copy without it, because every
  table that the bench writes is the same one. Only the proof of tw-7 checks
  the clear.
- The timing of the new compare in front of ram_ce was not measured. A
  synthesis of the control mutant's RTL, which holds the new unit, was made
  for tw-6 and gave 55,016 cells with 9,990 registers (9,954 in release
  1.0.1, 36 more for the four lanes) and its own estimate of 3 ps to spare,
  with no twiddle path among its worst.
- The power of the change was not measured, and no layout was made.
- The proof of mutant 5 at lane scope was not run.

6 Table rewrite case
====================

6.1 Case
--------

A held row goes stale only when the first table read of a lane after a table
write hits the row that the lane read last before it. The model's pass
schedule (model/smp_model.py) gives the reads of each lane. Lanes 1 to 3 end
every record on row 128 (entry 256), which none of them reads first in a
record of any size. Lane 0 ends each record in the split pass. The table
lists the first and last table reads of lane 0.

=======  =========================  ==========================
N        First read of lane 0       Last read of lane 0
=======  =========================  ==========================
1,024    entry 32, row 16           entry 4, row 2
2,048    entry 4, row 2             entry 2, row 1
4,096    entry 4, row 2             entry 1, row 0
=======  =========================  ==========================

The last read of an N = 1,024 record is the split read k = 255, with
e1 = 1,020 mirrored to entry 4. A stale row can therefore be seen only in
lane 0, when a table write falls between an N = 1,024 record and a record of
N = 2,048 or 4,096. The second read of lane 0 in those records is another
row (entry 32 and entry 18), so exactly one read is stale.

The case twiddle_rewrite (tests/cases/twiddle_rewrite.txt) does this in both
directions. Table A is the standard table and table B is the standard table
with re and im scaled by 7/8 and rounded, so entry 4 is (28,671, -176) in
place of (32,767, -201). The block computes with whatever table was written,
so the records on table B give a low SNR. The steps are as follows.

- TWIDDLE_WRITE of table A, SITE_SET of sites 0 to 2, then a record of
  N = 1,024 (site 0).
- TWIDDLE_WRITE of table B and a record of N = 4,096 (site 1).
- A record of N = 1,024 (site 0) on table B.
- TWIDDLE_WRITE of table A and a record of N = 2,048 (site 2).

Each table write is followed by IDENTITY and each record by a READBACK of
bins 0 to N/2. model/gen_case_rewrite.py writes the case and runs every
record through a model of the four twiddle units with the row hold, once
with the clear on a table write and once without it. The powers with the
clear must equal the model's, and without it every record after a rewrite
must have a stale read and another result packet, while the other records
must have none. Any miss stops the generator with an error. The generator
gives the following figures for the two records after a rewrite.

======  =======  =====  ======================  ======================  ==============
Site    N        Table  SNR, SFDR (dB)          Without the clear       Powers changed
======  =======  =====  ======================  ======================  ==============
1       4,096    B      12.496, 13.977          12.484, 13.969          1,024 of 2,049
2       2,048    A      84.523, 72.035          46.816, 71.680          512 of 1,025
======  =======  =====  ======================  ======================  ==============

6.2 Runs
--------

Every run used the working tree on top of 0fa1b3f, whose rtl/, tb/ and
existing tests/cases files are those of the commit. The runs are listed
below.

=======  ================================================================
Run      Content
=======  ================================================================
tr-1     model/gen_case_rewrite.py, then make test THREADS=3 with its own
         bench folders
tr-2     make bench with a copy of smp_twiddle.v whose held-valid bit
         is not cleared by tw_we
tr-3     make bench with smp_twiddle.v of release 1.0.1 (283188b)
tr-4     signoff run --only lock,design,bench -j 3
tr-5     signoff run --only coverage -j 3
tr-6     The generator on three bad inputs
=======  ================================================================

6.3 Results
-----------

In tr-1, model-check passed, all 12 runs of make bench and all 12 of make
bench-gating ended in BENCH PASS, and bench-quiet-control passed (exit 0).
The lock, design and bench checks passed in tr-4, with the new run among
the 12 bench runs and the recorded bench figures unchanged. The coverage
check passed in tr-5 with the figures of tw-4, 1,270 of 1,272 lines and 707
of 709 branches.

::

    gen_case_rewrite: /work/main/tests/cases matches the generator
    +test=twiddle_rewrite        BENCH PASS      128 ms
    BENCH SUMMARY test=twiddle_rewrite cycles=15383 beats_in=2829 beats_out=4124 records=4 resets=0 cut_off=0
    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        15 of 15 items passed, 40 s

The copy without the write clear (tr-2) failed the new run and passed the
other 11. Its 1,539 differing result beats are the count that the
generator's model of the unit without the clear gives (1,025 for site 1 and
514 for site 2), and the first of them is the result of site 1 with the SNR
of 12.484 dB from the table in section 6.1. The unit of release 1.0.1, which
has no row hold, passed all 12 runs (tr-3).

::

    tr-2  +test=twiddle_rewrite        BENCH FAIL      100 ms
    tr-2  BENCH MISMATCH result beat 526 (line 527 of twiddle_rewrite.out.hex) at cycle 7357
            want tdata=0dfa0c7fb6290c7f tid=1 tlast=1 tuser=00
            got  tdata=0df80c7cbb9a0c7c tid=1 tlast=1 tuser=00
    tr-2  BENCH 1539 of 4124 result beats differ
    tr-3  +test=twiddle_rewrite        BENCH PASS      110 ms

In tr-6 each bad input stopped the generator or its check with exit 1. Table
B equal to table A gave no stale read. A model with the clear left out of the
reference side differed from the model. A case folder with one changed line
of twiddle_rewrite.out.hex failed --check.

::

    ModelError: site 1 after the rewrite: 0 stale reads, result fields changed: none
    ModelError: the held rows with the clear differ from the model on site 1
    gen_case_rewrite: out of date in .../stale: twiddle_rewrite.out.hex

The first item of section 5 no longer holds, because the bench now fails
without the write clear. The sign-off's mutant check and the gate-level
bench were not run with the new case, and the proof of tw-7 was not run
again.
