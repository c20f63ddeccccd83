Caerleon-CMS plan
=================

Caerleon-CMS is a memory switch for a processor's memory host. Four requester
ports from the on-chip fabric reach four DRAM channels, and every channel
runs on a fixed four-cycle frame, so that read data comes back at a cycle the
switch has chosen in advance. The switch steers each returning beat into the
requester's read-data buffer by its own schedule, with no tag on the upstream
link. The block runs at 900 MHz on ASAP7, holds sixteen 64x256 SRAMs, and is
instanced three times in the memory host.

This plan is the specification of the block's inside: units, pipeline,
clocking, reset, test, floorplan and the derivation of the main sizes. What
is seen at the ports (header layout, address map, frame format, timing
parameters, status codes, reset behaviour) is in the Caerleon-CMS interface
specification and is not repeated here.


Data flow
---------

A request enters at its requester port, is decoded and checked against the
port's slot states, and waits in a short queue. The request crossbar moves it
to the channel that the address selects, where it joins the channel
scheduler's queue. WRITE data goes straight into the channel's write buffer.

Each channel scheduler keeps the state of its 32 banks and four ranks and
builds one frame every four cycles: a row command and two column commands.
Before a read is placed into a column slot, the return-slot checker, shared by
all four channels, checks that its two beats will not hit the port buffer in a
cycle that another channel's read already owns. A granted read writes a record
into its channel's return calendar, indexed by the cycle at which its first
beat will arrive.

Upstream beats arrive at the channel port at the cycle that the calendar
predicts. The return crossbar looks up the record and steers the beat to the
port's read buffer, which writes it exactly four cycles after the beat was on
the pins. When the requester releases the slot, the read buffer reads the line
back out and the response port sends it.

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Instances
     - Job
   * - ``cms_req_port``
     - 4
     - Pin registers, framing, header decode, slot checks, status reports, queue toward the crossbar
   * - ``cms_req_xbar``
     - 1
     - 4 x 4 request crossbar, round-robin per channel, queue credits, write-buffer line allocation
   * - ``cms_chan_sched``
     - 4
     - Request queue, bank and rank tables, refresh, frame builder, read candidates, link window, recovery
   * - ``cms_wrbuf``
     - 4
     - Write buffer of 64 lines in two SRAMs, read out as four 128-bit quarters
   * - ``cms_slot_checker``
     - 1
     - One decision per column slot for all four channels, port windows and claims
   * - ``cms_ret_xbar``
     - 1
     - Upstream pin registers, return calendars, 4 x 4 return crossbar with two lanes per port
   * - ``cms_rdbuf``
     - 4
     - Read buffer of 64 lines in two SRAMs, slot states, release reads, completion reports
   * - ``cms_rsp_port``
     - 4
     - Response pin registers and skid buffer
   * - ``cms_config``
     - 1
     - Timing parameters, CONFIG sequencing, intake stop
   * - ``cms_reset_pipe``
     - 1
     - Reset pin register and a two-level register tree
   * - ``cms_sram_64x256``
     - 16
     - Wrapper around ``fakeram7_64x256``
   * - ``cms_clock_gate``
     - many
     - Wrapper around the kit's integrated clock gate

Every unit that needs the frame phase keeps its own two-bit phase counter and
six-bit cycle counter. All of them leave reset in the same cycle with the
value 0 and count every cycle, so they agree. Phase 0 is the cycle in which a
frame's commands are on the channel pins. The cycle counter names upstream
arrival cycles in the return calendars.


Request path
------------

Port
~~~~

Each port registers ``req_valid``, ``req_head`` and ``req_data`` at the pin in
every cycle. The cycle after a beat is taken is the decode cycle. There the
port applies framing, decodes the header, and checks the READ and RELEASE
parts against the read buffer's slot states. The decode never stalls, so that
every status report leaves exactly two cycles after its beat was taken.
Accepted READs allocate their slot and accepted RELEASEs mark theirs in the
read buffer at the end of the decode cycle, so the next header already sees
the change.

Decoded requests (READ header, WRITE header, data beat, or the abort of a
WRITE cut short) enter a queue of three entries toward the crossbar, which
serves them in order. A WRITE header is offered to the crossbar only once
both its data beats, or its abort, are in the queue behind it. A requester
that holds back its data therefore stalls its own port and no channel.
``req_ready`` is a register, so the port drops it early enough that the beats
already on their way always fit, counting a pop in the same cycle. Because a
WRITE fills the queue before its header can leave, a port takes back-to-back
WRITEs at one beat every other cycle.

During a CONFIG hold a port that is in the middle of a WRITE opens
``req_ready`` every other cycle, so that the WRITE can finish. A registered
ready cannot tell a data beat from a header in advance, so a requester that
sends a header there has it taken and dropped, and the WRITE is abandoned. A CONFIG on port 0 goes from the decode cycle straight to
``cms_config``, and the ports stop taking headers two cycles after it was
taken.

Request crossbar
~~~~~~~~~~~~~~~~

Each channel has a round-robin arbiter over the four ports' queue heads. A
WRITE keeps its grant for the header and both data beats, which are already
queued, so it holds the channel for three cycles, or up to five when its beats
wait out the SRAM read phases described below. The crossbar keeps
one credit per free queue entry of each channel and grants a header only with
a credit in hand. At a WRITE header it takes a line from the channel's
write-buffer free list. The two data beats go to the write buffer's SRAM 0
and SRAM 1 at that line. The queue entry of a WRITE is pushed after its
second beat has been written, and the entry of a READ at its header. An
abandoned WRITE returns its line to the free list and pushes nothing.

