Clock taps for each logic column
================================

In final-r1 the four taps sat in the centre region, one for each quarter of
the die, so the trees of the west and east logic columns crossed the SRAM
pairs. The project's clock report on the routed layout read::

    corner    registers       mean   early_by    late_by     window  insertion
    SS             3957      ...                              40.5      420
    SRAM advance at FF at least 60 ps: missed (least 30.6 ps)

The port-register window (40.5 ps at SS) missed the 30 ps aim, and the least
SRAM advance (30.6 ps at FF) missed 60 ps. After global routing, repair had
put a slew buffer on the trunk net ahead of the SRAM clock buffers, which cost
the advance 21 ps.

Fix
---

The centre buffer now sits in the channel between the write and read
buffers. It feeds one tap in the west column, two in the centre and one in
the east, so no tree below a tap crosses an SRAM pair. After the trees are
built, early taps get a delay buffer and a tap size until each tap's port
registers lie within 2 ps of the latest tap at SS. Each SRAM column has its
own SRAM tap, with a buffer at each SRAM's clock pin, so that no register
tree carries an SRAM load and repair leaves the SRAM clocks alone. The hold
margin of the flow went from 5 to 6 ps, which the plan states as the block's
own hold margin (section Clock tree). The project's clock report had priced
the trunk at single width before routing. It now prices the trunk at its
double-width rule, as the routed layout has it.

At the clock tree stage, on the netlist of final-r1 (run clock-taps, in the
clock tree section of the plan):

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim
     - final-r1
     - clock-taps
   * - Insertion at SS, FF (ps)
     - under 300 at SS
     - 423.4, 270.6
     - 383.0, 250.8
   * - Port-register window at SS, FF (ps)
     - 30
     - 28.5, 16.4
     - 14.5, 16.2
   * - Least SRAM advance at FF (ps)
     - 60
     - 55.0
     - 64.7
   * - Hold buffers of the tree stage
     - no aim
     - 12,460
     - 12,545
   * - Clock network power at TT, default activity (mW)
     - no aim
     - 19.93
     - 19.78

Routed results
--------------

Run close-r1 carries the new tree together with the new grid and the wire C
derived from the extraction rules. The clock report of its routed layout::

    corner    registers       mean   early_by    late_by     window  insertion
    SS             3957      352.4       22.8       13.9       22.8      400.6
    FF             3957      222.7       10.8       13.8       13.8      268.4
    SRAM advance at FF at least 60 ps: met (least 72.0 ps)

.. list-table::
   :header-rows: 1

   * - Figure, routed
     - final-r1
     - close-r1
   * - Insertion at SS (ps)
     - 420
     - 400.6
   * - Port-register window at SS (ps)
     - 40.5
     - 22.8
   * - Least SRAM advance at FF (ps)
     - 30.6
     - 72.0
   * - Hold buffers
     - 18,484
     - 16,456
   * - Hold at SS, FF, flow (ps)
     - +18, +5
     - +13, +8
   * - Clock power at TT, workload (mW, sign-off)
     - 13.29 (run base-ir)
     - in run full3

The window and the advance now meet their aims, and 2,028 fewer hold buffers
were needed. The insertion delay still misses 300 ps. The latest register,
the write data of read buffer 0, spends 196 ps in the trunk (one delay buffer
of the tap balance included), 71 ps from its tap to its clock gate and 117 ps
in the gated tree. In a trial session, clock buffers of the SLVT flavour gave
345 ps at the tree stage and 1.2 mW more clock power; that was not taken into
the flow.

