Caerleon-CMS integration notes
==============================

Caerleon-CMS is delivered as one hard block, ``caerleon_cms``, for three
instances in the memory host. These notes give what the chip integration needs
beyond the interface specification.

Views
-----

``make handoff`` builds the views from a clean checkout into
``build/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``caerleon_cms.gds``
   * - Abstract
     - ``caerleon_cms.lef``
   * - Timing, one file per corner
     - ``caerleon_cms_ss.lib``, ``caerleon_cms_ff.lib``, ``caerleon_cms_tt.lib``
   * - Netlist
     - ``caerleon_cms.v``
   * - Parasitics
     - ``caerleon_cms_ss.spef``, ``caerleon_cms_ff.spef``
   * - Constraints
     - ``caerleon_cms_func.sdc``, ``caerleon_cms_shift.sdc``

Each timing view is written in a session that has only its own corner loaded,
and from constraints without the input driving cells, because the views
count a port's driver into every arc otherwise.

Pins
----

Requester ports sit on the south edge, p0 to p3 from west to east, with
``clk_core`` and ``rst_n`` between ports 1 and 2. Channel ports sit on the
north edge, c0 to c3 from west to east. ``scan_in`` and ``scan_en`` are on the
west edge and ``scan_out`` on the east edge. Signal pins use M3 to M7, and
M8 and M9 carry only power.

Timing budgets
--------------

Port delays count from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the block
     - Driver and load
   * - ``rp*`` in and out
     - 500 ps
     - BUFx4 driving each input, 10 fF on each output
   * - ``ch*`` in and out
     - 390 ps
     - BUFx4 driving each input, 5 fF on each output
   * - ``rst_n``, scan ports
     - 500 ps in ``func``, 3000 ps in ``shift``
     - BUFx4, 5 fF

Power feed
----------

The block's M9 straps are fed at the memory host's landing sites. Sign-off
models each landing over its footprint, with source points on the M9 straps
under the landing at no more than a 50 um pitch, and not over whole straps.
The model in use has 16 um landings every 50 um in x and y for each rail,
starting a quarter pitch in from the core's lower left corner, with the
ground landings half a pitch off in both directions, and five points on the
nearest strap across each landing (``signoff/caerleon_cms.power.toml``,
written by the review stage). On the 340.4 x 226.8 um core that gives 35
supply and 28 ground landings, and the top edge lies 14 um from the last row
of supply landings and 39 um from the last row of ground landings.
The block's static drop is held within 2% of the supply on VDD and on VSS with
3 mW in each SRAM. The memory host's own drop from its bumps to the landings
comes on top of this, so the two levels must share the chip's budget.
