Integration notes
=================

Chemainus-RPE is one flat hard block, ``rpe``, for the memory buffer's top level.
This page gives what the top-level owner and the neighbours need. The ports and
their rules are in the interface specification, and the reasons behind the
numbers are in the design plan.

Release 1.4.1
-------------

Release 1.4.1 changes only assertions in the RTL, which synthesis ignores: the
packer's check of its queue write registers is off while ``scan_en`` is high,
and the clock generator's phase checks while ``test_mode`` is high, so a
top-level simulation that shifts scan through the block's RTL runs with the
assertions on. The synthesized netlist is 1.4's byte for byte, and the release
is the same database as 1.4, built again and signed off at both grades by run
r040 with nothing pending. For the top this means: the netlist, SPEF, GDS,
timing models, constraints and scan chain list of 1.4 stand; take only the new
RTL for simulation.

Release 1.4
-----------

Release 1.4 is a new layout of the same block at 1.3.1's outline, pins, pin
order and macro placement, on the same floorplan scripts. Its RTL carries ECO
2's rule as mainline logic (the check enable's copy one cycle late,
``u_seqchk.crc_check_en_late``), and its area came down from 53.58% to 51.92%
of the core. The release is the database of run r039, signed off at both
grades with nothing pending.

For the top this means:

- Take the netlist, SPEF, GDS, both grades' timing models and constraints and
  the scan chain list of 1.4 from one ``make handoff``. Placement and routing
  are new throughout, so every view changes, and a top that runs LVS or
  equivalence against the block must read the new netlist. The netlist has
  one more flop than 1.3's (10,385), ``crc_check_en_late``, and the spare flop
  that held it in 1.3.1 is gone with the old layout.
- Ports, pin shapes, pin order, the pin table, the outline, the notch and
  the supplies are unchanged, so the top's floorplan and routing to the
  block's pins stand. Against 1.3.1's views the pin table is identical and
  the LEF is identical outside its obstructions. These still cover the L on
  M1 to M7 and differ only where the routing near the edges differs, under
  the top's own layers (r039).
- The models are written again from r039's database. clk_lnk's minimum
  period in the slow models falls from 842.1 to 838.1 ps (835.1 ps at the
  900 ps grade), and clk_lnk's insertion is that of 1.3.1 (346 ps with
  derates), with the divided trees earlier (345 against 359 ps).
- The scan chains are stitched again with the new placement, and
  ``crc_check_en_late`` is a member of chain 1. The hand-off's
  ``rpe_scan_chains.txt`` lists each chain's flops from ``scan_in`` to
  ``scan_out``, and the test pattern flow must read it in place of 1.3's
  chains. No register of the block is outside the chains now, so 1.3.1's
  note on the spare flop no longer applies.
- Power at the workload is 87.95 mW at 1.0 GHz and 97.58 mW at 900 ps, 1.3 and
  1.4 mW below 1.3.1's, and the IR drop is that of 1.3.1.

Release 1.3.1
-------------

Release 1.3.1 is release 1.3's layout with one metal-only change (ECO 2), so
that the enabled CRC check judges the packet at a write of ``LNK_CTRL`` bit 0
as release 1.0.1 did. The interface specification gives the rule (CRC check
and its count), and ``doc/eco2.rst`` the change. Seven spare cells are rewired
and 14 nets routed again; no cell moved, and the base layers are those of 1.3.
The release is the database of run r029 (built at commit 5c6a6a2), signed off
at both grades with nothing pending, together with 1.3's database in the same
run.

For the top this means:

- Take the netlist, SPEF, GDS and both grades' timing models and constraints
  of 1.3.1 from one ``make handoff``. The netlist differs from 1.3's in the
  connections of seven ``spare_g23_*`` cells and six logic cells, and the
  GDS in the metal and vias of 14 nets. A top that runs LVS or equivalence
  against the block must read the new netlist.
- Ports, pin shapes, pin order, the pin table, the outline, the notch and
  the supplies are unchanged, so the abstract is that of 1.3 and the top's
  floorplan and routing to the block's pins stand.
- The models are written again from the ECO's database. Their port arcs and
  checks are within 0.65 ps of 1.3's, and clk_lnk's minimum period in the
  slow models rises from 831.8 to 842.1 ps (839.1 ps at the 900 ps grade),
  because the new acceptance path is the block's longest. clk_lnk's insertion
  and skew are as in 1.3, with the new flop as one more sink.