A third attempt (run ins-trial, on close-r1's netlist up to global routing)
went after the trees below the taps. There, 48 clock gates of 256 to 263
registers had registers on both sides of an SRAM pair, so their trees came
out five levels deep, and each tap's other trees were delayed to match. A
gate with 16 or more registers in another logic column got a copy there (27
copies), the centre got two trunk buffers, the 27 trunk, tap and SRAM
buffers and the 697 tree buffers that drive no register were made SLVT, and
taps were balanced by size before any delay buffer.

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - close-r1
     - ins-trial
   * - Insertion at SS, FF (ps)
     - 412.6, 274.1
     - 333.2, 229.9
   * - Port-register window at SS, FF (ps)
     - 26.3, 13.0
     - 18.4, 16.4
   * - Least SRAM advance at FF (ps)
     - 74.9
     - 55.0
   * - Hold buffers of the tree and global route
     - 14,927
     - 10,556
   * - Setup at SS (ps)
     - +30
     - +40

It still missed 300 ps, and the SRAM advance fell below its 60 ps aim,
because the SRAMs share the trunk with their registers, so shorter register
trees cut the advance too. Feeding the SRAM pins straight from their taps
gave 18 ps of advance (each pin loads 25 fF), and a tighter skew bound with
larger SRAM buffers met the advance at 60.2 ps but put the insertion back at
356 ps. The gate copies also change the netlist, which would need
equivalence and the scan checks again. The attempt was not taken into the
flow, and the insertion stays open in signoff/pending.

SLVT tree and split centre
--------------------------

Once the kit priced its reference wires with OpenROAD's extractor
(runs/wire_rc2.rst), the tree of close-r3 kept its window but not its SRAM
advance: the least advance fell to 53.7 ps at FF on the routed layout of run
wirec2-trial. On that layout the far SRAM taps came 35 to 41 ps after the
centre buffer at FF, on the one trunk net that fed all eight taps, and the
earliest driving register of u_wrbuf3's SRAMs hung on a shallow branch of
tap 2.

Run tree-trials tried one change at a time, each through the clock tree
stage and the project's clock report at that stage, on one placement: the
netlist of close-r3 placed with the new kit (commit 00d1818 with the kit of
6f77739). The first row is not on that placement: it is the tree stage of
wirec2-trial, whose netlist synthesis wrote with the new kit, and is there
for scale only. Figures in ps; the advance is the least at FF.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion SS, FF
     - Window SS
     - SRAM advance
   * - as close-r3 (LVT), wirec2-trial's netlist and placement
     - 385.9, 263.4
     - 11.4
     - 63.9
   * - a buffer for each half between the centre and its taps, LVT
     - 444.5, 290.7
     - 14.0
     - 79.0
   * - the same, SLVT
     - 401.5, 283.0
     - 11.7
     - 91.6
   * - SRAM taps on a root of their own beside the register root, LVT
     - not reported
     - not reported
     - 35.8 before repair, 57.1 after
   * - a feed buffer for each SRAM pair between the centre and its SRAM taps, LVT
     - 385.7, 247.0
     - 15.3
     - 42.7
   * - SLVT buffers throughout the tree
     - 353.9, 242.6
     - 13.6
     - 75.9
   * - SLVT, SRAM pair feeds
     - 352.0, 242.0
     - 13.0
     - 56.0
   * - SLVT, leaf clusters of up to 64 sinks within 100 um
     - 371.9, 248.9
     - 15.9
     - 79.8
   * - SLVT, gate copies for each logic column (as ins-trial)
     - 320.1, 217.6
     - 13.1
     - 55.1
   * - SLVT, two centre buffers side by side for the west and east taps
     - 346.5, 240.8
     - 13.5
     - 76.2
   * - SLVT, split centre, gate copies
     - 317.7, 214.9
     - 16.5
     - 55.5
   * - SLVT, split centre, BUFx24 SRAM taps
     - 346.5, 241.3
     - 13.1
     - 70.6
   * - trees of taps and gates in one call of the tree builder, LVT
     - 620.5, 376.6
     - 210.4
     - 38.4

A further buffer stage in front of any group of taps costs more than the
shorter wire saves, and the SRAM root on the port's own net loaded the long
way from the pin to the centre onto one buffer. The tree builder's own gate
copies (``-clone_clock_gates``) made no copy in either call order. One call for
taps and gates leaves the gated branches unbalanced, as the sign-off
documentation warns (section Closing, Clock gates, trunks and fences).

The flow takes the SLVT tree with the split centre (``clock(flavour)``,
``clock_middle_west`` and ``clock_middle_east``, commit ef12c11). Gate copies
take another 29 ps of insertion, but the SRAMs then lead their registers by
55 ps at the tree stage, and they change the netlist, so they stay out.

Routed
------

Run close-r4 is ``make layout`` of commit ef12c11 from an empty build
folder. Synthesis read the new kit's wire C and wrote the netlist of run
wirec2-trial again, byte for byte. The other runs in the table are trials on
that netlist, each with one change to close-r4's tree; the last two are on
close-r3's netlist, as in the tree-trials table. Figures come from the
project's clock report on the final layout, on sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Insertion SS (ps)
     - Window SS, FF (ps)
     - Least SRAM advance FF (ps)
   * - close-r3
     - LVT, one centre buffer, old kit
     - 424.8
     - 27.9, 16.1
     - 62.8
   * - wirec2-trial
     - as close-r3, new kit
     - 379.3
     - 12.3, 17.0
     - 53.7
   * - close-r4
     - SLVT, split centre
     - 341.2
     - 13.9, 20.7
     - 46.0
   * - feeds-trial
     - close-r4, with the SRAM taps on two feed buffers of their own, fed from the root
     - 353.8
     - 19.5, 25.7
     - 51.7
   * - layers-trial
     - feeds-trial, with the trunk nets held to M6 and M7
     - 363.5
     - 21.8, 25.4
     - 48.1
   * - split-trial
     - as close-r4, on close-r3's netlist
     - 352.4
     - 11.8, 10.0
     - 67.3
   * - copies-trial
     - split-trial with gate copies, on close-r3's netlist
     - 316.9
     - 12.0, 22.2
     - 41.9

Against the tree stage, routing changed the insertion by -1 to +33 ps and
took 9 to 26 ps of advance (close-r4: 336.8 ps and 55.0 ps at the tree stage;
feeds-trial 340.5 and 64.4; layers-trial 330.9 and 74.4). Holding the trunk
to M6 and M7 changed the estimate more than the layout, because the router
had put the trunk nets on M6 and M7 anyway (in close-r4's routed DEF each
trunk net has at least 111 um of wire there and at most 34 um below).

On every layout of the new netlist the least advance falls at u_wrbuf3's two
SRAMs, in the east SRAM column farthest from the centre (pins at about
x = 284 um). Their earliest driving registers belong to lane 3 of the
request crossbar in the centre region, whose clock gate hung on a shallow
branch of tap 2 at the clock tree stage of close-r4. Every other SRAM leads
its registers by at least 69.5 ps at FF on close-r4.

Three more trees were tried at the tree stage on close-r4's placement, each
on top of feeds-trial. A further trunk stage for the registers alone (a
register root ahead of the centre buffers) gave 109.1 ps of advance, but the
tap balance then added five delay buffers and the insertion rose to
398.1 ps. One feed buffer for each SRAM column gave 100.6 ps and 393.5 ps,
also with five delay buffers, and BUFx24 feed buffers 60.4 ps and 340.4 ps.
On close-r4's own tree, a delay buffer behind each clock gate whose
registers led an SRAM by less than 75 ps (two gates of the request
crossbar) gave 65.4 ps and 350.8 ps, since a delayed gate's tree then held
the latest register.

The flow keeps close-r4's tree. Against close-r3 it takes 84 ps off the
insertion, keeps the window within its aim and lets the wire check pass, but
the least SRAM advance misses its aim by 14 ps, where close-r3 met it. The
insertion and the advance stand open in signoff/pending.

Where the insertion and the advance go
--------------------------------------

The clock branch report (``make clock-branches``, commit 59883bf) read run
eco-margin's final layout, which the flow of commit e27784b rebuilt byte for
byte (run r5-record), on sign-off's extraction, with arrivals midway between
early and late.

The latest registers at SS (317.8 ps; the clock report's 341.1 ps is the
latest late arrival, with the 5% derate) are entry 5 of the channel 3
scheduler, in the centre logic column at x = 201 um. Their clock gate stands
in the east column at x = 299 um, on tap 3, and the tree behind it crosses
the east SRAM pair::

    clkbuf_leaf_0__032726_              BUFx16f   201.4  148.5   316.9
    clkbuf_0__032726_                   BUFx24    293.9  147.2   267.6
    u_sched3.g_entry[5].u_gate.u_cell   ICGx8DC   299.1  160.7   241.6
    ...
    clock_tap3                          BUFx12f   318.2  115.3   131.8

The last two stages, the wire across the pair and the leaf buffer, take
49 ps. 73 of the 912 clock gates have registers in more than one logic
column, among them the entry gates of the channel 2 and 3 schedulers (six
each), the queue gates of request ports 0, 1 and 3, the gates of read
buffers 0 to 2, the skid gates of response port 2, lanes 0, 2 and 3 of the
return crossbar and lanes 0 and 3 of the request crossbar. Of the nine gates
whose registers come latest, seven cross the east pair and two the west.

The least SRAM advance (45.9 ps at FF) is at write buffer 3. Its SRAMs'
clock runs from the centre buffer along 120 um of trunk to the SRAM tap of
the east column and 101 um up to the SRAM buffer (pin at 139.8 ps at FF).
Their earliest driving register, of lane 3 of the request crossbar, sits in
the centre column at x = 219 um behind a gate on a short branch of tap 2
(185.7 ps at FF). Write buffer 2's SRAMs, with the same kind of drivers
(191.7 ps), have their pins at 115.8 to 119.8 ps and lead by 71.9 ps or
more. Of the 20 ps between the two SRAM columns' pins, 17 ps are the last
74 um of the trunk, from SRAM tap 2 at x = 220 um to SRAM tap 3 at
x = 294 um.

The SRAM clocks do not pass through the register trees, so any cut in the
registers' insertion takes the same amount off every SRAM's advance, unless
the SRAM clocks come earlier too. The ways tried so far either kept the
advance and not the insertion (a delay buffer ahead of a driving gate; on close-r4's tree the
gate of lane 3 has 33 ps at SS between its latest register and the block's
latest) or cut the insertion and the advance together (gate
copies on close-r3's netlist, copies-trial).

One tree-stage trial on close-r4's placement (copies8-trial) took the gate
copies of ins-trial (a copy of a gate in each further logic column that
holds at least a given number of its registers, placed among them), with
that number at 8, onto the flow of commit e27784b. It made 43
copies. By the clock report at the tree stage:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Insertion SS (ps)
     - Mean SS, FF (ps)
     - Window SS, FF (ps)
     - Least SRAM advance FF (ps)
     - Gates across columns
   * - close-r4
     - 336.8
     - 294.3, 198.4
     - 9.8, 14.7
     - 55.0
     - 73 of 912
   * - copies8-trial
     - 314.4
     - 283.2, 194.8
     - 7.9, 9.2
     - 56.3
     - 30 of 955
   * - lane3-trial
     - 317.2
     - 283.2, 194.3
     - 12.8, 9.3
     - 59.7
     - 23 of 953
   * - lanes03-trial
     - 359.5
     - 318.3, 213.7
     - 9.5, 9.5
     - 78.2
     - 4 of 942
   * - bigbuf-trial
     - 319.7
     - 286.4, 198.7
     - 9.3, 10.4
     - 61.5
     - 30 of 955

The registers then arrive between 262 and 292 ps at SS. The latest hang on
tap 1, which the tap balance delayed by one buffer (39 ps with its wire) to
meet tap 2's mean, behind five tree levels and a gate.

bigbuf-trial is copies8-trial with the trees below the taps and gates built
of BUFx12f, BUFx16f and BUFx24 alone: 5 ps more advance for 5 ps more
insertion.

On copies8-trial's tree a trial hook put a delay buffer ahead of each clock
gate of the SRAM drivers whose lead fell short of the aim plus 20 ps, as
long as the gate's latest register stayed under the block's latest at SS.
It found 12 such gates with 2 to 10 ps of room each, against 23 to 26 ps
for one BUFx2, and added none.

Two more trials placed the design again from the scan database, with the
gate copies of copies8-trial. In lane3-trial a placement region (inclusive,
taken off again once placement is legal) held the 256 data registers of
lane 3 of the request crossbar (and the tie cells that the scan swap gave
them) in the east logic column beside write buffer 3's SRAM pins (x 292 to 340 um, y 123 to 217 um).
Write buffer 3 then led by 60.0 ps, its earliest driver being
``u_req_xbar.wr_valid[3]``, and the least advance moved to write buffer 0
(59.7 ps), whose earliest drivers, lane 0's data registers, sat in the
centre column under a gate copy. lanes03-trial added the same region for
lane 0 in the west column beside write buffer 0's pins. The least advance
rose to 78.2 ps, but tap 3's tree came out about 40 ps deeper below the tap
(its median register 194 ps after the tap output, against 155 ps in
copies8-trial), and the tap balance put two delay buffers ahead of each of
the other three taps, so the insertion rose to 359.5 ps. A tap balance that
sizes every tap for speed first gave the same tree. Placement slack read
-130 ps with the lane 3 region and -58 ps with both, against -7 ps on
close-r4's placement; after the tree stage's repair it read +82 ps and
+53 ps (+70 ps in copies8-trial).

None of these trials was routed; on the earlier layouts routing took 9 to
26 ps of advance against the tree stage.

.. figure:: pictures/lanes03_trial.png

   Run lanes03-trial, the placement with the regions for lanes 0 and 3 of
   the request crossbar beside write buffers 0 and 3 (``flow/stages/picture.tcl``
   on its 3_place.def).

The ways seen so far trade the two aims against each other, through the
SRAM clocks' fixed place behind the centre buffers and through the depth of
the latest tap's tree, which the tap balance passes on to every other tap.

Where the SRAM clock's time goes
--------------------------------

OpenSTA read the views' netlist of r5-record with sign-off's FF parasitics
(``parasitics/FF.spef`` of that run) and reported the arrival, midway
between early and late, at each stage of the clock to write buffer 3's
SRAM 0, the least advance of the layout:

.. list-table::
   :header-rows: 1

   * - Pin
     - Arrival FF (ps)
     - Stage
   * - ``clock_root/Y``
     - 10.4
     - port and root buffer
   * - ``clock_middle_east/A``
     - 25.6
     - 15.2 ps of wire up to the centre
   * - ``clock_middle_east/Y``
     - 42.3
     - centre buffer (BUFx16f)
   * - ``clock_sram_tap3/A``
     - 78.0
     - 35.7 ps along the east trunk, 120 um on M6 at double width
   * - ``clock_sram_tap3/Y``
     - 96.3
     - SRAM tap (BUFx12f)
   * - ``clock_sram1/A``
     - 115.5
     - 19.2 ps of wire up the 101 um to the SRAM buffer
   * - ``clock_sram1/Y``
     - 132.7
     - SRAM buffer (BUFx12f)
   * - ``u_wrbuf3.u_sram0.u_macro/clk``
     - 135.9
     - 3.2 ps to the pin

Wire takes 73 ps of the 135.9 ps, and the east trunk alone 36 ps. The same
trunk net feeds register taps 2 and 3 (``clock_tap2/A`` at 53.7 ps, near its
start, and ``clock_tap3/A`` at 79.1 ps, at its end). A faster trunk takes
the same off the clock of tap 3's registers as off this SRAM's, so the
insertion gains and the advance of write buffer 3, whose drivers hang on
tap 2, gains only the difference between the two ends. The
Caerleon-CMS requirements keep signals on M1 to M7, so the trunk cannot move
to M8 or M9.

One tree-stage trial on close-r4's placement (far-trial, flow of commit
59ff859) gave the outer taps, register taps 0 and 3 and SRAM taps 0 and 3,
two trunk buffers of their own beside the centre buffers, fed from the root,
so that each outer net carries two loads and the inner nets lose theirs. By
the clock report at the tree stage it read 342.8 ps of insertion and 54.6 ps
of least advance (write buffer 3), against close-r4's 336.8 ps and 55.0 ps:
the root now drove four buffers, every tap came later (mean 299.2 ps at SS,
against 294.3 ps), and the tap balance took what the outer taps gained back
by sizing tap 0 down to BUFx6f and tap 2 to BUFx10, with tap 1 still behind
one delay buffer. At SS the latest registers (317.8 ps midway) spend about 185 ps
below their tap (tap 3's output at 131.8 ps): the tap's tree to the clock
gate, the gate, and two levels under it.
