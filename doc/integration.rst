Caerleon-CMS integration notes
==============================

Caerleon-CMS goes into the memory host as one hard block, ``caerleon_cms``,
placed three times. Each instance is a flat layout of 344.736 x 231.120 um
with sixteen SRAMs inside, one clock, one reset and 16 scan chains. Its
signal pins sit on M4 and M5 at the die edge, its signals are routed on M2 to
M7, and its supply mesh on M8 and M9 is open for the host to land on. These
notes give what the top needs beyond the Caerleon-CMS interface
specification, which defines every port and its behaviour.

The layout figures below come from the layout of run r11-record and its
views, unless a row names another source. That layout was built from kit
setup to the views in a clean clone of commit 86a489f, whose RTL carries the
repairs of design review findings R34 to R37, with the flow and layout
settings of run r7-release and the clock tree stage's setup margin at 55 ps.
Run r11-record is ``make signoff SIGNOFF_FLAGS=--record`` in a second clean
clone at commit a8763d3, which adds those views. Against close-r3, the
layout of release 1.0, the kit prices the reference wires with OpenROAD's
extractor, synthesis writes its netlist from that kit, the clock tree is
built of SLVT buffers with two centre buffers, one for the west taps and one
for the east taps, and the ECO repairs hold to the block's margin plus 2 ps.
The final layout has 137,332 cells against close-r3's 141,782
(``reports/6_final.rpt``).

Figures of sign-off and of the views check that a paragraph gives for run
r5-record belong to the layout of the RTL before those repairs. That run
gave SIGNOFF PASS (Runs, row r5-record), and runs r6-signoff (commit
f5d75d8) and r7-release (commit 3b2464e, with the release bars) rebuilt its
layout byte for byte and gave the same figures (Runs, rows r6-signoff and
r7-release).

Two read-only scripts print the figures from the layout's files:
``scripts/integration_tables.py`` the pins, supply straps, scan chains and
model latencies, and ``scripts/port_clock.tcl`` the clock arrivals.


Views
-----

``make views`` writes the hand-off views of the final database into
``$(LAYOUT_DIR)/views`` (``build/layout/views`` by default). Each step runs
in a session of its own, with its log beside the views.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - File
     - Contents
   * - Layout
     - ``caerleon_cms.gds``
     - The merged GDS: the final DEF with the kit's cell layouts. The SRAM
       cell ``fakeram7_64x256`` stays empty, because the kit has no layout
       for it, so the top fills or black-boxes its 16 instances as it does
       its own SRAMs.
   * - Abstract
     - ``caerleon_cms.lef``
     - Outline, signal pins, the M8 and M9 supply straps as pins of ``VDD``
       and ``VSS``, and obstructions on M1 to M9, each cut back from the pins
       of its layer by the layer's spacing so that the top's router can
       reach every pin.
   * - Timing models
     - ``caerleon_cms_ss.lib``, ``caerleon_cms_tt.lib``,
       ``caerleon_cms_ff.lib``
     - Port checks, clock-to-output arcs and the clock tree path of
       ``clk_core``, one file for each corner.
   * - Netlists
     - ``caerleon_cms.v``, ``caerleon_cms_lvs.v``
     - The final netlist without taps, decaps and fillers, and the netlist
       with every cell and its supply pins, for LVS.
   * - Parasitics
     - ``caerleon_cms.spef``
     - OpenROAD's extraction of the final DEF with the kit's rules. The kit
       has one set of extraction rules, so the same SPEF serves every
       corner. On close-r3 it equals sign-off's SPEF except for the date
       line.
   * - Constraints
     - ``caerleon_cms_func.sdc``, ``caerleon_cms_shift.sdc``
     - Each mode written out in full, with nothing sourced. Port delays are
       given against the clock pin of a register whose arrival is nearest
       the mean (``-reference_pin``).

The timing models are written one corner a session. With several corners
loaded, the fast model took the slow corner's clock-to-output, which hides
hold at the top. They are written from an SDC of their own
(``caerleon_cms_model.sdc``) that keeps the clock, its uncertainty and the
derates, and drops the port delays, the drivers and the case analysis. A
driver on ``clk_core`` would be counted into every arc, about 25 ps on ASAP7,
and a top would then read hold 23 ps better than flat timing does (sign-off
documentation, section Closing). Without the case analysis one model serves
both modes, and the arcs of ``scan_en`` stay in it. The models carry the
derates in their port checks only, so the top applies its own derates to the
clock-to-output arcs.

The abstract and the three models are the views the top reads from a
checkout. ``make views-commit`` copies them into ``views/``, which is
committed and holds those of run r11-record (commit f18b93b). Sign-off's
``rebuilt`` check compares the committed files with the ones built in the
same ``make signoff`` run, Liberty figures within 1%.
The GDS, netlists, SPEF and SDC are rebuilt from the commit with
``make views``. ``make check-views`` reads every view back, compares the
pins of the abstract and the models with the netlist, and times the models
against flat timing (see Model against flat timing below).


