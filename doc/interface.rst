Caerleon-CMS interface specification
====================================

Caerleon-CMS connects four requester ports from the on-chip fabric to four
DRAM channels. Each channel port faces a link layer with two cascaded DIMM
buffers (cascade positions 0 and 1) behind it. Every channel runs on a fixed
four-cycle frame, so read data returns at a cycle that the switch knows in
advance and is steered into the requester's read-data buffer with no tag on
the upstream link. This document gives everything that can be seen at the
ports, fully enough to build a testbench from it. The internal design is in
the plan.

All signals are synchronous to the rising edge of ``clk_core``. A transfer on
a valid/ready pair happens in a cycle in which both are high. "Cycle N" is the
clock period that starts at rising edge N. A signal "in cycle N" is the value
driven during that period and sampled by the receiver at edge N+1.


Ports
-----

``<p>`` is a requester port index (0 to 3) and ``<c>`` a channel index (0 to 3).

.. list-table::
   :header-rows: 1
   :widths: 28 8 8 56

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_core``
     - in
     - 1
     - Core clock, 900 MHz in operation, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, synchronous to ``clk_core``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, held low in operation
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs
   * - ``rp<p>_req_valid``
     - in
     - 1
     - Request beat valid
   * - ``rp<p>_req_head``
     - in
     - 1
     - The beat is a header
   * - ``rp<p>_req_data``
     - in
     - 256
     - Header or write data
   * - ``rp<p>_req_ready``
     - out
     - 1
     - The port takes a beat in this cycle if valid is high
   * - ``rp<p>_rsp_valid``
     - out
     - 1
     - Response beat valid
   * - ``rp<p>_rsp_data``
     - out
     - 256
     - Response data
   * - ``rp<p>_rsp_slot``
     - out
     - 6
     - Buffer slot of the line being returned
   * - ``rp<p>_rsp_last``
     - out
     - 1
     - Second (last) beat of the line
   * - ``rp<p>_rsp_ready``
     - in
     - 1
     - Requester takes the response beat
   * - ``rp<p>_done_valid``
     - out
     - 1
     - A line has landed in the port's buffer
   * - ``rp<p>_done_slot``
     - out
     - 6
     - Slot of the landed line
   * - ``rp<p>_stat_valid``
     - out
     - 1
     - Status report
   * - ``rp<p>_stat_code``
     - out
     - 6
     - Status code, one bit per event
   * - ``ch<c>_dn_frame``
     - out
     - 1
     - High in the first cycle of every frame
   * - ``ch<c>_dn_row``
     - out
     - 24
     - Row command of the frame
   * - ``ch<c>_dn_col0``
     - out
     - 14
     - Column command, slot 0
   * - ``ch<c>_dn_col1``
     - out
     - 14
     - Column command, slot 1
   * - ``ch<c>_dn_wdata``
     - out
     - 128
     - Write data, one quarter line per cycle
   * - ``ch<c>_up_valid``
     - in
     - 1
     - Upstream beat valid
   * - ``ch<c>_up_data``
     - in
     - 256
     - Upstream read data

Every output is driven from a register, and every input is registered at the
pin before any logic uses it. The one exception is ``rst_n``, which also
clears the ``req_ready`` registers directly.


Addresses and lines
-------------------

A line is 64 bytes. Requests carry a 30-bit line address, which is split as
follows.

.. list-table::
   :header-rows: 1

   * - Line address bits
     - Field
   * - [1:0]
     - channel
   * - [8:2]
     - column (128 lines per row)
   * - [11:9]
     - bank (8 per rank)
   * - [12]
     - rank (2 per DIMM buffer)
   * - [13]
     - cascade position (2 per channel)
   * - [29:14]
     - row

Each channel therefore has 32 banks, numbered ``{position, rank, bank}``. A
"rank" in the timing rules below means one ``{position, rank}`` pair, so a
channel has four ranks.

Within a line, byte ``i`` is bit range ``[8i+7:8i]`` of the 512-bit line.
Request data beat 0 and response beat 0 carry line bits [255:0], beat 1
carries bits [511:256]. Upstream beat 0 carries line bits [255:0] and beat 1
bits [511:256]. Downstream write data goes out as four quarters, quarter ``q``
carrying line bits ``[128q+127:128q]``.


