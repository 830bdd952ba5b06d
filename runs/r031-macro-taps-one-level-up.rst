r031: macro clock buffers one level up (stopped)
================================================

r030's settings plus one change (trial commit b8225a1, not kept): each macro clock buffer took its input from
one level above the nearest leaf of its tree, to take a buffer stage off the
macros, the latest sinks of clk_mem and of the test mode's group (r029: 342 ps
at the slow corner, test-mode skew 79 ps with derates against 80).

The flow stopped in the routed-database stage. The divided tree trim found
clk_fab at 80.4 ps with derates (274.6 to 325.1 ps) and tried to slow the
cell above its earliest registers, which was the root buffer, kept under
``dont_touch``::

   [INFO FLW-0062] clk_fab tree: 163 sinks, 274.6 to 325.1 ps at the slow corner, 80.4 ps with derates
   [ERROR ODB-0368] Attempt to change master of dont_touch instance clk_fab_root_buffer

The header macro on clk_fab had moved from the latest sink to the earliest.
The review timed the change on r029's database (row N1): 19 of the 24 macro
buffers landed on one clk_mem net, whose registers came 32 ps later, and the
data macros g_ram[0] to g_ram[5] came later, not earlier. The change was
dropped. The trim now passes over ``dont_touch`` cells (b2dfc3e).

Routed area (from the routed database, before the stopped stage): 10,597.5
um2, 52.38%, as r030.
