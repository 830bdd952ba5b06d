Runs
====

Each row is a run that decided something. Slack is at the slow corner (SS) in
ps, with ideal clocks before the clock tree; hold is the worst at the fast
corner. Utilization is cells, taps and macros over the L's core area.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - clk_lnk WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - utilization
   * - r001
     - 539d6a3 and the first link units
     - synthesis
     - not timed
     -
     -
     -
     -
     - 33,120
     -
   * - r002
     - 5bd3cf7 and the first constraints and flow
     - placement
     - +62.7
     - 0
     - +2.4
     - 0.098 (placement)
     - not routed
     - 45,607 placed
     - 47.9%
   * - r003
     - 500aced
     - placement
     - +78.2
     - 0
     - +5.5
     - 0.098 (placement)
     - not routed
     - 46,293 placed
     - 48.4%

   * - r004
     - 161036f
     - whole sign-off
     - +77.7
     - 0
     - +14.5
     - 14 (global route)
     - 0
     - 52,312 placed
     - 50.9%
   * - r005
     - 922d209
     - whole sign-off
     - +36.1
     - 0
     - +8.9
     - 13 (global route)
     - 0
     - 52,455 placed
     - 51.1%
   * - r006
     - 74dc11d
     - whole sign-off
     - +27.3
     - 0
     - +9.1
     - 15 (global route)
     - 0
     - 52,343 placed
     - 51.0%
   * - r007
     - c2aac81
     - whole sign-off
     - +38.8
     - 0
     - +8.7
     - 9 (global route)
     - 0
     - 51,112 placed
     - 50.6%
   * - r008
     - c5b8017
     - whole sign-off, repeat of r007
     - +38.8
     - 0
     - +8.7
     - 9 (global route)
     - 0
     - 51,112 placed
     - 50.6%
   * - r009
     - 1b02b27, outline 173 x 148 um
     - layout, logic and timing sign-off
     - +27.6
     - 0
     - +14.3
     - 4 (global route)
     - 0
     - 51,281 placed
     - 51.7%
   * - r010
     - 1f154b8, repair margins
     - layout, logic and timing sign-off, own checks
     - +65.7
     - 0
     - +19.7
     - 2 (global route)
     - 0
     - 54,121 placed
     - 52.9%
   * - r011
     - 83ce9b7
     - whole sign-off, SIGNOFF PASS
     - +65.7
     - 0
     - +19.7
     - 2 (global route)
     - 0
     - 54,121 placed
     - 52.9%
   * - r012
     - 83ce9b7, r011's views
     - scratch top: geometry and access pass, DRAM and fabric models fail
     -
     -
     -
     -
     -
     -
     -
   * - r013
     - a6f670d, release 1.0
     - whole sign-off and ``--release``, SIGNOFF PASS
     - +65.7
     - 0
     - +19.7
     - 2 (global route)
     - 0
     - 54,121 placed
     - 52.9%

   * - r014
     - 1346ce4, r013's views
     - scratch top routed: 1,052 nets, no overflow, 0 violations
     -
     -
     -
     - 0
     - 0
     -
     -
   * - r015
     - 1346ce4, r013's layout
     - divided interfaces in the models: top trial timing passes
     -
     -
     -
     -
     -
     -
     -
   * - r016
     - 1346ce4, release 1.0.1
     - whole sign-off and ``--release``, SIGNOFF PASS; top trial passes
     - +65.7
     - 0
     - +19.7
     - 2 (global route)
     - 0
     - 54,121 placed
     - 52.9%
   * - r017
     - af17ca1 to 4d4c2e7, ECO 1 in the working build
     - ECO 1 on release 1.0.1's database; its sign-off passes all but ``record``
     - +65.7
     - 0
     - +19.7
     - none (incremental route of 8 nets)
     - 0
     - 54,124 placed
     - 52.9%
   * - r019
     - 9c90aaa, clock gates at 173 x 148 um
     - route and ECO; sign-off of timing, power and clocks passes
     - +70.9
     - 0
     - +19.7
     - 0
     - not judged
     - 46,392 routed
     - 49.3%
   * - r020
     - 6f7d2d9, 165.5 x 148 um, 110 gates
     - whole sign-off: all but ``record`` pass, goals met; own skew, insertion and scan checks fail
     - +81.8
     - 0
     - +19.8
     - 0
     - 0
     - 47,962 routed
     - 52.4%
   * - r021
     - 2987e8b, first release run of 1.2
     - whole sign-off: all but the clock tree power goal pass (pending); own checks, views and top trial pass
     - +115.6
     - 0
     - +19.8
     - 0
     - 0
     - 49,254 routed
     - 53.2%
   * - r022
     - 93f6fa7, release 1.2
     - whole sign-off and ``--release``, SIGNOFF PASS with the power goals met; own checks, views and top trial pass
     - +71.9
     - 0
     - +19.7
     - 0
     - 0
     - 49,351 routed
     - 53.2%
   * - r023
     - 0535842, flow at the 900 ps grade, no spares (and r022 rebuilt, timed at 900 ps)
     - flow to GDS, the sign-off's timing checks at 900 ps: no failing endpoint (r022 at 900 ps: 16, worst −16.3)
     - +59.4 at 900 ps
     - 0
     - +19.7
     - 0
     - 0
     - 49,744 routed
     - 53.2%
   * - r024
     - 74ec3e3, spare cells, scan_en free in test mode
     - whole sign-off at both grades: all but ``crossings`` (test mode resets) and ``record`` pass, goals met
     - +80.2 at 900 ps
     - 0
     - +19.6
     - 0
     - 0
     - 50,282 routed
     - 53.6%
   * - r025
     - 4b49e9d, first release run of 1.3
     - whole sign-off at both grades and ``--release``: SIGNOFF PASS; own clk_mem skew with derates fails (82.8 ps)
     - +71.2 at 900 ps
     - 0
     - +19.7
     - 0
     - 0
     - 50,331 routed
     - 53.6%
   * - r026
     - cc3414b, second release run of 1.3
     - whole sign-off at both grades, own checks and ``--release``: SIGNOFF PASS; the idle power then redid the layout (stamps), stopped
     - +86.5 at 900 ps
     - 0
     - +13.2
     - 0
     - 0
     - 50,331 routed
     - 53.6%
   * - r027
     - cc5b55e, release 1.3
     - whole sign-off at both grades, own checks, ``--release`` and the top trial at both grades: SIGNOFF PASS
     - +86.5 at 900 ps
     - 0
     - +13.2
     - 0
     - 0
     - 50,331 routed
     - 53.6%
   * - r028
     - 5c6a6a2's ECO stage on a copy of r027's build, ECO 2 trial
     - ECO stage, sign-off's logic and timing at 900 ps, own checks at both grades; whole ECO sign-offs stopped (memory, six sign-offs at once)
     - +80.4 at 900 ps
     - 0
     - +13.2
     - none (13 nets rerouted, no violation)
     - 0
     - 50,331 routed
     - 53.6%
   * - r029
     - 5c6a6a2, release 1.3.1
     - 1.3 and ECO 2 signed off at both grades, own checks on the ECO's database, ``--release`` of the ECO configurations and the top trial at both grades: SIGNOFF PASS
     - +80.4 at 900 ps
     - 0
     - +13.2
     - none (14 nets rerouted, no violation)
     - 0
     - 50,331 routed
     - 53.6%
   * - r018
     - 3a1c190, release 1.1
     - whole sign-off of both configurations and ``--release``, SIGNOFF PASS; top trial passes
     - +65.7
     - 0
     - +19.7
     - none (incremental route of 8 nets)
     - 0
     - 54,124 placed
     - 52.9%
   * - r030
     - aee5c4e, the kit's hold buffers and downsizing after the trees
     - routed; sign-off not started (the roll-in proof refused its job)
     - +60.7 in the flow
     - 0
     - not read
     - none over the real tracks
     - 0
     - 47,703 with taps
     - 52.4%
   * - r031
     - b8225a1 (a trial commit, not kept), macro clock buffers one level up
     - routed; the routed-database stage stopped (clk_fab 80.4 ps with derates)
     - not read
     -
     -
     - none over the real tracks
     - 0
     - 47,539 with taps
     - 52.4%
   * - r032
     - b5cbbf0, ties merged, gates aimed early
     - routed
     - +60.4 in the flow
     - 0
     - not read
     - none over the real tracks
     - 0
     - 47,815 with taps
     - 52.5%
   * - r033
     - dbc03d2, macro clock buffers beside the leaf
     - routed; own clock check (clk_lnk to clk_mem pairs 81 ps, FAIL)
     - +62.4 in the flow
     - 0
     - not read
     - none over the real tracks
     - 0
     - 47,699 with taps
     - 52.4%
   * - r034
     - ba37262, ties kept, setup repaired to 25 ps (r035, a trial commit ff6b2be not kept, the same layout)
     - routed; own clock check
     - +38.8 in the flow
     - 0
     - not read
     - none over the real tracks
     - 0
     - 46,926 with taps
     - 52.2%
   * - r036
     - f7f175d (a trial commit, not kept), scan chains by tile
     - routed
     - +37.4 in the flow
     - 0
     - not read
     - none over the real tracks
     - 0
     - 47,100 with taps
     - 52.4%
   * - r038
     - b5f3698, leaf clusters on BUFx12f
     - routed; own clock check
     - +64.9 in the flow
     - 0
     - not read
     - none over the real tracks
     - 0
     - 46,852 with taps
     - 51.9%
   * - r039
     - af8cb0b to d8b943d, release 1.4 (r038's layout)
     - whole sign-off of both grades and ``--release``, SIGNOFF PASS; own checks, hand-off and top trial
     - +74.1 at 900 ps
     - 0
     - +17.1
     - none over the real tracks
     - 0
     - 43,291 (sign-off count)
     - 51.9%
   * - r040
     - a4b832c, release 1.4.1 (1.4's layout, assertions qualified for test mode)
     - whole sign-off of both grades and ``--release``, SIGNOFF PASS; own checks, hand-off and top trial; DEF, netlist and SPEF those of 1.4 built again
     - +74.1 at 900 ps
     - 0
     - +17.1
     - none over the real tracks
     - 0
     - 43,291 (sign-off count)
     - 51.9%

From r004 on, slack is after routing with extracted parasitics and propagated
clocks (from r023 on at the 900 ps grade, which the layout is built for), and overflow counts tracks over the reduced capacity of global routing
(none over the real tracks).

RTL freeze is declared at 922d209 after r005. The outline was drawn at
175 x 150 um with a 55 x 65 um notch until r008, and from r009 on at
173 x 148 um with the same notch, which gives 52% on r007's routed area.
From release 1.2 (after r019) it is 165.5 x 148 um with the same notch, which
gives 52% with the clock gates in.

Records: ``r001-first-synthesis.rst``, ``r002-first-placement.rst``,
``r003-placement-from-clean-checkout.rst``, ``r004-first-route-and-signoff.rst``,
``r005-signoff-after-fixes.rst``, ``r006-macro-clocks-ir-feed-points.rst``,
``r007-trees-on-spef-parasitics.rst``, ``r008-repeat-with-lock.rst``,
``r009-locked-outline-divided-clocks.rst``, ``r010-repair-margins.rst``,
``r011-signoff-pass.rst``, ``r012-views-at-a-top.rst``,
``r013-release-1.0.rst`` with its generated cross-ratio report
``r013-cross-ratio.rst``, ``r014-top-routed.rst``, ``r015-divided-models.rst``, ``r016-release-1.0.1.rst``,
``r017-eco1.rst``, ``r018-release-1.1.rst``, ``r019-clock-gates.rst``, ``r020-new-outline.rst``, ``r021-release-1.2.rst`` with its generated cross-ratio
report ``r021-cross-ratio.rst``, ``r022-release-1.2.rst`` with
``r022-cross-ratio.rst``, ``r023-900ps-trial.rst``, ``r024-spares.rst``,
``r025-first-release-run.rst``, ``r026-release-run-stopped.rst``,
``r027-release-1.3.rst`` with ``r027-cross-ratio.rst`` and
``r027-cross-ratio-900ps.rst``, ``r028-eco2-trial.rst``,
``r029-release-1.3.1.rst`` with ``r029-cross-ratio.rst`` and
``r029-cross-ratio-900ps.rst``, ``r030-hold-cells.rst``,
``r031-macro-taps-one-level-up.rst``, ``r032-ties-and-gate-aim.rst`` (with r033),
``r034-ties-kept-setup-margin.rst`` (with r035), ``r036-scan-order-by-tile.rst``,
``r038-leaf-clusters.rst``, ``r039-release-1.4.rst`` with ``r039-cross-ratio.rst``
and ``r039-cross-ratio-900ps.rst``, ``r040-release-1.4.1.rst`` (whose
cross-ratio pages are r039's). r037 was a release run at r034's commit,
stopped for r038.
