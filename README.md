# Kinoite-C2C gateway

Kinoite-C2C is the home side of a coherent CHI chip-to-chip link: remote
requests arrive in 512-bit link containers, take an entry of a 256-entry
tracker and enter the CHI issue F mesh under the gateway's node ID, and
mesh responses, read data and snoops go back in link containers with
their original IDs restored. The block `c2c_gateway` is one flat level in
ASAP7 at 1.06 GHz with ten fakeregfile_128x64 macros.

![Routed layout](runs/route.png)

The routed layout above (run 09, drawn by `make finish`) shows the inbound
buffer macros along the north edge, the tracker pair at the centre and the
outbound buffer macros along the south edge, each pair facing a shared pin
channel; runs/place.png is the placed layout of run 08.

## Status

The block is **not signed off**. Run 09 took the frozen RTL (commit
eadc31f) to a routed GDS and ran the whole sign-off in both modes on it:
**SIGNOFF FAIL**, 22 checks passed, 6 failed (rtl, structure, crossings,
slack, clocks, electrical). Structure and crossings failed on the
configuration and pass since commit b93f313 (`--only` on run 09's block);
the other four stand in signoff/pending. The flow of run 09 is commit
f1257b1 (its stages before the ECO stage are those of a483593), and its
ECO stage carried the routed block on unchanged. Every figure below is
from run 09 unless it names another source; runs/09_first_route.rst is
its record. Since run 09 the flow offers hold repair the RVT delay cells
(commit 3984324) and repairs the routed block in the ECO stage (commits
20188dd and cd70c5e); `make signoff` has not been run at those commits.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core setup at SS | 943 ps, 28 ps uncertainty | sign-off: WNS -7.2 ps, 40 of 63,259 endpoints, -100.4 ps in all; +112.2 ps at TT, +178.3 ps at FF (open) | run 09 |
| Hold at SS and FF | 10 ps uncertainty | sign-off: -2.7 ps at FF, 5 endpoints; +1.2 ps at SS (open) | run 09 |
| clk_apb | 100 MHz, 300 ps uncertainty | no clk_apb path among the worst paths that sign-off reports as failing | run 09 |
| Port budgets | link 470 ps, mesh 380 ps, APB 5 ns | sign-off sdc, constrained and exceptions pass; port skew 41.9 ps (limit 47) | run 09 |
| Clock tree | insertion at the port registers at most 500 ps at SS (plan, section 2.3); clock pin slew at TT at most 60 ps (sign-off) | mean insertion 419.2 ps at SS, port registers up to 525.9 ps (`make clock-arrival`, open); clock pin slew up to 129.8 ps on 298 flops (open) | run 09 |
| Modes | func and shift | both timed by the whole sign-off run | run 09 |
| Full scan and clock gating | all flops in chains, ICG gates | 30,917 scan flops in 9 chains, each shifted through by `make scan-shift-sim` on the final block; 507 clock gates | run 09 |
| Outline | 1.6 times as tall as wide | 170.496 x 272.160 um (1.596) | run 09 |
| Starting utilization | 45% | 45.0% at floorplan, 45.8% placed, 51.1% final | run 09 |
| Layers | M1 to M7, a third of M7 reserved, pins on M4 to M6 | signals on M2 to M7; 37 bands, 33.3% of M7 tracks, none of 5,002 signal M7 shapes in them | `make layout-check`, run 09 |
| SLVT share | at most 25% of cells | 5.0% | `make layout-check`, run 09 |
| Routing, DRC, LVS | no violation | router 0, sign-off routing, drc and lvs pass | run 09 |
| Static IR drop | at most 3% per rail | 2.37% (16.6 mV) from the top's M8 strap crossings, at 123.1 mW | run 09 |
| Throughput | 0.99 on each of four figures | 1.0000 on all four | bench, run 09 |
| Latency | at most 5 cycles each way | 3 in, 4 out (4 and 6 with one container of back-pressure) | bench, run 09 |
| Size | about 50,000 cells, INGRESS_DEPTH 6 to 12 | 90,428 placed cells at INGRESS_DEPTH 6, 109,834 final with the tree and 14,029 hold buffers (open) | run 09 |
| Function | bench, gate-level, coverage, mutants | 12 of 12 runs; gatesim 24 of 24 on the synthesized and final netlists; 99.8% of lines, 98.5% of branches; 29 of 30 mutants caught | run 09 |
| Equivalence | final netlist against synthesis and RTL | equiv passes; rtl unproved: 946 RTL registers without partner (open) | run 09 |
| Four-state reset | no control output unknown after either reset | 17 control outputs known in 3 runs | `make four-state-sim`, run 09 |
| ECOs | reserve and orphan, 150 cells added, 300 moved | not started | |

There is one level, so flat timing across a hierarchy does not apply.
Open items, with their causes, are listed in the last section and in
runs/.

## Running

The test command that CI runs is:

    signoff run signoff/c2c_gateway.toml --only lock,design,bench,coverage,mutants

`signoff` is the project's sign-off tool, installed on the machine; only
its SIGNOFF PASS counts as signed off. The other tools are
OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD,
Yosys with read_slang, Verilator, Icarus and KLayout, and rumur from
Debian's packages for the protocol models (`apt-get install rumur`).

| Command | What it does |
|---|---|
| `make synth` | ORFS synthesis at the slow corner into build/flow |
| `make place` | floorplan, macros, pins, M7 reservation, power grid, scan flop swap, global placement, chain stitching, legalization, placed reports and picture |
| `make cts` | clock trees, port register balance, chain reorder by leaf, setup repair at SS and hold repair at FF |
| `make route` | global route with repair, detailed route, and the ECO stage on the routed database |
| `make finish` | fill, final reports in both modes, DEF, netlist, SPEF and GDS |
| `make signoff` | everything to GDS, then the own checks beside the whole sign-off run, whose figures go to runs/signoff.csv |
| `make check` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make own-checks` | scan shift simulation, four-state simulation, layout targets, clock arrival at the port registers and the placed cell count (check/check.mk) |
| `make own-checks-selftest` | each own check on a broken input, where it must fail |
| `make bench` | lock, design, bench, coverage and mutants |
| `make model` | the Murphi models, outside CI (about 9 minutes) |
| `bash .ci/run` | what CI runs |

Each stage of the flow saves its database and is redone only when the
content of its inputs changes. In run 09, with 8 threads up to global
route and 14 after it, placement took 19 minutes, the clock tree 18,
global route 28, detailed route 70, the finish stage 9 and the whole
sign-off run 50 (`-j 10`); detailed routing needs about 48 GB.
.ci/run passed in a fresh clone of 9baa46e with an empty HOME in 21
minutes (4 passed, 0 failed; placement 90,428 cells and -35.3 ps, as in
run 09).

## Documents

- doc/plan.rst: the implementation plan, with pipeline, memories, size,
  clocking and clock trees, floorplan, power, budgets and test
- doc/interface.rst: the specification of ports, flits, containers,
  transactions, collisions, registers, throughput and latency
- doc/design_review.rst: the review findings (DR-01 to DR-23) and the test
  or run that covers each
- doc/protocol_models.rst: the Murphi models, their counterexamples and
  what they leave out
- runs/: the run table and a record of each run that decided something

## RTL freeze

The RTL is frozen at commit eadc31f. It holds the fixes of the second
review (DR-14 to DR-23): the requester's own CompAck forwarded, also
beside link data, copy-back data only after the home node's DBIDResp, the
4-slot resend store and the grant margin. From here on an RTL change
needs a reason from a report, a review or a failing test. The ReadReceipt
lookup of ob's head entry that failed by 35.3 ps after placement (run 08)
was closed by the clock tree stage's repair in run 09, so it asked for no
change.

## Open items

- Timing (signoff/pending): run 09 misses setup at SS by 7.2 ps on 40
  endpoints and hold at FF by 2.7 ps on 5, and 108 pins exceed the slew
  limit at SS. The ECO stage's repair of the routed block is written
  (commits 20188dd and cd70c5e), with extraction and the repair's
  detailed route each in a session of its own. Run 10 tried it on run 09's
  block: the repair's route stopped twice for pins without access points
  (DRT-1231) and routed clean on the third attempt; sign-off's slack and
  electrical checks on that block read -0.4 ps setup at SS on one
  endpoint, hold met, and 6 slew pins over at SS (`--only`, not the whole
  run).
- Clock pin slew (signoff/pending): up to 129.8 ps at TT on 298 flops
  against ASAP7's 60 ps in sign-off; the tree's leaves are not yet sized
  for it.
- RTL against the final netlist (signoff/pending): 946 RTL and 851 netlist
  registers have no partner, so 32 outputs and 2,610 next states are
  unproved, while equiv (synthesis against final) passes. Synthesis does
  not yet keep flop names, which sign-off's help names as the remedy.
- Clock arrival (signoff/pending): clk_core port registers arrive up to
  525.9 ps at SS against the plan's 500 ps, by `make clock-arrival`.
- Size (signoff/pending): 90,428 placed cells against the planned 50,000,
  and 109,834 in the final block with the tree and 14,029 hold buffers.
  INGRESS_DEPTH is 6, the setting nearest 50,000. Hold repair took plain
  RVT buffers in run 09; the RVT delay cells are offered since commit
  3984324, which no run has used yet.
- Detailed routing peaked at 47.7 GB, just over the machine's memory, and
  ran with a 48 GB swap file set by hand outside the repository; on a
  machine without swap it may be stopped by the kernel, as run 06 was.
- The power feed points assume the top's M8 straps at a 21.6 um pitch
  (plan); the top's real straps are not known.
- DR-22: a home node that sends PCrdGrant ahead of its RetryAck is not
  supported, and the specification requires the order.
- Not specified or tested: a CompAck carried beside a data flit that is
  dropped for WDATA_LINE or MAP_MISS.
- CI takes 21 minutes against the 20-minute aim (fresh clone of 9baa46e),
  because synthesis and placement take 18 of them.
- Three mutants survive within the bars (15, 90, 104), each with a written
  reason of unobservability in doc/plan.rst, section 10.2.
- Both ECOs are not started.
