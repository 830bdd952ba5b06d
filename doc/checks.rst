Project checks
==============

Sign-off judges timing, layout and the testbench, but several targets of the
specification fall outside it: clock insertion and skew, the divided clocks'
paths, the cross-ratio report, utilization on the L, the SLVT share, where the
clock gates stand, the four-state reset run and the scan shift run. Each of
these has a short script of our own and a make target in ``tools/checks.mk``.
``make checks`` runs all eight, the three that read the functional constraints
once at each speed grade, and fails if any one fails. ``make checks-bad`` runs
each check on a small bad input that it must fail on.

A check that cannot run fails. A missing database, netlist or SDC, a session that
crashes and a report that has no verdict all count as failures, never as a pass.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - reads
     - passes when
   * - ``check-clock-skew``
     - ``scripts/clock_skew.tcl``
     - ``CHECK_DEF``, the grade's func SDC and the shift SDC, slow and fast
       Liberty
     - every row passes in both modes at both corners
   * - ``check-divided-clocks``
     - ``scripts/divided_clock_paths.tcl``
     - ``CHECK_DEF``, the grade's func SDC, slow and fast Liberty
     - every path into clk_mem and clk_fab, and the token return into clk_lnk, has the divider flop and its mux in its clock path
   * - ``check-cross-ratio``
     - ``scripts/cross_ratio_report.tcl``
     - the same
     - every group is timed for setup and hold, every multicycle path has a reason
   * - ``check-utilization``
     - ``scripts/utilization.tcl``
     - ``CHECK_DEF``, the outline in ``flow/outline.tcl``
     - 50% to 52%
   * - ``check-vt-share``
     - ``scripts/vt_share.tcl``
     - ``CHECK_DEF``
     - SLVT at most 28%
   * - ``check-gate-placement``
     - ``scripts/gate_placement.tcl``
     - ``CHECK_DEF``
     - every clock gate inside its registers' box and within 15 um of their
       centre
   * - ``check-spare-cells``
     - ``scripts/spare_cells.tcl``
     - ``CHECK_DEF``
     - every spare's inputs tied, outputs open, each group complete, every
       row point within 25 um of a group and the busiest units' registers
       within 18 um
   * - ``check-reset-xcheck``
     - ``tb/xcheck/rpe_xcheck_tb.sv``, ``tb/xcheck/rpe_gate_xprobe.sv``
     - the RTL of ``design.json``, and ``XCHECK_NETLIST`` when given
     - no control output and no clock gate enable unknown after reset
   * - ``check-scan-shift``
     - ``scripts/scan_chains.py``, ``tb/scan/rpe_scan_tb.sv``
     - ``SCAN_NETLIST``
     - all eight chains shift a pattern through at their traced length

Four more checks run beside them:

.. list-table::
   :header-rows: 1

   * - target
     - script
     - passes when
     - bad input
   * - ``unit``
     - ``tb/unit/rpe_eco1_edges_tb.sv``
     - the sequence checker and the register port follow the CRC counting rule
       at every edge (last line ``UNIT PASS``)
     - ``check-bad-unit``: the RTL with ``tests/faults/crc_count_gated.patch``,
       which gates the count again
   * - ``shift-rtl``
     - ``tb/scan/rpe_shift_rtl_tb.sv``
     - scan shift on the RTL in test mode, at ``SLOTS`` 3 and 2 and two reset
       orders each, runs with the design's assertions on and none fails; two of
       the packer's clock gates pass every shift edge, and ``scan_out`` reads 0
       (last line ``SHIFT PASS``)
     - ``check-bad-shift-rtl``: the RTL with
       ``tests/faults/shift_stability_unqualified.patch``, whose packer checks
       its queue write registers' stability in shift too
   * - ``power-idle``
     - ``tb/power/rpe_idle_tb.sv``, ``scripts/power_idle.tcl``
     - at each grade, the VCD of the idle testbench on the final netlist
       annotates 90% of the pins or more, and the power is printed (no limit)
     - ``check-bad-power-idle``: a VCD scope that names nothing, and
       ``idle_tb_clock_moved.sv``, a testbench whose clk_lnk line cannot be set
       to a grade
   * - ``endpoint-slack``
     - ``scripts/endpoint_slack.tcl``
     - a report of setup and hold slack at named registers and each path's
       start, with no limit; it fails when a register is missing or, on a
       database with trees, when an input delay on a clock that reaches
       registers counts from the clock's edge
     - ``check-bad-endpoint-slack``: ``shift_inputs_at_edge.sdc``, whose
       ``rst_lnk_n`` delay has no reference register

