Releases
========

Chemainus-RPE is the receive packet engine of a serial-attached memory
buffer's x16 host port, one flat ASAP7 block with twelve two-port SRAM macros.
A release is a signed-off database built from one commit. Minor releases count
up from 1.0, and the two releases with a third digit, 1.0.1 and 1.3.1, were
made on the layout of 1.0 and of 1.3.

Release 1.0
-----------

Built from commit a6f670d and signed off by r013
(``runs/r013-release-1.0.rst``), a fresh clone at that commit. This is the
first release, at the outline locked from r009 (a 173 x 148 um bounding box
with the 55 x 65 um notch). Its figures equal those of r011, the first
SIGNOFF PASS, to the printed digit. The sign-off passed 29 checks, and 30 with
the release bars.

======================  ====================================================
figure                  r013
======================  ====================================================
setup / hold slack      +75.0 ps (``u_crc.sum_residue[11]``, slow corner) / +17.1 ps (fast corner)
power, IR drop          97.8 mW at the workload, 1.23% on VDD and 1.09% on VSS
utilization, die area   52.89% of the core, 25,604 um2
cells                   50,572 standard cells, 3,549 taps and 12 macros, SLVT 3.29%
insertion, skew         clk_lnk 313 ps, divided 321 ps, largest skew 46 ps (clk_mem), or 329, 337 and 76 ps with derates
======================  ====================================================

Open: at the scratch top the timing models could not carry the DRAM and fabric
interfaces in the functional mode (r012, r013), so the top was told to time
them flat. The views were not routed at a top.

Release 1.0.1
-------------

Built from commit 1346ce4 and signed off by r016
(``runs/r016-release-1.0.1.rst``). Only the hand-off views changed, so the
layout is r013's and ``runs/signoff.csv`` came out the same to the last digit.
The abstract was routed at a scratch top (r014), and the timing models carry
the DRAM and fabric interfaces through internal pins of the divided clocks,
with output budgets that keep the block's clock credit and a 3 ps input hold
guard (r015).

The sign-off gave SIGNOFF PASS with 29 and 30 checks, setup +75.0 ps, hold
+17.1 ps and 97.8 mW, all as in 1.0 (r016). At the scratch top every port group
timed within 3.4 ps of the flat block with no hold slack optimistic, and 1,052
nets routed with 0 violations. Open: the models were read only with the
drivers and loads of the top-facing constraints (r015), and the scratch top
routed no supplies and ran no sign-off on a merged top (r014).

Release 1.1
-----------

Built from commit 3a1c190 and signed off by r018
(``runs/r018-release-1.1.rst``), where ``make signoff`` rebuilds 1.0.1's
database and applies the ECO. The release is ECO 1 on that routed database.
``CRC_ERROR_COUNT`` counts a CRC mismatch whether the CRC check is enabled or
not. The release had no spare cells, so three cells were added (one TIEHIx1 and
two INVx1) with the placement kept, and 9 nets were routed again against a goal
of 8 to 16. The page "ECO 1: CRC mismatches counted with the check disabled"
is its record.

=====================  ====================================================
figure                 r018, ECO 1's database
=====================  ====================================================
setup / hold slack     +75.0 ps (``u_crc.sum_residue[11]``) / +17.1 ps (``u_scanner.g_slot[1].g_entry[0].g_reg.seg[21]``)
power                  97.85 mW at the workload (85.4 mW idle, as r021 lists it)
IR drop                1.23% on VDD, 1.09% on VSS
cells, utilization     50,575 standard cells with SLVT 3.29%, 52.89%
insertion, skew        313 and 321 ps, 46 ps, as in 1.0.1 (329, 337 and 76 ps with derates)
=====================  ====================================================

Both configurations, 1.0.1's and the ECO's, gave SIGNOFF PASS with the
release bars (30 and 31 checks), and the top trial passed. Open: the one packet
judged at the edge where a write sets ``LNK_CTRL`` bit 0 is nak'd, where 1.0.1
accepted it (review row E4).

Release 1.2
-----------

Built from commit c03d5b6 and signed off by r022
(``runs/r022-release-1.2.rst``) at 1.0 GHz. The run's clone was at 93f6fa7, and
c03d5b6 only raised the models' input hold guard to 4.5 ps after the top trial
read ``scan_in[7]``'s hold 0.97 ps optimistic. The release adds 110 integrated
clock gates, which stop the clocks of 6,016 flops when they do not load, and
the counting rule of 1.1 moves into the mainline RTL. With 9% less cell area
the outline was drawn again, as the L of 165.5 x 148 um. The first release run,
r021, missed the clock tree power goal (4.03 mW against 4.0).

=====================  ====================================================
figure                 r022
=====================  ====================================================
setup / hold slack     +80.7 ps (sequence checker, ``expect_seq``) / +15.0 ps
power                  88.89 mW at the workload (clock tree 3.83, flops 7.89), 76.4 mW idle
IR drop                1.23% on VDD, 1.09% on VSS
cells, utilization     49,351 cells and taps routed, 45,802 standard cells with SLVT 4.04%, 53.23%
insertion, skew        320 and 327 ps, clk_mem 47 ps (336, 343 and 77 ps with derates)
=====================  ====================================================