Write-buffer SRAMs are read for outgoing data in fixed phases (SRAM 0 in
phase 2, SRAM 1 in phase 0), and the crossbar never writes an SRAM in its
read phase. A data beat waits for the next cycle instead.

With nothing else in the way, a READ enters its channel queue 4 cycles after
its header and a WRITE 6 to 8 cycles after its second data beat. A queue head
waits at most 13 cycles for its grant, the case where each of the other three
ports has a WRITE granted first and the first of them starts in phase 0. A
READ can also wait behind two earlier requests of its own port, each served
within the same 13 cycles, so it enters its channel queue at most 43 cycles
after its header. A WRITE has nothing of its port ahead of it and enters at
most 20 cycles after its second data beat. These figures assume that the
channel queue has a free entry and the write buffer a free line.


Channel scheduler
-----------------

Queue and flags
~~~~~~~~~~~~~~~

The queue holds ``QUEUE_DEPTH`` entries (8 planned, 6 to 12 allowed). Each
entry keeps its request, an age matrix row and a set of flags that are
recomputed every cycle from the bank and rank tables: the bank is open, the
row hits, a column command is allowed, an ACT is allowed, a PRE is allowed,
the entry is the oldest to its bank, and an older entry goes to the same
line. Selection is then an oldest-first pick among ready entries over the age
matrix, never a 32-way table lookup in the critical path.

A request to a line never passes an older request to the same line. Anything
else may be reordered for row hits.

Frame pipeline
~~~~~~~~~~~~~~

A frame whose commands are on the pins in cycle F (phase 0) is built in the
five cycles before it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Phase
     - Step
   * - F-5
     - 3
     - Slot 0 candidates formed from the flags
   * - F-4
     - 0
     - Checker decides slot 0 for all channels
   * - F-3
     - 1
     - Slot 1 candidates formed, masked by the slot 0 grant
   * - F-2
     - 2
     - Checker decides slot 1; row pick
   * - F-1
     - 3
     - Frame assembled from the registered picks
   * - F
     - 0
     - Commands on the pins; bank and rank tables updated

Slot 0 may carry a WR. If the channel's oldest ready column entry is a WRITE,
it takes slot 0 and the channel offers no reads for slot 0. Otherwise the
channel offers its reads, and if none is granted, the oldest ready WRITE takes
slot 0. Slot 1 carries reads only.

The row pick chooses, in this order, a refresh step that is due (PREA, then
REF), a PRE for the oldest entry of a bank that is open on another row, or an
ACT for the oldest entry of a closed bank. It is made in the same cycle as the
slot 1 decision, so it is masked against every slot 1 candidate.

In-flight masking
~~~~~~~~~~~~~~~~~

The tables are updated when a frame reaches the pins, and the flags follow a
cycle later, so the slot 0 candidates of the next frame see flags that do not
yet include the frame just built. The scheduler keeps the commands picked but
not yet in the flags (bank, rank, kind, slot cycle) and masks every pick
against them: no PRE or ACT to a bank with a column command in flight, no
column command to a bank with a PRE or ACT in flight, no RD to a rank with a WR
in flight, and no ACT to a rank with an ACT in flight. The bus turnarounds are
masked only when they are longer than the distance to the command in flight,
which is two cycles from a slot 1 RD to the next slot 0 and from a slot 0 WR to
its own slot 1, and four cycles from one slot 0 to the next. Registered
compares of tRDWR(k) and tWRRD(k) against 2 and 4 make these masks as short as
the others. A PREA counts as a PRE
to every bank of its rank, and a refresh PREA waits while any column command
or slot 1 candidate of the rank is in flight, because the message model found
a PREA landing in the same frame as a read of its rank. This closes design
review finding R1.

Timers
~~~~~~

Every timer counts from its command's own slot cycle, the frame's first cycle
for row commands and slot 0, and its third cycle for slot 1. Each bank has
down-counters until an ACT, a column command and a PRE are allowed. Each rank
has counters for tRRD, tWTR and tRFC, the times of its last four ACTs for
tFAW, and its refresh state. Each cascade position has one counter for tRDWR
and one for tWRRD, because its two ranks share the DIMM's data bus. A slot 1
RD loads tRDWR + 2, since its command cycle is two cycles after the frame's
first. A flag compares a counter against the number of
cycles between the flag's computation and the slot cycle it is used for (six
for column commands, three for row commands), so a flag is never late and at
most a cycle early.

Refresh
~~~~~~~

Each rank has a refresh interval counter. The four ranks start a quarter of
tREFI apart, so their refreshes do not fall together. A due refresh is
postponed while the rank has queued row hits, up to eight intervals. Then the
rank takes no new ACT or column command, gets a PREA once its banks allow it,
a REF after tRP, and is blocked for tRFC. When refresh steps of several ranks
are ready in one frame, those of ranks that owe eight go first, so a forced
REF waits for at most three other forced ones.

A reset clears the count of refreshes owed, but the DRAM keeps its own, so
every rank comes out of reset owing eight. The recovery REF leaves seven, and
the normal logic pays them back while the rank has no queued hits. We do not
want a CONFIG after reset to wait for seven refreshes at the reset tRFC, so
``cms_config`` tells the schedulers when a CONFIG is waiting
(``config_wait``), and while it does a rank that owes fewer than eight starts
no refresh. Such a rank's pending refresh goes back to idle unless its PREA has
been picked, so the CONFIG waits for at most the refreshes already under way.
The return is held off in the row pick cycle, because a PREA picked there still
reaches the pins and needs its REF. A forced refresh still goes ahead.

