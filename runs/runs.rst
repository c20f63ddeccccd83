Runs
====

One row for each run that decided something. Timing is at SS in mode
``func``. Cells are the instances of the database at that stage, taps, tie
and filler cells included, SRAMs excluded. Each row names the commit that the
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

Synthesis slacks come with ideal clocks and wires estimated by fan-out, before
any repair. Placement slack is after placement repair, with ideal clocks.
