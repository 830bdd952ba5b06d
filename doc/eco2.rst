ECO 2: the CRC check at a write of LNK_CTRL, in spare cells
===========================================================

This page is the record of release 1.3.1, which is built from commit 5c6a6a2
(``make signoff`` there rebuilds it, the ECO included). From release 1.4 the
rule is part of the mainline RTL (``u_seqchk.crc_check_en_late``), and the
ECO's patch, configurations and flow stage are no longer in the repository.

Release 1.3.1 is release 1.3 (commit cc5b55e) with one metal-only change. With
the CRC check enabled, every packet is judged as release 1.0.1 judged it, the
packet at a write of ``LNK_CTRL`` bit 0 included. The rule and its table are in
the interface specification, section CRC check and its count. The change is
made on 1.3's routed database with the spare cells that the layout carries, and
no cell is added, removed, resized or moved. ``make signoff`` rebuilds the 1.3
database from the mainline RTL and scripts, applies the ECO (``flow/eco2.tcl``)
and signs off both.

The logic
---------

Release 1.0.1 read the enable twice. The CRC unit's verdict register took the
mismatch gated by the enable of cycle 4 (edge n+3 to n+4), and the checker
gated it again in cycle 5. From release 1.1 the verdict register takes the
mismatch alone, so the enable of cycle 4 is gone from the design. We bring it
back with one register in the checker that holds the enable one cycle late, and
the checker's two uses of the mismatch become:

.. list-table::
   :header-rows: 1

   * - signal
     - release 1.3
     - release 1.3.1
   * - ``is_bad[k]`` (acceptance, nak)
     - ``frame_err | crc_err & en``
     - ``frame_err | crc_err & en & en_late``
   * - ``ev_crc_err[k]`` (count)
     - ``valid & !frame_err & crc_err``
     - ``valid & !frame_err & crc_err & (en == en_late)``

``en`` is ``u_regs.lnk_crc_check_en`` and ``en_late`` is its value one clk_lnk
cycle earlier, the value that 1.0.1's verdict register saw. The patched RTL
(``eco/eco2.patch``) keeps the copy inverted, as ``u_seqchk.crc_check_off_late``,
because the spare flop takes the enable register's QN. It has no reset, like the
spare flop. During reset the enable is held at 1 and the copy follows it one
edge later, and the checker judges nothing until two edges after reset ends, so
the copy is known before it is read. That holds for a link reset one edge
long too: if the check was off before a reset at edge r, the copy still holds
the old value until r+1, but no verdict is valid before edge r+2. The memory,
fabric and ring resets touch neither the enable nor the copy.

Trace of the final netlist
--------------------------

Names below are those of release 1.3's netlist (run r027). The ECO script finds
every register by its RTL name and every gate by its connections, checks the
structure in this section and stops where it differs.

The scan flops have only QN, so every register below is read inverted. Slot k's
mismatch is bit 21k+19 of the verdict vector, so the three verdict registers
are ``u_crc.verdict[19]``, ``[40]`` and ``[61]``.

.. list-table:: Registers and gates touched
   :header-rows: 1

   * - cell
     - master
     - function in 1.3
     - change
   * - ``u_regs.lnk_crc_check_en``
     - SDFHx1 (LVT)
     - enable, QN on net ``_10184_``
     - its QN loses the three acceptance gates and gains the spare inverter and flop
   * - ``_38405_``
     - OA21x2 (LVT)
     - slot 0 good verdict, ``(crc_err_n | en_n) & frame_err_n``
     - A2 moves from ``_10184_`` to ``eco2_judge_en_n``
   * - ``_38486_``
     - OAI21x1
     - slot 1 bad verdict
     - A2 moves from ``_10184_`` to ``eco2_judge_en_n``
   * - ``_38363_``
     - OA21x2
     - slot 2 good verdict
     - A2 moves from ``_10184_`` to ``eco2_judge_en_n``
   * - ``_40416_``
     - INVxp33
     - slot 0 mismatch into the count's AND4 ``_40417_`` (net ``_16429_``)
     - output cut, ``_16429_`` taken over by the spare NOR2
   * - ``_40418_``
     - INVxp33
     - slot 1 mismatch into the count's AND3 ``_40421_`` (net ``_16431_``)
     - output cut, ``_16431_`` taken over by the spare AOI21
   * - ``_40424_``
     - NOR2xp67
     - slot 2 ``!_16435_ & crc_err``, into the count's AND2 ``_40425_``
     - B moves from the mismatch ``_09427_`` to ``eco2_crc_err_2_n``