The longest REF-to-REF distance is 8 x tREFI + D. From the end of the eighth
interval, the rank is blocked in the flags two cycles later, an ACT picked in
the same cycle reaches the pins at most four cycles after the interval ended,
the PREA waits for tRC - tRP after it (125 cycles at most) rounded up to a
frame, and the REF for tRP rounded up to a frame, together at most 132 cycles
after the ACT. With six frames for the forced refreshes of the other three
ranks, D = 4 + 132 + 24 = 160 cycles.

Read candidates and the link window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each column slot a channel offers the checker its oldest ready read for
each port, so up to four candidates, with their cascade positions and their
relative age (design review finding R8). A read is ready only when the
channel's upstream link is free for both its beats. The scheduler keeps that
link window as a shift register of future link cycles, marked at each grant
and at each claim (design review finding R9). With two cascade positions
whose RL differ by an odd number, each change of position costs one link
cycle.

Pick order
~~~~~~~~~~

Within the oldest-first rule a few choices keep the link and the banks busy.

* Reads to the cascade position with the shorter RL go first, so that no link
  cycle is lost between positions, and ACTs for that position go first too.
  Once the oldest read has stayed the oldest for three decisions, candidates
  are ranked by age alone, and only its position is offered while its link
  cycles are taken. This bounds how long a read of the longer position waits.
* The oldest request in the queue is never passed at its bank. A PRE waits for
  younger row hits to drain unless it belongs to the oldest request, so a
  stream of hits cannot starve a miss. The column flags hold back the hits
  behind the oldest request, and each request behind an older one of its
  line, a cycle late. So the older requests of each line are registered as a
  set, from which a pick drops the request that leaves in its own cycle, and
  when the oldest request leaves in a cycle in which candidates are formed,
  that cycle's picks also leave out the hits behind the next oldest, which
  are registered a cycle ahead.
* Idle banks are closed. Once per frame one bank is checked, and it is
  precharged if it is open, has no queued request and has had no command since
  its last check. This keeps rows left open by earlier traffic from delaying
  the next miss by a whole tRAS.
* Each rank counts the refreshes it owes. A refresh waits while the rank has
  queued hits and is forced when eight are owed.
* Each entry counts the cycles since it entered the queue, up to
  ``AGE_LIMIT`` = 64 less the six cycles of the column flags' lead. Once the
  oldest entry has a full count, and its row is open, tRCD has passed and its
  rank is not refreshing, registered flags stop the column commands that would
  push it back. For a READ to position k these are WRITEs to position k and,
  when RL0 and RL1 differ, READs to the other position. For a WRITE to
  position k they are READs to position k. The same flags are registered for
  the next oldest entry, and a pick made in the cycle in which the oldest
  leaves applies those instead. The oldest entry's ACT then also
  goes by age, ahead of the shorter-RL preference. The flags are computed in
  the same cycle and from the same tables as the column flags, so they have
  the same lead. The bound that follows is in the Caerleon-CMS interface
  specification, section Latency and throughput. The bench's throughput
  figures came out the same with the rule disabled, so ``AGE_LIMIT`` stays at
  64.

Two simplifications save logic at a small cost in latency. A request that
finds its row already open still waits a full tRCD from the cycle it enters
the queue, and tRC is
kept by holding the PRE until tRC minus tRP after the ACT, which can be later
than needed when tRC is more than tRAS plus tRP.

Return calendar
~~~~~~~~~~~~~~~

On a grant the scheduler writes the record (port, slot) into its calendar in
``cms_ret_xbar`` at the arrival cycle of beat 0, F+RL(k) for slot 0 and
F+2+RL(k) for slot 1, taken modulo 64. Reads from the two cascade positions
can overtake each other, and a calendar indexed by cycle, unlike a queue in
grant order, steers each beat correctly (design review finding R2).

Write data
~~~~~~~~~~

When a frame with a WR reaches the pins, the scheduler tells the write buffer
the line. The write buffer reads SRAM 0 two cycles later and SRAM 1 four
cycles later, and drives the four quarters in the following frame. The line
goes back to the free list after its SRAM 1 read.

Recovery
~~~~~~~~

After the internal reset ends, each scheduler waits 528 cycles, which covers
the largest legal tRAS, tWR, tRFC and RL, sends a PREA to each of its four
ranks in four consecutive frames, and eight frames later, after the largest
tRP, a REF to each rank in four consecutive frames. The ports'
``req_ready`` rises 600 cycles after ``rst_n`` is first sampled high, whatever
the reset's length (design review finding R4). The tables come out of reset
with every bank closed and every timer run out, which the PREAs make true on
the DIMMs. The recovery REFs load the rank timers with the reset tRFC like any
other REF, and the last one is on the pins at R+574.


Return-slot checker
-------------------

The checker decides one column slot for all four channels in one cycle,
because each decision depends on the latest reservations of all four
channels. Per port it keeps a window of future SRAM 0 landing cycles as a shift
register. Because RL(k) only changes with a CONFIG, the bits that a candidate
needs are read from a fixed tap, RL(k)+4 cycles ahead of the decision.

The checker matches channels to ports greedily in a channel order that
rotates every decision. Each channel takes its oldest candidate whose landing
cycle is free and not taken by an earlier channel in this decision, so a
channel gets at most one read and a port at most one landing per cycle. A
granted read marks the port window.

