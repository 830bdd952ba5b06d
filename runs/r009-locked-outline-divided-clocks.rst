r009: the locked outline, and the divided clocks at their divider flops
=======================================================================

Two changes came together at commit 1b02b27, and this run is the layout flow
to GDS on them (``make eco``, 4 minutes) with the sign-off's layout, logic and
timing checks (``signoff run --only`` everything but the bench groups, gate
simulation, faults and record, ``-j 8``, 19 minutes).

- The outline is a 173 x 148 um bounding box with the 55 x 65 um notch, an L
  of 22,029 um2 and a core of 21,326 um2. On r007's routed area (11,100 um2 of
  cells, taps and macros) that is 52.0%. The floorplan script reads the
  outline from one place, so the macro rows, the channels, the pin runs and
  the power grid followed it unchanged. The feed points were written again
  (97 VDD and 104 VSS points, four fewer than at 175 x 150).
- clk_mem and clk_fab are generated clocks at the divider flops' QN pins, and
  no longer at the test mux outputs.

Floorplan
---------

.. image:: img/floorplan_r009.png

The data macros stand in one row of four facing pairs 12 um above the south
edge, with their pin edges (magenta) toward the channels, and ``dram_data``
runs under them, 128 bits to a pair. The header macros are two pairs on the
west edge, with the fabric and ring pins above them and the test pins below
the data row. The beat enters on the notch's two inner edges, with the clock,
sync, reset and valid pins at its inner corner. Cell density is even over
most of the core, with a few small empty patches in its middle.

The placed design takes 49.8% of the core (``make check-floorplan``: 7,434 um2
of cells and taps, 3,183 um2 of macros), inside the placed window of 47.8 to
51.7%. The routed design reached 51.7% by the flow's count.

Divided clocks at their divider flops
-------------------------------------

The divider flops have only an inverted output, and an inverter turns it back
ahead of the test mux. So each divided clock is defined inverted at QN
(``-divide_by 2 -invert`` and ``-divide_by 4 -invert``), and the forwarded
``dram_clk`` and ``fab_clk``, generated at the ports from the mux outputs, are
inverted from their masters as well. Without that, ``dram_clk`` rose half a
clk_mem period away from the clk_mem sinks, and the first try of this run
showed the DRAM and fabric ports failing by up to 450 ps.

Two flow steps needed care:

- The scan swap replaces every flop, the divider flops too, and the timer
  drops a clock with the last pin it is defined on. The floorplan step then
  lost clk_mem and clk_fab (``STA-3195 clock clk_mem is deleted with its last
  pin``), so the swap reads the constraints again and stops if they do not
  come back.
- On clocks defined at a register output the tree builder left the divided
  trees unbuilt (clk_fab got no buffer, clk_mem a skew of 659 ps, and the macro
  clock pins found no leaf cell). The tree step alone defines both clocks again
  at the mux outputs, ahead of the tree builder, and reads the constraints
  again once the trees are built. The trees then came out as before: clk_mem
  3.6 ps and clk_fab 1.4 ps of skew at the builder's estimate.

The sign-off's timing reports show the divider flop's clock-to-output and the
mux on every path that a divided clock launches or captures. From its setup
and hold reports in func, on a clk_mem launch at the slow corner (SS) and a
capture at the fast corner (FF):

::

   SS setup  2.9991  0.0324  0.0607  3.1207 ^ u_clkgen.mem_div$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
             1.5292  0.0200  0.0267  3.1552 v u_clkgen.u_mem_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)
   FF hold   2.8390  0.0175  0.0293  0.0562 v u_clkgen.mem_div$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)
             1.4636  0.0073  0.0117  0.0729 ^ u_clkgen.u_mem_mux.u_mux/Y (AO22x2_ASAP7_75t_SL)

A sign-off ``slack`` run on the same layout with the constraints of commit
2215666 (clocks at the mux outputs), and the project's new
``check-divided-clocks`` on the sign-off's SPEF with both constraint sets,
gave the same paths to the picosecond. The timer already traced a generated
clock's source latency from clk_lnk through the divider and the mux, so the
arrivals did not move. What changed is where the clocks are defined, in the
constraints that the sign-off reads and the hand-off carries.

.. list-table:: Token return and divided clock paths (check-divided-clocks, sign-off's SPEF, ps)
   :header-rows: 1

   * - path
     - clocks at the mux outputs
     - clocks at the divider flops
   * - clk_mem to clk_lnk setup, SS / FF
     - +189.8 / +547.9
     - +189.8 / +547.9
   * - clk_mem to clk_lnk hold, SS / FF
     - +82.0 / +33.3
     - +82.0 / +33.3
   * - clk_fab to clk_lnk setup, SS / FF
     - +238.9 / +588.0
     - +238.9 / +588.0
   * - clk_fab to clk_lnk hold, SS / FF
     - +118.2 / +40.8
     - +118.2 / +40.8
   * - sign-off setup / hold slack
     - +35.9 / +4.3
     - +35.9 / +4.3

The worst token return at the fast corner is a channel's header count
(``u_memdisp.hq_used[15]`` into ``u_tokens.g_mem[2].u_hdr.owed[1]``), whose
launch clock path reads ``clk_lnk (in)``, ``clk_lnk_entry_buffer``,
``u_clkgen.mem_div$_DFF_P_/CLK`` and ``/QN`` (29.3 ps), the inverter, the mux
(11.7 ps) and the clk_mem tree to 168.9 ps.

Sign-off
--------

::

   PASS  slack        36 of 36 items passed, 226 s
   PASS  sdc          21 of 21 items passed, 1095 s
   PASS  clocks       22 of 22 items passed, 1094 s
   PASS  ir           2 of 2 items passed, 1126 s
   PASS  drc          3 of 3 items passed, 1058 s
   pass die_area_um2: 25604 (at most 25604)
   pass setup/func/SS: 0.035855 ns (at least 0), u_crc.carry_sum[17]$_DFFE_PP_/QN to u_crc.sum_residue[1]$_DFF_P_/D
   pass hold/func/FF: 0.004257 ns (at least 0), phy_data[1] to u_scanner.beat_data[1]$_DFF_P_/D
   SIGNOFF FAIL rpe (not signed off): 22 passed; failed: goals; ...

The ``goals`` failure is the throughput goal, whose figure comes from the
bench, which this run left out. ``sdc`` passes with the scan ports' new
functional budget, so the four rows that stood for it left the pending list.

.. list-table:: r007 and r009
   :header-rows: 1

   * - figure
     - r007 (175 x 150 um)
     - r009 (173 x 148 um)
   * - sign-off setup / hold slack (ps)
     - +49.4 / +6.8
     - +35.9 / +4.3
   * - flow's final setup, clk_lnk / clk_mem (ps)
     - +38.8 / +144.0
     - +27.6 / +118.5
   * - IR drop, VDD
     - 1.23% (8.6 mV)
     - 1.23% (8.6 mV)
   * - power
     - 97.5 mW
     - 97.3 mW
   * - cells and taps (flow), utilization of the core
     - 51,112, 50.6%
     - 51,281, 51.7% (flow's count)

The smaller core gave away 13.5 ps of setup and 2.5 ps of hold at the
sign-off. The flow repaired timing to zero slack by its own estimates, which
read clk_lnk setup 8 ps worse and fast-corner hold 10 ps better than the
sign-off's extraction (+27.6 against +35.9 ps, and +14.3 against +4.3 ps). The
next run (r010) gives repair margins from that gap.

Not run here: the bench groups, gate simulation, faults and the record, and
the project's own checks other than the floorplan check and
``check-divided-clocks``; r010 is the run that carries them.
