First route
===========

The whole back end ran once on the synth-q6 netlist (run route-q6, commit
927aa5e, ``make layout`` with 4 threads and 8 for routing): floorplan, scan
swap and stitching, placement, the clock tree, repair at SS and FF, global
routing and detailed routing. Detailed routing stopped with 813 violations,
so the ECO stage, fill and GDS did not run.

.. image:: pictures/first_route.png
   :width: 560

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at SS
     - Hold at SS and FF
     - Other
   * - Placement
     - 112,138
     - -51 ps (ideal clocks)
     - not run
     - core 340.42 x 226.80 um, 57.0%
   * - Clock tree and repair
     - 127,454
     - +70 ps
     - +14 ps and +5 ps
     - SLVT 3.6%
   * - Global route and repair
     - 134,507
     - -40 ps
     - +12 ps and +6 ps
     - no overflow, 60.2%
   * - Detailed route
     - 134,507
     - not extracted
     - not extracted
     - 813 violations left

The router's own diagnosis names the M6 wires over the SRAM columns:

.. code-block:: text

   5_2_route.log
   Violations left: 249 Short on M6, 208 Lef58EolKeepOut on M6,
     74 Lef58SpacingEndOfLine on M6, 52 DeadEnd, 45 Cut Spacing on V5,
     32 Metal Spacing on M6, 25 Cut Spacing on V6, 20 Lef58EolKeepOut on M5.
   [WARNING DRT-9910] 813 violations are left after 8 rounds
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (921 to 921 in
     16 passes). Cure: fewer wires over blocks (most over
     u_rdbuf2.u_sram0.u_macro)

Global routing reported M6 at 45% overall and no overflow, so the problem is
local: the east-west crossings meet the M6 power straps over the columns,
which the grid keeps at two pairs per SRAM for the drop. Design review finding
R12 predicted this layer as the tight one. An earlier run of the same stages
on the first synthesis netlist (116,433 cells, RTL before its first commit,
core 349.92 x 233.28 um) routed with no violations, met setup by 60 ps and
hold by 12 and 6 ps after its ECO stage, which shows that the tighter core of
the smaller netlist is what tipped M6 over.

Clock tree (design review findings R10, R13, R15)
-------------------------------------------------

``scripts/clock_report.tcl`` on the tree of this run, mode ``func``:

.. code-block:: text

   corner    registers       mean   early_by    late_by     window  insertion
   SS             3958      389.3       33.3       30.7       33.3      453.2
   FF             3958      251.3       19.1       21.8       21.8      302.2
   Port registers aimed within 30 ps of their mean: missed
   Insertion aimed under 300 ps at SS: missed
   SRAM advance at FF at least 60 ps: missed (least 46.2 ps)

Sign-off's port-register window on ASAP7 is 5% of the period or 30 ps, so the
33.3 ps at SS would fail it. The trunk takes about 140 ps at SS to reach the
four taps, and the trees below wait for the gated branches, which gives the
453 ps of insertion.

One attempt followed, with the SRAM grid's M6 straps at one pair per SRAM
(pitch 46.8 um) instead of two and nothing else changed. Its placement and
clock tree came out alike (+20 ps of setup after the tree), but global
routing then left one track of overflow and reported a quarter of the die
asking for more tracks than detailed routing can fill, up to 149% near
(76, 157) um in the west logic column. Thinning M6 over the SRAMs alone does
not free enough room, and the attempt was not kept.

Next
----

Thin the M6 straps over the SRAM columns or move them between the SRAM pin
rows, and rerun from the grid with the drop estimate beside it, since the
drop is already over 2%. Then the ECO stage, fill, GDS and the first full
sign-off run. The clock trunk needs a shorter path to the taps, and the
SRAM advance a source closer to the taps.
