# Caerleon-CMS

Caerleon-CMS is a four-port, four-channel deterministic memory switch for
buffered DIMMs. Four requester ports from the on-chip fabric reach four DRAM
channels, each facing two cascaded DIMM buffers. Every channel runs on a
fixed four-cycle frame, so read data returns at a cycle the switch has chosen,
and each beat is steered into the requester's read buffer with no tag on the
link. The block is built on ASAP7 at 900 MHz with sixteen 64x256 SRAMs.

![Routed design, release 1.0 (run close-r3)](runs/pictures/close_r3.png)

The RTL is frozen at commit e620909, and a later RTL change needs a reason
from a report, a review or a failing test.

**Release 1.0 is commit bbc24e0, and the block is signed off on it:
`signoff run signoff/caerleon_cms.toml --release` gives SIGNOFF PASS, with
30 checks passed and 4 not applicable (run release-1.0, 3 h 4 min).** Two
of the project's own aims are still missed on that layout, the clock
insertion and one row of the views check, and the project's own wire check
fails against sign-off's extraction from a later commit on. All three stand
in `signoff/pending`.

Both runs were made on one clean checkout of that commit, with `build/` an
empty folder (runs release-make and release-1.0,
[runs/release_1_0.rst](runs/release_1_0.rst)). `make signoff
SIGNOFF_FLAGS=--record` rebuilt synthesis, the layout to GDS and the hand-off
views, byte for byte equal to run close-r3 (the placed, routed, ECO and
final DEFs, the final netlist and the picture). Its sign-off run passed 21
checks, among them rebuilt, lvs,
equiv, slack, power and ir, and then lost the routing check's DRC job and
its own process to the kernel's out-of-memory killer, while the release run
shared the machine. It reached no verdict and wrote no record, so
`runs/signoff.csv` still holds the figures of run full3. The project's own
checks on that layout failed on the clock insertion and on one row of the
views check, and passed the rest.

The core outline is fixed at 340.416 x 226.800 um (die 344.736 x 231.120 um,
79,675.4 um2), 3:2 from 56% starting utilization of the frozen netlist, as
derived in doc/plan.rst (Floorplan, Sizes). The hand-off views and what chip
integration needs are in [doc/integration.rst](doc/integration.rst).

## Targets