- The scan test files are those of 1.3, since the new flop is not in a chain.
  The test pattern flow must model ``spare_g23_sdfh_0`` as a non-scan flop
  that loads on every shift, or mask ``u_seqchk.ev_crc_err`` in capture
  (``doc/eco2.rst``, Scan).
- Power at the workload and with the link idle is that of 1.3 within
  0.01 mW.

Release 1.3
-----------

Release 1.3 adds a second speed grade. The block signs off at 1.0 GHz, as
before, and at 900 ps, with clk_lnk at 0.9 ns (1.11 GHz), clk_mem at 1.8 ns
and clk_fab at 3.6 ns. Ports, pin order, supplies and the function are the
same at both grades, so one GDS, abstract, netlist, parasitics file and pin
table serve both. The layout is new: it is built against the 900 ps grade
and carries spare cells for metal-only changes (design plan, Spare cells).
The release is the database of run r027 (built at commit cc5b55e), signed
off at both grades with nothing pending and with the release bars. It draws
89.2 mW at the workload at 1.0 GHz (88.9 mW in 1.2) and 99.0 mW at 900 ps,
76.5 and 84.9 mW with the link idle, and its IR drop is 1.23% and 1.37%
(estimates, on the macros' typical-only views).

For the top this means:

- Take every view of 1.3: the GDS, LEF abstract, netlist, SPEF, constraints
  and timing models all change, since the layout is new. The outline, the
  notch, the pin sides, the pin order and the pin table are those of 1.2, and
  the supplies are the same M7 straps.
- The netlist and the GDS carry 540 spare cells in 36 groups, named
  ``spare_<group>_<kind>_<n>``, with their inputs tied to their group's tie
  cell and their outputs open. They are part of the block: a top's LVS and
  equivalence read them from the block's netlist, and a metal-only change
  inside the block may use them.
- Take both grades' views from one ``make handoff``. Each grade has its own
  resolved functional constraints, top-facing constraints and functional
  timing models. The 1.0 GHz files keep the names of 1.2 (``rpe_func.sdc``,
  ``rpe_func_slow_top.sdc``, ``rpe_func_slow.lib``), and the 900 ps grade's
  carry ``_900ps`` after ``func`` (``rpe_func_900ps.sdc``,
  ``rpe_func_900ps_slow_top.sdc``, ``rpe_func_900ps_slow.lib``). Read a
  grade's models only with that grade's top-facing constraints.
- The two grades' models have the same delay and check arcs. Only clk_lnk's
  minimum period differs, because the model writer counts the grade's setup
  uncertainty into it, so it is 3 ps lower in the 900 ps models.
- The scan test files (``rpe_shift.sdc``, its top-facing files and models)
  serve both grades, and they changed. ``scan_en`` is no longer held at 1, so
  shift and capture are both timed at 100 MHz, and ``scan_en`` is an input
  with the shift budget of 3.0 ns. The shift models gain setup and hold checks
  on ``scan_en`` against clk_lnk and clk_ring. ``test_mode`` is still held at 1.

The port budgets are the same absolute times at both grades, while the clocks
are faster, so a neighbour keeps its own budget and the block's share of the
period shrinks:

.. list-table::
   :header-rows: 1

   * - interface
     - clock period at 1.0 GHz and 900 ps
     - budget outside the block (in, out)
     - left to the block at 900 ps (at 1.0 GHz)
   * - PHY beat, ``lnk_sync``
     - clk_lnk, 1.0 and 0.9 ns
     - 400 ps in
     - 500 ps (600 ps)
   * - ack, nak and tokens
     - clk_lnk, 1.0 and 0.9 ns
     - 450 ps out
     - 450 ps (550 ps)
   * - DRAM controller
     - ``dram_clk``, 2.0 and 1.8 ns
     - 900 ps in, 800 ps out
     - 900 ps in, 1.0 ns out (1.1 ns, 1.2 ns)
   * - fabric
     - ``fab_clk``, 4.0 and 3.6 ns
     - 2.0 ns in, 2.0 ns out
     - 1.6 ns (2.0 ns)
   * - ring
     - clk_ring, 5.0 ns at both
     - 2.5 ns in, 2.5 ns out
     - 2.5 ns (unchanged)

The setup uncertainties follow the periods (27, 54 and 108 ps at 900 ps), and
hold stays 10 ps. What is bounded to one clk_lnk period follows it too: each
reset pin to its synchronizer and the ring crossings are bounded to 900 ps,
and the scan inputs get 270 ps in the functional mode. The ack latency bound
is counted in clk_lnk cycles, so the top may still add three register stages
on the beat's way in or on the ``tx_*`` wires at either grade.

Release 1.2
-----------

Release 1.2 gates the clocks of the staging ring, the staging entries' header
and tag bits and the packer's line, data and header registers with 110 of the
kit's integrated clock gates, and draws 88.9 mW at the workload against
97.8 mW in 1.1 (76.4 mW against 85.4 mW with the link idle, r022). The gates
sit on clk_lnk only. Ports, clocks, resets, budgets, the supplies and the
function at the pins are those of 1.1. The release is the database of run
r022 (built at commit 93f6fa7), with the views of commit c03d5b6, whose
models carry the larger input hold guard (below); the views of the first run
of 1.2 (r021) were not signed off and must not be used.

For the top this means:

- Take every view of 1.2 (``make handoff`` on r022's build): GDS, LEF,
  netlist, SPEF and the timing models all change, since the layout is new. A
  top that took r021's views takes them again: the outline, the pin table and
  the constraints' form are the same, but the clock trees, and so the models'
  arcs and the resolved budgets, differ.
- The outline is 7.5 um narrower: a bounding box of 165.5 x 148 um with the same
  55 x 65 um notch (below). The east edge comes 7.5 um west, and the
  lane-adaptation block, which sits against the notch's inner edges, moves west
  with them.
- The pin sides and the order within every pin run are unchanged. The runs tied
  to the notch (beat, clock, sync and valid) and the north-edge run (ack, nak
  and tokens) move 7.5 um west with the notch. The DRAM port's runs, which are
  tied to the data macros, and the west edge's runs keep their places. The pin
  table below is the new one.
- ``scan_en`` is also the clock gates' test enable, so it opens every gate in
  scan shift. The tester must settle it before a capture edge, as for the scan
  flops; the constraints hold it constant in each mode and time no transition
  of it.
- The constraints, resolved and top-facing, keep their form. Their delays
  follow the new trees' mean arrivals, by a few ps (the PHY inputs' budgets at
  the slow corner read 280.8 and 725.4 ps in r022, against 279.4 and 724.4 ps in 1.1).
- Release 1.2 is signed off (r022: SIGNOFF PASS with nothing pending, and the
  release bars).

Release 1.1
-----------

Release 1.1 counts a CRC mismatch in ``CRC_ERROR_COUNT`` whether the CRC check is
enabled or not (interface specification, section CRC check and its count). It
was made as ECO 1 on the routed database of release 1.0.1: three cells were
added (a tie cell and two inverters) in free sites near the CRC verdict
registers, eight nets were rerouted, and no cell moved.

For the top this means:

- Take every view of 1.1 (``make handoff``). The GDS, netlist and SPEF change
  in the ECO's region. The timing models' area grows by 0.131 um2, the three
  cells, and their arcs move by at most 0.01 ps, the last printed digit (r018).
  The LEF abstract keeps 1.0.1's pins and outline, and only its obstruction
  rectangles over the new cells are cut differently, covering the same area.
  The pin table and all constraints, resolved and top-facing, are byte for
  byte those of 1.0.1.
- Ports, clocks, resets, budgets and the supplies are unchanged, and so is
  every figure in the sections below.
- Software that reads ``CRC_ERROR_COUNT`` with the check disabled now sees every
  mismatch. With the check enabled the count is as before. A packet judged in
  the first cycle after a write that sets ``LNK_CTRL`` bit 0 is nak'd and
  replayed, where 1.0.1 accepted it.

Outline
-------

The block is an L: a bounding box of 165.5 x 148 um less a notch of 55 x 65 um at
its northeast corner, where the PHY's lane-adaptation block sits. The die and
core are drawn as the L itself. The core sits 20 sites (1.08 um) inside the die
at the sides and 4 rows (1.08 um) at the top and bottom.

.. list-table::
   :header-rows: 1

   * - corner
     - x (um)
     - y (um)
   * - southwest
     - 0
     - 0
   * - southeast
     - 165.5
     - 0
   * - notch, east edge
     - 165.5
     - 83
   * - notch, inner corner
     - 110.5
     - 83
   * - notch, north edge
     - 110.5
     - 148
   * - northwest
     - 0
     - 148

The outline gives 52% utilization on the routed area, as the design plan
derives. Releases 1.0 to 1.1 had a bounding box of 173 x 148 um. The clock gates
of release 1.2 took 9% of the cell area away, so from 1.2 the L is 7.5 um
narrower, with the same notch, the same pin sides and the same order in every
pin run. The die area is 24,494 um2 as a bounding box, and the L itself is
20,919 um2.

Pins
----

The pin order is written in the layout flow's pin order script and is the one
handed to the PHY and DRAM controller neighbours.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
   * - ``phy_data``, ``phy_ctl`` segments 0 and 1, ``lnk_sync``, ``rst_lnk_n``
     - notch, west side
     - M4
   * - ``phy_data``, ``phy_ctl`` segments 2 and 3, ``clk_lnk``, ``phy_valid``
     - notch, south side
     - M5
   * - ``tx_*``
     - north, just west of the notch
     - M5
   * - ``dram_*``, ``rst_mem_n``
     - south, ``dram_data`` under the data macro pair that holds its bits
     - M5
   * - ``fab_*``, ``rst_fab_n``, ``ring_*``, ``clk_ring``, ``rst_ring_n``
     - west, above channel 3's header macro
     - M4
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - west, near the south corner
     - M4

Each beat byte's eight data bits are followed by its control flag. Pins on the
notch's edges stand 0.096 um back from the boundary, because the router treats
the notch as a wide obstruction. The neighbour's wires must reach them across
that gap.

The table below gives every pin in order. Each row is one run of pins placed
at a fixed pitch along one edge, running from west to east on a
horizontal edge and from south to north on a vertical one, and the first
pin's position is the centre of its shape along that edge. A bus range is
written in the order the pins come, so ``dram_valid[2:0]`` places bit 2 first.
Every pitch is a whole number of the pin layer's 48 nm tracks, so the n-th pin
of a run sits exactly (n - 1) pitches from the first. ``rpe_pins.csv`` of the
hand-off lists each pin's centre as well.
The floorplan step writes the list that the table is made from, as it places
the pins, and ``make check-pin-order`` (part of CI) fails if the committed
table differs from that list or if a pin of the placed design stands anywhere
else.

.. include:: pin_order.inc

Clocks
------

``clk_lnk`` enters at the notch's inner corner and is the root of all three
ratio clocks. clk_mem and clk_fab are made on the block by the divider flops
``u_clkgen.mem_div`` and ``u_clkgen.fab_div``, and the constraints define them
there, as generated clocks at the flops' QN pins. The flops have only an
inverted output, which an inverter turns back ahead of the test mux, so both
are defined with ``-invert``, and their rising edges at the sinks fall on
clk_lnk rising edges. The divided clocks leave as ``dram_clk`` and ``fab_clk``,
generated clocks on those ports from the mux outputs, inverted from their
masters in the same way, so the top times the DRAM controller and fabric
interfaces from the forwarded clocks. ``clk_ring`` is asynchronous to the
others.

The neighbours' own dividers on the same root are kept in phase with the
block's by ``lnk_sync``. If ``lnk_sync`` is sampled high at clk_lnk edge n and
low at edge n+1, clk_mem and clk_fab rise together at edge n+2. A pulse that
would move the phase is allowed only while all four resets are asserted.

Reset and power-up
------------------

Assert all four resets together, pulse ``lnk_sync`` once, keep the resets
asserted for at least 8 clk_ring cycles after the pulse, then release them in
any order. Each reset pin is asynchronous and is synchronized in its own domain.
Within the block, each reset pin is bounded to one clk_lnk period to the first
stage of its synchronizer (``set_max_delay`` of 1000 ps, or 900 ps at the 900 ps grade, with ``-ignore_clock_latency``), and
its hold is not checked.

Timing budgets
--------------

The budgets at the ports are the specification's. Port budgets count from the
mean clock arrival at the port registers, except the DRAM and fabric ports,
which count from the forwarded clock pins.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input
     - output
   * - ``phy_*``, ``lnk_sync``
     - clk_lnk
     - 400 ps
     -
   * - ``tx_*``
     - clk_lnk
     -
     - 450 ps
   * - ``dram_*``
     - dram_clk
     - 900 ps
     - 800 ps
   * - ``fab_*``
     - fab_clk
     - 2.0 ns
     - 2.0 ns
   * - ``ring_*``
     - clk_ring
     - 2.5 ns
     - 2.5 ns
   * - ``scan_in``, ``scan_out`` in ``func``
     - clk_lnk, clk_ring
     - 300 ps (270 ps at 900 ps)
     - 1.5 ns
   * - every port in ``shift``, ``scan_en`` included
     - clk_lnk or clk_ring at 100 MHz
     - 3.0 ns
     - 3.0 ns

Power
-----

Signals use M1 to M7. The block's supply pins are its M7 straps, which the top's
M8 grid must strap over. The block's static IR-drop share is 2% per rail, judged
with feed points on the M7 straps every 20 um, which stand for the top's M8
straps: 94 on VDD and 97 on VSS at release 1.2's outline, listed in
``signoff/rpe.power.toml`` and
written from the placed design by ``scripts/ir_sources.py``. If the top's M8
straps reach the block's straps less often, the block's drop grows. On that
assumption the sign-off of r011 read 1.23% (8.6 mV) on VDD and 1.09% on VSS,
both at a header macro (``u_hdrq.g_mem[2]``), at a power of 97.8 mW, and that
of release 1.2 the same to the printed digit at 88.9 mW (r022). The top's own
drop comes on top of that share.

The register-file macros have typical timing and power views only. Every path
into or out of a macro, the power and the IR drop are therefore estimates: the
constraints derate the macros' cells by 10% each way, and the sign-off takes
3 mW a macro at full rate, as the specification states.

Test
----

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]`` with ``test_mode``
and ``scan_en`` at 1 and clk_lnk at up to 100 MHz. The test mode's constraints
hold only ``test_mode`` (at 1). ``scan_en`` is a free input with the 3.0 ns
budget from 1.3 on, so shift, capture and its own transitions to every scan
flop and clock gate are timed at 100 MHz. In test mode both divided
clocks are clk_lnk and the reset pins act directly. ``scan_en`` also opens the
clock gates, so every gated flop shifts. The chains hold 1,293 to 1,297 flops
each (r022), start on ungated clk_lnk flops, end on clk_ring flops, and cross
from one clock tree to another through lockup latches. Four of them
invert from ``scan_in`` to ``scan_out`` and four do not, because the kit's scan
flops have only an inverted output. ``make check-scan-shift`` shifts a pattern
through every chain on the final netlist.

