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

![routed layout, run r004](runs/img/route_r004.png)

## Targets and results

Figures come from run r005 at commit 922d209 (flow to GDS, whole sign-off and
the project's own checks) unless a row names another run. Paths into the SRAM
macros rest on their typical-only timing views, so those slacks are estimates.

| target | required | measured | run |
|---|---|---|---|
| setup, all modes and corners | met | +44.3 ps (sign-off slack) | r005 |
| clk_lnk setup, slow corner | 1.0 GHz | +36.1 ps, extracted after routing | r005 |
| clk_mem, clk_fab setup, slow corner | 500, 250 MHz | +30.4, +509.7 ps | r005 |
| hold, all modes and corners | 10 ps uncertainty | +6.1 ps (sign-off slack) | r005 |
| throughput, `bench_sustained_beats_per_kcycle` | 1000 | 1000 | bench run `test=workload` |
| ack latency | 10 clk_lnk cycles | 7 | bench run `test=acklat` |
| utilization | 52% (50 to 54%) | 51.1% on the routed design | r005 |
| insertion, slow corner | 350 ps clk_lnk, 420 ps divided | 309, 326 ps (324, 342 with 5% derates) | r005 |
| skew within domains and across ratio paths | 80 ps | at most 55 ps without derates; 85 ps with 5% derates (open) | r005 |
| static IR drop | 2% per rail | sign-off ir passes | r005 |
| routing | M1 to M7, clean | 0 router violations, sign-off drc and lvs pass | r005 |
| placed instances | about 48,000 | 52,455 standard cells and taps, and 12 macros | r005 |

## Status

Closed: the full-size RTL of every unit with `SLOTS` = 3; the top-level
testbench with twelve runs passing in both simulators; line and branch coverage
over 90%; mutants over their bars (28 of 30 general, 20 of 20 control); the
protocol models; synthesis, floorplan, power grid, scan, clock trees, routing,
the ECO stage and the GDS; equivalence of the placed netlist to the RTL. The
whole sign-off of r005 is recorded in `runs/`.

Open, each listed with its figure in `signoff/pending`:

- the scan ports' functional-mode delays, which the locked limits do not give;
- utilization after placement is 48.4%, under the 50 to 54% window, while the
  routed design reaches 51.1%;
- skew with 5% derates: 85 ps on clk_lnk to clk_mem pairs at the data macros'
  write clocks, and 82 ps in the shift-mode clk_lnk group, against 80 (the plan
  defines the target without derates, where both pass);
- the scan shift check traced four of the eight chains on the final netlist;
- hand-off views (LEF abstract, Liberty) are not built yet.

RTL is frozen at commit 922d209: later RTL changes need a reason from a report,
a review or a failing test. The outline stays as drawn, a 175 x 150 um bounding
box with a 55 x 65 um notch (an L of 22,675 um2, die area 26,250 um2 as the
sign-off counts the bounding box), because the routed design fills 51.1% of its
core. The whole sign-off of r005 ends SIGNOFF OPEN with 26 checks passed and
only the scan ports' delays open. The design is not signed off.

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
| `make signoff` | every stage to the GDS, the whole sign-off and the project's own checks |
| `make checks` | the project's own checks of skew, insertion, cross-ratio paths, utilization, Vt share, reset and scan shift |
| `make model` | the protocol models (outside CI; needs the rumur package) |

`.ci/run` installs what CI needs and calls `make ci`. Make `build/` a link to a
folder with room (the flow writes several gigabytes).

## Documents

- `doc/plan.rst`: the design plan, clocking, floorplan, sizes and margins
- `doc/interface.rst`: ports, packet format, rules and registers
- `doc/design_review.rst`: the review table
- `doc/protocol_models.rst`: the protocol models
- `doc/integration.rst`: notes for the top level
- `doc/checks.rst`: the project's own checks
- `runs/`: the table of runs and their records
