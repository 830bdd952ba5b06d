# Chemainus-RPE

Chemainus-RPE is the receive packet engine of a serial-attached memory buffer's
x16 host port. It takes a 256-bit beat from the link PHY every clk_lnk cycle
(1.0 GHz, or 1.11 GHz in the 900 ps speed grade), finds and aligns up to three
packets per beat, checks their CRC-32 and sequence numbers, answers the
transmit engine with cumulative acks and naks, and queues accepted packets by
virtual channel in twelve two-port SRAM macros. Three memory channels drain to
the DRAM controller on clk_mem (divide by 2) and one management channel to the
fabric on clk_fab (divide by 4). It is one flat block in ASAP7 on an L-shaped
outline of 165.5 x 148 um, with the PHY's lane-adaptation block in the
55 x 65 um notch.

![floorplan of the routed design of release 1.3.1, run r029](runs/img/floorplan_r029.png)

The picture is the routed design of release 1.3.1 (r029), which is release
1.3's layout with a metal-only change: the data macros (D0 to D7) in facing
pairs along the south edge with their pin edges (magenta) toward the channels
(yellow), the header macros (H0 to H3) on the west edge, the pin groups by
colour, the notch in light grey, the cell density in grey, and the spare cell
groups as orange squares at their cells' mean.

## Release 1.3.1

Release 1.3.1 is built from commit 5c6a6a2 and signed off by run r029, a
clone made at that commit. It is release 1.3's routed database with ECO 2, a
metal-only change that makes the enabled CRC check judge every packet as
release 1.0.1 did, the packet at a write of `LNK_CTRL` bit 0 included, in both
directions. With the check disabled the counting rule of 1.1 holds: every
CRC mismatch is counted. This closes review row E4, open since release 1.1. The rule and its table of write edges
are in the interface specification (CRC check and its count), and the change,
traced from 1.3's netlist, in `doc/eco2.rst`:

- seven spare cells of group g23 (a scan flop, an inverter, a NAND2, an XOR2,
  a NOR2, an AOI21 and an AO22) hold the enable one cycle late and gate
  acceptance and count; no cell is added, removed, resized or moved, and 14
  nets are routed again (13 whose pins change and one neighbour);
- the spare flop joins clk_lnk's leaf `clknet_leaf_7_clk_lnk_root` and stays
  out of the scan chains;
- the RTL and test changes are a patch (`eco/eco2.patch`) that make applies
  to a copy of the sources (`make eco2-src`), since the mainline RTL is that of
  1.3; the ECO stage (`flow/eco2.tcl`) finds the registers by RTL name and the
  spares by name and distance, checks the structure that the plan expects and
  changes connections only.

`make signoff` rebuilds 1.3's database (byte for byte r027's), applies the ECO
and signs off four configurations: `signoff/rpe.toml` and
`signoff/rpe_900ps.toml` on 1.3's database, `signoff/rpe_eco2.toml` and
`signoff/rpe_eco2_900ps.toml` on the ECO's, each including its grade's locked
limits, with a frozen table (ports, pins, pin order, outline, placement, base
layers and the clock tree, the new sink excepted) and goals written from the
plan before the first run. Release 1.3 stays reproducible from commit cc5b55e,
and its database is also `make eco` at this commit.

Run r029 (`make signoff FLOW_THREADS=8 SIGNOFF_FLAGS="-j 4 --record"` from a
fresh clone at 5c6a6a2 with the locked folder beside it) gave SIGNOFF PASS on
all four configurations with nothing pending (29 groups on 1.3, 30 on the ECO
with its frozen check), and `signoff run --release` of both ECO
configurations passed on the same build. Every own check passed at both
grades on the ECO's database, and `make top-trial` passed at both grades on
the ECO's views. The commits after 5c6a6a2 add the run's records, the review
rows and documents, and a proof of the sequence checker's surviving mutant on
the patched copy; none touches the RTL, the patch, the constraints, the layout
flow or the views.