Requests
--------

A request packet is a header beat (``req_head`` high) that carries one memory
command and, in a separate field, an optional RELEASE of a read-buffer slot.
A WRITE header is followed by exactly two data beats (``req_head`` low), beat
0 and then beat 1. Other commands have no data beats. Beats of one port may
have idle cycles between them.

Header layout
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [1:0]
     - ``cmd``
     - 0 NONE, 1 READ, 2 WRITE, 3 CONFIG
   * - [7:2]
     - ``slot``
     - READ: destination slot in this port's read-data buffer
   * - [8]
     - ``rel_en``
     - The header also releases ``rel_slot``
   * - [14:9]
     - ``rel_slot``
     - Slot to release
   * - [45:16]
     - ``addr``
     - Line address of a READ or WRITE
   * - [255:48]
     - ``params``
     - CONFIG: timing parameters, see below

Bits 15 and 47:46 are ignored. So are the fields that a command does not use
(such as ``slot`` of a WRITE and ``params`` of every command but CONFIG) and
the unused bits of the CONFIG lanes.

Framing
~~~~~~~

Each port tracks its packet state: it expects a header, or the first or
second data beat of a WRITE. A beat whose ``req_head`` does not match this
state is dropped and reported (code bit ``dropped``). After a drop the port
expects a header, so it keeps dropping data beats until the next header. A
header that arrives while a WRITE still expects data is itself dropped, and
the WRITE is abandoned: nothing of it reaches the channel, and the line keeps
its old content. Reset returns every port to expecting a header.

Commands
~~~~~~~~

NONE
   No memory command. Used to send a RELEASE alone.

READ
   Reads the line at ``addr`` into slot ``slot`` of this port's read-data
   buffer. It is refused when the slot is not empty, or when no CONFIG has
   taken effect since reset. A refused READ has no other effect.

WRITE
   Writes the line at ``addr`` with the two data beats that follow. A WRITE
   is never refused, also before the first CONFIG, when it runs under the
   reset defaults of the timing parameters.

CONFIG
   Loads the timing parameters from ``params``. It is taken on port 0 only
   and refused on ports 1 to 3. See Configuration below.

RELEASE
   When ``rel_en`` is set, the slot ``rel_slot`` is released: its line is
   returned on the response interface and the slot becomes empty. It is
   refused when the slot has no read outstanding or landed (the slot is empty,
   or already released). A RELEASE of a slot whose line has not landed yet
   waits for the landing. The RELEASE part is handled before the command
   part, so a READ to the slot that the same header releases is refused
   (the slot is not empty yet).

Flow control
~~~~~~~~~~~~

``req_ready`` may be low in any cycle, and a requester must hold its beat
until it is taken. The port stops taking beats when its queue toward the
crossbar is full, while a CONFIG is pending, and during reset and recovery.
The queue holds three beats, and a WRITE header waits in it until both data
beats have come in, so a port takes back-to-back WRITEs at one beat every
other cycle. A requester that holds back its data beats delays no request of
another port, except through a waiting CONFIG (see Configuration).


Read-data buffer slots
----------------------

Each port owns 64 slots. A slot is empty after reset. An accepted READ makes
it outstanding. When its line lands, the port reports it on the completion
interface. A RELEASE makes the line go out on the response interface, and the
slot is empty again once the line's second beat has been read out of the
buffer, which is no later than the cycle in which ``rsp_last`` is first
presented. A READ to the slot accepted after the ``rsp_last`` transfer is
never refused for that slot.


Completion interface
--------------------

``done_valid`` is high for one cycle for every landed line, with its slot on
``done_slot``. It has no back-pressure. When the line's second upstream beat
is on ``ch<c>_up_data`` in cycle T, the report is in cycle T+4. Beat 0 of the
line was then on the channel port in cycle T-1. At most one line lands at a
port per cycle, so there is at most one report per cycle. Two channels can
land lines at one port in consecutive cycles.

