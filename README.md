# Caerleon-CMS

Caerleon-CMS is a four-port, four-channel deterministic memory switch for
buffered DIMMs. Four requester ports from the on-chip fabric reach four DRAM
channels, each facing two cascaded DIMM buffers. Every channel runs on a
fixed four-cycle frame, so read data returns at a cycle the switch has chosen,
and each beat is steered into the requester's read buffer with no tag on the
link. The block is built on ASAP7 at 900 MHz with sixteen 64x256 SRAMs.

![Routed design of run r10-record, the layout that the flow now builds from the head](runs/pictures/r10_record.png)

The RTL was frozen at commit e620909. It has since changed only to mend the
four faults of review findings R34 to R37 (doc/design_review.rst), found by
testing the block at its ports against the interface specification: a
requester that held back a WRITE's data beats kept the WRITE's channel from
every other port, a refresh that a rank could postpone still ran in a CONFIG
wait, a younger row hit could pass the new oldest request at its bank, and
the picks made in the cycle in which a request left its channel queue still
applied that request's ageing holds and its hold on the younger requests of
its line (commits f9c239b, 319ad6b, 2258064 and 86a489f). Each has a bench phase that fails on
the RTL before the change and passes after it. A later RTL change needs a
reason from a report, a review or a failing test.

**Release 1.0 is commit bbc24e0, and the block is signed off on it:
`signoff run signoff/caerleon_cms.toml --release` gives SIGNOFF PASS, with
30 checks passed and 4 not applicable (run release-1.0,
[runs/release_1_0.rst](runs/release_1_0.rst)).**

**On the layout that the head builds, with the clock tree stage margin at 55
ps, one `make signoff SIGNOFF_FLAGS=--record` gives SIGNOFF PASS, with 29
checks passed and 5 not applicable** (run r10-record,
[runs/r10_record.rst](runs/r10_record.rst)). The design is not signed off on
this layout, because two of the project's own checks fail (below). Its
layout and views were built in a fresh clone of commit 7e2bc40, the views
were committed as 4a913a4, and the sign-off rebuilt the layout and views in
a second fresh clone of 4a913a4 with an empty build folder and ran there.
With `--record` the record check writes the figures to `runs/signoff.csv`
and compares none; no `--release` run has been made on this layout. The
layout meets the block's 6 ps hold margin at every corner (+9.4 ps at FF).

Run r8-record signed off the repaired RTL's layout with the 40 ps margin
([runs/r8_record.rst](runs/r8_record.rst)), and run r9-release gave SIGNOFF
PASS with the release bars on that layout at commit 38c2be4
([runs/r9_release.rst](runs/r9_release.rst)). Run r7-release gave SIGNOFF
PASS with the release bars on the layout before the repairs
([runs/r7_release.rst](runs/r7_release.rst)).

On r10-record's layout the project's own checks check-final, scan-shift,
reset-x, rc-correlation and slack-correlation pass, and two fail, so `make
signoff` exits 1. Clock-aims fails with an insertion of 357.1 ps at SS
against 300 ps, while the least SRAM advance, 60.7 ps at FF, meets its 60 ps
aim. These are the plan's aims for the tree, not sign-off limits (sign-off's
clocks check passes). Check-views fails on one row: the model's setup of
`rp3_rsp_ready` at SS reads 11.3 ps above flat timing, against the check's
11.1 ps on the pessimistic side, because the router's timer, which writes
the models, times one cell on that path 11.2 ps slower than OpenSTA. Both
stand in `signoff/pending` with their causes. Slack-correlation passes: no
endpoint loses more than the 55 ps margin from the clock tree to the routed
layout (worst 41.5 ps).

The core outline is fixed at 340.416 x 226.800 um (die 344.736 x 231.120 um,
79,675.4 um2), 3:2 from 56% starting utilization of the frozen netlist, as
derived in doc/plan.rst (Floorplan, Sizes). The hand-off views and what chip
integration needs are in [doc/integration.rst](doc/integration.rst).

## Targets

