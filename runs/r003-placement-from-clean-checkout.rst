r003: placement from a clean checkout
=====================================

CI's flow steps were run from a fresh clone at 500aced: synthesis, floorplan,
scan, placement, the floorplan check, equivalence of the placed netlist to the
RTL, and the early sign-off on the placed DEF. They took 5 minutes 39 seconds on
8 threads.

.. image:: img/place_r003.png
   :width: 500

::

   Note: [FLOW-040] 37569 cells, 10360 of them registers, area 9326.5
   clock        WNS (ps)    TNS (ps)  failing endpoints
   clk_fab         594.7         0.0                  0
   clk_lnk          78.2         0.0                  0
   clk_mem         194.5         0.0                  0
   clk_ring        698.7         0.0                  0
   dram_clk        801.2         0.0                  0
   fab_clk        1684.4         0.0                  0
   worst hold slack at the fast corner: 5.5 ps
   instances: 46293 standard cells and taps, 12 macros
   utilization 48.4% of the L's core area of 21943.8 um2
   Verdict: EQUIVALENT (exit 0) ... mode strict, register by register
   SIGNOFF PARTIAL rpe (not signed off): 3 passed; open: sdc

Timing at placement meets every clock at the slow corner with ideal clocks,
scan flops, 5% derates and 3% setup uncertainty. Utilization is 48.4%, under the
50 to 54% window; the clock trees, hold buffers at the macro inputs and final
repair are still to come, and the outline is fixed from the first full pass.
The global placer's final overflow was 0.098, and its congestion report shows
small horizontal overflows (usage 16 against 14 tracks) just south of the
notch's inner corner, where the beat's segments 2 and 3 enter.

The early sign-off's two open items are the scan ports' delays in functional
mode, which the locked limits do not give (see the pending list).

The picture was made from the placed DEF with the router's viewer at 0.25 um per
pixel and its colours reduced with pngquant.
