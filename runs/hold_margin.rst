Hold margin
===========

The block keeps 6 ps of hold at every corner for a top that times it flat
(plan, Clock tree). On close-r2 the flow's final report read +6 ps at FF and
sign-off read +1.4 ps at ``u_req_port1.data_q[14]`` from its input. We read
the same routed database at FF in the router's timer, once with the router's
own extraction and once with sign-off's SPEF (``parasitics/FF.spef`` of run
r2-slack). The path and its reference register are the same. Only the wires
differ::

                                      router's extraction   sign-off's SPEF
    clock_middle/Y to clock_tap0_delay0/A   35.4 ps, 108.8 ps slew   42.1 ps, 128.6 ps slew
    capture clock at data_q[14]/CLK          249.6 ps                 261.0 ps
    hold slack                              +7.1 ps                  +0.2 ps

Both extractions use the kit's rules and give each via the kit's
resistance. The router's splits the trunk net into 97 pieces and sign-off's
into 35. The Elmore delays to the sinks agree within 2 ps, but the timer
reduces the two networks differently and the slew at the end of the
1.9 kOhm branch to tap 0 comes out 20 ps slower with the coarse one. Over
the whole block the router's extraction also reads more C (425.3 pF against
397.2 pF). OpenROAD's extractor, run in a session of its own on the DEF with
the kit's via resistance, wrote a SPEF equal to sign-off's, byte for byte
apart from the date.

Fix
---

- ``extract_def`` in the flow library extracts a stage's DEF with
  OpenROAD's extractor. The route, ECO and final stages time on it, the
  views' SPEF comes from it, and so does the routed side of the slack
  correlation (commit 45392b7).
- The ECO repairs hold to 7 ps, 1 ps over the margin for the nets that it
  adds, and runs in rounds until the new wires keep the margin (commit
  895d379). On close-r3 the first round ended at 4.0 ps at FF once its new
  wires were extracted. Why the estimate of those wires was that far off
  was not looked into.

Run close-r3 is close-r2's routed database (the route is the same file as
close-r1's) through the new ECO and final stages::

    eco: round 1, 4239 cells added, moved or resized, 6302 nets rerouted
    eco: round 1, worst hold 4.0 ps at FF, worst setup 84.1 ps
    eco: round 2, 481 cells added, moved or resized, 826 nets rerouted
    eco: round 2, worst hold 7.1 ps at FF, worst setup 84.1 ps
    eco: 0 router violations

Sign-off's parasitics and slack checks on it (run r3-slack)::

    PASS  parasitics   3 of 3 items passed, 1192 s
    PASS  slack        36 of 36 items passed, 1196 s
    figures: period_ns=1.111 setup_slack_ns=0.089495 hold_slack_ns=0.007551

.. list-table::
   :header-rows: 1

   * - Figure
     - close-r2
     - close-r3
   * - Hold at FF, flow's final report
     - +6 ps
     - +7 ps
   * - Hold at FF, sign-off
     - +1.4 ps
     - +7.6 ps
   * - Setup at SS, sign-off
     - +89.3 ps
     - +89.5 ps
   * - Hold buffers added in the ECO stage
     - 1,919
     - 4,323 in two rounds
   * - Cells, final database
     - 139,380
     - 141,782
   * - Cell area, final database
     - 22,132.7 um2
     - 22,326.3 um2
   * - Utilization
     - 60.9%
     - 61.2%

The clock report now times on the same extraction as sign-off. On close-r3
it reads an insertion of 424.8 ps at SS, a port-register window of 27.9 ps
and a least SRAM advance of 62.8 ps at FF, where the router's extraction
had read 400.6 ps, 22.8 ps and 72.0 ps on the same clock tree (close-r1).

Not done: the wire check (``make rc-correlation``) still compares the flow's
wire R and C with the router's extraction, on which the kit's wire C was
derived. Against sign-off's extraction the block's total C is 6.6% lower, so
the per-layer C of the flow is probably high by about that much. This was not
measured per layer.

.. figure:: pictures/close_r3.png

   Run close-r3, the routed and filled layout.

close-r4 and the ECO's margin
-----------------------------

On close-r4 (runs/clock_taps.rst) the ECO stage ended in one round at
+7.2 ps at FF by the flow's extraction, and sign-off's slack check read
+5.9 ps, 0.1 ps under the block's margin (run r4-release)::

    Startpoint: rp3_req_data[81] (input port clocked by clk_core)
    Endpoint: u_req_port3.data_q[81]$_DFF_P_
        0.1865 ^ u_sched2.u_banks.row_q[422]$_DFFE_PP_/CLK   (port budget reference)
        0.2334 ^ u_req_port3.data_q[81]$_DFF_P_/CLK
        0.0059   slack (MET)

The input delay counts from the register that the SDC picks nearest the
mean clock arrival, and the capturing register sits 47 ps later at FF under
tap 3. The flow and sign-off read this path 1.3 ps apart, as they read two
picks of the reference register 1.2 ps apart on close-r2.

Run eco-margin took close-r4's routed database through the ECO and final
stages again with the ECO's hold repair at 8 ps (the block's margin plus
2 ps) in place of 7. It ended in one round at +7.9 ps at FF by the flow
(2,910 cells added, moved or resized). Sign-off's parasitics and slack
checks on it read:

.. list-table::
   :header-rows: 1

   * - Figure
     - close-r4 (r4-release)
     - eco-margin
   * - Hold at SS, TT, FF
     - +20.4, +13.3, +5.9 ps
     - +20.4, +13.3, +7.8 ps
   * - Setup at SS
     - +93.8 ps
     - +93.8 ps

The flow takes the ECO at the margin plus 2 ps from commit e27784b. Its
views came from eco-margin's layout (commit bb3ccad), and run r5-record
built the layout again from a clean checkout of that commit: the final DEF
and netlist equal eco-margin's byte for byte, and sign-off reads the same
hold, +20.4, +13.3 and +7.8 ps at SS, TT and FF (runs/r5_record.rst). The
block's hold margin is met, and its pending row is gone.

.. figure:: pictures/eco_margin.png

   Run eco-margin, the routed and filled layout after the ECO at 8 ps.