Figures below are from r029's sign-off of the ECO configurations unless a row
names another run; "before" is 1.3's database in the same run. Paths into the
SRAM macros rest on their typical-only timing views, so those slacks, and the
power and IR drop, are estimates.

| target | required | 1.0 GHz | 900 ps |
|---|---|---|---|
| change (ECO plan's goals) | metal only: 0 cells added, removed, resized, moved; 13 to 21 nets rerouted | 0, 0, 0, 0; 14 nets | the same layout |
| setup, both modes and corners | met, 3% uncertainty | +177.4 ps (`u_regs.lnk_crc_check_en` to `u_seqchk.expect_prev[9]` through the new gates, slow corner; 1.3: +183.5 ps) | +80.4 ps (the same path; 1.3: +86.5 ps) |
| hold, both modes and corners | met, 10 ps uncertainty | +15.5 ps functional, +13.2 ps in scan test (`rst_lnk_n`), as in 1.3; new flop's D +27.1 ps (fast corner) | the same |
| clock gate enables | met | +208.8 ps setup, +138.7 ps hold, as in 1.3 | +111.8 ps setup, +138.7 ps hold |
| throughput, ack latency | 1000 beats per 1000 cycles; 10 cycles | 1000; 7 on the patched RTL and on the ECO netlist | 1000; 7 |
| insertion, slow corner, with derates | 350 ps clk_lnk, 420 ps divided | 346 ps clk_lnk, 359 ps divided (329 and 342 ps without derates), as in 1.3; clk_lnk's tree has 9,043 sinks, one more | the same tree |
| skew with derates | 80 ps | clk_lnk 71, clk_mem 73, clk_fab 58, clk_ring 44 ps, pairs at most 75 ps, as in 1.3 | the same tree |
| skew with derates, scan test mode | 80 ps | clk_lnk 79 ps (10,217 sinks), clk_ring 44 ps, as in 1.3 | the same tree |
| SLVT share | at most 28% | 6.68% of 46,782 cells, as in 1.3 | the same cells |
| utilization | 50 to 54% | 53.58% routed, as in 1.3 | the same |
| static IR drop | 2% per rail | 1.23% VDD | 1.37% VDD |
| spare cells | used ones named apart; the rest within 25 um of every row point, 18 um of the likeliest changes' registers | 7 used, all of group g23; 533 left, 35 groups complete; every row point within 22.2 um of one, the sequence checker's registers within 14.5 um | the same |
| scan | 8 chains, all shift | 8 chains shift on the ECO netlist; the spare flop is not in a chain (plan, Scan) | the same |
| power at the workload (goals) | 90.5 mW; clock tree 4.0; flops 8.0 (900 ps: 100.5; 4.45; 8.9) | 89.24 mW; 3.90 mW; 7.89 mW (1.3: 89.24, 3.90, 7.89) | 99.02 mW; 4.32 mW; 8.75 mW (1.3: 99.01, 4.32, 8.75) |
| idle power | | 76.54 mW (1.3: 76.54), `make power-idle` | 84.92 mW (1.3: 84.92) |

The new path from the enable register through the spare inverter and NAND2
is now the block's worst setup path at both grades, 6.1 ps below 1.3's worst.
`runs/r029-release-1.3.1.rst` has the before-and-after tables by path class,
the new paths' slacks in both modes, and a picture of the ECO region with the
used spares marked.

![ECO 2's region before and after, run r029](runs/img/eco2_region_r029.png)

## Release 1.3

Release 1.3 is built from commit cc5b55e and signed off by run r027, a clone
made at that commit. The commits after it up to 4951ee5 add the run's records
and documents, and run CI's mutant proofs beside its flow part. Later commits
add ECO 2 for release 1.3.1 and move the design and database of the sign-off
configurations into `signoff/rpe.base.toml`; none touches the mainline RTL,
the constraints or the layout flow up to 1.3's database, which r029 rebuilt
byte for byte.

One layout signs off at two speed grades: clk_lnk at 1.0 ns, clk_mem at
2.0 ns and clk_fab at 4.0 ns (`signoff/rpe.toml`), and clk_lnk at 0.9 ns,
clk_mem at 1.8 ns and clk_fab at 3.6 ns (`signoff/rpe_900ps.toml`, the 900 ps
grade), with clk_ring, scan shift, the ports, the pins and the function the
same at both. Release 1.2 stays reproducible from commit c03d5b6, where
`make signoff` rebuilds it.

What changed since 1.2:

- The 900 ps grade: its own functional constraints
  (`constraints/rpe_func_900ps.sdc` sets the period and reads
  `constraints/rpe_func.sdc`, so the grades cannot drift apart), its locked
  limits and its sign-off configuration; synthesis and the layout flow work
  to the 900 ps constraints. No RTL changed: release 1.2 timed at 900 ps
  missed by at most 16.3 ps at 16 endpoints (r023), which the flow closes
  with synthesis for the period, sizing and SLVT (6.68% of the cells against
  the limit of 28%). The design plan's section Speed grades gives the budget
  of each path class and the fixes; its review is rows V1 to V7 of
  `doc/design_review.rst`.
- A new layout on the same floorplan and outline, with 540 spare cells in 36
  groups (inverters, buffers, NAND, NOR, AOI, OAI, AO, XOR, scan flops and
  tie cells, inputs tied, outputs open, named `spare_*`) for metal-only
  changes (design plan, Spare cells).
- The closure flow's ECO stage trims the divided clock trees (tree cells
  above the earliest registers from SLVT to RVT) until clk_mem's skew with
  derates is 4 ps inside the limit; in r027 it moved seven cells, 82.4 to
  71.9 ps.
- In the scan test mode `scan_en` is free, so shift and capture with the
  dividers bypassed are both timed at 100 MHz, hold included (review row G7),
  with 10 ps more hold uncertainty between clk_lnk and clk_ring, which a top
  may use as skew between the pins.
- The hand-off views come once a grade for the functional mode; the
  integration notes say what a top takes for 1.3.

At the workload the block draws 89.24 mW at 1.0 GHz, against 88.89 mW in
release 1.2 (+0.4%, which the design plan's section Power at 900 ps puts in
the faster cells and repair buffers of the 900 ps layout; the spares switch
nothing), and 99.01 mW at
900 ps, where the macros' sign-off allowance rises with clk_mem's rate from
3.0 to 3.34 mW a macro. The plan's goals were written into each configuration
before its first sign-off and hold at both grades.

Run r027 (`make signoff FLOW_THREADS=8 SIGNOFF_FLAGS="-j 7 --record"` from a
fresh clone with the locked limits beside it) gave SIGNOFF PASS at both grades
on one database with nothing pending, and every own check passing at both
grades; `signoff run --release` of both configurations on its build passed
too, and so did `make top-trial` at both grades. The run before it, r026, had
passed both sign-offs and the own checks on the same layout, and then stopped
when the idle power redid the layout (`runs/r026-release-run-stopped.rst`).

Figures below come from the sign-off of r027 at each grade unless a row names
another run. Paths into the SRAM macros rest on their typical-only timing
views, so those slacks, and the power and IR drop, are estimates. Clock
figures are the own checks' on the sign-off's SPEF, with the 5% derates where
said.

| target | required | 1.0 GHz | 900 ps |
|---|---|---|---|
| setup, both modes and corners | met, 3% uncertainty | +183.5 ps (`u_crc.sum_residue[5]`, slow corner) | +86.5 ps (the same path) |
| hold, both modes and corners | met, 10 ps uncertainty | +15.5 ps functional (`u_memdisp.hdr_commit_ptr[13]`, scan link, fast corner); +13.2 ps in scan test (`rst_lnk_n` into its synchronizer) | the same |
| clock gate enables, both corners | met, as every path | +208.8 ps setup, +138.7 ps hold | +111.8 ps setup, +138.7 ps hold |
| throughput, `bench_sustained_beats_per_kcycle` | 1000 | 1000 | 1000 (the workload at `+period_ns=0.9`) |
| ack latency | 10 clk_lnk cycles | 7 on the RTL and on the final netlist | 7 (counted in cycles) |
| insertion, slow corner | 350 ps clk_lnk, 420 ps divided | 329, 342 ps (346, 359 with derates) | the same tree |
| skew within domains and across ratio paths | 80 ps | at most 43 ps without derates; with derates clk_lnk 71, clk_mem 73, clk_fab 58, clk_ring 44 ps, pairs at most 75 ps (clk_lnk to clk_mem) | the same tree |
| input and output delays | the specification's budgets, both modes | every port budgeted; sign-off's `sdc` passes | the same budgets; `sdc` passes |
| SLVT share | at most 28% | 6.68% (sequence checker 15.7%, clock trees 80.8%) | the same cells |
| utilization | 52% (50 to 54%) | 53.58% routed; 49.2% after placement | the same |
| die area | at most 25,604 um2 | 24,494 um2 (165.5 x 148 um bounding box) | the same |
| static IR drop | 2% per rail | 1.23% (8.6 mV) VDD, 1.09% VSS | 1.37% (9.6 mV) VDD, 1.21% VSS |
| routing | M1 to M7, clean | 0 router violations, sign-off drc and lvs pass | the same layout |
| placed instances | about 48,000 | 46,242 standard cells (110 clock gates), 540 spare cells, 3,549 taps and 12 macros | the same |
| spare cells (plan) | a complete group within 25 um of every core point, 18 um of the likeliest changes' registers | 36 complete groups of 15, 540 cells, 71.4 um2 | the same |
| scan | 8 chains, all shift | 8 chains shift on the final netlist, through all 110 gates | the same |
| power at the workload (plan's goals) | 90.5 mW; clock tree 4.0; flops 8.0 (900 ps: 100.5; 4.45; 8.9) | 89.24 mW; clock tree 3.90 mW; flops 7.89 mW | 99.01 mW; clock tree 4.32 mW; flops 8.75 mW |
| idle power | | 76.5 mW (76.4 in 1.2), `make power-idle` | 84.9 mW |
| clock gates by their registers (plan) | inside their registers' box, within 15 um of their centre | median 0.5 um, at most 7.4 um | the same |

## Release 1.2

Release 1.2 is built from commit c03d5b6 and was signed off by run r022 at
1.0 GHz (`runs/r022-release-1.2.rst` has its figures). It recovered power with
110 integrated clock gates behind one wrapper (`rtl/rpe_clkgate.sv`), which
stop the clocks of 6,016 flops of the staging ring, the staging entries and
the packer whenever they do not load: 88.9 mW at the workload against 97.8 mW
in release 1.1, 76.4 mW against 85.4 mW with the link idle. The design plan's
section Clock gating gives the breakdown, and rows G1 to G7 of
`doc/design_review.rst` its review. With 9% less cell area the outline was
drawn again for the specification's 52%: the L of 165.5 x 148 um, which 1.3
keeps. Release 1.1 (r018) is built from commit 3a1c190, with ECO 1
(`doc/eco1.rst`); earlier releases are 1.0 (r013) and 1.0.1 (r016).

### Exit criteria

Release 1.3 has a new layout, so r027 shows the criteria again on its own
database, at each grade, and r029 shows them once more on release 1.3.1's
database (the rows marked r029).

| criterion | evidence | run |
|---|---|---|
| 1. all targets met in both modes at this outline | SIGNOFF PASS at both grades on one database with nothing pending, each grade's power goals met, and every own check passes at both grades (table above) | r027 |
| 2. skew and slack of every cross-ratio path, and a reason for each multicycle | `runs/r027-cross-ratio.rst` and `runs/r027-cross-ratio-900ps.rst` (generated by `make cross-ratio-page`): 115 register groups at each corner at each grade, worst hold +20 ps, worst setup +237 ps at 1.0 GHz and +140 ps at 900 ps, largest skew 43 ps (75 ps with derates); no multicycle path | r027 |
| 3. ack latency bound in simulation with a full-rate burst of minimum-size packets | 7 clk_lnk cycles against 10, on the RTL and the final netlist, with 16-byte packets back to back and beats carrying three packets; the bound is in cycles, so it holds at both grades | r027 |
| 4. hand-off views | `make handoff` (below) for both grades; at a scratch top the geometry and pin access pass, every signal net routes clean, and every port group times through each grade's models within 5 ps of the flat block in both modes and at both corners, with no hold slack optimistic | r027 |
| 1. (1.3.1) all targets met in both modes | SIGNOFF PASS of the ECO configurations at both grades with nothing pending and their goals met, 1.3's configurations passing in the same run, and every own check passing at both grades on the ECO's database (table of release 1.3.1) | r029 |
| 2. (1.3.1) cross-ratio paths | `runs/r029-cross-ratio.rst` and `runs/r029-cross-ratio-900ps.rst`: 115 register groups at each corner at each grade, worst hold +20 ps, worst setup +237 ps at 1.0 GHz and +140 ps at 900 ps, largest skew 43 ps (75 ps with derates); no multicycle path | r029 |
| 3. (1.3.1) ack latency | 7 clk_lnk cycles on the patched RTL and on the ECO netlist | r029 |
| 4. (1.3.1) hand-off views | `make handoff` from the ECO's database for both grades (views check passing twice); at the scratch top the geometry and pin access pass, every signal net routes clean, and every port group times through each grade's models within -2.1 to +0.7 ps (setup) and -4.8 to -0.1 ps (hold) of the flat block in both modes and at both corners, with both timers, no hold slack optimistic | r029 |

### Surviving mutants

The sign-off's mutants check catches 28 of the 30 general mutants and all 20
control mutants, and the same two as in 1.1 survive; on ECO 2's patched copy
the figures and survivors are the same (r029), and `make mutant-proofs` proves
the sequence checker's survivor on that copy too. Neither can be seen at the
block's pins, and `make mutant-proofs` (part of CI) proves both equal to the
design, the staging one in about fifteen minutes (897 s in CI at a3681f1), beside the
flow's part of CI. `make check-bad-mutant-proofs`
shows both kinds of proof failing on a mutant of the same line that the queue
writes do show.

| unit | line | change | how it is answered |
|---|---|---|---|
| `rpe_seqchk` (`rtl/rpe_seqchk.sv`) | 261 | `!is_match[k]` stuck at 1 in the replay event `ev_dup` | proved equivalent on `rpe_seqchk` from a link reset by the equivalence checker; every reset sets `expect_seq[j]` to E + j, so a packet whose sequence number matches is never also behind E |
| `rpe_stage` (`rtl/rpe_stage.sv`) | 145 | bit 1 of `tail_plus[2]` (`tail_idx + 2`) inverted | proved equivalent on the scanner and the staging buffer by Yosys and ABC, with every register starting at 0; two packets that fit fill all four segments, so a third entry is never taken in one beat. The miter has one clock, so its gated registers are first rewritten as load-enabled ones (`scripts/gates_as_enables.py`) |

The second proof compares a staged entry number only where `staged_entry` is
set. That the sequence checker and the packer read it no further (as
`judge_idx` under `judge_valid`) is taken from reading the RTL and is not
proved, and the proof does not cover registers that power up at values other
than 0. The rewrite of the gated registers rests on the gate's function (a
register behind it loads exactly when the enable was true before the edge),
which the proof takes as given.

## Status

Closed: the full-size RTL of every unit with `SLOTS` = 3; the top-level
testbench with twelve runs passing in both simulators, and the unit bench of the
CRC counting rule; line and branch coverage over 90% (98.9% and 97.7%); mutants over their
bars, with both survivors proved equivalent; seven planted design faults, each
caught by the sign-off; the protocol models; synthesis, floorplan, power grid,
scan, clock trees with clock gates, spare cells, routing, the closure flow's
ECO stage and the GDS at the outline drawn for 52%; equivalence of the placed
netlist to the RTL, gates in; the divided clocks defined at their divider
flops; the plan's power goals on the total, the clock tree and the flops at
both grades; the clock gates at their registers' centres; scan_en timed in
the test mode (review row G7); the 900 ps grade's plan and its review (rows V1
to V7); release 1.3's sign-off at both grades (r027: SIGNOFF PASS with nothing
pending, and the release bars); release 1.3.1, ECO 2 in spare cells and metal
only, with its specification table, plan, review (rows M1 to M7) and
sign-off of all four configurations (r029), which closes review row E4; the
hand-off views of both grades, checked against each other, routed at a
scratch top, and timed there through the models in both modes; the four exit
criteria above.

