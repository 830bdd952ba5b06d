r030: hold cells from the kit's hold buffers
============================================

Release 1.4 has to bring the routed area from 53.58% of the core (r029) to
52.0% at most. The largest class that the layout adds is hold buffers: 7,733
``BUFx2`` and ``BUFx4`` cells and 609 um2 in r029. The kit's hold buffers
(``HB1xp67`` to ``HB4xp67``) were barred with the other weak cells.

Trial on r029's trees
---------------------

Before the run we took r029's database after the clock trees
(``4_cts.odb``), removed its 6,774 hold buffers and repaired hold again to the
flow's 20 ps margin, first as the flow does and then with no cell barred.
Both repairs came out alike, because the trial's session read no list of
barred cells, so the two show what the hold buffers do::

   before:  hold 6774 cells 521.8 um2, worst hold +18.8 ps
   removed: worst hold -169.3 ps, 2,950 ends
   after:   3,628 cells (1,847 HB1, 258 HB2, 639 HB3, 859 HB4, 25 BUFx2), 271.9 um2, worst hold +20.0 ps, setup +61.0 ps

A second trial then downsized every cell with more than 40 ps of setup slack
(``repair_timing -recover_power 100``) and repaired hold again: the design
lost 116 um2 and gained 28 um2 of hold cells back, with every weak cell free.

The run
-------

``make signoff`` from a clean clone at aee5c4e: the hold buffers free, the
other weak cells barred, the downsizing step after the trees. The layout
routed with no DRC violation. The sign-off did not start: the
roll-in proof stopped at its job file, because the checker allows
``polarity: either`` only with plain controls, which the divided clocks'
test muxes are not (fixed in 419214f: the proof's copy of the netlist holds
the one register in complement between two inverters).

.. list-table:: Routed area by class, um2
   :header-rows: 1

   * - class
     - r029
     - r030
   * - logic at synthesized size
     - 2,464.7
     - 2,461.5
   * - flops
     - 3,786.6
     - 3,794.8
   * - clock tree
     - 280.8
     - 270.4
   * - setup buffers and upsizing
     - 190.4
     - 213.3
   * - hold buffers
     - 608.9 (7,733 cells)
     - 348.5 (4,953 cells)
   * - slew, capacitance and fanout buffers
     - 8.0
     - 25.4
   * - port buffers, ties, taps, spares
     - 287.4
     - 270.0
   * - macros
     - 3,183.5
     - 3,183.5
   * - total
     - 10,841.1 (53.58%)
     - 10,597.7 (52.38%)

The hold buffers saved 260 um2, as the trial said. The downsizing after the
trees saved nothing: it resized 3,276 cells, most of them to another Vt, and
setup repair at global routing took the area back (setup buffers and upsizing
+23 um2). It is dropped from the next runs, and the 900 ps grade keeps its
slack.

An independent review of the plan and this run (rows N1 to N6 of the design
review) found the scope of the proof too wide, the trial's figures unrecorded
and the clock plan without a lever for clk_lnk's insertion.
