r029: release 1.3.1
===================

This is the release run of 1.3.1. In a fresh clone at commit 5c6a6a2, with the
locked folder beside it, ``make signoff FLOW_THREADS=8 SIGNOFF_FLAGS="-j 4
--record"`` ran synthesis and the layout flow to release 1.3's database, ECO 2
on it, the patched copy's synthesis, unit bench and equivalence, the four
sign-offs side by side (1.3 and ECO 2 at both grades), the project's own
checks on the ECO's database at both grades on the ECO sign-off's SPEF, the
ack latency run on the ECO netlist, the idle power at each grade, the
hand-off views of both grades and the pictures. ``signoff run --release`` of
both ECO configurations ran beside the own checks on the same build, and
``make top-trial`` and ``make cross-ratio-page RUN=r029
CHECKS_PREFIX=checks-eco2`` after them. 1.3's final DEF and netlist are byte
for byte those of r027, and the ECO's those of the trial r028.

.. image:: img/floorplan_r029.png
   :width: 600

Sign-off
--------

``make signoff``, the ECO at 1.0 GHz (the 900 ps grade passed the same groups;
1.3's two configurations passed their 29 as in r027)::

   PASS  frozen       8 of 8 items passed, 384 s
   PASS  lvs          7 of 7 items passed, 526 s
   PASS  crossings    14 of 14 items passed, 828 s
   PASS  slack        36 of 36 items passed, 1698 s
   PASS  power        4 of 4 items passed, 1772 s
   PASS  routing      6 of 6 items passed, 1811 s
   PASS  bench        16 of 16 items passed, 1909 s
   PASS  equiv        6 of 6 items passed, 1926 s
   PASS  rtl          7 of 7 items passed, 3174 s
   PASS  clocks       22 of 22 items passed, 3433 s
   PASS  gatesim      24 of 24 items passed, 3440 s
   PASS  drc          3 of 3 items passed, 3746 s
   PASS  mutants      2 of 2 items passed, 3836 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       1 of 1 items passed, 136 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rpe_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rpe_eco2_900ps: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rpe_900ps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures (ECO, 1.0 GHz): power_mw=89.245 setup_slack_ns=0.17744 hold_slack_ns=0.013165 timed_endpoints=55494
   figures (ECO, 900 ps):  power_mw=99.015 setup_slack_ns=0.080438 hold_slack_ns=0.013165

``signoff run --release`` of both ECO configurations on the same build, 4 jobs
each, beside the own checks (the last groups, and both verdicts)::

   PASS  drc          3 of 3 items passed, 2760 s
   PASS  mutants      2 of 2 items passed, 2860 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       1 of 1 items passed, 247 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rpe_eco2: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS rpe_eco2_900ps: 31 passed; not applicable: antenna, rebuilt, levels

The fault is ``eco2_edge_restored``: 1.3's edge behaviour put back into the
ECO's patch, which the bench's run ``errors,crc_count`` catches.

Goals, from the ECO configurations' ``goals`` group (written from the plan
before the first sign-off)::

   cells_added 0 (at most 0), cells_removed 0 (at most 0), cells_resized 0 (at most 0),
   cells_moved 0 (at most 0), nets_rerouted 14 (13 to 21)
   1.0 GHz: power_mw 89.245 (at most 90.5), clock_power_mw 3.9006 (at most 4),
            sequential_power_mw 7.8879 (at most 8)
   900 ps:  power_mw 99.015 (at most 100.5), clock_power_mw 4.3183 (at most 4.45),
            sequential_power_mw 8.7487 (at most 8.9)

The frozen check held ports, pins, pin order, outline, placement, base layers
and the clock tree, with the spare flop as the one allowed change to the tree.
Of the 14 nets routed again, 13 are the plan's and one, ``_15535_``, is a
neighbour that the router moved.