A channel whose candidate has the longer RL decides a landing cycle earlier
than the others and would otherwise win every contested cycle (design review
finding R3). So a candidate refused for a port conflict leaves a claim in that
port's window at the cycle it would land if offered in the same slot N frames
later. N is the smallest number of frames that puts the claim beyond every
tap, so that no other channel has decided that cycle yet. Other channels
treat a claim as taken, the claiming channel's candidate for that port has
priority when the claim comes round, and an unused claim expires. The
scheduler marks the claimed cycles in its link window too, so that its own
reads to other ports cannot take them.

With RL between 8 and 40 the largest N is 9 frames. Each channel holds at
most one pending claim. The claim is decided in the cycle after the refusal
and reaches the scheduler one cycle later, which is still four frames before
any tap can see it. A read that stays its channel's oldest ready read for its
port is granted at its claim unless another channel's claim already holds
that cycle, in which case it claims again. The interface specification states
the bound of 13 frames from the first refusal. It rests on the pipeline model
and the bench, not on a proof at full size.


Return path
-----------

An upstream beat on the pins in cycle T moves through four registers.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - T
     - Beat on ``ch<c>_up_data``
   * - T+1
     - Input register; calendar lookup
   * - T+2
     - Crossbar register, lane 0 for SRAM 0 and lane 1 for SRAM 1
   * - T+3
     - Buffer-side register driving the SRAM
   * - T+4
     - Written in the SRAM; completion report for a beat 1

Beat 0 of a line goes to the port buffer's SRAM 0 and beat 1 to SRAM 1 in the
next cycle, both at the slot's address. Two lines can land at one port in
consecutive cycles, so a port can receive a beat 1 and another line's beat 0
in the same cycle. The crossbar therefore has two lanes per port.

Read buffer
~~~~~~~~~~~

Each slot has a state: empty, outstanding, outstanding and released, landed,
or sending. The read buffer gives the port a bit vector of busy slots and one
of releasable slots.

Landing writes always win the SRAMs. A release reads SRAM 0 in the first
cycle with no landing write there, and SRAM 1 in the next cycle, which is
then free, because a free SRAM 0 in one cycle means no beat 1 in the next.
With one channel returning to one port, SRAM 0 is written every other cycle
and read in the others, so the port drains at the full 28.8 GB/s. A line is
read out only when the response port has room for both beats, counted by
credits. Several waiting lines are served in rotating slot order.

Response port
~~~~~~~~~~~~~

The SRAM data goes into the response pin registers, or into a skid buffer
behind them while ``rsp_ready`` is low. Together they hold five beats. The
credits come back from a registered copy of ``rsp_ready``, which makes the
loop one cycle longer, and with four beats a port drained only four beats in
five cycles.


Configuration
-------------

``cms_config`` holds the timing parameters with their reset values. A CONFIG
taken on port 0 holds every port's headers, waits until all ports, the
crossbar and all schedulers have reported idle (empty queues, no read in
flight, every timer run out) for three cycles in a row, loads the
parameters, sends ``config_done`` and lets headers in again. The three
cycles cover the hand-overs between units, where a request shows for one
cycle in no unit's idle report. A flag records that a CONFIG has taken effect since reset,
and READs are refused until it is set (design review finding R6).


Clocking
--------

There is one clock, ``clk_core``, with no generated clocks. Timing closes at
SS (0.63 V, 100 C) with 35 ps setup and 10 ps hold uncertainty and 5% OCV,
and hold also closes at FF. SRAM timing carries a 10% derate because the
macro has a typical view only.

Every register bank with an enable is clock-gated, except the pin registers.
Wide data registers use ``cms_clock_gate`` in the RTL, and synthesis gates the
rest. Each gate's test enable is ``scan_en``. Pin registers are free-running
leaves, and those that must hold use a recirculating multiplexer, so every port
register stays close to the mean clock arrival (design review finding R10).

The clock pin sits at the middle of the south edge (design review finding
R13). An own trunk serves only above the first tap points, and the tree
builder balances everything below, because an own trunk leaves gated branches
unbalanced. The aim is under 300 ps of insertion delay.

The SRAM inputs need 50 ps of hold at every corner. Instead of thousands of
delay cells, each SRAM is clocked ahead of the registers that drive it, and
its read side gains the same time. The advance is defined at FF, where it is
smallest (design review finding R15).

Clock tree
~~~~~~~~~~

The trunk runs from the pin up the middle of the core to two buffers side
by side at its centre, which lies in the routing channel between the write
and read buffers. One feeds the taps west of the centre, the other those
east of it: four register taps at the same height, one in the west logic
column, two in the centre column and one in the east column. The wires to
the outer taps cross the SRAM pairs in the channel. Every register
and clock gate hangs from the nearest tap, which is always in its own logic
column, and the tree builder builds the tree below each tap, so no tap's
tree crosses an SRAM pair. A gate's own tree still does where the gate's
registers lie on both sides of a pair: 66 of the 912 gates on the layout of
run r11-record (``make clock-branches``). Their trees hold the latest
registers. The latest of all are registers of the configuration unit's
pending parameters in the west column. Their clock gate stands in the same
column and serves 8 registers there and 5 in the centre column, and their
leaf buffer hangs from a buffer beyond the west pair. The way across the
pair and back, with its two buffers, takes 94 ps at SS.
Trunk wires are routed at double width and spacing.
The whole tree, trunk, taps, SRAM buffers and the tree builder's cells, is
built of SLVT buffers. In the kit's flavours LVT is the base and SLVT is for
repair, but the tree's latency counts against the insertion aim. SLVT took
34 to 43 ps off it at the clock tree stage in the two trees tried in both
flavours on one placement, and the split centre another 7 ps (run
tree-trials). On the routed layout of run close-r4 the insertion at SS is
341.2 ps, against 379.3 ps for the LVT tree on the same netlist
(runs/clock_taps.rst). On the layout of run r11-record the tree holds 2,278
cells, 1.7% of the block, against the 25% cap on SLVT.

