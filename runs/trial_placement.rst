Trial placement
===============

The synth-q6 netlist was placed on the designed floorplan (run place-q6,
commit 3afc423): four slices, SRAM columns in mirrored pairs, pins by query
on their edges, the grid with its M8 and M9 mesh, taps, scan flip-flops
swapped in and stitched into 16 chains of 1,765 or 1,766 flops by location,
then global placement, repair and detailed placement with 4 threads.

.. image:: pictures/trial_placement.png
   :width: 640

Green cells are the requester ports, yellow the schedulers, cyan the
crossbars, magenta the slot checker and red the buffer registers. The picture
was drawn by ``make picture`` and scaled to 640 pixels.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - Core
     - 343.44 x 228.96 um (3:2)
     - 3:2
   * - Utilization
     - 55.6%
     - 56% at the start
   * - Setup WNS at SS, ideal clocks
     - -45 ps
     - no worse than -56 ps
   * - Setup TNS
     - -64 ps
     -
   * - SLVT cells
     - 5,316 of 111,914 (4.8%)
     - at most 25%
   * - Global-route overflow
     - 0 on every layer
     - 0
   * - Static drop, VDD and VSS (estimate)
     - 2.54% and 2.83%
     - 2%

The worst path runs from port 3's queue read pointer to the request
crossbar's entry register in the centre, through a 38-load pointer net and
the queue's output multiplexer. It is the first candidate for an RTL change
(register the queue head).

.. code-block:: text

   3_place.timing.rpt (excerpt)
   Startpoint: u_req_port3.read_pointer_q[1]$_DFFE_PP_
   Endpoint: u_req_xbar.push_entry[155]$_DFFE_PP_
    38   26.02  118.50   75.27  351.57 ^ load_slew45971/Y (BUFx3_ASAP7_75t_L)
     1   13.55  175.32  144.68  496.26 ^ _143045_/Y (OA332x1_ASAP7_75t_L)
                               1097.34   data arrival time
                               1052.21   data required time

Global route, per layer (design review finding R12)
---------------------------------------------------

M6 over the SRAM columns is reported apart. It carries the east-west
crossings and is the fullest layer, as the plan expected, with no overflow.

.. code-block:: text

   layer          capacity      usage   usage%  overflow  gcells
   M2              3688670    2157092    58.5%         0       0
   M3              3950940    2066753    52.3%         0       0
   M4              2966684    1572711    53.0%         0       0
   M5              2963205    1123066    37.9%         0       0
   M6/rest         1537596     519506    33.8%         0       0
   M6/srams         685854     425581    62.1%         0       0
   M7              2222506     829791    37.3%         0       0

Static drop (design review finding R11)
---------------------------------------

An estimate by the placer's own analysis on the placed database with the grid,
at TT and 0.70 V, 3 mW in each SRAM, and each landing modelled as 16 um bumps
every 50 um on the rail's own M9 straps.

.. code-block:: text

   net             sources    drop_mV    drop%
   VDD                  35      17.78    2.54%
   VSS                  28      19.80    2.83%

Both rails are over the 2% limit. An earlier placement of the same floorplan
on the first netlist read 0.75% and 0.66%, and the difference has not been
explained yet, so the grid's straps and the feed model are the next work
before the strap widths are frozen. This is an estimate, not sign-off's ir
check, which runs on the routed design.

Not run
-------

Clock tree, hold, routing and sign-off timing belong to the next stage.
