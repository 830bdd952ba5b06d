r011: whole sign-off at the locked outline, SIGNOFF PASS
========================================================

This run is ``make signoff SIGNOFF_FLAGS="-j 10 --record"`` from a fresh clone
at commit 83ce9b7, with the locked folder beside it: synthesis, the layout flow
to GDS and the ECO stage, the whole sign-off, the project's own checks on the
sign-off's SPEF, the ack latency run on the final netlist, the hand-off views
and the floorplan pictures. It took 42 minutes beside two other runs, and ended
with exit status 0. The layout is r010's: the same inputs gave the same
figures to the printed digit.

.. image:: img/floorplan_r011.png

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 240 s
   PASS  gatesim      24 of 24 items passed, 778 s
   PASS  drc          3 of 3 items passed, 830 s
   PASS  mutants      2 of 2 items passed, 906 s
   PASS  clocks       22 of 22 items passed, 923 s
   PASS  sdc          21 of 21 items passed, 924 s
   PASS  ir           2 of 2 items passed, 950 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 280 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_sustained_beats_per_kcycle=1000 bench_ack_latency_cycles=7 synth_cells=38008 die_area_um2=25604 ... cell_area_um2=7992.2 ... power_mw=97.846 period_ns=1 setup_slack_ns=0.075043 hold_slack_ns=0.017053 ...
   SIGNOFF PASS rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every check that applies passed, with nothing on the pending list: lock,
design, bench, coverage (98.8% of lines, 97.7% of branches), mutants (28 of 30
general, 20 of 20 control), gate simulation, size, equivalence, the RTL match,
structure, crossings, placement, macros, grid, routing, power (97.8 mW),
IR drop (1.23%, 8.6 mV on VDD at a header macro), DRC, LVS, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals
(die area 25,604 um2, throughput 1000 beats a thousand cycles) and the six
planted faults. Paths into the SRAM macros, the power and the IR drop rest on
the macros' typical-only views and are estimates.

Own checks
----------

``make checks`` on the sign-off's SPEF: ``checks: all passed``.

.. list-table:: Clock insertion and skew, slow corner, ps without / with 5% derates (limits 350 and 420, skew 80)
   :header-rows: 1

   * - row
     - func
     - shift
   * - insertion, clk_lnk tree
     - 313 / 329
     - 313 / 329
   * - insertion, divided tree
     - 321 / 337
     - 313 / 329
   * - skew, clk_lnk group
     - 23 / 53
     - 44 / 73
   * - skew, clk_mem group
     - 46 / 76
     -
   * - skew, clk_fab group
     - 29 / 60
     -
   * - skew, clk_ring group
     - 14 / 44
     - 14 / 44
   * - skew, worst cross-ratio pairs (clk_mem to clk_fab)
     - 32 / 63
     -

At the fast corner no skew row exceeds 50 ps with derates.

- Divided clock paths: every worst path into clk_mem and clk_fab, and the token
  return into clk_lnk, has the divider flop and its mux in its clock path. The
  token return holds +77.5 ps (clk_mem) and +124.4 ps (clk_fab) at the slow
  corner and +24.4 and +46.8 ps at the fast corner, and its setup slack is
  +208.5 and +195.1 ps at the slow corner.
- Cross-ratio report: 119 register groups at each corner, no multicycle path.
  The worst hold is +24 ps (``u_memdisp.hq_used[*]`` into
  ``u_tokens.g_mem[*].u_hdr.owed[*]``, fast corner), the worst setup +195 ps
  (``u_rst_fab.held`` into ``u_packer.hq_wdata[*]``, slow corner), and the
  largest skew 32 ps without and 63 ps with derates.
- Utilization 52.89% of the L's core (8,096 um2 of cells and taps, 3,184 um2 of
  macros, over 21,326 um2), inside 50 to 54%.
- SLVT share 3.29% of 50,572 cells.
- Reset four-state check: passes on the RTL and on the final netlist.
- Scan shift: all eight chains (1,294 to 1,297 flops) shift on the final netlist.

The ack latency run on the final netlist (``make bench-netlist``, from an
unknown start state with the kit's cell models) reports 7 clk_lnk cycles, as
on the RTL. The hand-off views were written and agree (``VIEWS PASS``).

.. list-table:: r007, r009, r010 and r011
   :header-rows: 1

   * - figure
     - r007 (175 x 150 um)
     - r009
     - r010
     - r011
   * - sign-off verdict
     - OPEN (sdc)
     - layout groups only
     - layout groups only
     - PASS
   * - sign-off setup / hold slack (ps)
     - +49.4 / +6.8
     - +35.9 / +4.3
     - +75.0 / +17.1
     - +75.0 / +17.1
   * - utilization of the core
     - 50.6%
     - 51.7%
     - 52.9%
     - 52.9%
   * - IR drop, VDD
     - 1.23%
     - 1.23%
     - 1.23%
     - 1.23%
   * - power
     - 97.5 mW
     - 97.3 mW
     - 97.8 mW
     - 97.8 mW
