Release 1.0
===========

Release 1.0 is commit bbc24e0, the layout of run close-r3 with its views
committed. Both runs below were made on one clean checkout of that commit
(``git clone`` of the repository, ``build/`` an empty folder), on the same
machine and at the same time.

Run release-make
----------------

``make signoff SIGNOFF_FLAGS=--record`` rebuilt the kit settings, synthesis,
the layout to GDS and the views in 30 minutes. The layout came out byte for
byte equal to close-r3 (``3_place.def``, ``5_2_route.def``, ``5_3_eco.def``,
``final.def``, ``final.v`` and the picture were compared). The sign-off run
that followed (``-j 8 --record``) printed::

    PASS  rebuilt      4 of 4 items passed, 27 s
    PASS  lvs          7 of 7 items passed, 1059 s
    PASS  equiv        6 of 6 items passed, 1377 s
    PASS  slack        36 of 36 items passed, 1752 s
    ERROR routing      5 of 6 items passed, 2244 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 95 STEP 2428 ;; see .../routing/tile17-3.log
    PASS  gatesim      24 of 24 items passed, 2728 s
    PASS  power        3 of 3 items passed, 2783 s
    PASS  ir           2 of 2 items passed, 3290 s

with 21 checks passed in all (lock, rebuilt, size, design, placement,
structure, grid, coverage, crossings, bench, lvs, rtl, equiv, macros,
parasitics, electrical, slack, corners, gatesim, power and ir, with frozen
and antenna not applicable). The kernel's out-of-memory killer stopped one
DRC tile of the routing check (11.7 GB) and, 26 minutes later, the sign-off
process itself (10 GB)::

    Out of memory: Killed process 14548 (openroad.bin) ... anon-rss:11694216kB
    Out of memory: Killed process 9207 (python3) ... anon-rss:10037012kB

The release run, the wire check of the previous section and a CI dry run
shared the 47 GB of the machine at the time. The run reached no verdict and
wrote no figures, so ``runs/signoff.csv`` is still that of run full3. Make
then ran the project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-final``
     - pass, 13 of 13
   * - ``clock-aims``
     - fail on the insertion only: window 27.9 ps at SS (aim 30), insertion
       424.8 ps at SS (aim 300), least SRAM advance 62.8 ps at FF (aim 60)
   * - ``scan-shift``
     - pass, 16 chains of 1,788 to 1,789 flip-flops, 2,045 shift cycles
   * - ``reset-x``
     - pass on the final netlist
   * - ``rc-correlation``
     - pass against the router's extraction, C within 3.7% and R within
       0.1% (the check of this commit; against sign-off's extraction it
       fails, Wire RC)
   * - ``slack-correlation``
     - pass, all 1,000 endpoints within 40 ps, worst loss 28.1 ps
   * - ``check-views``
     - fail at one row of 94: the SS model's setup at ``rp3_rsp_ready``
       (fall) is 12.9 ps above flat timing, against 11.1 ps allowed

Run release-1.0
---------------

``signoff run signoff/caerleon_cms.toml --release -j 6 --out
build/signoff/release`` on the same checkout and layout, started once the
views were built:

It took 3 h 4 min and 13.3 GB at most, and ended in SIGNOFF PASS::

    PASS  rebuilt      4 of 4 items passed, 27 s
    PASS  lvs          7 of 7 items passed, 1033 s
    PASS  slack        36 of 36 items passed, 3000 s
    PASS  ir           2 of 2 items passed, 4269 s
    PASS  routing      6 of 6 items passed, 5052 s
    PASS  drc          3 of 3 items passed, 6434 s
    PASS  mutants      2 of 2 items passed, 6592 s
    PASS  exceptions   3 of 3 items passed, 10992 s
    PASS  clocks       10 of 10 items passed, 10995 s
    PASS  constrained  19 of 19 items passed, 10996 s
    PASS  sdc          20 of 20 items passed, 11002 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_read_gbps=115.21 bench_channel_read_gbps=28.8 bench_cycles=6987 ... synth_cells=1.0268e+05
             die_area_um2=79675 core_area_um2=77206 cell_area_um2=22118 wire_length_um=2.0895e+06 power_mw=140.1
             period_ns=1.111 setup_slack_ns=0.089495 hold_slack_ns=0.007551 timed_endpoints=1.2834e+05
    SIGNOFF PASS caerleon_cms: 30 passed; not applicable: frozen, antenna, levels, faults

Some items of the report:

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ir drop/VDD
     - 1.2296% (at most 2), 8.61 mV at ``clock_sram_tap2``
   * - ir drop/VSS
     - 1.4124% (at most 2), 9.89 mV at ``clkbuf_5_0_0_clock_tap0_net``
   * - clocks port_skew/func/SS
     - 0.0239 ns (at most 0.0556), 0 of 3,957 port registers over
   * - mutants all, control
     - 29 of 30 and 18 of 20 caught; survivors 21, 99 and 102 as in run
       mutants2
   * - goals die_area_um2
     - 79,675 (at most 79,676)
   * - record
     - every figure within 2% of ``runs/signoff.csv`` (run full3)

The release run did not record its figures, and the record run above was
lost, so ``runs/signoff.csv`` holds run full3's.

.. figure:: pictures/close_r3.png

   Release 1.0, the routed and filled layout (run close-r3).
