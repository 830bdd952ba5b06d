# Chemainus-RPE

Chemainus-RPE is the receive packet engine of a serial-attached memory buffer's
x16 host port. It takes a 256-bit beat from the link PHY every clk_lnk cycle
(1.0 GHz), finds and aligns up to three packets per beat, checks their CRC-32 and
sequence numbers, answers the transmit engine with cumulative acks and naks, and
queues accepted packets by virtual channel in twelve two-port SRAM macros. Three
memory channels drain to the DRAM controller on clk_mem (divide by 2) and one
management channel to the fabric on clk_fab (divide by 4). It is one flat block
in ASAP7 on an L-shaped outline of 173 x 148 um, with the PHY's lane-adaptation
block in the 55 x 65 um notch.

![floorplan of the routed design of release 1.1, run r018](runs/img/floorplan_r018.png)

The picture is the routed design of release 1.1 (r018), whose floorplan is that
of 1.0 and 1.0.1: the data macros (D0 to D7) in facing pairs along the south
edge with their pin edges (magenta) toward the channels (yellow), the header
macros (H0 to H3) on the west edge, the pin groups by colour, the notch in
light grey, and the cell density in grey. ECO 1 changed three cells' worth of
it, near (60, 125) um; `runs/r018-release-1.1.rst` shows that region.

## Release 1.1

Release 1.1 is built from commit 3a1c190; the commits after it add the run's
records and documents only. It counts a CRC mismatch in `CRC_ERROR_COUNT`
whether the CRC check (`LNK_CTRL` bit 0) is enabled or not, so that link
bring-up can read the lane's error rate with the check off. Acceptance, acks
and naks stay as the check enable decides them in the checker's cycle. The rule,
with its cycles and its one difference from 1.0.1, is in `doc/interface.rst`
(CRC check and its count).

The change was made as ECO 1 on the routed database of release 1.0.1, which
`make` still rebuilds from the frozen RTL and scripts. The RTL, reference model
and testbench changes are a patch (`eco/eco1.patch`) that make applies to a
copy under `build/eco1/src`, and `flow/eco1.tcl` edits the routed database:
a tie cell and two inverters added in free sites, six gate pins rewired, nine
nets rerouted, no cell moved or removed (r017, `doc/eco1.rst`). Its
configuration `signoff/rpe_eco1.toml` has the same locked limits, a `[frozen]`
table (ports, pins, pin order, outline, placement and clock trees kept) and
the change as its own goals.

Run r018 (`make signoff` from a fresh clone with the locked limits beside it,
then `signoff run --release` on both configurations on that build) ended in
SIGNOFF PASS for release 1.0.1's database and for ECO 1, with nothing pending
and every own check passing on both.
`make signoff` took 74 minutes, the two release runs 25 and 18 minutes (record
17 of 17 each), and `make top-trial` on the same build passed its geometry, pin
access, port timing (every group within 3.4 ps of flat, no hold slack
optimistic) and routing parts with release 1.1's views.

Earlier releases: 1.0 (r013) and 1.0.1 (r016), which changed the hand-off
views only, giving the timing models the DRAM and fabric interfaces (r015).

What changed since 1.0.1:

- The counting rule above. Acceptance now reads the enable in the checker's
  cycle alone; a packet judged in the first cycle after a write that sets bit 0
  is nak'd and replayed, where 1.0.1 accepted it (open, see below).
- The layout by ECO 1, and with it the GDS, netlist and SPEF. The timing
  models' arcs move by at most 0.01 ps and their area by the three cells; the
  LEF keeps its pins and outline; the pin table and every SDC are unchanged
  (r018). Ports, clocks and every figure of the table below are the same as
  in 1.0.1.
- A new test `crc_count` in the twelfth bench run (`+test=errors,crc_count
  +seed=2`), a unit bench of the rule's edges (`make eco1-unit`), and the
  equivalence of the ECO netlist with the patched copy (`make equiv-eco1`).