The line whose report is in cycle D occupies the buffer's SRAM 0 in cycle D-2
and SRAM 1 in cycle D-1 (see Response interface).


Response interface
------------------

A released line goes out as two beats, beat 0 with ``rsp_last`` low and
beat 1 with ``rsp_last`` high, both with the line's slot on ``rsp_slot``.
The two beats of a line are never separated by a beat of another line. Once
``rsp_valid`` is high, ``rsp_data``, ``rsp_slot`` and ``rsp_last`` hold until
the beat is taken. With ``rsp_ready`` held high the port returns one beat per
cycle (28.8 GB/s).

Latency. Let a RELEASE be accepted in cycle H for a line whose completion
report was in cycle H or earlier. When no other released line of the port is
waiting or being returned, ``rsp_ready`` is high, and no completion report of
the port falls in cycle H+4, beat 0 is presented in cycle H+4 and beat 1 in
cycle H+5. Each completion report that falls in the way (in cycle H+4, then
H+5 and so on) delays the line by one cycle, because landing writes always
win the buffer's SRAMs. A RELEASE of a line that has not landed yet is served
in the same way from the cycle of its completion report. Beat 0 is never
presented before cycle H+4, or D+4 for a line whose completion report is in
a cycle D after H.

When several released lines wait, the order in which they are returned is not
specified. Each is returned exactly once.


Status interface
----------------

``stat_valid`` is high for one cycle for each report, with one code bit set
for each event. It has no back-pressure.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Event
   * - 0
     - ``read_busy``
     - READ refused, the slot is not empty
   * - 1
     - ``read_unconfigured``
     - READ refused, no CONFIG has taken effect since reset
   * - 2
     - ``config_port``
     - CONFIG refused, not on port 0
   * - 3
     - ``release_refused``
     - RELEASE refused, no read outstanding or landed in the slot
   * - 4
     - ``dropped``
     - Beat dropped by framing
   * - 5
     - ``config_done``
     - CONFIG has taken effect (port 0 only)

A header or beat accepted in cycle H that is refused in any part, or
dropped, gets exactly one report in cycle H+2. A header with nothing refused
gets no report. A header can have two bits set (for example ``read_busy`` and
``release_refused``). The ``config_done`` report is on port 0 and never
coincides with another report, because intake is stopped while a CONFIG is
pending.


Configuration
-------------

Timing parameters are counted in ``clk_core`` cycles. Each is in a 16-bit
lane of the CONFIG header, ``params`` lane ``i`` starting at header bit
``48 + 16i``. Most use the low bits of their lane. The four bus turnarounds
use bits [13:8] of lanes 0 to 3, which are header bits 61:56 (``tRDWR0``),
77:72 (``tRDWR1``), 93:88 (``tWRRD0``) and 109:104 (``tWRRD1``).

.. list-table::
   :header-rows: 1

   * - Lane
     - Parameter
     - Width
     - Legal range
     - Reset value
     - Rule
   * - 0
     - ``RL0``
     - 6
     - 8 to 40
     - 40
     - Read latency of cascade position 0
   * - 1
     - ``RL1``
     - 6
     - 8 to 40
     - 40
     - Read latency of cascade position 1
   * - 2
     - ``tRCD``
     - 5
     - 2 to 31
     - 31
     - ACT to RD or WR, same bank
   * - 3
     - ``tRP``
     - 5
     - 2 to 31
     - 31
     - PRE or PREA to ACT or REF, same bank
   * - 4
     - ``tRAS``
     - 6
     - 4 to 63
     - 63
     - ACT to PRE, same bank
   * - 5
     - ``tRC``
     - 7
     - 6 to 127
     - 127
     - ACT to ACT or REF, same bank
   * - 6
     - ``tRTP``
     - 4
     - 1 to 15
     - 15
     - RD to PRE, same bank
   * - 7
     - ``tWR``
     - 6
     - 8 to 63
     - 63
     - WR to PRE, same bank
   * - 8
     - ``tRRD``
     - 4
     - 1 to 15
     - 15
     - ACT to ACT, same rank
   * - 9
     - ``tFAW``
     - 6
     - 4 to 63
     - 63
     - At most four ACTs to a rank in any tFAW cycles
   * - 10
     - ``tWTR``
     - 6
     - 8 to 63
     - 63
     - WR to RD, same rank
   * - 11
     - ``tRFC``
     - 9
     - 16 to 511
     - 511
     - REF to any command, same rank
   * - 12
     - ``tREFI``
     - 14
     - 256 to 16383
     - 3500
     - Average refresh interval per rank
   * - 0, bits [13:8]
     - ``tRDWR0``
     - 6
     - 1 to 63
     - 63
     - RD to WR, either rank of cascade position 0
   * - 1, bits [13:8]
     - ``tRDWR1``
     - 6
     - 1 to 63
     - 63
     - RD to WR, either rank of cascade position 1
   * - 2, bits [13:8]
     - ``tWRRD0``
     - 6
     - 1 to 63
     - 63
     - WR to RD, either rank of cascade position 0
   * - 3, bits [13:8]
     - ``tWRRD1``
     - 6
     - 1 to 63
     - 63
     - WR to RD, either rank of cascade position 1

