Integration notes
=================

Chemainus-RPE is one flat hard block, ``rpe``, for the memory buffer's top level.
This page gives what the top-level owner and the neighbours need. The ports and
their rules are in the interface specification, and the reasons behind the
numbers are in the design plan.

Outline
-------

The block is an L: a bounding box of 175 x 150 um less a notch of 55 x 65 um at
its northeast corner, where the PHY's lane-adaptation block sits. The die and
core are drawn as the L itself. The core sits 20 sites (1.08 um) inside the die
at the sides and 4 rows (1.08 um) at the top and bottom.

.. list-table::
   :header-rows: 1

   * - corner
     - x (um)
     - y (um)
   * - southwest
     - 0
     - 0
   * - southeast
     - 175
     - 0
   * - notch, east edge
     - 175
     - 85
   * - notch, inner corner
     - 120
     - 85
   * - notch, north edge
     - 120
     - 150
   * - northwest
     - 0
     - 150

The outline is fixed from the first full layout pass. Until then these figures
may still move by a few microns.

Pins
----

The pin order is written in the layout flow's pin order script and is the one
handed to the PHY and DRAM controller neighbours.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
   * - ``phy_data``, ``phy_ctl`` segments 0 and 1, ``lnk_sync``, ``rst_lnk_n``
     - notch, west side
     - M4
   * - ``phy_data``, ``phy_ctl`` segments 2 and 3, ``clk_lnk``, ``phy_valid``
     - notch, south side
     - M5
   * - ``tx_*``
     - north, just west of the notch
     - M5
   * - ``dram_*``, ``rst_mem_n``
     - south, ``dram_data`` under the data macro pair that holds its bits
     - M5
   * - ``fab_*``, ``rst_fab_n``, ``ring_*``, ``clk_ring``, ``rst_ring_n``
     - west, above channel 3's header macro
     - M4
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west, near the south corner
     - M4

Each beat byte's eight data bits are followed by its control flag. Pins on the
notch's edges stand 0.096 um back from the boundary, because the router treats
the notch as a wide obstruction. The neighbour's wires must reach them across
that gap.

Clocks
------

``clk_lnk`` enters at the notch's inner corner and is the root of all three
ratio clocks. clk_mem and clk_fab are made on the block and leave as
``dram_clk`` and ``fab_clk``. They are generated clocks on those ports, so the
top times the DRAM controller and fabric interfaces from the forwarded clocks.
``clk_ring`` is asynchronous to the others.

The neighbours' own dividers on the same root are kept in phase with the
block's by ``lnk_sync``. If ``lnk_sync`` is sampled high at clk_lnk edge n and
low at edge n+1, clk_mem and clk_fab rise together at edge n+2. A pulse that
would move the phase is allowed only while all four resets are asserted.

Reset and power-up
------------------

Assert all four resets together, pulse ``lnk_sync`` once, keep the resets
asserted for at least 8 clk_ring cycles after the pulse, then release them in
any order. Each reset pin is asynchronous and is synchronized in its own domain.

Timing budgets
--------------

The budgets at the ports are the specification's. Port budgets count from the
mean clock arrival at the port registers, except the DRAM and fabric ports,
which count from the forwarded clock pins.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input
     - output
   * - ``phy_*``, ``lnk_sync``
     - clk_lnk
     - 400 ps
     -
   * - ``tx_*``
     - clk_lnk
     -
     - 450 ps
   * - ``dram_*``
     - dram_clk
     - 900 ps
     - 800 ps
   * - ``fab_*``
     - fab_clk
     - 2.0 ns
     - 2.0 ns
   * - ``ring_*``
     - clk_ring
     - 2.5 ns
     - 2.5 ns
   * - every port in ``shift``
     - clk_lnk or clk_ring at 100 MHz
     - 3.0 ns
     - 3.0 ns

Power
-----

Signals use M1 to M7. The block's supply pins are its M7 straps, which the top's
M8 grid must strap over. The block's static IR-drop share is 2% per rail, judged
with feed points on the M7 straps every 20 um.

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]`` with ``test_mode``
and ``scan_en`` at 1 and clk_lnk at up to 100 MHz. In test mode both divided
clocks are clk_lnk and the reset pins act directly.

Hand-off views
--------------

GDS, netlist, constraints for both modes, LEF abstract, Liberty timing views,
SPEF and the pin order are built by the Makefile from the final layout. Until the
block is signed off, the README lists which of them exist and which figures are
still open.
