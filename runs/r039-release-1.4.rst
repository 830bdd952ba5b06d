r039: release 1.4
=================

Release 1.4 rolls ECO 2 into the RTL and brings the routed area to the
specification's 52% at 1.3.1's outline, pins and macro placement. r039 is its
release run: ``make signoff FLOW_THREADS=6 SYNTH_THREADS=6 SIGNOFF_FLAGS="-j 4
--record"`` in a fresh clone with the locked folder beside it, started at
af8cb0b. The roll-in proof's bad input then failed for its own reason (with
the late copy unread, synthesis drops the register, so the proof's copy had
none to rename), and after two commits to the proof's make rules (ee513d0,
84f19fd) the same command went on in the same clone. The layout's stamps did
not change, so nothing of the layout was built again, and its DEF is r038's
byte for byte. After the run, ``make handoff`` at d8b943d added the scan chain
list to the views, ``signoff run --release`` ran on both configurations and
``make top-trial`` at both grades.

Sign-off
--------

Both configurations gave SIGNOFF PASS with nothing pending, 29 groups each
(frozen, antenna, rebuilt, levels and record not applicable), and 30 with the
release bars::

   SIGNOFF PASS rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rpe_900ps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rpe_900ps: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       8 of 8 items passed, 489 s
   PASS  goals        5 of 5 items passed, 0 s

The faults include the new one, the sequence checker judging and counting by
its own cycle's enable as in 1.3, which the bench run ``errors,crc_count``
catches. Before the sign-off, ``make signoff`` ran the unit bench and its two
bad inputs, and the roll-in proof::

   unit_gated: failed as expected (UNIT FAIL)
   unit_late_removed: failed as expected (UNIT FAIL)
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register ...
   equiv_rollin_fault: failed as expected (NOT-EQUIVALENT)

Area
----

.. list-table:: Routed area by class, um2 (``make area-classes``)
   :header-rows: 1

   * - class
     - 1.3.1 (r029)
     - 1.4 (r039)
     - change
   * - logic at synthesized size
     - 2,464.7
     - 2,477.3
     - +12.6
   * - flops
     - 3,786.6 (10,384)
     - 3,786.6 (10,385)
     - 0.0
   * - clock gates
     - 30.5
     - 30.5
     - 0.0
   * - clock tree
     - 280.8 (1,234 cells)
     - 219.9 (974)
     - -60.9
   * - setup buffers and upsizing
     - 190.4
     - 191.2
     - +0.8
   * - hold buffers
     - 608.9 (7,733)
     - 361.4 (5,129)
     - -247.5
   * - slew, capacitance and fanout buffers
     - 8.0
     - 0.5
     - -7.5
   * - port buffers
     - 78.7
     - 73.4
     - -5.3
   * - tie cells
     - 33.8 (772)
     - 0.7 (16)
     - -33.1
   * - taps
     - 103.5
     - 103.5
     - 0.0
   * - spares
     - 71.4 (540)
     - 75.3 (570)
     - +3.9
   * - macros
     - 3,183.5
     - 3,183.5
     - 0.0
   * - total
     - 10,841.1 (53.58%)
     - 10,503.8 (51.92%)
     - -337.3

The utilization check reads 51.92% against 50 to 52%. Placed (before the
trees, hold and routing) the design held 9,910.6 um2. The cells number 43,291
placed (sign-off count, taps and fill out) against 46,782 in 1.3.1, and the
SLVT share is 6.53% (1.3.1: 6.68%).

Timing
------