The four trees end at different times, because each is as deep as its
deepest gated branch and the outer taps sit at the end of longer wires. Once
the trees are built, the flow takes the mean arrival at SS of the port
registers under each tap and balances the taps to the latest one. It puts
delay buffers in front of the early taps and then picks the size of tap
buffer that comes closest. In run clock-taps the four means ended within
2 ps. The port registers are the reference because the port budgets count
from their mean arrival.

Each SRAM column has an SRAM tap of its own, also fed from the centre buffer
of its side and placed halfway up the column's pin edge, with a buffer at each SRAM's
clock pin. The SRAM buffers then load no net of the register trees, and the
registers that drive an SRAM are clocked a whole tree later than the SRAM.
In run final-r1 the SRAM buffers hung from trunk nets at the end of wires up
to 120 um long. Repair at global routing and in the ECO split those wires
with small slew buffers, and the least advance fell from 55 ps at the clock
tree to 31 ps on the final layout.

On close-r4 every SRAM leads its driving registers by at least 69.5 ps at
FF except the two of write buffer 3, which lead by 46.0 and 50.2 ps. Their
clock pins face logic column 3, at the far end of the east SRAM tap's wire,
while the registers that drive them are those of lane 3 of the request
crossbar in the centre region, which hung on a shallow branch of tap 2 at
the clock tree stage. That advance
misses its aim, where close-r3's tree met it at 62.8 ps. On the layout of
run r11-record the two SRAMs of write buffer 3 again lead the least, by 46.0
and 51.1 ps at FF, and every other SRAM by at least 60.6 ps, so the advance
misses its aim there.

The block keeps at least 6 ps of hold slack at every corner, as read by
sign-off. A top that times the block flat reads hold inside a block 4 to
6 ps worse than the block alone (sign-off documentation, section Closing,
ASAP7 at 20,000 cells and more). The flow repairs hold to the same 6 ps at
the clock tree, after global routing and in the ECO
(``repair(hold_margin)`` in the layout settings). Sign-off read hold no worse
than the flow on the earlier layouts: +4.4 ps at FF where the flow held +1 ps
(run ch2-timing), and +6.1 ps where it held +5 ps (run full2). On close-r1 it
read the inputs of requester port 1 worse. Their registers hang below a tap
whose balance buffer sits at the end of a long trunk wire, which sign-off's
extraction makes 8 ps slower at FF than the flow's, and they are clocked
about 40 ps after the mean arrival that the port budgets count from. Sign-off
read -6.7 ps at FF there (run full3), and +1.4 ps once the ECO stage timed
the ports from the mean arrival on extracted wires (run close-r2). On
close-r2 the ECO stage still timed the routed wires on the router's own
extraction, which splits long nets into finer pieces and timed the trunk to
tap 0 8 ps faster at FF than sign-off's. The ECO therefore met the hold
margin by its own figure (+7.1 ps) and missed it at sign-off. The routed
stages now time their wires on OpenROAD's extraction of each stage's DEF
(``extract_def`` in the flow library), which wrote a SPEF equal to
sign-off's on close-r2. The ECO repairs hold to 8 ps, 2 ps over the margin
for the nets it adds, which are timed on estimates until the next
extraction, and for the port budgets' reference register, which the SDC
picks again on the new wires. It runs in rounds until the new wires keep
the margin, since the first round on close-r3 ended at 4.0 ps at FF and the
second at 7.1 ps. With 1 ps over the margin sign-off read +7.6 ps at FF on
close-r3 (run r3-slack) but +5.9 ps on close-r4, 0.1 ps short, where the
ECO read +7.2 ps. With 2 ps (commit e27784b) the same routed database reads
+7.8 ps (runs eco-margin and r5-record, runs/hold_margin.rst), and the
layout of the RTL with review findings R34 to R37 fixed +9.4 ps after one
round (run r11-record).

Data that crosses an SRAM pair now goes from one tree to another, and the
clock paths of the two ends part at the centre buffer, so the 5% derates
apply to almost the whole latency of both. Before hold repair at FF,
register-to-register paths between trees missed a 5 ps margin at 993
endpoints, against 368 in run final-r1. The hold buffers of the stage still
rose by less than 1%. The SRAM inputs take few of them either way: on the
final layout of run final-r1, with 31 ps of advance, hold buffers drove nine
SRAM input pins.

The figures of the clock tree stage follow, for the same netlist before and
after the change. They come from ``make clock-report`` and the stage reports
on estimated wires. The clock power is the clock network's share of
``report_power`` at TT, with the timer's default activity. Run clock-taps
has not been routed in detail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim
     - final-r1
     - clock-taps
   * - Insertion at SS
     - under 300 ps
     - 423 ps
     - 383 ps
   * - Insertion at FF
     -
     - 271 ps
     - 251 ps
   * - Port-register window at SS and FF
     - 30 ps
     - 28.5 ps, 16.4 ps
     - 14.5 ps, 16.2 ps
   * - Least SRAM advance at FF
     - 60 ps
     - 55.0 ps
     - 64.7 ps
   * - Hold buffers
     -
     - 12,460
     - 12,545
   * - Setup WNS at SS
     - 40 ps (stage margin)
     - +48 ps
     - +69 ps
   * - Hold WNS at SS and FF
     - 6 ps
     - +16 ps, +5 ps
     - +14 ps, +6 ps
   * - Clock network power at TT
     -
     - 19.9 mW
     - 19.8 mW

