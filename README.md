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

![floorplan of the routed design of releases 1.4 and 1.4.1, run r039](runs/img/floorplan_r039.png)

The picture is release 1.4's routed design (r039), which 1.4.1 keeps, with the
data macros on the south edge and the header macros on the west edge.

## Release 1.4.1

Release 1.4.1 is built from commit a4b832c and signed off by run r040, which
gives every figure below. It is release 1.4 (commit d8b943d, run r039) with
the RTL's assertions of functional-mode rules off in test mode, so that scan
shift runs on the RTL with the assertions on. Synthesis writes 1.4's netlist
byte for byte, and the layout is 1.4's. Release 1.4 carries ECO 2's rule in
the RTL (the check enable's copy one cycle late, `u_seqchk.crc_check_en_late`,
now a scan flop) and recovers area at 1.3.1's outline, pins and macro
placement. Paths into the SRAM macros rest on their typical-only views, so
those slacks, the power and the IR drop are estimates.

| target | required | 1.0 GHz | 900 ps |
|---|---|---|---|
| setup, both modes and corners | met, 3% uncertainty | +171.1 ps (`u_packer.line_ptr[2]` to `line_rows[12]`, slow corner) | +74.1 ps (the same path) |
| hold, both modes and corners | met, 10 ps uncertainty | +17.1 ps (fast corner, a scan input in test mode) | the same |
| throughput, ack latency | 1000 beats per 1000 cycles; 10 cycles | 1000; 7, also on the final netlist | 1000; 7 |
| insertion, slow corner, with derates | 350 ps clk_lnk, 420 ps divided (plan: 10 ps inside) | 346 ps clk_lnk (4 ps inside), 345 ps divided (1.3.1: 346, 359) | the same tree |
| skew with derates | 80 ps (plan: 5 ps inside) | clk_lnk 71, clk_mem 67, clk_fab 57, clk_ring 45 ps; pairs at most 65 ps (1.3.1: 71, 73, 58, 44; 75) | the same tree |
| skew with derates, scan test mode | 80 ps (plan: 5 ps inside) | 75 ps (1.3.1: 79) | the same tree |
| SLVT share | at most 28% | 6.53% of 43,291 cells | the same cells |
| utilization | 50 to 52% | 51.92% (10,503.8 um2; 1.3.1: 53.58%) | the same |
| static IR drop | 2% per rail | 1.23% VDD | 1.37% VDD |
| spare cells | within 25 um of every row point, 18 um of the likeliest changes' registers | 38 groups, 570 cells, every row point within 19.8 um of a complete group | the same |
| scan | 8 chains, all shift | 8 chains of 1,293 to 1,297 flops shift on the final netlist; `crc_check_en_late` in chain 1 | the same |
| power at the workload (goals) | 89.25 mW; clock tree 4.0; flops 8.0 (900 ps: 99.02; 4.45; 8.9) | 87.95 mW; 3.65 mW; 7.87 mW | 97.58 mW; 4.04 mW; 8.73 mW |
| idle power | | 76.39 mW | 84.76 mW |

`signoff/rpe.toml` and `signoff/rpe_900ps.toml` give SIGNOFF PASS on the same
database with nothing pending (29 groups each), and `--release` passes on
both (r040). The run record `runs/r039-release-1.4.rst` sets 1.3.1 beside 1.4
by area class, path class, clock and power.

## Closed and open

Closed in 1.4.1:

- Scan shift on the RTL with the design's assertions on (`make shift-rtl`,
  SLOTS 3 and 2, with a bad input): the packer's stability check of its queue
  write registers is off while `scan_en` is high, and the clock generator's
  phase checks while `test_mode` is high.
- The ECOs' scripts and patches are back in the tree under `eco/`, outside
  the build and CI.

Closed in 1.4:

- ECO 2's rule is mainline RTL and testbench, proved equal to ECO 2's patched
  copy of 5c6a6a2 (`make equiv-rollin`, with a bad input); ECO 2's patch,
  stage and configurations are retired, and 1.3.1 stays reproducible from
  5c6a6a2.
- Review row M3: the new register is a scan flop (chain 1 of the stitch
  report and of the hand-off's `rpe_scan_chains.txt`), shifted by the scan
  check.
- Utilization at the specification's 52%: the kit's hold buffers, one tie a
  macro, setup repaired to 25 ps and leaf clusters on `BUFx12f` took 337 um2
  off 1.3.1's routed area (plan, Area and utilization; runs r030 to r038).
- The own endpoint-slack script reads the test mode's input ports from the
  constraints' reference (`u_seqchk.ev_crc_err[0]`: +96.3 ps slow, +36.8 ps
  fast, the sign-off's figures on r029's database).