The idle testbench drives clk_lnk at 1.0 GHz. For each grade, ``make power-idle``
compiles a copy of it in the grade's folder with clk_lnk's half cycle set to
the grade's (0.45 ns at 900 ps), and fails when that line is not found. The
VCD's toggle rates are then the grade's, and the power script reads the
grade's SDC and adds the macros' allowance from the grade's limits (3.0 mW
each at 1.0 GHz, 3.34 mW at 900 ps). ``clk_ring`` stays at 200 MHz at both
grades.

``CHECK_DEF`` defaults to the final database as DEF, and ``SCAN_NETLIST`` to the
final netlist. Both can be set on the command line to check an earlier stage, for
example ``make check-utilization CHECK_DEF=build/flow/results/asap7/rpe/base/3_place.def``.
The layout checks run in OpenROAD through the flow's ``run`` target, so they read
the same LEF and Liberty files as the flow. Their logs are in
``build/checks/flow/logs``.

Speed grades
------------

One layout is signed off at two speed grades, and only the functional
constraints differ between them.

.. list-table::
   :header-rows: 1

   * - grade
     - clk_lnk, clk_mem, clk_fab
     - func SDC
     - sign-off configuration
   * - ``1000ps``
     - 1.0, 2.0, 4.0 ns
     - ``constraints/rpe_func.sdc``
     - ``signoff/rpe.toml``
   * - ``900ps``
     - 0.9, 1.8, 3.6 ns
     - ``constraints/rpe_func_900ps.sdc``
     - ``signoff/rpe_900ps.toml``

The 900 ps file sets the period and sources ``rpe_func.sdc`` from its own
folder, so the checks read both files in place, and any copy of it needs
``rpe_func.sdc`` beside it. The clock insertion and skew, divided clock and
cross-ratio checks read the functional SDC and run once at each grade, and so
does the idle power, whose clock rate is the grade's. The other checks read no
constraints and run once. The test mode has no grade, so the skew and
cross-ratio checks time ``shift`` in the 1.0 GHz grade's run only.

``GRADES`` (default ``1000ps 900ps``) lists the grades that ``make checks``,
``make power-idle``, ``make signoff``, ``make early`` and
``make cross-ratio-page`` cover. A single check runs at ``GRADE`` (default
``1000ps``), for example ``make check-cross-ratio GRADE=900ps``. The 1.0 GHz
grade keeps the plain names of folders and files, and the other grade adds its
name:

.. list-table::
   :header-rows: 1

   * - output
     - 1.0 GHz
     - 900 ps
   * - sign-off
     - ``build/signoff/full``
     - ``build/signoff/full_900ps``
   * - early sign-off
     - ``build/signoff/early``
     - ``build/signoff/early_900ps``
   * - checks and their logs
     - ``build/checks``
     - ``build/checks_900ps``
   * - idle power
     - ``build/power-idle``
     - ``build/power-idle_900ps``
   * - cross-ratio page
     - ``runs/rNNN-cross-ratio.rst``
     - ``runs/rNNN-cross-ratio-900ps.rst``

Both grades extract the same layout, so the clock checks of both read the
parasitics in ``build/signoff/full/parasitics``.