After global routing, run final-r1 read a window of 36.2 ps and a least
advance of 34.2 ps, and run clock-taps read 14.6 ps and 64.7 ps, as at the
clock tree. Global routing added 4,652 and 4,343 hold buffers, and setup WNS
came out at +83 ps and +43 ps.

The insertion stays above its aim. Its latest path ends at the write data
of read buffer 0 and spends 196 ps in the trunk up to the tap, a delay
buffer included, 71 ps from the tap to the clock gate and 117 ps in the
gated tree of the write data.


Reset
-----

``rst_n`` is registered at the pin and spread by a two-level register tree
(``cms_reset_pipe``), so the logic sees reset two cycles after the pin. All
flip-flops use synchronous reset, because ASAP7's scan flip-flops have no
asynchronous reset. ``rst_n`` also clears the ``req_ready`` registers
directly, so that no port takes a beat in the cycle after ``rst_n`` is
sampled low.


Test
----

Full scan with 16 balanced chains, stitched by placement. The scan flip-flop
(SDFH) has only an inverted output, so chains invert. Scan ports are in the
RTL from the start, with ``scan_out`` tied low, and are listed as inserted
for sign-off. In ``shift`` mode the clock is ``clk_shift`` at 100 MHz on the
``clk_core`` pin.


Floorplan
---------

The die is landscape at 3:2. Requester ports sit on the south edge in order
p0 to p3 from west to east, and channel ports on the north edge in order c0 to
c3. ``clk_core`` and ``rst_n`` sit at the middle of the south edge, between
ports 1 and 2. Scan inputs sit on the west edge and scan outputs on the east
edge.

The die is cut into four vertical slices, one per index i, and slice i holds
channel i at the top and port i at the bottom. Each slice has a column of four
SRAMs, the two of write buffer i above the two of read buffer i, and a logic
column that the SRAM pins face. The SRAMs of a buffer stand 0.096 um apart,
and a 15.12 um routing channel separates the two buffers, so a stack is
202.5 um tall. The two columns of a pair stand
0.1 um apart. The SRAMs' obstructions fill M1 to M4, and when they touched
the router could not keep M4's spacing to wide metal between them. The slices are mirrored in pairs, so
from west to east: logic 0, SRAMs 0, SRAMs 1, logic 1, logic 2, SRAMs 2,
SRAMs 3, logic 3. SRAM columns 0 and 2 are placed R0 (pins west), 1 and 3 MY
(pins east). The two inner logic columns meet in an open centre region that
holds the slot checker and both crossbars.

The SRAMs block M1 to M4, so data crosses the SRAM columns east to west on
M6 over them, in the bands above and below them and in the channel between
the buffers. M6 power straps over the SRAM columns are kept as sparse as the
IR check allows (design review finding R12). The crossbars sit at
mid-height, between the channel pins at the top and the port pins at the
bottom, so most crossings fall there. Without the channel, the first route
of the current netlist left 813 router violations on M6 at the pin edges of
the east pair, where about 730 nets crossed the pair within 20 um of height
(run route-q6). Placement blockages cover each pair, its pin-side strips,
the channel and the bands, so no cell sits there.

Sizes
~~~~~

The first estimate was about 50,000 cells and 10,000 um2 after scan and the
clock tree. It counted the registers of the wide data paths, but not the
inverter that each of them brings in ASAP7, nor the buffers that layout adds,
and the frozen netlist is twice that size. The planned size is now the frozen
netlist's, about 102,500 cells at synthesis and about 139,000 once routed.
Synthesis reads the flow's wire RC, so its count moves a little with it: the
netlist had 102,415 cells with the platform's fitted C (run final-r1) and
102,695 with the C derived from the extraction rules (run close-r1). The RTL
with review findings R34 to R37 fixed synthesizes to 104,428 cells, of them
168 more flip-flops in the schedulers for R37. The breakdown below is that of
its synthesized netlist and of the final layout of run r11-record, whose
layout cells are counted by the instance names that each stage gives them.

.. list-table::
   :header-rows: 1
   :widths: 46 12 42

   * - Group
     - Cells
     - Where they come from
   * - Flip-flops
     - 28,827
     - Port queues (1,060 a requester port, 1,324 a response port), bank
       tables and queue flags (1,984 a scheduler), return crossbar 5,510,
       request crossbar 1,474, read buffers 751 each, the rest 1,367
   * - Inverters
     - 20,257
     - Every scan-capable flip-flop of the kit has only QN, and synthesis
       keeps each register's polarity, so most flip-flops get an inverter
   * - Clock gates
     - 912
     - One for each enable of a wide register bank
   * - Other logic and buffers
     - 54,416
     - Queue selection, crossbar multiplexers, bank timers and compares
   * - SRAMs
     - 16
     - Four for each channel
   * - At synthesis
     - 104,428
     -
   * - Hold buffers
     - 16,429
     - Clock skew between taps, and the SRAM inputs at FF
   * - Timing and slew repair
     - 11,222
     - Buffers and resized drivers of long nets across the die
   * - Port buffers
     - 3,905
     - One on every signal port that drives or loads logic
   * - Clock tree
     - 2,278
     - Trunk, taps, SRAM taps and the tree below them
   * - Routed, without taps, ties, fillers and SRAMs
     - 137,332
     - Synthesis cells that repair removed are not counted (914)

Taps (7,145) and tie cells (68) come on top. The flip-flops alone are 28,827
cells, so with their inverters the registers take more than the whole first
estimate. The size check of sign-off holds synthesis to 1.5 times the 100,000
cells of the specification's limits, which the frozen netlist meets.

