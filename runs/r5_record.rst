Sign-off with the record (run r5-record)
========================================

Run r5-record is the clean-checkout sign-off of commit bb3ccad, which takes
the ECO's hold repair at the block's margin plus 2 ps (commit e27784b,
runs/hold_margin.rst) and holds the views of that layout. In a fresh clone
with an empty build folder, ``make signoff SIGNOFF_FLAGS="--record
--release" SIGNOFF_THREADS=6`` rebuilt the kit settings, synthesis, the
layout to GDS and the views. The final DEF and netlist equal run
eco-margin's byte for byte, and the built abstract and models equal the
committed ones. The sign-off command then refused the two flags together
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``), so ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_THREADS=6`` ran in the same checkout, where make found the layout
and views up to date. It ran the sign-off command
(2 h 28 min) and then the project's own checks.

Sign-off::

    PASS  rebuilt      4 of 4 items passed, 22 s
    PASS  equiv        6 of 6 items passed, 809 s
    PASS  lvs          7 of 7 items passed, 1004 s
    PASS  slack        36 of 36 items passed, 2276 s
    PASS  power        3 of 3 items passed, 3168 s
    PASS  ir           2 of 2 items passed, 3810 s
    PASS  routing      6 of 6 items passed, 4620 s
    PASS  drc          3 of 3 items passed, 5648 s
    PASS  mutants      2 of 2 items passed, 5787 s
    PASS  clocks       10 of 10 items passed, 8892 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS caerleon_cms: 29 passed; not applicable: frozen, antenna, levels, faults, record

With ``--record`` the record check writes the figures and compares none, so
this run does not show the record check passing; the next run without the
flag compares with the file that it wrote, which is committed with this
record. A partial run on the same build and checkout, ``signoff run
signoff/caerleon_cms.toml --only size,placement,routing,goals,record -j 4``,
compared the six figures that those checks measure with the committed
file::

    PASS  record       6 of 6 items passed, 0 s
    figures: synth_cells=1.0271e+05 die_area_um2=79675 core_area_um2=77206 cell_area_um2=21749 wire_length_um=2.0126e+06

Its goals check erred, because the bench figures that two goals read were
left out of that run, so its verdict was SIGNOFF FAIL; it says nothing of
the other thirteen recorded figures. The run was made without ``--release``, so the release bars were not
applied. Run r4-release, on close-r4 with the ECO at the margin plus 1 ps,
passed every check under them but the record.

.. list-table::
   :header-rows: 1

   * - Item
     - r5-record
     - close-r4 (r4-release)
   * - Setup at SS, func and shift
     - +93.8 ps, +6518.5 ps
     - +93.8 ps, +6518.5 ps
   * - Hold at SS, TT, FF (func)
     - +20.4, +13.3, +7.8 ps
     - +20.4, +13.3, +5.9 ps
   * - Drop on VDD, VSS
     - 1.2953%, 1.3521% (at most 2)
     - 1.2951%, 1.3517%
   * - Power at TT, clock power
     - 137.4 mW, 12.3 mW
     - 137.4 mW, 12.3 mW
   * - Port skew at SS, clock slew at TT
     - 14.0 ps (at most 55.6), 50.4 ps (at most 60)
     - 14.0 ps, 50.4 ps
   * - Cells at synthesis, placed
     - 102,712, 137,987
     - 102,712, 137,859
   * - Cell area, utilization
     - 21,749 um2, 60.7%
     - 21,739 um2, 60.7%
   * - Wire length
     - 2,012,550 um
     - 2,012,117 um
   * - Mutants all, control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The block's hold margin of 6 ps is met at every corner. The worst hold path
at FF runs from ``rp3_req_data[155]`` into its pin register
``u_req_port3.data_q[155]`` (+7.8 ps), the worst at SS from
``u_config.params[36]`` into the scan input of
``u_sched1.claim_rec_count_q[2]`` (+20.4 ps).

Own checks
----------

``make -k own-checks`` on the same build, after the sign-off command
(``make signoff`` exits 2 because one of them fails)::

    check_floorplan: 13 passed, 0 failed
    Port registers aimed within 30 ps of their mean: met
    Insertion aimed under 300 ps at SS: missed
    SRAM advance at FF at least 60 ps: missed (least 45.9 ps)
    clock_aims: FAIL
    scan_shift: PASS 16 chains of 1788 to 1789, 28611 flops, 2045 shift cycles, every chain passes its pattern
    reset_x: PASS every control output known from cycle E+3 (E+0 for req_ready) to R+1000, E 0, R 8
    rc_correlation: M2 M3 M4 M5 M6 M7 within 5% of the flow's values
    slack_correlation: all 1000 endpoints within 40 ps of their slack after the clock tree
    SS: most optimistic 0.15 ps, most pessimistic 9.49 ps, over 94 rows
    FF: most optimistic 0.05 ps, most pessimistic 11.09 ps, over 94 rows
    check_views: PASS

The wire check reads C at 0.981 to 1.031 of the flow's per-layer values on
M2 to M7 and R equal to them, and the slack check's worst loss from the
clock tree to the routed layout is 20.6 ps against the 40 ps stage margin,
so both kit-setup results hold on this layout. The clock aims miss as on
close-r4 (insertion 341.1 ps at SS, least SRAM advance 45.9 ps at FF, at
write buffer 3); they stand open in signoff/pending, and
runs/clock_taps.rst (Where the insertion and the advance go) traces them.

The first make call took 23 min from kit setup to the views, the second
2 h 28 min in the sign-off command at ``-j 6`` (8,899 s by its own count)
and about 40 min in the own checks.

.. figure:: pictures/eco_margin.png

   Run r5-record, the routed and filled layout, which equals run
   eco-margin's (the same picture file).