Clock insertion and skew
------------------------

The script times each mode (``func`` with the grade's SDC, ``shift`` with
``constraints/rpe_shift.sdc``) at each corner in a session of its own, with
clocks propagated. One session per corner is needed because a divided clock's
latency mixes the corners when several are loaded at once. Parasitics come from
``CHECK_SPEF_SLOW`` and ``CHECK_SPEF_FAST`` when they are set, from extraction when
the database is routed, and otherwise from placement. The first line of each
session says which was used. ``make signoff`` sets them to the sign-off's own SPEF
files, so the clock checks and the cross-ratio report time the same parasitics as
the sign-off. Extraction in the check's own session gives the cuts the platform's
via resistance, as the sign-off does, and writes a SPEF and reads it back before
timing. Timed straight from the extraction, one clk_lnk sink of the routed design
of r006 read 298 ps of insertion, where the SPEF gives 367 ps, and the sign-off
reads the SPEF.

The SDCs give every port delay against the register nearest the clock's mean
arrival, and find that register only once the trees are marked as built and the
parasitics are read. So with a SPEF or a routed database the session reads the
parasitics first, marks the trees as built, reads the SDC and then the SPEF again,
in the order that the sign-off uses. On a placed database the port delays count
from the clock's edge at the port. Read the other way round on r029's ECO
database, the test mode's input delays counted from that edge, and the hold from
``rst_lnk_n`` to ``u_seqchk.ev_crc_err[0]`` read -32.1 ps at the slow corner,
where the sign-off reads the pin's worst hold as +96.3 ps from another register.

Every register and macro clock pin is a sink, and belongs to the balance group of
each clock that reaches it. A macro's clock pins are its inputs that the Liberty
marks as clocks, read and write alike; the write clock of a register file
launches nothing, so a search for registers alone would miss it. For each sink
the script takes the latest and the earliest arrival of the rising edge, once
with the 5% derates of the SDC and once with them removed, and reports both sets
of rows.

.. list-table::
   :header-rows: 1

   * - row
     - measured as
     - limit
   * - insertion, clk_lnk tree
     - latest arrival at a sink whose clock net leads back to the clk_lnk pin
       through buffers, inverters and clock gates only
     - 350 ps at the slow corner
   * - insertion, divided tree
     - latest arrival at a sink behind a test mux
     - 420 ps at the slow corner
   * - skew, one clock's group
     - latest arrival minus earliest arrival over the clock's sinks
     - 80 ps
   * - skew, cross-ratio pairs
     - for each pair of launch and capture sinks whose clocks differ among
       clk_lnk, clk_mem and clk_fab, the larger of late launch minus early capture
       and late capture minus early launch
     - 80 ps

Sinks are sorted into trees by structure rather than by clock name, so the
insertion limits apply in ``shift`` too, where clk_lnk reaches every sink. A
clock gate is followed through its clock pin, so gated registers belong to
clk_lnk's tree and group. A gate's own clock pin is no sink, but a path to its
enable is captured there, so it takes part in the cross-ratio pairs.
``constraints/rpe_shift.sdc`` leaves ``scan_en`` free, which the checks rely on
because the timer passes no rising edge through a gate whose test enable is
held at 1. At the fast corner insertion is reported without a limit. The skew
figures take no
credit for common path pessimism, so a pair that shares most of its tree reads
somewhat worse than it would in a timing report.

The divider flops ``u_clkgen.mem_div`` and ``u_clkgen.fab_div`` are left out of
clk_lnk's balance group. They are the sources of the generated clocks, not data
registers, and they are clocked near the pin on purpose so that the divided trees
can start early. The script prints a note for each one it leaves out, and still
checks their insertion.

Cross-ratio pairs are found from the timed paths between each pair of ratio
clocks. Each endpoint's launch registers come from its whole fanin, so every pair
is measured and not only the worst path of each endpoint. A pair's capture pin
may be a macro clock pin, as for the data queue writes from clk_lnk registers
into macros clocked by clk_mem. ``shift`` has a single ratio clock and reports no
pairs.

