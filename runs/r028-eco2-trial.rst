r028: ECO 2 trial on release 1.3's database
===========================================

Before the release run of 1.3.1 we ran the ECO stage and the ECO sign-offs on a
copy of r027's build (release 1.3, built at cc5b55e), so that the plan's
choices and figures could be judged on the real database. The stage reads the
routed database and is deterministic: its DEF and netlist here are byte for
byte those of the release run r029, which rebuilt 1.3 from the sources first.

Mapping
-------

The first mapping put the enable's true value on the spare flop and took the
OR of the two inverted values from an AO22, to save the inverter on the
acceptance path. At the flow's extraction at 900 ps the AO22x1, driving the
three acceptance gates 15 um away, made the new path the block's worst at
+54.7 ps of setup. With the flop on the enable register's QN, an inverter and
a NAND2 (the mapping in ``doc/eco2.rst``) the same path read +60.9 ps, against
+71.2 ps for the whole of 1.3 in the flow's final report, and hold at the new
flop's D +27.5 ps at the fast corner. The stage then routed 13 nets with no
router or antenna violation.

The mapping first kept the copy true (``crc_check_en_d``), while the spare
flop holds it inverted. The ECO's equivalence pairs flops by name and
polarity, so the patched RTL keeps the copy inverted
(``crc_check_off_late <= !crc_check_en``) and the proof reads the netlist
with the spare flop under that name (equivalence: EQUIVALENT, 51 s).

Sign-off
--------

``signoff run signoff/rpe_eco2_900ps.toml --only logic,timing`` on the trial
database::

   PASS  frozen       8 of 8 items passed, 177 s
         note: clock_tree: frozen.except allows 1 changes
   PASS  equiv        6 of 6 items passed, 208 s
   PASS  slack        36 of 36 items passed, 310 s
   PASS  rtl          7 of 7 items passed, 554 s

The worst setup paths at the slow corner at 900 ps now start at the enable
register and run through the new gates into the expected-sequence registers::

   0.0804 u_regs.lnk_crc_check_en -> u_seqchk.expect_prev[9]
   0.0816 u_regs.lnk_crc_check_en -> u_seqchk.expect_seq[4]
   0.1156 dram_ready[0] -> u_hdrq.g_mem[1].u_ram.u_mem

Both ECO configurations were then run whole, 4 jobs each, beside the own
checks. The 900 ps configuration passed every group up to its goals (11 of 11,
with the bench 16 of 16, coverage, mutants 2 of 2, gate simulation 24 of 24,
drc, ir, rtl and clocks) and was stopped in its faults group. The 1.0 GHz
configuration passed 16 groups and was then killed by the kernel for want of
memory, while the release run's four sign-offs started beside it: six
sign-offs at once do not fit in 47 GB. The release run therefore ran its four
with nothing else beside them.

The own checks on the trial database (``make checks`` with the ECO's
settings, on the trial's SPEF) all passed at both grades: clk_lnk's tree has
9,043 sinks (one more), insertion 346 ps with derates, skew 71 ps in the
functional mode and 79 ps in the test mode, as in 1.3; utilization 53.58%;
the seven used spares named apart, group g23 out of the reach rule and every
row point within 22.2 um of the other 35 groups; the reset check on the
patched RTL and the ECO netlist; and scan shift on all eight chains.

Not checked in this run: the 1.0 GHz configuration's last groups and both
configurations' faults, which the release run covers.
