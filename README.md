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

![placed layout, run r003](runs/img/place_r003.png)

## Targets and results

Figures come from commit 500aced (runs r003 and the sign-off source groups at
that commit) unless a row names another run. Nothing is routed yet, so the
clock, IR and DRC targets have no figure.

| target | required | measured | run |
|---|---|---|---|
| clk_lnk setup, slow corner | 1.0 GHz | +78.2 ps after placement, ideal clocks | r003 |
| clk_mem, clk_fab setup, slow corner | 500, 250 MHz | +194.5, +594.7 ps after placement | r003 |
| hold, fast corner | 10 ps uncertainty | +5.5 ps after placement, before hold repair | r003 |
| throughput, `bench_sustained_beats_per_kcycle` | 1000 | 1000 | bench run `test=workload` |
| ack latency | 10 clk_lnk cycles | 7 | bench run `test=acklat` |
| utilization | 52% (50 to 54%) | 48.4% after placement (open) | r003 |
| SLVT share | at most 28% | 5.2% of cells after synthesis | r003 |
| placed instances | about 48,000 | 46,293 | r003 |
| skew, insertion delay | 80 ps; 350 and 420 ps | not built yet | |
| static IR drop | 2% per rail | not run yet | |

## Status

Closed: the full-size RTL of every unit with `SLOTS` = 3; the top-level
testbench with twelve runs passing in both simulators; line and branch coverage
over 90%; mutants over their bars; the protocol models; synthesis, floorplan, power grid, scan and
placement on the L with timing met at the slow corner; equivalence of the placed
netlist to the RTL; the early sign-off of the placed design, apart from the open
items below.

Mutants: 28 of 30 general and 20 of 20 control mutants are caught (bars 26 and
14). The two survivors cannot be reached from the pins: one needs the checker's
successor registers to drift from E+1 to E+3, which an assertion rules out after
any reset, and one is an index that no four-segment beat can use.

Open, each listed with its figure in `signoff/pending`:

- utilization after placement is 48.4%, under the 50 to 54% window;
- the scan ports' functional-mode delays, which the locked limits do not give.

Not started: clock trees, routing, GDS, the full sign-off run, hand-off views.
The design is not signed off.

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
