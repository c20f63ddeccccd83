Caerleon-CMS design review
==========================

The architecture was reviewed before any design work by reviewers who had no
part in it and saw only the requirements and the plan. Each finding below
comes with the case that fails, and the plan was changed for every one. This
table keeps the result. A serious finding (critical or major) is closed only by
the test or run named in its row, and the last column says what that test or
run has shown so far.

Findings of the plan review
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 24 20 16

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - R1
     - critical
     - Bank flags lag the table by up to three picks. With one row-miss entry
       and two row hits to one bank queued, slot 0 picks a hit, the row pick
       then precharges the bank, and slot 1 still sees it open. A PRE and two
       reads to one bank go out together.
     - Commands picked but not yet in the flags mask every pick: no PRE or
       ACT to a bank with a column command in flight, no column command to a
       bank with a PRE in flight. Timers count from each command's slot
       cycle.
     - Pipeline model (in-flight masking, bank table). Bench: the DIMM model
       checks every command against bank state and timers, with two ports
       interleaving two rows of one bank.
     - Pipeline model passes and finds the fault with the masking off.
       Bench run ``reset`` passes with no DIMM-rule error in any run.
   * - R2
     - critical
     - Return records queued in grant order. With RL(1) = RL(0) + 5, a
       position 1 read in slot 0 and a position 0 read in slot 1 return in
       the other order, and data goes to the wrong port and slot.
     - A return calendar per channel, indexed by the landing cycle.
     - Bench: two ports on one channel, one per cascade position, RL
       differences of 4 and 5, every released line checked. Pipeline model.
     - Bench run ``cascade`` passes. Pipeline model passes and finds the
       fault with a queue in place of the calendar.
   * - R3
     - critical
     - A channel whose read has the longer RL decides each landing cycle a
       frame ahead. Port 0 streaming channel 1 position 1 starves a port 0
       read on channel 0 position 0, which blocks port 1's reads behind it.
     - A refused candidate leaves a claim at the cycle it would land N
       frames later, which other channels treat as taken. The interface
       specification states the bound (13 frames).
     - Bench: the finding's traffic (RL0 = 20, RL1 = 24), every READ done
       within 200 cycles, and READs of two ports refused together on each
       channel, each within its other-row bound plus 13 frames. Pipeline
       model with a refusal counter.
     - Bench run ``collide`` passes, the two-port case included. Pipeline
       model passes with at most four refusals per read, and finds the fault
       with claims off. The 13-frame bound is not proved at full size.
   * - R4
     - critical
     - A reset in mid-traffic clears the bank table but not the DIMMs. The
       first READ after reset sends an ACT to an open bank, or inside tRFC,
       and stale beats collide with new ones.
     - A fixed recovery after reset: ignore the link, wait out the largest
       tRAS, tWR, tRFC and RL, precharge every rank, wait tRP.
       ``req_ready`` rises exactly 600 cycles after the reset ends.
     - Bench with a DIMM model that is not reset: reset pulses of 1, 2 and 20
       cycles a frame after an ACT, a REF and a WR, and an access to the
       same bank, other row, in the first ready cycle.
     - Bench run ``reset`` passes. The first access is a WRITE, see R16.
   * - R5
     - critical
     - Reset during a write packet. After reset the port takes the held data
       beat as a header and loads user data as timing parameters or shifts
       every later packet.
     - ``req_head`` marks headers. A beat that does not match the packet
       state is dropped and reported, and so is a header that cuts a WRITE
       short.
     - Bench: reset after the first data beat, with the second decoding as a
       CONFIG and as a WRITE; a write cut short without reset.
     - Bench run ``errors`` passes.
   * - R6
     - major
     - No RL reset value is safe. A READ issued under the default RL returns
       idle-link data as the line.
     - READs are refused until the first CONFIG after reset has taken
       effect. Port 0's status interface reports when it has.
     - Bench: CONFIG on port 0 and READ on port 1 in the first ready cycle,
       with the DIMM model's RL different from the default.
     - Bench run ``config`` passes.
   * - R7
     - major
     - Completions and refusals share one report per cycle with no
       back-pressure, so refusals are lost when lines land every cycle.
     - Completions keep their own interface. Refusals and ``config_done`` go
       on a separate status interface, one report per header two cycles
       after it was taken.
     - Bench: 64 reads outstanding on one port across two channels landing
       every cycle, while headers refused in both parts arrive back to back.
     - Bench run ``outstanding`` passes.
   * - R8
     - major
     - One candidate per channel. Heads of the four queues often go to the
       same port, and four sequential streams reach 74 to 88 GB/s instead of
       115.
     - Each channel offers its oldest ready read per port, and the checker
       matches channels to ports greedily in rotating order.
     - Bench: four sequential streams with 25% random gaps, aggregate rate
       recorded. Checker timing at trial synthesis.
     - Bench run ``collide`` ends with four sequential streams that visit
       every channel, with a 25% chance of a gap before each header. They
       reach 95.97 GB/s together (FIGURE ``r8_streams_gbps``), against the
       74 to 88 GB/s that the finding estimated without the fix and 115.2
       GB/s at best. The checker is not on the worst paths of the trial
       synthesis or placement.
   * - R9
     - major
     - The read pick ignores the upstream link. Two ports on one channel, one
       per position, lose one slot in five with RL differing by 6, more with
       5.
     - The link window moves into the scheduler as a ready flag. The
       interface specification states the rate for an odd difference.
     - Bench: one channel, two ports, one per position, RL differences of 5
       and 6, channel rate recorded.
     - Bench run ``cascade`` passes: 23.04 GB/s with a difference of 5 and
       27.71 GB/s with 6, against a floor of 19.2 GB/s.
   * - R10
     - major
     - Clock-gated port registers with an own trunk sit about 61 ps from the
       mean clock arrival, outside the port-register window.
     - Pin registers are free-running leaves with recirculating
       multiplexers. An own trunk only above the first taps.
     - Post-CTS report of every port register's arrival against the mean at
       SS and FF, and ``port_skew_ns`` in the first full timing run.
     - Open. ``scripts/clock_report.tcl`` on the first clock tree (run
       route-q6) gives a window of 33.3 ps at SS and 21.8 ps at FF against
       30 ps. No sign-off timing run yet.
   * - R11
     - major
     - IR drop over the SRAM columns. At one feed point per 50 um landing
       the drop scales to about 3.3% against the 2% limit.
     - Feed each landing over its footprint at no more than a 50 um pitch,
       widen M8 and M9 over the SRAM columns, check IR on the first gridded
       database.
     - Static-drop estimate on the first placed database with the grid,
       footprint sources and 3 mW per SRAM. Sign-off IR in the full run.
     - Sign-off's drop was 2.69% on VDD and 3.11% on VSS on final-r1 (run
       full2), worst in the port band at the north edge (R29). With the grid
       of R29 it is 1.23% and 1.38% (run full3 on close-r1).
   * - R12
     - minor
     - Only M6 crosses the SRAM columns east to west. About 1,100 to 1,300
       nets use some 60% of M6 over each column pair.
     - M6 straps kept sparse over the columns.
     - Global-route overflow per layer, M6 over the SRAM columns apart.
     - Detailed routing of run route-q6 left 813 violations at the pin
       edges of the east pair, where the crossbars' nets crossed within 20 um
       of height. A 15.12 um channel between the write and read buffers of
       each stack gives them M2 to M7. The review's global route of the
       final placement uses 52% of M6 over the columns, and the layout routes
       with no violation (runs final-r1, full2).
   * - R13
     - minor
     - Clock root at the west edge gives about 390 to 450 ps of insertion.
     - Clock pin at the middle of the south edge.
     - Largest insertion at SS after the tree, by the project's own script.
     - Open. 420 ps at SS on final-r1, 400.6 ps with a tap for each logic
       column (run close-r1), and 333 ps at global route with gate copies
       and an SLVT trunk, which cost the SRAM advance (run ins-trial),
       against the 300 ps aimed at. 424.8 ps on close-r3, and 341.2 ps on
       close-r4 with an SLVT tree and a split centre (runs/clock_taps.rst);
       341.1 ps on r5-record, whose latest registers sit behind gates whose
       trees cross an SRAM pair, and the same on r6-signoff and r7-release.
       Gate copies took it to 314.4 ps at the tree stage (copies8-trial);
       outer taps on trunk buffers of their own gave 342.8 ps (far-trial).
       Listed in signoff/pending after these attempts, with what limits it.
       394.2 ps on r8-record, the layout of the RTL with R34 to R36 fixed,
       whose latest registers are those of lane 3 of the return crossbar,
       357.1 ps on r10-record with the 55 ps clock tree stage margin, and
       342.9 ps on r11-record, the layout of the RTL with R34 to R37 fixed.
   * - R14
     - minor
     - No bare RELEASE, so the last line of a burst cannot be released
       alone.
     - NONE command code.
     - Bench: a burst ending with a bare RELEASE.
     - Bench run ``errors`` passes.
   * - R15
     - minor
     - An SRAM clock advance set at SS shrinks to about 36 ps at FF and
       leaves little hold at the SRAM inputs.
     - The advance is defined at FF.
     - Hold at the SRAM inputs at FF in the first full timing run.
     - The least advance at FF was 30.6 ps on final-r1. With an SRAM tap for
       each column it was 72.0 ps at FF on close-r1 and 62.8 ps on close-r3,
       against the 60 ps aimed at, and sign-off's hold passes at the SRAM
       inputs (runs full3 and release-1.0). Open again: on close-r4, with the
       new wire C and the SLVT tree, the two SRAMs of write buffer 3 lead by
       46.0 and 50.2 ps, every other SRAM by 69.5 ps or more
       (runs/clock_taps.rst, Routed); 45.9 ps on r5-record, where sign-off's
       hold passes with +7.8 ps at FF. Placement regions for the SRAM drivers
       raised it to 78.2 ps at the tree stage, at 359.5 ps of insertion
       (lanes03-trial). 45.9 ps again on r6-signoff and r7-release; listed in
       signoff/pending with the insertion, since the two trade through the
       shared trunk. 63.8 ps on r8-record (met), at 394.2 ps of insertion,
       and 60.7 ps on r10-record (met). 46.0 ps on r11-record, again at
       SRAM 0 of write buffer 3, at 342.9 ps of insertion.

