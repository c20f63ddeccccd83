# Caerleon-CMS

Caerleon-CMS is a four-port, four-channel deterministic memory switch for
buffered DIMMs. Four requester ports from the on-chip fabric reach four DRAM
channels, each facing two cascaded DIMM buffers. Every channel runs on a
fixed four-cycle frame, so read data returns at a cycle the switch has chosen,
and each beat is steered into the requester's read buffer with no tag on the
link. The block is built on ASAP7 at 900 MHz with sixteen 64x256 SRAMs.

![Routed design of run r11-record, the layout that the flow now builds from the head](runs/pictures/r11_record.png)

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

**On the layout that the head builds, of the RTL with review findings R34 to
R37 fixed, one `make signoff SIGNOFF_FLAGS=--record` gives SIGNOFF PASS, with
29 checks passed and 5 not applicable** (run r11-record,
[runs/r11_record.rst](runs/r11_record.rst)). Its layout and views were built
in a fresh clone of commit 86a489f, the views were committed as f18b93b, and
the sign-off rebuilt the layout and views in a second fresh clone of a8763d3
with an empty build folder, equal to the first build byte for byte in the
final DEF and netlist, and ran there. With `--record` the record check
writes the figures to `runs/signoff.csv` and compares none; no `--release`
run has been made on this layout. The layout meets the block's 6 ps hold
margin at every corner (+9.4 ps at FF).