The floorplan script sums the cell area with each flop at its scan twin's
size, adds the taps that the rows will need, divides by the 56% utilization
and takes a 3:2 rectangle on the placement grid (2.16 um in y for whole rows
and M4 and M5 tracks, 0.432 um in x).

The outline was fixed at RTL freeze from the frozen netlist (102,415 cells,
28,611 registers). Its cells take 17,755 um2 with every flop at its scan
twin's size, the SRAMs 24,898 um2 and about 8,430 taps 246 um2, 42,899 um2 in
all. At 56% that asks for 76,605 um2, so a 3:2 core of about 339.0 x 226.0 um.
The height is rounded up to 105 rows (226.8 um) and the width to the grid at
3:2, 340.416 um, which gives 77,206 um2 and 55.6%. With the
2.16 um margin the die is 344.736 x 231.120 um (79,675.4 um2). The logic
columns are about 52 um wide instead of 43. On run r11-record placement
reaches 57.9% once port buffers and the first repair have been added.

Each SRAM column is 33.25 um wide, so the four take 133 um and leave about
173 um, or 43 um per logic column. The 202.5 um stack fits the 226.8 um core
height of the trial netlist with 24.3 um to spare, which the bands above and
below share.
About 2,150 signal pins sit on the south edge (four requester ports of 538
pins each and the clock and reset) and 1,680 on the north edge, which on a
306 um edge leaves about three M5 tracks per pin.


Power
-----

Followpin rails on M1 and M2, straps on M5 and M7 sized to the current, a
macro grid over each SRAM's M4 supply stripes, and a mesh on M8 and M9,
widened over the SRAM columns. Each SRAM at 3 mW is about 1.9 W/mm2 over its
own area, against about 1.2 W/mm2 for the block. The mesh is fed at the
memory host's landing sites, each modelled over its footprint on the M9
straps at no more than a 50 um pitch, as the integration notes describe. The
static drop must stay within 2% on VDD and on VSS (design review finding
R11).

The flow estimates the drop itself with sign-off's model, so that a grid can
be judged before routing. The testbench's workload test runs on the RTL and
gives each register bit, RTL clock gate, SRAM output and input port its toggle
rate and duty, and the timer carries them through the logic at TT. Each SRAM
draws its Liberty power plus its planned 3 mW, as sign-off adds them. The grid
takes the kit's correlated resistance on M1 to M7, the extraction rules' on M8
and M9, and sign-off's own source points. ``make review`` gives the estimate of
the placed design, and ``make ir-estimate IR_STAGE=4_cts`` that of another
stage. On final-r1 the estimates compare with sign-off's drop check as below
(power is what the grid carries). The placed design has neither the clock tree
nor the hold buffers, about 16 mW, and reads a fifth low, so a grid is best
judged after the clock tree, which still comes before routing. With sign-off's
instance powers our grid model reads 2.70% and 3.20%.

.. list-table::
   :header-rows: 1

   * - Database
     - VDD drop
     - VSS drop
     - Power (mW)
   * - Sign-off, final layout
     - 2.69%
     - 3.11%
     - 138.6
   * - Estimate, final layout
     - 2.77%
     - 3.29%
     - 143.6
   * - Estimate, after the clock tree
     - 2.56%
     - 3.08%
     - 139.7
   * - Estimate, placed
     - 2.22%
     - 2.53%
     - 123.8


Wire R and C
------------

