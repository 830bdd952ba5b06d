r027: release 1.3
=================

This is the release run of 1.3. In a fresh clone at commit cc5b55e, with the
locked folder beside it, ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS="-j 7
--record"`` ran synthesis, the layout flow to GDS with the closure flow's ECO
stage, the sign-off at both grades side by side on the one database, the
project's own checks at both grades on the sign-off's SPEF, the ack latency
run on the final netlist, the idle power at each grade, the hand-off views of
both grades and the floorplan pictures. Then ``signoff run --release`` of
both configurations, ``make top-trial`` and ``make cross-ratio-page
RUN=r027`` ran on the same build. Against r026 the clone carried only the
fix to the stamps and its check; the final DEF and netlist are byte for byte
those of r026.

.. image:: img/floorplan_r027.png
   :width: 600

The picture shows the routed design with the 36 spare cell groups as orange
marks at their cells' mean.

Sign-off
--------

``make signoff``, both grades::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  size         2 of 2 items passed, 68 s
   PASS  structure    7 of 7 items passed, 78 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  lvs          7 of 7 items passed, 333 s
   PASS  parasitics   3 of 3 items passed, 362 s
   PASS  electrical   13 of 13 items passed, 364 s
   PASS  slack        36 of 36 items passed, 374 s
   PASS  corners      11 of 11 items passed, 375 s
   PASS  equiv        6 of 6 items passed, 426 s
   PASS  crossings    14 of 14 items passed, 474 s
   PASS  macros       11 of 11 items passed, 720 s
   PASS  routing      6 of 6 items passed, 1055 s
   PASS  power        4 of 4 items passed, 1131 s
   PASS  coverage     3 of 3 items passed, 1134 s
   PASS  rtl          7 of 7 items passed, 1179 s
   PASS  bench        16 of 16 items passed, 1193 s
   PASS  gatesim      24 of 24 items passed, 1425 s
   PASS  drc          3 of 3 items passed, 1438 s
   PASS  ir           2 of 2 items passed, 1454 s
   PASS  mutants      2 of 2 items passed, 1545 s
   PASS  exceptions   3 of 3 items passed, 1749 s
   PASS  constrained  19 of 19 items passed, 1750 s
   PASS  clocks       22 of 22 items passed, 1750 s
   PASS  sdc          21 of 21 items passed, 1751 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 386 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   (900 ps grade, the same 29 groups)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rpe_900ps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures (1.0 GHz): power_mw=89.243 period_ns=1 setup_slack_ns=0.18348 hold_slack_ns=0.013167 cell_area_um2=7554.1
   figures (900 ps):  power_mw=99.013 period_ns=0.9 setup_slack_ns=0.086476 hold_slack_ns=0.013167 cell_area_um2=7554.1

``signoff run --release`` of both configurations on the same build, 4 jobs
each (the last groups of the 1.0 GHz grade, and both verdicts)::

   PASS  drc          3 of 3 items passed, 2784 s
   PASS  mutants      2 of 2 items passed, 2859 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 426 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rpe_900ps: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Goals, from the sign-off's ``goals`` group at each grade (written into the
configurations before the first sign-off of 1.3, from the design plan's
Power at 900 ps)::

   1.0 GHz: power_mw 89.243 (at most 90.5), clock_power_mw 3.9001 (at most 4),
            sequential_power_mw 7.8867 (at most 8), die_area_um2 24494, beats 1000
   900 ps:  power_mw 99.013 (at most 100.5), clock_power_mw 4.3177 (at most 4.45),
            sequential_power_mw 8.7474 (at most 8.9), die_area_um2 24494, beats 1000