Figures below come from the ECO configuration's sign-off in r018 unless a row
names another run; they equal 1.0.1's (r013, r016). Paths into the SRAM macros
rest on their typical-only timing views, so those slacks, and the power and IR
drop, are estimates. Clock figures are read from the sign-off's own SPEF.

| target | required | measured | run |
|---|---|---|---|
| setup, both modes and corners | met, 3% uncertainty | +75.0 ps (sign-off slack, CRC combine `u_crc.sum_residue` at the slow corner) | r018 |
| hold, both modes and corners | met, 10 ps uncertainty | +17.1 ps (sign-off slack, fast corner) | r018 |
| clk_mem, clk_fab setup, slow corner | 500, 250 MHz | +184.6, +619.2 ps (flow's extraction) | r013 |
| throughput, `bench_sustained_beats_per_kcycle` | 1000 | 1000 | bench run `test=workload`, r018 |
| ack latency | 10 clk_lnk cycles | 7 on the RTL and on the ECO netlist | bench run `test=acklat`, r018 |
| insertion, slow corner | 350 ps clk_lnk, 420 ps divided | 313, 321 ps (329, 337 with 5% derates) | r018 |
| skew within domains and across ratio paths | 80 ps | at most 46 ps without derates, 76 ps with 5% derates | r018 |
| input and output delays | the specification's budgets, both modes | every port budgeted; sign-off's `sdc` passes | r018 |
| SLVT share | at most 28% | 3.29% | r018 |
| utilization | 52% (50 to 54%) | 52.9% routed; 49.7% after placement (window 47.8 to 51.7%) | r018, CI |
| die area | at most 25,604 um2 | 25,604 um2 (173 x 148 um bounding box) | r018 |
| static IR drop | 2% per rail | 1.23% (8.6 mV) VDD, 1.09% VSS, fed every 20 um on the M7 straps | r018 |
| routing | M1 to M7, clean | 0 router violations, sign-off drc and lvs pass | r018 |
| placed instances | about 48,000 | 50,575 standard cells, 3,549 taps and 12 macros | r018 |
| scan | 8 chains, all shift | 8 chains shift on the ECO netlist | r018 |
| ECO 1 change | the plan's: 3 cells added, none removed, resized or moved, 8 to 16 nets rerouted | 3, 0, 0, 0, 9 (sign-off's `frozen` figures) | r018 |

### Exit criteria

The exit criteria of release 1.0 hold for 1.1 as they were shown then, since
ECO 1 changed no clock, port or path between the ratio clocks; r018 repeats the
own checks on the ECO's database.

| criterion | evidence | run |
|---|---|---|
| 1. all targets met in both modes at this outline | SIGNOFF PASS with nothing pending on both configurations, and every own check passing (table above) | r018 |
| 2. skew and slack of every cross-ratio path, and a reason for each multicycle | `runs/r013-cross-ratio.rst` (generated by `make cross-ratio-page`): 119 register groups at each corner, worst hold +24 ps, worst setup +195 ps, largest skew 32 ps (63 ps with derates); no multicycle path. The ECO's report in r018 passes too | r013, r018 |
| 3. ack latency bound in simulation with a full-rate burst of minimum-size packets | 7 clk_lnk cycles against 10, on the RTL and the final netlist, with 16-byte packets back to back and beats carrying three packets | r013, r018 |
| 4. hand-off views | `make handoff` (below); at a scratch top the geometry and pin access pass, every signal net routes clean, and every port group times through the models within 5 ps of the flat block in both modes and at both corners, with no hold slack optimistic | r014, r015, r016, r018 |

### Surviving mutants

The sign-off's mutants check catches 28 of the 30 general mutants and all 20
control mutants, on the frozen RTL and on the patched copy of ECO 1 alike, and
the same two survive. Neither can be seen at the block's pins, and
`make mutant-proofs` (part of CI) proves both equal to the design in about a
minute, the sequence checker's on the frozen RTL and on the patched copy.
`make check-bad-mutant-proofs` shows both kinds of proof failing on a mutant of
the same line that the queue writes do show.

