r019: clock gates at the locked outline
=======================================

This run took the first clock-gated RTL (df6985e: 94 gates on 5,888 flops)
through the layout flow at the locked outline of 173 x 148 um, in the working
build, and decided three things: how the gates hang in the clock trees, how the
scan chains treat them, and that the outline had to be drawn again. The flow
was rerun from the clock tree stage for each tree trial. On the last layout,
``signoff run signoff/rpe.toml --only timing,power,clocks`` passed every item.
The power goals (db4f83e) were written into the configuration before any
power figure of the gated design was read. This run did not judge them.

.. image:: img/floorplan_r019.png
   :width: 600

Clock trees
-----------

As leaf sinks of the clk_lnk tree, the gates put their registers 77 ps after the
ungated ones at the slow corner (mean 406.8 against 329.3 ps, placement
estimate on the tree stage's database), since each gated register also sees the
gate and a small tree below it. Hold repair found 8,061 endpoints and stopped at
its buffer limit of 7,942. Moving each gate's
clock pin up the tree to an earlier net broke the slew limit at the gates
(325 ps at ``u_packer.g_low[1].u_gate.u_icg/CLK``, the ECO's slew check), and
dropping the root buffer below each gate while keeping the gate near its
registers left gates 123 ps from their target. Both trials were stopped.

The gates then got a tree of their own, ``clk_gate_root``, beside clk_lnk's,
balanced against the other trees by the mean arrival at the gated registers.
The routed trial::

   [INFO FLW-0034] tree clk_lnk_root: mean arrival 306.8 ps at the slow corner, routed
   [INFO FLW-0034] tree clk_gate_root: mean arrival 306.8 ps at the slow corner, routed
   [INFO FLW-0041] gated registers: gates' means 293.2 to 326.6 ps, routed

Hold repair still found 6,467 endpoints, stopped at its limit of 7,969 buffers,
and global route added 3,129 more. The tree stage's buffers sat mostly on scan
links into gated flops (3,092 of 7,969), where a chain stitched by location
alternated between flops of different gates, whose clock paths part at the pin.
With each gate's flops kept together in the chains, hold repair found 2,856
endpoints and inserted 5,716 and then 941 buffers, 6,657 in all against 7,127
in release 1.1.

Sign-off
--------

``signoff run signoff/rpe.toml --only timing,power,clocks -j 8``::

   PASS  slack        36 of 36 items passed, 170 s
   PASS  power        4 of 4 items passed, 307 s
   PASS  clocks       22 of 22 items passed, 680 s
   figures: power_mw=89.684 period_ns=1 setup_slack_ns=0.078189 hold_slack_ns=0.012169 timed_endpoints=44990 exceptions=10 excepted_endpoints=1044 max_delays_ns=1

.. list-table::
   :header-rows: 1

   * - figure
     - r018 (release 1.1)
     - r019
     - plan
   * - ``power_mw``
     - 97.85
     - 89.68
     - 89.4
   * - ``clock_power_mw``
     - 5.67
     - 3.75
     - 3.5
   * - ``sequential_power_mw``
     - 13.47
     - 8.76
     - 7.4
   * - ``combinational_power_mw``
     - 9.47
     - 7.95
     -
   * - setup slack (ps)
     - +75.0
     - +78.2
     -
   * - hold slack (ps)
     - +17.1
     - +12.2 (shift, FF)
     -
   * - worst setup at a gate's ``ENA`` (ps)
     -
     - +154.1 (``u_stage.g_header[13]``)
     -
   * - idle power (``make power-idle``, with the allowance)
     - 85.4
     - 76.6
     - 76.2
   * - cells and taps, routed
     - 54,121
     - 46,392
     -
   * - utilization, routed
     - 52.89%
     - 49.3%
     - 50 to 54%

The total met the plan, but the flops kept 1.4 mW more than expected. A gated
ring flop drew 0.32 uW: its D pin follows its bank's write data on every write
to any of the bank's 16 rows, which the removed select had held. The shift
reports hold paths launched at gated ring flops with the clock through the gate
(``u_stage.g_bank[0].g_row[2].u_gate.u_icg/GCLK ^``), so the sign-off times the
gated registers in shift although the constraints hold ``scan_en`` at 1.
``make equiv`` proved the placed netlist equal to the RTL with the gates in.

What followed
-------------

- Utilization fell out of the window, so the L was drawn again for 52% at
  165.5 x 148 um (df448fe). A trial there routed at 52.0% with the placed
  design at 47.9%.
- The ring's write data go to its rows by group of four, held at zero outside
  the written group, and the entry tags got gates of their own (d90f1dd).
- The chains start on ungated flops (cfed3ef). Four of the eight had started on
  gated flops, so the shift timing model would have lost their ``scan_in``
  arcs.
- A first clean-clone run at the new outline stopped in the ECO stage with
  eight pins at 393 ps on test_mode nets that repair had split. The ECO now
  chains every test_mode net that is over the limit (6f7d2d9).

Not run here: the rest of the sign-off, the own checks, the hand-off views.
