# Chemainus-RPE

Chemainus-RPE is the receive packet engine of a serial-attached memory buffer's
x16 host port. It takes a 256-bit beat from the link PHY every clk_lnk cycle
(1.0 GHz), finds and aligns up to three packets per beat, checks their CRC-32 and
sequence numbers, answers the transmit engine with cumulative acks and naks, and
queues accepted packets by virtual channel in twelve two-port SRAM macros. Three
memory channels drain to the DRAM controller on clk_mem (divide by 2) and one
management channel to the fabric on clk_fab (divide by 4). It is one flat block
in ASAP7 on an L-shaped outline of 165.5 x 148 um, with the PHY's
lane-adaptation block in the 55 x 65 um notch.

![floorplan of the routed design of release 1.2, run r022](runs/img/floorplan_r022.png)

The picture is the routed design of release 1.2 (r022): the data macros (D0 to
D7) in facing pairs along the south edge with their pin edges (magenta) toward
the channels (yellow), the header macros (H0 to H3) on the west edge, the pin
groups by colour, the notch in light grey, and the cell density in grey.

## Release 1.2

Release 1.2 is built from commit c03d5b6 and signed off by run r022, whose
clone was made at 93f6fa7: c03d5b6 changes only the timing models' input hold
guard (4.5 ps, `doc/integration.rst`), and the models were made again on
r022's build with it. The commits after it add the run's records and documents
only.

Release 1.2 recovers power with integrated clock gates: 110 gates from the kit
behind one wrapper (`rtl/rpe_clkgate.sv`) stop the clock of the staging ring's
64 segments, the 16 staging entries' header and tag bits, and the packer's
line, data and header registers, 6,016 flops in all, whenever they do not
load. The select
gates that held those flops are gone. The design plan's section Clock gating
gives the power breakdown of 1.1, each gated bank with its enable and
activity, the banks left ungated and why, the clock trees with gates, scan,
and the cross-ratio paths that the gates touch; its review is rows G1 to G7 of
`doc/design_review.rst`.

