r026: the second release run of 1.3, stopped by the idle power
==============================================================

A fresh clone at cc3414b, with the locked folder beside it: ``make signoff
FLOW_THREADS=8 SIGNOFF_FLAGS="-j 7 --record"``. Against r025 it carried the
ECO stage's trim of the divided trees (ef28cee) and documents.

The flow's ECO stage trimmed clk_mem as it had on r025's copy: seven tree
cells from SLVT to RVT, 82.4 ps with derates before and 71.9 ps after, by the
stage's own extraction (FLW-62, FLW-63). clk_fab stood at 56.4 ps and was not
touched.

Both sign-offs passed, side by side on one database:

::

   SIGNOFF PASS rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS rpe_900ps: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   figures (1.0 GHz): power_mw=89.243 setup_slack_ns=0.18348 hold_slack_ns=0.013167
   figures (900 ps):  power_mw=99.013 setup_slack_ns=0.086476 hold_slack_ns=0.013167

Every own check passed at both grades (``checks: all passed at 1000ps
900ps``): clk_mem's skew with derates 73 ps at the slow corner, 75 ps for the
clk_lnk to clk_mem pairs, utilization 53.58%, SLVT 6.68%, the gates by their
registers (median 0.5 um, at most 7.4 um), 36 complete spare groups, reset and
gate enables known within 400 cycles on the final netlist, eight chains
shifting. The ack latency run on the final netlist gave 7 cycles.

Then ``make power-idle`` redid the layout from the floorplan: it calls itself
once a grade with ``GRADE`` on its command line, and the stamps counted every
variable on make's command line that the project did not list as its own, so
``GRADE=1000ps`` read as a new flow setting. The run was stopped in the clock
tree stage. The ECO stage's folder, which the sign-off had read, was still
whole; the stages before it had been overwritten by the same flow with the
same inputs. The release sign-off of both configurations, started on the
build beside the own checks, finished on the untouched final database:

::

   SIGNOFF PASS rpe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS rpe_900ps: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The fix leaves the grades' and runs' own variables out of the stamps (commit
9e7f465), and ``make check-flow-settings`` in CI fails when one of them
reaches the stamps again (cc5b55e). The idle power, the hand-off views and the
pictures were then run on a copy of this run's final database, with the views'
and the idle power's inputs pointed at the copy, to try the rest of the target
before the next release run; r027 is that release run, from a clean clone.
On the copy the idle power gave 76.54 mW at 1.0 GHz and 84.92 mW at 900 ps,
the views of both grades were made and checked (``VIEWS PASS`` at each
grade), the pictures were drawn, and ``make top-trial`` passed at both grades
(every port group within 2.1 ps of flat in setup and 4.8 ps in hold, no hold
optimistic, with both timers). r027's final DEF and netlist came out byte for
byte the same as this run's.
