# Chemainus-RPE

Chemainus-RPE is the receive packet engine of a serial-attached memory buffer's
x16 host port. It takes a 256-bit beat from the link PHY every clk_lnk cycle
(1.0 GHz), finds and aligns up to three packets per beat, checks their CRC-32 and
sequence numbers, answers the transmit engine with cumulative acks and naks, and
queues accepted packets by virtual channel in twelve two-port SRAM macros. Three
memory channels drain to the DRAM controller on clk_mem (divide by 2) and one
management channel to the fabric on clk_fab (divide by 4). It is one flat block
in ASAP7, about 48,000 placed instances, on an L-shaped outline.

Layout picture: not made yet (see Status).

## Targets and results

| target | required | measured | run |
|---|---|---|---|
| clk_lnk setup at the slow corner | 1.0 GHz | not measured yet | |
| throughput, `bench_sustained_beats_per_kcycle` | 1000 | not measured yet | |
| ack latency | 10 clk_lnk cycles | not measured yet | |
| utilization | 52% (50 to 54%) | not measured yet | |
| SLVT share | at most 28% | not measured yet | |
| skew | 80 ps | not measured yet | |
| insertion delay | 350 ps clk_lnk, 420 ps divided | not measured yet | |
| static IR drop | 2% | not measured yet | |

## Status

Nothing is signed off. See `signoff/pending` for every open item with its
figure, and `runs/` for the run records.

## Using it

Required tools: the `signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts, Yosys, Verilator, and the team's synthesis, place and
route, simulation and equivalence tools listed in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the test command: sources, bench and lock sign-off groups, flow through global placement, floorplan check, equivalence, early sign-off |
| `make bench` | every testbench run in the simulator |
| `make synth` | synthesis to `build/synth/rpe.v` |
| `make place` | floorplan, power grid, scan and placement |
| `make model` | the protocol models (outside CI) |

`.ci/run` installs what CI needs and calls `make ci`.

## Documents

- `doc/plan.rst`: the design plan, clocking, floorplan, sizes and margins
- `doc/interface.rst`: ports, packet format, rules and registers
- `doc/design_review.rst`: the review table
- `doc/protocol_models.rst`: the protocol models
- `runs/`: the table of runs and their records
