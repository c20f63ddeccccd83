Sign-off with the 55 ps clock tree stage margin (run r10-record)
================================================================

Run r10-record signs off the layout built with the clock tree stage's setup
margin at 55 ps (``flow/kit_setup.tcl``, commit 7e2bc40), derived in
doc/plan.rst (Stage margins) from the worst loss of run r8-record. The RTL,
synthesis and placement are those of r8-record; the layout changes from the
clock tree on.

In a fresh clone of commit 7e2bc40 with an empty build folder, ``make layout
views`` built the layout and views in 16 minutes at 4 threads. Its final
DEF, netlist and picture equal those of run margin-trial byte for byte. The
views were committed as 4a913a4 (``make views-commit``). In a second fresh
clone of 4a913a4 with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt the layout and views, ran the sign-off
command at ``-j 8`` and then the project's own checks. A CI dry run of
4a913a4 ran on the machine during the sign-off, which is why the exceptions
check ended late by the command's clock.

The final DEF, netlist, GDS and SPEF of that build have these SHA-256
sums::

    2911256e6c4d10a32b65150f59a4417cc82a7827ef17767eb6afb0c1843f5cfa  final.def
    c63ca410e8fde9e2a0ef2ba1fdc6e4949e82b50b8fa9b9d54e4e9a56420fea90  final.v
    72eb72e906013e7f09634ded4a0aa639d53cd0a61d7a3b4ad3ec26da13d496e5  final.gds
    57f4dfe07c274b0c372ce07f02421de47525224cd661d543d6763b08983fdcbb  6_final.spef

The DEF and netlist sums equal those of the first build at 7e2bc40.

Sign-off::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 28 s
    PASS  equiv        6 of 6 items passed, 423 s
    PASS  bench        15 of 15 items passed, 982 s
    PASS  lvs          7 of 7 items passed, 1225 s
    PASS  slack        36 of 36 items passed, 1499 s
    PASS  power        3 of 3 items passed, 2782 s
    PASS  gatesim      24 of 24 items passed, 2939 s
    PASS  ir           2 of 2 items passed, 3387 s
    PASS  routing      6 of 6 items passed, 3733 s
    PASS  drc          3 of 3 items passed, 4410 s
    PASS  mutants      2 of 2 items passed, 4493 s
    PASS  exceptions   3 of 3 items passed, 10110 s
    PASS  clocks       10 of 10 items passed, 10113 s
    PASS  sdc          20 of 20 items passed, 10119 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS caerleon_cms: 29 passed; not applicable: frozen, antenna, levels, faults, record

(excerpt). With ``--record`` the record check writes the figures to
``runs/signoff.csv``, which is committed with this record, and compares
none.

.. list-table::
   :header-rows: 1

   * - Item
     - r8-record (40 ps)
     - r10-record (55 ps)
   * - Cells routed, utilization routed
     - 136,329, 60.4%
     - 137,226, 60.7%
   * - ECO
     - one round, worst hold +8.9 ps at FF
     - two rounds (3,082 and 936 cells), worst hold +8.0 ps at FF by the flow
   * - Setup at SS, TT, FF (func); SS (shift)
     - +76.6, +237.4, +304.5 ps; +6489.6 ps
     - +96.2, +238.0, +298.5 ps; +6485.2 ps
   * - Hold at SS, TT, FF
     - +19.3, +16.9, +8.6 ps
     - +18.4, +16.1, +9.4 ps (block margin 6 ps)
   * - Drop on VDD, VSS
     - 1.27%, 1.37%
     - 1.26%, 1.39% (at most 2)
   * - Port skew at SS; clock slew at TT
     - 14.0 ps; 58.1 ps
     - 13.1 ps (at most 55.6); 51.8 ps (at most 60)
   * - Power at TT
     - 138.7 mW
     - 139.5 mW
   * - Cell area, wire length
     - 21,562 um2, 1,987,564 um
     - 21,734 um2, 1,992,500 um
   * - Clock insertion at SS, least SRAM advance at FF
     - 394.2 ps, 63.8 ps
     - 357.1 ps, 60.7 ps (u_wrbuf0.u_sram0)
   * - Mutants all, control
     - 29 of 30, 17 of 20
     - 30 of 30, 19 of 20 (survivor 99)
   * - Worst loss from the tree to the routed layout
     - 45.9 ps, 48 endpoints beyond 40 ps
     - 41.5 ps, none beyond 55 ps

The worst setup path at SS now runs from ``rp3_rsp_ready`` to the skid
counter of response port 3, and the worst hold at FF from channel 1's bank
table to the return crossbar's scan input. The tree's insertion fell by 37
ps and the least SRAM advance by 3.1 ps, still above its 60 ps aim.

Own checks
----------

``make -k own-checks``, which ``make signoff`` runs after the sign-off
command on the same build::

    check_floorplan: 13 passed, 0 failed
    SRAM advance at FF at least 60 ps: met (least 60.7 ps)
    Insertion aimed under 300 ps at SS: missed
    clock_aims: FAIL
    scan_shift: PASS 16 chains of 1791 to 1792, 28659 flops, 2048 shift cycles, every chain passes its pattern
    reset_x: PASS every control output known from cycle E+3 (E+0 for req_ready) to R+1000, E 0, R 8
    rc_correlation: M2 M3 M4 M5 M6 M7 within 5% of the flow's values
    Margin of the clock tree stage (kit_setup_margin cts): 55 ps
    Endpoints that lost more than the margin: 0 of 1000
    slack_correlation: all 1000 endpoints within 55 ps of their slack after the clock tree
    requester  rp3_rsp_ready      setup       rise     111.9     100.6   11.3      29.0      23.1    5.8 FAIL
    SS: most optimistic 0.13 ps, most pessimistic 11.31 ps, over 94 rows
    FF: most optimistic 0.10 ps, most pessimistic 5.84 ps, over 94 rows
    check_views: FAIL

``make signoff`` therefore exits 1, on clock-aims and check-views.
Slack-correlation passes: the margin holds on this layout. The floorplan
check reads 7,130 of 137,270 cells SLVT (5.2%, cap 25%), and the wire check
reads C at 0.963 to 1.038 of the flow's per-layer values with R equal.

Check-views fails on one row: the model's setup of ``rp3_rsp_ready`` at the
rising edge at SS is 11.3 ps above flat timing, over the check's 11.1 ps
(1% of the period) on the pessimistic side. The same path timed by the
router's timer on the final database with the same libraries, SPEF and
model SDC gives a setup of 111.9 ps, the model's value, and OpenSTA on the
final netlist gives 100.6 ps. Stage by stage the two timers agree within
0.1 ps except at one cell, ``_154330_`` (OA332x2), which the router's timer
times 94.8 ps and OpenSTA 83.7 ps with the same input slew (49.9 ps) and
load (4.86 fF). The model is pessimistic there, so a top timed on it errs on
the safe side, but the check's limit does not cover the difference, and the
miss stands in ``signoff/pending``. The check's limit is not changed.

.. figure:: pictures/r10_record.png

   Run r10-record, the routed and filled layout with the 55 ps margin.
