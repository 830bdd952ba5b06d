r034: ties kept, setup repaired to 25 ps
========================================

r034 (ba37262) keeps the merged macro ties under ``dont_touch`` and repairs
setup to 25 ps in place of 40. In r027 the 900 ps grade read 71 ps in the
flow's final report and 86 ps at the sign-off, so 25 ps in the flow leaves
the grade about 55 ps at the sign-off. r035 (trial commit ff6b2be, not kept) added a change that
took the macro buffers one level up, at most two on a net; its layout is r034's
to the figure, since no buffer met the condition, and the change was dropped.

.. list-table::
   :header-rows: 1

   * - figure
     - r033
     - r034
   * - tie cells, um2
     - 33.8 (772)
     - 0.7 (16)
   * - setup buffers and upsizing, um2
     - 203.4
     - 190.4
   * - spares
     - 540 cells, 71.4 um2
     - 570 cells, 75.3 um2 (38 groups by the same rule)
   * - total area, um2
     - 10,605.4 (52.42%)
     - 10,566.7 (52.23%)
   * - flow's worst setup at 900 ps
     - +62.4 ps
     - +38.8 ps

The own clock check (its own extraction) on r034::

   func | slow | with | insertion, clk_lnk tree | 9043 | 343 | 350 | pass | latest u_stage.ring[3972]$_SDFF_PP0_/CLK
   func | slow | with | skew, clk_mem group | 1005 | 77 | 80 | pass | latest 354 u_dataq.g_ram[4].u_ram.u_mem/rclk
   func | slow | with | skew, clk_lnk to clk_mem pairs | 1010 | 77 | 80 | pass
   shift | slow | with | skew, clk_lnk group | 10217 | 74 | 80 | pass

The area was 47 um2 over 52.0%, and three clock figures missed the planned
margins. A release run started at r034's commit was stopped when r038 came in
(r037).
