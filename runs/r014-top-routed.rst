r014: the hand-off abstract routed at a scratch top
===================================================

Until now the pins' reach from a top rested on the geometric rule and on the
router's pin access search (r012). In this run we routed the abstract at the
scratch top. This run is ``make top-trial-route`` on the hand-off views of
r013, outside CI, with the router at 4 threads. The make target took 4 s,
with the geometry part of the top trial and the picture.

The scratch top
---------------

The scratch die is 207.56 x 182.56 um, and the abstract is placed fixed 17.28 um
inside it, as in r012. The notch is filled by a stand-in for the PHY's
lane-adaptation block, a 55 x 65 um macro that ``scripts/top_route_standin.py``
writes from the hand-off pin table. It has one pin facing each of the block's
292 notch pins, on the same track, layer and shape: 146 on M4 on its west edge
and 146 on M5 on its south edge. Since the block's notch pins stand 0.096 um
back from the notch edge, each of these nets is a short stub across that gap.
The stand-in's obstruction covers it on M1 to M7 except for an opening at each
pin, two tracks wider than the pin on each side, the same rule the abstract
follows.

The block's other 760 signal pins (transmit engine, DRAM controller, fabric,
ring and test) each get a top port at the die edge opposite, on the same track
and layer, in the pin table's order. Every net joins two pins, 1,052 nets in
all. Signals are routed on M2 to M7, and M8 and M9 are left to the top's grid.
There is no clock tree at this top, so ``clk_lnk``, ``clk_ring`` and the
forwarded clocks are routed as ordinary signals. The supplies are not routed,
and the block's VDD and VSS straps stay on no net.

The target fails when global routing ends with overflow, when the router
leaves a violation or stops, when the rule check finds a violation after the
route, when the antenna or wiring checks report a fault, when a net has no
wire, or when a net has wire on M8 or M9.

First route and fix
-------------------

The first route was clean, but the router warned that the block and the
stand-in abut with obstructions that meet, which a sign-off rule check of the
merged top would fail unless it opens both macros. Both obstructions ran up to
the shared edge. The abstract's obstructions are clipped to the notch edges on
every layer from M1 to M7, while the block's own metal keeps 41 nm (M2) to
88 nm (M6) back from them, as the abstract of the real metal shows. The first
stand-in drew its obstruction to its own edges in the same way.

The stand-in now keeps its obstruction 72 nm off its edges, which is the
spacing the router keeps from a wide obstruction. The warning went away and
the figures did not change. A real neighbour's abstract in the notch needs the
same clearance, or our abstract should be pulled back from the notch edges by
the margin our metal keeps.

Results
-------

Lines from the router's reports::

   Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Total          2811012         22946            0.82%             0 /  0 /  0
   Total wirelength: 13800 um
   Routed nets: 1052
   Number of violations = 0.
   Total wire length = 13177 um.
   Total wire length on LAYER M4 = 2699 um.
   Total wire length on LAYER M5 = 10478 um.
   Total number of vias = 0.
   detailed_route: wall 0.16 s, cpu 0.35 s, peak 133 MB

.. list-table::
   :header-rows: 1

   * - figure
     - stand-in obstruction at its edge
     - 72 nm off its edge
   * - global route overflow
     - 0
     - 0
   * - global route wire length, vias
     - 13,800 um, 1,432
     - 13,800 um, 1,432
   * - detailed route violations
     - 0
     - 0
   * - rule check after the route
     - not run
     - 0
   * - antenna violations
     - 0
     - 0
   * - wiring faults, nets without wire
     - 0, 0
     - 0, 0
   * - nets with wire on M8 or M9
     - 0
     - 0
   * - detailed route wire length, vias
     - 13,177 um, 0
     - 13,177 um, 0
   * - detailed route wall time (4 threads)
     - 0.2 s
     - 0.16 s
   * - warning that the two macros' obstructions meet
     - yes
     - no

The detailed router drew each net as one straight wire on its pin layer, 17.28 um
across the margin or 0.096 um across the notch gap, with no via. The global
route put some of that length on M2, M3, M6 and M7 with 1,432 vias, which the
detailed route did not follow.

The picture shows 10 um around the notch's inner corner, on M4 and M5 only.
The block is at the lower left and the stand-in at the upper right. The darker
bars are the openings in the two obstructions, and each pin crosses the black
notch edge by its stub. The first rows of pins at the corner are ``lnk_sync``
and ``rst_lnk_n`` on the west side and ``clk_lnk`` and ``phy_valid`` on the
south side.

.. image:: img/top_routed_r014.png

Bad inputs
----------

``make check-bad-top-route`` routes a small L abstract of 20 x 16 um with its
pins on the top's tracks and set back at the notch. It passes beside the
stand-in written for it, and each bad input below must fail for the reason
given. The whole check takes about 8 s.

.. list-table::
   :header-rows: 1

   * - bad input
     - failure
   * - a stand-in pin half a track east of the block's pin it faces
     - the router finds no access point to the stand-in's ``clk_lnk`` and stops
   * - a pin table with a die-edge pin half a track off
     - one violation left, an off-track wire on M4
   * - signal routing on M8 and M9 alone
     - four nets reach the top's grid layers

What was not checked
--------------------

- The supplies were not routed, and there is no M8 and M9 grid at this top,
  so neither the straps over the block nor their spacing to the signal wires
  were tried.
- No timing at the top. Ports were timed through the models in r012.
- The stand-in's pins mirror ours exactly. The lane-adaptation block's real
  abstract may put its pins elsewhere along the edge, which would need jogs
  inside the openings that this run did not exercise.
- The kit has no antenna rules, so the antenna check counts nothing here.
- The rule check is the router's own. No sign-off DRC or LVS ran on a merged
  top, and the GDS was not merged.
- An overflow in global routing was not seen to fail the target, since this
  top is far from congested. The target relies on the router stopping with an
  error on overflow.
