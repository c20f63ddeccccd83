# Caerleon-CMS

Caerleon-CMS is a four-port, four-channel deterministic memory switch for
buffered DIMMs. Four requester ports from the on-chip fabric reach four DRAM
channels, each facing two cascaded DIMM buffers. Every channel runs on a
fixed four-cycle frame, so read data returns at a cycle the switch has chosen,
and each beat is steered into the requester's read buffer with no tag on the
link. The block is built on ASAP7 at 900 MHz with sixteen 64x256 SRAMs.

![Routed design of run r7-release, the layout that the flow now builds](runs/pictures/eco_margin.png)

The RTL is frozen at commit e620909, and a later RTL change needs a reason
from a report, a review or a failing test.

**Release 1.0 is commit bbc24e0, and the block is signed off on it:
`signoff run signoff/caerleon_cms.toml --release` gives SIGNOFF PASS, with
30 checks passed and 4 not applicable (run release-1.0,
[runs/release_1_0.rst](runs/release_1_0.rst)).**

Since release 1.0 the kit prices its reference wires with OpenROAD's
extractor, the clock tree is built of SLVT buffers with two centre buffers,
and the ECO repairs hold to the block's margin plus 2 ps (commits 6f77739,
ef12c11 and e27784b). **The head's layout is signed off with the release
bars: one `make signoff SIGNOFF_FLAGS=--release` in a fresh clone of commit
3b2464e with an empty build folder gives SIGNOFF PASS, with 29 checks
passed, the record check among them (all nineteen recorded figures equal),
and 5 not applicable** (run r7-release,
[runs/r7_release.rst](runs/r7_release.rst)). One of the five is the lock
check, which had no locked limits beside that clone to compare; run on its
own on the same clone with them in place, it passed. The layout is run
eco-margin's, rebuilt (its picture, abstract and models equal the committed
ones), and meets the block's 6 ps hold margin at every corner (+7.8 ps at
FF). Run r6-signoff (commit f5d75d8) gave the same figures without the
release bars. Commits since 3b2464e take the block's clock, reset and
scan-enable ports from its settings and change records, not the layout: a
rebuild of commit e9e425d gave the same layout and views, the same clock
report and the same views check results (doc/integration.rst, Flow library).