Pins
----

Requester ports sit on the south edge and channel ports on the north edge,
each group under or over its own slice of the block, p0 and c0 in the west.
``clk_core`` and ``rst_n`` sit together at the middle of the south edge,
between ports 1 and 2. The scan inputs and ``scan_en`` are on the west edge
and the scan outputs on the east edge.

.. list-table:: Signal pins of run r11-record (``final.def``)
   :header-rows: 1
   :widths: 16 9 8 15 26 26

   * - Interface
     - Edge
     - Layer
     - Pins (in, out)
     - First and last pin centre (um)
     - First and last pin
   * - Requester 0
     - south
     - M5
     - 538 (259, 279)
     - 3.900, 81.228
     - ``rp0_req_valid``, ``rp0_stat_code[5]``
   * - Requester 1
     - south
     - M5
     - 538 (259, 279)
     - 93.900, 171.228
     - ``rp1_req_valid``, ``rp1_stat_code[5]``
   * - Clock
     - south
     - M5
     - 1 (1, 0)
     - 172.140
     - ``clk_core``
   * - Reset
     - south
     - M5
     - 1 (1, 0)
     - 172.620
     - ``rst_n``
   * - Requester 2
     - south
     - M5
     - 538 (259, 279)
     - 173.388, 250.716
     - ``rp2_req_valid``, ``rp2_stat_code[5]``
   * - Requester 3
     - south
     - M5
     - 538 (259, 279)
     - 266.556, 343.884
     - ``rp3_req_valid``, ``rp3_stat_code[5]``
   * - Channel 0
     - north
     - M5
     - 438 (257, 181)
     - 24.204, 87.132
     - ``ch0_dn_frame``, ``ch0_up_data[255]``
   * - Channel 1
     - north
     - M5
     - 438 (257, 181)
     - 108.300, 171.228
     - ``ch1_dn_frame``, ``ch1_up_data[255]``
   * - Channel 2
     - north
     - M5
     - 438 (257, 181)
     - 173.388, 236.316
     - ``ch2_dn_frame``, ``ch2_up_data[255]``
   * - Channel 3
     - north
     - M5
     - 438 (257, 181)
     - 265.404, 328.332
     - ``ch3_dn_frame``, ``ch3_up_data[255]``
   * - Scan inputs
     - west
     - M4
     - 16 (16, 0)
     - 128.748, 130.908
     - ``scan_in[0]``, ``scan_in[15]``
   * - Scan enable
     - west
     - M4
     - 1 (1, 0)
     - 131.052
     - ``scan_en``
   * - Scan outputs
     - east
     - M4
     - 16 (0, 16)
     - 113.916, 116.076
     - ``scan_out[0]``, ``scan_out[15]``

Positions are pin centres from the die's lower left corner, in x on the south
and north edges and in y on the west and east edges. The 3,939 signal pins
stand 0.144 um apart within every group, and ``clk_core`` and ``rst_n``
0.48 um apart. The table is the output of
``python3 scripts/integration_tables.py pins build/layout/final.def`` on
r11-record's build folder. ``make integration-tables`` prints it with the
supply, chain and latency tables.

Within a group the pins follow the order of the port table of the interface
specification, and each bus runs from bit 0 upward. Along the south and north
edges that is west to east, so ``rp0_req_valid`` is the westmost pin and
``rp0_stat_code[5]`` the last of port 0. On the west and east edges the
order is south to north, from ``scan_in[0]`` to ``scan_in[15]`` and then
``scan_en``. Every signal pin is 0.024 um wide and reaches 0.084 um in from
the die edge.
The 0.144 um pitch is three routing tracks, so two free tracks lie between
neighbouring pins.

The abstract makes pins of the supply straps on M8 and M9, so the host can
land on either layer.

.. list-table:: Supply pins of run r11-record (``views/caerleon_cms.lef``)
   :header-rows: 1
   :widths: 8 8 13 9 26 36

   * - Net
     - Layer
     - Direction
     - Straps
     - Width (um)
     - Centres (um)
   * - ``VDD``
     - M9
     - vertical
     - 22
     - 1.6, and 3.2 for the 6 over the SRAM pairs
     - x from 9.36 to 333.36, every 21.6 um with the wide ones between
   * - ``VSS``
     - M9
     - vertical
     - 22
     - 1.6, and 3.2 for the 6 over the SRAM pairs
     - x from 6.16 to 330.16, every 21.6 um with the wide ones between
   * - ``VDD``
     - M8
     - horizontal
     - 21
     - 1.6
     - y from 9.36 to 225.36, every 10.8 um
   * - ``VSS``
     - M8
     - horizontal
     - 21
     - 1.6
     - y from 6.16 to 222.16, every 10.8 um