A rule "X to Y is at least t" means that Y's command cycle minus X's command
cycle is at least t. The command cycle of a row command and of a column
command in slot 0 is the frame's first cycle, and that of a column command
in slot 1 is the frame's third cycle. A PREA and a REF count as commands to
every bank of their rank. tWR, tWTR and tWRRD count from the WR's command
cycle and include the write data frame. Values outside the legal range are
loaded as given, and DRAM behaviour is then undefined. No RL value is safe, so
READs are refused until the first CONFIG after reset has taken effect.

The two ranks of a DIMM buffer share its data bus, so tRDWR(k) and tWRRD(k)
hold between any two column commands to cascade position k, whichever their
ranks, while tWTR still holds within one rank. Both follow from the DIMM's
own burst timing on its DRAM bus. For example, when the write burst starts 20
cycles after the WR and the read burst 14 cycles after the RD, with bursts of
4 cycles and a gap of 1 cycle between them, tWRRD = 20 + 4 + 1 - 14 = 11 and
tRDWR = max(1, 14 + 4 + 1 - 20) = 1. With the two latencies swapped, tRDWR is
11 and tWRRD is 1.

A CONFIG accepted on port 0 in cycle C works as follows. Beats accepted on any
port in cycles C and C+1 are processed normally, before the CONFIG takes
effect. From cycle C+2 no port accepts a header. A port that is in the middle
of a WRITE still takes that WRITE's data beats, so that the packet can
complete and drain. If the requester sends a header there instead, framing
drops it and abandons the WRITE, as it always does. A second CONFIG taken on
port 0 in cycle C+1 replaces the parameters of the first, and the two take
effect together with one ``config_done`` report. The switch waits until every
WRITE begun before C+2 has its data beats or has been abandoned, every
channel queue is empty, every granted read has landed, and every bank, rank
and bus turnaround timer has run out, then loads the parameters and reports
``config_done`` on port 0 in some cycle X. Headers are taken again from cycle
X+1. Commands on the pins up to cycle X are timed with the old parameters and
later ones with the new. A rule between two commands uses the parameters of
the earlier command. For the following rule a refresh starts with its PREA on
the pins. While a CONFIG taken in cycle C waits, a rank that owes fewer than
eight refreshes (see Reset) gets no PREA after cycle C+4. A refresh whose PREA
went out by then completes with its REF, so it delays the CONFIG by at most
tRP + tRFC and a few frames. A rank that owes eight still gets its forced refresh, and each
forced refresh that falls due in the wait delays the CONFIG by up to
tRP + tRFC more. For example, a CONFIG taken at R+600 waits for the recovery
REFs and then for rank 0's forced refresh at the reset tRFC (PREA at R+1074,
REF at R+1106), and takes effect at R+1621. The refresh interval counters keep
running and compare against the new tREFI.


Downstream frames
-----------------

