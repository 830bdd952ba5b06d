r023: release 1.2 at 900 ps, and a flow trial at 900 ps
=======================================================

This run decided that the 900 ps grade needs no change to the RTL. It has two
parts.

First, release 1.2's database was rebuilt from c03d5b6 (``make eco`` in a
fresh clone, the same flow as r022) and timed by the sign-off's timing checks
against the 900 ps grade's limits (``signoff run signoff/rpe_900ps.toml
--only timing``, both modes, both corners, with the test mode's ``scan_en``
free). Setup failed at 16 of 23,010 functional endpoints at the slow corner:

::

   func SS setup worst -16.3 ps failing 16 of 23010  u_seqchk.expect_seq[8]
   func SS hold  worst  44.3 ps failing  0
   func FF setup worst 301.5 ps failing  0
   func FF hold  worst  15.0 ps failing  0  u_scanner.decoded_data[65] (scan link)
   shift FF hold worst  15.0 ps failing  0 of 32979

Twelve were the expected-sequence loop (worst −16.3 ps), one each staging
(−7.2 ps), the CRC combine (−4.0 ps), a header macro's read address from
``dram_ready`` (−2.1 ps) and the packer (−1.1 ps). The design plan (Speed
grades) has the table by class. The worst path was 100 ps of clock-to-output,
761 ps of logic in 20 cells, mostly RVT and LVT, and 18 ps of setup, against
900 ps less 27 ps of uncertainty and 10 ps of skew. Every failing path was
short by under 2% of the period, within what SLVT and sizing give.

Second, the flow ran in a fresh clone at 0535842 with synthesis and the flow
reading the 900 ps grade's constraints, no other change and no spare cells
(``make eco FLOW_THREADS=6``). The flow's own final report read +59.4 ps on
clk_lnk and +19.7 ps of hold. The sign-off's timing checks at 900 ps then
gave:

::

   func SS setup worst  65.2 ps failing 0 of 23010  u_seqchk.naks[2]
   func FF hold  worst  17.1 ps failing 0            u_seqchk.tx_ack_seq[7] (scan link)
   shift SS hold worst  44.6 ps failing 0
   expected-sequence loop +89.3, CRC +69.7, gate enables +74.7, packer +77.1,
   staging +78.8, token return +116.4, tx_* outputs +197.1 ps

The SLVT share went from 4.04% to 6.23% (the sequence checker from 5.3% to
12.7%), with 49,744 cells and taps against 49,351 and 53.2% utilization. So
the grade is closed by the flow against the 900 ps constraints, and the
layout of release 1.3 is built that way. Only the timing checks ran on this
trial, at 900 ps alone: no power, IR drop, crossings or own clock checks, and
its shift-mode hold at the fast corner was not read (the review later found
+13.4 ps at ``rst_lnk_n``).

.. list-table::
   :header-rows: 1

   * - figure
     - r022 at 1.0 GHz
     - r022 at 900 ps
     - r023 at 900 ps
   * - worst setup, slow corner
     - +80.7 ps
     - −16.3 ps (16 failing)
     - +65.2 ps
   * - worst hold, fast corner
     - +15.0 ps
     - +15.0 ps
     - +17.1 ps
   * - gate enables, setup
     - +110.7 ps
     - +13.7 ps
     - +74.7 ps
   * - SLVT share
     - 4.04%
     - 4.04%
     - 6.23%
   * - cells and taps
     - 49,351
     - 49,351
     - 49,744

The power check at 900 ps on r022's database (the workload at
``+period_ns=0.9``) gave 98.6 mW, 4.25 mW of it in the clock tree and 8.75 mW
in the flops; a first attempt without the plusarg failed the check's period
item, as it should.
