r021: release 1.2
=================

This is the release run of 1.2. In a fresh clone at commit 2987e8b, with the
locked folder beside it, ``make signoff SIGNOFF_FLAGS="-j 10 --record"`` ran
synthesis, the layout flow to GDS and the closure flow's ECO stage, the whole
sign-off, the project's own checks on the sign-off's SPEF, the ack latency run
on the final netlist, the idle power, the hand-off views and the floorplan
pictures. The sign-off took 27 minutes; because it ended in FAIL (below), make
stopped there, and the remaining steps of the target ran by hand on the same
build with the same command lines: ``make checks`` on the sign-off's SPEF,
``make bench-netlist`` with ``test=acklat`` on the final netlist, ``make
power-idle``, ``make handoff`` and ``make floorplan-images``, then ``make
top-trial`` and ``make cross-ratio-page RUN=r021``.

.. image:: img/floorplan_r021.png
   :width: 600

Every sign-off check passed but the goal on ``clock_power_mw``, 4.03 mW against
the plan's maximum of 4.0 mW. The clone was made at 672a36e; the pending row
for that goal (2987e8b, which changes nothing else) was pulled into it while
the sign-off ran, after the sign-off had read its pending list, so the run
reads FAIL rather than OPEN. Either way release 1.2 is not signed off, and
``signoff run --release``, which allows nothing open, cannot pass.

Closing the clock trees
-----------------------

Between r020 and this run the clock tree stage gained the gate balance, and
the own checks' figures moved as follows (slow corner; trial runs from the
working build, each with the flow rerun from the clock tree stage):

