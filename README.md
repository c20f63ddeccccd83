# Caerleon-CMS

Caerleon-CMS is a four-port, four-channel deterministic memory switch for
buffered DIMMs. Four requester ports from the on-chip fabric reach four DRAM
channels, each facing two cascaded DIMM buffers. Every channel runs on a
fixed four-cycle frame, so read data returns at a cycle the switch has chosen,
and each beat is steered into the requester's read buffer with no tag on the
link. The block is built on ASAP7 at 900 MHz with sixteen 64x256 SRAMs.

![Routed design of run close-r4, the layout that the flow now builds](runs/pictures/close_r4.png)

The RTL is frozen at commit e620909, and a later RTL change needs a reason
from a report, a review or a failing test.

**Release 1.0 is commit bbc24e0, and the block is signed off on it:
`signoff run signoff/caerleon_cms.toml --release` gives SIGNOFF PASS, with
30 checks passed and 4 not applicable (run release-1.0,
[runs/release_1_0.rst](runs/release_1_0.rst)).**

Since release 1.0 the kit prices its reference wires with OpenROAD's
extractor, so that the flow's wire C is that of sign-off's extraction, and
the clock tree is built of SLVT buffers with two centre buffers (commits
6f77739 and ef12c11). The flow now builds the layout of run close-r4, and
its views are committed (commit 4ba0e83). `signoff run --release` on
close-r4, in a checkout of 4ba0e83, ends in **SIGNOFF FAIL on the record
check alone**: 29 checks pass, and the wire length is 3.5% under the figure
that `runs/signoff.csv` still holds from run full3, where the check allows
2% (run r4-release, [runs/r4_release.rst](runs/r4_release.rst)). Only a
full run with `--record` rewrites that file, and none has been made on
close-r4 yet.

On close-r4 the project's own checks pass except the clock aims: the
insertion is 341.2 ps at SS against the 300 ps aim (424.8 ps on close-r3),
and the least SRAM advance is 46.0 ps at FF against 60 ps, which close-r3
met. Sign-off reads +5.9 ps of hold at FF, 0.1 ps under the block's 6 ps
margin. An ECO at 8 ps in place of 7 gave +7.8 ps (run eco-margin), but it
is not in the flow yet. All of these stand in `signoff/pending`.

close-r4 was built by `make layout` from an empty build folder and judged by
`signoff run`; the single clean-checkout `make signoff SIGNOFF_FLAGS=--record`
has not been run to the end on it.

The core outline is fixed at 340.416 x 226.800 um (die 344.736 x 231.120 um,
79,675.4 um2), 3:2 from 56% starting utilization of the frozen netlist, as
derived in doc/plan.rst (Floorplan, Sizes). The hand-off views and what chip
integration needs are in [doc/integration.rst](doc/integration.rst).

## Targets

