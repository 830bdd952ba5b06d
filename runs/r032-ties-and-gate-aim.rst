r032 and r033: macro ties, gate aim and macro buffers beside the leaf
=====================================================================

r032 (b5cbbf0) dropped the downsizing step of r030 and added two changes:

- The 768 ``TIEHI`` cells on the macros' unused inputs (33.8 um2), which the
  flow's tie repair makes one a pin, are merged into one a macro and value
  after the floorplan (``flow/macro_ties.tcl``): ``756 merged into 12``.
- The clock gates aim 4 ps before the middle of clk_lnk's registers, since the
  delay steps land a gate from 8 ps early to 12 ps late and the latest gated
  register set clk_lnk's insertion in r029.

r033 (dbc03d2) added one more: each macro clock buffer stands beside its
leaf and drives the long wire to the macro pin, in place of standing by the
pin and taking the leaf's net over that wire.

Both routed clean. Design repair split the merged ties again (772 in the
final netlist), so they are kept under ``dont_touch`` from r034 on.

.. list-table::
   :header-rows: 1

   * - figure
     - r030
     - r032
     - r033
   * - total area, um2
     - 10,597.7
     - 10,611.2
     - 10,605.4
   * - utilization
     - 52.38%
     - 52.45%
     - 52.42%
   * - hold buffers, um2
     - 348.5
     - 360.9
     - 351.5
   * - clock tree, um2
     - 270.4
     - 297.9
     - 298.1
   * - clk_mem, flow's trim, with derates
     - 75.6 ps
     - 72.9 ps
     - 73.6 ps

The own clock check on r033, with the check's own extraction (not the
sign-off's), found the macros still late and one pair over its limit::

   func | slow | with | insertion, clk_lnk tree | 9043 | 332 | 350 | pass
   func | slow | with | skew, clk_mem group | 1005 | 75 | 80 | pass | latest 347 u_dataq.g_ram[7].u_ram.u_mem/rclk
   func | slow | with | skew, clk_lnk to clk_mem pairs | 1010 | 81 | 80 | FAIL | launch 315/265 u_packer.dq_wdata[497]$_DFF_P_/CLK, capture 346/296 u_dataq.g_ram[7].u_ram.u_mem/wclk

The earlier gates brought clk_lnk's insertion to 332 ps, but the packer's
``dq_wdata`` registers, which sit behind gates, launched earlier against a
macro that still came late. The tree cells grew by 28 um2 against r030 with
the new placement, which hid the other savings.
