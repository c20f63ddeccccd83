# Caerleon-CMS

Caerleon-CMS is a four-port, four-channel deterministic memory switch for
buffered DIMMs. Four requester ports from the on-chip fabric reach four DRAM
channels, each facing two cascaded DIMM buffers. Every channel runs on a
fixed four-cycle frame, so read data returns at a cycle the switch has chosen,
and each beat is steered into the requester's read buffer with no tag on the
link. The block is built on ASAP7 at 900 MHz with sixteen 64x256 SRAMs.

![Routed design, run close-r1](runs/pictures/close_r1.png)

The RTL is frozen at commit e620909, and a later RTL change needs a reason
from a report, a review or a failing test. **The block is not signed off.**
Its latest layout, run close-r1 (commit 4272fbc), is routed, filled and
merged to GDS, and one full sign-off run of it in both modes, every corner,
has run with `--record` (run full3, 3 h 26 min): SIGNOFF FAIL with 26 checks
passed, the mutants open (25 of 30 with the bench of that commit), and three
failed. slack failed on one input path's hold, and ir and record failed only
on stale pending rows (the drop passed, and the figures were recorded in
`runs/signoff.csv`), which are now removed. Since then the ECO
stage times the ports from the routed block's mean clock arrival, which
cleared the one hold miss of full3 (run close-r2: sign-off's slack check
passes, hold +1.4 ps at FF), and the bench catches 29 of the 30 mutants.
A whole sign-off run of the head, and release 1.0, are still to come.

The core outline is fixed at 340.416 x 226.800 um (die 344.736 x 231.120 um,
79,675.4 um2), 3:2 from 56% starting utilization of the frozen netlist, as
derived in doc/plan.rst (Floorplan, Sizes). The hand-off views and what chip
integration needs are in [doc/integration.rst](doc/integration.rst).

## Targets

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Clock at SS, both modes | 900 MHz, setup met | met, +89.3 ps at SS (func) | full3, 4272fbc |
| Hold at SS and FF, both modes | met | one input path missed, -2.6 ps at SS, -6.7 ps at FF; met after the ECO change, +12.3 ps at SS, +1.4 ps at FF | full3, 4272fbc; close-r2, b0630bc |
| Block hold margin (plan, Clock tree) | 6 ps at every corner | +1.4 ps at FF (open) | close-r2, b0630bc |
| Sustained read rate, four channels | at least 115.0 GB/s | 115.21 GB/s | full3, 4272fbc |
| Read rate of the slowest channel | at least 28.8 GB/s | 28.80 GB/s | full3, 4272fbc |
| Bench on the RTL and netlists | all pass | 12 of 12 runs on the RTL, gate-level runs pass | full3, 4272fbc |
| Coverage of lines and branches | at least 90% | 99.86% and 98.94% | mutants2, cb1e861 |
| Mutants caught, all modules and control | at least 26 of 30 and 14 of 20 | 29 and 18 | mutants2, cb1e861; CI dry run of 719e8ee |
| Four streams over every channel, 25% gaps (R8) | recorded | 96.26 GB/s | full3, 4272fbc |
| Protocol models | pass within five minutes each | pass, longest 169 s | `make model`, 88ddfb8 |
| Cells | first estimate about 50,000; corrected plan about 102,500 at synthesis and 139,000 routed (doc/plan.rst, Sizes) | 102,695 at synthesis, 138,992 routed | close-r1, 4272fbc |
| Outline goal | die at most 79,676 um2 | 79,675 um2, goals check passes | full3, 4272fbc |
| `QUEUE_DEPTH` | 6 to 12 | 6 | close-r1, 4272fbc |
| Outline | 3:2 from 56% utilization | 340.416 x 226.800 um core, 58.1% placed, 60.9% routed | close-r1, 4272fbc |
| Placed setup WNS at SS, ideal clocks | no worse than -56 ps (5% of the period) | -97 ps, missed by 41 ps at placement with the derived wire C, and met after the clock tree (+46 ps at the tree, +81 ps routed, flow) | close-r1, 4272fbc |
| SLVT share | at most 25% | 7.2% of the cells | close-r1, 4272fbc |
| Global-route overflow | 0 | 0 on every layer | close-r1, 4272fbc |
| Router violations and DRC | 0 | 0: sign-off's routing and DRC checks pass | full3, 4272fbc |
| Equivalence, LVS | pass | pass | full3, 4272fbc |
| Power at TT, workload activity | recorded | 139.5 mW | full3, 4272fbc |
| Static IR drop | within 2% per rail | 1.23% VDD, 1.38% VSS | full3, 4272fbc |
| Flow's drop estimate against sign-off | within about 10% | 3% to 12% high on the routed layouts | base-ir and grid-trial, 2d36777 and 7d3353b |
| Port-register window | sign-off's clocks check; our aim 30 ps of the mean | sign-off's clocks check passes; 22.8 ps at SS by our report | full3 and close-r1, 4272fbc |
| Clock insertion at SS | aim under 300 ps | 400.6 ps (open) | close-r1, 4272fbc |
| SRAM clock advance at FF | aim at least 60 ps | 72.0 ps | close-r1, 4272fbc |
| Wire R and C of M2 to M7 against OpenRCX | within 5% | R within 0.1%, C within 3.7% | close-r1, 4272fbc |
| Post-route slack of the 1,000 worst endpoints | within the 40 ps stage margin of post-CTS | all within, worst loss 31.3 ps | close-r1, 4272fbc |
| Scan shift through every chain, four-state reset | pass | pass | close-r1, 4272fbc |
| Hand-off views against the layout | sign-off's rebuilt check; models within 2 ps optimistic and 11.1 ps pessimistic of flat timing | rebuilt passes; one model row 13.0 ps pessimistic (open) | full3 and close-r1, 4272fbc |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with a short
record; [runs/closure.rst](runs/closure.rst) covers run full3 and the layouts
behind these figures. The commit named is the one the run was made from.

## What is open

- The open items stand in `signoff/pending`, each with its figure: the
  clock insertion (400.6 ps against the 300 ps aim, after three attempts),
  the block's hold margin (+1.4 ps at FF against 6 ps), the views check at
  one pessimistic row.
- The whole sign-off command has not been run on the head. Its layout
  differs from close-r1 only in the ECO stage (run close-r2), and its bench
  in the new phases for the mutants.
- Release 1.0 is not made yet: it waits for a whole run with no open item.
- The flow library takes a block's folder from `BLOCK_DIR` and its file
  names from `TOP`, but some project scripts that it calls are still written
  for this block, so a next tile needs its own versions of those
  (doc/integration.rst, Flow library).
- The flow's static drop estimate reads a fifth low on the placed design,
  which lacks the clock tree and the hold buffers, so a grid is judged after
  the clock tree.
- Equivalence in the flow is proved with an unknown of the RTL taken as
  either value, since the stricter setting gave no answer (tools/README.rst).
  Sign-off's own equivalence check passes.
- The review findings still open are marked in doc/design_review.rst, among
  them R31, where the link hold of the pick order never engages with
  RL1 = RL0 + 1 or + 2 (within the specification's bounds).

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
| `rc-correlation` | wire R and C of M2 to M7 against OpenRCX extraction of the block, within 5% | `rc-correlation-fault` |
| `slack-correlation` | post-route extracted slack of the 1,000 worst endpoints against post-CTS slack, within the stage margin | `slack-correlation-fault` |
| `check-views` | the views read back, pins against the netlist, the hand-off SDCs on the final netlist, and the timing models against flat timing at SS and FF | `check-views-fault` (one setup arc 10 ps off) |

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