Each net that the change takes over fed one pin only (``_16429_``,
``_16431_``, and ``_40424_``'s output), so no other cone sees the change. The two
inverters whose outputs are cut stay in place with their inputs on the
mismatch nets.

Spare group and mapping
-----------------------

The nearest group to the touched cells is g23, centred at (41.6, 132.0) um,
13.3 to 18.2 um from them (``u_regs.lnk_crc_check_en`` 17.0, the acceptance
gates 14.7 to 17.0, the count gates 13.3 to 18.2). Every cell comes from it.

.. list-table:: Mapping onto the spares of g23
   :header-rows: 1

   * - spare
     - inputs
     - output net
     - function
   * - ``spare_g23_sdfh_0``
     - D ``_10184_``, CLK ``clknet_leaf_7_clk_lnk_root``, SE and SI on the group's tie
     - ``eco2_check_en_late`` (QN)
     - ``en_late``
   * - ``spare_g23_inv_0``
     - A ``_10184_``
     - ``eco2_check_en``
     - ``en``
   * - ``spare_g23_nand2_0``
     - ``eco2_check_en``, ``eco2_check_en_late``
     - ``eco2_judge_en_n``
     - ``!(en & en_late)``, the acceptance gates' enable
   * - ``spare_g23_xor2_0``
     - ``eco2_check_en``, ``eco2_check_en_late``
     - ``eco2_check_edge``
     - ``en != en_late``
   * - ``spare_g23_nor2_0``
     - ``_09430_`` (slot 0 ``crc_err_n``), ``eco2_check_edge``
     - ``_16429_``
     - slot 0 mismatch to count
   * - ``spare_g23_aoi21_0``
     - A1 and A2 ``_09421_`` (slot 1 ``crc_err_n``), B ``eco2_check_edge``
     - ``_16431_``
     - slot 1 mismatch to count (a NOR2)
   * - ``spare_g23_ao22_0``
     - A1 and A2 ``_09427_`` (slot 2 ``crc_err_n``), B1 and B2 ``eco2_check_edge``
     - ``eco2_crc_err_2_n``
     - slot 2 mismatch not to count (an OR2)

We first put the enable's true value on the flop and an AO22 as the OR of the
two inverted values, which saves the inverter from the acceptance path. The
AO22x1 was slower than the inverter and NAND2 together (54.7 against 60.9 ps
of setup slack at the flow's extraction at 900 ps), so the mapping above was
kept. The group's other cells stay spares: ``inv_1``, ``buf_0``, ``oai21_0``,
``aoi22_0``, ``oai22_0``, ``sdfh_1``, ``tiehi_0`` and the tie ``tielo_0``.

Nets and expected counts
------------------------

Thirteen nets change their pins and are routed again: the enable's QN
``_10184_``, the three mismatch nets ``_09430_``, ``_09421_`` and ``_09427_``,
``_16429_`` and ``_16431_``, the clock leaf ``clknet_leaf_7_clk_lnk_root``, the
group's tie ``spare_g23_tielo``, and five new nets (``eco2_check_en``,
``eco2_check_en_late``, ``eco2_judge_en_n``, ``eco2_check_edge``,
``eco2_crc_err_2_n``). The expected counts, which are the ECO configurations'
goals:

.. list-table::
   :header-rows: 1

   * - figure
     - expected
     - goal
   * - ``cells_added``
     - 0
     - at most 0
   * - ``cells_removed``
     - 0
     - at most 0
   * - ``cells_resized``
     - 0
     - at most 0
   * - ``cells_moved``
     - 0
     - at most 0
   * - ``nets_rerouted``
     - 13, and any neighbour that the router moves
     - 13 to 21

The frozen check keeps ports, pins, pin order, outline, placement, base layers
and the clock tree. The spare flop is the one exception to the clock tree, since
it becomes a new sink.

Clock leaf
----------

The spare flop's clock pin joins ``clknet_leaf_7_clk_lnk_root``, whose buffer
``clkbuf_leaf_7_clk_lnk_root`` sits at (33.5, 132.2) um, 7.9 um from the flop.
The leaf drives 45 sinks before the change and 46 after. Its wire was 5.93 fF
in 1.3's slow-corner extraction (r027), and the flop adds about 8 um of wire
and one clock pin. In release 1.3 at the slow corner, without derates, its
sinks are clocked 337.1 to 338.3 ps after the clk_lnk pin, inside the block's
334.2 to 340.8 ps for the leaves within 40 um, so the leaf is neither the
earliest nor the latest. The change moves that leaf by about a picosecond, so
the functional skew (71 ps with derates against 80) and the test mode's (79 ps
against 80) are not expected to move, and insertion (346 ps with derates
against 350) only where this leaf sets it, which it does not. The clock checks
are run on the ECO database at both grades and in both modes.

