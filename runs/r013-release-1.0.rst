r013: release 1.0
=================

This is the release run. In a fresh clone at commit a6f670d, with the locked
folder beside it and nothing on the pending list, ``make signoff
SIGNOFF_FLAGS="-j 10 --record"`` ran synthesis, the layout flow to GDS and the
ECO stage, the whole sign-off, the project's own checks on the sign-off's SPEF,
the ack latency run on the final netlist, the hand-off views and the floorplan
pictures in 40 minutes, and ended with exit status 0. Then ``signoff run
signoff/rpe.toml --release -j 10`` ran on that build, with the release bars,
in 17 minutes. ``make top-trial`` and ``make cross-ratio-page RUN=r013``
ran on the same build.

Every figure equals r011's to the printed digit: the commits between them
changed the flow only by the list that the pin order script writes, and added checks and
documents. ``runs/signoff.csv`` came out the same.

.. image:: img/floorplan_r013.png

Sign-off
--------

``make signoff``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 211 s
   PASS  sdc          21 of 21 items passed, 924 s
   PASS  faults       6 of 6 items passed, 264 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``signoff run signoff/rpe.toml --release``::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  design       14 of 14 items passed, 73 s
   PASS  lvs          7 of 7 items passed, 162 s
   PASS  electrical   13 of 13 items passed, 174 s
   PASS  parasitics   3 of 3 items passed, 176 s
   PASS  slack        36 of 36 items passed, 180 s
   PASS  corners      11 of 11 items passed, 180 s
   PASS  crossings    11 of 11 items passed, 224 s
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  macros       11 of 11 items passed, 370 s
   PASS  routing      6 of 6 items passed, 421 s
   PASS  bench        16 of 16 items passed, 425 s
   PASS  coverage     3 of 3 items passed, 488 s
   PASS  power        4 of 4 items passed, 520 s
   PASS  rtl          7 of 7 items passed, 624 s
   PASS  gatesim      24 of 24 items passed, 659 s
   PASS  drc          3 of 3 items passed, 660 s
   PASS  ir           2 of 2 items passed, 683 s
   PASS  mutants      2 of 2 items passed, 752 s
   PASS  exceptions   3 of 3 items passed, 787 s
   PASS  constrained  19 of 19 items passed, 787 s
   PASS  clocks       22 of 22 items passed, 787 s
   PASS  sdc          21 of 21 items passed, 788 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 242 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_sustained_beats_per_kcycle=1000 bench_ack_latency_cycles=7 synth_cells=38008 die_area_um2=25604 ... cell_area_um2=7992.2 ... power_mw=97.846 period_ns=1 setup_slack_ns=0.075043 hold_slack_ns=0.017053 ...
   SIGNOFF PASS rpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run compares the figures with ``runs/signoff.csv`` as well
(``record``), so it passes 30 checks where the recording run passed 29. The
four checks that do not apply are ``frozen`` (no frozen start database),
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view is
rebuilt) and ``levels`` (no hardened block inside).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r013
   * - sign-off setup / hold slack
     - +75.0 ps (``u_crc.carry_sum[25]`` into ``u_crc.sum_residue[11]``, slow corner) / +17.1 ps (fast corner)
   * - power, IR drop
     - 97.8 mW; 1.23% (8.6 mV) on VDD and 1.09% on VSS at ``u_hdrq.g_mem[2]``
   * - die area, utilization of the core
     - 25,604 um2; 52.89%
   * - cells
     - 50,572 standard cells and 3,549 taps, 12 macros; SLVT 3.29%
   * - insertion, slow corner, without / with derates
     - clk_lnk 313 / 329 ps, divided 321 / 337 ps
   * - largest skew, without / with derates
     - 46 / 76 ps (clk_mem group, slow corner)
   * - token return, clk_mem to clk_lnk
     - hold +24.4 ps (fast), setup +208.5 ps (slow), through the divider flop and mux
   * - cross-ratio report
     - 119 register groups at each corner, worst hold +24 ps, worst setup +195 ps, no multicycle path (``r013-cross-ratio.rst``)
   * - ack latency
     - 7 clk_lnk cycles on the RTL and the final netlist
   * - coverage, mutants
     - 98.8% of lines, 97.7% of branches; 28 of 30 general and 20 of 20 control mutants, both survivors proved equivalent (``make mutant-proofs``)
   * - scan, reset
     - all eight chains shift on the final netlist; no control output unknown after reset on the RTL and the final netlist

Own checks: ``checks: all passed`` (clock insertion and skew, divided clock
paths, cross-ratio report, utilization, SLVT share, reset four-state check on
the RTL and the final netlist, scan shift). Hand-off views: ``VIEWS PASS``.

Scratch top
-----------

``make top-trial`` on this build gave the same tables as r012 to the printed
digit::

   TOP TRIAL GEOMETRY PASS
   TOP TRIAL ACCESS PASS
   TOP TRIAL TIMING FAIL: 36 findings over 5 ps, tables in build/top-trial/timing.rst

The timing failures are the DRAM and fabric interfaces in func, which the
timing models cannot carry, and the pessimistic output budgets of the
top-facing constraints (r012). The integration notes tell the top to time those
two interfaces flat.

Not checked
-----------

- The views were not routed at a top.
- Paths into the SRAM macros, the power and the IR drop rest on the macros'
  typical-only views and are estimates.
- The staging mutant's proof rests in one step on reading the RTL (README).
