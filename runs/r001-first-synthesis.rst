r001: first synthesis
=====================

The first synthesis of the whole RTL, with ``SLOTS`` = 3 and staging at 40
payload segments, gave 33,120 cells, 8,422 of them flops, and 8,371 um2 of cell
area. The plan expected about 43,000 cells after synthesis.

.. list-table:: Cells by unit, hierarchy kept
   :header-rows: 1

   * - unit
     - cells
   * - staging
     - 12,134
   * - CRC
     - 5,059
   * - packer
     - 4,051
   * - scanner
     - 2,800
   * - top-level glue
     - 2,566
   * - DRAM dispatcher
     - 1,909
   * - counters
     - 1,480
   * - all others
     - 2,970

The front end came in at half the plan (scanner 2,800 against 6,000 and CRC 5,059
against 10,000), because the CRC folds its affine constant into each segment's
partial and the scanner resolves START packets in cycle 1. Staging came in at
twice the plan, because every stored bit with an enable costs a flop and a
select gate in ASAP7, whose flops have only an inverted output.

``SLOTS`` is already 3, the largest value the specification allows, so it stays.
Padding the function to reach 48,000 placed instances is not done. Staging later
grew to 64 segments (review case S7), which brought synthesis to 37,569 cells
(r003).