Run it with ``make check-clock-skew``. The output is one table for all modes and
corners, followed by ``PASS`` or ``FAIL`` on the last line. Each row's detail
starts with the figure's margin inside its limit beside the margin that the
plan asks for (10 ps of insertion, 5 ps of skew), for example ``margin 4 ps of
10 planned``. The planned margin is reported, not judged: only the limit
decides the result.

Divided clock paths
-------------------

The divided clocks are generated clocks at the divider flops' outputs, so the
arrival at every divided sink must hold the clk_lnk path to the divider, its
clock-to-output, the inverter and the test mux. The script times ``func`` at
each corner in a session of its own, on the same parasitics as the skew check.
It reports the worst setup and hold path into clk_mem and into clk_fab, and the
worst setup and hold path of the token return from each divided clock's
registers into clk_lnk, with the clock paths expanded, into
``build/checks/divided_paths/``. Each report must name the divider flop and its
mux output, or the check fails. The token return starts at the clock pins of the
registers clocked by the divided clock, because the divider's own output also
feeds the next divider's scan input, and that path starts at the clock source.

The bad input (``make check-bad-divided-clocks``) redefines clk_mem as a plain
clock at its mux output, so that no path into clk_mem passes the divider.

Cross-ratio report
------------------

This is the report that the requirements' second exit criterion asks for. It uses
the same sessions and pairs as the skew check, and groups the pairs by launch
clock, capture clock, launch register group and capture register group. A
register group is an instance name with its bit and generate indices replaced by
``[*]`` (``u_packer.line_q[*]`` or ``u_dataq.g_ram[*].u_ram.u_mem``).

Each line gives the number of pairs, the worst skew without and with derates, and
the worst setup and hold slack of the group with the SDC's derates. A group
without a timed setup or hold path fails, because no exception may remove a path
among the ratio clocks.

The script also reads the mode's SDC as text, with every ``.sdc`` file that it
sources, because the 900 ps grade's file holds only its period and reads every
exception from ``rpe_func.sdc``. Every ``set_multicycle_path`` must have its
reason in the comment line right above it, and the report prints each multicycle
path with that reason. One without a reason fails the check, and the report
names its file and line. Each functional session's first line gives the clk_lnk
period that was timed and the files that were read, for example:

.. code-block:: text

   func | slow | timed with clk_lnk at 900 ps from rpe_func_900ps.sdc, rpe_func.sdc

Negative slack is left to the sign-off, so it does not fail this check. A
session that finds some prints how many groups have negative setup or hold
slack and the worst figure.

Run it with ``make check-cross-ratio`` (``GRADE=900ps`` for the other grade).
Its output is kept in ``build/checks/cross_ratio.txt`` and
``build/checks_900ps/cross_ratio.txt``, and ``make cross-ratio-page RUN=rNNN``
turns them into the pages ``runs/rNNN-cross-ratio.rst`` and
``runs/rNNN-cross-ratio-900ps.rst`` (``scripts/cross_ratio_table.py``), which
are committed with the run's record. A page is refused unless its report ended
in ``PASS`` and every functional session timed the grade's clk_lnk period.

Utilization
-----------

Utilization is the area of the standard cells and taps plus the macros, over the
core area of the L. Fill and decap cells are left out, because they only occupy
what placement left free. The core area is taken from ``flow/outline.tcl``, and
the check first makes sure that the database's die is that outline. With the
outline of 165.5 x 148 um less the 55 x 65 um notch, the core is 20,232 um2, so
the window of 50% to 52% is 10,116 to 10,520 um2 of cells, spares and macros (up
to release 1.3.1 the check allowed 54%, 10,925 um2).

Run it with ``make check-utilization``. It works on a placed or a final database.

SLVT share
----------