Port budgets
~~~~~~~~~~~~

The block was closed to the budgets below (``constraints/ports.tcl`` with
``func.sdc`` and ``shift.sdc``). The time outside the block is the input
delay before an input pin and the output delay after an output pin. Both
count from the mean clock arrival at the block's port registers, and the
minimum of 0 ps means the block meets hold with no delay outside it.

.. list-table::
   :header-rows: 1
   :widths: 30 12 22 18 18

   * - Ports
     - Mode
     - Outside the block, max and min
     - Driver of each input
     - Load of each output
   * - ``rp<p>_*``
     - ``func``
     - 500 ps, 0 ps
     - ``BUFx4_ASAP7_75t_L``
     - 10 fF
   * - ``ch<c>_*``
     - ``func``
     - 390 ps, 0 ps
     - ``BUFx4_ASAP7_75t_L``
     - 5 fF
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``func``
     - 500 ps, 0 ps
     - ``BUFx4_ASAP7_75t_L``
     - 5 fF
   * - Every port
     - ``shift``
     - 3000 ps, 0 ps
     - ``BUFx4_ASAP7_75t_L``
     - as in ``func``

The clock is 1111 ps in ``func`` and 10000 ps in ``shift``, with 35 ps of
setup and 10 ps of hold uncertainty in both. Cell and wire delays carry 5% of
early and late derate, and the SRAM cells 10%.


Clock
-----

``clk_core`` is the only clock pin. It runs at 900 MHz in operation and at
100 MHz in scan shift (clock ``clk_shift`` of mode ``shift``). Inside, a
trunk runs from the pin up the middle of the core to two centre buffers side
by side, one for the taps west of the centre and one for those east of it.
Together they feed four register taps and one SRAM tap for each SRAM column,
and the whole tree is built of SLVT buffers. The register taps are balanced
on the mean arrival of the port registers under each of them (Caerleon-CMS
plan, Clocking and Clock tree).

.. list-table:: Clock arrival after the ``clk_core`` pin, run r11-record (ps)
   :header-rows: 1
   :widths: 10 18 24 14 34

   * - Corner
     - Port registers, mean
     - Port registers, earliest and latest
     - Window
     - Latest register or SRAM (insertion)
   * - SS
     - 277.7
     - 262.9, 287.1
     - 14.8
     - 318.2
   * - TT
     - 224.4
     - 211.3, 233.9
     - 13.1
     - 263.9
   * - FF
     - 196.7
     - 179.2, 206.9
     - 17.5
     - 235.9

These figures are timed on the views of r11-record, one corner a run, by
``BLOCK_DIR=flow/caerleon_cms VIEWS_DIR=build/layout/views VIEWS_CORNER=SS
sta -no_init -exit scripts/port_clock.tcl``. They count from the pin with no
driver and no derates, over the 3,961 port registers. The window is the
larger distance of a port register from the mean. The insertion agrees
within 0.2 ps with the models' ``max_clock_tree_path`` at 0 ps of input
slew, which at 20 ps reads 322.9, 267.9 and 239.2 ps. The clock report of
the layout (``make clock-report``) drives the pin through the
``BUFx4_ASAP7_75t_L`` of the port budgets and applies the derates. On
r11-record it reads a mean of 285.7 and 200.8 ps, a window of 14.8 and
17.6 ps and an insertion of 342.9 and 252.1 ps at SS and FF, the same in
both modes. The window is within the plan's aim of 30 ps, and the insertion
is above its aim of 300 ps at SS. The least SRAM advance is 46.0 ps at FF,
at SRAM 0 of write buffer 3, which misses the aim of at least 60 ps.

Against close-r3, whose LVT tree had a single centre buffer, the tree of
close-r4, whose settings the flow keeps, took 84 ps off the insertion at SS
and kept the window within its aim, but the least SRAM advance fell from
62.8 to 45.9 ps (Clock taps for each logic column, sections SLVT tree and
split centre and Routed).

The port budgets count from the mean arrival at the port registers, not from
the latest register. The top must therefore clock the registers that face
the block at the arrival at the ``clk_core`` pin plus that mean. The models
carry the latency in their arcs, so a top timed on them sees it, but its
clock tree builder has to be given the same figure. Each of the three
instances needs the same arrival at its own pin.

Hold margin
~~~~~~~~~~~

