r002: first placement on the L floorplan
========================================

The flow took a 36,728-cell netlist through the L floorplan, the macro rows, the
power grid, the scan swap and stitch and global and detailed placement. The
picture showed the cells filling the L and the macros in their planned rows.

::

   clock        WNS (ps)    TNS (ps)  failing endpoints
   clk_lnk          62.7         0.0                  0
   clk_mem         286.4         0.0                  0
   clk_fab         673.5         0.0                  0
   worst hold slack at the fast corner: 2.4 ps
   utilization 47.9% of the L's core area of 21943.8 um2

The worst clk_lnk path ran from the CRC verdict into the checker's replay
compare through nine full adders (the 12-bit sequence subtraction), which the
checker's later restructuring built from registers.

A trial detailed route without clock trees first showed 995 violations. Two
causes were found and fixed in the floorplan: pins on the notch's edges need
72 nm to the notch, which the router treats as a wide obstruction, so they stand
0.096 um back; and the data macro pairs sit at a pitch of 30.816 um, a multiple
of the M4 and M5 grids' common period, because at 30.72 um a bank's pins were
reached by a via too close to the macro's supply bars. The trial route then had
none.

Not checked in this run: the clock trees, hold at the macro inputs, IR drop and
the full DRC deck.