Open:

- A packet in the ignored rest of a beat after a slot overflow enters no
  counter, so a CRC mismatch there is not counted; the specification says so,
  and no committed test puts a mismatch there (review row E5).
- The macros' clocks are not gated; by the typical-only macro views that would
  save about 8 mW more at the workload (an estimate of the model, see the plan).
- The models' input hold guard of 4.5 ps (since c03d5b6) covers the lumped input net with the
  `BUFx2` driver that the top-facing constraints assume; a top with weaker
  drivers should check input hold flat.
- The multicycle paths and clock uncertainties that the top-facing constraints
  give between `dram_clk`, `fab_clk` and clk_lnk also apply to the top's own
  paths between those clocks. The forwarded clocks' falling edges were not
  compared with flat timing (no interface uses them).
- The abstract's obstructions reach the notch edges, while the block's metal
  keeps 41 to 88 nm back; the lane-adaptation block's abstract must keep 72 nm
  off the shared edges (r014). The scratch top routed without supplies or an
  M8 and M9 grid, and no sign-off ran on a merged top.

Weaknesses of release 1.3.1 that we know of:

- The new acceptance path is the block's worst at both grades (+80.4 ps at
  900 ps against +86.5 ps in 1.3), because the enable now runs about 35 um to
  spare group g23 and back through an inverter and a NAND2 of drive 1.