In ``func`` the scan ports carry no function, since ``scan_en`` and
``test_mode`` are held at 0, and they get 30% of their clock's period, as in
shift.

Timing margins
--------------

The block's own sign-off of r011 leaves +75.0 ps of setup slack (the CRC, at
the slow corner) and +17.1 ps of hold slack (a scan shift path in the scanner,
at the fast corner) over both modes and corners. Hold inside a block has read
4 to 6 ps worse in flat timing at a top than alone, so these margins leave room
for that. The flow repairs to 20 ps of hold and 40 ps of setup by its own
estimates, because in r009 they read hold 10 ps better and setup 8 ps worse
than the sign-off's extraction.

The token return from clk_mem to clk_lnk, a known risk in the specification,
holds +24.4 ps at the fast corner and has +208.5 ps of setup at the slow
corner (r011, ``make check-divided-clocks``). Its launch clock path reads
through the divider flop's clock-to-output, the inverter and the test mux.

Ack latency
-----------

The transmit engine samples the ack or nak for a packet 7 clk_lnk edges after
the edge that samples the packet's last beat at ``phy_data``, against a bound
of 10 in the interface specification. Register stages that the top adds on the
beat's way in or on the ``tx_*`` wires count against that bound, so the top can
add three at most. The testbench's ``test=acklat`` run measures the latency at
the pins, with bursts of 16 back-to-back packets of 16 bytes in every channel,
beats that carry three packets among them. It gave 7 on the RTL and on the
final netlist of r011 (``make bench-netlist``, from an unknown start state with
the kit's cell models and no delays).

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final database
(the closure flow's ECO stage), then checks that they agree. It takes about four
minutes once the layout is built, with two sessions at a time. It brings the layout up to date first, and, as everywhere in the
build, a stage is redone only when the content of one of its inputs changed.
``make signoff`` ends with it.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - made by
   * - ``rpe.gds``
     - layout
     - a copy of the final database's GDS
   * - ``rpe.v``
     - netlist, without fill and other physical-only cells
     - a copy of the final database's netlist
   * - ``rpe_func.sdc``, ``rpe_shift.sdc``
     - constraints of the two modes, resolved for this layout
     - ``flow/views_constraints.tcl``
   * - ``rpe_func_slow_top.sdc``, ``rpe_func_fast_top.sdc``,
       ``rpe_shift_slow_top.sdc``, ``rpe_shift_fast_top.sdc``
     - top-facing constraints of each mode and corner, to read with the timing models
     - ``flow/views_top_constraints.tcl``
   * - ``rpe_func_source.sdc``, ``rpe_shift_source.sdc``
     - the project's constraints as written
     - copies of ``constraints/``
   * - ``rpe.lef``
     - abstract of the L
     - ``flow/views_abstract.tcl``, then ``scripts/lef_outline.py``
   * - ``rpe.spef``
     - parasitics, for both corners
     - ``flow/views_parasitics.tcl``
   * - ``rpe_func_slow.lib``, ``rpe_func_fast.lib``, ``rpe_shift_slow.lib``,
       ``rpe_shift_fast.lib``
     - timing models, one a mode and corner
     - ``flow/views_timing.tcl``, then ``scripts/model_arcs.py`` with
       ``flow/views_divided.tcl`` for the functional models
   * - ``rpe_pins.csv``
     - pin order
     - ``scripts/pin_table.py``, from the final DEF

The register-file macros have no layout in the PDK, so the GDS holds them as
empty cells named ``fakeregfile_128x64`` and ``fakeregfile_64x64``, and the top
must merge their layout by those names when it has one. LVS of the block took
them as black boxes with their LEF pins.

Using the views at a top
~~~~~~~~~~~~~~~~~~~~~~~~

The views were tried at a scratch top (``make top-trial``): the abstract
placed beside a filled notch, the router's pin access search, every port
timed through the models against the flat block in both modes, at both corners and at both speed grades (r015; both grades
from 1.3 on), and every signal net routed (r014).

- Read each timing model with its own grade's and corner's top-facing constraints. In
  those files the clk_lnk and clk_ring budgets count from the clock port,
  already moved by the reference register's arrival at that corner, and each
  output keeps the credit for the clock path that its launching register
  shares with the reference register inside the block. Each reset pin's bound
  is lowered by the block's own clock latency to its synchronizer, counted
  from the point where the model's arc for it starts. The divided clocks
  clk_mem and clk_fab in them sit on pins inside the block and must be dropped;
  the forwarded clocks ``dram_clk`` and ``fab_clk`` are defined again on the
  block's pins, as clk_lnk divided by 2 and 4.
- Apply the block's 5% early and late derates to the models, which carry
  none in their delay arcs, as the resolved constraints do.
- Keep the multicycle paths and the clock uncertainties that the top-facing
  constraints give the DRAM and fabric ports (next section).
- Against flat timing of the block, every port group read within 3.4 ps in
  setup and hold, in both modes and at both corners, and no hold slack read
  larger than flat, with the router's timer and with OpenSTA alike (r015,
  r016). The models' input hold checks carry a guard for that (below), of
  4.5 ps from r022 on.
- The signal pins sit in openings cut through the block's obstruction to their
  edge, two tracks wider than the pin on each side. The pins on the notch's
  sides stand 0.096 um back from the notch edge, so the top routes a short
  stub through the opening to meet the lane-adaptation block's pins. They do
  not connect by abutment. At the scratch top every net routed as one straight
  wire on its pin layer, with no violation (r014).
- The abstract's obstructions reach the notch edges on M1 to M7, while the
  block's own metal keeps 41 nm (M2) to 88 nm (M6) back from them. The router
  warns where two macros' obstructions meet, so the lane-adaptation block's
  abstract must keep its obstruction 72 nm off the shared edges, as the
  stand-in of r014 does.

DRAM and fabric interfaces in the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model writer cannot describe the divided clocks. It gives ``dram_clk`` and
``fab_clk`` no arcs and writes the DRAM and fabric arcs on clk_lnk's falling
edge, which at a top read those ports up to 3.7 ns wrong in setup and up to
0.7 ns optimistic in hold (r012). The functional models are therefore edited
after the writer by ``scripts/model_arcs.py``, from the flat timing of the final
database at the same corner (``flow/views_divided.tcl``).

Each model holds two internal pins, ``clk_mem`` and ``clk_fab``. They stand for
the test mux outputs, where each divided clock's tree and its forwarded clock
part, and they carry an arc from ``clk_lnk``. ``dram_clk`` and ``fab_clk`` carry
arcs from them, and every DRAM and fabric arc starts at them on the rising
edge. Early and late arcs are written apart, because the block's early and late
clock arrivals differ by more than the derates. The top's timer then sees the
common clock path of a launch and its forwarded capture, and credits it as the
flat block does. A top cannot name the internal pins in its constraints, so the
forwarded clocks are generated clocks on the block's ``dram_clk`` and ``fab_clk``
pins with ``clk_lnk`` as their source, divided by 2 and 4.

Seen from the top, a DRAM or fabric launch then starts on every clk_lnk edge,
while the registers behind it are clocked by clk_mem or clk_fab, which rise on
every second or fourth clk_lnk edge only, the edge on which the forwarded clock
rises. The top-facing constraints carry that as multicycle paths on the ports
(2 for the DRAM ports and 4 for the fabric ports, counted at the launch for
outputs and at the capture for the ready inputs, with hold one less, so hold
is checked at the same edge as in the block). The phase follows from the
dividers, and the testbench checks the divided and forwarded clock edges at
the ports in every run. The ready inputs' capture is seen on clk_lnk at the top,
so the constraints also give paths from ``dram_clk`` and ``fab_clk`` to clk_lnk
the divided clocks' setup uncertainty (60 ps and 120 ps at 1.0 GHz, 54 ps and 108 ps at 900 ps). Both apply to any
path of the top between those clocks too, which is pessimistic there.

The forwarded clocks' rising edges arrive at the top as in the block, for any
load on their pins. Their falling edges follow from clk_lnk's falling arrival
at the block's pin, so they take the top's own rise-to-fall difference of its
clk_lnk tree. No interface of the block uses them.

Every input's hold check in every model carries a guard of 4.5 ps. The
top drives an input pin into the pin's capacitance as one lump, while the
block's input net has resistance. At the scratch top the driver then read
2.1 ps slower and the slew at the pin 7.5 ps faster than on the real net
(``scan_in[3]``, slow corner), and hold read up to 2.5 ps optimistic before the
guard (r015), which was then 3 ps. The longer the net from the pin to its
first cell, the larger the error: ``scan_in[7]`` runs 77 um to an inverter,
and in r022 its net took 8.6 ps from the pin to that inverter (4.9 ps in
r021) and its hold read 4.0 ps optimistic before the guard, so the guard is
4.5 ps from r022 on. The other inputs with a hold check read between 0.3 ps
pessimistic and 2.2 ps optimistic (``scan_in[6]``) before it, so their models
are pessimistic by 2.3 to 4.8 ps. A top that drives these
inputs from a weaker cell than the top-facing constraints assume (``BUFx2``)
should check their hold flat.

Constraints
~~~~~~~~~~~

The top reads ``rpe_func.sdc`` at 1.0 GHz or ``rpe_func_900ps.sdc`` at 900 ps, and ``rpe_shift.sdc``. They stand alone, with every
port budget written out as a plain ``set_input_delay`` or ``set_output_delay``
against a reference pin. Our own files in ``constraints/`` get those budgets from
``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``, which they source, and they need
``clock_tree_built`` set to 1 before they are read. Each resolved file is written
by ``write_sdc`` in a session that holds the final database with the slow
corner's libraries and the parasitics, after the source file has been read with
that flag set. The ``_source`` copies are handed over so the top can see how the
budgets were meant, but they cannot be read without ``/opt/signoff/sdc.tcl``.

The reference pins are the registers nearest the mean clock arrival at the slow
corner, for example ``u_stage.ring[3058]$_DFFE_PP_/CLK`` for clk_lnk in the
layout of r007. At the fast corner ``at_mean_arrival`` would pick other
registers, which on the layout of r005's sources arrived 1.5 ps (clk_lnk) and
0.3 ps (clk_ring) away from the slow corner's. The top's fast budgets therefore
differ from ours by that much. The DRAM and fabric ports need
no reference pin, because they count from the forwarded clock pins.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own, with only that corner's libraries
and parasitics loaded and clocks propagated. We do not load both corners at once,
because the timer then mixes them. On the layout of r005's sources a fast model
written with both corners loaded took the slow corner's minimum period for
clk_lnk (964 ps, against 534 ps from a session of its own). A fast model that carried the slow clock-to-output would be
worse, since it hides hold misses at the top, so the check below compares every
clock-to-output arc as well.

The models are written from a copy of each source SDC with its
``set_driving_cell`` line removed. The driver in front of a port belongs to the
top, which times it itself, and a model that counted it would count it twice.

As an example, ``tx_ack_valid`` left 442 ps after the clk_lnk edge in
``rpe_func_slow.lib`` and 238 ps in ``rpe_func_fast.lib`` of r007 (late rising
output, smallest input slew and load).

Abstract
~~~~~~~~

The abstract grows the block's own shapes until they all but close M1 to M7
over the L, and leaves M8 and M9 open for the top's grid. The stock
``-bloat_occupied_layers`` abstract would block M8 and M9 as well. The supply
pins ``VDD`` and ``VSS`` are the M7 straps.

The abstract writer knows only the bounding box, so its obstructions cover the
notch on every layer, M8 and M9 included. ``scripts/lef_outline.py`` takes the
L's corners from the DIEAREA of the final DEF and clips every obstruction to
them. A rectangle that lies partly in the notch is cut back to the notch edges,
and split where it crosses the inner corner. It then adds the L as a polygon on
the OVERLAP layer, which is how LEF describes a block that is not a rectangle::

   LAYER OVERLAP ;
    POLYGON  0 0  0 148  110.5 148  110.5 83  165.5 83  165.5 0 ;

``SIZE`` stays 165.5 BY 148, the bounding box. The step then opens each signal
pin to its edge: it cuts the pin's shape, widened by two tracks on each side
and carried to the nearest edge of the L (for the notch pins, the notch edge),
out of the obstruction on the pin's layer. One track on each side left 651
pins without an access point in the router's search, because the router keeps
72 nm from a wide obstruction. A second abstract, written without growth, gives
the block's real metal, and any of it inside an opening that does not touch the
pin stays obstructed. On the layout of r011, 25,152 obstruction shapes went in
and 25,974 came out, 19 of them dropped wholly in the notch, and 1,052 pins
were opened with 52 shapes of the block's own metal kept in the openings.

The platform's technology LEF has its OVERLAP layer commented out. The top must
read a copy with those three lines restored, or OpenROAD drops the polygon with
warning ODB-0176 and the block stands as its full bounding box.
``make handoff`` reads the abstract back in OpenROAD with such a copy and stops
on any warning or error. The read-back gives the L as two OVERLAP boxes,
(0, 0) to (165.5, 83) and (0, 83) to (110.5, 148).

Parasitics
~~~~~~~~~~

There is one SPEF for both corners. The platform's extraction rules hold a
single model, so a slow and a fast extraction came out byte for byte the same,
and the corners differ only in their libraries. ``rpe.spef`` is extracted with
those rules, as in the flow's final report, and both corners' timing models
read it. ``flow/views_parasitics.tcl`` stops if the rules hold more than one
model, because each corner would then need its own file.

Pin order
~~~~~~~~~

``rpe_pins.csv`` has a row for each signal pin: its edge, its place along that
edge counted from 1, its name and layer, and the centre of its shape in microns
from the die origin. Edges are listed in the order the outline walks them (west,
north, the notch's west and south sides, then south), and each edge runs west to
east or south to north. The supply pins are left out, since they are the M7
straps of the LEF. For example::

   edge,order,pin,layer,x_um,y_um
   north,1,tx_ack_valid,M5,105.996,147.904
   notch west,1,lnk_sync,M4,117.808,84.012
   notch south,1,clk_lnk,M5,119.004,82.808

Checks of the views
~~~~~~~~~~~~~~~~~~~

``scripts/check_views.py`` runs once for each speed grade at the end of ``make handoff`` and on its own as
``make check-views``. It fails on any of these:

- The netlist, the LEF and the models differ in a port or its direction,
  with bus bits counted one by one, or the pin table does not list each of the
  LEF's signal pins exactly once.
- The LEF lacks a power or a ground pin with shapes on M7.
- A signal pin of the LEF lies under an obstruction of its own layer, or an
  obstruction shuts it off from its nearest edge.
- A pin or obstruction shape of the LEF reaches outside the DEF's DIEAREA, the
  OVERLAP shape is missing or differs from DIEAREA, or ``SIZE`` differs from
  its bounding box.
- A resolved SDC still sources another file.
- In either mode, a clock-to-output or minimum-period table of the fast model
  is not smaller than the slow model's, compared at the smallest entry of each
  table.
- A model has an arc on a falling clock edge, since every register of the
  block is clocked on a rising one, or a clock output without arcs. The model
  writer's own functional models fail here on both counts.
- A grade's resolved or top-facing functional constraints define clk_lnk at
  another period than the grade's (1000 or 900 ps).
- ``scan_en`` lacks a setup or a hold check in a shift model.

``scripts/pin_table.py`` fails on a pin that stands more than 1 um from every
edge. ``make check-bad-views`` runs both scripts on small cases in
``tests/cases/checks/`` that they must fail: a fast model that carries the slow
clock-to-output, a model with a falling-edge arc, a LEF that lacks one bus bit, a LEF whose obstruction still
covers the notch, a LEF with a pin over the notch, a LEF whose OVERLAP shape is
the bounding box, constraints that source another file, a DEF with a pin in the
middle of the block, the 1.0 GHz constraints checked as the 900 ps grade's, a
model whose input has lost its hold check, and forwarded clock arrivals that
read ahead of their mux output, which ``scripts/model_arcs.py`` must refuse
because an arrival then wrapped past a clk_lnk period.

The README lists what stays open at release 1.0.1.
