r008: the same design again, with the locked limits beside it
=============================================================

Commit c5b8017 differs from r007's c2aac81 only in documents, the hand-off
scripts' structure and the checks' bad-input list, so its layout must come out
the same. This run is ``make signoff SIGNOFF_FLAGS="-j 10" THREADS=8
FLOW_THREADS=8`` in a fresh clone with the locked limits' folder beside it, so
the sign-off also compares the lock and r007's recorded figures. It took
33 minutes from an empty build folder.

The tree balance, the sign-off's figures and every own check came out as in
r007, to the last digit that the reports print:

::

   [INFO FLW-0035] tree clk_lnk_root: 6 delay cells, mean arrival 303.8 ps against 303.8
   PASS  lock         2 of 2 items passed, 0 s
   OPEN  sdc          19 of 21 items passed, 750 s
   PASS  faults       6 of 6 items passed, 239 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... cell_area_um2=7811.7 wire_length_um=3.3076e+05 power_mw=97.508 period_ns=1 setup_slack_ns=0.049442 hold_slack_ns=0.006807 ...
   SIGNOFF OPEN rpe (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels
   checks: all passed
   VIEWS PASS

So the build repeats exactly with the thread counts pinned, and the only open
item is still the scan ports' functional-mode delays, for which the locked
limits give no budget.