The share counts SLVT instances over all standard-cell instances other than fill,
decap and taps. The flavour is read from the end of the cell name (``_L``, ``_R``,
``_SL``), and a cell whose name has none of these stops the check. Macros are not
standard cells and are not counted.

It also gives the share by unit. Registers and macros keep their unit's
name through synthesis and gates do not, so each gate is counted with the
unit of the nearest register or macro that its output reaches. Clock tree
cells, spares and the port buffers that reach no register are counted apart.

Run it with ``make check-vt-share``.

Clock gates by their registers
------------------------------

The design plan (Clock trees with gates) puts each clock gate by the registers
that it clocks, at their centre. For each integrated clock gate the script follows its output
through buffers, inverters and hold buffers to the registers it clocks, takes
the mean of their cells' centres and the bounding box of their cells (not of
their centres, which has no width where the registers stand in one column),
and measures the
Manhattan distance from the gate's own centre to that mean. A gate passes when
it lies inside the box and within ``GATE_DISTANCE_UM`` (15 um) of the centre.
The report gives the median and largest
distance and the registers' median spread (half the perimeter of their box). A
gate that drives nothing or clocks no register fails, and so does a database
without gates. Its bad input, ``tests/cases/checks/gate_far.def``, puts one gate
about 120 um from its four registers (``make check-bad-gate-placement``). The
final database of r021, whose gates the placer had left beside their enables'
logic, fails it too (35 um median, 75 um largest).

Run it with ``make check-gate-placement``.

Spare cells
-----------

The design plan (Spare cells) gives the rule. ``scripts/spare_cells.tcl``
finds every ``spare_*`` cell. Each input, clock pins included, must sit on a
net that a tie cell alone drives, each output must be open, and a group's low
tie may drive only its own group. Each group must hold the whole mix within
10 um of its centre. The check then holds every point of the rows outside the
macros to 25 um of a complete group, and the registers of the sequence
checker, ring, register block, token counters and dispatchers to 18 um, and
reports the groups, the mix and their area. A database without spares fails.
The floorplan check leaves spare flops whose inputs are all tied out of its
scan flop count, and the clock checks leave them out of their sinks.

After a metal-only change, ``SPARE_USED`` names a file that lists the spares
the change used (``eco/eco2_spares.txt`` for ECO 2). Each of them must drive a
net that something reads, and they are reported apart. Their groups are short
of the cells used, so they leave the complete groups, and the reach rule is
held on the rest. A listed spare that drives nothing fails
(``tests/cases/checks/spare_used_unused.txt``). A used spare flop has a real
clock, so the clock checks count it as a sink.

