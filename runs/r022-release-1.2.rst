r022: release 1.2
=================

This is the release run of 1.2. In a fresh clone at commit 93f6fa7, with the
locked folder beside it, ``make signoff SIGNOFF_FLAGS="-j 10 --record"`` ran
synthesis, the layout flow to GDS and the closure flow's ECO stage, the whole
sign-off, the project's own checks on the sign-off's SPEF, the ack latency run
on the final netlist, the idle power, the hand-off views and the floorplan
pictures, in 41 minutes (the sign-off 21 of them). Then ``signoff run
signoff/rpe.toml --release -j 10``, ``make top-trial`` and ``make
cross-ratio-page RUN=r022`` ran on the same build. The top trial failed once
(below); after commit c03d5b6, which raises the timing models' input hold
guard, the four models were made again on the same build (``make handoff``)
and ``make top-trial`` passed.

.. image:: img/floorplan_r022.png
   :width: 600

The sign-off passed with nothing pending, and the plan's three power goals
hold: 88.89 mW in all (at most 90.5), 3.83 mW in the clock tree (at most 4.0)
and 7.89 mW in the flops (at most 8.0). r021, the first release run of the
gated design, had missed the clock tree goal at 4.03 mW; this run replaces it
as release 1.2.

What changed since r021
-----------------------

Only the clock tree stage (``flow/cts.tcl``, ``flow/cts_post.tcl``,
``flow/clock_trees.tcl``, ``flow/tree_trial.tcl``):

- Each gate is moved to the centre of its registers before the trees are
  built. r021's gates stood beside their enables' logic, a median 35 um (at
  most 75 um) from that centre.
- The gates' tree meets the others by its latest gate, and every other gate is
  centred on the window of clk_lnk's ungated registers (its registers' middle
  within 8 ps of the window's), measured at a register below the gate.
- The delay cells sit between each gate and the one buffer it drives, so they
  switch only while the gate is open, and are the kit's hold buffers
  (``HB1xp67`` to ``HB4xp67``) wherever one fits; r021 had 86 ``BUFx2`` and 15
  ``HB1xp67`` ahead of the gates, switching on every cycle (0.20 mW).
- The macros' clock buffers are ``BUFx12f`` in place of ``BUFx16f`` (the same
  delay into 25 fF).

The stage's log in this run: 110 gates moved, 39 um each on average; the gates'
middles 222.0 to 299.6 ps before the gate balance and 299.8 to 318.3 ps after
it (routed trial, slow corner, without derates); 107 delay cells (27
``HB1xp67_R``, 19 ``HB1xp67_L``, 25 ``HB1xp67_SL``, 15 ``HB3xp67_R``, 21
``BUFx2_SL``) behind 106 gates, none ahead, no gate moved up a level.

The way there, on the working build (the flow rerun from the clock tree stage,
then the sign-off's power check alone and the own clock check at the slow
corner in the functional mode; the rows with gates at the centre ran with 5 to
7 flow threads, the others with 8):

