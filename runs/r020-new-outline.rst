r020: the gated design at 165.5 x 148 um
========================================

This run took the gated design to the new outline from a fresh clone with the
locked folder beside it, ``make signoff SIGNOFF_FLAGS="-j 10"``. The first
attempt, at cfed3ef, stopped in the closure flow's ECO stage::

   u_clkgen.u_fab_mux.u_select/A         320.00  393.53  -73.53 (VIOLATED)
   u_rst_ring.u_bypass.u_mux/B2          320.00  391.25  -71.25 (VIOLATED)
   Error: eco.tcl, 111 8 pins over the slew limit after the ECO

Repair had split test_mode into several nets, and the stage added its buffer
chain only to a single net. The stage now chains every test_mode net whose
extracted slew is over the limit; rerun on that database it added one chain
and the worst test_mode pin read 130 ps. The second attempt, at 6f7d2d9 with
the ring's write data groups and the tags' gates (110 gates), ran through.

Sign-off
--------

The whole sign-off passed every check but ``record``, which compares the
figures with those of release 1.1 and had no new record to compare with::

   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       7 of 7 items passed, 305 s
   FAIL  record       11 of 17 items passed, 0 s
   SIGNOFF FAIL rpe (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

.. list-table::
   :header-rows: 1

   * - figure
     - r018 (release 1.1)
     - r019
     - r020
     - goal
   * - ``power_mw``
     - 97.85
     - 89.68
     - 88.86
     - 90.5 at most
   * - ``clock_power_mw``
     - 5.67
     - 3.75
     - 3.81
     - 4.0 at most
   * - ``sequential_power_mw``
     - 13.47
     - 8.76
     - 7.96
     - 8.0 at most
   * - idle power, with the allowance
     - 85.4
     - 76.6
     - 76.5
     -
   * - setup, hold (ps)
     - +75.0, +17.1
     - +78.2, +12.2
     - +85.4, +9.7
     -
   * - IR drop, VDD
     - 1.23%
     - not run
     - 1.23%
     - 2%
   * - mutants, general and control
     - 28/30, 20/20
     - not run
     - 28/30, 20/20
     - 26/30, 14/20

Own checks
----------

The own checks failed three ways, and each failure led to a fix before the
release run:

- The skew check sorted gated registers into the divided trees, because it
  followed a sink's clock back through buffers only, and stopped with an
  error on a cross-ratio pair that ended at the header gate's enable. Fixed
  in the check (7973c36, 311f4d5). That pair came from the clk_mem and clk_fab
  reset registers, through the packer's header write, to the gate's enable,
  whose clock runs ahead of the gated registers; the packer's gates now take
  their enables from clk_lnk registers alone (83f6fe4).
- With the check fixed, clk_lnk's skew read 110 ps with derates (latest 358 ps
  at a ring flop, earliest 248 ps at an entry tag) and the insertion 358 ps
  with derates. The entry tags' gates ran 30 ps early and a few ring gates
  late, so the clock tree stage now balances each gate against clk_lnk's mean
  after balancing the trees (037b8a9). On the flow's extraction the same check
  then read 326 ps of insertion (343 with derates) and 47 ps of skew (77 with
  derates), and the cross-ratio pairs 74 ps at most with derates.
- The scan shift simulation did not build: its cells come from Liberty, which
  leaves the gate cells out. With their models (3dead63) all eight chains
  shift on this run's netlist.

The reset check passed on the RTL and the netlist with all 110 gates probed,
``test=acklat`` gave 7 cycles on the final netlist, and the idle power was
76.5 mW.