Before routing, the flow prices each wire with one R and one C per um for
each layer, and both must lie within 5% of the extraction of the routed block
(OpenRCX with the kit's rules). R is the rules' own value, which does not
depend on spacing. C depends on where the wires sit, so kit setup derives it
from the rules at the block's track usage. With the platform's fit to other
designs, which the flow used before, the extracted C of final-r1 was 1.11 to
1.34 times the flow's.

The extraction does not simply add up the rows of the rules' tables. An M2
wire beside a neighbour under an M3 plane, for example, takes 13% more than
its row, and an M6 wire between M5 and M7 planes 12 to 21% more. Kit setup
therefore extracts about a thousand reference wires with the kit's rules,
which takes a few seconds, and weights their C. On each routing layer a
reference wire has neighbours 1 to 6 tracks away on both sides, or none, and
a plane on the nearest layer with metal below and above, or none, up to five
layers away, which is as far as the extraction looks. A short wire over the
same planes gives the C of a segment end, and a wire with one wire crossing
it shows how far the crossing wire counts as metal below or above (2.0 to 3.0
times its width).

The weights come from four figures of the block's track usage, measured on
the routed database and kept with the block's layout settings:

* Occupancy u is the share of a layer's track length that carries metal,
  over the area open to routing on that layer (M1 to M4 stop at the SRAMs).
  Such a layer covers a point of a wire with probability
  1 - (1 - u)^(s/p), where p is its pitch and s the reach of one of its wires
  (the measured span for a crossing layer, the two widths for a parallel
  one). The nearest covered layer below and above picks the reference.
* The neighbour share a is the share of a wire's sides with metal on the next
  track, so the first neighbour sits k tracks away with probability
  a (1 - a)^(k - 1). Routed wires bunch, and a is well above u. With u in its
  place, C comes out 8 to 15% low.
* Metal is the drawn metal per um of routed length. It adds half a width at
  each segment end, the via pads and the patches, 7.6% on M2, where the
  segments are short.
* Segments per um price the segment ends.

C per um is then twice the weighted C of one side times the metal figure,
plus the C of the segment ends. The global route's usage in the review report
is not used, because it counts the tracks that blockages and the grid take.

.. list-table:: Track usage of layout final-r1
   :header-rows: 1

   * - Layer
     - Occupancy
     - Neighbour share
     - Metal per um
     - Segments per um
   * - M1
     - 0.054
     -
     -
     -
   * - M2
     - 0.258
     - 0.393
     - 1.076
     - 2.26
   * - M3
     - 0.243
     - 0.374
     - 1.040
     - 1.36
   * - M4
     - 0.342
     - 0.498
     - 1.025
     - 0.551
   * - M5
     - 0.348
     - 0.474
     - 1.019
     - 0.312
   * - M6
     - 0.391
     - 0.519
     - 1.010
     - 0.193
   * - M7
     - 0.324
     - 0.483
     - 1.008
     - 0.151
   * - M8
     - 0.283
     -
     -
     -
   * - M9
     - 0.255
     -
     -
     -

The correlation check measures each layer's C by extracting with that
layer's rules alone, the others scaled down by a million. On final-r1 the
layers add up to 0.998 of the full extraction. The least-squares split of the
nets' totals that the check used before is no per-layer C. On final-r1 it
put M3 20% above the C that the extraction gives M3's wires, and M2 and M5 to
M7 10 to 13% below theirs. The check also
lists the four figures of the layout at hand beside the kit's, so a new
layout shows whether they have moved.

.. list-table:: Wire R and C of the kit settings against the extraction of final-r1
   :header-rows: 1

   * - Layer
     - R (ohm/um)
     - C (fF/um)
     - Extracted C (fF/um)
     - Extracted / flow
   * - M2
     - 29.71
     - 0.2146
     - 0.2197
     - 1.024
   * - M3
     - 31.29
     - 0.1704
     - 0.1727
     - 1.013
   * - M4
     - 18.04
     - 0.2106
     - 0.2107
     - 1.000
   * - M5
     - 18.99
     - 0.2052
     - 0.2030
     - 0.989
   * - M6
     - 11.88
     - 0.2158
     - 0.2145
     - 0.994
   * - M7
     - 12.51
     - 0.2000
     - 0.1969
     - 0.985

R matches the extraction within 0.1% on every layer. On a second layout of
the same netlist, whose power grid has three times as many narrow M5 straps,
the same values gave extracted/flow C of 1.033, 1.011, 1.003, 1.000, 0.999
and 1.003 on M2 to M7. Its neighbour shares were up to 0.025 higher and its
segments per um up to 7% off, so the figures need no refresh for such a
change.


Stage margins
-------------

Each stage repairs setup to a margin that covers what the later stages lose,
so that the routed and extracted slack stays within the clock-tree margin of
the slack after the tree. The margins are 55 ps after the clock tree, 20 ps
after global routing and 10 ps in the ECO stage on extracted wires. Placement
repairs slew and load only, since the clocks are still ideal there and the
port budgets follow the tree, and its 80 ps is the figure its report is
judged by.

We derive the margins from the slack of the 1,000 worst endpoints after the
clock tree, compared endpoint by endpoint with their extracted slack in the
routed block (``make slack-correlation``). With the wire RC derived from the
extraction rules, the estimates before routing are slightly pessimistic, and
the routed slack is 48.5 ps better on average (run close-r1). An endpoint
loses slack only where a later stage puts hold buffers on its path, which
hold repair does only where setup slack is to spare. The worst such loss was
31.3 ps, at an endpoint that had 117.8 ps after the tree, so a 40 ps margin
held there with 9 ps to spare, and the worst endpoint of the tree stage
(46.3 ps) ended at 81.1 ps. The layout of the RTL with review findings R34 to
R36 fixed lost up to 45.9 ps with that margin (run r8-record), on a path
without hold buffers, so the margin is now that loss with the same 9 ps to
spare: 55 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Wire C
     - Clock tree
     - Margin (ps)
     - Worst loss (ps)
     - Endpoints beyond the margin
   * - final-r1
     - platform's fit
     - four taps in the centre
     - 40
     - 45.2
     - 1
   * - exp-c
     - extraction rules
     - four taps in the centre
     - 40
     - 51.0
     - 5
   * - close-r1
     - extraction rules
     - a tap for each logic column
     - 40
     - 31.3
     - 0
   * - r8-record
     - extraction rules
     - a tap for each logic column
     - 40
     - 45.9
     - 48
   * - margin-trial
     - extraction rules
     - a tap for each logic column
     - 55
     - 41.5
     - 0
   * - r10-record
     - extraction rules
     - a tap for each logic column
     - 55
     - 41.5
     - 0
   * - r11-record
     - extraction rules
     - a tap for each logic column
     - 55
     - 16.7
     - 0

With the four central taps, more data paths ran between trees, and the hold
buffers that global routing and the ECO stage added cost up to 61 ps (three
BUFx2 on ``u_req_xbar.push_entry[2]``, run exp-c). The taps of the current
tree keep each logic column's paths inside one tree, which brought the worst
loss under the margin without a larger one. Global routing ended at +30 ps and
the routed block at +81 ps (run close-r1), so the 20 ps and 10 ps margins of
the later stages are not the binding ones.

On r8-record, the layout of the RTL with review findings R34 to R36 fixed,
the 40 ps margin did not hold. Its worst loss is not a hold buffer. After
routing, the worst path to the endpoint starts at the slot checker's grant
register in the centre and ends in channel 1's bank table, 18 ps later than
its worst path after the tree, and its capture clock comes 10 ps earlier. The
routed worst slack (+74.7 ps) still equals that after the tree. A trial
layout of the same RTL with the 55 ps margin kept every endpoint within it
(worst loss 41.5 ps, run margin-trial).