Of the project's own checks, check-final, scan-shift, reset-x,
rc-correlation, slack-correlation and check-views pass on r11-record's
layout, and clock-aims fails, so `make signoff` exits 1. Clock-aims reads an
insertion of 342.9 ps at SS against the plan's aim of 300 ps, and a least
SRAM advance of 46.0 ps at FF, at SRAM 0 of write buffer 3, against its aim
of 60 ps. These are the plan's aims for the tree, not sign-off limits
(sign-off's clocks check passes, and hold passes at the SRAM inputs), and
they stand in `signoff/pending`. Slack-correlation passes: no endpoint loses
more than the 55 ps margin from the clock tree to the routed layout (worst
16.7 ps). Check-views passes: the most pessimistic model row reads 9.47 ps
above flat timing, the setup of `rp3_rsp_ready` at SS, within the check's
11.1 ps.

Runs r10-record and r8-record signed off the layout of the RTL with R34 to
R36 fixed, with the clock tree stage margin at 55 ps and 40 ps
([runs/r10_record.rst](runs/r10_record.rst),
[runs/r8_record.rst](runs/r8_record.rst)), and run r9-release gave SIGNOFF
PASS with the release bars on r8-record's layout at commit 38c2be4
([runs/r9_release.rst](runs/r9_release.rst)). Run r7-release gave SIGNOFF
PASS with the release bars on the layout before the repairs
([runs/r7_release.rst](runs/r7_release.rst)).

The core outline is fixed at 340.416 x 226.800 um (die 344.736 x 231.120 um,
79,675.4 um2), 3:2 from 56% starting utilization of the frozen netlist, as
derived in doc/plan.rst (Floorplan, Sizes). The hand-off views and what chip
integration needs are in [doc/integration.rst](doc/integration.rst).

## Targets

Figures come from run r11-record, the sign-off of the layout of the RTL
with R34 to R37 fixed (layout built at commit 86a489f, sign-off at a8763d3,
named a8763d3 below), unless the last column names another run. Release
1.0's figures are in [runs/release_1_0.rst](runs/release_1_0.rst), and the
figures of the layout before the repairs in
[runs/r7_release.rst](runs/r7_release.rst).

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Clock at SS, both modes | 900 MHz, setup met | met, +106.6 ps at SS (func), +6498.2 ps (shift) | r11-record, a8763d3 |
| Hold at SS, TT and FF, both modes | met | met, +23.9 ps SS, +15.9 ps TT, +9.4 ps FF | r11-record, a8763d3 |
| Block hold margin (plan, Clock tree) | 6 ps at every corner | met, +9.4 ps at FF | r11-record, a8763d3 |
| Sustained read rate, four channels | at least 115.0 GB/s | 115.21 GB/s | r11-record, a8763d3 |
| Read rate of the slowest channel | at least 28.8 GB/s | 28.80 GB/s | r11-record, a8763d3 |
| Bench on the RTL and netlists | all pass | 15 of 15 bench items and 24 of 24 gate-level items (bench pass, gatesim pass) | r11-record, a8763d3 |
| Coverage of lines and branches | at least 90% | 99.86% and 98.98% | r11-record, a8763d3 |
| Mutants caught, all modules and control | at least 26 of 30 and 14 of 20 | 30 and 19 (mutants check pass); the one survivor, 100, changes nothing at the ports: it loads 4 instead of 0 into the third ACT window counter of a rank of channel 3, which feeds only the fourth, and that is only compared with 3 | r11-record, a8763d3 |
| Four streams over every channel, 25% gaps (R8): port p sends only READs, to channels p, p+1, p+2 and p+3 (mod 4) in turn, and reads consecutive lines at cascade position p mod 2 from bank 0 of rank 0 of row 100 + channel (ports 0 and 2 read the same lines, and so do 1 and 3), with RL0 = RL1 = 16, tRCD = tRP = 2, tRAS = 4, tRC = 6, tRTP = 1, tWR = tWTR = 8, tRRD = 1, tFAW = 4, tRFC = 16, tREFI = 16000, the bus turnarounds that those latencies need and a 25% chance of one idle cycle before each header, over 1000 cycles of bench test `collide` | recorded | 87.73 GB/s | r11-record, a8763d3 |
| Protocol models | pass within five minutes each | pass, longest 169 s | `make model`, 88ddfb8 |
| Cells | first estimate about 50,000; corrected plan about 102,500 at synthesis and 139,000 routed (doc/plan.rst, Sizes) | 104,428 at synthesis, 137,332 routed | r11-record, a8763d3, and its final report |
| Outline goal | die at most 79,676 um2 | 79,675 um2, goals check pass | r11-record, a8763d3 |
| `QUEUE_DEPTH` | 6 to 12 | 6 | close-r3, 895d379 |
| Outline | 3:2 from 56% utilization | 340.416 x 226.800 um core, 57.9% placed, 60.7% routed | r11-record, a8763d3 |
| Placed setup WNS at SS, ideal clocks | no worse than -56 ps (5% of the period) | missed, -66 ps, in the slot checker (open); +106.6 ps once routed | r11-record, a8763d3 |
| SLVT share | at most 25% | 6.1% of the cells (check-final) | r11-record, a8763d3 |
| Global-route overflow | 0 | 0 on every layer | r11-record, a8763d3 |
| Router violations and DRC | 0 | 0: routing and drc checks pass | r11-record, a8763d3 |
| Equivalence, LVS | pass | equiv pass, lvs pass | r11-record, a8763d3 |
| Exceptions, constraints, SDC | pass | exceptions (2, both with reasons, 0 excepted endpoints), constrained and sdc checks pass | r11-record, a8763d3 |
| Power at TT, workload activity | recorded | 137.0 mW | r11-record, a8763d3 |
| Static IR drop | within 2% per rail | 1.24% VDD, 1.31% VSS (ir check pass) | r11-record, a8763d3 |
| Flow's drop estimate against sign-off | within about 10% | 3% to 12% high on the routed layouts | base-ir and grid-trial, 2d36777 and 7d3353b |
| Port-register window | sign-off's clocks check; our aim 30 ps of the mean | clocks check pass; 14.8 ps at SS and 17.6 ps at FF by our report | r11-record, a8763d3 |
| Clock insertion at SS | aim under 300 ps | 342.9 ps (open) | r11-record, a8763d3 |
| SRAM clock advance at FF | aim at least 60 ps | 46.0 ps (open) | r11-record, a8763d3 |
| Wire R and C of M2 to M7 against extraction | within 5% | C 0.968 to 1.027 of the flow's, R within 0.1% (rc-correlation pass) | r11-record, a8763d3 |
| Post-route slack of the 1,000 worst endpoints | within the clock tree stage margin of post-CTS, 55 ps (doc/plan.rst, Stage margins) | met, worst loss 16.7 ps (slack-correlation pass) | r11-record, a8763d3 |
| Scan shift through every chain, four-state reset | pass | pass | r11-record, a8763d3 |
| Hand-off views against the layout | sign-off's rebuilt check; models within 2 ps optimistic and 11.1 ps pessimistic of flat timing | rebuilt pass; check-views pass, at most 9.47 ps pessimistic and 0.11 ps optimistic | r11-record, a8763d3 |
| Sign-off record | main figures within 2% of `runs/signoff.csv` | written by r11-record; not yet compared by a `--release` run on this layout (r9-release compared r8-record's record, 21 of 21) | r11-record, a8763d3 |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with a short
record. [runs/r11_record.rst](runs/r11_record.rst) covers the sign-off of
the layout of the RTL with R34 to R37 fixed,
[runs/r10_record.rst](runs/r10_record.rst) that of the RTL with R34 to R36
fixed and the 55 ps clock tree stage margin,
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
  attempts. The clock tree misses both of the plan's aims on the head's
  layout: an insertion of 342.9 ps at SS against 300 ps, and a least SRAM
  advance of 46.0 ps at FF, at SRAM 0 of write buffer 3, against 60 ps. On
  the layout of the RTL with R34 to R36 fixed the insertion was 357.1 ps and
  the advance 60.7 ps (run r10-record). Tree-stage trials on close-r4's
  placement cut the insertion with gate copies (314.4 ps at the tree stage)
  or raised the advance with placement regions for the SRAM drivers
  (78.2 ps), but none met both, and none was routed (runs/clock_taps.rst,
  Where the insertion and the advance go). The SRAM clocks and the
  registers share the trunk, so the two aims trade against each other.
  After more than three such attempts the class stays listed, with its best
  figures, in `signoff/pending`.
- The placed design misses the project's placement aim for setup at SS
  with ideal clocks: -66 ps against -56 ps (5% of the period), where the
  layout of the RTL with R34 to R36 fixed read +34 ps. The worst path runs
  in the slot checker, from `own_q[4]`, whose flip-flop drives 17.9 fF at a
  slew of 231 ps before the clock tree stage's repair, to `window_q[112]`.
  The clock tree stage's worst slack is +75.9 ps and the routed block's
  +106.6 ps by sign-off, so no later stage is short; the placement stage's
  repair has not been changed for it, and the miss stands in
  `signoff/pending`.
- A port takes back-to-back WRITEs at one beat every other cycle, since a
  WRITE header waits in the port's queue of three entries for its data beats
  (interface specification, Flow control). In a simulator trial a fourth
  entry gave back the rate of about three beats in four cycles that
  back-to-back WRITEs had before R34 was mended, at the cost of a 262-bit
  entry a port. No document states a WRITE rate, so the queue stays at
  three.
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
