Sign-off with the release bars from a clean checkout (run r7-release)
=====================================================================

Run r7-release is one ``make signoff SIGNOFF_FLAGS=--release`` in a fresh
clone of commit 3b2464e with an empty build folder, on a newly installed
machine of the same kind. A CI dry run of the same commit shared the machine
during its first 15 minutes, a rebuild of the layout with its views checks at
commit e9e425d (the port settings; Caerleon-CMS integration notes, Flow
library) from its 41st to its 97th minute, and a CI dry run of commit dd2bd02
from its 109th to its 130th. It rebuilt the kit settings, synthesis, the
layout to GDS with its ECO stage and the views (27 min), ran the sign-off
command with the release bars at the Makefile's ``-j 8`` (2 h 44 min, 9,852 s
by its own count) and then the project's own checks. The layout picture
equals run r6-signoff's, the built abstract and models equal the committed
ones, and every sign-off figure that ``runs/signoff.csv`` holds equals its
recorded value to the recorded digits. The final DEF, netlist, GDS and SPEF
have these SHA-256 sums, for later runs to compare with::

    cd955aea270b323afff3968036b4d12bc41f5cb60e0b6e219377d3a3ddf4e3ea  final.def
    82968653cc4c013221d92897ccca64fa84f9ae4c4a81e8e7aa2702af9933c5c8  final.v
    eeecdc57fed98a405d661fa9e19edfba9c1bbc9a7beb2111501fabb6317147ce  final.gds
    cdcb2b0fb3ed2f2aa66bc7656b326dad631fd3d247c1b34f6f0b6c6dd0bc45b4  6_final.spef

The GDS and the SPEF carry their date, so only ``strmcmp`` and the SPEF
below its header compare across runs.

Sign-off::

    PASS  rebuilt      4 of 4 items passed, 30 s
    PASS  equiv        6 of 6 items passed, 899 s
    PASS  lvs          7 of 7 items passed, 1037 s
    PASS  slack        36 of 36 items passed, 2413 s
    PASS  ir           2 of 2 items passed, 3455 s
    PASS  routing      6 of 6 items passed, 4190 s
    PASS  drc          3 of 3 items passed, 4714 s
    PASS  mutants      2 of 2 items passed, 4885 s
    PASS  exceptions   3 of 3 items passed, 9836 s
    PASS  clocks       10 of 10 items passed, 9838 s
    PASS  constrained  19 of 19 items passed, 9839 s
    PASS  sdc          20 of 20 items passed, 9852 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS caerleon_cms: 29 passed; not applicable: lock, frozen, antenna, levels, faults

(excerpt; every one of the 29 checks passed, and the report's ``release``
field is true.) The lock check had nothing to compare in this run: the
clone's parent folder held no locked limits, so the check compared nothing.
``signoff run signoff/caerleon_cms.toml --only lock`` on the same clone, with
the locked limits in place, then passed (2 of 2 items), and ``signoff lock``
passes in the working checkout, so the limits file is the locked one. The
record check compared all nineteen figures of ``runs/signoff.csv`` (run
r5-record's) and found each within its bar; each equals its recorded value to
the digits recorded.

.. list-table::
   :header-rows: 1

   * - Item
     - r7-release
   * - Setup at SS, TT, FF (func); SS (shift)
     - +93.8, +250.5, +308.5 ps; +6518.5 ps
   * - Hold at SS, TT, FF (both modes)
     - +20.4, +13.3, +7.8 ps (block margin 6 ps)
   * - Drop on VDD, VSS
     - 1.2953%, 1.3521% (at most 2)
   * - Power at TT
     - 137.4 mW
   * - Port skew at SS, TT, FF; clock slew at TT
     - 14.0, 17.8, 20.2 ps (at most 55.6); 50.4 ps (at most 60)
   * - Exceptions, excepted endpoints
     - 2 and 0; every exception has a reason and matches a path
   * - Constrained, SDC
     - no unconstrained endpoint, input or output; every SDC rule holds at
       the three corners in both modes
   * - Cells at synthesis
     - 102,712
   * - Cell area, wire length
     - 21,749 um2, 2,012,554 um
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

``make signoff`` therefore exits 2, on clock-aims alone. The floorplan check
reads 60.7% utilization and 7,635 of 137,987 cells SLVT (5.5%, cap 25%).
The wire check reads C at 0.981 to 1.031 of the flow's per-layer values on
M2 to M7 and R equal to them, and the slack check's worst loss from the clock
tree to the routed layout is 20.6 ps against the 40 ps stage margin, so both
kit-setup results hold on this run's layout. The clock report gives an
insertion of 341.1 ps at SS, a least SRAM advance of 45.9 ps at FF and a
window of 20.7 ps at FF, as on r5-record and r6-signoff. The own checks took
51 min, one after another.

The clock aims miss as on r5-record and r6-signoff, whose layout this is;
they stand in signoff/pending with the attempts made and what limits them
(runs/clock_taps.rst).

.. figure:: pictures/eco_margin.png

   Run r7-release, the routed and filled layout, which equals runs
   eco-margin's, r5-record's and r6-signoff's (the same picture file).
