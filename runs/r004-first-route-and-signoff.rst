r004: first routed design and first whole sign-off
==================================================

The flow took commit 161036f from the sources through clock trees, repair,
routing, filler cells, the ECO stage on the test mux select net and the GDS in
6 minutes 48 seconds on 8 threads. The whole sign-off then ran on the result in
29 minutes.

.. image:: img/route_r004.png
   :width: 500

.. list-table:: Flow stages, setup at the slow corner and hold at the fast corner (ps)
   :header-rows: 1

   * - stage
     - clk_lnk
     - clk_mem
     - clk_fab
     - hold
     - cells and taps
     - utilization
   * - clock trees
     - +20.1
     - +57.0
     - +590.5
     - +14.7
     - 51,598
     - 50.6%
   * - global route
     - +68.1
     - +68.5
     - +589.0
     - +14.0
     - 52,310
     - 50.9%
   * - final, extracted
     - +77.7
     - +84.4
     - +589.5
     - +14.5
     - 52,312
     - 50.9%

Global routing ended with 14 tracks over on 13 gcell edges against the reduced
capacity and none against the real tracks, and detailed routing with no
violation. The clock-tree stage added 4,803 hold buffers and global routing 710
more, against about 4,700 booked in the plan.

::

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  structure    fail latch: 24 latches not listed under [[allow]] what = "latch": scan_lockup_0_1129, ...
   FAIL  crossings    fail unlisted/func: 2381 crossings with no [[crossing]] entry
   FAIL  clocks       fail tree/func: clk_lnk: drives 2 registers with no tree between
   OPEN  sdc          the scan ports' functional-mode delays (pending list)
   ERROR record       runs/signoff.csv has no row for rpe
   figures: ... power_mw=97.544 setup_slack_ns=0.093196 hold_slack_ns=0.00344
   SIGNOFF FAIL rpe (not signed off): 23 passed; failed: structure, crossings, clocks, record; open: sdc

An earlier whole run on the flow before the ECO stage showed two more faults,
both fixed before this run. The cells that the clock-tree scripts added had the
names of their own output nets, which the sign-off's netlist reader refuses, so
the netlist checks could not run and 64 clock nets had no parasitics. And the
test mux select net, which runs under case analysis from the west edge to the
clock entry, had 8 pins at 0.468 ns of slew against 0.32; the ECO stage buffers
it by location and brought the worst slew on it to 0.066 ns.

Causes and fixes for this run's failures, in the next run:

- structure: the 24 lockup latches are listed under ``[[allow]]`` with their
  reason.
- crossings: the reset synchronizers, the ring handshakes and their held fields
  are listed. One synchronizer's first stage sat at the end of its clock
  segment of a scan chain and fed a lockup latch besides its second stage; the
  stitch now puts every first stage right ahead of its second stage.
- clocks: the divider flops sat on the clk_lnk port's net, clocked at the pin as
  the plan intends, and the check wants a buffer between a clock port and every
  register. One SLVT buffer at the pin now feeds both divider flops and both
  bypass legs, so the legs stay matched.
- record: the next run writes the figures with ``--record``.