The plan gives the block 6 ps of hold margin at every corner, as sign-off
reads it, because a top that times the block flat reads hold inside a block
4 to 6 ps worse than the block alone (Caerleon-CMS plan, Clock tree).
On r11-record sign-off's slack check passes with +23.9 ps of hold at SS,
+15.9 ps at TT and +9.4 ps at FF, and with +106.6 ps of setup at SS (Runs,
row r11-record), so the margin is met. The worst hold path at FF runs from
``rp0_req_data[200]`` to its pin register. On the layouts of the RTL with
R34 to R36 fixed it read +19.3, +16.9 and +8.6 ps (r8-record) and +18.4,
+16.1 and +9.4 ps (r10-record), and on r5-record, before the repairs, +20.4,
+13.3 and +7.8 ps. On close-r4, with the ECO's earlier guard of 1 ps, it
read +5.9 ps at FF, and on close-r3, the layout of release 1.0, +17.8,
+11.8 and +7.6 ps.

The flow repairs hold to the margin at the clock tree, after global routing
and in the ECO. On close-r2 it met the margin by its own figure and missed it
at sign-off (+7.1 ps against +1.4 ps at FF), because the router's own
extraction timed the clock trunk to tap 0 8 ps faster than sign-off's. The
routed stages and the views now time their wires on OpenROAD's extraction of
each stage's DEF, which gives the same SPEF as sign-off. The ECO repairs hold
with a 2 ps guard over the margin, because the nets that it adds are timed
on estimates until they are extracted and the port budgets' reference
register is picked again on the new wires; with 1 ps, close-r4 ended at
+7.2 ps by the flow and +5.9 ps by sign-off. It then runs in rounds, each
repairing on the last extraction and routing again what it changed, until
hold keeps the margin at every corner, with three rounds at most. Run
r11-record took one.

.. list-table:: ECO rounds of run r11-record (``5_3_eco.log``)
   :header-rows: 1
   :widths: 12 30 22 36

   * - Round
     - Cells added, moved or resized
     - Nets routed again
     - Worst hold at FF once extracted
   * - 1
     - 2,919
     - 4,731
     - 8.1 ps

The final report of r11-record reads +24 ps of hold at SS and +8 ps at FF,
with +105 ps of setup at SS (``reports/6_final.rpt``). The hand-off SDC read
on the final database with its SPEF gives +23.9 ps of hold at SS, +15.9 ps
at TT and +7.8 ps at FF (the ``sdc_func`` step of ``make views``, in its
log). The hand-off SDCs of r5-record named the SS library for their driving
cells, so a session with the FF libraries alone stopped on them (STA-0115).
The views step now writes the driving cells without a library, and the views
check has OpenSTA read each hand-off SDC with the final netlist and SPEF of
the views at SS and at FF, with each corner's libraries alone. On r11-record
that read gives +106.5 ps of setup and +23.9 ps of hold at SS in the
functional mode, against +106.6 and +23.9 ps by sign-off. At FF it gives
+7.8 ps of hold in both modes, against +9.4 ps by sign-off, and +309.6 ps of
setup in the functional mode. On close-r4 the same kind of read at FF had
given +4.2 ps, 3 ps under the router's figure.

A top that times the block flat reads hold inside it a few picoseconds
worse than sign-off does. By the plan's figure that leaves about 1.6 to
3.6 ps of hold at FF on close-r3's worst path. Flat timing of the block
inside a top has not been run. A top that times on the models sees none of
the paths inside the block.


Reset
-----

``rst_n`` is active low and synchronous to ``clk_core``. The block has no
synchronizer, so the top must deliver it synchronized. Let edge E be the
first at which the block samples ``rst_n`` low, and edge R the first at which
it samples it high again. The pin register and a two-level register tree
(``cms_reset_pipe``) bring reset to the logic, whose registers clear at edge
E+3. ``rst_n`` also clears the ``req_ready`` registers directly, so that no
port takes a beat from cycle E on. The ports behave as follows.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Ports
     - In reset
     - After reset
   * - ``rp<p>_req_ready``
     - Low from cycle E
     - Rises in cycle R+600 exactly, on every port
   * - ``rp<p>_rsp_valid``, ``done_valid``, ``stat_valid``
     - Low from cycle E+3
     - Low until beats are taken, from R+600 on
   * - ``ch<c>_dn_frame``
     - Low from cycle E+3
     - First high in cycle R+6, then every fourth cycle
   * - ``ch<c>_dn_row``, ``dn_col0``, ``dn_col1``, ``dn_wdata``
     - Zero (NOP) from cycle E+3
     - PREA to each rank from R+530, REF from R+562, the last at R+574
   * - ``ch<c>_up_valid``, ``up_data``
     - Ignored
     - Ignored until a read is granted
   * - Data and slot fields of the outputs
     - Not defined
     - Valid only with their valid signal

In cycles E to E+2 beats that were already on their way can still appear on
the outputs. Any length of reset works, one cycle included. Reset does not
reach the DIMM buffers, and the DRAM keeps its contents through a reset of up
to tREFI - 734 cycles (2766 cycles with the reset value of tREFI). The full
sequence is in the Caerleon-CMS interface specification, section Reset.