Patched copy and proofs, in the same ``make signoff``::

   UNIT PASS                       (make eco2-unit, patched RTL)
   eco2_unit_frozen: failed as expected (UNIT FAIL)   (1.3's RTL)
   Verdict: EQUIVALENT (exit 0)    (make equiv-eco2, the ECO netlist against the patched copy)
   equiv_eco2_release: failed as expected (NOT-EQUIVALENT)   (1.3's netlist)

Own checks and the rest::

   func | slow | with | insertion, clk_lnk tree | 9043 | 346 | 350 | pass
   func | slow | with | insertion, divided tree | 1176 | 359 | 420 | pass
   func | slow | with | skew, clk_lnk group | 9041 | 71 | 80 | pass
   func | slow | with | skew, clk_mem group | 1005 | 73 | 80 | pass
   func | slow | with | skew, clk_lnk to clk_mem pairs | 1010 | 75 | 80 | pass
   shift | slow | with | skew, clk_lnk group | 10217 | 79 | 80 | pass
   utilization 53.58%, limits 50 to 54%
   SLVT share 6.68% of 46782 cells, limit 28%
   gate placement: 110 gates, distance to their registers' centre median 0.5 um, largest 7.4 um (limit 15.0 um)
   used by ECOs: 7 cells in 1 group(s), spare_g23_ao22_0, spare_g23_aoi21_0, spare_g23_inv_0, spare_g23_nand2_0, spare_g23_nor2_0, spare_g23_sdfh_0, spare_g23_xor2_0
   groups 36, complete 35, cells 533, area 70.4 um2
   row points 17892, farthest 22.2 um from a complete group at (51.6 145.9), limit 25 um
   XCHECK PASS: no control output unknown for 400 clk_lnk cycles after reset   (patched RTL, and again on the ECO netlist)
   XCHECK GATES PASS: 110 clock gates, no enable unknown for 400 clk_lnk cycles after reset
   SCAN PASS: all eight chains shift   (1,293 to 1,298 flops a chain, as in 1.3)
   checks: all passed at 1000ps 900ps
   test-acklat              pass     1.2 s  ack_latency_cycles 7   (ECO netlist)
   VIEWS PASS   (1.0 GHz grade's views from the ECO's database, and again for the 900 ps grade's)
   TOP TRIAL GEOMETRY PASS / ACCESS PASS / TIMING PASS at both grades with both timers / ROUTE PASS
            (ports through the models against flat: setup -2.1 to +0.7 ps, hold -4.8 to -0.1 ps)
   POWER total_with_macro_allowance_mw 76.540   (idle, 1.0 GHz; 1.3: 76.539)
   POWER total_with_macro_allowance_mw 84.922   (idle, 900 ps; 1.3: 84.920)

Before and after
----------------

1.3 is this run's sign-off of ``signoff/rpe.toml`` and
``signoff/rpe_900ps.toml`` on the rebuilt 1.3 database, and 1.3.1 that of the
ECO configurations. Worst slack by path class in the functional mode
(``scripts/slack_classes.py`` on the sign-off's timing tables):

.. list-table::
   :header-rows: 1

   * - class (setup at the slow corner / hold at the fast corner, ps)
     - 1.3 at 1.0 GHz
     - 1.3.1 at 1.0 GHz
     - 1.3 at 900 ps
     - 1.3.1 at 900 ps
   * - expected-sequence loop
     - +206.9 / +19.0
     - +178.6 / +19.1
     - +109.9 / +19.0
     - +81.6 / +19.1
   * - gate enables
     - +208.8 / +138.7
     - +208.8 / +138.7
     - +111.8 / +138.7
     - +111.8 / +138.7
   * - tx outputs
     - +305.5 / +67.3
     - +307.0 / +67.3
     - +208.5 / +67.3
     - +210.0 / +67.3
   * - other output ports
     - +278.3 / +23.4
     - +278.3 / +23.4
     - +231.3 / +23.4
     - +231.3 / +23.4
   * - queue writes from the packer
     - +252.9 / +19.7
     - +252.9 / +19.7
     - +158.9 / +19.7
     - +158.9 / +19.7
   * - other macro inputs
     - +309.6 / +19.1
     - +309.6 / +19.1
     - +115.6 / +19.1
     - +115.6 / +19.1
   * - token return
     - +286.5 / +37.7
     - +286.5 / +37.6
     - +189.5 / +37.7
     - +189.5 / +37.6
   * - staging
     - +187.2 / +18.4
     - +187.2 / +18.4
     - +90.2 / +18.4
     - +90.2 / +18.4
   * - CRC
     - +183.5 / +18.9
     - +183.5 / +19.0
     - +86.5 / +18.9
     - +86.5 / +19.0
   * - rest of the sequence checker
     - +208.1 / +19.4
     - +177.4 / +19.4
     - +111.1 / +19.4
     - +80.4 / +19.4
   * - scanner
     - +260.3 / +17.3
     - +258.7 / +17.3
     - +163.3 / +17.3
     - +161.7 / +17.3
   * - packer
     - +205.2 / +17.5
     - +205.2 / +17.5
     - +108.2 / +17.5
     - +108.2 / +17.5
   * - dispatchers
     - +289.0 / +15.5
     - +289.0 / +15.5
     - +122.1 / +15.5
     - +122.1 / +15.5
   * - registers, counters and ring
     - +211.0 / +17.6
     - +211.0 / +17.7
     - +114.0 / +17.6
     - +114.0 / +17.7
   * - other
     - +306.0 / +19.8
     - +304.4 / +19.8
     - +209.0 / +19.8
     - +207.4 / +19.8

The two changed classes are the ones that read the new acceptance enable:
the expected-sequence loop and the rest of the sequence checker, 28 and 31 ps
lower at each grade, now the block's worst. Every other class moved by
at most 1.6 ps.

The new paths, from the sign-off's timing tables (setup / hold, ps; the test
mode is the same at both grades)::

   endpoint                      1.0 GHz func slow  1.0 GHz func fast  900 ps func slow  900 ps func fast  test mode slow  test mode fast
   spare_g23_sdfh_0/D (new)      +818.4 / +65.8     +894.3 / +27.1     +721.4 / +65.8    +797.3 / +27.1    +9548.4 / +65.8  +9624.3 / +27.1
   u_seqchk.ev_crc_err[0]/D      +558.7 / +96.3     +757.6 / +36.8     +461.7 / +96.3    +660.6 / +36.8    +6180.8 / +96.3  +6447.5 / +36.8
   u_seqchk.ev_crc_err[1]/D      +512.8 / +107.2    +730.5 / +37.0     +415.8 / +107.2   +633.5 / +37.0    +6134.9 / +107.2 +6420.3 / +37.0
   u_seqchk.ev_crc_err[2]/D      +505.6 / +109.0    +730.0 / +41.0     +408.6 / +109.0   +633.0 / +41.0    +6137.6 / +109.0 +6419.9 / +41.0
   u_seqchk.naks[2]/D            +217.1 / +135.4    +555.9 / +62.3     +120.1 / +135.4   +458.9 / +62.3    +5835.7 / +135.4 +6250.3 / +62.3
   worst through the new enable  +177.4 (expect_prev[9])                 +80.4 (expect_prev[9])
   (1.3: ev_crc_err[0] +558.5 / +96.4 and +757.5 / +36.9 at 1.0 GHz; naks[2] +225.6 / +131.8)

Skew and insertion by domain and mode, with derates (own clock checks on the
sign-off's SPEF):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3 (r027)
     - 1.3.1 (r029)
   * - clk_lnk insertion, functional
     - 346 ps (9,042 sinks)
     - 346 ps (9,043 sinks)
   * - divided insertion
     - 359 ps
     - 359 ps
   * - clk_lnk skew, functional
     - 71 ps
     - 71 ps
   * - clk_mem, clk_fab, clk_ring skew
     - 73, 58, 44 ps
     - 73, 58, 44 ps
   * - ratio pairs, largest
     - 75 ps
     - 75 ps
   * - clk_lnk skew, test mode
     - 79 ps (10,216 sinks)
     - 79 ps (10,217 sinks)

Spare cells: 7 used (``spare_g23_sdfh_0``, ``inv_0``, ``nand2_0``,
``xor2_0``, ``nor2_0``, ``aoi21_0``, ``ao22_0``), 533 left in 36 groups of
which 35 are complete. Every row point lies within 22.2 um of a complete
group (limit 25 um) and the sequence checker's registers within 14.5 um
(limit 18 um), so the reach rule holds without g23.

Power at the workload, from the sign-off: 89.243 to 89.245 mW at 1.0 GHz and
99.013 to 99.015 mW at 900 ps; the clock tree and the flops each moved by
about 1 uW. With the link idle the block draws 76.540 mW at 1.0 GHz and
84.922 mW at 900 ps, against 76.539 and 84.920 mW for 1.3 (r027).

.. image:: img/eco2_region_r029.png
   :width: 700

The picture shows the ECO's region in 1.3 and in 1.3.1: the used spares of
g23 in black, the six rewired logic cells in orange and the wires of the 14
rerouted nets by layer.

What failed or was not checked
------------------------------

Nothing failed in this run. Not checked: test pattern generation (the
coverage change of the non-scan spare flop is not measured, review row M3);
a merged top's sign-off; the macros' timing and power beyond their
typical-only views, so those figures are estimates. The own endpoint-slack
script, run on the ECO database for the new paths, reads the test mode's
input ports without the sign-off's mean-arrival reference and showed -32.1 ps
of hold from ``rst_lnk_n`` to ``u_seqchk.ev_crc_err[0]`` in that mode (and
-32.0 ps on 1.3's database); the sign-off, which times those ports from the
clock's mean arrival, passes every hold check in that mode and gives that
pin's worst hold as +36.8 ps, so the tables above are the sign-off's.