SIGNOFF PASS with nothing pending and the power goals met, and 30 checks with
the release bars. ``make signoff`` at c03d5b6 rebuilds it. Open: review row
E4, and timed at 900 ps the release misses by up to 16.3 ps at 16 endpoints
(r023).

Release 1.3
-----------

Built from commit cc5b55e and signed off by r027
(``runs/r027-release-1.3.rst``). One layout signs off at two speed grades,
clk_lnk at 1.0 ns and at 0.9 ns. The new layout carries 540 spare cells in 36
groups, the closure flow's ECO stage trims the divided trees (seven cells, 82.4
to 71.9 ps of clk_mem skew with derates in r026, whose database r027 rebuilt
byte for byte), and ``scan_en`` is timed in the test mode (review row G7).

=================  ==========================================  ============
figure (r027)      1.0 GHz                                     900 ps
=================  ==========================================  ============
setup slack        +183.5 ps (``u_crc.sum_residue[5]``)        +86.5 ps
hold slack         +15.5 ps functional, +13.2 ps in scan test  the same
power, idle        89.24 mW, 76.5 mW                           99.01 mW, 84.9 mW
IR drop VDD, VSS   1.23%, 1.09%                                1.37%, 1.21%
=================  ==========================================  ============

Both grades share 46,242 standard cells (110 clock gates), 540 spares, 3,549
taps and 12 macros, SLVT 6.68% and 53.58% utilization. With derates the
insertion is 346 ps on clk_lnk and 359 ps on the divided trees, and the skew at
most 75 ps (79 ps in the test mode). SIGNOFF PASS at both grades with nothing
pending, and 30 checks each with the release bars. ``make signoff`` at cc5b55e
rebuilds it. Open: review row E4, and no sign-off on a merged top.

Release 1.3.1
-------------

Built from commit 5c6a6a2 and signed off by r029
(``runs/r029-release-1.3.1.rst``), which rebuilt 1.3's database byte for byte
and applied ECO 2, a metal-only change in seven spare cells of group g23. No
cell is added, removed, resized or moved, and 14 nets were routed again. With
the CRC check enabled every packet is judged as in 1.0.1, which closes review
row E4. The page "ECO 2: the CRC check at a write of LNK_CTRL, in spare cells"
is its record.

=================  ==========================================  ============
figure (r029)      1.0 GHz                                     900 ps
=================  ==========================================  ============
setup slack        +177.4 ps (``u_seqchk.expect_prev[9]``)     +80.4 ps
hold slack         +15.5 ps functional, +13.2 ps in scan test  the same
power, idle        89.245 mW, 76.540 mW                        99.015 mW, 84.922 mW
=================  ==========================================  ============

The cells, utilization, insertion and skew are 1.3's (r029's own checks), with
7 spares used and 533 left. r029's record gives no IR drop of its own. All four
configurations gave SIGNOFF PASS, and the ECO's passed 31 checks with the
release bars. ``make signoff`` at 5c6a6a2 rebuilds it. Open: the new acceptance
path is the block's worst at both grades, the spare flop is outside the scan
chains and no pattern generation was run (review row M3), and group g23 is
spent.

Release 1.4
-----------

Built from commit d8b943d and signed off by r039 (``runs/r039-release-1.4.rst``),
a clone started at af8cb0b whose later commits change only the roll-in
proof's rules and the hand-off's scan list. ECO 2's rule is mainline RTL: the
sequence checker keeps the check enable one cycle late
(``u_seqchk.crc_check_en_late``, a scan flop of chain 1), proved equal to ECO
2's patched copy of 5c6a6a2. The layout is new, at 1.3.1's outline, pins, pin
order and macro placement, and its area came down from 53.58% to 51.92% of the
core: the kit's hold buffers in hold repair, one tie cell a macro, setup
repaired to 25 ps and leaf clusters on ``BUFx12f`` (runs r030 to r038).

=================  ==========================================  ============
figure (r039)      1.0 GHz                                     900 ps
=================  ==========================================  ============
setup slack        +171.1 ps (``u_packer.line_rows[12]``)      +74.1 ps
hold slack         +17.1 ps, both modes                        the same
power, idle        87.951 mW, 76.388 mW                        97.585 mW,
                                                               84.757 mW
clocks             clk_lnk insertion 346 ps, skew 71 ps,       the same
                   test mode 75 ps, with derates
area               10,503.8 um2, 51.92%, 43,291 cells,         the same
                   SLVT 6.53%
IR drop            1.23% VDD                                   1.37% VDD
=================  ==========================================  ============

Both configurations gave SIGNOFF PASS with nothing pending, and 30 checks
each with the release bars. Open: clk_lnk's insertion is 4 ps inside its limit
against the planned 10, and no test pattern generation was run.

Release 1.4.1
-------------

Built from commit a4b832c and signed off by r040
(``runs/r040-release-1.4.1.rst``). The RTL's assertions of functional-mode
rules are off in test mode: the packer's check that its queue write registers
hold while ``mem_phase`` is low is off while ``scan_en`` is high, and the clock
generator's two checks of the divided clocks' phase while ``test_mode`` is
high. A scan shift on the RTL now runs with the assertions on
(``make shift-rtl``). Synthesis writes 1.4's netlist byte for byte, the routed
netlist, DEF and SPEF are 1.4's, and the GDS differs only in its date stamps,
so every figure of 1.4 stands; r040 gave them again.
