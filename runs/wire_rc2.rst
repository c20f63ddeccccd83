Wire C priced by sign-off's extractor
=====================================

Kit setup derives the flow's wire C per layer from 952 reference wires,
which it extracts with the kit's rules (Wire RC, section The derivation).
Until now the router's extraction priced them, while the routed stages and
sign-off time on OpenROAD's extraction of the DEF. The two read different C
from the same rules, so on close-r3 the wire check found the flow's C high by
5% to 12% on M2, M4 and M5 (review item R33).

The change
----------

In the trial, kit setup runs OpenROAD's extractor on the reference wires, in a session
of its own, as the stages' extraction does. The trial ran it as a patch on
commit 9ab1d37; the flow takes it from commit 6f77739 on, together with a
new clock tree that keeps the SRAM advance (runs/clock_taps.rst, SLVT tree
and split centre). The make variable ``OPENROAD`` names the extractor. The reference wires, their positions and the
weighting are the same as before.

OpenROAD's extraction does not see metal five layers away from a wire. A
plane or a crossing wire on M7 leaves an M2 wire's C exactly as it is with
no metal above, and the same holds for M3 under M8, M4 under M9 and M6 over
M1. The reach of such a crossing wire came out as 0/0, and kit setup stopped.
Such a layer now gets no reach. This changes nothing in the weighting,
because its references price the same as those with no plane.

Per-layer C
-----------

The flow's C, in fF/um, and the wire check's extracted C over the flow's C
on each layout:

.. list-table::
   :header-rows: 1

   * - Layer
     - Router-priced
     - OpenROAD-priced
     - Change
     - Extracted/flow, close-r3
     - Extracted/flow, wirec2-trial
   * - M2
     - 0.2146
     - 0.1937
     - -9.7%
     - 0.884
     - 0.985
   * - M3
     - 0.1704
     - 0.1572
     - -7.7%
     - 0.953
     - 1.033
   * - M4
     - 0.2106
     - 0.1965
     - -6.7%
     - 0.947
     - 1.026
   * - M5
     - 0.2052
     - 0.1971
     - -3.9%
     - 0.941
     - 0.981
   * - M6
     - 0.2158
     - 0.2077
     - -3.8%
     - 0.955
     - 0.980
   * - M7
     - 0.2000
     - 0.2006
     - +0.3%
     - 0.997
     - 0.990

R is unchanged, since it comes from the rules alone. The estimates before
routing move with C. Signal wires go from 0.2126 to 0.1951 fF/um horizontal
and from 0.1878 to 0.1772 vertical, clock wires from 0.2132 to 0.2021 and from
0.2026 to 0.1989. Of the references, OpenROAD's extraction reads M2 wires
over M1 up to 34% lower than the router's, and the short wires that price
the segment ends 13% lower on average. Wires with no metal around read the
same in both.

The layout
----------

Run wirec2-trial is ``make layout THREADS=4 ROUTE_THREADS=4`` from synthesis
to GDS with the new kit. Synthesis reads the same wire RC and gave 102,728
cells with -114 ps of worst slack by its own estimate, where the earlier
netlist had 102,695 cells and -57 ps. Run close-r3 kept close-r1's stages up
to the route, which ran at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - close-r3
     - wirec2-trial
   * - Placement
     - setup WNS, TNS (ideal clocks)
     - -97 ps, -3,530 ps
     - -7 ps, -36 ps
   * - Placement
     - cells, SLVT cells, utilization
     - 118,867, 16,125, 58.1%
     - 117,288, 13,981, 57.7%
   * - Clock tree
     - setup at SS, hold at SS and FF
     - +46, +11, +6 ps
     - +62, +15, +6 ps
   * - Clock tree
     - cells, least SRAM advance at FF
     - 133,164, 81.1 ps
     - 131,008, 67.8 ps
   * - Global route
     - setup at SS, hold at SS and FF
     - +30, +13, +6 ps
     - +62, +15, +7 ps
   * - Global route
     - cells, overflow
     - 137,452, 0
     - 134,101, 0
   * - Route
     - setup at SS, hold at SS and FF (extracted)
     - +81, -1, -6 ps
     - +92, +3, -4 ps
   * - Route
     - router violations
     - 0
     - 0
   * - ECO
     - rounds, worst hold at FF after each
     - 2, 4.0 and 7.1 ps
     - 1, 7.5 ps
   * - ECO
     - cells added, moved or resized
     - 4,239 and 481
     - 2,414
   * - Final
     - cells, cell area, utilization
     - 141,782, 22,326.3 um2, 61.2%
     - 136,343, 21,837.6 um2, 60.5%
   * - Final
     - setup at SS, hold at SS and FF
     - +84, +17, +7 ps
     - +92, +21, +8 ps
   * - Clock report
     - insertion at SS, port register window, least SRAM advance at FF
     - 424.8, 27.9, 62.8 ps
     - 379.3, 12.3, 53.7 ps

The lower C took placement from -97 ps to -7 ps with ideal clocks, with 231
fewer buffers from its repair. The block ends with 5,439 fewer cells. The ECO
stage added 2,242 cells where close-r3's added 4,330, and it kept the hold
margin in one round::

    eco: round 1, 2414 cells added, moved or resized, 3782 nets rerouted
    eco: round 1, worst hold 7.5 ps at FF, worst setup 92.4 ps
    eco: 0 router violations
    final: 0 router violations, 0 antenna violations