Open in 1.4.1 (as in 1.4):

- clk_lnk's insertion is 346 ps with derates, 4 ps inside its limit against the planned 10; its latest sinks are staging ring registers behind their gates (r039).
- The spare rule placed 38 groups (570 cells) where 1.3.1 had 36 (540).
- About 2,000 single hold buffers stand ahead of scan inputs, on links
  whose next flop takes a later clock; ordering the chains by tile did not
  reduce them (r036).

Open since earlier releases:

- A CRC mismatch in the ignored rest of a beat after a slot overflow is not counted (review row E5).
- The macros' clocks are not gated, about 8 mW at the workload by the typical-only views.
- The models' 4.5 ps input hold guard assumes a `BUFx2` driver, so a weaker one needs input hold checked flat.
- The top-facing multicycle paths between `dram_clk`, `fab_clk` and clk_lnk also apply to the top's own paths.
- No sign-off ran on a merged top, and the scratch top routed without supplies.
- The equivalence reference is synthesis's own reading of the RTL, and the staging protocol model is reduced.
- In a `LNK_CTRL` write window the bench allows either outcome, and only the unit bench checks the edges.

## Building and testing

Required tools: the `signoff` command, OpenROAD-flow-scripts, Yosys and ABC,
Verilator, ImageMagick and pngquant, and the team's synthesis, place and route,
simulation and equivalence tools. `tools/README.rst` lists the tools and their
versions, and which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off groups on the sources, the unit bench, the RTL shift run, the mutant proofs, the flow to placement with its checks and equivalence, and the early sign-off at both grades |
| `make bench` | every testbench run in the simulator |
| `make unit` | the unit bench of the CRC rule's edges (`make check-bad-unit` gives it two faulty copies) |
| `make shift-rtl` | scan shift on the RTL in test mode with the design's assertions on (`make check-bad-shift-rtl` gives it a faulty copy) |
| `make synth`, `make place`, `make eco` | synthesis; floorplan, scan and placement; trees, routing, the routed-database stage and the GDS |
| `make signoff` | every stage to the GDS, the unit bench, the RTL shift run, the roll-in proof, the sign-off at both grades, the own checks, the ack latency, the idle power, the hand-off views, the pictures and the area by class |
| `make handoff` | the hand-off views of both grades in `build/handoff/`, checked against each other |
| `make top-trial` | the views at a scratch top: geometry, pin access, timing against flat, routing |
| `make checks`, `make checks-bad` | the project's own checks, and each on its bad input |
| `make cross-ratio-page RUN=rNNN` | a run's cross-ratio report as a page under `runs/` |
| `make model` | the protocol models (outside CI; needs the rumur package) |

`.ci/run` installs what CI needs and calls `make ci`; from a clean clone at
7f573b4 it passed in 10 min 7 s on an otherwise idle machine. Make `build/` a link to
a folder with room. A stage is redone when one of its inputs' content changes.
`SIGNOFF_FLAGS="-j 4 --record"` passes options to the sign-offs, and
`signoff run signoff/rpe.toml --release` applies the release bars.

## Earlier releases

| release | commit | signed off by |
|---|---|---|
| 1.4 | d8b943d | r039 |
| 1.3.1 | 5c6a6a2 | r029 |
| 1.3 | cc5b55e | r027 |
| 1.2 | c03d5b6 | r022 |
| 1.1 | 3a1c190 | r018 |
| 1.0.1 | 1346ce4 | r016 |
| 1.0 | a6f670d | r013 |

`doc/releases.rst` has a short section on each.

## Documents

- `doc/plan.rst`: the design plan, clocking, floorplan, sizes and margins
- `doc/interface.rst`: ports, packet format, rules and registers
- `doc/integration.rst`: notes for the top level, with the hand-off views and the pin order
- `doc/design_review.rst`: the review tables
- `doc/checks.rst`: the project's own checks
- `doc/releases.rst`: the releases
- `doc/eco1.rst`, `doc/eco2.rst`, `doc/protocol_models.rst`: ECO 1 and ECO 2 (releases 1.1 and 1.3.1), the protocol models
- `eco/`: the scripts and patches of ECO 1 and ECO 2, kept as they stand at 3a1c190 and 5c6a6a2, the commits at which they run; nothing in the build or CI reads them
- `runs/`: the table of runs and their records