Figures come from run r10-record, the sign-off of the layout with the 55 ps
clock tree stage margin (layout built at commit 7e2bc40, sign-off at
4a913a4, named 4a913a4 below), unless the last column names another run. Release 1.0's figures are in
[runs/release_1_0.rst](runs/release_1_0.rst), and the figures of the layout
before the repairs in [runs/r7_release.rst](runs/r7_release.rst).

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Clock at SS, both modes | 900 MHz, setup met | met, +96.2 ps at SS (func), +6485.2 ps (shift) | r10-record, 4a913a4 |
| Hold at SS, TT and FF, both modes | met | met, +18.4 ps SS, +16.1 ps TT, +9.4 ps FF | r10-record, 4a913a4 |
| Block hold margin (plan, Clock tree) | 6 ps at every corner | met, +9.4 ps at FF | r10-record, 4a913a4 |
| Sustained read rate, four channels | at least 115.0 GB/s | 115.21 GB/s | r10-record, 4a913a4 |
| Read rate of the slowest channel | at least 28.8 GB/s | 28.80 GB/s | r10-record, 4a913a4 |
| Bench on the RTL and netlists | all pass | 15 of 15 bench items and 24 of 24 gate-level items (bench pass, gatesim pass) | r10-record, 4a913a4 |
| Coverage of lines and branches | at least 90% | 99.86% and 98.95% | r10-record, 4a913a4 |
| Mutants caught, all modules and control | at least 26 of 30 and 14 of 20 | 30 and 19 (mutants check pass), the one survivor changing nothing at the ports | r10-record, 4a913a4 |
| Four streams over every channel, 25% gaps (R8): port p sends only READs, to channels p, p+1, p+2 and p+3 (mod 4) in turn, and reads consecutive lines at cascade position p mod 2 from bank 0 of rank 0 of row 100 + channel (ports 0 and 2 read the same lines, and so do 1 and 3), with RL0 = RL1 = 16, tRCD = tRP = 2, tRAS = 4, tRC = 6, tRTP = 1, tWR = tWTR = 8, tRRD = 1, tFAW = 4, tRFC = 16, tREFI = 16000, the bus turnarounds that those latencies need and a 25% chance of one idle cycle before each header, over 1000 cycles of bench test `collide` | recorded | 93.72 GB/s | r10-record, 4a913a4 |
| Protocol models | pass within five minutes each | pass, longest 169 s | `make model`, 88ddfb8 |
| Cells | first estimate about 50,000; corrected plan about 102,500 at synthesis and 139,000 routed (doc/plan.rst, Sizes) | 102,677 at synthesis, 137,226 routed | r10-record, 4a913a4, and its final report |
| Outline goal | die at most 79,676 um2 | 79,675 um2, goals check pass | r10-record, 4a913a4 |
| `QUEUE_DEPTH` | 6 to 12 | 6 | close-r3, 895d379 |
| Outline | 3:2 from 56% utilization | 340.416 x 226.800 um core, 57.4% placed, 60.7% routed | r10-record, 4a913a4 |
| Placed setup WNS at SS, ideal clocks | no worse than -56 ps (5% of the period) | met, +34 ps | r10-record, 4a913a4 |
| SLVT share | at most 25% | 5.2% of the cells (check-final) | r10-record, 4a913a4 |
| Global-route overflow | 0 | 0 on every layer | r10-record, 4a913a4 |
| Router violations and DRC | 0 | 0: routing and drc checks pass | r10-record, 4a913a4 |
| Equivalence, LVS | pass | equiv pass, lvs pass | r10-record, 4a913a4 |
| Exceptions, constraints, SDC | pass | exceptions (2, both with reasons, 0 excepted endpoints), constrained and sdc checks pass | r10-record, 4a913a4 |
| Power at TT, workload activity | recorded | 139.5 mW | r10-record, 4a913a4 |
| Static IR drop | within 2% per rail | 1.26% VDD, 1.39% VSS (ir check pass) | r10-record, 4a913a4 |
| Flow's drop estimate against sign-off | within about 10% | 3% to 12% high on the routed layouts | base-ir and grid-trial, 2d36777 and 7d3353b |
| Port-register window | sign-off's clocks check; our aim 30 ps of the mean | clocks check pass; 15.2 ps at SS and 17.3 ps at FF by our report | r10-record, 4a913a4 |
| Clock insertion at SS | aim under 300 ps | 357.1 ps (open) | r10-record, 4a913a4 |
| SRAM clock advance at FF | aim at least 60 ps | 60.7 ps | r10-record, 4a913a4 |
| Wire R and C of M2 to M7 against extraction | within 5% | C 0.963 to 1.038 of the flow's, R within 0.1% (rc-correlation pass) | r10-record, 4a913a4 |
| Post-route slack of the 1,000 worst endpoints | within the clock tree stage margin of post-CTS, 55 ps (doc/plan.rst, Stage margins) | met, worst loss 41.5 ps (slack-correlation pass) | r10-record, 4a913a4 |
| Scan shift through every chain, four-state reset | pass | pass | r10-record, 4a913a4 |
| Hand-off views against the layout | sign-off's rebuilt check; models within 2 ps optimistic and 11.1 ps pessimistic of flat timing | rebuilt pass; check-views fails, 11.31 ps pessimistic on one row at SS (open), at most 0.13 ps optimistic | r10-record, 4a913a4 |
| Sign-off record | main figures within 2% of `runs/signoff.csv` | written by r10-record; not yet compared by a `--release` run on this layout (r9-release compared r8-record's record, 21 of 21) | r10-record, 4a913a4 |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with a short
record. [runs/r10_record.rst](runs/r10_record.rst) covers the sign-off of
the layout with the 55 ps clock tree stage margin,
[runs/r8_record.rst](runs/r8_record.rst) the sign-off of the repaired RTL's
layout with the 40 ps margin, [runs/r7_release.rst](runs/r7_release.rst) the
sign-off of the layout before the repairs with the release bars,
[runs/r9_release.rst](runs/r9_release.rst) the same layout's sign-off at the
head with the release bars, [runs/r5_record.rst](runs/r5_record.rst) the run
that wrote the record before them, [runs/clock_taps.rst](runs/clock_taps.rst) close-r4 and its clock tree
trials, [runs/hold_margin.rst](runs/hold_margin.rst) close-r3 and the ECO
margin, and [runs/closure.rst](runs/closure.rst) the runs before them. The
commit named is the one the run was made from.

## What is open

- The open items stand in `signoff/pending`, each with its figure and
  attempts. The clock insertion misses its aim on the head's layout: 357.1 ps
  at SS against 300 ps (394.2 ps with the 40 ps margin, run r8-record). The
  least SRAM advance, 60.7 ps at FF, meets its aim on this layout, where it
  was 45.9 ps on the layout before the repairs. Tree-stage trials on close-r4's
  placement cut the insertion with gate copies (314.4 ps at the tree stage)
  or raised the advance with placement regions for the SRAM drivers
  (78.2 ps), but none met both, and none was routed (runs/clock_taps.rst,
  Where the insertion and the advance go). The SRAM clocks and the
  registers share the trunk, so the two aims trade against each other.
  After more than three such attempts the class stays listed, with its best
  figures, in `signoff/pending`.
- A port takes back-to-back WRITEs at one beat every other cycle, since a
  WRITE header waits in the port's queue of three entries for its data beats
  (interface specification, Flow control). In a simulator trial a fourth
  entry gave back the rate of about three beats in four cycles that
  back-to-back WRITEs had before R34 was mended, at the cost of a 262-bit
  entry a port. No document states a WRITE rate, so the queue stays at
  three.
- The views check misses by 0.2 ps on r10-record: the model's setup of
  `rp3_rsp_ready` at the rising edge at SS reads 11.3 ps above flat timing,
  where the check allows 11.1 ps (1% of the period) on the pessimistic side.
  The router's timer, which writes the models, gives the same 111.9 ps flat,
  and times one OA332x2 on that path 11.2 ps slower than OpenSTA at the same
  slew and load (runs/r10_record.rst, Own checks). The model errs on the safe
  side; the check's limit is kept, and the row stands in `signoff/pending`.
- The flow's static drop estimate reads a fifth low on the placed design,
  which lacks the clock tree and the hold buffers, so a grid is judged after
  the clock tree.
- Equivalence in the flow is proved with an unknown of the RTL taken as
  either value, since the stricter setting gave no answer (tools/README.rst).
  Sign-off's own equivalence check passes.
- The review findings still open are marked in doc/design_review.rst, among
  them R31, where the link hold of the pick order never engages with
  RL1 = RL0 + 1 or + 2 (within the specification's bounds), and R13 on the
  clock insertion.

## Building and testing

The test command is `bash .ci/run`. It runs, on a clean checkout:

- `make place`: kit setup, synthesis, floorplan, grid, scan swap and
  stitching, and placement,
- `make function`: sign-off's lock, design, bench, coverage, mutants,
  placement and goals checks on the RTL and the placed design (the outline
  goal needs the placed die area),
- `make equivalence-synth` and `make equivalence-place`: equivalence with the
  RTL of the synthesized netlist and of the placed one, which the scan swap,
  the stitching and placement's port buffers and repairs have rewritten, with
  the scan enable held at 0 and the scan outputs left out,
- `make early`: sign-off's early checks (constraints, exceptions, taps) on
  the placed design,
- `make check-floorplan` and `make check-floorplan-fault`: the project's own
  check of the placed design against the floorplan, scan and SLVT targets,
  and the same check on a placement with a moved pin and on one with too many
  SLVT cells and a wrong chain count, which it must fail,
- `make check-place-faults`: the placement stage's own checks (every supply
  pin connected, each supply net in one piece, every macro fixed inside the
  core and clear of the others) on two broken copies of the placed
  database, which they must stop.

The placement stage stops on those faults, and the early sign-off run fails
on an unconstrained endpoint or a constraint that matches nothing. The
equivalence proofs take under a minute each. `make equivalence-fault` runs the
placed proof on a copy whose buffer of one output port is fed by an input
port, and passes only when the proof finds the difference at that output. It
takes about 4 minutes, so it runs outside CI. The Equivalence section of the
tools notes in `tools/` describes the proofs and their runs.

`make model` checks the two protocol models (outside CI), and `make
integration-tables` prints the integration notes' tables of pins, supply
pins, scan chains and model clock paths from a built layout.

`make signoff` rebuilds the layout from a clean checkout to GDS, ECO stage
included, and the hand-off views (`make views`), runs the sign-off command on
them (`SIGNOFF_FLAGS=--record` or `--release` passes a flag on) and then the
project's own checks of what the command doesn't measure, and fails when any
of them fails:

| Target | Check | Seen to fail by |
|---|---|---|
| `check-final` | utilization and outline, keep-outs, pin sides and order, macro orientation, scan chains, SLVT share, routing layers, on the final database | `check-floorplan-fault` |
| `clock-aims` | port-register window, insertion and SRAM advance at SS and FF, by `scripts/clock_report.tcl` | the current layout |
| `scan-shift` | a pattern shifted through every chain of the final netlist | `scan-shift-fault` (a swapped and a cut link) |
| `reset-x` | no control output unknown after reset, four-state, on the final netlist (`reset-x-rtl` on the RTL) | `reset-x-fault` |
| `rc-correlation` | wire R and C of M2 to M7 against the block's extraction as sign-off runs it (OpenROAD's extractor), within 5% | `rc-correlation-fault` |
| `slack-correlation` | post-route extracted slack of the 1,000 worst endpoints against post-CTS slack, within the stage margin | `slack-correlation-fault` |
| `check-views` | the views read back, pins against the netlist, the hand-off SDCs on the final netlist at SS and at FF (each with its own libraries alone), and the timing models against flat timing at SS and FF | `check-views-fault` (one setup arc 10 ps off) |