The clock report misses one aim that close-r3 met. The least SRAM advance at
FF is 53.7 ps at ``u_wrbuf3.u_sram0.u_macro``, under the 60 ps aim::

    SRAM advance at FF at least 60 ps: missed (least 53.7 ps)
    Insertion aimed under 300 ps at SS: missed

The clock tree stage had estimated 67.8 ps for it. Insertion at SS fell by
45.5 ps, and the SRAM clocks did not follow by as much. Both layouts miss the
insertion aim.

Checks on the final layout
--------------------------

``make rc-correlation`` passes on every layer::

    layer     wire_um    R_flow    R_extr   ratio    C_flow    C_extr   ratio  verdict
    M2         227875     29.71     29.71   1.000    0.1937    0.1907   0.985  ok
    M3         339179     31.29     31.28   1.000    0.1572    0.1623   1.033  ok
    M4         354135     18.04     18.03   1.000    0.1965    0.2017   1.026  ok
    M5         352556     18.99     18.99   1.000    0.1971    0.1934   0.981  ok
    M6         409627     11.88     11.88   1.000    0.2077    0.2035   0.980  ok
    M7         241254     12.51     12.50   1.000    0.2006    0.1985   0.990  ok
    Whole block: extracted C of these nets 369.4 pF, 0.998 times the flow's layer values over their routed lengths
    rc_correlation: M2 M3 M4 M5 M6 M7 within 5% of the flow's values

The extracted C per layer is within 1.3% of close-r3's on every layer, so the
layout's own wires moved it little. M3 has the least margin now, with the
extraction 3.3% above the flow's value.

``make slack-correlation`` passes, and the routed slack now follows the
clock tree stage more closely::

                 post_cts     routed     change
    mean            116.5      166.0       49.6
    worst            62.1       92.4      -11.6
    slack_correlation: all 1000 endpoints within 40 ps of their slack after the clock tree

On close-r3 the mean gain was 58.0 ps and the worst loss 28.1 ps.
``make check-final`` passes 13 of 13 items.

Position of the reference wires
-------------------------------

With OpenROAD's extractor the C of a reference depends on where it lies,
which it did not with the router's. We crossed a 4 um M2 wire with a 2 um M3
wire at 161 offsets. The crossing added 0.0028 fF or 0.0056 fF, about half
the time each, where the router's extraction added 0.0038 fF at every
offset. With both wires on their tracks it added 0.0056 fF every time. In
kit setup the crossing reach therefore comes out as about 2 or about 4
widths from one layer pair to the next (it was 2.0 to 3.0).

A separate run of kit setup, with every reference wire moved onto its
tracks (cells of 8.64 um), gave every reach as 3.9 to 4.0 widths and C of
0.2026, 0.1655, 0.2036, 0.2010, 0.2067 and 0.2030 fF/um on M2 to M7.
Against this layout's extraction M2 would then read 0.941, outside the 5%
limit. The committed kit keeps the old positions, which match the routed
block better, but the derivation is now sensitive to them by up to 5.3%
(M3). That variant was not laid out.

Not run
-------

Sign-off was not run on this layout. Of the project's own checks only the
three above ran, so clock aims, scan shift, reset from X and the views
check are open, and the clock report above shows that the clock aims check
would fail on the SRAM advance. Equivalence was not run on the new netlist.
The fault cases of the wire and slack checks were not run again. The route
ran at 4 threads, and close-r3's at 8.

In the flow: close-r4
---------------------

Run close-r4 (commit ef12c11, runs/clock_taps.rst) is the first layout of
the flow with the new wire C, from an empty build folder. Synthesis wrote
the netlist of wirec2-trial again, byte for byte, and the tree is the new
SLVT tree. The wire check passes on it too, so the derived C now holds on
two layouts::

    layer     wire_um    R_flow    R_extr   ratio    C_flow    C_extr   ratio  verdict
    M2         229093     29.71     29.71   1.000    0.1937    0.1908   0.985  ok
    M3         339463     31.29     31.28   1.000    0.1572    0.1621   1.031  ok
    M4         357849     18.04     18.03   1.000    0.1965    0.2019   1.027  ok
    M5         354610     18.99     18.99   1.000    0.1971    0.1933   0.981  ok
    M6         412400     11.88     11.88   1.000    0.2077    0.2037   0.981  ok
    M7         242129     12.51     12.51   1.000    0.2006    0.1986   0.990  ok
    Whole block: extracted C of these nets 371.6 pF, 0.998 times the flow's layer values over their routed lengths
    rc_correlation: M2 M3 M4 M5 M6 M7 within 5% of the flow's values

The extracted C per layer moved by 0.2% at most from wirec2-trial's.
``make slack-correlation`` passes with a worst loss of 20.6 ps against the
40 ps margin (mean gain 41.7 ps), and ``make check-final``, ``make
scan-shift``, ``make reset-x`` and ``make check-views`` pass on close-r4.
The clock aims check fails on the insertion (341.2 ps) and on the least SRAM
advance (46.0 ps at FF), as runs/clock_taps.rst explains.