All four channels share one frame counter, so frames start together.
``ch<c>_dn_frame`` is high in the first cycle of every frame, F, F+4, F+8 and
so on, from the end of reset on. The row and column commands of a frame are
presented in its first cycle and are zero (NOP) in the other three.
``dn_wdata`` carries write data in all four cycles of a frame that follows a
frame with a WR, quarter 0 first, and is zero otherwise.

Row command (``dn_row``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [23:21]
     - command: 0 NOP, 1 ACT, 2 PRE, 3 PREA (precharge all banks of a rank), 4 REF
   * - [20]
     - cascade position
   * - [19]
     - rank
   * - [18:16]
     - bank (zero for PREA and REF)
   * - [15:0]
     - row (ACT only, else zero)

Column command (``dn_col0``, ``dn_col1``):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [13:12]
     - command: 0 NOP, 1 RD, 2 WR
   * - [11]
     - cascade position
   * - [10]
     - rank
   * - [9:7]
     - bank
   * - [6:0]
     - column

A NOP command is all zeros, in a frame's first cycle too. A WR is placed
only in column slot 0, so a frame holds at most one WR, and its data follows
in the next frame. Column slot 1 carries RD only. A RD or WR
addresses the row that is open in its bank.

Besides the timing rules in the parameter table, the switch keeps these
rules on every channel: an ACT goes only to a closed bank, a PRE only to an
open bank, a RD or WR only to an open bank, a REF only to a rank whose banks
are all closed, and every rank gets a REF at least once in every 9 x tREFI
cycles while it has no reset or CONFIG in between. A refresh may be
postponed while its rank has queued row hits, up to eight intervals.


Upstream returns
----------------

A RD to cascade position k in column slot 0 of the frame that starts in
cycle F returns its beat 0 in cycle F+RL(k) and beat 1 in cycle F+RL(k)+1,
with ``up_valid`` high. In slot 1 the beats come two cycles later. The switch
never issues reads whose beats would overlap on the link. It takes upstream
data only in the cycles in which it expects a beat. It writes the beat at the
expected cycle whatever ``up_valid`` is, and ignores beats at other cycles.

With one port per channel and reads to one cascade position, a channel
returns one line every two cycles, 28.8 GB/s at 900 MHz, and four channels
115.2 GB/s. With two ports on one channel, one per cascade position, and RL0
and RL1 differing by a multiple of four, the channel returns at least
27.6 GB/s. The two streams then share a queue of QUEUE_DEPTH entries, and the
oldest read now and then blocks the link for a cycle. With any other
difference the two positions cannot share the link without gaps, because a
read can only start in a frame's first or third cycle, and the channel returns
at least one line every three cycles (19.2 GB/s).


Ordering
--------

Requests from one port to one line take effect in the order of their headers.
Requests to one line from different ports take effect in the order in which
they reach the channel queue, and that order is free. A READ that reaches the
queue after a WRITE of the same line returns the written data, and one that
reaches it before returns the old data. A READ reaches the queue after its
header; a WRITE after its second data beat.

Everything else may be reordered. Reads and writes of different lines in one
channel can complete in any order, and reads from the two cascade positions
can overtake each other on the link.

Two channels landing on one port never write the buffer in the same cycle.
A read whose landing would collide at its port is held back and offered
again. While it stays its channel's oldest ready read for its port, it is
granted within 13 frames of its first refusal.


Latency and throughput
----------------------

The bounds below count from the cycle H in which a READ header is accepted to
the cycle D of its completion report. They hold while no refresh of the READ's
rank (see Ageing) falls between H and D, and while the READ's landing meets no
landing of another channel at its port. Each refresh of another rank of the
channel between H and D adds at most 8 cycles. The frame rounding, the frame
pipeline and the return path are in the constants. A request waits a full
tRCD in the channel queue even when its row is open, and the flags see that
wait at most six cycles ahead, so the bounds use max(tRCD, 6).

.. list-table::
   :header-rows: 1

   * - Case, with no other request queued on the channel
     - D - H at most
   * - Row open in its bank
     - RL(k) + max(tRCD, 6) + 14
   * - Bank closed
     - RL(k) + max(tRCD, 6) + 20
   * - Bank open on another row, its timers run out
     - RL(k) + tRP + max(tRCD, 6) + 24

A WRITE of the same row accepted just after the READ does not change these
bounds. Among the column requests that are ready, the oldest goes first, so a
WRITE does not pass an older READ that is ready, and the READ does not wait for
tWTR or tWRRD. On a channel that serves one port, a WRITE is sent before an
older READ of its own row only while one of the following holds that READ
back:

- an earlier WR to the rank or its cascade position, until
  max(tWTR, tWRRD(k)) + 12 cycles after that WR,
- a read of the other position that takes the READ's link cycles, or an older
  read of the other position that waits for its own,
- an older request of the READ's line that is still queued,
- a landing conflict at the READ's port.

Row hits do not starve a READ to another row of the same bank. While other
READs keep hitting the open row, such a READ is reported within its other-row
bound plus tRTP + 32 cycles, because the oldest request of the queue is never
passed at its bank. With WRITE hits among them only the W bound below
applies, because the PRE then waits for tWR and the hits pay tRDWR and tWRRD
in turn. A request queued ahead of a READ for a bank of another rank delays
it by at most 8 cycles, two frames for its row commands.

Ageing
~~~~~~

Reads to one cascade position could hold off a READ to the other one, whose
beats need link cycles that they keep taking, and a stream of column commands
could keep a turnaround timer running for an old request. So once the oldest
request of a channel queue has waited 64 cycles (``AGE_LIMIT``) since it
entered the queue, and its row is open, tRCD has passed and its rank is not
refreshing, the channel sends no column command that would push it back.

.. list-table::
   :header-rows: 1

   * - Oldest request
     - Column commands held back
   * - READ to position k
     - READs to the other position, when RL0 and RL1 differ
   * - READ to position k
     - WRITEs to position k (tWRRD, and tWTR within its rank)
   * - WRITE to position k
     - READs to position k (tRDWR)

Turnaround timers that are already running do not stop the rule, because
they are what the old request waits out. With equal read latencies a read of
the other position takes only the link cycles of its own slot, so it is not
held back. From the same point on, the oldest request's ACT also goes ahead of
the ACTs for the cascade position with the shorter RL.

At the pins, a rank is refreshing from at most 130 cycles before the PREA of
its refresh, and 8 cycles earlier for each refresh of another rank of the
channel whose PREA or REF comes in between, until tRFC after its REF.

A request leaves its channel queue, with its column command on the pins,
within W = 64 + QUEUE_DEPTH x S cycles of entering it. QUEUE_DEPTH is the
build parameter, 6 to 12, and 6 in the delivered block. S is the longest that
an aged oldest request needs to its column command::

  S = max(tRAS, tRC - tRP, tWR, tRTP + 2) + tRP + max(tRRD, tFAW) + max(tRCD, 6)
      + max(tWTR, tWRRD(0), tWRRD(1), tRDWR(0), tRDWR(1), abs(RL1 - RL0) + 2)
      + 4 x QUEUE_DEPTH + 32

The terms are the wait until its bank allows a PRE, tRP and the ACT window of
its rank, tRCD, the turnaround or link cycles it waits out, and the frame
pipeline with the PREs of younger requests, which go ahead of its ACT. After
64 cycles every older request has aged too, so the requests ahead are served
one after the other, each within S.

The bound holds while no refresh of the request's rank falls in the wait and
its read meets no port conflict at the checker. Each refresh of another rank
of the channel in the wait adds at most 8 cycles, and a READ refused for a port
conflict adds the 13 frames of the checker's bound.

Each port passes its requests to the request crossbar in their order, and the
crossbar grants each channel to one port per cycle in rotating order. A WRITE
header is offered only once both its data beats have been taken, and the
WRITE then holds its channel for three to five cycles. While the channel
queue has an entry free, a READ enters it 4 to 43 cycles after its header and
a WRITE 6 to 20 cycles after its second data beat. With no other request in
the crossbar's way these are 4 cycles and 6 to 8 cycles. Requests of
different ports to one channel enter in the order of their grants. A READ is
therefore reported within W + RL(k) + 48 cycles of H, or W + RL(k) + 9 when it
entered 4 cycles after its header. A request that finds the channel queue full
first waits for an entry, which every earlier request frees within W.

With QUEUE_DEPTH = 6 and the reset values, S = 340 and W = 2104. With
tRCD = tRP = 2, tRAS = 4, tRC = 6, tRTP = 1, tWR = tWTR = 8, tRRD = 1,
tFAW = 4, RL0 = 20, RL1 = 24 and turnarounds of at most 11, S = 87 and
W = 586.

Reset
-----

``rst_n`` is sampled at the pin. Let edge E be the first at which it is
sampled low. ``req_ready`` is low on every port from cycle E on. From cycle
E+3 on, while reset lasts, ``rsp_valid``, ``done_valid``, ``stat_valid`` and
``dn_frame`` are low and all downstream commands are NOP.

A reset does not reach the link or the DIMM buffers, so rows may be open,
timers running and beats of earlier reads still on the link. Let edge R be
the first at which ``rst_n`` is sampled high again. The channels then run a
fixed recovery: they ignore the link, wait out the largest legal tRAS, tWR,
tRFC and RL, send one PREA to each of the four ranks of every channel, wait
the largest legal tRP, and send one REF to each rank.

.. list-table::
   :header-rows: 1

   * - Rank ``{position, rank}``
     - PREA on the pins
     - REF on the pins
   * - 0
     - R+530
     - R+562
   * - 1
     - R+534
     - R+566
   * - 2
     - R+538
     - R+570
   * - 3
     - R+542
     - R+574

``req_ready`` rises on every port in cycle R+600 exactly, and the first beat
can be accepted in that cycle. The recovery does not depend on the reset's
length, so a one-cycle reset works. Each REF blocks its rank for tRFC at the
reset value, until R+1085 for rank 3.

A reset also loses the count of refreshes that each rank owes, while the DRAM
keeps its own. So after a reset every rank is taken to owe eight, the most the
switch ever lets a rank owe. The recovery REF leaves seven, and the switch pays
them back whenever the rank has no queued row hits, and forces a REF once eight
are owed again. While a CONFIG waits, a rank that owes fewer than eight starts
no refresh (see Configuration).

Between resets and CONFIGs, the switch sends a rank's REFs at most
8 x tREFI + D cycles apart, where D = 160 cycles is the longest from the end
of the eighth owed interval to the forced REF on the pins. D covers an ACT
that was picked just before the refresh blocked the rank (4 cycles), the
largest legal tRC - tRP and tRP after it, each rounded up to whole frames (132
cycles), and six frames in which the forced refreshes of up to three other
ranks go first. It assumes that tRFC + D is at most tREFI. The DRAM needs a REF at least once
in every 9 x tREFI cycles, so a reset keeps the DRAM contents when the rank's
last REF before E and its recovery REF are at most 9 x tREFI apart. That holds
for every reset that begins after the recovery REFs of the previous one (its
R+574) and meets::

  R - E <= tREFI - D - 574 = tREFI - 734

where 574 is the recovery REF of rank 3 counted from R and tREFI is the value
in use before the reset. A reset that begins before the recovery REFs of the
previous one cuts them out, so it counts together with the previous one, and
the limit then applies from the first E to the last R. For tREFI = 3500 a
reset of up to 2766 cycles (3.07 us) keeps the contents. Beyond the limit
they are undefined.

After reset the timing parameters have their reset values, no CONFIG has
taken effect (READs are refused), every slot is empty and every port expects
a header. Reads in flight at reset are lost. A WRITE whose packet was not
complete when reset came is lost, and its line keeps its old content. A
complete WRITE in flight at reset leaves its line undefined, because its WR
or its data frame may have been cut. A response cut by reset is lost. Frames restart
from the end of the reset, so ``dn_frame`` is first high in cycle R+6 and
then every four cycles.


Scan
----

In ``shift`` mode (``scan_en`` high, 100 MHz), every flip-flop is on one of
the 16 chains from ``scan_in[i]`` to ``scan_out[i]``. The chains are made of
scan flip-flops with an inverting output, so a chain may invert the shifted
pattern. In operation ``scan_en`` is low and ``scan_out`` is not specified.