Findings since
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 24 20 16

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - R16
     - minor
     - The fixes of R4 and R6 meet. R4's test sends a READ in the first
       ready cycle after reset, but R6 refuses every READ until a CONFIG has
       taken effect, so that READ can never reach the DIMMs.
     - The first access after reset is a WRITE to the same bank and another
       row, which needs an ACT and so shows whether the recovery closed the
       bank. The READ to that bank follows right after ``config_done``.
     - Bench: the reset run.
     - Bench run ``reset`` passes.
   * - R17
     - major
     - A CONFIG stops intake while another port is between a WRITE header
       and its data. If data beats were held too, the WRITE could never
       complete, the queues never empty and the CONFIG never take effect.
     - During a CONFIG only headers are held. A port in the middle of a
       WRITE still takes its data beats.
     - Bench: CONFIG in mid-traffic with WRITE packets in flight on other
       ports. Message model.
     - The message model found the deadlock (its fault 3) and passes with
       the fix. Bench run ``config`` passes.
   * - R18
     - major
     - A refresh falls due as the slot 0 candidates are formed, and its PREA
       lands in the same frame as a read of the rank, which then reads a
       closed bank.
     - A PREA counts as a PRE to every bank of its rank, and a refresh PREA
       waits while a column command or slot 1 candidate of the rank is in
       flight.
     - Pipeline model (its fault 6). Bench run ``refresh``.
     - Model passes with the fix and finds the fault without it. Bench run
       ``refresh`` passes.
   * - R19
     - minor
     - A second CONFIG taken on port 0 in the cycle after the first is
       decoded while the first is pending, and neither document said what
       happens.
     - The later parameters replace the earlier ones, and the two take
       effect together with one ``config_done``.
     - Message model (its fault 5).
     - The message model, which reports ``config_done`` once for each
       CONFIG of the pair, passes. The RTL reports once, as the interface
       specification states, and bench run ``config`` checks it on four
       pairs taken in cycles C and C+1.
   * - R20
     - major
     - With R1's masking, one row hit per frame to an open row is granted in
       slot 1 and masks the PRE that an older miss to the same bank needs,
       for as long as the hits keep coming.
     - The oldest request is never passed at its bank, and a PRE for another
       request waits for the hits to drain.
     - Pipeline model, with a wait bound of 18 frames.
     - Model passes with the fix and finds the starvation without it.
   * - R21
     - major
     - With an odd RL difference, one read per frame from position 1 in
       slot 0 leaves no link gap that fits a position 0 read, so the older
       read is never a candidate.
     - Reads of the shorter RL go first, and once the oldest read has waited
       three decisions only its position is offered.
     - Pipeline model (its fault 4), bench run ``cascade``.
     - The model checks an earlier form of the fix (younger reads held at
       once, not after three decisions), and passes. Bench run ``cascade``
       passes with a difference of 5. With a difference of 4 it also checks
       the three decisions: one to three younger reads of the other position
       go out ahead of the waiting read, and that position resumes in the
       decision after it.

