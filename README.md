# Chemainus-RPE

Chemainus-RPE is the receive packet engine of a serial-attached memory buffer's
x16 host port. It takes a 256-bit beat from the link PHY every clk_lnk cycle
(1.0 GHz), finds and aligns up to three packets per beat, checks their CRC-32 and
sequence numbers, answers the transmit engine with cumulative acks and naks, and
queues accepted packets by virtual channel in twelve two-port SRAM macros. Three
memory channels drain to the DRAM controller on clk_mem (divide by 2) and one
management channel to the fabric on clk_fab (divide by 4). It is one flat block
in ASAP7 on an L-shaped outline, with the PHY's lane-adaptation block in the
notch.

![routed layout, run r007](runs/img/route_r007.png)

## Targets and results

Figures come from run r007 at commit c2aac81 (`make signoff`: flow to GDS, the
whole sign-off, the project's own checks and the hand-off views) unless a row
names another run. Paths into the SRAM macros rest on their typical-only timing
views, so those slacks, and the power and IR drop, are estimates. Clock figures
are read from the sign-off's own SPEF.

| target | required | measured | run |
|---|---|---|---|
| setup, all modes and corners | met | +49.4 ps (sign-off slack) | r007 |
| clk_lnk setup, slow corner | 1.0 GHz | +38.8 ps, extracted after routing | r007 |
| clk_mem, clk_fab setup, slow corner | 500, 250 MHz | +144.0, +588.0 ps | r007 |
| hold, all modes and corners | 10 ps uncertainty | +6.8 ps (sign-off slack) | r007 |
| throughput, `bench_sustained_beats_per_kcycle` | 1000 | 1000 | bench run `test=workload` |
| ack latency | 10 clk_lnk cycles | 7 | bench run `test=acklat` |
| insertion, slow corner | 350 ps clk_lnk, 420 ps divided | 306, 314 ps (322, 330 with 5% derates) | r007 |
| skew within domains and across ratio paths | 80 ps | at most 44 ps without derates, 73 ps with 5% derates | r007 |
| cross-ratio paths (exit criterion 2) | skew and slack listed | 236 register groups; worst hold +17 ps, worst setup +168 ps, no multicycle path | r007 |
| SLVT share | at most 28% | 2.55% | r007 |
| utilization | 52% (50 to 54%) | 50.6% routed; 48.4% after placement (open) | r007, CI |
| static IR drop | 2% per rail | 1.23% (8.6 mV), fed every 20 um on the M7 straps | r007 |
| routing | M1 to M7, clean | 0 router violations, sign-off drc and lvs pass | r007 |
| placed instances | about 48,000 | 51,112 standard cells and taps, and 12 macros | r007 |
| scan | 8 chains, all shift | 8 chains of 1,293 to 1,298 flops shift on the final netlist | r007 |

## Status

Closed: the full-size RTL of every unit with `SLOTS` = 3; the top-level
testbench with twelve runs passing in both simulators; line and branch coverage
over 90% (98.8% and 97.7%); mutants over their bars (28 of 30 general, 20 of
20 control); six planted design faults, each caught by the sign-off; the
protocol models; synthesis, floorplan, power grid, scan, clock trees, routing,
the ECO stage and the GDS; equivalence of the placed netlist to the RTL; the
hand-off views (`make handoff`: GDS, netlist, LEF abstract of the L, timing
models per mode and corner, SPEF, resolved constraints and the pin table),
checked against each other. Every own check passes on r007: clock insertion
and skew in both modes at both corners, the cross-ratio report, utilization
on the L, the SLVT share, the reset four-state check on the RTL and the final
netlist, and the scan shift through all eight chains.

Open, each listed in `signoff/pending`:

- the scan ports' functional-mode delays: the locked limits give the scan ports
  a budget only in shift, while the sign-off's sdc check wants a budget for
  every port in func, so `sdc` stays open and the whole run ends SIGNOFF OPEN;
- utilization after placement is 48.4%, under the 50 to 54% window, while the
  routed design reaches 50.6%.

Weaknesses we know of: assertions in six RTL units are armed by an initial flag
so that they hold from random start states; the equivalence reference is
synthesis's own reading of the RTL; the staging protocol model is reduced; the
workload, wrap and rst_ring runs carry no management records, so a planted
fault that returns each channel 3 header token twice passes them (the other
nine runs catch it, by the token counter's assertion and, with that assertion
taken out of a scratch copy, by the testbench's own token count); the LEF
abstract's notch has not been tried at a top.

Run r008 repeated r007 from a fresh clone at commit c5b8017 with the locked
limits beside it and came out the same to the printed digit: SIGNOFF OPEN with
29 checks passed (lock and the recorded figures among them), only `sdc` open,
and every own check and the hand-off views passing.

RTL is frozen at commit 922d209: later RTL changes need a reason from a report,
a review or a failing test. The outline stays as drawn, a 175 x 150 um bounding
box with a 55 x 65 um notch (an L of 22,675 um2, die area 26,250 um2 as the
sign-off counts the bounding box). The design is not signed off.

## Using it

Required tools: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts, Yosys, Verilator, and the team's synthesis, place and
route, simulation and equivalence tools listed in `tools/README.rst`, which also
says which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: the lock, design, bench, mutant and coverage sign-off groups, then synthesis, floorplan, scan and placement, the floorplan check, equivalence of the placed netlist, and the early sign-off of the placed design |
| `make bench` | every testbench run in the simulator |
| `make synth` | synthesis to `build/synth/rpe.v` |
| `make place` | floorplan, power grid, scan and placement |
| `make eco` | clock trees, routing, fill, the ECO stage and the GDS |
| `make handoff` | the hand-off views in `build/handoff/`, and the check that they agree |
| `make signoff` | every stage to the GDS, the whole sign-off, the project's own checks and the hand-off views |
| `make checks` | the project's own checks of skew, insertion, cross-ratio paths, utilization, Vt share, reset and scan shift |
| `make model` | the protocol models (outside CI; needs the rumur package) |

`.ci/run` installs what CI needs and calls `make ci`. Make `build/` a link to a
folder with room (the flow writes several gigabytes). A stage is redone only
when the content of one of its inputs changes (sources, scripts, the previous
stage's result, `SLOTS`, or a flow variable given on make's command line); the
hashes are kept in `build/stamps/`, and deleting a stamp redoes that stage.
`make signoff SIGNOFF_FLAGS="-j 10 --record"` passes options to the sign-off
command.

## Documents

- `doc/plan.rst`: the design plan, clocking, floorplan, sizes and margins
- `doc/interface.rst`: ports, packet format, rules and registers
- `doc/design_review.rst`: the review table
- `doc/protocol_models.rst`: the protocol models
- `doc/integration.rst`: notes for the top level
- `doc/checks.rst`: the project's own checks
- `runs/`: the table of runs and their records
