Sign-off of close-r4
====================

Run r4-release is ``signoff run signoff/caerleon_cms.toml --release -j 6``
on the layout of run close-r4 (``make layout`` of commit ef12c11 from an
empty build folder, runs/clock_taps.rst), in a checkout of commit 4ba0e83,
which holds that layout's views. It took 2 h 48 min and ended in SIGNOFF
FAIL, on the record check alone::

    PASS  rebuilt      4 of 4 items passed, 20 s
    PASS  lvs          7 of 7 items passed, 1384 s
    PASS  slack        36 of 36 items passed, 2222 s
    PASS  ir           2 of 2 items passed, 4308 s
    PASS  routing      6 of 6 items passed, 4489 s
    PASS  drc          3 of 3 items passed, 6047 s
    PASS  mutants      2 of 2 items passed, 6278 s
    PASS  clocks       10 of 10 items passed, 10024 s
    PASS  goals        3 of 3 items passed, 0 s
    FAIL  record       20 of 21 items passed, 0 s
            fail wire_length_um: 2.0121e+06, recorded as 2.0854e+06 (within 4.17e+04)
    SIGNOFF FAIL caerleon_cms (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The record check compares the run's main figures with ``runs/signoff.csv``,
which still holds the figures of run full3 on layout final-r1. close-r4's
wires are 3.5% shorter than those, beyond the 2% the check allows; every
other recorded figure is within it. The record is written only by a full run
with ``--record``, which did not fit in this round.

.. list-table::
   :header-rows: 1

   * - Item
     - close-r4 (r4-release)
     - close-r3 (release-1.0)
   * - Setup at SS, func and shift
     - +93.8 ps, +6518.5 ps
     - +89.5 ps, +6525.4 ps
   * - Hold at SS, TT, FF (func)
     - +20.4, +13.3, +5.9 ps
     - +17.8, +11.8, +7.6 ps
   * - Drop on VDD, VSS
     - 1.2951%, 1.3517% (at most 2)
     - 1.2296%, 1.4124%
   * - Power at TT, clock power
     - 137.4 mW, 12.3 mW
     - 140.1 mW, 14.1 mW
   * - Port skew at SS, clock slew at TT
     - 14.0 ps (at most 55.6), 50.4 ps (at most 60)
     - 23.9 ps, 40.6 ps
   * - Clock latency (sign-off's figure)
     - 291.5 ps
     - 357.8 ps
   * - Cells at synthesis, placed
     - 102,712, 137,859
     - 102,679, 141,826
   * - Cell area, utilization
     - 21,739 um2, 60.7%
     - 22,118 um2, 61.2%
   * - Wire length
     - 2,012,117 um
     - 2,089,533 um
   * - Mutants all, control
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The SLVT tree raised the clock slew at TT from 40.6 to 50.4 ps, within the
60 ps limit. Hold at FF is 5.9 ps, 0.1 ps under the block's own 6 ps margin
(runs/hold_margin.rst, close-r4 and the ECO's margin). The lock check
compared the project's copies with the locked files and passed.

.. figure:: pictures/close_r4.png

   Run close-r4, the routed and filled layout.