Worst slack by path class in the functional mode (``scripts/slack_classes.py``
on the sign-off's timing tables), 1.3.1 from r029's ECO configurations:

.. list-table::
   :header-rows: 1

   * - class (setup at the slow corner / hold at the fast corner, ps)
     - 1.3.1 at 1.0 GHz
     - 1.4 at 1.0 GHz
     - 1.3.1 at 900 ps
     - 1.4 at 900 ps
   * - expected-sequence loop
     - +178.6 / +19.1
     - +184.1 / +19.9
     - +81.6 / +19.1
     - +87.1 / +19.9
   * - gate enables
     - +208.8 / +138.7
     - +196.5 / +137.1
     - +111.8 / +138.7
     - +99.5 / +137.1
   * - tx outputs
     - +307.0 / +67.3
     - +304.0 / +63.7
     - +210.0 / +67.3
     - +207.0 / +63.7
   * - other output ports
     - +278.3 / +23.4
     - +251.6 / +24.0
     - +231.3 / +23.4
     - +204.6 / +24.0
   * - queue writes from the packer
     - +252.9 / +19.7
     - +331.8 / +21.7
     - +158.9 / +19.7
     - +237.8 / +21.7
   * - other macro inputs
     - +309.6 / +19.1
     - +276.7 / +21.4
     - +115.6 / +19.1
     - +82.7 / +21.4
   * - token return
     - +286.5 / +37.6
     - +222.4 / +30.8
     - +189.5 / +37.6
     - +125.4 / +30.8
   * - staging
     - +187.2 / +18.4
     - +175.6 / +17.1
     - +90.2 / +18.4
     - +78.6 / +17.1
   * - CRC
     - +183.5 / +19.0
     - +174.4 / +18.5
     - +86.5 / +19.0
     - +77.4 / +18.5
   * - rest of the sequence checker
     - +177.4 / +19.4
     - +201.0 / +19.5
     - +80.4 / +19.4
     - +104.0 / +19.5
   * - scanner
     - +258.7 / +17.3
     - +223.7 / +18.0
     - +161.7 / +17.3
     - +126.7 / +18.0
   * - packer
     - +205.2 / +17.5
     - +171.1 / +19.1
     - +108.2 / +17.5
     - +74.1 / +19.1
   * - dispatchers
     - +289.0 / +15.5
     - +285.2 / +18.5
     - +122.1 / +15.5
     - +91.2 / +18.5
   * - registers, counters and ring
     - +211.0 / +17.7
     - +172.3 / +19.1
     - +114.0 / +17.7
     - +75.3 / +19.1
   * - other
     - +304.4 / +19.8
     - +273.3 / +20.6
     - +207.4 / +19.8
     - +176.3 / +20.6

The worst setup path at both grades is now in the packer
(``u_packer.line_ptr[2]`` to ``line_rows[12]``): +171.1 ps at 1.0 GHz and
+74.1 ps at 900 ps, against +177.4 and +80.4 ps in 1.3.1. Setup repair worked
to 25 ps in place of 40, and the flow's final report read +64.9 ps at 900 ps,
so the grade gave up 6.3 ps of its worst slack, and the macro inputs, the
token return and the registers 33 to 64 ps of theirs, for area. Hold is
+17.1 ps at the fast corner in both modes (1.3.1: +15.5 functional, +13.2 in
test mode), at a scan input of the staging ring.

Clocks
------

The own clock check with the sign-off's parasitics, slow corner, with
derates (the margin column came after the run, from ca57a48, and was run on
r039's database)::

   func  | insertion, clk_lnk tree | 9043 | 346 | 350 | pass | margin 4 ps of 10 planned, latest u_stage.ring[1529]
   func  | insertion, divided tree | 1176 | 345 | 420 | pass | margin 75 ps of 10 planned
   func  | skew, clk_lnk group     | 9041 |  71 |  80 | pass | margin 9 ps of 5 planned
   func  | skew, clk_mem group     | 1005 |  67 |  80 | pass | margin 13 ps of 5 planned
   func  | skew, clk_fab group     |  171 |  57 |  80 | pass | margin 23 ps of 5 planned
   func  | skew, clk_lnk to clk_mem pairs | 1010 | 65 | 80 | pass | margin 15 ps of 5 planned
   shift | skew, clk_lnk group     | 10217 | 75 |  80 | pass | margin 5 ps of 5 planned

.. list-table::
   :header-rows: 1

   * - figure, with derates
     - 1.3.1 (r029)
     - 1.4 (r039)
   * - clk_lnk insertion
     - 346 ps
     - 346 ps
   * - divided insertion
     - 359 ps
     - 345 ps
   * - skew, clk_lnk / clk_mem / clk_fab / clk_ring
     - 71 / 73 / 58 / 44 ps
     - 71 / 67 / 57 / 45 ps
   * - largest cross-ratio pair skew
     - 75 ps
     - 65 ps
   * - skew in test mode
     - 79 ps
     - 75 ps

Every skew is now at least 5 ps inside its limit in both modes. clk_lnk's
insertion is 4 ps inside its limit against the 10 planned: its latest sinks
are staging ring registers behind their gates, and the gates' aim 4 ps early
(r032 on) and the smaller leaves did not move them. This is listed open.

Power, IR drop and the rest
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3.1 at 1.0 GHz
     - 1.4 at 1.0 GHz
     - 1.3.1 at 900 ps
     - 1.4 at 900 ps
   * - power at the workload (goal)
     - 89.245 mW
     - 87.951 mW (89.25)
     - 99.015 mW
     - 97.585 mW (99.02)
   * - clock tree (goal)
     - 3.901 mW
     - 3.648 mW (4.0)
     - 4.318 mW
     - 4.041 mW (4.45)
   * - flops (goal)
     - 7.888 mW
     - 7.867 mW (8.0)
     - 8.749 mW
     - 8.725 mW (8.9)
   * - idle power (``make power-idle``)
     - 76.540 mW
     - 76.388 mW
     - 84.922 mW
     - 84.757 mW
   * - static IR drop, VDD
     - 1.23%
     - 1.23%
     - 1.37%
     - 1.37%

The own checks all passed at both grades (``checks: all passed at 1000ps
900ps``): divided clocks, cross-ratio pages ``r039-cross-ratio.rst`` and
``r039-cross-ratio-900ps.rst``, utilization, SLVT share, gate placement (110
gates, median 0.5 um and at most 10.3 um from their registers' centre), spare
cells (38 groups, 570 cells, every row point within 19.8 um of a complete
group), the four-state reset check on the RTL and the final netlist (no
control output and no gate enable unknown for 400 cycles after reset), and
the scan shift on the final netlist::

   SCAN chain 1: 1294 flops, 68 bits compared, 0 wrong
   SCAN PASS: all eight chains shift

``u_seqchk.crc_check_en_late`` is a scan flop of chain 1 (the stitch report,
and the hand-off's ``rpe_scan_chains.txt``). The ack latency on the final
netlist is 7 cycles (bench run ``acklat``).

Hand-off and top trial
----------------------

``make handoff`` wrote both grades' views, and the views check passed for
both (``VIEWS PASS`` twice). Against 1.3.1's views (r029) the pin table is
identical, and the LEF is identical outside its obstructions, line for line
(8,476 lines). The obstructions still cover the L on M1 to M7 (20,108 to
20,638 um2 a layer in 1.3.1, 20,188 to 20,623 in 1.4) and differ only in the
routing near the edges, under the top's layers.

``make top-trial`` placed the views at the scratch top at both grades and
passed every part::

   TOP TRIAL GEOMETRY PASS
   TOP TRIAL ACCESS PASS
   TOP TRIAL TIMING PASS, the router's timer, 1000ps grade
   TOP TRIAL TIMING PASS, OpenSTA, 1000ps grade
   TOP TRIAL TIMING PASS, the router's timer, 900ps grade
   TOP TRIAL TIMING PASS, OpenSTA, 900ps grade
   TOP TRIAL ROUTE PASS

The models read the port groups' setup from 1.7 ps worse to 0.9 ps better
than flat timing of the block's netlist and SPEF, and hold from 4.9 to 0.2 ps
worse (1.3.1: -2.1 to +0.7, and -4.8 to -0.1), so no model is optimistic
about hold.

Endpoint slack in test mode
---------------------------

The own endpoint-slack script timed the test mode's input ports from the
clock edge at the port, where the constraints count from the registers' mean
clock arrival once the trees are built. Its session now reads the parasitics
and marks the trees as built before the constraints, as the sign-off does
(5ec9d43). On r029's ECO database, shift mode, the D pin of
``u_seqchk.ev_crc_err[0]``, with the sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - corner, check
     - before
     - after
     - sign-off
   * - slow, hold
     - -32.1 ps (from ``rst_lnk_n``)
     - +96.3 ps (from ``u_crc.verdict[20]``)
     - +96.3 ps
   * - fast, hold
     - -57.2 ps
     - +36.8 ps (from ``u_crc.verdict[20]``)
     - +36.8 ps
   * - slow, setup
     - 6,515.1 ps
     - 6,180.8 ps (from ``rst_lnk_n``)
     - 6,180.8 ps

The earlier record set the slow corner's -32.1 ps beside the sign-off's fast
+36.8 ps. ``make check-bad-endpoint-slack`` gives the script a test-mode
constraint whose ``rst_lnk_n`` delay has no reference register, and it fails
as it must (``from the clock edge, not the mean arrival, on 1 ports:
rst_lnk_n``). The functional mode's figures and the other clock checks on
that database did not change.

What was not checked
--------------------

No test pattern generation runs for this block, so the change in fault
coverage is not measured. The figures that rest on the macros' typical-only
views (their paths, power and IR drop) are estimates. No sign-off ran on a
merged top.
