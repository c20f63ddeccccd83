Sign-off of the RTL with review finding R37 fixed (run r11-record)
==================================================================

Run r11-record is the layout and sign-off of the RTL with the fix of review
finding R37 (doc/design_review.rst, commit 86a489f): the picks made in the
cycle in which a request leaves the channel queue drop it from the older
requests of each line, and apply the ageing holds of the next oldest entry
when it is the oldest. The bench gained phases ``aged_handover`` and
``line_handover`` (commit 17bd18b), which fail on the scheduler before the
fix. The flow and its settings are those of run r10-record, with the clock
tree stage margin at 55 ps.

In a fresh clone of commit 86a489f with an empty build folder, ``make layout
views`` built the layout and views in 25 minutes at the Makefile's thread
counts. The views were committed as f18b93b (``make views-commit``). In a
second fresh clone of a8763d3, which adds the design review row, with an
empty build folder, ``make signoff SIGNOFF_FLAGS=--record`` rebuilt the
layout and views, ran the sign-off command at ``-j 8`` and then the
project's own checks. A CI dry run of a8763d3 ran on the machine during the
first part of the sign-off and passed 8 of 8 steps.

The final DEF and netlist of the two builds are equal byte for byte. The
final DEF, netlist, GDS and SPEF of the sign-off build have these SHA-256
sums::

    864e6c88210e2961e6e42ed1330aa29af27506d23e2264a0019a08d9403eb8e7  final.def
    6d887d434b1a2aed94d7a78be6cc8b0305c277fc1b9a3e56dd4f6a5b4f6fa788  final.v
    b699392f8501c47fda7425735adaaeebdf90929a40d50b0d12e360fc2e06611c  final.gds
    a780a6217799bf0f5ca8c0ff1365ff523a4c99394ef7bda02b259491cf1d81b7  6_final.spef

Sign-off::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 26 s
    PASS  equiv        6 of 6 items passed, 438 s
    PASS  bench        15 of 15 items passed, 508 s
    PASS  lvs          7 of 7 items passed, 1442 s
    PASS  slack        36 of 36 items passed, 2470 s
    PASS  gatesim      24 of 24 items passed, 3080 s
    PASS  power        3 of 3 items passed, 3213 s
    PASS  ir           2 of 2 items passed, 3986 s
    PASS  routing      6 of 6 items passed, 4702 s
    PASS  drc          3 of 3 items passed, 5544 s
    PASS  mutants      2 of 2 items passed, 5577 s
    PASS  exceptions   3 of 3 items passed, 11313 s
    PASS  clocks       10 of 10 items passed, 11316 s
    PASS  sdc          20 of 20 items passed, 11324 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS caerleon_cms: 29 passed; not applicable: frozen, antenna, levels, faults, record

(excerpt). With ``--record`` the record check writes the figures to
``runs/signoff.csv``, which is committed with this record, and compares
none.

.. list-table::
   :header-rows: 1

   * - Item
     - r10-record (R34 to R36)
     - r11-record (R34 to R37)
   * - Cells at synthesis; routed, utilization routed
     - 102,677; 137,226, 60.7%
     - 104,428; 137,332, 60.7%
   * - ECO
     - two rounds (3,082 and 936 cells), worst hold +8.0 ps at FF by the flow
     - one round (2,919 cells, 4,731 nets), worst hold +8.1 ps at FF by the flow
   * - Setup at SS, TT, FF (func); SS (shift)
     - +96.2, +238.0, +298.5 ps; +6485.2 ps
     - +106.6, +243.3, +311.5 ps; +6498.2 ps
   * - Hold at SS, TT, FF
     - +18.4, +16.1, +9.4 ps
     - +23.9, +15.9, +9.4 ps (block margin 6 ps)
   * - Drop on VDD, VSS
     - 1.26%, 1.39%
     - 1.24%, 1.31% (at most 2)
   * - Port skew at SS; clock slew at TT
     - 13.1 ps; 51.8 ps
     - 15.5 ps (at most 55.6); 51.0 ps (at most 60)
   * - Power at TT
     - 139.5 mW
     - 137.0 mW
   * - Cell area, wire length
     - 21,734 um2, 1,992,500 um
     - 21,795 um2, 1,993,400 um
   * - Clock insertion at SS, least SRAM advance at FF
     - 357.1 ps, 60.7 ps (u_wrbuf0.u_sram0)
     - 342.9 ps, 46.0 ps (u_wrbuf3.u_sram0)
   * - Mutants all, control
     - 30 of 30, 19 of 20 (survivor 99)
     - 30 of 30, 19 of 20 (survivor 100)
   * - Four-stream figure R8, sustained read rate
     - 93.72 GB/s, 115.21 GB/s
     - 87.73 GB/s, 115.21 GB/s
   * - Worst loss from the tree to the routed layout
     - 41.5 ps, none beyond 55 ps
     - 16.7 ps, none beyond 55 ps
   * - Model against flat, most pessimistic at SS and FF
     - 11.31 ps (check-views fails), 5.84 ps
     - 9.47 ps, 6.94 ps (check-views passes)