The fallback, metal-only as well, is ``clknet_leaf_9_clk_lnk_root`` (buffer
10.7 um from g23, sinks at 336.5 to 338.0 ps), and then the enable register's
own leaf ``clknet_leaf_2_clk_lnk_root`` (14.3 um, 336.4 to 338.4 ps).

Scan
----

The spare flop stays out of the scan chains. Its SE and SI remain on the
group's tie, so the chains, their lengths and the scan test files are those of
1.3. In test mode the flop is clocked by clk_lnk like its neighbours and loads
the enable register's QN on every shift, so after a load it holds the inverted
value that the enable register held one shift before the last. A pattern can
set it through the chain, but only where the pattern generator models a
non-scan flop as loading on shift. Where it models the flop as unknown in
capture, which is the usual default, ``eco2_check_en_late`` is unknown in
every pattern, and with it ``eco2_check_edge``, the three count gates
(``spare_g23_nor2_0``, ``spare_g23_aoi21_0``, ``spare_g23_ao22_0``) for any
slot with a mismatch, the count registers ``u_seqchk.ev_crc_err[0..2]`` that
capture them, and ``eco2_judge_en_n`` whenever the enable is 1. The test
patterns must therefore model ``spare_g23_sdfh_0`` as loading on shift, or mask
``ev_crc_err`` in capture. No test pattern generation was run for this block,
so the coverage change is not measured.

Timing of the new paths
-----------------------

Before the sign-off run the ECO stage was run on r027's database, and the
sign-off's timing was run on its result at 900 ps. The new paths:

.. list-table::
   :header-rows: 1

   * - path
     - flow extraction, 900 ps
     - sign-off, 900 ps, slow corner
   * - enable register through ``eco2_judge_en_n`` to ``u_seqchk.expect_seq[40]`` (setup)
     - +60.9 ps
     - +80.4 ps (to ``u_seqchk.expect_prev[9]``), the block's worst
   * - spare flop through ``eco2_judge_en_n`` (setup)
     - +99.3 ps
     -
   * - verdict to ``u_seqchk.ev_crc_err[k]`` through ``eco2_check_edge`` (setup)
     - +506.9 ps
     -
   * - enable register to the spare flop's D (hold, fast corner)
     - +27.5 ps
     -
   * - through ``eco2_check_edge`` to ``u_seqchk.ev_crc_err[1]`` (hold, fast corner)
     - +62.1 ps
     -

Release 1.3's worst setup path at 900 ps was +86.5 ps (r027), so the new path
takes about 6 ps from the block's margin at that grade. At 1.0 GHz the same
paths have 100 ps more. The test mode runs at 100 MHz, where only hold matters,
and the new paths add delay to paths that already held.

The release run r029 gave +177.4 ps at 1.0 GHz and +80.4 ps at 900 ps on the
new acceptance path (1.3: +183.5 and +86.5 ps on the CRC), +27.1 ps of hold at
the spare flop's D at the fast corner in both modes, and the count registers'
slacks of 1.3 within 0.4 ps. ``runs/r029-release-1.3.1.rst`` has the tables
by path class, corner and mode. The clock checks on the ECO's database read
the same skew and insertion as 1.3's in both modes (clk_lnk 71 ps functional
and 79 ps in test mode with derates, insertion 346 ps), so the fallback leaf
was not needed.

Spare cells after the ECO
-------------------------

``eco/eco2_spares.txt`` names the seven cells used. The spare check
(``make check-spare-cells SPARE_USED=eco/eco2_spares.txt``) counts them apart,
checks that each drives a net, takes group g23 out of the complete groups and
checks the reach rule on the other 35. On the trial database every row point
was within 22.2 um of a complete group (limit 25 um) and every register of the
dense units within 14.6 um (limit 18 um, u_seqchk 14.5 um), so the rule still
holds without g23.