`make clock-branches CLOCK_STAGE=4_cts` (or of any stage, 6_final by
default) reports where the clock arrivals come from: the latest registers at
SS with the buffers and gates ahead of them, the clock gates whose registers
lie in more than one logic column, and each SRAM's earliest driving register
at FF with both clocks (`scripts/clock_branches.tcl`, a report and no check).

`make review` and `make ir-estimate IR_STAGE=4_cts` give the flow's static
drop estimate with the workload's activity (`make activity`), so that a grid
is judged before routing; `make ir-estimate-fault` shows that it refuses an
activity table that misses a unit's registers.

The design is one flat level, so there is no check of flat timing across a
hierarchy.

The project needs the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
together with OpenROAD, Yosys, Verilator and KLayout. The ASAP7 platform is
read from `$FLOW_HOME/platforms/asap7`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `sim/` | Simulation models of the SRAM macro and the clock-gate cell |
| `tb/`, `model/` | Testbench, DIMM model and reference model |
| `protocol/` | Murphi models of the protocol and the scheduler pipeline |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Kit setup and the layout flow by stage, with this block's settings and hooks in `flow/caerleon_cms/` |
| `scripts/` | The project's own checks and reports |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Plan, interface specification, review table, protocol models, integration notes |
| `runs/` | Table of runs and their records |
| `views/` | The committed abstract and timing models, as `make views` writes them |
| `tools/` | Everything that names the team's tools |