Scan
----

Every flip-flop of the block is on one of 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. The chains are stitched by placement and stitched again leaf
by leaf after the clock tree, so their order comes from the layout and is
listed in ``scan_chains.txt`` of the layout folder.

.. list-table:: Scan chains of run r11-record (``scan_chains.txt``)
   :header-rows: 1
   :widths: 14 20 36 30

   * - Chains
     - Flip-flops
     - Length
     - One load at 100 MHz
   * - 16
     - 28,827
     - 1,802 (chains 0 to 10), 1,801 (chains 11 to 15)
     - 1,802 cycles, 18.0 us

In mode ``shift`` ``scan_en`` is high and the tester clock ``clk_shift``
runs at 100 MHz on the ``clk_core`` pin. Every clock gate takes ``scan_en``
as its test enable, so the gated branches clock during shift. The kit's scan
flip-flop (SDFH) has only an inverted output, so a chain can invert the
pattern, and the test program takes the inversions from the final netlist.

``scan_en`` must be held low in operation, and ``scan_out`` is not defined
then. In the RTL ``scan_out`` is tied low and the scan flip-flops are not
yet there, so a top that simulates the block as RTL sees zeros on it.


Power
-----

The block's static drop is checked with a model of the host's landings, and
holds only for a feed that is at least as good. The model is in
``signoff/caerleon_cms.power.toml``, which the review stage of the flow
writes from the placed grid.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Model
   * - Landings
     - 16 um square, every 50 um in x and in y for each rail
   * - First ``VDD`` landing
     - A quarter pitch (12.5 um) in from the core's lower left corner
   * - ``VSS`` landings
     - Half a pitch (25 um) off the ``VDD`` landings in x and in y
   * - Source points
     - Five on the nearest M9 strap of the rail, 4 um apart across the
       landing
   * - Landings on this core
     - 35 ``VDD`` and 28 ``VSS``
   * - Supply and corner
     - 0.70 V at TT, with the workload's activity
   * - SRAM power
     - Liberty's power of each SRAM plus 3 mW, for all sixteen
   * - Limit
     - 2% of the supply on each rail (14 mV)

On this core the top edge lies 14 um past the last row of ``VDD`` landings
and 39 um past the last row of ``VSS`` landings. The grid carries the edge
band's current down to M6 with a strap pair 1.0 um inside the north edge of
the core, and by the estimate below that band no longer sets the block's drop.


.. list-table:: Static drop of the block
   :header-rows: 1
   :widths: 34 22 22 22

   * - Source
     - ``VDD``
     - ``VSS``
     - Power at TT
   * - Sign-off, r11-record
     - 1.24% (8.7 mV)
     - 1.31% (9.2 mV)
     - 137.0 mW
   * - Sign-off, r8-record, before R37 was fixed
     - 1.27% (8.9 mV)
     - 1.37% (9.6 mV)
     - 138.7 mW
   * - Sign-off, r5-record, before the repairs
     - 1.30% (9.1 mV)
     - 1.35% (9.5 mV)
     - 137.4 mW
   * - Sign-off, close-r4 (run r4-release)
     - 1.30% (9.1 mV)
     - 1.35% (9.5 mV)
     - 137.4 mW
   * - Sign-off, release 1.0 (run release-1.0, close-r3's layout)
     - 1.23% (8.6 mV)
     - 1.41% (9.9 mV)
     - 140.1 mW
   * - Sign-off, close-r1 (run full3), the same grid
     - 1.23% (8.6 mV)
     - 1.38% (9.7 mV)
     - 139.5 mW
   * - Flow estimate on close-r2 (``make ir-estimate``), an estimate
     - 1.42% (9.9 mV)
     - 1.39% (9.7 mV)
     - 145.0 mW

The estimate takes the workload's activity, the kit's correlated resistance
on M1 to M7 and the extraction rules' on M8 and M9, and the same source
points as sign-off. On close-r2 its worst node is an SRAM clock buffer at
(220.6, 107.7) um on ``VDD`` and an SRAM of read buffer 3 at (274.2,
37.4) um on ``VSS``.

The host's own drop, from its bumps to the landings, comes on top of the
block's, and the two share the 2%. By sign-off's figure on r11-record the
block leaves the host 0.76% (5.3 mV) on ``VDD`` and 0.69% (4.8 mV) on
``VSS``. By the estimate on close-r2 it leaves 0.58% (4.1 mV) and 0.61%
(4.3 mV).

SRAM view
~~~~~~~~~

The SRAM macro has a typical view only, so three figures rest on estimates
rather than on a characterised view.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Figure
     - What stands in, an estimate
   * - SRAM timing
     - The typical view at every corner, derated by 10% early and late in
       place of the 5% of the other cells
   * - SRAM power
     - Liberty's typical power plus 3 mW for each SRAM (48 mW for the
       block)
   * - IR drop
     - Rests on the SRAM power above. At 3 mW an SRAM draws about 1.9 W/mm2
       over its own area, against about 1.2 W/mm2 for the block
       (Caerleon-CMS plan, Power).