- The spare flop is not in a scan chain. A pattern generator must model it
  as loading the enable register's QN on every shift, or the count gates and
  `ev_crc_err` are lost to test (review row M3); no pattern generation was
  run, so the coverage change is not measured.
- The bench cannot see the edge at which a ring write of `LNK_CTRL` lands, so
  in a write window the reference model accepts any of the three outcomes and
  takes an unsure count from the next read of `CRC_ERROR_COUNT`; only the
  write stream of run `errors,crc_count` (every beat with mismatches, so one
  beat is judged at the edge) and the unit bench check the edge rule exactly.
  The model's choice of a silent beat inside a write window relies on the
  ack latency staying 7 cycles. No sign-off mutant falls in the new logic,
  whose evidence is the unit bench, the bench's write stream and the fault
  `eco2_edge_restored`.
- Group g23 is spent (8 of its 15 cells remain, not a complete mix); the other
  35 groups still meet the reach rule with 22.2 um to spare at worst.
- The own endpoint-slack script reads the test mode's input ports at the
  clock's edge, without the sign-off's mean-arrival reference, so it shows
  a hold of -32.1 ps from `rst_lnk_n` to `u_seqchk.ev_crc_err[0]` in that mode
  (and -32.0 ps on 1.3's database); the sign-off's own tables, which the run
  record quotes, give +36.8 ps there.

Weaknesses we know of from earlier releases: assertions in six RTL units are armed by an initial flag
so that they hold from random start states; the equivalence reference is
synthesis's own reading of the RTL; the staging protocol model is reduced; the
workload, wrap and rst_ring runs carry no management records, so a planted
fault that returns each channel 3 header token twice passes them (the other
nine runs catch it); the proof of the staging mutant rests in one step on
reading the RTL, as said above; the register-file macros have typical-only
views, so every figure that involves them is an estimate. In the bench run
`errors,crc_count` the window of a `LNK_CTRL` write allows either outcome for a
mismatching packet judged inside it, since the bench cannot see the cycle the
write takes effect; the unit bench checks that window edge by edge, on the
checker and the register port with the verdict driven by the bench, not through
the CRC unit. The clock trees meet the skew and insertion limits with little
room: in the scan test mode, where clk_lnk's group takes in the macros, its
skew is 79 ps with derates against 80; clk_mem's is 73 ps with derates after
the ECO stage's trim, and clk_lnk's insertion 346 ps with derates against 350
(r027). The routed utilization, 53.58%, leaves 0.42 points below the window's
top for later changes and their hold buffers. Hold in the scan test mode is
+13.2 ps at `rst_lnk_n` into its synchronizer, the block's lowest. At 1.0 GHz
the flops draw 7.89 mW against the goal of 8.0 and the clock tree 3.90 mW
against 4.0, so a change that adds clocked flops needs the goals read again.
The sign-off notes at 900 ps that the design's flow SDC names
`constraints/rpe_func.sdc`, which the 900 ps configuration reads only through
`constraints/rpe_func_900ps.sdc`; the two files are one source, so the note
is expected. The unused spare flops' clock pins are tied low; a change that uses one
must move its clock pin to a nearby leaf of clk_lnk's tree and check the skew
again, as ECO 2 did.

The testbench of release 1.1 is locked, and the RTL follows it. The outline is a
165.5 x 148 um bounding box with the 55 x 65 um notch (an L of 20,919 um2),
drawn for 52% on the gated design's routed area; its derivation is in
`doc/plan.rst`.

## Hand-off views

`make handoff` builds them into `build/handoff/` from ECO 2's database (release
1.3.1; `HANDOFF_VARIANT=eco` gives 1.3's) and checks them against each other,
once for each speed grade; `make signoff` ends with it. ECO 2 changes no port,
pin or pin order, so a top takes the new netlist, parasitics, GDS and models
with the same abstract outline and pins. The layout, abstract, netlist,
parasitics, pin table and the scan test files serve both grades. The
functional constraints and timing models come once a grade: the 1.0 GHz
grade's files keep the names of release 1.2, and the 900 ps grade's carry
`_900ps`. `doc/integration.rst` describes each view and how the top must use it.

| file | view |
|---|---|
| `rpe.gds` | layout; the register-file macros are empty cells that the top merges by name |
| `rpe.v` | netlist |
| `rpe.lef` | abstract of the L, with its OVERLAP polygon and every signal pin open to its edge |
| `rpe.spef` | parasitics |
| `rpe_pins.csv` | pin table of the final layout |
| `rpe_func.sdc`, `rpe_func_900ps.sdc`, `rpe_shift.sdc` | constraints of the 1.0 GHz grade, the 900 ps grade and scan test, resolved, with the divided clocks at their divider flops |
| `rpe_func_<corner>_top.sdc`, `rpe_func_900ps_<corner>_top.sdc`, `rpe_shift_<corner>_top.sdc` | constraints to read with the timing models at a top, with the DRAM and fabric ports' multicycle paths |
| `rpe_func_<corner>.lib`, `rpe_func_900ps_<corner>.lib`, `rpe_shift_<corner>.lib` | timing models at the slow and fast corners, each written in a session with one corner; the functional ones with the divided clocks' arcs added from flat timing |

The pin order for the PHY and DRAM controller neighbours is the table in
`doc/integration.rst`, generated from the list that the floorplan step writes as
it places the pins and checked against the placed design in CI
(`make check-pin-order`).

## Using it

Required tools: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts, Yosys and ABC, Verilator, ImageMagick and pngquant for the pictures,
and the team's synthesis, place and route, simulation and equivalence tools
listed in `tools/README.rst`, which also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: the lock, design, bench, mutant and coverage sign-off groups, both unit benches with their bad inputs, the check that the sub-makes' own variables leave the layout's stamps alone, then the surviving mutants' proofs and the ECO's patched copy's lock, design, bench and coverage groups beside synthesis, floorplan, scan and placement, the floorplan, feed point and pin order checks, equivalence of the placed netlist, and the early sign-off of the placed design at both speed grades |
| `make bench` | every testbench run in the simulator |
| `make unit` | the unit bench of the CRC counting rule's edges (`make check-bad-unit` gives it the count gated again) |
| `make synth` | synthesis to `build/synth/rpe.v` |
| `make place` | floorplan, power grid, scan and placement |
| `make eco` | clock trees, routing, fill, the closure flow's ECO stage and the GDS: release 1.3's database |
| `make eco2-src` | the patched copy of RTL, testbench and models for ECO 2 in `build/eco2/src` |
| `make eco2-unit` | the unit bench of the write edges on the patched copy (`make check-bad-eco2-unit` gives it 1.3's RTL) |
| `make eco2` | ECO 2 on 1.3's routed database, its final database and GDS (flow variant `eco2`) |
| `make equiv-eco2` | equivalence of the ECO netlist with the patched copy's synthesis (`make check-bad-equiv-eco2` gives it 1.3's netlist) |
| `make signoff` | every stage to the GDS and ECO 2, the sign-off of 1.3 and of ECO 2 at both speed grades side by side, the project's own checks on the ECO's database (those that read the functional constraints at each grade), the ack latency run on the ECO netlist, the idle power at each grade, the hand-off views and the pictures |
| `make power-idle` | power of the final netlist with the link idle, at each grade's clock rate, on the sign-off's typical parasitics |
| `make handoff` | the hand-off views of both speed grades in `build/handoff/`, and the check that they agree |
| `make top-trial` | the hand-off views at a scratch top: geometry, pin access, port timing through the models against flat at each speed grade (`TOP_TRIAL_GRADES=900ps` for one), and routing (outside CI) |
| `make checks` | the project's own checks of skew, insertion, the divided clocks' paths and cross-ratio paths at each speed grade, and of utilization, Vt share, the clock gates' placement, the spare cells, reset and scan shift |
| `make cross-ratio-page RUN=rNNN` | the cross-ratio report of a run as a page under `runs/` for each grade (`rNNN-cross-ratio.rst` at 1.0 GHz, `rNNN-cross-ratio-900ps.rst` at 900 ps) |
| `make pin-order-doc` | the pin order table of the integration notes |
| `make model` | the protocol models (outside CI; needs the rumur package) |

`.ci/run` installs what CI needs and calls `make ci`, which took 20 minutes
(20 min 19 s) from a clean clone at 90d6b4c, with the mutant proofs side by
side and the staging proof the longest part. Make `build/` a link to a
folder with room (the flow writes several gigabytes). A stage is redone only
when the content of one of its inputs changes (sources, scripts, the previous
stage's result, `SLOTS`, or a flow variable given on make's command line); the
hashes are kept in `build/stamps/`, and deleting a stamp redoes that stage.
`make signoff SIGNOFF_FLAGS="-j 4 --record"` passes options to the four
sign-offs, which run side by side (four at 4 jobs fit in 47 GB; six did not,
r028), and `signoff run signoff/rpe_eco2.toml --release` on the same build
applies the release bars. `GRADES=1000ps` (or `900ps`) limits the
targets that cover the grades to one of them, and `doc/checks.rst` (Speed
grades) lists the folders and pages of each.

## Documents

- `doc/plan.rst`: the design plan, clocking, floorplan, sizes and margins
- `doc/interface.rst`: ports, packet format, rules and registers
- `doc/design_review.rst`: the review tables, of the plan, of ECO 1, of the
  clock gating, of the speed grade and of ECO 2
- `doc/eco2.rst`: the plan of ECO 2, traced from release 1.3's netlist
  (release 1.3.1)
- `doc/eco1.rst`: the plan of ECO 1, traced from release 1.0.1's netlist (the
  record of release 1.1)
- `doc/protocol_models.rst`: the protocol models
- `doc/integration.rst`: notes for the top level, with the pin order table
- `doc/checks.rst`: the project's own checks
- `runs/`: the table of runs and their records