.. list-table::
   :header-rows: 1

   * - layout
     - gated registers' means (routed trial)
     - clk_lnk insertion, with derates
     - clk_lnk skew, with derates
     - clock tree power
   * - r020: trees balanced by means
     - 263 to 326 ps
     - 358 ps (fail)
     - 110 ps (fail)
     - 3.81 mW
   * - gates' tree by its gate at nine tenths, early gates delayed, late
       ones without their tree's root buffer
     - 294 to 338 ps
     - not checked
     - not checked
     -
   * - the same, late outliers one level up, early band 5 ps
     - 296 to 326 ps
     - 343 ps
     - 77 ps
     - 4.07 mW
   * - delay cells behind the gates' outputs
     - 297 to 328 ps
     - not checked
     - not checked
     - 4.07 mW
   * - gates' tree by its median gate
     - 344 to 422 ps (37 gates moved up)
     - stopped
     - stopped
     -
   * - small gates on clk_lnk's tree
     - 314 to 334 ps (clk_lnk's mean landed 7 ps high)
     - stopped
     - stopped
     -
   * - hold buffers for long stretches (this run)
     - 298 to 325 ps
     - 342 ps
     - 79 ps
     - 4.03 mW
   * - and RVT fine steps, hold buffers at the roots, ICGx1
     - 299 to 332 ps
     - 351 ps (fail)
     - 85 ps (fail)
     -
   * - RVT fine steps and hold buffers at the roots alone
     - 294 to 338 ps
     - 355 ps (fail)
     - 94 ps (fail)
     -
   * - this run's, with each gate moved to its registers' centre first
     - 296 to 325 ps
     - 349 ps
     - 85 ps (fail)
     -

The entry tags' gates, with eight flops and no buffer level below them, ran
about 80 ps early against the large gates, and a gate's own cell sets its
registers' early and late arrivals about 18 ps apart, so the skew check, which
takes a late register against an early one with 5% derates, left about 3 ps of
room. Every delay cell that brings a gate into the band costs about 2 uW in the
sign-off's clock group, and the plan's estimate of the clock tree (3.5 mW) had
none. The layouts that spent less on delay cells failed the skew or insertion
limits. Smaller gates (ICGx1) changed the layout enough to move every
tree's mean, and were dropped.

Sign-off
--------

``make signoff``::

   PASS  electrical   13 of 13 items passed, 182 s
   PASS  slack        36 of 36 items passed, 187 s
   PASS  power        4 of 4 items passed, 599 s
   PASS  mutants      2 of 2 items passed, 751 s
   PASS  clocks       22 of 22 items passed, 1013 s
   FAIL  goals        4 of 5 items passed, 0 s
           fail clock_power_mw: 4.0293 (at most 4)
   PASS  faults       7 of 7 items passed, 221 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=89.072 period_ns=1 setup_slack_ns=0.1267 hold_slack_ns=0.015705 ...
   SIGNOFF FAIL rpe (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, record

Own checks and the rest::

   func | slow | with | insertion, clk_lnk tree | 9042 | 342 | 350 | pass
   func | slow | with | skew, clk_lnk group | 9040 | 79 | 80 | pass
   func | slow | with | skew, clk_lnk to clk_mem pairs | 1010 | 76 | 80 | pass
   utilization 53.22%, limits 50 to 54%
   SLVT share 5.67% of 45705 cells, limit 28%
   XCHECK GATES PASS: 110 clock gates, no enable unknown for 400 clk_lnk cycles after reset
   SCAN PASS: all eight chains shift
   checks: all passed
   test-acklat              pass     1.0 s  ack_latency_cycles 7
   POWER total_with_macro_allowance_mw 76.557
   VIEWS PASS
   TOP TRIAL GEOMETRY PASS / ACCESS PASS / TIMING PASS (both timers) / ROUTE PASS

``signoff run signoff/rpe.toml --release -j 10`` on the same build, with the
pending row in place, took 23 minutes::

   PASS  drc          3 of 3 items passed, 844 s
   FAIL  goals        4 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 280 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL rpe (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

The cross-ratio report is ``r021-cross-ratio.rst``: 115 register groups at each
corner, worst hold +16 ps, worst setup +187 ps, largest skew 46 ps (76 ps with
derates), no multicycle path. At the scratch top every port group timed
through the models within 5 ps of flat (setup -3.1 to +1.0 ps, hold -3.3 to
-0.1 ps in the groups read), with no hold slack optimistic.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r018 (release 1.1)
     - r021 (release 1.2)
   * - ``power_mw`` at the workload
     - 97.85
     - 89.07 (-9.0%)
   * - clock tree, flops, logic, macros (mW)
     - 5.67, 13.47, 9.47, 69.23
     - 4.03, 7.90, 7.91, 69.23
   * - leakage (mW)
     - 1.58
     - 1.64
   * - idle power (mW, ``make power-idle``)
     - 85.4
     - 76.6
   * - cells and taps, routed
     - 54,121
     - 49,254
   * - flops, clock gates
     - 10,360, none
     - 10,360, 110
   * - cell area, standard cells and taps (um2)
     - 8,095.6
     - 7,584.7
   * - utilization, routed
     - 52.89% (173 x 148 um)
     - 53.22% (165.5 x 148 um)
   * - setup, hold (sign-off, ps)
     - +75.0, +17.1
     - +126.7, +15.7
   * - gate enables, setup and hold (ps)
     -
     - +162.9 (SS), +108.1 (FF)
   * - insertion, clk_lnk and divided (ps, with derates)
     - 313, 321 (329, 337)
     - 326, 330 (342, 347)
   * - skew, worst domain (ps, with derates)
     - 46 (76)
     - 49 (79), clk_lnk
   * - IR drop, VDD and VSS
     - 1.23%, 1.09%
     - 1.23%, 1.09%
   * - SLVT share
     - 3.29%
     - 5.67%

The gates stand a median 35 um (at most 75 um) from the centre of their
registers, which spread over a median 99 um; 37 of the 110 stand inside their
registers' box. The placer sets them on the path from their enables' logic,
and the trial that moved them to the centre missed the skew limit (above).

Not met: the goal on ``clock_power_mw`` (4.03 mW, pending), so release 1.2 is
not signed off.
