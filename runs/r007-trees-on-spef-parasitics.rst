r007: clock trees balanced on SPEF parasitics
=============================================

r006 showed that the design's clocks arrive about 70 ps later when the timer
reads a written SPEF, as the sign-off does, than when it times straight from
extraction in the same session, which is how the flow balanced its trees and how
the project's clock checks measured them. At commit c2aac81 the trial routing of
the tree stage and the checks go through a SPEF, every extraction gives the cuts
the platform's via resistance as the sign-off's does, and ``make signoff`` hands
the sign-off's own SPEF files to the checks. This run is ``make signoff`` from
that commit (``SIGNOFF_FLAGS="-j 10 --record"``): flow to GDS, the whole
sign-off, the project's checks and the hand-off views, in 31 minutes after a
3.5-minute flow.

Trees
-----

The first trial routing now reads clk_mem's tree at a 304 ps mean with no delay
cell, so that is the target, and clk_lnk gets 6 delay cells ahead of its root
(10 in r006), clk_fab 3 and clk_ring 14:

::

   [INFO FLW-0035] tree clk_lnk_root: 6 delay cells, mean arrival 303.8 ps against 303.8
   [INFO FLW-0035] tree clk_mem_root: 0 delay cells, mean arrival 297.1 ps against 303.8
   [INFO FLW-0035] tree clk_fab_root: 3 delay cells, mean arrival 304.2 ps against 303.8
   [INFO FLW-0035] tree clk_ring_root: 14 delay cells, mean arrival 301.7 ps against 303.8

The sign-off's mean clock arrivals at the slow corner are 293, 286 and 295 ps
for clk_lnk, clk_mem and clk_fab. With the trees where they were meant to be,
hold repair needed fewer buffers: 51,110 cells and taps after global routing
against 52,341 in r006.

Clock checks, from the sign-off's SPEF
--------------------------------------

In ps without and with the 5% derates, slow corner (limit 350 and 420 for
insertion, 80 for skew):

.. list-table::
   :header-rows: 1

   * - row
     - r006, sign-off's SPEF
     - r007, sign-off's SPEF
   * - insertion, clk_lnk tree
     - 367 / 386 (fails)
     - 306 / 322
   * - insertion, divided tree
     - 389 / 409
     - 314 / 330
   * - skew, clk_lnk group (func)
     - 29 / 64
     - 26 / 56
   * - skew, clk_mem group
     - 47 / 84 (fails)
     - 44 / 73
   * - skew, clk_lnk group (shift)
     -
     - 44 / 72
   * - skew, clk_lnk to clk_mem pairs
     - 49 / 85 (fails)
     - 32 / 62
   * - skew, clk_mem to clk_fab pairs
     - 42 / 77
     - 36 / 65

Every row of the check passes in both modes at both corners. The cross-ratio
report, from the same SPEF, lists 236 register groups in func. Its worst hold
slack is +17 ps (``u_packer.dq_wdata`` into the data macros at the fast corner)
and its worst setup slack +168 ps (``u_rst_mem.held`` into
``u_seqchk.expect_seq`` at the slow corner). It has no multicycle path to give a
reason for.

Sign-off
--------

::

   PASS  crossings    11 of 11 items passed, 98 s
   PASS  slack        36 of 36 items passed, 165 s
   PASS  routing      6 of 6 items passed, 398 s
   PASS  drc          3 of 3 items passed, 587 s
   PASS  ir           2 of 2 items passed, 693 s
   PASS  clocks       22 of 22 items passed, 874 s
   OPEN  sdc          19 of 21 items passed, 874 s
   PASS  faults       6 of 6 items passed, 292 s
   figures: ... cell_area_um2=7811.7 wire_length_um=3.3076e+05 power_mw=97.508 period_ns=1 setup_slack_ns=0.049442 hold_slack_ns=0.006807 ...
   SIGNOFF OPEN rpe (not signed off): 27 passed; open: sdc; not applicable: lock, frozen, antenna, rebuilt, levels, record

.. list-table:: r006 and r007
   :header-rows: 1

   * - figure
     - r006
     - r007
   * - sign-off setup / hold slack (ps)
     - +39.0 / +6.8
     - +49.4 / +6.8
   * - flow's final setup, clk_lnk / clk_mem (ps)
     - +27.3 / +63.9
     - +38.8 / +144.0
   * - IR drop, VDD
     - 1.23%
     - 1.23% (8.6 mV)
   * - power
     - 97.6 mW
     - 97.5 mW
   * - cells and taps, utilization
     - 52,343, 51.0%
     - 51,112, 50.6%
   * - SLVT share
     - 2.98%
     - 2.55%
   * - faults caught
     - not listed
     - 6 of 6

The project's own checks all pass: the clock checks above, the cross-ratio
report, utilization 50.59% on the L, SLVT 2.55% of 47,460 cells, the reset
four-state check on the RTL and on the final netlist, and the scan shift check
through all eight chains of the final netlist (1,293 to 1,298 flops each, no
wrong bit). The hand-off views were built from the final database and agree.

Still open: the scan ports' functional-mode delays (sdc), for which the locked
limits give no budget, and the utilization after placement (48.4%, checked in
CI, against 50 to 54%). The lock check was not applicable because the run was
made in a clone without the locked folder beside it; CI compares the lock.