Run it with ``make check-spare-cells`` (``SPARE_USED=eco/eco2_spares.txt``
for the ECO's database). ``make signoff`` runs every own check on ECO 2's
database with ``CHECKS_PREFIX=checks-eco2``, so its outputs are in
``build/checks-eco2/`` and ``build/checks-eco2_900ps/``.

Four-state reset
----------------

The testbench ``tb/xcheck/rpe_xcheck_tb.sv`` runs the block in the simulator's
four-state mode from an unknown start. It follows the power-up sequence of the
interface specification: all four resets asserted, ``lnk_sync`` high for one
clk_lnk cycle, the resets held for 12 more clk_ring cycles and then released
together. From four clk_ring edges after the release, every control output is
sampled at each clk_lnk falling edge for 400 cycles.

.. list-table:: Control outputs
   :header-rows: 1

   * - interface
     - outputs
   * - transmit engine
     - ``tx_ack_valid``, ``tx_ack_nak``, ``tx_tok_hdr[3:0]``, ``tx_tok_dat[2:0]``
   * - DRAM controller
     - ``dram_valid[2:0]``, ``dram_clk``
   * - fabric
     - ``fab_valid``, ``fab_last``, ``fab_clk``
   * - register ring
     - ``ring_out_valid``

The design's own assertions are turned off until the reset synchronizers hold
known values, because before that their ``disable iff`` conditions are unknown as
well and every assertion would fire at the first edge. They are on again while the
resets are still asserted.

The clock gates are checked in the same runs. ``tb/xcheck/rpe_gate_xprobe.sv``
is compiled with the testbench and bound into every integrated clock gate cell
of the kit (``ICGx1`` to ``ICGx8DC``, in RVT, LVT and SLVT), so it finds the gates
behind ``rpe_clkgate`` in the RTL as well as gates that the flow has resized in
the netlist. In the testbench's window, each gate's ``ENA`` and ``SE`` are
sampled at every rising edge of its own clock. The first ten unknown samples are
printed with the gate's instance name, for example:

.. code-block:: text

   XCHECK unknown gate enable rpe_xcheck_tb.dut.u_gate at 90.5 ns

The gate part of the run passes only when every gate was clocked in the window
and none had an unknown enable. It also fails when it finds fewer gates than
make expects, and always when it finds none, because a probe that saw no gate
has checked nothing. For the RTL, make expects at least as many gates as there
are lines that instantiate ``rpe_clkgate``, which is a lower bound because a
generate loop makes several. For the netlist it expects the number of gate cells
in its text. A run that passes ends with two lines such as these:

.. code-block:: text

   XCHECK PASS: no control output unknown for 400 clk_lnk cycles after reset
   XCHECK GATES PASS: 2 clock gates, no enable unknown for 400 clk_lnk cycles after reset

``make check-reset-xcheck`` runs the RTL, with the kit's cell models for the
cells that the clock and reset wrappers instantiate. With ``XCHECK_NETLIST=FILE``
it also runs that netlist. Timing checks are off in both runs. The kit models
only its RVT cells, so LVT and SLVT copies are made by name in
``build/checks/xcheck/cells``.

Scan shift
----------

``scripts/scan_chains.py`` traces each chain of a stitched netlist from
``scan_in[i]`` to ``scan_out[i]`` through the scan flops' ``SI`` pins, the lockup
latches and every buffer and inverter between them, however many hold repair
has put in series, and prints its length and parity. It tells these cells apart
by their functions in the kit's Liberty files. The scan flop has only an
inverted output, so a chain with an odd number of flops inverts. A chain that
forks into two scan inputs, ends in logic, or meets a cell that no Liberty file
describes fails here already.

The testbench ``tb/scan/rpe_scan_tb.sv`` then runs the netlist in Verilator with
``test_mode`` and ``scan_en`` at 1 and both clock pins at 100 MHz in phase. It
shifts a pseudo-random pattern into all eight chains for the longest chain's
length plus 64 cycles, and checks that each bit comes out of ``scan_out[i]``
exactly the chain's length later, inverted where the parity says so. The cell
models are built by Yosys from the slow-corner Liberty files, so they follow the
same functions that timing uses. The macros use the models in ``models/``.

Run it with ``make check-scan-shift``. A run of the current netlist prints a line
per chain:

.. code-block:: text

   SCAN chain 0: 1295 flops, 68 bits compared, 0 wrong

IR feed points
--------------

The sign-off feeds its IR-drop analysis at the points listed in
``signoff/rpe.power.toml``, every 20 um along each M7 supply strap, where the
top's grid lands on the block. ``scripts/ir_sources.py`` writes that list from
a DEF's M7 straps, and ``make check-feed-points`` (in CI and ahead of the
sign-off) writes it again from the placed design and fails when it differs
from the committed file, for example after a change of the strap pitch. With
one point taken out of the committed list it failed as it should.

Stage stamps
------------