On that run's layout every one of the project's own checks passes except
the clock aims: check-final, scan-shift, reset-x, rc-correlation,
slack-correlation and check-views pass, and clock-aims fails with an
insertion of 341.1 ps at SS against 300 ps and a least SRAM advance of
45.9 ps at FF against 60 ps. These are the plan's aims for the tree, not
sign-off limits (sign-off's clocks check passes); they stand in
`signoff/pending` with the attempts made and what limits them. Both kit-setup
results hold on this layout.

The core outline is fixed at 340.416 x 226.800 um (die 344.736 x 231.120 um,
79,675.4 um2), 3:2 from 56% starting utilization of the frozen netlist, as
derived in doc/plan.rst (Floorplan, Sizes). The hand-off views and what chip
integration needs are in [doc/integration.rst](doc/integration.rst).

## Targets

Figures come from run r7-release (commit 3b2464e), the clean-checkout
sign-off of the head's layout with the release bars, unless the last column
names another run. That layout is run eco-margin's, whose clock tree,
placement and routing before the ECO are close-r4's; runs r5-record (commit
bb3ccad) and r6-signoff (commit f5d75d8) built the same layout and gave the
same figures. Release 1.0's figures are in
[runs/release_1_0.rst](runs/release_1_0.rst).

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Clock at SS, both modes | 900 MHz, setup met | met, +93.8 ps at SS (func), +6518.5 ps (shift) | r7-release, 3b2464e |
| Hold at SS, TT and FF, both modes | met | met, +20.4 ps SS, +13.3 ps TT, +7.8 ps FF (func) | r7-release, 3b2464e |
| Block hold margin (plan, Clock tree) | 6 ps at every corner | met, +7.8 ps at FF | r7-release, 3b2464e |
| Sustained read rate, four channels | at least 115.0 GB/s | 115.21 GB/s | r7-release, 3b2464e |
| Read rate of the slowest channel | at least 28.8 GB/s | 28.80 GB/s | r7-release, 3b2464e |
| Bench on the RTL and netlists | all pass | 15 of 15 bench items and 24 of 24 gate-level items (bench pass, gatesim pass) | r7-release, 3b2464e |
| Coverage of lines and branches | at least 90% | 99.86% and 98.94% | r7-release, 3b2464e |
| Mutants caught, all modules and control | at least 26 of 30 and 14 of 20 | 29 and 18 (mutants check pass) | r7-release, 3b2464e |
| Four streams over every channel, 25% gaps (R8): port p sends only READs, to channels p, p+1, p+2 and p+3 (mod 4) in turn, and reads consecutive lines at cascade position p mod 2 from bank 0 of rank 0 of row 100 + channel (ports 0 and 2 read the same lines, and so do 1 and 3), with RL0 = RL1 = 16, the bench's fast timings and a 25% chance of one idle cycle before each header, over 1000 cycles of bench test `collide` | recorded | 96.26 GB/s | r7-release, 3b2464e |
| Protocol models | pass within five minutes each | pass, longest 169 s | `make model`, 88ddfb8 |
| Cells | first estimate about 50,000; corrected plan about 102,500 at synthesis and 139,000 routed (doc/plan.rst, Sizes) | 102,712 at synthesis, 137,943 routed | r7-release, 3b2464e, and its final report |
| Outline goal | die at most 79,676 um2 | 79,675 um2, goals check pass | r7-release, 3b2464e |
| `QUEUE_DEPTH` | 6 to 12 | 6 | close-r3, 895d379 |
| Outline | 3:2 from 56% utilization | 340.416 x 226.800 um core, 57.7% placed, 60.7% routed | r7-release, 3b2464e |
| Placed setup WNS at SS, ideal clocks | no worse than -56 ps (5% of the period) | met, -7 ps | r7-release, 3b2464e |
| SLVT share | at most 25% | 5.5% of the cells (check-final) | r7-release, 3b2464e |
| Global-route overflow | 0 | 0 on every layer | r7-release, 3b2464e |
| Router violations and DRC | 0 | 0: routing and drc checks pass | r7-release, 3b2464e |
| Equivalence, LVS | pass | equiv pass, lvs pass | r7-release, 3b2464e |
| Release bars: exceptions, constraints, SDC | pass | exceptions (2, both with reasons, 0 excepted endpoints), constrained and sdc checks pass | r7-release, 3b2464e |
| Power at TT, workload activity | recorded | 137.4 mW | r7-release, 3b2464e |
| Static IR drop | within 2% per rail | 1.30% VDD, 1.35% VSS (ir check pass) | r7-release, 3b2464e |
| Flow's drop estimate against sign-off | within about 10% | 3% to 12% high on the routed layouts | base-ir and grid-trial, 2d36777 and 7d3353b |
| Port-register window | sign-off's clocks check; our aim 30 ps of the mean | clocks check pass; 14.0 ps at SS and 20.7 ps at FF by our report | r7-release, 3b2464e |
| Clock insertion at SS | aim under 300 ps | 341.1 ps (open) | r7-release, 3b2464e |
| SRAM clock advance at FF | aim at least 60 ps | 45.9 ps (open) | r7-release, 3b2464e |
| Wire R and C of M2 to M7 against extraction | within 5% | C 0.981 to 1.031 of the flow's, R within 0.1% (rc-correlation pass) | r7-release, 3b2464e; also close-r4 and wirec2-trial |
| Post-route slack of the 1,000 worst endpoints | within the 40 ps stage margin of post-CTS | all within, worst loss 20.6 ps (slack-correlation pass) | r7-release, 3b2464e |
| Scan shift through every chain, four-state reset | pass | pass | r7-release, 3b2464e |
| Hand-off views against the layout | sign-off's rebuilt check; models within 2 ps optimistic and 11.1 ps pessimistic of flat timing | rebuilt pass; check-views pass, at most 0.15 ps optimistic and 11.09 ps pessimistic | r7-release, 3b2464e |
| Sign-off record | main figures within 2% of `runs/signoff.csv` | all 19 figures equal to those recorded by r5-record (record check pass) | r7-release, 3b2464e |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with a short
record. [runs/r7_release.rst](runs/r7_release.rst) covers the sign-off of
the head's layout with the release bars,
[runs/r6_signoff.rst](runs/r6_signoff.rst) the same layout's sign-off
without them, [runs/r5_record.rst](runs/r5_record.rst) the run that
wrote the record, [runs/clock_taps.rst](runs/clock_taps.rst) close-r4 and
its clock tree trials, [runs/hold_margin.rst](runs/hold_margin.rst) close-r3
and the ECO margin, and [runs/closure.rst](runs/closure.rst) the runs before
them. The commit named is
the one the run was made from.

## What is open

- The open items stand in `signoff/pending`, each with its figure and
  attempts. The clock aims miss on the head's layout: insertion 341.1 ps at
  SS against 300 ps, and the least SRAM advance 45.9 ps at FF against
  60 ps, at the two SRAMs of write buffer 3, whose clock pins lie at the far
  end of the east SRAM tap's wire while their driving registers sit in the
  centre region. The clock branch report (`make clock-branches`) shows the
  latest registers behind clock gates whose trees cross an SRAM pair (73 of
  912 gates). Tree-stage trials on close-r4's placement cut the insertion
  with gate copies (314.4 ps at the tree stage) or raised the advance with
  placement regions for the SRAM drivers (78.2 ps), but none met both, and
  none was routed (runs/clock_taps.rst, Where the insertion and the advance
  go). The SRAM clocks and the registers share the trunk, so the two aims
  trade against each other; outer taps on trunk buffers of their own
  (far-trial) gained neither. After more than three such attempts the class
  stays listed, with its best figures, in `signoff/pending`.
- The views check passes, but its FF setup row at `rp3_rsp_ready` (fall)
  reads 11.09 ps pessimistic against the 11.1 ps allowed. The gap is the
  difference between the router's timer, which writes the models, and
  OpenSTA on that port's path (doc/integration.rst, Model against flat
  timing).
- The flow's static drop estimate reads a fifth low on the placed design,
  which lacks the clock tree and the hold buffers, so a grid is judged after
  the clock tree.
- Equivalence in the flow is proved with an unknown of the RTL taken as
  either value, since the stricter setting gave no answer (tools/README.rst).
  Sign-off's own equivalence check passes.
- Run r7-release judged the lock check not applicable, since no locked
  limits stood beside its clone; the lock check run alone on that clone, and
  `signoff lock` in the working checkout, passed.
- The review findings still open are marked in doc/design_review.rst, among
  them R31, where the link hold of the pick order never engages with
  RL1 = RL0 + 1 or + 2 (within the specification's bounds), and R13 and R15
  on the clock insertion and the SRAM advance.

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
