Sign-off of the repaired RTL (run r8-record)
============================================

Run r8-record is the first layout and sign-off of the RTL with the fixes of
review findings R34 to R36 (doc/design_review.rst): the request port offers a
WRITE header to the crossbar only with its data beats queued behind it
(commit f9c239b), a refresh that a rank could postpone no longer starts in a
CONFIG wait (319ad6b), and a pick in the cycle in which the oldest request
leaves also leaves out the hits behind the next oldest (2258064). The flow
and its settings are those of run r7-release.

In a fresh clone of commit bfedd33 with an empty build folder, ``make layout
views`` rebuilt the kit settings, synthesis, the layout to GDS with its ECO
stage and the views in 16 minutes at 4 threads. The built abstract and timing
models differ from the committed ones, since the placer puts the pins of
each group by the netlist and the clock paths changed, so they were
committed as 42d886d (``make views-commit``). The clone was then moved to
42d886d, whose other changes (bench and documents) are no input of the
layout, and ``make signoff SIGNOFF_FLAGS=--record`` found the layout and
views up to date, ran the sign-off command at ``-j 8`` and then the
project's own checks. The machine also ran bench and mutant work, a CI dry
run of commit bf2f8a9 and a rebuild of the layout at bf2f8a9 during the
sign-off.

The final DEF, netlist, GDS and SPEF have these SHA-256 sums::

    3fafafe40ceb88926dac265ddd2a30475ddcc433917d67620f76eb3d59398a12  final.def
    c4819a4dad6089cb5226fe4fa34a2bb5824f4e5fc39819b2bf7126a427a7e268  final.v
    7e8b4066c47b8f917715b505efe9809ea00efb4401ba6adba81170686fee03e1  final.gds
    5cd0997aea495e7ece815d51760f9e4577ede579e16125724fcda1cdc7be5e91  6_final.spef

Sign-off::

    PASS  rebuilt      4 of 4 items passed, 11 s
    PASS  equiv        6 of 6 items passed, 696 s
    PASS  lvs          7 of 7 items passed, 730 s
    PASS  bench        15 of 15 items passed, 738 s
    PASS  slack        36 of 36 items passed, 1070 s
    PASS  ir           2 of 2 items passed, 1992 s
    PASS  routing      6 of 6 items passed, 2174 s
    PASS  gatesim      24 of 24 items passed, 2261 s
    PASS  drc          3 of 3 items passed, 2911 s
    PASS  mutants      2 of 2 items passed, 3026 s
    PASS  exceptions   3 of 3 items passed, 5519 s
    PASS  clocks       10 of 10 items passed, 5521 s
    PASS  sdc          20 of 20 items passed, 5524 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS caerleon_cms: 29 passed; not applicable: frozen, antenna, levels, faults, record

(excerpt; the lock check passed too, with the locked limits beside the
clone.) The sign-off command took 1 h 32 min by its own count.

With ``--record`` the record check writes the figures to
``runs/signoff.csv``, which is committed with this record, and compares
none.

.. list-table::
   :header-rows: 1

   * - Item
     - r7-release (before the fixes)
     - r8-record
   * - Cells at synthesis, routed
     - 102,712; 137,943
     - 102,677; 136,329
   * - Utilization placed, routed
     - 57.7%, 60.7%
     - 57.4%, 60.4%
   * - Placed setup WNS at SS, ideal clocks
     - -7 ps
     - +34 ps
   * - ECO round
     - 2,910 cells, worst hold +7.9 ps at FF
     - 2,430 cells, worst hold +8.9 ps at FF
   * - Setup at SS, TT, FF (func); SS (shift)
     - +93.8, +250.5, +308.5 ps; +6518.5 ps
     - +76.6, +237.4, +304.5 ps; +6489.6 ps
   * - Hold at SS, TT, FF
     - +20.4, +13.3, +7.8 ps
     - +19.3, +16.9, +8.6 ps (block margin 6 ps)
   * - Drop on VDD, VSS
     - 1.30%, 1.35%
     - 1.27%, 1.37% (at most 2)
   * - Port skew at SS; clock slew at TT
     - 14.0 ps (at most 55.6); 50.4 ps (at most 60)
     - 14.0 ps; 58.1 ps
   * - Power at TT
     - 137.4 mW
     - 138.7 mW
   * - Cell area, wire length
     - 21,749 um2, 2,012,554 um
     - 21,562 um2, 1,987,564 um
   * - Clock insertion at SS, least SRAM advance at FF, window at FF
     - 341.1 ps, 45.9 ps, 20.7 ps
     - 394.2 ps, 63.8 ps, 16.4 ps
   * - Mutants all, control
     - 29 of 30, 18 of 20
     - 29 of 30, 17 of 20 (30 and 19 on the bench of bf2f8a9, below)
   * - Four streams (R8), read rate, slowest channel
     - 96.26, 115.21, 28.80 GB/s
     - 93.72, 115.21, 28.80 GB/s

