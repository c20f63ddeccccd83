Trial synthesis
===============

The first synthesis of the full design, with all sixteen SRAMs, came to
107,847 cells at ``QUEUE_DEPTH`` 8 (run synth-q8, commit 25ed63d), about
twice the planned 50,000. ``QUEUE_DEPTH`` may move between 6 and 12, and 6 is
the value nearest to the plan, so it was set to 6 together with a request-port
queue of three entries instead of four (run synth-q6, commit 95b1717).

.. list-table::
   :header-rows: 1

   * - Figure
     - synth-q8
     - synth-q6
   * - Cells
     - 107,847
     - 101,192
   * - Registers
     - 29,991
     - 28,255
   * - Cell area
     - 40,864 um2
     - 39,764 um2
   * - Scheduler registers, each of four
     - 2,027
     - 1,853
   * - Worst slack, ideal clock
     - -132 ps
     - -247 ps

The synthesis log's own estimate with wires, clock tree and port buffers
reported the 1111 ps clock met with 36 ps and 26 ps to spare. The worst
path of synth-q6 runs from a request-port queue pointer to the crossbar, and
it stays the worst after placement (see the trial placement).

Where the cells go
------------------

Registers are 28% of the cells, and each needs an inverter behind it,
because every ASAP7 flip-flop with a scan twin has only an inverted output and
synthesis keeps each register's true value, so that the equivalence and
RTL checks can pair registers by name. That alone is 20,114 INVx1 cells in
synth-q6. Most registers are wide data that the plan fixes: the 256-bit pin
registers of eight ports, the four stages of the return path with two lanes
per port, the calendars (4 x 64 records) and the request and response
queues.

.. code-block:: text

   synth-q6 (build/synth/cell_usage.txt)
     101192    39764.111 cells
      28201     8223.411   DFFHQNx1_ASAP7_75t_L
      20114      879.786   INVx1_ASAP7_75t_L
       7706      898.828   AO32x1_ASAP7_75t_L
       6464      565.471   AO21x1_ASAP7_75t_L

The count stays below the specification's ceiling of 100,000 logic cells
(buffers and inverters aside) and below the 1.5 times that sign-off's size
check allows. It is not near the plan's 50,000, which is listed as open.

Cost of the smaller queue
-------------------------

The sustained read workload still reaches 115.21 GB/s at ``QUEUE_DEPTH`` 6
(sign-off bench, commit 95b1717). Two ports sharing one channel, one per
cascade position with RL differing by four, dropped from 28.80 GB/s to
28.29 GB/s, because the six entries now and then hold no read that fits the
next link cycle. The interface specification states 27.6 GB/s for that case.