Figures come from run r4-release (commit 4ba0e83), sign-off of the layout of
run close-r4 (commit ef12c11), unless the last column names another run.
Release 1.0's figures are in [runs/release_1_0.rst](runs/release_1_0.rst).

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Clock at SS, both modes | 900 MHz, setup met | met, +93.8 ps at SS (func), +6518.5 ps (shift) | r4-release, 4ba0e83 |
| Hold at SS, TT and FF, both modes | met | met, +20.4 ps SS, +13.3 ps TT, +5.9 ps FF (func) | r4-release, 4ba0e83 |
| Block hold margin (plan, Clock tree) | 6 ps at every corner | missed by 0.1 ps, +5.9 ps at FF (open); +7.8 ps with the ECO at 8 ps | r4-release, 4ba0e83; eco-margin, ef12c11 with that change |
| Sustained read rate, four channels | at least 115.0 GB/s | 115.21 GB/s | r4-release, 4ba0e83 |
| Read rate of the slowest channel | at least 28.8 GB/s | 28.80 GB/s | r4-release, 4ba0e83 |
| Bench on the RTL and netlists | all pass | 15 of 15 bench items and 24 of 24 gate-level items (bench pass, gatesim pass) | r4-release, 4ba0e83 |
| Coverage of lines and branches | at least 90% | 99.86% and 98.94% | r4-release, 4ba0e83 |
| Mutants caught, all modules and control | at least 26 of 30 and 14 of 20 | 29 and 18 (mutants check pass) | r4-release, 4ba0e83 |
| Four streams over every channel, 25% gaps (R8) | recorded | 96.26 GB/s | r4-release, 4ba0e83 |
| Protocol models | pass within five minutes each | pass, longest 169 s | `make model`, 88ddfb8 |
| Cells | first estimate about 50,000; corrected plan about 102,500 at synthesis and 139,000 routed (doc/plan.rst, Sizes) | 102,712 at synthesis, 137,815 routed | r4-release, 4ba0e83; close-r4 final report |
| Outline goal | die at most 79,676 um2 | 79,675 um2, goals check pass | r4-release, 4ba0e83 |
| `QUEUE_DEPTH` | 6 to 12 | 6 | close-r3, 895d379 |
| Outline | 3:2 from 56% utilization | 340.416 x 226.800 um core, 57.7% placed, 60.7% routed | close-r4, ef12c11 |
| Placed setup WNS at SS, ideal clocks | no worse than -56 ps (5% of the period) | met, -7 ps | close-r4, ef12c11 |
| SLVT share | at most 25% | 5.5% of the cells (check-final) | close-r4, ef12c11 |
| Global-route overflow | 0 | 0 on every layer | close-r4, ef12c11 |
| Router violations and DRC | 0 | 0: routing and drc checks pass | r4-release, 4ba0e83 |
| Equivalence, LVS | pass | equiv pass, lvs pass | r4-release, 4ba0e83 |
| Power at TT, workload activity | recorded | 137.4 mW | r4-release, 4ba0e83 |
| Static IR drop | within 2% per rail | 1.30% VDD, 1.35% VSS (ir check pass) | r4-release, 4ba0e83 |
| Flow's drop estimate against sign-off | within about 10% | 3% to 12% high on the routed layouts | base-ir and grid-trial, 2d36777 and 7d3353b |
| Port-register window | sign-off's clocks check; our aim 30 ps of the mean | clocks check pass; 13.9 ps at SS and 20.7 ps at FF by our report | r4-release, 4ba0e83; close-r4, ef12c11 |
| Clock insertion at SS | aim under 300 ps | 341.2 ps (open) | close-r4, ef12c11 |
| SRAM clock advance at FF | aim at least 60 ps | 46.0 ps (open) | close-r4, ef12c11 |
| Wire R and C of M2 to M7 against extraction | within 5% | C 0.981 to 1.031 of the flow's, R within 0.1% (rc-correlation pass) | close-r4, ef12c11; also wirec2-trial |
| Post-route slack of the 1,000 worst endpoints | within the 40 ps stage margin of post-CTS | all within, worst loss 20.6 ps | close-r4, ef12c11 |
| Scan shift through every chain, four-state reset | pass | pass | close-r4, ef12c11 |
| Hand-off views against the layout | sign-off's rebuilt check; models within 2 ps optimistic and 11.1 ps pessimistic of flat timing | rebuilt pass; check-views pass, at most 0.16 ps optimistic and 11.09 ps pessimistic | r4-release, 4ba0e83; close-r4, ef12c11 |
| Sign-off record | main figures within 2% of `runs/signoff.csv` | wire length 3.5% under run full3's (open) | r4-release, 4ba0e83 |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with a short
record. [runs/clock_taps.rst](runs/clock_taps.rst) covers close-r4 and
its clock tree trials, [runs/hold_margin.rst](runs/hold_margin.rst) close-r3
and the ECO margin, and [runs/closure.rst](runs/closure.rst) the runs before
them. The commit named is
the one the run was made from.

## What is open

- The open items stand in `signoff/pending`, each with its figure and
  attempts. The clock aims miss on close-r4: insertion 341.2 ps at SS against
  300 ps, and the least SRAM advance 46.0 ps at FF against 60 ps, at the two
  SRAMs of write buffer 3, whose clock pins lie at the far end of the east
  SRAM tap's wire while their driving registers sit in the centre region
  (runs/clock_taps.rst). Gate copies took the insertion to 316.9 ps on
  close-r3's netlist, but cost more advance (run copies-trial). The block's
  hold margin misses by 0.1 ps at FF; the ECO at 8 ps meets it (run
  eco-margin, parasitics and slack checks only) and is to go into the flow
  with new views and a full sign-off run.
- The views check passes on close-r4, but its FF setup row at
  `rp3_rsp_ready` (fall) reads 11.09 ps pessimistic against the 11.1 ps
  allowed. The gap is the difference between the router's timer, which
  writes the models, and OpenSTA on that port's path (doc/integration.rst,
  Model against flat timing).
- Sign-off's record check fails on close-r4, because `runs/signoff.csv`
  still holds run full3's figures and close-r4's wires are 3.5% shorter. The
  clean-checkout `make signoff SIGNOFF_FLAGS=--record` is to be run to the
  end, alone on the machine, so that the file holds the figures of the
  layout that is signed off; release 1.0's run of it was killed for memory.
- The flow's static drop estimate reads a fifth low on the placed design,
  which lacks the clock tree and the hold buffers, so a grid is judged after
  the clock tree.
- Equivalence in the flow is proved with an unknown of the RTL taken as
  either value, since the stricter setting gave no answer (tools/README.rst).
  Sign-off's own equivalence check passes.
- The floorplan check and the flow's drop estimate are still written for
  this block, and tools/ names the top literally; the flow library, the GDS
  merge and the views check take the block from `BLOCK_DIR`, `TOP` and the
  top Makefile (doc/integration.rst, Flow library).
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
- `make equivalence`: equivalence of the synthesized netlist with the RTL,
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
on an unconstrained endpoint or a constraint that matches nothing.

`make model` checks the two protocol models (outside CI).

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
| `check-views` | the views read back, pins against the netlist, the hand-off SDCs on the final netlist, and the timing models against flat timing at SS and FF | `check-views-fault` (one setup arc 10 ps off) |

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
