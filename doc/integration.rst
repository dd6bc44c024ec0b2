Integration notes
=================

``itm`` is delivered as a routed hard block for the SoC top: GDS, DEF,
netlist, SPEF and the two SDC files (``func`` and ``shift``), built by ``make``
from this repository into ``build/itm/final``. The flow does not yet write a
LEF abstract or Liberty timing models of the block. They are to be written
one corner per session, because a session with both corners loaded gives the
fast view the slow clock-to-output. The block has one instance, on the main video plane between
the scaler and the compositor.

Placement and pins
------------------

The block is a 3:2 rectangle with its long side east-west. Pins are placed
for its neighbours, and the top must keep those sides free for them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Neighbour
   * - west, below the SRAM band
     - ``pix_in_*``, ``ring_*``, ``rst_n``, ``ring_rst_n``, ``ring_clk``,
       ``scan_en``, ``scan_in``
     - the scaler abuts; the previous ring node
   * - east
     - ``pix_out_*``, ``scan_out``
     - the compositor
   * - south
     - ``clk`` near the middle, ``fab_in_*`` at the east end
     - clock root, fabric
   * - north
     - ``fab_out_*`` directly above ``fab_in_*`` in bit order
     - overlay engine

The fabric bus passes straight through the block on two register stages, so
the top routes it as two short segments with no detour.

Clocks and resets
-----------------

``clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to each other.
Both must run during either reset. ``rst_n`` and ``ring_rst_n`` are
asynchronous and must stay low for at least 8 ``ring_clk`` periods and 16
``clk`` cycles (80 ns). The block synchronizes them itself.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``pix_in_*``
     - ``clk``
     - input arrives 400 ps after the clock
   * - ``pix_out_*``
     - ``clk``
     - 500 ps required after the block
   * - ``fab_in_*``
     - ``clk``
     - input arrives 550 ps after the clock
   * - ``fab_out_*``
     - ``clk``
     - 450 ps required after the block
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns each way
   * - every port in scan shift
     - both at 100 MHz
     - 4 ns each way

Budgets count from the mean clock arrival at the block's registers. Every
port is modelled with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load.

Power
-----

The supply mesh is on M8 and M9. Feed points are bumps on M9 at a 50 um pitch
for each rail, and the block's static drop limit of 3% for each rail assumes
them. The SoC's own share of the drop adds to the block's. The drop analysis
uses 2 mW for each SRAM at 1 GHz.

Register ring
-------------

The block answers on page ``8'h40`` (parameter ``RING_PAGE``). The ring master
must retry every word that returns with ack low and must send a commit only
after every earlier write has returned with ack high. The protocol is in the
interface specification (Ring).