What moved
----------

Synthesis gives 35 cells fewer. The placed design's worst path now runs from
a request port's read pointer through the queue head to the crossbar's push
registers, the path that the WRITE condition lengthens, and still meets the
clock with 34 ps at placement. After the ECO setup is 17 ps below r7-release's
at SS and hold keeps the block's margin at every corner.

The clock tree is built from the same settings on a new placement. Its
latest registers are now those of lane 3 of the return crossbar, and the
insertion at SS rose to 394.2 ps, while every SRAM leads its driving
registers by 63.8 ps or more at FF, which meets that aim for the first time
since close-r3. The two trade through the shared trunk, as
runs/clock_taps.rst describes, and the clock aims stay in
``signoff/pending`` with the new figures. The clock slew at TT rose from 50.4 to 58.1 ps,
1.9 ps inside sign-off's bar of 60 ps.

The four-stream figure of finding R8 fell by 2.6%. Each scheduler fix moves
it alone (93.55 GB/s with the refresh fix, 93.26 GB/s with the pick fix, in
the simulator): the first CONFIG after reset now takes effect 12 cycles
sooner, which shifts the gapped streams, and a younger hit no longer takes
the frame in which the oldest request changes. The read rates of the
targets did not move.

Mutants
-------

On this run's bench four mutants survived: 21 (``behind_next`` of channel 1,
the new code of the pick fix), 93 (the PRE counter after a slot 0 WR), 99
(the tFAW counter) and 104 (the link hold). Commits 1fe5220, 5fb5153 and
5cf2c66 add bench phases for three of them. Phase ``bank_entries`` puts the
triples of ``bank_order`` into other queue entries on every channel,
``hold_grant`` checks that a stream to the other position resumes two cycles
after the held READ, and ``write_recovery`` runs a WRITE and a READ of
another row in each bank with tWR = 21, where the counter that mutant 93
shortens shows on the pins. Each phase fails on its mutant and passes on the
RTL. Mutant 99 changes nothing at the ports: it sets one stage of the tFAW
counter to 4 where the RTL sets 0, but ACTs of a rank come at most one a
frame, so that stage has counted down to the RTL's value before the stage
that gates an ACT reads it. A checksum of every output in every cycle of all
twelve bench runs is the same with and without it. The mutant check of the CI
dry run at bf2f8a9 catches 30 of 30 and 19 of 20, with 99 the only survivor.

Layout at the head
------------------

Commit 33e691d makes the placement stage write its netlist for CI's
equivalence proof, which changes the stage's script but not the design. A
rebuild of the layout and views in a fresh clone of bf2f8a9 gave the same
synthesized netlist, placed DEF, scan chains, final DEF and netlist,
abstract, timing models and picture byte for byte, and the same SPEF below
its date line.

Own checks
----------

``make -k own-checks``, which ``make signoff`` runs after the sign-off
command on the same build::

    check_floorplan: 13 passed, 0 failed
    Port registers aimed within 30 ps of their mean: met
    Insertion aimed under 300 ps at SS: missed
    SRAM advance at FF at least 60 ps: met (least 63.8 ps)
    clock_aims: FAIL
    scan_shift: PASS 16 chains of 1791 to 1792, 28659 flops, 2048 shift cycles, every chain passes its pattern
    reset_x: PASS every control output known from cycle E+3 (E+0 for req_ready) to R+1000, E 0, R 8
    rc_correlation: M2 M3 M4 M5 M6 M7 within 5% of the flow's values
    slack_correlation: 1000 endpoints from build/layout/4_cts.odb, worst 75.1 ps, last 147.1 ps
    slack_correlation: 48 endpoints lost more than 40 ps after the clock tree
    SS: most optimistic 0.12 ps, most pessimistic 9.80 ps, over 94 rows
    FF: most optimistic 0.09 ps, most pessimistic 4.91 ps, over 94 rows
    check_views: PASS

