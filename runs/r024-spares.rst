r024: the working build of 1.3, with spare cells
================================================

The first build of release 1.3's layout: a fresh clone at 74ec3e3, with the
900 ps grade's constraints, ``scan_en`` free in the test mode and the spare
cells, ``make eco FLOW_THREADS=6``, then the whole sign-off of both grades
side by side (``signoff run signoff/rpe.toml`` and ``signoff run
signoff/rpe_900ps.toml``, ``-j 6`` each) and the own checks that need no
sign-off SPEF. The power goals of both configurations had been written into
them before these runs.

The flow placed 36 spare groups (540 cells, 71.4 um2) and closed with
+80.2 ps on clk_lnk at 900 ps by its own report, 19.6 ps of hold, 50,282
cells and taps, and 53.6% utilization.

Both sign-offs failed two groups: ``record``, whose figures were release
1.2's (the new layout's are recorded by the release run), and ``crossings``:

::

   FAIL  crossings    12 of 13 items passed
     fail unlisted/shift: 3 crossings with no [[crossing]] entry: rst_fab_n (clk_lnk) to
     u_ring.g_domain[2].u_rst_sync.meta (clk_ring), rst_lnk_n ... rst_mem_n ...

With ``scan_en`` free, the test mode now times capture, where the reset pins
drive the domain resets directly and the ring node takes each through its own
synchronizer. That is a reset crossing of the test mode, and it got an entry
of its own (``signoff/rpe.common.toml``). Every other group passed at both
grades, the goals included:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 900 ps
   * - worst setup, slow corner
     - +185.6 ps
     - +88.6 ps (``u_stage.entry_keep[6]``)
   * - worst hold, fast corner, functional / test mode
     - +17.2 / +13.4 ps
     - +17.2 / +13.4 ps
   * - gate enables, setup at the slow corner
     - +209.9 ps
     - +112.9 ps
   * - power at the workload (goal)
     - 89.25 mW (at most 90.5)
     - 99.02 mW (at most 100.5)
   * - clock tree (goal)
     - 3.90 mW (at most 4.0)
     - 4.32 mW (at most 4.45)
   * - flops (goal)
     - 7.89 mW (at most 8.0)
     - 8.76 mW (at most 8.9)
   * - IR drop
     - 1.23%
     - 1.37%

The own gate placement check failed once: ``u_stage.g_header[7].u_tag_gate``
stood 0.5 um from the centre of its eight registers, but 0.1 um east of the
box of their centres, because the eight stand in one column. The check now
takes the box of the registers' cells (commit 25fd8c5), and passes with a
median of 0.5 um and at most 7.4 um. Utilization (53.59%), Vt share (7.29%),
spare cells (36 groups, every row point within 25 um), four-state reset on
the netlist and scan shift (8 chains) passed.

Before the release run, the test mode also got 10 ps more hold uncertainty
between clk_lnk and clk_ring (review row V2). On this database, before any
repair for it, the test mode's worst hold at the fast corner read +9.6 ps
(``u_ring.g_domain[0].u_ack_sync.meta`` from ``ack_toggle``).

The note that design.json's ``flow.sdc`` names ``constraints/rpe_func.sdc``
while the 900 ps grade's mode reads ``rpe_func_900ps.sdc`` stays: the flow
reads the 900 ps file, which reads the 1.0 GHz one.
