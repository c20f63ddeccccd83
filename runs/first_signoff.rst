First sign-off
==============

This record covers the step from the first route, which stopped with router
violations, to the first complete sign-off run of the full-size design in
both modes. Three layouts and two sign-off runs decided it.

.. image:: pictures/final_r1.png
   :width: 560

Routing channel between the buffers (run route-ch)
--------------------------------------------------

The 813 router violations of run route-q6 sat within 5 um of the pin edges
of the east SRAM pair, 224 to 229 um and 287 to 290 um in x, and between 60
and 140 um in y. Counting the nets whose pins lie on both sides of a pair
showed 2,318 crossings of the east pair and 1,993 of the west one, and 733 of
the east crossings started within the 20 um band at 100 to 120 um, where the
return crossbar's lanes 2 and 3 had been split across the pair. Over the
SRAMs only M6 runs east to west, so these nets dropped to the pins through
the vias at the pair's edges.

The fix splits each SRAM stack between its write buffer and its read buffer
with a 15.12 um channel, at the height of the crossbars, so the crossings
there get M2 to M7. On the same synth-q6 netlist:

.. list-table::
   :header-rows: 1

   * - Stage
     - route-q6
     - route-ch
   * - Placement setup WNS at SS
     - -51 ps
     - +19 ps
   * - Setup WNS after global route
     - -40 ps
     - +74 ps
   * - M6 usage at global route
     - 45.4%
     - 40.0%
   * - Router violations
     - 813 after 8 rounds
     - 0, detailed route in 3 minutes
   * - GDS
     - not made
     - made, 132,671 cells and 169,028 fill cells

Sign-off of route-ch (run full1)
--------------------------------

The first full run passed lock, design, size, placement, grid, LVS, coverage,
bench, macros, corners, routing, DRC (90 minutes of the run) and mutants. It
was stopped after two hours, in the constraint audit. What it found:

.. code-block:: text

   ERROR equiv  yosys exited with 1: final.v:451361: ERROR: Cannot add cell
     `\clock_middle' because a signal with the same name was already created
   FAIL  parasitics  24 of 139015 loaded nets have no or partial parasitics:
     clock_middle, clock_root, clock_spine0, clock_spine1, clock_sram0 and 19 more
   FAIL  slack  hold/func/FF: -0.010444 ns, u_req_port3.data_q[188] to
     u_req_port3.g_queue[0].entry_q[188]; 80 of 61558 endpoints miss
   FAIL  electrical  slew/func/SS: 3 pins over; worst _150147_/A1 0.3535 ns
     (at most 0.32); port_buffers: 2 ports meet logic with no buffer or pad
     between: rp0_rsp_ready, rp2_rsp_ready

The trunk and SRAM clock nets had taken their buffers' names, which a Verilog
netlist can't hold. That stopped every netlist check (rtl, structure,
crossings, equiv, power, ir, gatesim), and the 24 nets were timed with no
wires. The hold miss came from that: its launch and capture sat under
different taps, 67 ps apart without the trunk's wires. With the nets renamed
(run ch2-timing, parasitics and slack only), the same placement read +4.4 ps
of hold at FF, where the flow reads +1 ps. A first answer to the miss, a 20 ps
hold margin from the clock tree on, had added 26,000 buffers, and 15 ps in
the ECO stage alone 14,400 (run r5-timing, 149,277 cells), so the margin stays
at 5 ps.

The two unbuffered ports had no hold buffer by chance, since synthesis
buffers no port. Placement now buffers every port (3,929 buffers). The slew
miss was a repeater that met the limit by the estimate and not once
extracted, so the ECO stage now repairs slew and load on the extracted wires
with a 10% margin before hold and setup. The same repair, with the enable's
case analysis lifted, serves the scan enable tree, whose leaves broke the
slew limit in run r5-timing (38 SE pins at 0.338 ns).

The frozen RTL (run final-r1)
-----------------------------

The RTL changes of the second review went in before the last layout. The
frozen netlist has 102,415 cells. The layout came out as follows (flow
figures, extracted in the ECO and final stages):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at SS
     - Hold at SS and FF
     - Other
   * - Placement
     - 116,508
     - -62 ps (ideal clocks)
     - not run
     - 57.3%, port buffers included
   * - Clock tree and repair
     - 130,348
     - +48 ps
     - +16 ps, +5 ps
     -
   * - Global route and repair
     - 135,195
     - +83 ps
     - +14 ps, +6 ps
     - no overflow, M6 41.0%
   * - Detailed route
     - 135,195
     - +83 ps
     - +14 ps, +6 ps
     - 0 violations
   * - ECO and final
     - 136,576
     - +82 ps
     - +18 ps, +5 ps
     - 1,562 cells changed, 0 violations, 173,678 fill cells, 60.6%

Sign-off of final-r1 (run full2)
--------------------------------

The run (``signoff run signoff/caerleon_cms.toml -j 8``, started from commit
7158535 with the configuration of commit cc11ce7 less its ``[[allow]]`` entry
for the up_valid inputs, and the pending list as it stood at commit
55446de, with no row for mutants, the drop or the record) took
2 h 58 min. Its verdict lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 102 s
   PASS  size         2 of 2 items passed, 127 s
   FAIL  structure    5 of 6 items passed, 186 s
   PASS  placement    4 of 4 items passed, 368 s
   PASS  bench        15 of 15 items passed, 373 s
   PASS  grid         7 of 7 items passed, 442 s
   PASS  coverage     3 of 3 items passed, 453 s
   PASS  crossings    2 of 2 items passed, 603 s
   PASS  equiv        6 of 6 items passed, 654 s
   PASS  macros       7 of 7 items passed, 1242 s
   PASS  rtl          6 of 6 items passed, 1371 s
   PASS  lvs          7 of 7 items passed, 1492 s
   PASS  electrical   13 of 13 items passed, 1948 s
   PASS  parasitics   3 of 3 items passed, 1953 s
   PASS  slack        36 of 36 items passed, 1967 s
   PASS  corners      11 of 11 items passed, 1967 s
   PASS  power        3 of 3 items passed, 2732 s
   PASS  gatesim      24 of 24 items passed, 3059 s
   FAIL  ir           0 of 2 items passed, 3250 s
   PASS  routing      6 of 6 items passed, 3600 s
   PASS  drc          3 of 3 items passed, 4950 s
   FAIL  mutants      1 of 2 items passed, 5092 s
   PASS  exceptions   3 of 3 items passed, 10691 s
   PASS  clocks       10 of 10 items passed, 10693 s
   PASS  constrained  19 of 19 items passed, 10694 s
   PASS  sdc          20 of 20 items passed, 10698 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       9 of 10 items passed, 0 s
   SIGNOFF FAIL caerleon_cms (not signed off): 25 passed; failed: mutants, structure,
     ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

Setup and hold, the worst path of each mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack
     - Hold slack
   * - func
     - SS
     - +94.2 ps, rst_n to u_req_port0.rp_req_ready
     - +18.6 ps
   * - func
     - TT
     - +217.2 ps
     - +12.9 ps
   * - func
     - FF
     - +282.8 ps
     - +6.1 ps, ch2_up_data[216] to u_ret_xbar.up_data_q[728]
   * - shift
     - SS, TT, FF
     - +6.48 ns, +6.61 ns, +6.67 ns
     - as func

What failed, and why:

* ``structure``: the four ``up_valid`` inputs are unread, which the
  interface specification allows (Upstream returns: the switch takes each beat
  at the cycle it expects, whatever ``up_valid`` is). The ``[[allow]]`` entry
  came after the run started. ``--only structure`` with it passed, 7 of 7
  (run structure-check).
* ``ir``: 2.69% on VDD and 3.11% on VSS against 2%, worst at the top edge
  near (221, 228) um. The landings' last rows lie 14 um (supply) and 39 um
  (ground) below that edge, and the port buffers of the channel pins sit
  there. The review stage's own estimate read 1.88% and 2.26% on the same
  placement, so it is no guide to the check. Open.
* ``mutants``: 25 of 30 against 26 on the draw of the frozen RTL. Open; the
  row was added to the pending list after the run started.
* ``record``: runs/signoff.csv held only the figures of a partial recorded
  run (run record1: design, size, placement, routing, parasitics, corners and
  slack), so 11 figures of the bench and power were missing. Open until a
  full run is recorded.

Everything else passed, among them equivalence, LVS, DRC, routing,
electrical, clocks (port registers within sign-off's window at every
corner), sdc, constrained and exceptions. The constraint audit took most of
the run's three hours, single-threaded for each mode. The run's figures:

.. code-block:: text

   setup_slack_ns=0.094213 hold_slack_ns=0.006112 period_ns=1.111
   power_mw=138.63 synth_cells=1.024e+05 cell_area_um2=21687
   core_area_um2=77206 die_area_um2=79675 wire_length_um=2.032e+06
   bench_read_gbps=115.21 bench_channel_read_gbps=28.8
   bench_r8_streams_gbps=96.26 timed_endpoints=1.2834e+05 exceptions=2

The project's own checks on final-r1
------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Seen to fail on
   * - Floorplan, pins, macros, chains, SLVT share, layers (``make check-final``)
     - 13 of 13 pass, SLVT 5.2% of the logic cells
     - a moved pin, and every third LVT cell made SLVT with one chain fewer
   * - Scan shift (``make scan-shift``)
     - pass, 16 chains of 1,788 to 1,789, 28,611 flops
     - a swapped link and a cut link
   * - Reset, four states (``make reset-x`` on final.v, ``make reset-x-rtl``)
     - pass on both
     - an output register left without reset
   * - Clock aims (``make clock-aims``)
     - missed: port-register window 40.5 ps at SS (aim 30), insertion
       420 ps (aim 300), least SRAM advance 30.6 ps at FF (aim 60)
     - this layout
   * - Wire R and C against OpenRCX (``make rc-correlation``)
     - R within 0.1% on M2 to M7, C missed on five layers
     - M5 values scaled by 1.1
   * - Post-route against post-CTS slack (``make slack-correlation``)
     - 1 of 1,000 endpoints lost more than 40 ps
     - a margin of 0

The scan shift first failed on its link trace, at a clock inverter that setup
repair had put on a link of chain 12, although the chain shifted its pattern.
The trace now counts clock inverters as inverters.

.. code-block:: text

   layer     wire_um    R_flow    R_extr   ratio    C_flow    C_extr   ratio  verdict
   M2         208394     29.71     29.71   1.000    0.1845    0.1957   1.060  FAIL C
   M3         338529     31.29     31.28   1.000    0.1540    0.2066   1.342  FAIL C
   M4         372013     18.04     18.03   1.000    0.1894    0.2164   1.142  FAIL C
   M5         365662     18.99     18.99   1.000    0.1716    0.1787   1.041  ok
   M6         416066     11.88     11.88   1.000    0.1761    0.1880   1.067  FAIL C
   M7         249430     12.51     12.51   1.000    0.1470    0.1763   1.199  FAIL C

The flow's C comes from the kit's fit on other designs and is low on most
layers, which also explains part of what the endpoints lose after the tree
(u_rsp_port0.skid_count_q[2], 127.7 to 82.5 ps). The per-layer split of the
fit moved by up to 13% between route-q6 and final-r1, so the fit itself needs
a steadier form, for example nets that run mostly on one layer, before the
kit settings are derived from the rules at this block's track usage.

Next
----

The drop is highest along the top edge, where the channel pins' port buffers
sit past the last rows of landings (worst 18.8 mV on VDD and 21.8 mV on VSS
in the top 29 um, against 11.5 mV at most elsewhere). The M9 and M8 mesh
needs more metal toward the north and south edges, or the landing model its
rows closer to them, which the memory host's package would have to confirm.
Derive the wire C from the extraction rules at the block's track usage and
rerun the correlation. Bring the clock insertion and the port-register window
down with more taps, one for each logic column, and move the SRAM clock
sources after repair. Raise the mutants to the bar with tests of the pick
order.