``make signoff`` therefore exits 1, on clock-aims and slack-correlation.
The floorplan check reads 4,752 of 136,373 cells SLVT (3.5%, cap 25%). The
wire check reads C at 0.962 to 1.037 of the flow's per-layer values on M2 to
M7 and R equal to them, so that kit-setup result holds.

The slack check compares the 1,000 worst endpoints after the clock tree
with their extracted slack in the routed layout::

    change_ps           endpoints
    -60 to -40                 48
    -40 to -20                100
    -20 to 0                  185
    0 to 20                   332

    endpoint                                                       post_cts     routed     change
    u_sched1.u_banks.pre_count_q[168]$_DFF_P_/D                       140.9       95.0      -45.9
    u_rdbuf1.rotate_q[4]$_DFFE_PP_/D                                  136.7       91.2      -45.5

The ten worst are PRE counters of channel 1's bank table and one register of
read buffer 1. A timing report of the worst at both stages shows no hold
buffer on its path. After the tree its worst path comes from channel 1's own
slot 0 register, and after routing from the slot checker's grant register
in the centre, arriving 18 ps later, with the capture clock 10 ps earlier.
The routed worst slack, +74.7 ps, is that of the tree stage (+75.1 ps), and
sign-off's slack check passes, so the block's timing holds, but the 40 ps
margin that the plan derived from close-r1 (doc/plan.rst, Stage margins)
does not cover this layout. The miss stands in ``signoff/pending``. The
next step is to derive the margin again from this layout's losses and
rebuild, which this run did not do.

The clock aims miss as before on the insertion, and now meet the SRAM
advance (What moved). They stay in ``signoff/pending`` with the new figures.
The views check's largest pessimism at FF fell from 11.09 ps to 4.91 ps.

Margin trial
------------

To see whether a clock tree margin derived from this layout's losses holds,
the layout was built again in a fresh clone of commit aed5277 with the tree
stage's margin raised from 40 to 55 ps in ``flow/kit_setup.tcl`` (45.9 ps
lost here, plus the 9 ps that close-r1 had spare), and ``make layout`` and
``make slack-correlation`` were run on it (run margin-trial). Synthesis
gives the same netlist, and placement the same design. The tree stage then
repairs to +73 ps, and the layout differs from there on:

.. list-table::
   :header-rows: 1

   * - Item, by the flow and the own checks
     - r8-record (40 ps)
     - margin-trial (55 ps)
   * - Setup at SS after the ECO, hold at SS and FF
     - +75 ps, +19 and +9 ps (one ECO round)
     - +93 ps, +18 and +8 ps (two ECO rounds)
   * - Routed cells, utilization
     - 136,329, 60.4%
     - 137,226, 60.7%
   * - Worst loss from the tree to the routed layout
     - 45.9 ps, 48 endpoints beyond 40 ps
     - 41.5 ps, 3 beyond 40 ps, none beyond 55 ps
   * - Insertion at SS, least SRAM advance at FF
     - 394.2 ps, 63.8 ps
     - 357.1 ps, 60.7 ps

The slack check passes on it with the 55 ps margin. Its worst losses are in
the response port of port 2, not in channel 1's bank table. Neither the
sign-off command nor the other own checks ran on margin-trial, and the
setting is not committed, so the head builds r8-record's layout. Adopting
the margin needs a full ``make signoff`` of that layout, which is the next
step for this miss.

.. figure:: pictures/margin_trial.png

   Run margin-trial, the routed and filled layout with the 55 ps margin.

.. figure:: pictures/r8_record.png

   Run r8-record, the routed and filled layout of the repaired RTL.