Own checks and the rest::

   func | slow | with | insertion, clk_lnk tree | 9042 | 346 | 350 | pass
   func | slow | with | insertion, divided tree | 1176 | 359 | 420 | pass
   func | slow | with | skew, clk_lnk group | 9040 | 71 | 80 | pass
   func | slow | with | skew, clk_mem group | 1005 | 73 | 80 | pass
   func | slow | with | skew, clk_fab group | 171 | 58 | 80 | pass
   func | slow | with | skew, clk_ring group | 190 | 44 | 80 | pass
   func | slow | with | skew, clk_lnk to clk_mem pairs | 1010 | 75 | 80 | pass
   shift | slow | with | skew, clk_lnk group | 10216 | 79 | 80 | pass
   utilization 53.58%, limits 50 to 54%
   SLVT share 6.68% of 46782 cells, limit 28%
   gate placement: 110 gates, distance to their registers' centre median 0.5 um, largest 7.4 um (limit 15.0 um)
   spare cells: groups 36, complete 36, cells 540, area 71.4 um2
   XCHECK PASS: no control output unknown for 400 clk_lnk cycles after reset
   XCHECK GATES PASS: 110 clock gates, no enable unknown for 400 clk_lnk cycles after reset
   SCAN PASS: all eight chains shift
   checks: all passed at 1000ps 900ps
   test-acklat              pass     1.5 s  ack_latency_cycles 7
   POWER total_with_macro_allowance_mw 76.539   (idle, 1.0 GHz)
   POWER total_with_macro_allowance_mw 84.920   (idle, 900 ps)
   VIEWS PASS   (1.0 GHz grade's views, and again for the 900 ps grade's)
   TOP TRIAL GEOMETRY PASS / ACCESS PASS / TIMING PASS at both grades with both timers / ROUTE PASS

Before and after
----------------

Release 1.2 is r022's layout, rebuilt from c03d5b6 (``make eco``, the same
flow as r022) and timed by ``signoff run signoff/rpe.toml --only timing`` for
the class tables; its other figures are r022's record. Release 1.3's figures
are this run's at each grade.

