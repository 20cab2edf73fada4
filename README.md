# Kinoite-C2C gateway

Kinoite-C2C is the home side of a coherent CHI chip-to-chip link: remote
requests arrive in 512-bit link containers, take an entry of a 256-entry
tracker and enter the CHI issue F mesh under the gateway's node ID, and
mesh responses, read data and snoops go back in link containers with
their original IDs restored. The block `c2c_gateway` is one flat level in
ASAP7 at 1.06 GHz with ten fakeregfile_128x64 macros.

![Placed layout](runs/place.png)

The placed layout above (run 05) shows the inbound buffer macros along the
north edge, the tracker pair at the centre and the outbound buffer macros
along the south edge, each pair facing a shared pin channel.

## Status

This repository holds the trial netlist: specification, protocol models,
reference model, full RTL, testbench, constraints, and the flow through
global placement. The block is **not signed off**. Clock tree, routing,
GDS, the whole sign-off run and both ECOs are still to come. Figures below
come from run 05 at commit c70001d unless a row names another run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core setup at SS | 943 ps, 28 ps uncertainty | WNS +31.9 ps, TNS 0 (ideal clocks, placed) | run 05 |
| Hold at SS and FF | 10 ps uncertainty | not run | |
| clk_apb | 100 MHz, 300 ps uncertainty | in the constraints, no APB path near its limit | run 03 |
| Port budgets | link 470 ps, mesh 380 ps, APB 5 ns | in the constraints; `signoff --early` sdc and constrained pass | run 03 |
| Modes | func and shift | one SDC, both modes timed by `signoff --early` | run 03 |
| Full scan and clock gating | all flops in chains, ICG gates | 30,822 scan flops in 9 chains, 498 clock gates | run 03 |
| Outline | 1.6 times as tall as wide | 170.496 x 272.160 um (1.596) | run 03 |
| Starting utilization | 45% | 44.7% at floorplan, 45.4% placed | run 03 |
| Layers | M1 to M7, a third of M7 reserved, pins on M4 to M6 | 37 bands, 33.3% of M7 tracks; pins M4/M6 west and east, M5 south | `make check`, run 03 |
| SLVT share | at most 25% of cells | 4.8% of cells | run 05 |
| Static IR drop | at most 3% per rail | not run | |
| Throughput | 0.99 on each of four figures | 1.0000 on all four | bench run test=workload |
| Latency | at most 5 cycles each way | 3 in, 4 out (4 and 6 with one container of back-pressure) | bench run test=workload |
| Size | about 50,000 cells, INGRESS_DEPTH 6 to 12 | 89,484 placed cells, 30,878 flops, at INGRESS_DEPTH 6 | run 05 |
| Function | bench, coverage, mutants | 12 of 12 runs pass; coverage 99.8% of lines and 98.4% of branches (commit db2fc32); mutants pass with 3 survivors | `signoff --only` at c70001d, .ci/run at 33f1590 |
| ECOs | reserve and orphan, 150 cells added, 300 moved | not started | |

Open items, with their causes, are listed in the README's last section
and in runs/.

## Running

The test command that CI runs is:

    signoff run signoff/c2c_gateway.toml --only lock,design,bench,mutants

`signoff` is the project's sign-off tool, installed on the machine; only
its SIGNOFF PASS counts as signed off. The other tools are
OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with read_slang, Verilator and Icarus, and rumur from Debian's
packages for the protocol models (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make synth` | ORFS synthesis at the slow corner into build/flow |
| `make place` | floorplan, macros, pins, M7 reservation, power grid, scan flop swap, global placement, chain stitching, legalization, placed reports and picture |
| `make check` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make bench` | lock, design, bench and mutants |
| `make model` | the Murphi models, outside CI (about 4 minutes) |
| `bash .ci/run` | what CI runs |

Each stage of the flow saves its database and is redone only when the
content of its inputs changes.

## Documents

- doc/plan.rst: the implementation plan, with pipeline, memories, size,
  floorplan, clocking, power, budgets and test
- doc/interface.rst: the specification of ports, flits, containers,
  transactions, collisions, registers, throughput and latency
- doc/design_review.rst: the review findings and the test or run that
  covers each
- doc/protocol_models.rst: the Murphi models, their counterexamples and
  what they leave out
- runs/: the run table and a record of each run that decided something

## Open items

- Size: the design has about twice the planned cells and flops (doc/plan.rst,
  section 5). INGRESS_DEPTH is 6, the setting nearest 50,000 cells.
- Placed timing at SS is met with ideal clocks (+31.9 ps, run 05); the
  clock tree, hold and routing are not run. .ci/run repeated run 05 in a
  fresh clone at 33f1590 with 8 threads (same +31.9 ps), with make early and
  make check passing.
- Not yet run: clock tree, hold at FF, routing, GDS, IR drop, DRC, LVS,
  the whole sign-off run, gate-level simulation, the scan shift and
  four-state simulations, and both ECOs.
- CI takes about 32 minutes (.ci/run in a fresh clone at 33f1590), over
  the 20-minute aim, because synthesis and placement of 88,000 cells take
  29 of them.
- Three mutants survive at c70001d (and at 7f8316c), within the bars, and
  still need better tests or a recorded reason. Survivor 103 (104 in the latest draw) changes
  nothing that a compliant APB master can show (doc/plan.rst, section
  10.2, where it was tried with the mutation in place). Survivor 90 drops
  the RUN term of a TX channel's ready; since the crosspoint grants
  L-credits only in RUN it is expected to be invisible too, but this has
  not been tried. Survivor 9, a stuck part bit of tracker entry 104 in the
  completion stage, has not been analysed.
- There is one level, so flat timing across a hierarchy does not apply.
