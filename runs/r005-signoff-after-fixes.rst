r005: whole sign-off after the fixes of r004
============================================

Commit 922d209 went from the sources to the GDS in one run of the flow, then
through the whole sign-off with ``--record`` and through the project's own
checks. The fixes of r004 (lockup latches listed, crossings listed, synchronizer
stages kept together in the scan chains, one buffer ahead of the divider flops)
are in.

.. list-table:: Final, extracted, setup at the slow corner and hold (ps)
   :header-rows: 1

   * - clk_lnk
     - clk_mem
     - clk_fab
     - clk_ring
     - hold, fast
     - hold, slow
     - cells and taps
     - utilization
   * - +36.1
     - +30.4
     - +509.7
     - +691.0
     - +8.9
     - +27.0
     - 52,455
     - 51.1%

The entry buffer added about 15 ps ahead of the divided trees, and the tree
balancing moved the ratio sinks into the window again (mean arrivals 301, 307
and 305 ps for clk_lnk, clk_mem and clk_fab). Setup on clk_lnk and clk_mem came
down from +78 and +84 ps to +36 and +30 ps, and the hold repair after the tree
added 5,256 buffers and 417 more at global routing. Global routing ended with
13 tracks over the reduced capacity on 11 gcell edges, and detailed routing and
the ECO stage with no violation.

Clock insertion and skew from the project's own check, in ps without and with
the 5% derates:

.. list-table::
   :header-rows: 1

   * - row
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - insertion, clk_lnk tree (limit 350)
     - 309 / 324
     - 174 / 182
     - 309 / 324
     - 174 / 182
   * - insertion, divided tree (limit 420)
     - 326 / 342
     - 192 / 201
     - 321 / 337
     - 191 / 201
   * - skew, clk_lnk group
     - 40 / 69
     - 19 / 36
     - 52 / 82
     - 36 / 54
   * - skew, clk_mem group
     - 43 / 74
     - 23 / 41
     -
     -
   * - skew, clk_fab group
     - 28 / 58
     - 14 / 32
     -
     -
   * - skew, clk_lnk to clk_mem pairs
     - 55 / 85
     - 36 / 53
     -
     -
   * - skew, clk_mem to clk_lnk pairs
     - 31 / 60
     - 22 / 38
     -
     -

Every row passes without derates, which is how the plan defines the target. With
derates two rows exceed 80 ps: the clk_lnk to clk_mem pairs that end at the data
macros' write clocks (85 ps), because the macro clock buffers hang on leaves up
to 40 um away and arrive about 40 ps after the packer's registers, and the
shift-mode clk_lnk group (82 ps) for the same macro pins against the earliest
lockup latch. Both stand in the pending list. Moving the macro clock buffers onto
nearer leaves, or building the macro branches from their own taps at the
window's middle, is the next fix.

Sign-off:

::

   PASS  placement    4 of 4 items passed, 59 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 79 s
   PASS  structure    7 of 7 items passed, 89 s
   PASS  bench        16 of 16 items passed, 158 s
   PASS  macros       11 of 11 items passed, 209 s
   PASS  crossings    11 of 11 items passed, 231 s
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  coverage     3 of 3 items passed, 315 s
   PASS  electrical   13 of 13 items passed, 323 s
   PASS  parasitics   3 of 3 items passed, 324 s
   PASS  slack        36 of 36 items passed, 337 s
   PASS  corners      11 of 11 items passed, 339 s
   PASS  lvs          7 of 7 items passed, 405 s
   PASS  routing      6 of 6 items passed, 670 s
   PASS  gatesim      24 of 24 items passed, 916 s
   PASS  rtl          7 of 7 items passed, 995 s
   PASS  drc          3 of 3 items passed, 1003 s
   PASS  mutants      2 of 2 items passed, 1051 s
   PASS  power        4 of 4 items passed, 1057 s
   PASS  ir           2 of 2 items passed, 1212 s
   PASS  exceptions   3 of 3 items passed, 1953 s
   PASS  clocks       22 of 22 items passed, 1954 s
   PASS  constrained  19 of 19 items passed, 1954 s
   OPEN  sdc          19 of 21 items passed, 1956 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_sustained_beats_per_kcycle=1000 bench_ack_latency_cycles=7 synth_cells=37557 die_area_um2=26250 core_area_um2=25521 cell_area_um2=7928.6 wire_length_um=3.3157e+05 power_mw=97.557 period_ns=1 setup_slack_ns=0.044264 hold_slack_ns=0.006082 timed_endpoints=44802 exceptions=10 excepted_endpoints=1044 max_delays_ns=1
   SIGNOFF OPEN rpe (not signed off): 26 passed; open: sdc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The sign-off's own slack is +44.3 ps setup and +6.1 ps hold over all modes and
corners, and the power of the workload run is 97.6 mW. The one open item is the
scan ports' functional-mode delays, for which the locked limits give no budget.
The project's own scan shift check traced four of the eight chains of the final
netlist and stopped in the other four at hold buffers it does not follow; that
stands in the pending list too. Not run here: hand-off views (abstract and
Liberty), which the Makefile does not build yet.

Outline at RTL freeze: the routed design fills 51.1% of the L's core, inside the
50 to 54% window, so the outline stays as drawn: a bounding box of 175 x 150 um
with a 55 x 65 um notch at the northeast corner, an L of 22,675 um2 (core
21,944 um2). The sign-off reports the bounding box as its die area, 26,250 um2.
