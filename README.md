# Caerleon-CMS

Caerleon-CMS is a four-port, four-channel deterministic memory switch for
buffered DIMMs. Four requester ports from the on-chip fabric reach four DRAM
channels, each facing two cascaded DIMM buffers. Every channel runs on a
fixed four-cycle frame, so read data returns at a cycle the switch has chosen,
and each beat is steered into the requester's read buffer with no tag on the
link. The block is built on ASAP7 at 900 MHz with sixteen 64x256 SRAMs.

![Placed design](runs/pictures/trial_placement.png)

The design is placed on its floorplan, and its first route stopped with
router violations over the SRAM columns. It is not signed off.

## Targets

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Sustained read rate, four channels | at least 115.0 GB/s | 115.21 GB/s | sign-off bench, 94d39ce |
| Read rate of the slowest channel | at least 28.8 GB/s | 28.80 GB/s | sign-off bench, 94d39ce |
| Bench on the RTL, twelve runs | all pass | 12 of 12 pass | sign-off bench, 94d39ce |
| Mutants caught, all modules and control | at least 26 of 30 and 14 of 20 | 26 and 16 | sign-off mutants, 94d39ce |
| Four streams over every channel, 25% gaps (R8) | recorded | 95.97 GB/s | sign-off bench, 94d39ce |
| Protocol models | pass within five minutes each | pass, longest 169 s | `make model`, 88ddfb8 |
| Cells | about 50,000 | 101,192 at synthesis | synth-q6, 95b1717 |
| `QUEUE_DEPTH` | 6 to 12 | 6 | synth-q6, 95b1717 |
| Placed setup WNS at SS, ideal clocks | no worse than -56 ps | -51 ps | route-q6, 927aa5e |
| Outline | 3:2 from 56% utilization | 340.42 x 226.80 um core, 57.0% placed | route-q6, 927aa5e |
| SLVT share | at most 25% | 6.7% after global route | route-q6, 927aa5e |
| Global-route overflow | 0 | 0 on every layer | route-q6, 927aa5e |
| Router violations | 0 | 813, most on M6 over the SRAMs | route-q6, 927aa5e |
| Port-register window at SS | within 30 ps of the mean | 33.3 ps after the clock tree | route-q6, 927aa5e |
| Static IR drop | within 2% per rail | 2.54% VDD, 2.83% VSS (estimate) | place-q6, 3afc423 |
| 900 MHz at SS, hold at SS and FF, both modes | signed off | not run | |

The runs are listed in [runs/runs.rst](runs/runs.rst), each with a short
record. The commit named is the one the run was made from.

## What is open

- Detailed routing leaves 813 violations on M6 over the SRAM columns
  (runs/first_route.rst), so there is no GDS of the current netlist and no
  full sign-off run yet.
- The cell count is twice the planned 50,000. Most of it is wide data
  registers and the inverter that each ASAP7 flip-flop needs
  (runs/trial_synthesis.rst).
- The static-drop estimate is over 2% on both rails, and the grid is not
  final.
- The clock tree misses its aims: 453 ps of insertion at SS, a port-register
  window of 33.3 ps, and an SRAM advance of 46.2 ps at FF.
- Equivalence is proved with an unknown of the RTL taken as either value,
  since the stricter setting gave no answer (tools/README.rst).
- The open items of sign-off stand in `signoff/pending`, and the review
  findings still open are marked in doc/design_review.rst.

## Building and testing

The test command is `bash .ci/run`. It runs, on a clean checkout:

- `make function`: sign-off's lock, design, bench, mutants and goals checks
  on the RTL,
- `make place`: kit setup, synthesis, floorplan, grid, scan swap and
  stitching, and placement,
- `make equivalence`: equivalence of the synthesized netlist with the RTL,
- `make early`: sign-off's early checks (constraints, exceptions, taps) on
  the placed design,
- `make check-floorplan` and `make check-floorplan-fault`: the project's own
  check of the placed design against the floorplan and scan targets, and the
  same check on a placement with a moved pin, which it must fail,
- `make check-place-faults`: the placement stage's own checks (every supply
  pin connected, each supply net in one piece, every macro fixed inside the
  core and clear of the others) on two broken copies of the placed
  database, which they must stop.

The placement stage stops on those faults, and the early sign-off run fails
on an unconstrained endpoint or a constraint that matches nothing.

`make model` checks the two protocol models (outside CI).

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
| `flow/` | Kit setup and the layout flow, by stage |
| `scripts/` | The project's own checks and reports |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Plan, interface specification, review table, protocol models, integration notes |
| `runs/` | Table of runs and their records |
| `tools/` | Everything that names the team's tools |
