Sign-off from a clean checkout (run r6-signoff)
===============================================

Run r6-signoff is one plain ``make signoff`` in a fresh clone of commit
f5d75d8 with an empty build folder. A synthesis check, a CI dry run and one
tree-stage trial shared the machine with it during its first 105 minutes. It
rebuilt the kit settings, synthesis, the layout to GDS with its ECO stage
and the views (27 min), ran the sign-off command at the Makefile's ``-j 8``
(2 h 48 min, 10,043 s by its own count) and then the project's own checks.
The final DEF, the final netlist and the picture equal runs eco-margin's and
r5-record's byte for byte, the GDS equals r5-record's by ``strmcmp`` (only
its header's date differs), and the built abstract and models equal the
committed ones.

Sign-off::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 22 s
    PASS  equiv        6 of 6 items passed, 346 s
    PASS  lvs          7 of 7 items passed, 1195 s
    PASS  slack        36 of 36 items passed, 2515 s
    PASS  ir           2 of 2 items passed, 2808 s
    PASS  routing      6 of 6 items passed, 4225 s
    PASS  drc          3 of 3 items passed, 4909 s
    PASS  mutants      2 of 2 items passed, 5005 s
    PASS  clocks       10 of 10 items passed, 10039 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS caerleon_cms: 30 passed; not applicable: frozen, antenna, levels, faults

(excerpt; every one of the 30 checks passed.) The record check compared all
nineteen figures of ``runs/signoff.csv``, which run r5-record wrote, and
found each equal to its recorded value; its two other items found no figure
missing on either side. Of the 101 figures in the sign-off report, all but
the RTL simulation's run time equal r5-record's. The run was made without
``--release``, so the release bars were not applied.

.. list-table::
   :header-rows: 1

   * - Item
     - r6-signoff
   * - Setup at SS, TT, FF (func); SS (shift)
     - +93.8, +250.5, +308.5 ps; +6518.5 ps
   * - Hold at SS, TT, FF (both modes)
     - +20.4, +13.3, +7.8 ps (block margin 6 ps)
   * - Drop on VDD, VSS
     - 1.2953%, 1.3521% (at most 2)
   * - Power at TT, clock power
     - 137.4 mW, 12.3 mW
   * - Port skew at SS, TT, FF; clock slew at TT
     - 14.0, 17.8, 20.2 ps (at most 55.6); 50.4 ps (at most 60)
   * - Cells at synthesis, placed
     - 102,712, 137,987
   * - Cell area, utilization
     - 21,749 um2, 60.7%
   * - Wire length
     - 2,012,554 um
   * - Mutants all, control
     - 29 of 30, 18 of 20
   * - Read rate, four channels and slowest channel
     - 115.21 GB/s, 28.80 GB/s

Own checks
----------

``make -k own-checks``, which ``make signoff`` runs after the sign-off
command on the same build::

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

``make signoff`` therefore exits 2, on clock-aims alone. The wire check reads
C at 0.981 to 1.031 of the flow's per-layer values on M2 to M7 and R equal to
them, and the slack check's worst loss from the clock tree to the routed
layout is 20.6 ps (``u_req_xbar.push_entry[138]``) against the 40 ps stage
margin, so both kit-setup results hold on this run's layout. The clock
report (insertion 341.1 ps at SS, least SRAM advance 45.9 ps at FF, window
20.7 ps at FF) and the views check's report equal r5-record's byte for
byte. The own checks took 33 min.

The clock aims miss as on r5-record, whose layout this is; they stand in
signoff/pending with the attempts made and what limits them
(runs/clock_taps.rst).

.. figure:: pictures/eco_margin.png

   Run r6-signoff, the routed and filled layout, which equals runs
   eco-margin's and r5-record's (the same picture file).