A characterised SRAM view would replace all three, and the block's timing,
power and drop would then have to be checked again.


Model against flat timing
-------------------------

``make check-views`` times each model against flat timing of the final
netlist with its SPEF, at SS and FF, for a sample of ports of every
interface (94 rows a corner). The table below gives some of them from that
run on the layout of r11-record (``views/check/check_views.rpt``), which
passes. Setup and hold are the model's constraint and the flat path's
equivalent, late and early are output delays, and the clock rows are the
insertion. Every row with a value agrees within 1 ps, except the two setup
rows of ``scan_en`` at SS (1.1 and 1.2 ps higher in the model), the setup of
``rst_n`` at the falling edge at FF (1.1 ps) and three setup rows of
``rp3_rsp_ready``: 9.5 ps higher at the rising edge at SS, and 6.9 and
5.3 ps higher at the falling and rising edges at FF. On close-r3 the rows
of ``rp3_rsp_ready`` were traced to the two timers, not to the model. The
router's timer, which writes the model, read the same values flat there,
and timed that port's path of 16 stages 374.4 ps long where OpenSTA timed
it 358.7 ps, and on r10-record one OA332x2 on that path alone took 11.2 ps
more in the router's timer than in OpenSTA at the same slew and load. The
model is pessimistic on that port. On r11-record the most pessimistic row
is the setup of ``rp3_rsp_ready`` at the rising edge at SS, 9.47 ps, and at
the falling edge at FF, 6.94 ps. The most optimistic rows read 0.11 ps at
SS and 0.05 ps at FF. The check allows 2 ps on the optimistic side and
11.1 ps on the pessimistic side.

.. list-table:: Model against flat timing
   :header-rows: 1
   :widths: 22 16 16 16 15 15

   * - Port
     - Value
     - SS model (ps)
     - SS flat (ps)
     - FF model (ps)
     - FF flat (ps)
   * - ``ch0_up_data[5]``
     - setup rise
     - -106.4
     - -106.4
     - -102.6
     - -102.6
   * - ``ch0_up_data[5]``
     - hold rise
     - 177.3
     - 177.3
     - 145.4
     - 145.4
   * - ``ch2_up_data[250]``
     - hold fall
     - 189.5
     - 189.6
     - 158.9
     - 158.9
   * - ``ch1_dn_row[3]``
     - late rise
     - 531.4
     - 531.3
     - 328.3
     - 328.1
   * - ``clk_core``
     - latency_max rise
     - 318.2
     - 318.2
     - 235.9
     - 235.9
   * - ``clk_core``
     - latency_min rise
     - 134.7
     - 134.7
     - 96.2
     - 96.1
   * - ``rp0_req_data[48]``
     - setup fall
     - -53.1
     - -53.1
     - -81.3
     - -81.3
   * - ``rp0_req_valid``
     - setup rise
     - -62.9
     - -63.0
     - -77.6
     - -77.6
   * - ``rp0_req_valid``
     - hold rise
     - 143.4
     - 143.4
     - 126.3
     - 126.3
   * - ``rp2_req_data[77]``
     - setup fall
     - -107.9
     - -107.9
     - -101.0
     - -101.0
   * - ``rp2_req_data[77]``
     - hold fall
     - 191.6
     - 191.6
     - 154.1
     - 154.1
   * - ``rp3_rsp_ready``
     - setup fall
     - 100.8
     - 100.8
     - 22.6
     - 15.7
   * - ``rp3_rsp_ready``
     - setup rise
     - 95.7
     - 86.2
     - 21.5
     - 16.2
   * - ``rp3_rsp_ready``
     - hold fall
     - 186.2
     - 186.2
     - 152.5
     - 152.5
   * - ``rp0_req_ready``
     - late rise
     - 627.7
     - 627.1
     - 405.4
     - 405.0
   * - ``rp0_req_ready``
     - early rise
     - 534.9
     - 534.9
     - 344.9
     - 344.9
   * - ``rst_n``
     - setup fall
     - 59.9
     - 59.7
     - -3.3
     - -4.5
   * - ``rst_n``
     - hold fall
     - 200.1
     - 200.1
     - 147.7
     - 147.7
   * - ``scan_en``
     - setup rise
     - 2002.5
     - 2001.3
     - 1140.8
     - 1140.7
   * - ``scan_en``
     - hold rise
     - 243.4
     - 243.5
     - 182.5
     - 182.5
   * - ``scan_in[0]``
     - hold fall
     - 166.9
     - 167.0
     - 142.1
     - 142.1
   * - ``scan_out[3]``
     - late rise
     - 435.3
     - 435.2
     - 289.0
     - 288.7


