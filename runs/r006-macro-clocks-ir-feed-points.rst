r006: macro clock buffers, macro power grid, IR feed points
==========================================================

Commit 74dc11d went from the sources to the GDS, then through the whole
sign-off with ``--record``, the project's own checks and, from the committed
hand-off scripts, the hand-off views. It carries four changes against r005:

- each macro clock pin gets a BUFx16f of its own, where a leaf-sized buffer
  drove both pins of a macro;
- the macros get their own power grid (M5 straps at 1.08 um, M6 at 2.7 um, vias
  up to M7);
- the IR-drop check is fed at 101 VDD and 104 VSS points, every 20 um along the
  M7 straps, in place of the block pins;
- the ECO stage accepts a ``test_mode`` net that repair has already buffered,
  which happened in this run, and the scan tracer follows any run of buffers.

IR drop
-------

Fed at the M7 points, the routed design of r005's sources dropped 2.08% on VDD
at the header macro ``u_hdrq.g_mem[0]`` on the west edge (14.5 mV, limit 2%).
Each macro draws 3 mW from a footprint 8.4 um wide, which one or two of the
core's 0.12 um M5 straps cross. Rebuilding only the grid on that routed design,
with the sign-off's instance powers, gave:

.. list-table:: Worst static drop on VDD, same design and powers
   :header-rows: 1

   * - grid
     - drop
   * - as in r005
     - 2.08%
   * - core M5 at 2.7 um
     - 1.77%
   * - core M5 and M6 at 2.7 um
     - 1.23%
   * - macro grid with M5 at 1.08 um
     - 1.46%
   * - macro grid with M5 at 1.08 um and M6 at 2.7 um
     - 1.23% (VSS 1.09%)

The last one costs routing tracks only over the macros, so it went in. The
whole sign-off of r006 then read 1.23% (8.6 mV) with drc and routing clean.

Sign-off
--------

::

   PASS  grid         7 of 7 items passed, 47 s
   PASS  crossings    11 of 11 items passed, 138 s
   PASS  slack        36 of 36 items passed, 195 s
   PASS  drc          3 of 3 items passed, 834 s
   PASS  ir           2 of 2 items passed, 879 s
           note: static, with ideal supplies: VDD at the 101 points of power.sources; VSS at the 104 points of power.sources
   OPEN  sdc          19 of 21 items passed, 927 s
   PASS  mutants      2 of 2 items passed, 929 s
   SIGNOFF OPEN rpe (not signed off): 26 passed; open: sdc; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Lock was not applicable because the run was made in a clone without the locked
folder beside it; CI compares the lock.

.. list-table:: r005 and r006 (ps unless stated)
   :header-rows: 1

   * - figure
     - r005
     - r006
   * - sign-off setup slack
     - +44.3
     - +39.0
   * - sign-off hold slack
     - +6.1
     - +6.8
   * - flow's final setup, clk_lnk / clk_mem
     - +36.1 / +30.4
     - +27.3 / +63.9
   * - IR drop, VDD
     - passed, fed at the block pins
     - 1.23%, fed every 20 um on M7
   * - power
     - 97.6 mW
     - 97.6 mW
   * - cells and taps, utilization
     - 52,455, 51.1%
     - 52,343, 51.0%
   * - scan chains shifted on the final netlist
     - 4 of 8
     - 8 of 8
   * - skew, clk_lnk to clk_mem pairs, with derates (own extraction)
     - 85
     - 69
   * - skew, shift clk_lnk group, with derates (own extraction)
     - 82
     - 65

The hand-off views were built from this database in 44 s and agree (1,052
ports in the netlist, the LEF and the four timing models, the L outline, stand
alone constraints).

What the own checks missed
--------------------------

The clock checks extracted parasitics in their own session and timed the
design straight from the extraction. Read from the sign-off's own SPEF instead,
the same design gives clk_lnk an insertion of 367 ps against 350, and the
derated skew is 84 ps in the clk_mem group and 85 ps on the clk_lnk to clk_mem
pairs. The extraction itself matches the sign-off's: a SPEF written from the
check's session has the same size as the sign-off's, and the timer gives one
clk_lnk sink 298 ps from the in-session extraction and 367 ps once the SPEF is
read back. The flow balanced the trees the same way, on a trial routing timed
straight from extraction, so its trees sit about 70 ps later than it meant.
The insertion and skew figures above, and those of r005, are therefore too low.

The cross-ratio report showed the other side of the same issue, a worst hold of
-10 ps on the clk_lnk to clk_mem data macro writes from its own extraction, and
+18 ps from the sign-off's SPEF. The sign-off's own worst hold over all paths is
+6.8 ps.

Fix for r007: the trial routing and the checks time a SPEF written and read back,
``make signoff`` hands the sign-off's SPEF to the checks, and each extraction
gives the cuts the platform's via resistance, as the sign-off's does.