The worst setup path at SS now runs inside scheduler 1, from
``wbuf_free_line[5]`` to ``wbuf_free_line[0]``, and the worst hold at FF from
``rp0_req_data[200]`` to its pin register. The tree's insertion fell by 14.2
ps and the least SRAM advance by 14.7 ps, to 46.0 ps at SRAM 0 of write
buffer 3, under its 60 ps aim. The placed design read -66 ps of setup at SS
with ideal clocks, against +34 ps on r10-record and the project's aim of -56
ps; the worst path runs in the slot checker from ``own_q[4]``, whose
flip-flop drives 17.9 fF at a slew of 231 ps before the clock tree stage's
repair. The clock tree stage reads +75.9 ps on the 1,000 worst endpoints.

The surviving mutant, 100, sets bit 2 of the constant 0 that
``count_down`` returns for a counter at 0, in the third ACT window counter
of one rank of channel 3 at an ACT. That counter then holds 4 where it held
0, and it feeds only the fourth counter, which takes it counted down by one
at the next ACT and is compared only with 3 (``rank_act_ok``), so the
mutant changes no command and nothing at the ports.

The four-stream figure fell by 6%: with R37 fixed, the new oldest request's
ageing holds apply from the cycle in which the old one leaves, so fewer
younger READs pass it. The sustained read rate and the slowest channel's
rate are unchanged (115.21 and 28.80 GB/s).

Own checks
----------

``make -k own-checks``, which ``make signoff`` runs after the sign-off
command on the same build (the whole ``make signoff`` took 267 minutes). The
same targets run on the first build gave the same lines::

    check_floorplan: 13 passed, 0 failed
    SRAM advance at FF at least 60 ps: missed (least 46.0 ps)
    Insertion aimed under 300 ps at SS: missed
    clock_aims: FAIL
    scan_shift: PASS 16 chains of 1801 to 1802, 28827 flops, 2058 shift cycles, every chain passes its pattern
    reset_x: PASS every control output known from cycle E+3 (E+0 for req_ready) to R+1000, E 0, R 8
    rc_correlation: M2 M3 M4 M5 M6 M7 within 5% of the flow's values
    Margin of the clock tree stage (kit_setup_margin cts): 55 ps
    Endpoints that lost more than the margin: 0 of 1000
    slack_correlation: all 1000 endpoints within 55 ps of their slack after the clock tree
    SS: most optimistic 0.11 ps, most pessimistic 9.47 ps, over 94 rows
    FF: most optimistic 0.05 ps, most pessimistic 6.94 ps, over 94 rows
    check_views: PASS

``make signoff`` exits 1 on clock-aims, whose insertion
and SRAM advance aims stand in ``signoff/pending``. Slack-correlation passes
with a worst loss of 16.7 ps, in response port 1, against the 55 ps margin.
Check-views passes: the setup of ``rp3_rsp_ready`` at the rising edge at SS
reads 9.47 ps above flat timing, within the check's 11.1 ps, where it read
11.31 ps on r10-record. The floorplan check reads 8,422 of 137,400 cells
SLVT (6.1%, cap 25%), and the wire check reads C at 0.968 to 1.027 of the
flow's per-layer values with R equal within 0.1%.

.. figure:: pictures/r11_record.png

   Run r11-record, the routed and filled layout of the RTL with R34 to R37
   fixed.
