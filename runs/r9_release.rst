Sign-off with the release bars at the head (run r9-release)
===========================================================

Run r9-release signs off the layout of the repaired RTL with the release
bars, from a commit that holds every bench phase added after run r8-record
and the record that r8-record wrote. In a fresh clone of commit bf2f8a9 with
an empty build folder, ``make layout views`` rebuilt the kit settings,
synthesis, the layout and the views. Commit bf2f8a9 differs from r8-record's
layout inputs only in the placement stage, which also writes its netlist for
CI's equivalence proof. The synthesized netlist, the placed DEF, the scan
chains, the final DEF and netlist, the abstract, the timing models and the
picture equal r8-record's byte for byte, and the SPEF equals it below its
date line. The clone was then moved to commit 38c2be4, which only adds the
new ``runs/signoff.csv``, and ``make signoff SIGNOFF_FLAGS=--release`` found
the layout and views up to date, ran the sign-off command at ``-j 8`` and
then the project's own checks. The margin trial and a CI dry run shared the
machine during the sign-off.

Sign-off::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 19 s
    PASS  equiv        6 of 6 items passed, 215 s
    PASS  bench        15 of 15 items passed, 392 s
    PASS  slack        36 of 36 items passed, 981 s
    PASS  routing      6 of 6 items passed, 2096 s
    PASS  ir           2 of 2 items passed, 2226 s
    PASS  drc          3 of 3 items passed, 2701 s
    PASS  mutants      2 of 2 items passed, 2801 s
            note: survivor 99 (control): rtl/cms_sched_banks.sv:48: bit 2 of a constant inverted ...
    PASS  exceptions   3 of 3 items passed, 5099 s
    PASS  clocks       10 of 10 items passed, 5101 s
    PASS  sdc          20 of 20 items passed, 5105 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS caerleon_cms: 30 passed; not applicable: frozen, antenna, levels, faults

(excerpt; the report's ``release`` field is true.) The record check compared
every figure with r8-record's and found each within its bar. Every figure of
the report equals r8-record's but three: the mutants (30 of 30 and 19 of 20
against 29 and 17, from the new bench phases), and the bench's simulation
time. Mutant 99 changes nothing at the ports (runs/r8_record.rst, Mutants).

Own checks
----------

``make -k own-checks`` after the sign-off command gave the same verdicts and
figures as on r8-record::

    check_floorplan: 13 passed, 0 failed
    clock_aims: FAIL
    scan_shift: PASS 16 chains of 1791 to 1792, 28659 flops, 2048 shift cycles, every chain passes its pattern
    reset_x: PASS every control output known from cycle E+3 (E+0 for req_ready) to R+1000, E 0, R 8
    rc_correlation: M2 M3 M4 M5 M6 M7 within 5% of the flow's values
    slack_correlation: 48 endpoints lost more than 40 ps after the clock tree
    SS: most optimistic 0.12 ps, most pessimistic 9.80 ps, over 94 rows
    FF: most optimistic 0.09 ps, most pessimistic 4.91 ps, over 94 rows
    check_views: PASS

The slack check's report equals r8-record's byte for byte. ``make signoff``
therefore exits 1, on clock-aims and slack-correlation, which stand in
``signoff/pending`` (runs/r8_record.rst, Own checks and Margin trial). The
design is not signed off on this layout.