.. list-table::
   :header-rows: 1

   * - clock tree stage
     - clock tree power (mW)
     - clk_lnk skew, with derates (ps)
     - clk_lnk insertion, with derates (ps)
   * - r021: BUFx2 ahead of the gates, gates' tree by the gate at nine
       tenths, gates aimed 2 ps before clk_lnk's mean
     - 4.03
     - 79
     - 342
   * - hold buffers ahead of the gates where they fit, delay measured at the
       gate's output
     - 3.98
     - 78
     - 340
   * - the same, gates at their registers' centres
     - 3.98
     - 96 (fail)
     - 352 (fail)
   * - delay cells behind the gates, measured at a register below
     - 3.87
     - 82 (fail)
     - 345
   * - the same, gates at their registers' centres
     - not run
     - not run (gates' means 299 to 340 ps in the trial)
     - not run
   * - behind the gates, gates' tree by its latest gate, each gate centred on
       the window of clk_lnk's ungated registers
     - 3.86
     - 75
     - 338
   * - the same, gates at their registers' centres (this run)
     - 3.83
     - 68
     - 336

In the third and fourth rows the latest registers were gated ring registers,
20 to 26 ps after clk_lnk's mean: a gate aimed at the mean of the ungated registers,
with its own registers spread about 18 ps around their middle, reaches past
the window that the skew limit counts. Centring each gate on the window closed
that. The same configuration at 8 flow threads on the working build gave the
same stage log as this run.

Sign-off
--------

``make signoff``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  lvs          7 of 7 items passed, 163 s
   PASS  electrical   13 of 13 items passed, 182 s
   PASS  slack        36 of 36 items passed, 183 s
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  bench        16 of 16 items passed, 366 s
   PASS  coverage     3 of 3 items passed, 589 s
   PASS  drc          3 of 3 items passed, 627 s
   PASS  mutants      2 of 2 items passed, 713 s
   PASS  power        4 of 4 items passed, 746 s
   PASS  ir           2 of 2 items passed, 822 s
   PASS  clocks       22 of 22 items passed, 991 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 250 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=7482 wire_length_um=3.3604e+05 power_mw=88.887 period_ns=1 setup_slack_ns=0.080735 hold_slack_ns=0.014958 ...
   SIGNOFF PASS rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Own checks and the rest::

   func | slow | with | insertion, clk_lnk tree | 9042 | 336 | 350 | pass
   func | slow | with | insertion, divided tree | 1176 | 343 | 420 | pass
   func | slow | with | skew, clk_lnk group | 9040 | 68 | 80 | pass
   func | slow | with | skew, clk_mem group | 1005 | 77 | 80 | pass
   func | slow | with | skew, clk_mem to clk_fab pairs | 95 | 71 | 80 | pass
   shift | slow | with | skew, clk_lnk group | 10216 | 76 | 80 | pass
   utilization 53.23%, limits 50 to 54%
   SLVT share 4.04% of 45802 cells, limit 28%
   gate placement: 110 gates, distance to their registers' centre median 0.6 um, largest 10.1 um (limit 15.0 um)
   XCHECK GATES PASS: 110 clock gates, no enable unknown for 400 clk_lnk cycles after reset
   SCAN PASS: all eight chains shift
   checks: all passed
   test-acklat              pass     1.2 s  ack_latency_cycles 7
   POWER total_with_macro_allowance_mw 76.386
   VIEWS PASS
   TOP TRIAL GEOMETRY PASS / ACCESS PASS / TIMING PASS (both timers) / ROUTE PASS (at c03d5b6)

``signoff run signoff/rpe.toml --release -j 10`` on the same build (20 minutes)::

   PASS  drc          3 of 3 items passed, 616 s
   PASS  clocks       22 of 22 items passed, 973 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 239 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The cross-ratio report is ``r022-cross-ratio.rst``: 115 register groups at each
corner, worst hold +23 ps, worst setup +133 ps, largest skew 41 ps (71 ps with
derates), no multicycle path.

The top trial at 93f6fa7 failed its timing comparison on one port:
``scan_in[7]``'s hold read 0.97 ps optimistic through the models at the slow
corner (model 141.46 ps, flat 140.49 ps) and 0.73 ps at the fast one, in both
modes, with both timers. Its net runs 77 um from the pin to its first cell,
an inverter, and in this layout took 8.6 ps from pin to inverter (4.9 ps in
r021), so the top's driver, which sees the pin's capacitance as one lump, read
4.0 ps slow against the real net, more than the 3 ps guard that the models'
input hold checks carried. The guard is 4.5 ps from c03d5b6 on. With it every
port group read within 5 ps of flat: setup -3.6 to +1.0 ps, hold -4.8 to
-0.1 ps, no hold optimistic, with the router's timer and OpenSTA alike.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r018 (release 1.1)
     - r021 (first run of 1.2)
     - r022 (release 1.2)
   * - ``power_mw`` at the workload
     - 97.85
     - 89.07 (-9.0%)
     - 88.89 (-9.2%)
   * - clock tree, flops, logic, macros (mW)
     - 5.67, 13.47, 9.47, 69.23
     - 4.03, 7.90, 7.91, 69.23
     - 3.83, 7.89, 7.93, 69.23
   * - leakage (mW)
     - 1.58
     - 1.64
     - 1.63
   * - idle power (mW, ``make power-idle``)
     - 85.4
     - 76.6
     - 76.4
   * - cells and taps, routed
     - 54,121
     - 49,254
     - 49,351
   * - flops, clock gates
     - 10,360, none
     - 10,360, 110
     - 10,360, 110
   * - cell area, standard cells and taps (um2)
     - 8,095.6
     - 7,584.7
     - 7,585.5
   * - utilization, routed
     - 52.89% (173 x 148 um)
     - 53.22% (165.5 x 148 um)
     - 53.23% (165.5 x 148 um)
   * - setup, hold (sign-off, ps)
     - +75.0, +17.1
     - +126.7, +15.7
     - +80.7, +15.0
   * - gate enables, setup and hold (ps)
     -
     - +162.9 (SS), +108.1 (FF)
     - +110.7 (SS), +149.7 (FF)
   * - insertion, clk_lnk and divided (ps, with derates)
     - 313, 321 (329, 337)
     - 326, 330 (342, 347)
     - 320, 327 (336, 343)
   * - skew, worst domain (ps, with derates)
     - 46 (76)
     - 49 (79), clk_lnk
     - 47 (77), clk_mem; clk_lnk 38 (68)
   * - gates from their registers' centre (um)
     -
     - median 35, at most 75
     - median 0.6, at most 10.1
   * - IR drop, VDD and VSS
     - 1.23%, 1.09%
     - 1.23%, 1.09%
     - 1.23%, 1.09%
   * - SLVT share
     - 3.29%
     - 5.67%
     - 4.04%

The worst setup path is now in the sequence checker (``u_seqchk.hdr_taken`` to
``u_seqchk.expect_seq``, slow corner), 46 ps below r021's worst, which was in
staging. The gate enables lost about 50 ps of setup slack to the delay cells
behind the gates, as the plan expects; the worst of them is an entry tag's gate
from the scanner's slot count. In the sign-off's clock group the gates' 107
delay cells draw 0.015 mW (0.20 mW for 101 in r021), the macros' 24 clock
buffers 0.24 mW (0.27 mW) and the 110 gates 0.06 mW (0.07 mW).

What was not checked
--------------------

Everything in ``make signoff`` ran, as did ``--release``, the top trial and the
cross-ratio page. Timing into the register-file macros, the power and the IR
drop rest on the macros' typical-only views and are estimates. The trials in
the table above ran at the slow corner in the functional mode only; this run's
own checks cover both modes and both corners.
