Wire RC and stage margins
=========================

The flow's wire C came from the platform's fit of OpenRCX on other designs.
On final-r1 the project's check read it 6% to 34% low on five of the six
signal layers, and the fit had moved by up to 13% between two layouts. The
same layout lost one endpoint by more than the clock tree stage's 40 ps
margin (``u_rsp_port0.skid_count_q[2]``, 45.2 ps).

The check
---------

The check had split each net's extracted C over its layers by least squares.
That split was not a per-layer C: on final-r1 it put M3 20% too high and M2
and M5 to M7 10% to 13% too low, and no value that stays the same from one
layout to the next could have passed it on M3. Each layer's C now comes from
an extraction with that layer's rules alone (the others scaled down a
millionfold, since the extractor stops on tables of zeros). The layers add up
to 0.998 of the full extraction on close-r1, and the check fails when that
sum is off by more than 1%. It was seen to fail at 0.966 with one layer's
extraction fed in twice, and ``make rc-correlation-fault`` still fails on a
scaled layer (M5 R 0.909, C 0.899).

The derivation
--------------

Kit setup now extracts about 950 reference wires with the kit's rules (5 s)
and weights their C by four figures of the block's track usage, kept with the
block's layout settings (``flow/caerleon_cms/track_usage.tcl``). The plan,
section Wire R and C, gives the model. Synthesis reads the same wire RC, so
the netlist moved from 102,415 to 102,695 cells.

.. list-table:: Extracted C over the flow's C, by the per-layer check
   :header-rows: 1

   * - Layer
     - Platform's fit, final-r1
     - Derived, final-r1
     - Derived, grid-trial
     - Derived, exp-c
     - Derived, close-r1
   * - M2
     - 1.191
     - 1.024
     - 1.033
     - 1.042
     - 1.037
   * - M3
     - 1.121
     - 1.013
     - 1.011
     - 1.022
     - 1.023
   * - M4
     - 1.112
     - 1.000
     - 1.003
     - 1.003
     - 1.002
   * - M5
     - 1.183
     - 0.989
     - 1.000
     - 0.991
     - 0.989
   * - M6
     - 1.218
     - 0.994
     - 0.999
     - 1.020
     - 1.021
   * - M7
     - 1.339
     - 0.985
     - 1.003
     - 1.006
     - 1.002

R lies within 0.1% on every layer. final-r1 and grid-trial were routed with
the platform's fit and only extracted against the derived values; exp-c and
close-r1 were laid out with the derived values. M2 has the least margin,
because its wires are short and bunch.

Margins
-------

With C right, the estimates before routing are slightly pessimistic. On run
exp-c (derived C, the four central taps of final-r1) the routed slack of the
1,000 worst endpoints after the tree was 46.5 ps better on average, yet five
endpoints lost more than 40 ps, the worst 51.0 ps::

    u_req_xbar.push_entry[2]$_DFFE_PP_/D     120.9      70.0     -51.0
    slack_correlation: 5 endpoints lost more than 40 ps after the clock tree

Their routed paths end in hold buffers that global routing and the ECO stage
added (three BUFx2 on that endpoint, 61 ps), where the paths cross from one
tap's tree to another's and setup slack was to spare. With a tap for each
logic column (run close-r1) fewer paths cross trees::

    mean            114.4      162.9       48.5
    worst            46.3       81.1      -31.3
    slack_correlation: all 1000 endpoints within 40 ps of their slack after the clock tree

So the margins stay at 40 ps after the tree, 20 ps after global routing and
10 ps in the ECO stage, with their derivation in the plan (section Stage
margins).

.. list-table::
   :header-rows: 1

   * - Run
     - Wire C
     - Worst loss after the tree (ps)
     - Endpoints beyond 40 ps
     - Cells, routed
   * - final-r1
     - platform's fit
     - 45.2
     - 1
     - 136,576
   * - exp-c
     - derived
     - 51.0
     - 5
     - 146,262
   * - close-r1
     - derived
     - 31.3
     - 0
     - 138,992

The higher C made placement read -97 ps (ideal clocks) where grid-trial read
-10 ps on the same grid. close-r1 has 138,992 cells against 131,905 in
grid-trial, with 4,016 more repair buffers and 2,797 more hold buffers. It
also has the new clock tree, so these runs don't separate the two causes.

Against sign-off's extraction
-----------------------------

The wire check above compared the flow's values with the router's own
extraction, on which kit setup also priced the reference wires. Since
close-r3 the routed stages time on OpenROAD's extraction of the DEF, which
equals sign-off's (Hold margin), and the check now extracts the same way.
On close-r3 the flow's C is then high on three layers::

    layer     wire_um    R_flow    R_extr   ratio    C_flow    C_extr   ratio  verdict
    M2         229608     29.71     29.71   1.000    0.2146    0.1897   0.884  FAIL C
    M3         345588     31.29     31.28   1.000    0.1704    0.1623   0.953  ok
    M4         374252     18.04     18.03   1.000    0.2106    0.1995   0.947  FAIL C
    M5         363625     18.99     18.99   1.000    0.2052    0.1931   0.941  FAIL C
    M6         438225     11.88     11.88   1.000    0.2158    0.2061   0.955  ok
    M7         254791     12.51     12.50   1.000    0.2000    0.1994   0.997  ok
    Whole block: extracted C of these nets 385.7 pF, 0.947 times the flow's layer values

The same layout read C within 4% by the router's extraction. The two
extractors share the rules but not the result: over the whole block the
router's reads 425.3 pF and OpenROAD's 397.2 pF (close-r2). A flow C that is
high makes estimates before routing pessimistic for setup. The fix is to
price the reference wires with the same extractor in kit setup, which
changes every stage from placement on, so it was not made in this round.
It was tried as run wirec2-trial (Wire C priced by sign-off's extractor):
the wire check then passes on every layer, and the least SRAM clock advance
falls to 53.7 ps at FF, under its 60 ps aim.