Worst slack by path class in the functional mode, at the slow corner for
setup and the fast one for hold (``scripts/slack_classes.py`` on the
sign-off's timing tables):

.. list-table::
   :header-rows: 1

   * - class (setup at the slow corner / hold at the fast corner, ps)
     - r022 (1.2) at 1.0 GHz
     - r027 (1.3) at 1.0 GHz
     - r027 (1.3) at 900 ps
   * - expected-sequence loop
     - +80.7 / +22.5
     - +206.9 / +19.0
     - +109.9 / +19.0
   * - gate enables
     - +110.7 / +149.7
     - +208.8 / +138.7
     - +111.8 / +138.7
   * - tx outputs
     - +282.5 / +66.6
     - +305.5 / +67.3
     - +208.5 / +67.3
   * - other output ports
     - +222.9 / +25.3
     - +278.3 / +23.4
     - +231.3 / +23.4
   * - queue writes from the packer
     - +389.1 / +23.3
     - +252.9 / +19.7
     - +158.9 / +19.7
   * - other macro inputs
     - +191.9 / +19.4
     - +309.6 / +19.1
     - +115.6 / +19.1
   * - token return
     - +132.8 / +32.1
     - +286.5 / +37.7
     - +189.5 / +37.7
   * - staging
     - +89.8 / +18.0
     - +187.2 / +18.4
     - +90.2 / +18.4
   * - CRC
     - +93.0 / +18.4
     - +183.5 / +18.9
     - +86.5 / +18.9
   * - rest of the sequence checker
     - +110.7 / +19.1
     - +208.1 / +19.4
     - +111.1 / +19.4
   * - scanner
     - +181.6 / +15.0
     - +260.3 / +17.3
     - +163.3 / +17.3
   * - packer
     - +95.9 / +19.6
     - +205.2 / +17.5
     - +108.2 / +17.5
   * - dispatchers
     - +279.9 / +18.1
     - +289.0 / +15.5
     - +122.1 / +15.5
   * - registers, counters and ring
     - +147.0 / +19.5
     - +211.0 / +17.6
     - +114.0 / +17.6
   * - other
     - +301.3 / +20.9
     - +306.0 / +19.8
     - +209.0 / +19.8

And at the other corners, setup at the fast corner and hold at the slow one:

.. list-table::
   :header-rows: 1

   * - class (setup at the fast corner / hold at the slow corner, ps)
     - r022 (1.2) at 1.0 GHz
     - r027 (1.3) at 1.0 GHz
     - r027 (1.3) at 900 ps
   * - expected-sequence loop
     - +504.6 / +63.3
     - +535.4 / +50.5
     - +438.4 / +50.5
   * - gate enables
     - +494.4 / +282.4
     - +531.0 / +257.5
     - +434.0 / +257.5
   * - tx outputs
     - +400.7 / +137.3
     - +410.1 / +132.8
     - +313.1 / +132.8
   * - other output ports
     - +348.5 / +66.9
     - +378.2 / +64.7
     - +331.2 / +64.7
   * - queue writes from the packer
     - +639.5 / +130.1
     - +576.7 / +100.7
     - +482.7 / +100.7
   * - other macro inputs
     - +594.3 / +100.2
     - +656.3 / +102.6
     - +462.3 / +102.6
   * - macro outputs
     - none / +188.0
     - none / +192.1
     - none / +192.1
   * - token return
     - +544.9 / +90.9
     - +609.3 / +101.7
     - +512.3 / +101.7
   * - staging
     - +499.9 / +44.3
     - +520.3 / +46.5
     - +427.2 / +46.5
   * - CRC
     - +526.3 / +52.4
     - +557.5 / +44.9
     - +460.5 / +44.9
   * - rest of the sequence checker
     - +501.0 / +52.0
     - +547.3 / +45.2
     - +450.3 / +45.2
   * - scanner
     - +435.7 / +49.7
     - +430.0 / +49.5
     - +333.0 / +49.5
   * - packer
     - +487.6 / +50.0
     - +531.8 / +43.1
     - +434.8 / +43.1
   * - dispatchers
     - +366.4 / +59.4
     - +367.1 / +50.2
     - +323.1 / +50.2
   * - registers, counters and ring
     - +556.2 / +52.8
     - +570.4 / +53.1
     - +473.4 / +53.1
   * - other
     - +447.8 / +61.0
     - +448.0 / +61.0
     - +351.0 / +61.0

In the test mode (``scan_en`` free from 1.3 on; 1.2 held it at 1, so its
figures time shift alone) the worst hold at the fast corner was +15.0 ps in
1.2 (``u_scanner.decoded_data[65]``, scan link) and +13.2 ps in 1.3 at both
grades (``rst_lnk_n`` into ``u_rst_lnk.meta``), and the worst hold at the
slow corner +44.3 and +43.1 ps. Test mode setup, timed at 100 MHz, kept at
least 3.3 ns of slack in both.

.. list-table::
   :header-rows: 1

   * - figure
     - r022 (1.2) at 1.0 GHz
     - r027 (1.3) at 1.0 GHz
     - r027 (1.3) at 900 ps
   * - worst setup, slow corner
     - +80.7 ps (``u_seqchk.expect_seq[8]``)
     - +183.5 ps (``u_crc.sum_residue[5]``)
     - +86.5 ps (the same path)
   * - worst hold, fast corner, functional / test mode
     - +15.0 / +15.0 ps
     - +15.5 / +13.2 ps
     - +15.5 / +13.2 ps
   * - gate enables, setup / hold
     - +110.7 / +149.7 ps
     - +208.8 / +138.7 ps
     - +111.8 / +138.7 ps
   * - SLVT share
     - 4.04%
     - 6.68%
     - the same cells
   * - standard cells, of them clock gates
     - 45,802, 110
     - 46,242, 110
     - the same
   * - spare cells
     - none
     - 540 in 36 groups, 71.4 um2
     - the same
   * - taps, macros
     - 3,549, 12
     - 3,549, 12
     - the same
   * - cell area (sign-off, spares in)
     - 7,482 um2
     - 7,554 um2
     - the same
   * - utilization, routed
     - 53.23%
     - 53.58%
     - the same
   * - power at the workload
     - 88.89 mW
     - 89.24 mW (+0.4%)
     - 99.01 mW
   * - clock tree, flops, logic, macros (mW)
     - 3.83, 7.89, 7.93, 69.23
     - 3.90, 7.89, 8.22, 69.23
     - 4.32, 8.75, 9.11, 76.84
   * - leakage
     - 1.63 mW
     - 1.64 mW
     - 1.64 mW
   * - idle power (``make power-idle``)
     - 76.4 mW
     - 76.5 mW
     - 84.9 mW
   * - insertion, slow corner, clk_lnk and divided trees
     - 320, 327 ps (336, 343 with derates)
     - 329, 342 ps (346, 359 with derates)
     - the same trees
   * - skew without (with) derates, slow corner: clk_lnk, clk_mem
     - 38 (68), 47 (77) ps
     - 40 (71), 41 (73) ps
     - the same trees
   * - skew without (with) derates, slow corner: clk_fab, clk_ring, worst ratio pairs
     - not in r022's record
     - 27 (58), 13 (44), 43 (75) ps
     - the same trees
   * - skew in the test mode, clk_lnk with the macros
     - 76 ps with derates
     - 48 (79) ps
     - the same trees
   * - IR drop, VDD and VSS
     - 1.23%, 1.09%
     - 1.23%, 1.09%
     - 1.37%, 1.21%

The layout was built against the 900 ps constraints, so at 1.0 GHz every
class has about 100 ps more than at 900 ps (the divided clocks' classes
more), and 1.3 at 1.0 GHz has 5 to 154 ps more setup slack than 1.2 in every
class but the queue writes from the packer, which went from +389.1 to
+252.9 ps. Hold at the fast corner, repaired to the same margins, moved by at
most 4 ps in every class but the gate enables (from +149.7 to +138.7 ps) and
the token return (from +32.1 to +37.7 ps). The SLVT share rose from 4.04% to 6.68%, most
in the sequence checker (15.7%) and the packer (9.7%); the design plan's
table by unit has the rest.

Top trial
---------

``make top-trial`` passed at both grades: the geometry and pin access, every
port group timed through each grade's models against the flat block in both
modes and at both corners with both timers (setup from −2.1 to +1.0 ps of flat, hold
from −4.8 to −0.1 ps, no hold slack optimistic), and the scratch top's signal
routing clean.

Cross-ratio reports
-------------------

``make cross-ratio-page RUN=r027`` wrote ``r027-cross-ratio.rst`` (1.0 GHz)
and ``r027-cross-ratio-900ps.rst`` (900 ps) from the own checks' output: 115
register groups at each corner at each grade, worst hold +20 ps at both,
worst setup +237 ps at 1.0 GHz and +140 ps at 900 ps, largest skew 43 ps
(75 ps with derates, the packer's queue write data into the data macros), no
multicycle path. The tightest setup at both grades is clk_mem's reset hold
register ``u_rst_mem.held`` into the sequence checker's ``expect_seq``
(+140 ps at 900 ps); the packer's write enables into the data macros follow
(+159 ps).

What failed or was not checked
------------------------------

- Nothing failed in this run. Its predecessor r026 stopped after the own
  checks, when the idle power redid the layout (its record).
- The class tables of 1.2 come from its layout rebuilt at c03d5b6, not from
  r022's own build, which is gone; the rebuilt layout gave r022's worst setup
  and hold to the digit (+80.7, +15.0 ps).
- The clock skew of clk_fab and clk_ring and of the ratio pairs was not in
  r022's record, so the table compares them with nothing.
- Paths into the SRAM macros, the power and the IR drop rest on the macros'
  typical-only views and are estimates.
- Sign-off's note at 900 ps that the design's flow SDC names
  ``constraints/rpe_func.sdc``, which the 900 ps configuration reads only
  through ``constraints/rpe_func_900ps.sdc``, stands; the two are one source.
- No sign-off ran on a merged top, and the scratch top routed without
  supplies, as in earlier releases.
