ECO 1: CRC mismatches counted with the check disabled
=====================================================

This page is the record of release 1.1, which is built from commit 3a1c190
(``make signoff`` there rebuilds it, the ECO included). From release 1.2 the
counting rule is part of the mainline RTL and testbench, and the ECO's patch,
configuration and flow stage are no longer in the repository.

Release 1.1 counts a CRC mismatch in ``CRC_ERROR_COUNT`` whether the CRC check is
enabled or not, so that the lane's error rate can be read during link bring-up
with the check off. Acceptance, acks and naks stay as the check enable decides
them. The specification's rule is in the interface specification, section CRC
check and its count. The change is made on the routed database of release 1.0.1,
which make still rebuilds from the frozen RTL and scripts.

RTL change
----------

In release 1.0.1 the enable (``lnk_crc_check_en``, ``LNK_CTRL`` bit 0) gated the
mismatch twice:

- the CRC unit's verdict register, ``verdict[k].crc_err``, loaded in pipeline
  cycle 4;
- the checker's count event, ``ev_crc_err[k]``, loaded in cycle 5.

Acceptance goes through the checker's ``is_bad[k] = frame_err || (crc_err &&
crc_check_en)``, which reads the enable a second time in cycle 5. The patch
(``eco/eco1.patch``) removes the enable from the two registers and leaves
``is_bad`` as it is, so the enable of cycle 5 alone decides acceptance. The CRC
unit then no longer needs the enable, and its port goes. The same patch holds the
reference model's new counting rule, the testbench's new test ``crc_count``
(run in one simulation after ``errors``, since the sign-off allows twelve runs)
and a unit bench of the rule's edges, ``tb/unit/rpe_eco1_edges_tb.sv``.

Trace of the final netlist
--------------------------

The registers keep their RTL names in the netlist. ``verdict_t`` packs valid,
crc_err, frame_err, seq (12 bits), vc (2) and len (4), so slot k's crc_err is
bit 21k+19 of the verdict vector: ``u_crc.verdict[19]``, ``[40]`` and ``[61]``.
The count events are ``u_seqchk.ev_crc_err[0]`` to ``[2]``. The scan flops have
only QN, so the enable register gives the enable inverted, and one inverter
gives it true.

Cell and net names below are those that synthesis gave the netlist of release
1.0.1. They are here for reading only; the ECO script finds every cell from the
registers and the connections.

.. list-table:: Loads of the enable
   :header-rows: 1

   * - load
     - function
     - cone
   * - NOR2 ``_40657_``
     - slot 0 mismatch AND enable (from both inverted)
     - slot 0 count and slot 0 acceptance and nak
   * - OR2 ``_40775_`` and INV ``_40776_``
     - slot 1 mismatch AND enable
     - slot 1 count and slot 1 acceptance and nak
   * - INV ``_40939_``
     - the enable, true
     - the three verdict ANDs, the slot 2 count AND, slot 2 acceptance (AO21
       ``_40942_``)
   * - OA22 ``_42083_``
     - register read data
     - ``LNK_CTRL`` read
   * - AO332 ``_66654_`` (two pins)
     - hold of the register itself
     - ``LNK_CTRL`` write
   * - SI of a counter flop
     - scan chain
     - shift only

.. list-table:: Gates at the D pins of the six registers
   :header-rows: 1

   * - register
     - D driven by
     - enable enters
     - change
   * - ``u_crc.verdict[19]``, ``[40]``, ``[61]``
     - AND4 ``_61358_``, ``_61327_``, ``_61344_``
     - pin C, from the true enable
     - C to a tie cell (logic 1)
   * - ``u_seqchk.ev_crc_err[2]``
     - AND4 ``_43922_``
     - pin C, from the true enable
     - C to the tie cell
   * - ``u_seqchk.ev_crc_err[0]``
     - AND3 ``_43918_``
     - pin A, from NOR2 ``_40657_`` (shared)
     - A to a new inverter of ``u_crc.verdict[19]``'s QN
   * - ``u_seqchk.ev_crc_err[1]``
     - AND3 ``_43921_``
     - pin B, from INV ``_40776_`` after OR2 ``_40775_`` (shared)
     - B to a new inverter of ``u_crc.verdict[40]``'s QN

Each AND at a D pin feeds that pin alone, so setting the enable to 1 in it
changes nothing else. Synthesis did share gates between the count and the
acceptance cones: the NOR2 of slot 0 and the OR2 and inverter of slot 1 give the
gated mismatch to both, and the enable's inverter feeds the verdicts, the slot 2
count and slot 2 acceptance. Those shared gates stay as they are. The new
inverters give the slot 0 and 1 count ANDs the mismatch without the enable, and
the acceptance cones keep reading the gated mismatch. Since the verdict no
longer holds the enable, ``is_bad`` now gates with the enable of cycle 5 alone,
as the RTL change intends.