Figures come from the release run (release-1.0, commit bbc24e0) unless the
last column names another run. The layout of release 1.0 is the same file as
that of run close-r3.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Clock at SS, both modes | 900 MHz, setup met | met, +89.5 ps at SS (func), +6525.4 ps (shift) | release-1.0, bbc24e0 |
| Hold at SS, TT and FF, both modes | met | met, +17.8 ps SS, +11.8 ps TT, +7.6 ps FF (func) | release-1.0, bbc24e0 |
| Block hold margin (plan, Clock tree) | 6 ps at every corner | met, +7.6 ps at FF | release-1.0, bbc24e0 |
| Sustained read rate, four channels | at least 115.0 GB/s | 115.21 GB/s | release-1.0, bbc24e0 |
| Read rate of the slowest channel | at least 28.8 GB/s | 28.80 GB/s | release-1.0, bbc24e0 |
| Bench on the RTL and netlists | all pass | 15 of 15 bench items and 24 of 24 gate-level items (bench pass, gatesim pass) | release-1.0, bbc24e0 |
| Coverage of lines and branches | at least 90% | 99.86% and 98.94% | release-1.0, bbc24e0 |
| Mutants caught, all modules and control | at least 26 of 30 and 14 of 20 | 29 and 18 (mutants check pass) | release-1.0, bbc24e0 |
| Four streams over every channel, 25% gaps (R8) | recorded | 96.26 GB/s | release-1.0, bbc24e0 |
| Protocol models | pass within five minutes each | pass, longest 169 s | `make model`, 88ddfb8 |
| Cells | first estimate about 50,000; corrected plan about 102,500 at synthesis and 139,000 routed (doc/plan.rst, Sizes) | 102,679 at synthesis, 141,782 routed | release-1.0, bbc24e0; close-r3 final report |
| Outline goal | die at most 79,676 um2 | 79,675 um2, goals check pass | release-1.0, bbc24e0 |
| `QUEUE_DEPTH` | 6 to 12 | 6 | close-r3, 895d379 |
| Outline | 3:2 from 56% utilization | 340.416 x 226.800 um core, 58.1% placed, 61.2% routed | close-r3, 895d379 |
| Placed setup WNS at SS, ideal clocks | no worse than -56 ps (5% of the period) | -97 ps, missed by 41 ps at placement with the derived wire C, and met after the clock tree (+46 ps at the tree, +84 ps routed, flow) | close-r3, 895d379 |
| SLVT share | at most 25% | 6.7% of the cells | close-r3, 895d379 |
| Global-route overflow | 0 | 0 on every layer | close-r3, 895d379 |
| Router violations and DRC | 0 | 0: routing and drc checks pass | release-1.0, bbc24e0 |
| Equivalence, LVS | pass | equiv pass, lvs pass | release-1.0, bbc24e0 |
| Power at TT, workload activity | recorded | 140.1 mW | release-1.0, bbc24e0 |
| Static IR drop | within 2% per rail | 1.23% VDD, 1.41% VSS (ir check pass) | release-1.0, bbc24e0 |
| Flow's drop estimate against sign-off | within about 10% | 3% to 12% high on the routed layouts | base-ir and grid-trial, 2d36777 and 7d3353b |
| Port-register window | sign-off's clocks check; our aim 30 ps of the mean | clocks check pass; 27.9 ps at SS by our report | release-1.0, bbc24e0; close-r3 |
| Clock insertion at SS | aim under 300 ps | 424.8 ps (open) | close-r3, 895d379 |
| SRAM clock advance at FF | aim at least 60 ps | 62.8 ps | close-r3, 895d379 |
| Wire R and C of M2 to M7 against extraction | within 5% | against the router's extraction R within 0.1%, C within 3.7%; against sign-off's C 5.3% to 11.6% high on M2, M4, M5 (open) | release-make, bbc24e0; close-r3 with 703efe4 |
| Post-route slack of the 1,000 worst endpoints | within the 40 ps stage margin of post-CTS | all within, worst loss 28.1 ps | release-make, bbc24e0 |
| Scan shift through every chain, four-state reset | pass | pass | release-make, bbc24e0 |
| Hand-off views against the layout | sign-off's rebuilt check; models within 2 ps optimistic and 11.1 ps pessimistic of flat timing | rebuilt pass; one model row 12.9 ps pessimistic (open) | release-1.0, bbc24e0; release-make |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with a short
record. [runs/hold_margin.rst](runs/hold_margin.rst) covers close-r3, and
[runs/closure.rst](runs/closure.rst) the runs before it. The commit named is
the one the run was made from.

## What is open

- The open items stand in `signoff/pending`, each with its figure and
  attempts: the clock insertion (424.8 ps at SS against the 300 ps aim, after
  three attempts), the views check at one pessimistic row (12.9 ps against
  11.1 ps, a difference between the router's timer and OpenSTA, one attempt),
  and the wire C against sign-off's extraction (5% to 12% high on M2, M4 and
  M5, R33, one attempt).
- The clean-checkout `make signoff` of release 1.0 reached no verdict,
  because its sign-off run was killed for memory while the release run
  shared the machine. It is to be run again alone, with `--record`, so that
  `runs/signoff.csv` holds release 1.0's figures; the release run's record
  check passed against the figures of run full3.
- The wire check in release 1.0 still compared against the router's
  extraction and passed. Since commit 703efe4 it extracts as sign-off does,
  and fails on three layers (runs/wire_rc.rst). Pricing the kit's
  reference wires with the same extractor (run wirec2-trial, kept aside as
  a patch) passes it, reads -7 ps at placement, 379.3 ps of insertion and a
  12.3 ps window, but leaves the least SRAM advance at 53.7 ps against its
  60 ps aim (runs/wire_rc2.rst).
- The flow's static drop estimate reads a fifth low on the placed design,
  which lacks the clock tree and the hold buffers, so a grid is judged after
  the clock tree.
- Equivalence in the flow is proved with an unknown of the RTL taken as
  either value, since the stricter setting gave no answer (tools/README.rst).
  Sign-off's own equivalence check passes.
- Some project scripts still name this block (the floorplan check, the GDS
  merge, the views check), and tools/ names the top literally; the flow
  library itself takes the block from `BLOCK_DIR` and `TOP`
  (doc/integration.rst, Flow library).
- The review findings still open are marked in doc/design_review.rst, among
  them R31, where the link hold of the pick order never engages with
  RL1 = RL0 + 1 or + 2 (within the specification's bounds), and R33.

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
