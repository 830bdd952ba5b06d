r018: release 1.1
=================

This is the release run of 1.1. In a fresh clone at commit 3a1c190, with the
locked folder beside it and nothing on the pending list, ``make signoff
SIGNOFF_FLAGS="-j 10 --record"`` rebuilt release 1.0.1's database from the
frozen sources, applied ECO 1 (``make eco1``), synthesized the patched copy,
ran the ECO's unit bench and its equivalence with the bad input, signed off
both configurations, ran the project's own checks and the ack latency run on
both databases, and wrote the hand-off views of 1.1 and the pictures, in 74
minutes with exit status 0. Then ``signoff run --release -j 10`` ran on that
build for ``signoff/rpe.toml`` and ``signoff/rpe_eco1.toml`` in turn, and
``make top-trial`` beside them in 79 seconds.

The release database came out as in r016: ``runs/signoff.csv`` kept its
``rpe`` rows to the last digit, and the ECO database's DEF equals the one of
the working build (r017). ``--record`` added the 15 ``rpe_eco1`` rows, which
equal the release's but for synthesis's cell count (37,920 against 38,008,
since the patched RTL drops the enable's gates), the cell area (+0.13 um2) and
the wire length (+3 um).

Sign-off
--------

``make signoff``, release 1.0.1's database::

   PASS  slack        36 of 36 items passed, 264 s
   PASS  faults       6 of 6 items passed, 351 s
   SIGNOFF PASS rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SCAN PASS: all eight chains shift
   checks: all passed
   test-acklat              pass     0.9 s  ack_latency_cycles 7

``make signoff``, ECO 1 (``signoff/rpe_eco1.toml``)::

   UNIT PASS
   equivalence exit 0
   equiv_eco1_release: failed as expected (NOT-EQUIVALENT)
   PASS  frozen       6 of 6 items passed, 168 s
   PASS  bench        16 of 16 items passed, 169 s
   PASS  slack        36 of 36 items passed, 188 s
   PASS  equiv        6 of 6 items passed, 439 s
   PASS  gatesim      24 of 24 items passed, 527 s
   PASS  rtl          7 of 7 items passed, 656 s
   PASS  drc          3 of 3 items passed, 683 s
   PASS  mutants      2 of 2 items passed, 757 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 131 s
   SIGNOFF PASS rpe_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   XCHECK PASS: no control output unknown for 400 clk_lnk cycles after reset
   SCAN PASS: all eight chains shift
   checks: all passed
   test-acklat              pass     1.0 s  ack_latency_cycles 7
   VIEWS PASS

``signoff run signoff/rpe.toml --release -j 10`` (25 minutes)::

   PASS  slack        36 of 36 items passed, 213 s
   PASS  drc          3 of 3 items passed, 682 s
   PASS  faults       6 of 6 items passed, 450 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff run signoff/rpe_eco1.toml --release -j 10`` (18 minutes)::

   PASS  frozen       6 of 6 items passed, 170 s
   PASS  slack        36 of 36 items passed, 199 s
   PASS  drc          3 of 3 items passed, 799 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 186 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_sustained_beats_per_kcycle=1000 bench_ack_latency_cycles=7 synth_cells=37920 die_area_um2=25604 core_area_um2=24903 cell_area_um2=7992.3 wire_length_um=3.3495e+05 power_mw=97.846 period_ns=1 setup_slack_ns=0.075043 hold_slack_ns=0.017053 timed_endpoints=44802 exceptions=10 excepted_endpoints=1044 max_delays_ns=1
   SIGNOFF PASS rpe_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The frozen check reported no change in ports, pins, pin order, outline,
placement or clock trees, and the goals held the plan's change: cells added 3,
removed 0, resized 0, moved 0, nets rerouted 9 (8 to 16). On the patched copy
the bench passed 16 of 16 items, coverage was 98.84% of lines and 97.72% of
branches, and mutants 28 of 30 and 20 of 20. The one fault of the ECO
configuration, the checker's gating put back into the patch, failed the run
``test=errors,crc_count``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0.1 (r016, and this run)
     - ECO 1
   * - setup slack, worst
     - +75.0 ps, ``u_crc.sum_residue[11]`` (SS)
     - +75.0 ps, the same path
   * - hold slack, worst
     - +17.1 ps, ``u_scanner.g_slot[1].g_entry[0].g_reg.seg[21]`` (FF)
     - +17.1 ps, the same path
   * - setup at the CRC verdict, worst of three slots (SS)
     - +541.1 ps
     - +541.1 ps
   * - power (workload)
     - 97.85 mW
     - 97.85 mW
   * - IR drop VDD, VSS
     - 1.23%, 1.09%
     - 1.23%, 1.09%
   * - insertion clk_lnk, divided (SS, without and with derates)
     - 313, 321 ps (329, 337)
     - 313, 321 ps (329, 337)
   * - largest skew (SS, without and with derates)
     - 46 ps (76)
     - 46 ps (76)
   * - SLVT share, utilization
     - 3.29%, 52.89%
     - 3.29% of 50,575 cells, 52.89%
   * - cross-ratio report
     - passes
     - passes; one group's figure moved by 1 ps
   * - ack latency on the final netlist
     - 7 cycles
     - 7 cycles

The slack at each changed register is in r017; ``make endpoint-slack`` on the
sign-off's parasitics of this run gave the same figures to the printed digit.

.. image:: img/eco1_region_r018.png

Hand-off views and the scratch top
----------------------------------

Against release 1.0.1's views (r016): the pin table and every SDC, resolved and
top-facing, are the same byte for byte. The LEF keeps every pin and the
outline, and cuts its M1 obstruction rectangles differently over the new cells.
The four timing models grow by 0.131 um2 of area, and their arcs differ by at
most 0.01 ps, the last printed digit. GDS, netlist and SPEF hold the change.

``make top-trial`` on this build::

   TOP TRIAL GEOMETRY PASS
   TOP TRIAL ACCESS PASS
   TOP TRIAL TIMING PASS, OpenSTA: tables in build/top-trial/timing_sta.rst
   top trial: 1052 signal nets, 1052 wired, 0 violations, 0 in the rule check, 0 antenna violations, 0 wiring faults
   TOP TRIAL ROUTE PASS
   top trial: all passed

The timing part also passed with the router's own timer reading the models,
in ``build/top-trial/timing.rst``, with the same tables. Every port group times
within 3.4 ps of the flat block (setup -2.4 to +0.9,
hold -3.4 to -0.1 ps over both modes and corners), with no hold slack
optimistic. The tables differ from r016's in one figure, the fabric ready hold
difference at the slow corner (-3.2 against -3.3 ps).

What failed or was not checked
------------------------------

- Nothing failed in this run.
- The CRC verdict is not the block's worst setup path in this design; its
  slack stays at about 540 ps. The worst path is the CRC combine one cycle
  earlier, which the ECO does not touch.
- The one packet judged unlike 1.0.1 after a write that sets ``LNK_CTRL`` bit 0
  is open until the customer agrees (review row E4).
