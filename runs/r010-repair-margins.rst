r010: repair margins from the estimate-to-sign-off gap
======================================================

r009 met timing at the locked outline but gave away margin against r007:
sign-off setup went from +49.4 to +35.9 ps and hold from +6.8 to +4.3 ps. The
flow repairs to zero slack by its own estimates, and in r009 those read the
fast-corner hold 10 ps better than the sign-off's extraction (+14.3 against
+4.3 ps) and clk_lnk setup 8 ps worse (+27.6 against +35.9 ps). So the flow
now repairs to a hold margin of 20 ps and a setup margin of 40 ps
(``HOLD_SLACK_MARGIN`` and ``SETUP_SLACK_MARGIN`` in ``flow/config.mk``).

This run is the layout flow to GDS (``make eco``, 9 minutes beside other
runs) in a fresh clone at commit 1f154b8's sources, the sign-off's layout,
logic and timing groups (``-j 8``, 18 minutes), and ``make checks`` on the
sign-off's SPEF.

Worst paths
-----------

The worst setup path at the slow corner is still in the CRC, now
``u_crc.carry_sum[25]`` into ``u_crc.sum_residue[11]`` at +75.0 ps, against
``carry_sum[17]`` into ``sum_residue[1]`` at +35.9 ps in r009. The worst hold path at the fast corner moved from the beat input
(``phy_data[1]`` into ``u_scanner.beat_data[1]``, +4.3 ps) to a scan shift
path inside the scanner (+17.1 ps), so the input ports now hold more than
17 ps at the fast corner.

::

   pass setup/func/SS: 0.075043 ns (at least 0), u_crc.carry_sum[25]$_DFFE_PP_/QN to u_crc.sum_residue[11]$_DFF_P_/D
   pass hold/func/SS: 0.044868 ns (at least 0), u_seqchk.hdr_taken[6]$_SDFF_PP0_/QN to u_seqchk.dat_taken[5]$_SDFF_PP0_/SI
   pass hold/func/FF: 0.017053 ns (at least 0), u_scanner.g_slot[0].g_entry[3].g_reg.seg[11]$_DFF_P_/QN to u_scanner.g_slot[1].g_entry[0].g_reg.seg[21]$_DFF_P_/SI
   PASS  slack        36 of 36 items passed, 220 s
   PASS  ir           2 of 2 items passed, 856 s
   PASS  clocks       22 of 22 items passed, 1096 s
   PASS  sdc          21 of 21 items passed, 1098 s

.. list-table:: r007, r009 and r010
   :header-rows: 1

   * - figure
     - r007
     - r009
     - r010
   * - sign-off setup / hold slack (ps)
     - +49.4 / +6.8
     - +35.9 / +4.3
     - +75.0 / +17.1
   * - flow's final setup, clk_lnk / clk_mem (ps)
     - +38.8 / +144.0
     - +27.6 / +118.5
     - +65.7 / +184.6
   * - flow's final hold, fast corner (ps)
     - +8.7
     - +14.3
     - +19.7
   * - cells and taps
     - 51,112
     - 51,281
     - 54,121
   * - utilization of the core (own check)
     - 50.6%
     - 51.7% (flow's count)
     - 52.9%
   * - SLVT share
     - 2.55%
     - not run
     - 3.29%
   * - power
     - 97.5 mW
     - 97.3 mW
     - 97.8 mW
   * - IR drop, VDD
     - 1.23%
     - 1.23%
     - 1.23% (8.6 mV)

The margins cost 2,840 cells (hold buffers and upsized logic), 250 um2 and
0.5 mW. Utilization lands at 52.9%, inside the 50 to 54% window, and the
placed design stays at 49.8%, so the placed window of 47.8 to 51.7% still
holds.

Clock checks
------------

From the sign-off's SPEF, in ps without and with the 5% derates, slow
corner, limits 350 and 420 for insertion and 80 for skew:

.. list-table::
   :header-rows: 1

   * - row
     - r010
   * - insertion, clk_lnk tree
     - 313 / 329
   * - insertion, divided tree
     - 321 / 337
   * - skew, clk_lnk group (func / shift)
     - 23 / 53, 44 / 73
   * - skew, clk_mem group
     - 46 / 76
   * - skew, clk_fab group
     - 29 / 60
   * - skew, clk_lnk to clk_mem pairs
     - 29 / 60
   * - skew, clk_mem to clk_fab pairs
     - 32 / 63

Every row passes in both modes at both corners. The clk_mem group with
derates (76 ps) is the closest to its limit. The cross-ratio report lists 238
register groups and no multicycle path, the reset check passes on the RTL and
on the final netlist, and all eight scan chains shift.

``check-divided-clocks`` failed in this run on its own fault: the worst
clk_fab to clk_lnk hold path it picked started at the divider's own output,
which feeds the next divider's scan input, and that path has no mux in its
clock path. The check now starts the token return at the divided registers'
clock pins, and passed on this layout (clk_mem to clk_lnk hold +24.4 ps and
clk_fab to clk_lnk hold +46.8 ps at the fast corner).

Not run here: the bench groups, gate simulation, faults, the record and the
hand-off views.