Second review of the plan
-------------------------

A second reading of the plan and the requirements raised five cases. Each
was worked into a bench test and run on the design as it stood, before any
fix.

.. list-table::
   :header-rows: 1
   :widths: 5 8 27 24 20 16

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Result
   * - R22
     - critical
     - The two ranks of a DIMM share its data bus, but tWTR is kept per rank
       and nothing spaces a RD after a WR, or a WR after a RD, across ranks.
       With the write burst 20 cycles after the WR and the read burst 14
       after the RD, a WR to rank 0 and a RD to rank 1 six cycles later
       collide on the bus.
     - Two parameters per cascade position, tRDWR(k) and tWRRD(k), held
       between any two column commands to the position and against commands
       in flight. They ride in the unused upper bytes of CONFIG lanes 0 to 3.
     - Bench run ``cascade``: a DIMM model with its own burst timing per
       position flags any read burst meeting a write burst, and checks both
       rules on every command.
     - Failed before the fix (251 errors, the first a WR to RD of 2 cycles
       against tWRRD of 11), passes after it.
   * - R23
     - major
     - A WRITE whose header and first beat are in when a CONFIG stops intake
       could hold its channel's queue for good, and a WRITE cut short by a
       header could keep its crossbar grant.
     - Already handled (R17): data beats of a started WRITE are still taken,
       and a header inside a WRITE is dropped, reported and abandons the
       WRITE, which frees its entry and line.
     - Bench run ``config``: a CONFIG between a WRITE's beats, and four WRITEs
       cut short by a READ header, each followed at once by another port's
       WRITE and READ to the same channel.
     - Passes before and after, the READs after a cut WRITE within 50 to 60
       cycles against 56 without one.
   * - R24
     - major
     - Reads to one cascade position could keep the link cycles that a read
       to the other position needs, and a stream of column commands could
       keep a turnaround timer (tWTR, tWRRD, tRDWR) running for an old
       request without end.
     - Ageing. Once the oldest request of a channel queue has waited 64
       cycles and its bank and rank would take it, the channel sends no
       column command that pushes it back, and its ACT goes first. The
       interface specification states the longest wait in the queue.
     - Bench run ``cascade``: RL 20 and 40 both ways with three ports
       streaming row hits to position 1 past twelve reads to position 0, a
       WRITE behind READs with tRDWR of 40, and a READ behind WRITEs with
       tWRRD of 40, each within 400 cycles.
     - The link part passed before the fix (71 cycles at most), because the
       hold of R21 already serves the oldest read. The turnaround parts
       failed before the fix and pass after it (113 and 136 cycles).
   * - R25
     - critical
     - Two refused channels could claim the same landing cycle and block
       each other, and the port, for good.
     - Already handled: each claimed landing has one owner, the earlier
       channel in the rotating decision order, and a channel that loses
       claims again at its next refusal.
     - Bench run ``collide``: all RL equal, port 0 keeps channels 0, 1 and 2
       full of READs.
     - Passes before and after, 500 lines in every 1,000 cycles (the port's
       full rate) and every READ within its bound.
   * - R26
     - critical
     - A reset clears the scheduler's count of postponed refreshes but not
       the DRAM. After eight postponed refreshes and a reset, a rank can go
       well past 9 x tREFI without a REF.
     - After a reset every rank is taken to owe eight refreshes. The
       recovery sends one REF to each rank before ``req_ready`` rises (still
       at R+600), and the interface specification states the longest reset
       that keeps the DRAM contents (tREFI - 734 cycles).
     - Bench run ``refresh``: a DIMM model that is not reset with the block
       checks 9 x tREFI and the owed count across a 2-cycle reset in a
       stream of row hits, and a REF to every rank between R and R+600.
     - Failed before the fix (a rank went 10,801 cycles without a REF against
       10,800), passes after it, with at most five owed.
   * - R27
     - major
     - The flow's wire C came from the platform's fit on other designs. On
       final-r1 it was 6% to 34% below OpenRCX on five signal layers, so
       estimates before routing were optimistic and one endpoint lost 45 ps
       from the tree to the routed block against a 40 ps margin.
     - Kit setup derives C per layer from the extraction rules at the
       block's track usage. The wire check takes each layer's C from an
       extraction with that layer's rules alone.
     - ``make rc-correlation`` on four layouts, ``make slack-correlation``.
     - C within 4.2% and R within 0.1% on every layer of final-r1,
       grid-trial, exp-c and close-r1. All 1,000 endpoints within 40 ps on
       close-r1 (worst loss 31.3 ps).
   * - R28
     - major
     - Hold buffers added at global routing and in the ECO stage cost paths
       that cross from one tap's tree to another up to 61 ps of setup, 51 ps
       more than the clock tree stage saw (run exp-c).
     - A tap for each logic column, so that a column's paths stay in one
       tree. The stage margins are derived from the loss (plan, Stage
       margins).
     - ``make slack-correlation`` on exp-c and close-r1.
     - 5 endpoints beyond 40 ps on exp-c, none on close-r1.
   * - R29
     - major
     - The channel ports' buffers at the north edge draw three times the
       block's mean current, and the regular M6 straps end 9.8 um short of
       that edge. The drop reached 3.11% on VSS (run full2).
     - An M6 pair at the north edge and M5 straps every 2.7 um. The flow's
       drop estimate takes the workload's activity and sign-off's grid model,
       so that a grid is judged before routing.
     - Sign-off power and drop checks on grid-trial; estimate against them on
       final-r1 and grid-trial.
     - 1.22% on VDD and 1.33% on VSS (run grid-trial). The estimate reads 3%
       to 12% high on the routed layouts.
   * - R30
     - minor
     - The first size estimate of 50,000 cells left out the inverter that
       each QN-only flip-flop brings and the buffers of layout. The frozen
       netlist has 102,695 cells at synthesis and 138,992 routed.
     - The plan carries the measured size with its breakdown (Sizes).
     - Synthesis and the final layout of run close-r1.
     - Within the size check's 150,000 at synthesis.
   * - R31
     - minor
     - With RL1 = RL0 + 1 or + 2 the three-decision hold of the link order
       never engages, because the blocking READ is the one granted in the
       decision just before, which the hold's link test does not see yet. A
       READ then waits about 72 cycles for the ageing rule, with 25 younger
       reads ahead of it.
     - None in the frozen RTL. The wait stays within the longest queue wait
       that the interface specification states.
     - Bench trials of the ``hold_order`` traffic with those latencies; the
       bench run ``cascade`` tests RL1 = RL0 + 4, where the hold engages.
     - Open. Within the specification's bounds, not the plan's pick order.
   * - R32
     - major
     - The flow timed routed wires on the router's own extraction, which
       splits long nets more finely than sign-off's and timed the clock
       trunk to tap 0 8 ps faster at FF. The ECO met the 6 ps hold margin by
       its figure (+7.1 ps) while sign-off read +1.4 ps (run close-r2).
     - The routed stages, the views' SPEF and the slack correlation take
       OpenROAD's extraction of each stage's DEF, with the kit's via
       resistance. The ECO repairs to 7 ps and runs in rounds until the new
       wires keep the margin.
     - The extraction of close-r2 compared with sign-off's SPEF, byte for
       byte; sign-off parasitics and slack checks on close-r3.
     - Same SPEF as sign-off's. Hold +7.6 ps at FF on close-r3 (run
       r3-slack), after two ECO rounds.
   * - R33
     - major
     - Kit setup prices the reference wires of the wire C with the router's
       extraction. Sign-off's extraction of the block reads C 5% to 12% lower
       on M2, M4 and M5 (run close-r3), so the wire check passed against the
       wrong reference.
     - The wire check extracts as sign-off does, and kit setup prices the
       reference wires with the same extractor (commit 6f77739).
     - ``make rc-correlation`` on close-r3, wirec2-trial and close-r4.
     - Closed. C extracted/flow 0.884 on M2, 0.947 on M4, 0.941 on M5 on
       close-r3; 0.980 to 1.033 on wirec2-trial and 0.981 to 1.031 on
       close-r4, R within 0.1%. The new wire C moved the least SRAM advance
       (R15), which close-r4 misses at 46.0 ps.
   * - R34
     - critical
     - A WRITE header kept its channel until its data beats came, and a
       requester may hold them back. Port 0's WRITE to channel 0 with its
       data 2,000 cycles after the header stopped every column command of
       channel 0 for that time, and port 2's first READ on the channel was
       reported 2,041 cycles after its header, against W + RL + 9 = 615.
       Port 3, reading channels 0 and 1 in turn, stopped on both.
     - A port offers a WRITE header to the crossbar only with both data
       beats, or the abort, queued behind it, so a WRITE holds its channel
       for three to five cycles. Back-to-back WRITEs of one port then come
       in at one beat every other cycle.
     - Bench: phase ``held_write`` of the hazard run.
     - Passes. On the port before the fix the READs were reported about
       1,245 cycles after their headers and a READ between the WRITE's
       header and second data beat returned the new line.
   * - R35
     - minor
     - A refresh that a rank could postpone, decided before a CONFIG, still
       ran in the wait. With tRFC = 100 a second CONFIG waited for one REF
       of rank 0 and then for another (PREA 62 cycles after the CONFIG), and
       took effect 194 cycles after it.
     - While a CONFIG waits, a pending refresh of a rank that owes fewer
       than eight returns to idle unless its PREA has been picked.
     - Bench: phase ``config_refresh`` of the refresh run.
     - Passes (the CONFIG takes effect after 90 cycles). All four of its
       cases fail on the scheduler before the fix.
   * - R36
     - major
     - In the frame right after the oldest request left, the column
       candidates still saw it as the oldest. A younger hit to row 3 then
       went before the new oldest request, a READ of row 76 in the same
       bank, which needed a PRE and an ACT first.
     - A pick made in the cycle in which the oldest request leaves also
       leaves out the hits behind the next oldest, taken from registers set
       a cycle ahead, so the flags' timing is kept.
     - Bench: phase ``bank_order`` of the hazard run (64 triples to one
       bank, READs and WRITEs mixed).
     - Passes. 13 of the 64 triples fail on the scheduler before the fix.
   * - R37
     - major
     - In the cycle in which a request left the channel queue, the picks
       still applied its ageing holds and its hold on the younger requests of
       its line. An aged WRITE to position 0 that became the oldest request
       when an older READ to position 1 left was pushed back by one more READ
       to position 0, and a WRITE went before an older READ of its row whose
       only older request of the line had just left.
     - The older requests of each line are registered as a set, from which a
       pick drops the request that leaves in its own cycle, and the ageing
       holds are registered for the next oldest entry too, which a pick
       applies when the oldest leaves.
     - Bench: phases ``aged_handover`` of the cascade run and
       ``line_handover`` of the hazard run.
     - Passes. On the scheduler before the fix ``aged_handover`` fails 8 of
       its 8 rounds and ``line_handover`` 4 of its 32.
