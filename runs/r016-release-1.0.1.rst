r016: release 1.0.1
===================

This is the release run of 1.0.1. In a fresh clone at commit 1346ce4, with the
locked folder beside it and nothing on the pending list, ``make signoff
SIGNOFF_FLAGS="-j 10 --record"`` ran synthesis, the layout flow to GDS and the
ECO stage, the whole sign-off, the project's own checks on the sign-off's SPEF,
the ack latency run on the final netlist, the hand-off views and the floorplan
pictures in 35 minutes, and ended with exit status 0. Then ``signoff run
signoff/rpe.toml --release -j 10`` ran on that build, with the release bars,
in 17 minutes, and ``make top-trial`` in 36 seconds.

Since 1.0 only the hand-off views changed (r014, r015), so the layout is
r013's. ``runs/signoff.csv`` came out the same as r013's to the last digit, and
the release run's ``record`` check compared all 17 figures and passed. The own
checks gave r013's figures too: clk_lnk insertion 313 ps (329 with derates),
divided 321 ps (337), largest skew 46 ps (76, clk_mem group), and a cross-ratio
report equal to r013's but for the path of the SPEF it names.

Sign-off
--------

``make signoff``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 163 s
   PASS  sdc          21 of 21 items passed, 705 s
   PASS  faults       6 of 6 items passed, 234 s
   SIGNOFF PASS rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   checks: all passed
   test-acklat              pass     1.0 s  ack_latency_cycles 7
   VIEWS PASS

``signoff run signoff/rpe.toml --release``::

   PASS  slack        36 of 36 items passed, 189 s
   PASS  drc          3 of 3 items passed, 605 s
   PASS  ir           2 of 2 items passed, 741 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_sustained_beats_per_kcycle=1000 bench_ack_latency_cycles=7 synth_cells=38008 die_area_um2=25604 core_area_um2=24903 cell_area_um2=7992.2 wire_length_um=3.3495e+05 power_mw=97.846 period_ns=1 setup_slack_ns=0.075043 hold_slack_ns=0.017053 timed_endpoints=44802 exceptions=10 excepted_endpoints=1044 max_delays_ns=1
   SIGNOFF PASS rpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Scratch top
-----------

``make top-trial`` on this build::

   TOP TRIAL GEOMETRY PASS
   TOP TRIAL ACCESS PASS
   TOP TRIAL TIMING PASS: tables in build/top-trial/timing.rst
   top trial: 1052 signal nets, 1052 wired, 0 violations, 0 in the rule check, 0 antenna violations, 0 wiring faults
   TOP TRIAL ROUTE PASS
   top trial: all passed

The timing tables equal r015's byte for byte, and so do the four timing models,
the functional top-facing constraints and the LEF.

At commit b9e823b, which adds only a second reading of the models by OpenSTA
to the top trial, ``make top-trial`` ran again on this build::

   TOP TRIAL TIMING PASS, OpenSTA: tables in build/top-trial/timing_sta.rst
   top trial: all passed

The timing part passed with both timers, the router's own and OpenSTA, and
the two tables are the same to the printed digit.

.. list-table::
   :header-rows: 1

   * - figure
     - r013 (release 1.0)
     - r016 (release 1.0.1)
   * - sign-off
     - SIGNOFF PASS, 29 and 30 checks
     - SIGNOFF PASS, 29 and 30 checks
   * - setup / hold slack
     - +75.0 / +17.1 ps
     - +75.0 / +17.1 ps
   * - power
     - 97.8 mW
     - 97.8 mW
   * - scratch top, timing
     - fail: DRAM and fabric up to 3.7 ns, outputs up to 43 ps
     - pass: every group within 3.4 ps, no hold optimistic
   * - scratch top, routing
     - not run
     - pass: 1,052 nets, 0 violations

Not checked
-----------

- Paths into the SRAM macros, the power and the IR drop rest on the macros'
  typical-only views and are estimates.
- The models were read at the top with the drivers and loads of the
  top-facing constraints only (r015).
- The scratch top routed no supplies and ran no sign-off on a merged top
  (r014).
