r015: timing models that carry the divided interfaces
=====================================================

The timing models of release 1.0 could not be used for the DRAM controller and
fabric ports in ``func`` (r012). This run is ``make handoff`` and ``make
top-trial`` at commit 1346ce4 on a copy of the release 1.0 build (r013, layout
of a6f670d), so the layout, its database and the sign-off figures are r013's.
Only the views changed.

Cause
-----

In the model writer's functional models ``dram_clk`` and ``fab_clk`` are clock
outputs without a timing group, and every DRAM and fabric arc is a
``falling_edge`` arc of ``clk_lnk`` (``setup_falling`` and ``hold_falling`` for
the ready inputs and the two resets). The arcs' delays are right: they count
from clk_lnk's rising edge through the divider, the mux and the divided tree.
Only the edge is wrong, because clk_mem and clk_fab are defined inverted at
the divider flops.

At the top, the top-facing constraints put generated clocks on the block's
``dram_clk`` and ``fab_clk`` pins, divided from ``clk_lnk``. The router's timer
took them there but found no way from ``clk_lnk`` to the pins, so they arrived
with no latency, and launches came half a clk_lnk period late. That gave the
errors of r012: up to 3.7 ns in setup and 0.7 ns optimistic in hold.

On a small library written for the purpose we then read how the top's timer
takes a clock on a block's output pin. It traces a generated clock's latency
through the block's arcs, a register's clock-to-output arc included, and stops
the master clock at that pin, so only the forwarded clock reaches a flop
behind it. It reads no ``generated_clock`` group of a Liberty cell (no clock
was made). It accepts internal pins in a cell and times through them, but an
SDC cannot name them.

Candidates
----------

- A generated clock described in the model. The top's timer ignores it, so
  this was dropped without a model.
- The DRAM and fabric arcs related to the forwarded clock's own pin. Launch and
  capture then share the path up to that pin, and the top would credit the
  clock reconvergence of the part from the mux to the port (about 45 ps) that
  the block does not share. With 5% derates that is about 4.5 ps optimistic in
  setup or hold. Dropped, since hold may not be optimistic.
- The arcs on clk_lnk's rising edge, with the divider's phase and a multicycle
  path at the top. Without a common point the top cannot credit the 120 to 150 ps of
  clock path from clk_lnk through the divider and the mux, which launch and
  forwarded capture share in the block: 18 to 22 ps pessimistic, over the
  5 ps bound. With that point as an internal pin it is exact. This one was
  built.

The fix
-------

``flow/views_divided.tcl`` times the flat block in a session a corner for the
early and late arrivals at the two test mux outputs, for clk_lnk slews from 0
to 320 ps, and at the forwarded clock ports for loads from 1 to 184 fF.
``scripts/model_arcs.py`` adds the internal pins ``clk_mem`` and ``clk_fab`` with
arcs from ``clk_lnk``, gives ``dram_clk`` and ``fab_clk`` arcs from them, and moves
every DRAM and fabric arc onto them, on the rising edge, less the clock arc
that now leads there. Early and late arcs are written apart (the block's early
arrival at the mux is 106 ps against a late one of 124 ps, more than the
derates make of either). The top-facing constraints give the DRAM and fabric
ports a multicycle path of 2 and 4 clk_lnk periods and the divided clocks'
uncertainty on the way back. The integration notes give the reasons.

The first trial of this read DRAM ports 15 ps and fabric ports 35 ps off,
optimistic in setup for the outputs. The top adds a pin's own capacitance to
its load, 10.1 fF on ``dram_clk`` and 18.7 fF on ``fab_clk``, which the flat block
holds inside, so the load axis of the forwarded clocks' arcs is now moved by
it. The reset bounds of ``rst_mem_n`` and ``rst_fab_n`` came out 118 ps
pessimistic (slow), because the top-facing constraints lowered them by the
whole clock latency while the model's arc now starts at the mux; they are now
lowered by the latency from the mux.

Output budgets
--------------

The top-facing output budgets read up to 43 ps (slow) and 24 ps (fast)
pessimistic. The block's flat timing credits the clock path that an output's
launching register shares with the budget's reference register, and the top
cannot see it inside the model. Each output's budget now keeps that credit,
read from the change of its slack with the credit turned off::

   top constraints: clk_lnk outputs, max, 21 keep a credit of 30.3 to 36.9 ps
   top constraints: clk_ring outputs, max, 41 keep a credit of 36.9 to 42.1 ps

(slow corner, func). Timed on the flat block, the top-facing output budgets
now give the slacks of the block's own budgets to 0.01 ps at every port, in
both modes and at both corners. What is left between the model at the top and
the flat block is the model's own output arcs: -1.2 to +0.9 ps in setup and
-0.9 to 0.0 ps in hold, the largest optimism being 0.9 ps in setup at
``dram_hdr[60]`` (shift, slow corner), from the interpolation of the writer's
tables.

