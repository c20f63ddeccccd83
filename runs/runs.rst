Runs
====

One row for each run that decided something. Timing is at SS in mode
``func``. Cells are the instances of the database at that stage without
taps, tie cells, fillers and SRAMs. Each row names the commit that the
run was made from and the record that explains it.

.. list-table::
   :header-rows: 1
   :widths: 14 9 10 9 9 7 9 6 17 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area and cells
     - Record
   * - synth-q8
     - 25ed63d
     - synthesis
     - -132
     - -14,967
     - not run
     - not run
     - not run
     - 40,864 um2, 107,847 cells
     - `Trial synthesis <trial_synthesis.rst>`_
   * - synth-q6
     - 95b1717
     - synthesis
     - -247
     - not recorded
     - not run
     - not run
     - not run
     - 39,764 um2, 101,192 cells
     - `Trial synthesis <trial_synthesis.rst>`_
   * - place-q6
     - 3afc423
     - placement
     - -45
     - -64
     - not run
     - 0 (global route)
     - not run
     - 18,846 um2 of cells, 111,914 cells, 55.6%
     - `Trial placement <trial_placement.rst>`_

   * - route-q6
     - 927aa5e
     - detailed route, stopped
     - -40 at global route
     - -65 at global route
     - +12 SS, +6 FF
     - 0 (global route)
     - 813 router violations
     - 21,607 um2 of cells, 134,507 cells, 60.2%
     - `First route <first_route.rst>`_
   * - route-ch
     - 38b53ba
     - GDS
     - +83 (flow, extracted)
     - 0
     - +13 SS, +1 FF (flow)
     - 0
     - 0 router violations
     - 21,447 um2 of cells, 132,671 cells, 60.0%
     - `First sign-off <first_signoff.rst>`_
   * - full1
     - 38b53ba
     - sign-off of route-ch, stopped in the constraint audit
     - met at SS
     - 0
     - -10.4 FF
     - 0
     - 0 (sign-off drc and routing pass)
     - as route-ch
     - `First sign-off <first_signoff.rst>`_
   * - ch2-timing
     - 38b53ba, trunk nets renamed
     - sign-off slack of route-ch rerouted from the tree, stopped
     - met at SS
     - 0
     - +4.4 FF
     - 0
     - not run
     - as route-ch
     - `First sign-off <first_signoff.rst>`_
   * - r5-timing
     - e620909, ECO hold margin 15 ps (not kept)
     - sign-off parasitics, slack and electrical of a GDS
     - met at SS
     - 0
     - met at SS and FF
     - 0
     - not run
     - 22,815 um2 of cells, 149,277 cells, 61.8%
     - `First sign-off <first_signoff.rst>`_
   * - final-r1
     - 7158535
     - GDS
     - +82 (flow, extracted)
     - 0
     - +18 SS, +5 FF (flow)
     - 0
     - 0 router violations
     - 21,895 um2 of cells, 136,576 cells, 60.6%
     - `First sign-off <first_signoff.rst>`_
   * - full2
     - 7158535
     - full sign-off of final-r1, both modes
     - +94.2 at SS
     - 0
     - +18.6 SS, +6.1 FF
     - 0
     - 0 (sign-off drc and routing pass)
     - as final-r1
     - `First sign-off <first_signoff.rst>`_

   * - base-ir
     - 2d36777
     - final-r1 rebuilt on a new machine, sign-off power and drop checks
     - +82 (flow, extracted)
     - 0
     - +18 SS, +5 FF (flow)
     - 0
     - 0 router violations
     - as final-r1, every figure repeated; drop 2.69% VDD, 3.11% VSS
     - `IR drop <ir_grid.rst>`_
   * - grid-trial
     - 7d3353b
     - GDS, sign-off power and drop checks
     - +71 (flow, extracted)
     - 0
     - +15 SS, +7 FF (flow)
     - 0
     - 0 router violations
     - 21,480 um2 of cells, 131,905 cells, 60.1%; drop 1.22% VDD, 1.33% VSS
     - `IR drop <ir_grid.rst>`_
   * - clock-taps
     - e7bfaee
     - clock tree and global route of final-r1's netlist
     - +69 at the tree, +43 at global route
     - 0
     - +14 SS, +6 FF
     - 0
     - not run
     - 130,432 cells at the tree
     - `Clock taps <clock_taps.rst>`_
   * - exp-c
     - 18e180b
     - GDS, wire C from the extraction rules, four central taps
     - +47 (flow, extracted)
     - 0
     - +18 SS, +7 FF (flow)
     - 0
     - 0 router violations
     - 22,832 um2 of cells, 146,262 cells, 61.8%; 5 endpoints beyond the 40 ps margin
     - `Wire RC <wire_rc.rst>`_
   * - close-r1
     - 4272fbc
     - GDS, new grid, clock taps and wire C
     - +81 (flow, extracted)
     - 0
     - +13 SS, +8 FF (flow)
     - 0
     - 0 router violations
     - 22,099 um2 of cells, 138,992 cells, 60.9%; placed -97 ps with ideal clocks
     - `Wire RC <wire_rc.rst>`_, `Clock taps <clock_taps.rst>`_

   * - mutants2
     - cb1e861
     - sign-off's design, bench, coverage and mutant checks on the RTL
     - not run
     - not run
     - not run
     - not run
     - not run
     - mutants 29 of 30 and 18 of 20; lines 99.86%, branches 98.94%
     - `Mutants <mutants2.rst>`_

   * - full3
     - 4272fbc
     - full sign-off of close-r1 with --record, both modes
     - +89.3 at SS
     - 0
     - -2.6 SS, -6.7 FF at one input path
     - 0
     - 0 (sign-off drc and routing pass)
     - as close-r1; drop 1.23% VDD, 1.38% VSS; 139.5 mW
     - `Closure <closure.rst>`_
   * - ins-trial
     - not in the flow
     - clock tree and global route of close-r1's netlist
     - +59 at the tree, +40 at global route
     - 0
     - +24 SS, +6 FF
     - 0
     - not run
     - insertion 333.2 ps at SS, SRAM advance 55.0 ps at FF
     - `Clock taps <clock_taps.rst>`_
   * - close-r2
     - b0630bc
     - GDS, ECO timing ports from the routed mean arrival; sign-off parasitics and slack
     - +89.3 (sign-off)
     - 0
     - +12.3 SS, +1.4 FF (sign-off)
     - 0
     - 0 router violations
     - 139,380 cells; route of close-r1
     - `Closure <closure.rst>`_
   * - close-r3
     - 895d379
     - GDS, stages timed on sign-off's extraction, ECO in two rounds
     - +84 (flow, extracted)
     - 0
     - +17 SS, +7 FF (flow)
     - 0
     - 0 router violations
     - 22,326 um2 of cells, 141,782 cells, 61.2%; route of close-r1
     - `Hold margin <hold_margin.rst>`_
   * - r3-slack
     - 895d379
     - sign-off parasitics and slack of close-r3, both modes
     - +89.5 (sign-off)
     - 0
     - +17.8 SS, +11.8 TT, +7.6 FF (sign-off)
     - 0
     - not run
     - as close-r3
     - `Hold margin <hold_margin.rst>`_
   * - release-make
     - bbc24e0
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
     - not reached
     - not reached
     - not reached
     - 0
     - routing check killed for memory
     - layout and views equal to close-r3; 21 checks passed before the run was killed; own checks fail clock-aims and check-views
     - `Release 1.0 <release_1_0.rst>`_
   * - release-1.0
     - bbc24e0
     - ``signoff run --release`` on that checkout: SIGNOFF PASS
     - +89.5 (sign-off)
     - 0
     - +17.8 SS, +11.8 TT, +7.6 FF (sign-off)
     - 0
     - 0 (sign-off drc and routing pass)
     - as close-r3; drop 1.23% VDD, 1.41% VSS; 140.1 mW
     - `Release 1.0 <release_1_0.rst>`_
   * - wirec2-trial
     - 9ab1d37 with the kit change of 6f77739
     - GDS, wire C priced by OpenROAD's extractor
     - +92 (flow, extracted)
     - 0
     - +21 SS, +8 FF (flow)
     - 0
     - 0 router violations
     - 21,838 um2 of cells, 136,343 cells, 60.5%; placed -7 ps with ideal clocks; SRAM advance 53.7 ps at FF
     - `Wire C priced by sign-off's extractor <wire_rc2.rst>`_
   * - tree-trials
     - 00d1818 with the kit of 6f77739
     - clock tree, one change to the tree at a time
     - +2 to +87 (flow, estimated)
     - 0
     - +6 FF (flow)
     - not run
     - not run
     - close-r3's netlist; insertion 317.7 to 620.5 ps at SS, SRAM advance 38.4 to 91.6 ps at FF
     - `Clock taps <clock_taps.rst>`_
   * - split-trial
     - as tree-trials, with ef12c11's tree
     - GDS
     - +80 (flow, extracted)
     - 0
     - +23 SS, +8 FF (flow)
     - 0
     - 0 router violations
     - close-r3's netlist, 135,996 cells, 60.4%; insertion 352.4 ps, SRAM advance 67.3 ps
     - `Clock taps <clock_taps.rst>`_
   * - copies-trial
     - split-trial with gate copies
     - GDS
     - +67 (flow, extracted)
     - 0
     - +24 SS, +7 FF (flow)
     - 0
     - 0 router violations
     - close-r3's netlist, 134,288 cells, 60.3%; insertion 316.9 ps, SRAM advance 41.9 ps
     - `Clock taps <clock_taps.rst>`_
   * - close-r4
     - ef12c11
     - GDS, from synthesis
     - +93 (flow, extracted)
     - 0
     - +20 SS, +7 FF (flow)
     - 0
     - 0 router violations
     - 21,947 um2 of cells, 137,815 cells, 60.7%; placed -7 ps; insertion 341.2 ps, SRAM advance 46.0 ps
     - `Clock taps <clock_taps.rst>`_
   * - feeds-trial
     - ef12c11 with SRAM feed buffers
     - GDS
     - +99 (flow, extracted)
     - 0
     - +19 SS, +7 FF (flow)
     - 0
     - 0 router violations
     - 21,767 um2 of cells, 136,414 cells, 60.4%; insertion 353.8 ps, SRAM advance 51.7 ps
     - `Clock taps <clock_taps.rst>`_
   * - layers-trial
     - feeds-trial with the trunk held to M6 and M7
     - GDS
     - +115 (flow, extracted)
     - 0
     - +22 SS, +7 FF (flow)
     - 0
     - 0 router violations
     - 22,096 um2 of cells, 138,560 cells, 60.9%; insertion 363.5 ps, SRAM advance 48.1 ps
     - `Clock taps <clock_taps.rst>`_
   * - r4-release
     - 4ba0e83
     - full sign-off of close-r4, ``--release``
     - +93.8 (sign-off)
     - 0
     - +20.4 SS, +13.3 TT, +5.9 FF (sign-off)
     - 0
     - 0 (sign-off drc and routing pass)
     - SIGNOFF FAIL on record alone (wire length 3.5% under full3's), 29 passed; drop 1.30% VDD, 1.35% VSS; 137.4 mW
     - `Sign-off of close-r4 <r4_release.rst>`_
   * - eco-margin
     - ef12c11 with the ECO's hold repair at 8 ps
     - ECO and final stages of close-r4 again
     - +93.8 (sign-off)
     - 0
     - +20.4 SS, +13.3 TT, +7.8 FF (sign-off)
     - 0
     - 0 router violations
     - one ECO round, 2,910 cells added, moved or resized; only sign-off's parasitics and slack checks run
     - `Hold margin <hold_margin.rst>`_
   * - r5-record
     - bb3ccad
     - ``make signoff`` from a clean checkout, with ``--record``
     - +93.8 (sign-off)
     - 0
     - +20.4 SS, +13.3 TT, +7.8 FF (sign-off)
     - 0
     - 0 (sign-off drc and routing pass)
     - SIGNOFF PASS, 29 passed, record written; eco-margin's layout byte for byte, 137,943 cells, 60.7%; drop 1.30% VDD, 1.35% VSS; 137.4 mW
     - `Sign-off with the record <r5_record.rst>`_
   * - r6-signoff
     - f5d75d8
     - ``make signoff`` from a clean checkout
     - +93.8 (sign-off)
     - 0
     - +20.4 SS, +13.3 TT, +7.8 FF (sign-off)
     - 0
     - 0 (sign-off drc and routing pass)
     - SIGNOFF PASS, 30 passed, record check pass on all 19 figures; r5-record's layout byte for byte, 137,943 cells, 60.7%; drop 1.30% VDD, 1.35% VSS; 137.4 mW
     - `Sign-off from a clean checkout <r6_signoff.rst>`_
   * - r7-release
     - 3b2464e
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
     - +93.8 (sign-off)
     - 0
     - +20.4 SS, +13.3 TT, +7.8 FF (sign-off)
     - 0
     - 0 (sign-off drc and routing pass)
     - SIGNOFF PASS with the release bars, 29 passed, lock not applicable (no locked limits beside the clone; passed alone), record check pass on all 19 figures; r6-signoff's layout picture, abstract and models, 137,943 cells, 60.7%; drop 1.30% VDD, 1.35% VSS; 137.4 mW
     - `Sign-off with the release bars <r7_release.rst>`_
   * - r8-record
     - layout at bfedd33, sign-off at 42d886d
     - ``make signoff SIGNOFF_FLAGS=--record`` on the repaired RTL (review findings R34 to R36), layout built in a fresh clone
     - +76.6 (sign-off)
     - 0
     - +19.3 SS, +16.9 TT, +8.6 FF (sign-off)
     - 0
     - 0 (sign-off drc and routing pass)
     - SIGNOFF PASS, 29 passed, record written; 136,329 cells, 60.4%; drop 1.27% VDD, 1.37% VSS; 138.7 mW; insertion 394.2 ps, SRAM advance 63.8 ps
     - `Sign-off of the repaired RTL <r8_record.rst>`_
   * - r9-release
     - layout at bf2f8a9, sign-off at 38c2be4
     - ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
     - +76.6 (sign-off)
     - 0
     - +19.3 SS, +16.9 TT, +8.6 FF (sign-off)
     - 0
     - 0 (sign-off drc and routing pass)
     - SIGNOFF PASS with the release bars, 30 passed, record check pass; r8-record's layout byte for byte; mutants 30 of 30 and 19 of 20
     - `Sign-off with the release bars at the head <r9_release.rst>`_
   * - r10-record
     - layout at 7e2bc40, sign-off at 4a913a4
     - ``make signoff SIGNOFF_FLAGS=--record`` with the 55 ps clock tree stage margin, layout built in a fresh clone
     - +96.2 (sign-off)
     - 0
     - +18.4 SS, +16.1 TT, +9.4 FF (sign-off)
     - 0
     - 0 (sign-off drc and routing pass)
     - SIGNOFF PASS, 29 passed, record written; margin-trial's layout byte for byte; 137,226 cells, 60.7%; drop 1.26% VDD, 1.39% VSS; 139.5 mW; insertion 357.1 ps, SRAM advance 60.7 ps; slack-correlation pass, check-views fails by 0.2 ps
     - `Sign-off with the 55 ps margin <r10_record.rst>`_
   * - margin-trial
     - aed5277 with the clock tree stage margin at 55 ps
     - routed layout and slack correlation
     - +93 (flow)
     - 0
     - +18 SS, +8 FF (flow)
     - 0
     - 0 router violations
     - 137,226 cells, 60.7%; worst loss from the tree 41.5 ps (slack-correlation pass at 55 ps); insertion 357.1 ps, SRAM advance 60.7 ps; not signed off
     - `Sign-off of the repaired RTL <r8_record.rst>`_
   * - r11-record
     - layout at 86a489f, sign-off at a8763d3
     - ``make signoff SIGNOFF_FLAGS=--record`` on the RTL with review findings R34 to R37 fixed, layout built in a fresh clone
     - +106.6 (sign-off)
     - 0
     - +23.9 SS, +15.9 TT, +9.4 FF (sign-off)
     - 0
     - 0 (sign-off drc and routing pass)
     - SIGNOFF PASS, 29 passed, record written; 104,428 cells at synthesis, 137,332 routed, 60.7%; drop 1.24% VDD, 1.31% VSS; 137.0 mW; insertion 342.9 ps, SRAM advance 46.0 ps; slack-correlation (worst loss 16.7 ps) and check-views pass, clock-aims fails
     - `Sign-off of the RTL with R37 fixed <r11_record.rst>`_
   * - copies8-trial
     - e27784b with ins-trial's gate copies at 8 registers
     - clock tree on close-r4's placement
     - +70 (flow, estimated)
     - 0
     - +14 SS, +6 FF (flow)
     - not run
     - not run
     - 127,115 cells, 59.5%; 43 gate copies; insertion 314.4 ps, SRAM advance 56.3 ps
     - `Clock taps <clock_taps.rst>`_
   * - lane3-trial
     - copies8-trial with a placement region for lane 3's data registers
     - placement and clock tree
     - +82 (flow, estimated); -130 at placement
     - 0
     - +16 SS, +6 FF (flow)
     - not run
     - not run
     - 128,287 cells, 59.7%; insertion 317.2 ps, SRAM advance 59.7 ps
     - `Clock taps <clock_taps.rst>`_
   * - lanes03-trial
     - lane3-trial with a region for lane 0 as well
     - placement and clock tree
     - +53 (flow, estimated); -58 at placement
     - 0
     - +12 SS, +6 FF (flow)
     - not run
     - not run
     - 126,327 cells, 59.2%; insertion 359.5 ps, SRAM advance 78.2 ps
     - `Clock taps <clock_taps.rst>`_
   * - bigbuf-trial
     - copies8-trial with trees of BUFx12f, BUFx16f and BUFx24 only
     - clock tree on close-r4's placement
     - +55 (flow, estimated)
     - 0
     - +19 SS, +6 FF (flow)
     - not run
     - not run
     - 128,221 cells, 59.5%; insertion 319.7 ps, SRAM advance 61.5 ps
     - `Clock taps <clock_taps.rst>`_
   * - far-trial
     - 59ff859 with the outer taps on trunk buffers of their own
     - clock tree on close-r4's placement
     - +87 (flow, estimated)
     - 0
     - +14 SS, +6 FF (flow)
     - not run
     - not run
     - 130,663 cells, 59.9%; insertion 342.8 ps, SRAM advance 54.6 ps
     - `Clock taps <clock_taps.rst>`_

Synthesis slacks come with ideal clocks and wires estimated by fan-out, before
any repair. Placement slack is after placement repair, with ideal clocks.
Figures marked flow come from the layout's own timing on extracted wires;
the sign-off runs time each mode and corner on their own.