A layout stage is redone when the content of its inputs changes, and the flow
variables given on make's command line count as inputs of the floorplan. The
project's own variables do not: ``make signoff`` calls the idle power, the
checks and the bench once a grade with ``GRADE`` on the sub-make's command
line, and with ``GRADE`` counted the idle power of run r026 redid the whole
layout from the floorplan after the sign-off. ``make check-flow-settings``
(in CI) gives the variables that the sub-makes use (``GRADE``, ``GRADES``,
``RUN``, ``TOP_TRIAL_CASE``, ``TOP_TRIAL_GRADES``, ``IDLE_WINDOW_NS``,
``CHECK_DEF``, ``BENCH_NETLIST``, ``SCAN_NETLIST``) and fails if the settings
that the stamps hash change; its own bad input, a flow variable
(``CORE_UTILIZATION``), must reach them. With the list of the project's
variables as it was before, the check failed on ``GRADE`` and five others.

Bad inputs
----------

``make checks-bad`` runs every check on a small input under
``tests/cases/checks/`` and passes only if each check fails, and fails for the
expected reason.

.. list-table::
   :header-rows: 1

   * - target
     - input
     - expected failure
   * - ``check-bad-clock-skew``
     - ``clock_mem_late.sdc``, the functional SDC with 200 ps of source latency on
       clk_mem
     - a cross-ratio pair row with clk_mem fails
   * - ``check-bad-cross-ratio``
     - ``multicycle_no_reason.sdc``, a multicycle path with no comment above it
     - multicycle without a reason
   * - ``check-bad-cross-ratio``
     - ``multicycle_no_reason_900ps.sdc``, which sets the 900 ps period and
       sources the case above
     - multicycle without a reason, found in ``multicycle_no_reason.sdc`` at
       line 4
   * - ``check-bad-cross-ratio-page``
     - ``cross_ratio_failed.txt``, a report that ended in ``FAIL``
     - the report did not end in ``PASS``
   * - ``check-bad-cross-ratio-page``
     - ``cross_ratio_other_grade.txt``, a passing report timed at 1000 ps,
       offered as the 900 ps grade's
     - clk_lnk timed at 1000 ps, not at the 900 ps grade
   * - ``check-bad-utilization``
     - ``utilization_sparse.def``, three macros and a few cells on the L
     - utilization outside 50% to 52%
   * - ``check-bad-vt-share``
     - ``vt_slvt_heavy.def``, two SLVT cells in five, with fill, decap and a tap
       that must not count
     - SLVT share 40%
   * - ``check-bad-gate-placement``
     - ``gate_far.def``, one clock gate about 120 um from the four registers
       that it clocks
     - ``u_gate.u_icg`` outside its registers' box
   * - ``check-bad-spare-cells``
     - ``spare_faults.def``, groups that lack a NOR2, tie an AOI21 input to
       logic, let a buffer drive a register and leave rows out of reach;
       ``spare_none.def``, a layout without spares
     - each fault named, and ``no spare_* cells``
   * - ``check-bad-reset-xcheck``
     - ``xcheck_unreset_ack.sv``, a stand-in block whose ack valid register has
       no reset
     - ``tx_ack_valid`` unknown
   * - ``check-bad-gate-xcheck``
     - ``xcheck_gate_enable.sv``, a stand-in block with one clock gate whose
       enable register has no reset, while every control output is known
     - gate enable of ``u_gate`` unknown
   * - ``check-bad-gate-xcheck``
     - ``xcheck_unreset_ack.sv``, which has no clock gate
     - no clock gates found
   * - ``check-bad-scan-shift``
     - ``scan_enable_tied.v``, eight chains of two flops where one flop of
       chain 5 has its scan enable tied low
     - chain 5 shifts wrong bits although its trace is whole
   * - ``check-bad-scan-shift``
     - ``scan_chain_breaks.v``, eight chains of two flops where chain 3 forks,
       chain 5 reaches ``scan_out`` through a gate and chain 6 passes a cell of
       no library
     - chains 3, 5 and 6 refused by the tracer

The clock and cross-ratio cases need a database with clock trees in
``CHECK_DEF``.
