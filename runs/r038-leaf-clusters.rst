r038: leaf clusters driven by BUFx12f
=====================================

The clock trees took 270 to 313 um2 in r030 to r036, and the tree builder
drove most leaf clusters with ``BUFx16f`` (383 of 1,276 tree cells and 123 um2
in r034). r038 (b5f3698) is r034 with the leaf clusters driven by
``BUFx12f_ASAP7_75t_SL``, which takes a fifth less area
(``-sink_clustering_buffer`` in ``CTS_ARGS``).

.. list-table:: Routed area by class, um2
   :header-rows: 1

   * - class
     - r029
     - r034
     - r038
   * - logic at synthesized size
     - 2,464.7
     - 2,464.7
     - 2,477.3
   * - flops
     - 3,786.6
     - 3,789.3
     - 3,786.6
   * - clock tree
     - 280.8 (1,234 cells)
     - 289.7 (1,276)
     - 219.9 (974)
   * - setup buffers and upsizing
     - 190.4
     - 190.4
     - 191.2
   * - hold buffers
     - 608.9 (7,733)
     - 357.8 (5,079)
     - 361.4 (5,129)
   * - slew, capacitance and fanout buffers
     - 8.0
     - 16.9
     - 0.5
   * - port buffers
     - 78.7
     - 64.2
     - 73.4
   * - tie cells
     - 33.8
     - 0.7
     - 0.7
   * - taps and spares
     - 174.9
     - 178.8
     - 178.8
   * - macros
     - 3,183.5
     - 3,183.5
     - 3,183.5
   * - total
     - 10,841.1 (53.58%)
     - 10,566.7 (52.23%)
     - 10,503.8 (51.92%)

The own clock check (its own extraction) on r038::

   func | slow | with | insertion, clk_lnk tree | 9043 | 346 | 350 | pass | latest u_stage.ring[1529]$_SDFF_PP0_/CLK
   func | slow | with | skew, clk_lnk group | 9041 | 71 | 80 | pass
   func | slow | with | skew, clk_mem group | 1005 | 67 | 80 | pass
   func | slow | with | skew, clk_lnk to clk_mem pairs | 1010 | 65 | 80 | pass
   shift | slow | with | skew, clk_lnk group | 10217 | 75 | 80 | pass

Every skew is now at least 5 ps inside its limit, and the macros' pairs gained
12 ps. clk_lnk's insertion (346 ps with derates) is still 6 ps over the planned
340: its latest sinks are staging ring registers behind their gates. The
flow's final report read +64.9 ps of setup at 900 ps. This layout is the
release candidate; its release run is r039.