Flow library
------------

The layout flow serves the chip's next tiles as well as this block. Its
generic part is ``flow/stages``, one script for each stage (floorplan, scan,
place, review, cts, grt, route, eco, final, picture and views), ``flow/lib``,
the procedures that the stages share (kit views and stage databases, stage
reports, placement checks and macro queries), kit setup
(``flow/kit_setup.tcl``) and the make includes ``flow/flow.mk``,
``flow/backend.mk``, ``flow/views.mk``, ``flow/correlation.mk`` and
``flow/kit.mk``. A tile keeps its settings and hooks in a folder of its own,
as this block does in ``flow/caerleon_cms/``, and uses the rest of ``flow/``
unchanged.

The tile's top Makefile sets two variables, and the make includes take every
file name from them:

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Variable
     - This block
     - Used for
   * - ``TOP``
     - ``caerleon_cms``
     - The synthesized netlist (``$(SYNTH_DIR)/$(TOP).v``), the view files,
       the limits that kit setup reads (``signoff/$(TOP).limits.toml``) and
       the supply sources that ``make power-sources`` writes
       (``signoff/$(TOP).power.toml``)
   * - ``BLOCK_DIR``
     - ``flow/$(TOP)``
     - The folder of settings and hooks. Make passes it in the environment
       to every stage and project script, and each of them sources
       ``setup.tcl`` and its hooks from that folder.

The folder holds the files below. A tile brings all of them, because the
stages source every hook without condition.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - File
     - Read by
     - Contents
   * - ``setup.tcl``
     - every stage
     - Settings by stage, in the arrays ``design``, ``floorplan``, ``taps``,
       ``scan``, ``place``, ``review``, ``clock``, ``repair``, ``final``,
       ``views`` and ``picture``
   * - ``floorplan.tcl``
     - floorplan
     - Die, rows, SRAM columns, blockages and pins, and
       ``floorplan(row_halo)`` for the taps
   * - ``pdn.tcl``
     - floorplan
     - Power grid
   * - ``scan_chains.tcl``
     - place, cts
     - Chain stitching by placement, and by clock leaf after the tree
   * - ``clock.tcl``
     - cts
     - Trunk and taps, with the lists ``trunk``, ``trunk_nets``,
       ``tap_nets`` and ``register_taps`` and the procedure
       ``balance_taps`` that the stage uses
   * - ``sram_clock.tcl``
     - cts
     - SRAM clock buffers, and the procedure ``sram_advances``
   * - ``eco.tcl``
     - eco
     - Repairs on the routed database
   * - ``track_usage.tcl``
     - kit setup
     - The SLVT cap, and the track usage that prices the wire C
   * - ``views_ports.tcl``
     - views check
     - The ports that the views check times flat and through the models
   * - ``floorplan_targets.tcl``
     - floorplan check
     - SRAM columns and pairs, pin groups with their edges and order, and the
       pins at the middle of an edge, stated from the plan

The block's clock and reset ports are settings of ``setup.tcl``
(``design(clock)`` and ``design(reset)``), beside its scan enable
(``scan(enable)``). The top Makefile reads the three from there into
``CLOCK_PORT``, ``RESET_PORT`` and ``SCAN_ENABLE_PORT``, together with the
cell flavours of the layout (``design(vts)``) into ``LAYOUT_VTS``, and stops
when one is missing. It names the scan outputs, which the chains drive and the
RTL ties to 0, in ``SCAN_OUTPUT_PORT``. Synthesis, the equivalence jobs, the
views check and the integration tables take them from those variables, and the
clock report, the views' timing scripts and ``scripts/port_clock.tcl`` from
``setup.tcl``; the scripts that time the views take the clock's name from the
constraints, as the one clock whose source is the clock port.

The top Makefile also names what the fault checks break, because those
names are the block's own. They are the unit whose registers ``make
ir-estimate-fault`` drops from the toggle table (``IR_FAULT_UNIT``), the case
and pin of ``make check-floorplan-fault`` (``FLOORPLAN_FAULT`` and
``FLOORPLAN_FAULT_PIN``), the model input and port groups of ``make
check-views-fault`` (``VIEWS_FAULT_PIN``, ``VIEWS_FAULT_GROUP`` and
``VIEWS_PORT_GROUPS``), and the output port whose buffer ``make
equivalence-fault`` feeds from an input port (``EQUIVALENCE_FAULT_OUTPUT`` and
``EQUIVALENCE_FAULT_INPUT``). It also names the macros (``MACRO_CELLS``), the
views check's interfaces (``VIEWS_GROUP_ARGS``) and those of the integration
tables (``INTEGRATION_INTERFACES``). A tile then calls the same targets as
this block: ``make layout`` for the stages, the GDS, the picture and the clock report,
``make views`` for the hand-off views, and ``make check-floorplan``, ``make
check-final`` and ``make check-views`` for the checks. ``LAYOUT_DIR``,
``KIT_DIR``, ``LAYOUT_NETLIST`` and ``LAYOUT_SDC`` move its build folder and
inputs.