| unit | line | change | how it is answered |
|---|---|---|---|
| `rpe_seqchk` (`rtl/rpe_seqchk.sv`) | 262 (261 in the patched copy) | `!is_match[k]` stuck at 1 in the replay event `ev_dup` | proved equivalent on `rpe_seqchk` from a link reset by the equivalence checker; every reset sets `expect_seq[j]` to E + j, so a packet whose sequence number matches is never also behind E |
| `rpe_stage` (`rtl/rpe_stage.sv`) | 144 | bit 1 of `tail_plus[2]` (`tail_idx + 2`) inverted | proved equivalent on the scanner and the staging buffer by Yosys and ABC, with every register starting at 0; two packets that fit fill all four segments, so a third entry is never taken in one beat. The equivalence checker gave no answer on this unit within 3000 s |

The second proof compares a staged entry number only where `staged_entry` is
set. That the sequence checker and the packer read it no further (as
`judge_idx` under `judge_valid`) is taken from reading the RTL and is not
proved, and the proof does not cover registers that power up at values other
than 0.

## Status

Closed: the full-size RTL of every unit with `SLOTS` = 3; the top-level
testbench with twelve runs passing in both simulators; line and branch coverage
over 90% (98.8% and 97.7%); mutants over their bars, with both survivors proved
equivalent; six planted design faults, each caught by the sign-off; the
protocol models; synthesis, floorplan, power grid, scan, clock trees, routing,
the closure flow's ECO stage and the GDS at the locked outline; equivalence of
the placed netlist to the RTL; the divided clocks defined at their divider
flops; the hand-off views, checked against each other, routed at a scratch top,
and timed there through the models in both modes; the four exit criteria above.
ECO 1: the counting rule in the specification, the plan and its review (rows E1
to E7 of `doc/design_review.rst`), the patch with its new test and unit bench,
the ECO stage on the released database, its sign-off with nothing pending, the
own checks on its database, and release 1.1's views at the scratch top.

Open:

- ECO 1 judges one packet unlike 1.0.1: a mismatching packet whose verdict is
  loaded at the edge where a write sets `LNK_CTRL` bit 0 was accepted by 1.0.1
  and is nak'd and replayed by 1.1. The change request asks that nothing change
  with the check enabled; this exception needs the customer's agreement, or a
  one-cycle copy of the enable in the checker (a new flop) to remove it
  (`doc/eco1.rst`, review row E4).
- A packet in the ignored rest of a beat after a slot overflow enters no
  counter, so a CRC mismatch there is not counted; the specification says so,
  and no committed test puts a mismatch there (review row E5).
- The models' input hold guard of 3 ps covers the lumped input net with the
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
views, so every figure that involves them is an estimate. In the ECO's bench
run the window of a `LNK_CTRL` write allows either outcome for a mismatching
packet judged inside it, since the bench cannot see the cycle the write takes
effect; the unit bench checks that window edge by edge, on the checker and the
register port with the verdict driven by the bench, not through the CRC unit.

RTL is frozen at commit 922d209, and release 1.0.1's RTL and testbench are
locked; ECO 1 changes only a patched copy. The outline is the locked one, a 173
x 148 um bounding box with the 55 x 65 um notch (an L of 22,029 um2), drawn
from r007's routed area; its derivation is in `doc/plan.rst`.

## Hand-off views

`make handoff` builds them into `build/handoff/` from the final database of
ECO 1, and checks them against each other; `make signoff` ends with it.
`make handoff HANDOFF_VARIANT=eco` builds release 1.0.1's views instead.
`doc/integration.rst` describes each view and how the top must use it.