Hold guard
----------

With the arcs fixed, hold of ``scan_in`` still read up to 2.3 ps (slow) and 2.5 ps
(fast) optimistic, and ``lnk_sync`` and ``phy_*`` up to 0.9 ps. The writer's own
arcs were the same in r012. The top drives an input into the pin's
capacitance as one lump, while the block's input net has resistance. On
``scan_in[3]`` at the slow corner the top's driver took 37.6 ps to a slew of
79.0 ps at the pin, and in the flat block 35.5 ps to 86.5 ps, plus 5.9 ps of
wire to the first cell. Every input's hold check in the four models now
carries 3 ps (``MODEL_HOLD_GUARD``), and the top trial fails any optimistic hold
slack, however small.

Results
-------

``make top-trial``::

   top trial: 1052 signal nets, 1052 wired, 0 violations, 0 in the rule check, 0 antenna violations, 0 wiring faults
   TOP TRIAL ROUTE PASS
   TOP TRIAL TIMING PASS: tables in build/top-trial/timing.rst
   top trial: all passed

Largest difference of the model's slack at the top from the flat block's, in
ps, setup / hold, before (r012, models and constraints of release 1.0) and
after:

.. list-table::
   :header-rows: 1

   * - ports
     - func slow, before
     - func slow, after
     - func fast, before
     - func fast, after
   * - ``dram_*`` outputs
     - -1699.0 / +682.7
     - +0.6 / -0.7
     - -1614.6 / +605.9
     - -0.4 / -0.3
   * - ``dram_ready``
     - -1287.1 / +301.1
     - +0.4 / -3.4
     - -1364.0 / +385.8
     - +0.2 / -3.1
   * - ``fab_*`` outputs
     - -3708.7 / +694.6
     - -0.4 / -0.1
     - -3623.6 / +616.6
     - -0.3 / -0.1
   * - ``fab_ready``
     - -3215.1 / +291.4
     - +0.2 / -3.3
     - -3293.4 / +376.8
     - -0.0 / -3.0
   * - ``phy_*``, ``lnk_sync``
     - -0.6 / +0.6
     - -0.6 / -3.2
     - -1.0 / +0.9
     - -1.0 / -3.1
   * - ``scan_in``
     - -1.8 / +2.3
     - -1.8 / -2.9
     - -2.4 / +2.5
     - -2.4 / -2.8
   * - ``ring_in_*``
     - +0.3 / -0.2
     - +0.3 / -3.2
     - +0.1 / -0.1
     - +0.1 / -3.1
   * - ``tx_*``
     - -37.2 / -37.3
     - -0.2 / -0.4
     - -21.1 / -21.0
     - -0.2 / -0.3
   * - ``ring_out_*``
     - -43.3 / -41.9
     - -1.2 / -0.2
     - -23.6 / -23.0
     - -0.4 / -0.2
   * - ``scan_out``
     - -42.2 / -42.2
     - +0.6 / -0.5
     - -23.2 / -23.2
     - -0.4 / -0.4
   * - ``rst_*`` (max delay)
     - -3.2 / not timed
     - -1.3 / not timed
     - -2.0 / not timed
     - -1.8 / not timed

In ``shift`` every group reads within 2.4 ps in setup and between -3.2 and
-0.3 ps in hold at both corners (before: outputs 37 to 42 ps pessimistic,
inputs up to 2.5 ps optimistic in hold).

The same models and top constraints read by OpenSTA (``make top-trial`` reads
them with both timers from commit b9e823b on, see r016) gave the same tables to
the printed digit, once the two ports held by ``set_case_analysis`` were left out:
OpenSTA prints a slack of 0 for them where the router's timer prints none.

``make check-views`` fails the model writer's own functional models (a
falling-edge arc, and ``dram_clk`` and ``fab_clk`` without arcs) and passes the
edited ones. ``make check-bad-views`` and ``make check-bad-top-trial`` fail on
their bad inputs, the new ones being a model with a falling-edge arc and a
model whose hold slack is 0.1 ps larger than flat.

Not checked
-----------

- The top-facing constraints assume a ``BUFx2`` in front of every input and
  4 fF on every output. With a weaker driver the lumped input net may read
  hold more than 3 ps optimistic.
- The forwarded clocks' falling edges take the top's rise-to-fall difference
  of its clk_lnk tree. No interface of the block uses them, and they were not
  compared.
- The multicycle paths and the uncertainty between ``dram_clk``, ``fab_clk`` and
  clk_lnk also apply to paths of the top between those clocks.
