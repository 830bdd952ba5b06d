r012: the hand-off views tried at a scratch top
================================================

We tried the hand-off views the way the top-level owner will use them, at a
scratch top (``make top-trial``, outside CI). This run is ``make top-trial`` on
the views of r011 (commit 83ce9b7), with ``FLOW_THREADS=4``, in under a minute.

The trial has three parts, each in sessions of its own. The geometry part
reads the kit's technology and cell LEFs and the abstract, places the block as
a fixed instance 17.28 um inside a scratch die, and fills the notch with a
placement blockage and routing obstructions on M1 to M7, standing for the
PHY's lane-adaptation block. The outline and notch come from the abstract's
OVERLAP shape, and each pin's edge from the flow's pin order script. The
access part links a scratch top netlist around the abstract in the same die
and runs the router's pin access search. The timing part reads each mode's
timing model at each corner as one cell of a top, one corner a session, with
the top-facing constraints, and compares every port's setup and hold slack
with the flat block (the hand-off netlist and SPEF, same corner, the block's
resolved SDC).

First trial and fixes
---------------------

A first trial, on the views of the 175 x 150 um layout (commit 2215666), found
five faults in the views:

- Every signal pin lay wholly under the block's own obstruction on its layer,
  and the 292 pins on the notch's sides, which stand 0.096 um back from the
  notch edge, were shut off from it. The abstract writer's grown obstruction
  covered them before the outline step clipped it to the L.
- In the func models the DRAM and fabric arcs were written against clk_lnk,
  and ``dram_clk`` and ``fab_clk`` had no timing group.
- The reset pins' setup arcs took off the clock latency that the SDC's
  ``set_max_delay 1000 -ignore_clock_latency`` ignores, 257 ps (slow) and
  156 ps (fast) optimistic.
- The resolved SDC counts the clk_lnk and clk_ring budgets from register
  pins inside the block, which the model lacks, so at the top they moved by
  up to 317 ps (slow) and 185 ps (fast).
- The models carry no derates.

Since then the outline step cuts an opening through the obstruction from each
signal pin to its edge, two tracks wider than the pin on each side (one track
left 651 pins without access, because the router keeps 72 nm from a wide
obstruction), and the views check fails on a covered or shut-in pin. ``make
handoff`` writes top-facing constraints for each mode and corner, in which
every budget counts from the clock port, moved by the reference register's
arrival at that corner, and each reset pin's bound is lowered by the block's
internal clock latency to its synchronizer. Outputs are moved by the early
arrival for setup and the late arrival for hold, which is pessimistic. The
other rule gave ``tx_*`` 19.5 ps of optimism, because the flat block credits
the clock path that the launching register shares with the reference pin.

Geometry and access
-------------------

::

   top trial: outline 173.000 by 148.000, notch (118.000, 83.000, 173.000, 148.000), 1052 signal pins
   top trial: 292 signal pins stand back from their edge behind an opening
   top trial: nothing of the block in the notch: pass
   top trial: every signal pin on its specified edge: pass
   top trial: every signal pin reachable from outside: pass
   top trial: supply pins on M7 only: pass
   top trial: pin table in step with the pin order: pass
   TOP TRIAL GEOMETRY PASS
   top trial: the router reaches every signal pin: pass
   TOP TRIAL ACCESS PASS
   TOP TRIAL TIMING FAIL: 36 findings over 5 ps, tables in build/top-trial/timing.rst

Port timing
-----------

"Model" is the largest difference of the model's slack at the top, with the
top-facing constraints, from the flat block's with the same constraints, which
is the model's own error. "Budget" is the largest difference from the flat
block with its resolved SDC, which adds the change of reference. Both are in
ps, setup / hold, over the group's ports.

.. list-table::
   :header-rows: 1

   * - ports (budget)
     - func slow, model
     - func slow, budget
     - func fast, model
     - func fast, budget
   * - ``phy_*``, ``lnk_sync`` (in, 400 ps)
     - -0.6 / +0.6
     - -0.6 / +0.6
     - -1.0 / +0.9
     - -1.0 / +0.9
   * - ``scan_in`` (in, 300 ps)
     - -1.8 / +2.3
     - -1.8 / +2.3
     - -2.4 / +2.5
     - -2.4 / +2.5
   * - ``ring_in_*`` (in, 2500 ps)
     - +0.3 / -0.2
     - +0.3 / -0.2
     - +0.1 / -0.1
     - +0.1 / -0.1
   * - ``tx_*`` (out, 450 ps)
     - -0.2 / -0.4
     - -37.2 / -37.3
     - -0.2 / -0.3
     - -21.1 / -21.0
   * - ``ring_out_*``, ``scan_out`` (out)
     - +0.6 / -0.5
     - -43.3 / -42.2
     - -0.4 / -0.3
     - -23.6 / -23.2
   * - ``rst_*`` (max delay 1000 ps)
     - see below
     - -3.2 / not timed
     - see below
     - -2.0 / not timed
   * - ``dram_*`` outputs (800 ps)
     - -1699.0 / +682.7
     - -1699.0 / +682.7
     - -1614.6 / +605.9
     - -1614.6 / +605.9
   * - ``dram_ready`` (900 ps)
     - -1287.1 / +301.1
     - -1287.1 / +301.1
     - -1364.0 / +385.8
     - -1364.0 / +385.8
   * - ``fab_*`` outputs (2000 ps)
     - -3708.7 / +694.6
     - -3708.7 / +694.6
     - -3623.6 / +616.6
     - -3623.6 / +616.6
   * - ``fab_ready`` (2000 ps)
     - -3215.1 / +291.4
     - -3215.1 / +291.4
     - -3293.4 / +376.8
     - -3293.4 / +376.8

In shift, every group agrees within 2.5 ps for the model's own error at both
corners, and the outputs read up to 42.2 ps (slow) and 23.2 ps (fast)
pessimistic against the block's resolved SDC, by the output rule above. For the
resets the model-only column means little: the top-facing constraints lower
the reset bounds for the model's sake, so the flat block read with them is
that much tighter. Against the block's own bound the model is within 3.2 ps.

Findings
--------

- The DRAM and fabric interfaces in func cannot be carried by the timing
  models. The router's model writer takes only a corner or scene and the
  library and cell names, and writes the DRAM and fabric arcs as falling-edge
  arcs of clk_lnk, with ``dram_clk`` and ``fab_clk`` as clock pins without a
  timing group and no generated clock. With the forwarded clocks' definitions
  taken out the result was the same. Setup reads up to 3.7 ns wrong, and hold
  up to 0.7 ns optimistic, so a top that used the models there would hide
  hold misses. These two interfaces must be timed flat, from the block's
  netlist and SPEF with ``rpe_func.sdc``. In shift, where the test mux passes
  clk_lnk straight through, the writer gives ``dram_clk`` a combinational arc
  and the models serve.
- The output budgets of the top-facing constraints read up to 43.3 ps (slow)
  and 23.6 ps (fast) pessimistic, never optimistic.
- The top was not routed. Reachability rests on the geometric rule and on the
  router's pin access search only.
- The notch pins stand 0.096 um back from the notch edge behind their
  openings, so the top must route a short stub to them; they do not connect by
  abutment.