At the workload the block draws 88.9 mW against 97.8 mW in release 1.1
(9.2% less), and with the link idle 76.4 mW against 85.4 mW. The saving
stays under 10% because 71% of the power is in the SRAM macros (36 mW of it the
sign-off's fixed allowance), which register gates do not reach; gating the
macros' clocks is left for a release with the real memories' views. With 9% less
cell area the outline was drawn again for the specification's 52%: the L is
7.5 um narrower (165.5 x 148 um) with the same notch, the same pin sides and the
same order in every pin run.

Run r022 (`make signoff SIGNOFF_FLAGS="-j 10 --record"` from a fresh clone with
the locked limits beside it) gave SIGNOFF PASS with nothing pending, the plan's
three power goals met (total 88.9 mW against at most 90.5, clock tree 3.83 mW
against 4.0, flops 7.89 mW against 8.0), and every own check passing;
`signoff run --release` on its build passed too. The first release run of the
gated design, r021, had missed the clock tree goal (4.03 mW): the delay cells
that balanced each gate against clk_lnk switched on every cycle ahead of the
gates. From r022 they sit behind the gates, where they switch only while a
gate is open, and are the kit's hold buffers; the gates stand at the centre of
their registers, and each is balanced to the middle of clk_lnk's ungated
registers (design plan, Clock trees with gates). r021's database is not a
release.

Release 1.1 (r018) is built from commit 3a1c190, where `make signoff` still
rebuilds it with ECO 1; `doc/eco1.rst`, r017 and r018 are its record. Earlier
releases: 1.0 (r013) and 1.0.1 (r016).

What changed since 1.1:

- The counting rule of 1.1 (CRC mismatches counted with the check disabled) is
  now in the mainline RTL and testbench, with the twelfth bench run
  `+test=errors,crc_count +seed=2` and the unit bench `make unit`, whose bad
  input puts the count's gating back.
- The clock gates, and with them the clock trees: each gate stands at the
  centre of its registers, the gates get a tree of their own from a root
  beside clk_lnk's, balanced with the others and gate by gate with delay cells
  behind the gates, and the scan chains keep each gate's flops together and
  start on ungated flops.
- The outline, and so every view: GDS, LEF, netlist, SPEF, timing models and
  the pin table, whose notch and north-edge runs move 7.5 um west
  (`doc/integration.rst`).
- New own checks: the four-state reset check probes every gate's enable,
  `make check-gate-placement` holds each gate by its registers, and
  `make power-idle` gives the idle power.

Figures below come from the sign-off of r022 unless a row names another run.
Paths into the SRAM macros rest on their typical-only timing views, so those
slacks, and the power and IR drop, are estimates. Clock figures are read from
the sign-off's own SPEF.

| target | required | measured | run |
|---|---|---|---|
| setup, both modes and corners | met, 3% uncertainty | +80.7 ps (sign-off slack, `u_seqchk.expect_seq` at the slow corner) | r022 |
| hold, both modes and corners | met, 10 ps uncertainty | +15.0 ps (sign-off slack, fast corner) | r022 |
| clock gate enables, both corners | met, as every path | +110.7 ps setup (slow corner), +149.7 ps hold (fast corner) | r022 |
| throughput, `bench_sustained_beats_per_kcycle` | 1000 | 1000 | bench run `test=workload`, r022 |
| ack latency | 10 clk_lnk cycles | 7 on the RTL and on the final netlist | bench run `test=acklat`, r022 |
| insertion, slow corner | 350 ps clk_lnk, 420 ps divided | 320, 327 ps (336, 343 with 5% derates) | r022 |
| skew within domains and across ratio paths | 80 ps | at most 47 ps without derates (clk_mem), 77 ps with 5% derates (clk_mem); clk_lnk 38 ps (68) | r022 |
| input and output delays | the specification's budgets, both modes | every port budgeted; sign-off's `sdc` passes | r022 |
| SLVT share | at most 28% | 4.04% | r022 |
| utilization | 52% (50 to 54%) | 53.2% routed; 48.8% after placement (window 46.1 to 49.8%) | r022, CI |
| die area | at most 25,604 um2 | 24,494 um2 (165.5 x 148 um bounding box) | r022 |
| static IR drop | 2% per rail | 1.23% (8.6 mV) VDD, 1.09% VSS, fed every 20 um on the M7 straps | r022 |
| routing | M1 to M7, clean | 0 router violations, sign-off drc and lvs pass | r022 |
| placed instances | about 48,000 | 45,802 standard cells (110 of them clock gates), 3,549 taps and 12 macros | r022 |
| scan | 8 chains, all shift | 8 chains shift on the final netlist, through all 110 gates | r022 |
| power at the workload (plan's goals) | at most 90.5 mW; clock tree 4.0 mW; flops 8.0 mW | 88.89 mW (97.85 in 1.1); clock tree 3.83 mW; flops 7.89 mW | r022 |
| idle power | | 76.4 mW (85.4 in 1.1), `make power-idle` | r022 |
| clock gates by their registers (plan) | inside their registers' box, within 15 um of their centre | median 0.6 um, at most 10.1 um | r022 |

### Exit criteria

Release 1.2 changes the clock trees, so r022 shows the criteria again on its own
database.

| criterion | evidence | run |
|---|---|---|
| 1. all targets met in both modes at this outline | SIGNOFF PASS with nothing pending, the plan's power goals met, and every own check passes (table above) | r022 |
| 2. skew and slack of every cross-ratio path, and a reason for each multicycle | `runs/r022-cross-ratio.rst` (generated by `make cross-ratio-page`): 115 register groups at each corner, worst hold +23 ps, worst setup +133 ps, largest skew 41 ps (71 ps with derates); no multicycle path | r022 |
| 3. ack latency bound in simulation with a full-rate burst of minimum-size packets | 7 clk_lnk cycles against 10, on the RTL and the final netlist, with 16-byte packets back to back and beats carrying three packets | r022 |
| 4. hand-off views | `make handoff` (below); at a scratch top the geometry and pin access pass, every signal net routes clean, and every port group times through the models within 5 ps of the flat block in both modes and at both corners, with no hold slack optimistic | r014, r015, r022 |

### Surviving mutants

The sign-off's mutants check catches 28 of the 30 general mutants and all 20
control mutants, and the same two as in 1.1 survive. Neither can be seen at the
block's pins, and `make mutant-proofs` (part of CI) proves both equal to the
design, the staging one in about eight minutes. `make check-bad-mutant-proofs`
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
scan, clock trees with clock gates, routing, the closure flow's ECO stage and
the GDS at the outline drawn for 52%; equivalence of the placed netlist to the
RTL, gates in; the divided clocks defined at their divider flops; the plan's
power goals on the total, the clock tree and the flops; the clock gates at
their registers' centres; release 1.2's sign-off (r022: SIGNOFF PASS with
nothing pending, and the release bars); the hand-off views, checked against
each other, routed at a scratch top, and timed there through the models in both
modes; the four exit criteria above.

Open:

- Release 1.1's counting rule judges one packet unlike 1.0.1: a mismatching
  packet whose verdict is loaded at the edge where a write sets `LNK_CTRL` bit 0
  was accepted by 1.0.1 and is nak'd and replayed from 1.1 on. This needs the
  customer's agreement, or a one-cycle copy of the enable in the checker (a new
  flop) to remove it (`doc/eco1.rst`, review row E4).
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

Weaknesses we know of: assertions in six RTL units are armed by an initial flag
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
room: clk_mem's skew is 77 ps with derates against 80, clk_lnk's 68 ps (76 ps
in shift), and clk_lnk's insertion 336 ps with derates against 350 (r022).
Balancing the gates behind their outputs took about 50 ps from the gate
enables' setup slack (+110.7 ps against +162.9 ps in r021), and the block's
worst setup path, in the sequence checker, came in at +80.7 ps against
+126.7 ps in r021.

The testbench of release 1.1 is locked, and the RTL follows it. The outline is a
165.5 x 148 um bounding box with the 55 x 65 um notch (an L of 20,919 um2),
drawn for 52% on the gated design's routed area; its derivation is in
`doc/plan.rst`.

## Hand-off views

`make handoff` builds them into `build/handoff/` from the final database (the
closure flow's ECO stage) and checks them against each other, once for each
speed grade; `make signoff` ends with it. The layout, abstract, netlist,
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
| `make ci` | the test command: the lock, design, bench, mutant and coverage sign-off groups, the unit bench and its bad input, the surviving mutants' proofs, then synthesis, floorplan, scan and placement, the floorplan, feed point and pin order checks, equivalence of the placed netlist, and the early sign-off of the placed design at both speed grades |
| `make bench` | every testbench run in the simulator |
| `make unit` | the unit bench of the CRC counting rule's edges (`make check-bad-unit` gives it the count gated again) |
| `make synth` | synthesis to `build/synth/rpe.v` |
| `make place` | floorplan, power grid, scan and placement |
| `make eco` | clock trees, routing, fill, the closure flow's ECO stage and the GDS |
| `make signoff` | every stage to the GDS, the sign-off at both speed grades on the same database, the project's own checks (those that read the functional constraints at each grade), the ack latency run on the final netlist, the idle power at each grade, the hand-off views and the pictures |
| `make power-idle` | power of the final netlist with the link idle, at each grade's clock rate, on the sign-off's typical parasitics |
| `make handoff` | the hand-off views of both speed grades in `build/handoff/`, and the check that they agree |
| `make top-trial` | the hand-off views at a scratch top: geometry, pin access, port timing through the models against flat at each speed grade (`TOP_TRIAL_GRADES=900ps` for one), and routing (outside CI) |
| `make checks` | the project's own checks of skew, insertion, the divided clocks' paths and cross-ratio paths at each speed grade, and of utilization, Vt share, the clock gates' placement, the spare cells, reset and scan shift |
| `make cross-ratio-page RUN=rNNN` | the cross-ratio report of a run as a page under `runs/` for each grade (`rNNN-cross-ratio.rst` at 1.0 GHz, `rNNN-cross-ratio-900ps.rst` at 900 ps) |
| `make pin-order-doc` | the pin order table of the integration notes |
| `make model` | the protocol models (outside CI; needs the rumur package) |

`.ci/run` installs what CI needs and calls `make ci`. Make `build/` a link to a
folder with room (the flow writes several gigabytes). A stage is redone only
when the content of one of its inputs changes (sources, scripts, the previous
stage's result, `SLOTS`, or a flow variable given on make's command line); the
hashes are kept in `build/stamps/`, and deleting a stamp redoes that stage.
`make signoff SIGNOFF_FLAGS="-j 10 --record"` passes options to the sign-off
command at both grades, and `signoff run signoff/rpe.toml --release` on the same
build applies the release bars. `GRADES=1000ps` (or `900ps`) limits the
targets that cover the grades to one of them, and `doc/checks.rst` (Speed
grades) lists the folders and pages of each.

## Documents

- `doc/plan.rst`: the design plan, clocking, floorplan, sizes and margins
- `doc/interface.rst`: ports, packet format, rules and registers
- `doc/design_review.rst`: the review tables, of the plan, of ECO 1, of the
  clock gating and of the speed grade
- `doc/eco1.rst`: the plan of ECO 1, traced from release 1.0.1's netlist (the
  record of release 1.1)
- `doc/protocol_models.rst`: the protocol models
- `doc/integration.rst`: notes for the top level, with the pin order table
- `doc/checks.rst`: the project's own checks
- `runs/`: the table of runs and their records