| file | view |
|---|---|
| `rpe.gds` | layout; the register-file macros are empty cells that the top merges by name |
| `rpe.v` | netlist |
| `rpe.lef` | abstract of the L, with its OVERLAP polygon and every signal pin open to its edge |
| `rpe_func_slow.lib`, `rpe_func_fast.lib`, `rpe_shift_slow.lib`, `rpe_shift_fast.lib` | timing models, each written in a session with one corner; the functional ones with the divided clocks' arcs added from flat timing |
| `rpe.spef` | parasitics |
| `rpe_func.sdc`, `rpe_shift.sdc` | constraints of both modes, resolved, with the divided clocks at their divider flops |
| `rpe_<mode>_<corner>_top.sdc` | constraints to read with the timing models at a top, with the DRAM and fabric ports' multicycle paths |
| `rpe_pins.csv` | pin table of the final layout |

The pin order for the PHY and DRAM controller neighbours is the table in
`doc/integration.rst`, generated from the list that the floorplan step writes as
it places the pins and checked against the placed design in CI
(`make check-pin-order`).

## Using it

Required tools: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts, Yosys and ABC, Verilator, ImageMagick for the pictures,
and the team's synthesis, place and route, simulation and equivalence tools
listed in `tools/README.rst`, which also says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: the lock, design, bench, mutant and coverage sign-off groups of both configurations, the ECO's unit bench and its bad input, the surviving mutants' proofs, then synthesis, floorplan, scan and placement, the floorplan, feed point and pin order checks, equivalence of the placed netlist, and the early sign-off of the placed design |
| `make bench` | every testbench run in the simulator |
| `make synth` | synthesis to `build/synth/rpe.v` |
| `make place` | floorplan, power grid, scan and placement |
| `make eco` | clock trees, routing, fill, the closure flow's ECO stage and the GDS: release 1.0.1's database |
| `make eco1` | ECO 1 on that database, and its GDS |
| `make eco1-src`, `make eco1-synth` | the patched copy under `build/eco1/src`, and its synthesis |
| `make eco1-unit`, `make equiv-eco1` | the unit bench of the counting rule's edges, and the equivalence of the ECO netlist with the patched copy |
| `make signoff` | every stage to the GDS, ECO 1 included, the sign-off of both configurations, the project's own checks and the ack latency run on both databases, the hand-off views and the pictures |
| `make handoff` | the hand-off views in `build/handoff/`, and the check that they agree |
| `make top-trial` | the hand-off views at a scratch top: geometry, pin access, port timing through the models against flat, and routing (outside CI) |
| `make checks` | the project's own checks of skew, insertion, the divided clocks' paths, cross-ratio paths, utilization, Vt share, reset and scan shift |
| `make cross-ratio-page RUN=rNNN` | the cross-ratio report of a run as a page under `runs/` |
| `make pin-order-doc` | the pin order table of the integration notes |
| `make model` | the protocol models (outside CI; needs the rumur package) |

`.ci/run` installs what CI needs and calls `make ci`. Make `build/` a link to a
folder with room (the flow writes several gigabytes). A stage is redone only
when the content of one of its inputs changes (sources, scripts, the previous
stage's result, `SLOTS`, or a flow variable given on make's command line); the
hashes are kept in `build/stamps/`, and deleting a stamp redoes that stage.
`make signoff SIGNOFF_FLAGS="-j 10 --record"` passes options to the sign-off
command, and `signoff run signoff/rpe.toml --release` and `signoff run
signoff/rpe_eco1.toml --release` on the same build apply the release bars.

## Documents

- `doc/plan.rst`: the design plan, clocking, floorplan, sizes and margins
- `doc/interface.rst`: ports, packet format, rules and registers
- `doc/design_review.rst`: the review tables, of the plan and of ECO 1
- `doc/eco1.rst`: the plan of ECO 1, traced from the release netlist
- `doc/protocol_models.rst`: the protocol models
- `doc/integration.rst`: notes for the top level, with the pin order table
- `doc/checks.rst`: the project's own checks
- `runs/`: the table of runs and their records