The generic stages and ``flow/lib`` name no unit, size or figure of this
block, and no run of it. Where a stage needs a value of the block, it reads
the block's settings: the picture's unit colours (``picture(units)``), the
supply layers that the abstract makes pins of (``views(supply_layers)``),
the layer whose routing demand the review reports over the SRAM pairs
(``review(sram_layer)``) and the layers of the clock trunk's wide-wire rule
(``place(clock_min_layer)`` to ``place(max_layer)``). Kit setup takes the
SLVT cap from the block's ``track_usage.tcl``. The reasons for this block's
values stay in its own files and in the Caerleon-CMS plan.

The project scripts that the make includes call take the block's folder
from ``BLOCK_DIR`` too. ``scripts/merge_gds.py`` takes the top cell and the
macros whose layouts the GDS leaves out from the Makefile (``TOP`` and
``MACRO_CELLS``), ``scripts/check_views.py`` the top, the clock pin
(``CLOCK_PORT``) and the interfaces of the ports (``VIEWS_GROUP_ARGS``), and
``scripts/views_timing.tcl`` the ports that the views check times from the
block's ``views_ports.tcl``.
``scripts/check_floorplan.tcl`` takes the SRAM columns and pairs, the pin
groups with their edges and order, and the pins at the middle of an edge
from the block's ``floorplan_targets.tcl``, and the SLVT cap from its
``track_usage.tcl``. ``scripts/ir_estimate.tcl``, which the review stage
sources, takes the power layers and the landing layer (the top one) from the
kit settings. Both gave the same results on r5-record's placed and final
databases as before the change (the floorplan check's verdicts and figures,
and the drop estimate's reports byte for byte).

The port settings (commits 110e701 and e9e425d) were checked by building
the layout again in a fresh clone from kit setup to the views at the
Makefile's thread counts: the synthesized netlist, the final DEF and netlist,
the abstract, the models and the hand-off SDCs equal run r7-release's byte
for byte, the GDS equals it by ``strmcmp`` and the SPEF but for its date.
The equivalence check passes, the clock reports equal run r7-release's byte
for byte, ``make check-views`` passes with the same extremes (0.15 and
9.49 ps at SS, 0.05 and 11.09 ps at FF), ``make check-views-fault`` fails on
the edited input alone, and the views check given a clock pin that the
models lack fails on each model.

We checked the change (commit bb23e1a) by building the layout again from kit
setup to GDS at the Makefile's thread counts and comparing every output with
the reference layout made before it. The ECO stage in rounds (commit
895d379) came in while the change was made. So the stages from the ECO on
were built a second time from the same routed database, with that stage
script and its hooks sourced from ``BLOCK_DIR``. Nothing needed stripping
except the date fields of the GDS.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Output
     - Against the reference
   * - Kit settings (``kit.tcl``, ``kit.mk``) and synthesized netlist
     - Byte-identical
   * - ``1_floorplan.def`` to ``5_2_route.def``, ``scan_chains.txt``, and the
       reports of placement, clock tree and global route
     - Byte-identical
   * - ``5_3_eco.def`` with the ECO of bb23e1a (one round)
     - Byte-identical to the first round of the reference
   * - ``5_3_eco.def``, ``6_final.def``, ``final.def``, ``final.v`` and the
       ECO and final reports, with the ECO in rounds
     - Byte-identical
   * - Clock report (``clock_6_final.rpt``) and ``final.png``, with the ECO
       in rounds
     - Byte-identical
   * - ``final.gds``, with the ECO in rounds
     - Identical once the date fields of its library and cell records are
       zeroed
   * - ``review.rpt``, ``power_sources.toml`` and ``ir_3_place.rpt`` of
       ``make review``
     - Byte-identical to the review of the same placement before the change

The final database, GDS, picture and clock report after the one-round ECO have
no reference and were not compared. ``make check-floorplan``, ``make
check-final``, ``make check-floorplan-fault`` and ``make check-place-faults``
passed on the build of bb23e1a. The two route reports differ in their timing
only, because the reference ones were written before the routed stages moved
to ``extract_def``. The views, their check, the correlation checks, ``make
ir-estimate-fault`` and sign-off were not run on this build.