Metal-only or not
-----------------

A metal-only change would rewire existing inputs only. The verdict ANDs and the
slot 2 count AND could do with that: each could take an existing tie cell's net
(the nearest lies about 40 um away, beside a header queue macro), or have its
enable pin strapped to another of its own inputs, which gives the same
function. The slot 0 and 1 count ANDs cannot: they need the mismatch true, and
the netlist has it only as the verdict flops' QN. Every gate that reads that QN
is shared with acceptance or is the count AND itself, and the release has no
spare cells. So ECO 1 is an all-layer change with the placement kept. New cells
go into free sites near their loads and no start cell moves. Since new cells
are needed anyway, the four pins go to a new tie cell next to the ANDs, which
reads plainly as the enable held at 1, rather than to a strap or a 40 um route
to the macro's tie.

Expected change
---------------

These are the ECO configuration's goals (``signoff/rpe_eco1.toml``):

.. list-table::
   :header-rows: 1

   * - figure
     - expected
     - reason
   * - cells added
     - 3
     - one TIEHIx1 and two INVx1
   * - cells removed, resized, moved
     - 0
     - fill is taken out and put back by the same rule, so it changes only in
       the rows that the new cells enter
   * - nets rerouted
     - 8 to 16
     - the 8 nets whose pins change (the enable, the two shared gated nets, the
       two QN nets that gain an inverter, and three new nets), and a few
       neighbours that the router may move

The frozen check keeps ports, pins, pin order, outline, placement and clock
trees. The six registers and the clock trees are untouched, so no clock sink
changes.

Acceptance after a write
------------------------

Release 1.0.1 accepted a mismatching packet unless bit 0 was 1 in both cycle 4
(the verdict) and cycle 5 (the checker). From 1.1 the checker's cycle alone
decides. For a write that clears bit 0 the two agree on every packet. For a
write that sets it, the packet whose verdict is loaded at the edge where the new
value arrives was accepted by 1.0.1 and is nak'd from 1.1, then replayed. The
change request asks that nothing change with the check enabled, and this one
packet is the exception. Keeping 1.0.1's judgement would need a copy of the
enable one cycle late in ``is_bad``, that is a new flop, a new clock sink and a
scan chain edit, for a case that only this write can make. We keep the plain
rule, state it in the interface specification, and list the difference as open
until the customer agrees to it. Release 1.3.1 removes the difference with a
metal-only change on 1.3's layout, in both write directions (``doc/eco2.rst``).

Timing
------

The changed D paths are short. At the flow's extraction after the change, the
verdict D pins have about 540 ps of setup slack and the count D pins about 580
ps, with 36 to 44 ps of hold. The block's worst setup path is in the CRC unit
too, but one cycle earlier, at the combine into ``u_crc.sum_residue`` (cycle 3),
which the ECO does not touch. The new tie drives constant pins, and the enable
net loses four loads.

The script runs repair when a changed register falls under the closure flow's
repair margins (40 ps setup, 20 ps hold) or any endpoint has negative slack.
The rest of the layout is the release's, and some of its endpoints already sit
under the hold margin at this extraction (17.2 ps), so the margins are not
applied there. Repair then works to the margins, and only the cells it changes
are legalized and routed again.

Scan and test
-------------

The new cells are combinational and no scan connection changes, so the eight
chains are as before. The AND pins now tied high can no longer be tested for a
stuck-at-1 fault, as with any constant.

Checks
------

- Function: the bench with the new test on the patched RTL, coverage and
  mutants; the configuration's fault puts the count's gating back and the bench
  must fail. The unit bench (``make eco1-unit``) sweeps a ``LNK_CTRL`` write
  over the verdict edge and a counter write over the count edge, and must fail
  on the frozen RTL (``make check-bad-eco1-unit``).
- Equivalence: sign-off's equivalence of the ECO netlist with the synthesis of
  the patched RTL, and of the netlist with the patched RTL; gate simulation of
  every bench run on both netlists; the equivalence checker's strict proof of
  the ECO netlist against the patched copy (``make equiv-eco1``), which must
  fail on release 1.0.1's netlist (``make check-bad-equiv-eco1``).
- Layout: the frozen check and the goals above, then the whole sign-off on the
  ECO database, and the project's own checks (scan shift, four-state reset
  simulation, clock skew and insertion, cross-ratio report, ack latency on the
  netlist).
