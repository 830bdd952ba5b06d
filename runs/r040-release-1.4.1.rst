r040: release 1.4.1
===================

Release 1.4.1 is release 1.4 with three RTL assertions qualified for test
mode. r040 is its release run: ``make signoff FLOW_THREADS=6 SYNTH_THREADS=6
SIGNOFF_FLAGS="-j 4 --record"`` in a fresh clone at a4b832c with the locked
folder beside it, then ``signoff run --release`` on both configurations (with
``-j 3``, beside the sign-off's own runs), ``make cross-ratio-page RUN=r040``
and ``make top-trial``. The commits after a4b832c change documents, the
``eco/`` folder that nothing reads, and the wording of the shift run's pass
lines.

The first start of the same command in that clone had no locked folder beside
it, so its sign-offs reported the lock check as not applicable; they were
stopped a few minutes in, the folder was put beside the clone, and the command
ran again from the start of the sign-off (the layout's stamps had not changed).
Every figure below is from the second start.

The assertion in scan shift
---------------------------

In scan shift on the RTL (``test_mode`` and ``scan_en`` at 1, clk_lnk and
clk_ring at 100 MHz), the packer's assertion that its queue write registers
hold while ``mem_phase`` is low failed at the second clk_lnk edge after
``scan_en`` rose: ``scan_en`` opens the gates of ``hq_wdata``, ``dq_wdata``,
``line_low`` and the management word, so they load at every edge, and in test
mode both divided clocks are clk_lnk, so the rule that the assertion guards
does not apply. The new bench ``tb/scan/rpe_shift_rtl_tb.sv`` (``make
shift-rtl``: SLOTS 3 and 2, two reset orders each, two shifts of 1,400 cycles
with a capture edge between them) showed it before the change, at 7e46524:
in all four runs the simulator reported that assertion
(``rtl/rpe_packer.sv`` line 391, scope ``rpe_shift_rtl_tb.dut.u_packer``)
failed at 655 ns, and the target ended with ``SHIFT RTL FAIL``. At 5a82271
the assertion has ``disable iff (test_enable)``, and the clock generator's two
phase assertions have ``disable iff (test_mode)``; in r040 all four runs
passed::

   shift-rtl SLOTS=3 order 0123: pass ( 2800 edges with scan_en high, the packer's two gates passed 5600 edges)
   shift-rtl SLOTS=2 order 1032: pass ( 2800 edges with scan_en high, the packer's two gates passed 5600 edges)
   SHIFT RTL PASS

and ``make check-bad-shift-rtl`` failed as it must, on the packer's assertion.
The bad input (``tests/faults/shift_stability_unqualified.patch``) is the
packer's assertion as released in 1.4. The other assertions of the RTL were
read and left on in test mode, since their rules are built into the logic or
are invariants of state that no clock gate loads; the shift runs exercise them
only with no packet traffic.

The netlist is 1.4's
--------------------

Release 1.4's files are not kept in the repository, so 1.4 was built again on
this machine from 7e22f7f (the last commit before the change, whose build
inputs are d8b943d's), to the final database. Against that build:

- synthesis of a4b832c writes the same ``rpe.v`` and word-level reference byte
  for byte (sha256 of ``rpe.v`` f94be000...b467e7);
- the equivalence check of the new RTL's reference against 1.4's final netlist,
  ``make equiv PLACED_NETLIST=<1.4's 6_final.v>``, found them equivalent
  (exit 0) in strict mode, register by register, with ``scan_en`` held at 0,
  in 14 s, with the 24 lockup latches taken as buffers, as in the placed
  netlist's proof;
- r040's final DEF, routed netlist and SPEF are 1.4's byte for byte, and its
  GDS differs only in the date stamps of its 269 library and structure
  records;
- the 24 hand-off files of ``make handoff`` are 1.4's byte for byte, but for
  the GDS's date stamps.

The layout picture ``runs/img/floorplan_r039.png`` is this layout: the picture
that r040 drew differs from r039's only in its title. The cross-ratio pages
that ``make cross-ratio-page RUN=r040`` wrote differ from r039's only in the
commit they name, so they are not added again.

Sign-off
--------

Both configurations gave SIGNOFF PASS with nothing pending, and again with the
release bars::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 545 s
   PASS  faults       8 of 8 items passed, 266 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rpe_900ps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rpe_900ps: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The recorded figures equal r039's in ``runs/signoff.csv`` to the last digit
(setup +0.17112 and +0.07412 ns, hold +0.01712 ns, power 87.951 and
97.585 mW, 55,497 timed endpoints), and the release bars' record check
compared them (17 of 17 passed at each grade). Before the sign-off, ``make signoff`` ran the
unit bench and its two bad inputs, the RTL shift run and its bad input, and
the roll-in proof and its bad input, all as expected.

Own checks and the rest
-----------------------

``checks: all passed at 1000ps 900ps``, with r039's figures: clk_lnk insertion
346 ps with derates (margin 4 ps of 10 planned), divided 345 ps; skew clk_lnk
71, clk_mem 67, clk_fab 57, clk_ring 45 ps, pairs at most 65 ps, test mode
75 ps; utilization 51.92%; SLVT 6.53% of 43,291 cells; 110 gates, median
0.5 um and at most 10.3 um from their registers' centre; 38 spare groups of
570 cells, every row point within 19.8 um of a complete group; no control output or gate enable unknown after reset on the RTL and
the final netlist; ``SCAN PASS: all eight chains shift``. The ack latency on
the final netlist is 7 cycles, the idle power 76.388 mW at 1.0 GHz and
84.757 mW at 900 ps, and the views check gave ``VIEWS PASS`` at both grades.

Top trial
---------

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
worse, in all four tables, as in r039. Its first start stopped after the
route had passed, at the step that shrinks the route picture, because this
machine lacked pngquant (a required tool in the README); with it installed the
same command passed.

What was not checked
--------------------

The comparison with 1.4 is against 1.4 built again here, not against the
files handed off with it; r039's DEF was r038's byte for byte, and the figures
of this build equal r039's. The RTL shift run has no packet traffic, and
capture with traffic in test mode is not one of the block's modes. As in 1.4,
no test pattern generation runs, the figures that rest on the macros'
typical-only views are estimates, and no sign-off ran on a merged top.
