# Kinoite-C2C gateway

Kinoite-C2C is the home side of a coherent CHI chip-to-chip link: remote
requests arrive in 512-bit link containers, take an entry of a 256-entry
tracker and enter the CHI issue F mesh under the gateway's node ID, and
mesh responses, read data and snoops go back in link containers with
their original IDs restored. The block `c2c_gateway` is one flat level in
ASAP7 at 1.06 GHz with ten fakeregfile_128x64 macros.

![Routed layout](runs/route.png)

The routed layout above (run 11, drawn by `make finish`) shows the inbound
buffer macros along the north edge, the tracker pair at the centre and the
outbound buffer macros along the south edge, each pair facing a shared pin
channel; runs/place.png is the placed layout of run 08.

## Status

The block is **not signed off**. Run 11 took the frozen RTL (commit
eadc31f) with the flow of commit bc3dde8 from synthesis to a routed GDS by
`make signoff` and ran the whole sign-off in both modes on it: **SIGNOFF
FAIL**, 24 checks passed, with rtl, slack and clocks failing only because
their pending rows had nothing left to cover (every item passed, and the
rows are removed since) and electrical open. Electrical misses the 320 ps
slew limit on 53 pins of two nets, and the project's placed cell count is
over the plan; both stand in signoff/pending. Every figure below is from
run 11 unless it names another source; runs/11_second_pass.rst is its
record. Since then the ECO route may retry five times instead of three
(commit 55a2329), and the ECO stage splits buffered nets that miss the
slew limit (commit 08893c4); `make signoff` has not been run with either.

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core setup at SS | 943 ps, 28 ps uncertainty | sign-off: +0.6 ps at SS, +159.0 ps at TT, +221.3 ps at FF | run 11 |
| Hold at SS and FF | 10 ps uncertainty | sign-off: +3.0 ps at FF, +16.2 ps at SS | run 11 |
| clk_apb | 100 MHz, 300 ps uncertainty | met in both modes at every corner (sign-off slack) | run 11 |
| Port budgets | link 470 ps, mesh 380 ps, APB 5 ns | sign-off sdc, constrained and exceptions pass; port skew 46.7 ps at SS (limit 47.2) | run 11 |
| Clock tree | insertion at the port registers at most 500 ps at SS (plan, section 2.3); clock pin slew at TT at most 60 ps (sign-off) | port registers 263.0 to 471.8 ps at SS with the extracted SPEF (`make clock-arrival`); clock pin slew up to 51.8 ps | run 11 |
| Modes | func and shift | both timed by the whole sign-off run | run 11 |
| Full scan and clock gating | all flops in chains, ICG gates | 30,909 scan flops in 9 chains, each shifted through by `make scan-shift-sim` on the final block; 507 clock gates | run 11 |
| Outline | 1.6 times as tall as wide | 170.496 x 272.160 um (1.596) | run 11 |
| Starting utilization | 45% | 44.9% at floorplan, 50.4% final | run 11 |
| Layers | M1 to M7, a third of M7 reserved, pins on M4 to M6 | signals on M2 to M7; 37 bands, 33.3% of M7 tracks, none of 4,774 signal M7 shapes in them | `make layout-check`, run 11 |
| SLVT share | at most 25% of cells | 5.5% | `make layout-check`, run 11 |
| Routing, DRC, LVS | no violation | router 0, sign-off routing, drc and lvs pass | run 11 |
| Slew, capacitance, fanout | Liberty limits | 53 pins over the 320 ps slew limit at SS on two nets (open) | run 11 |
| Static IR drop | at most 3% per rail | 2.36% (16.5 mV) from the top's M8 strap crossings, at 120.9 mW | run 11 |
| Throughput | 0.99 on each of four figures | 1.0000 on all four | bench, run 11 |
| Latency | at most 5 cycles each way | 3 in, 4 out (4 and 6 with one container of back-pressure) | bench, run 11 |
| Size | about 50,000 cells, INGRESS_DEPTH 6 to 12 | 90,030 placed cells at INGRESS_DEPTH 6, 102,302 final with the tree and 6,685 hold cells (open) | run 11 |
| Function | bench, gate-level, coverage, mutants | 12 of 12 runs; gatesim 24 of 24 on the synthesized and final netlists; 99.8% of lines, 98.5% of branches; 29 of 30 mutants caught | run 11 |
| Equivalence | final netlist against synthesis and RTL | equiv and rtl pass; rtl leaves 94 of 95,474 points, behind the 32 BE flops that synthesis ties to 1, to its random runs | run 11 |
| Four-state reset | no control output unknown after either reset | 17 control outputs known in 3 runs | `make four-state-sim`, run 11 |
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
content of its inputs changes. In run 11, with 14 threads, synthesis and
placement took 24 minutes, the clock tree 12, global route 20, detailed
route 86, the ECO stage's two rounds 130 (five route attempts, three of
them stopped by DRT-1231), the finish stage 11 and the whole sign-off run
about 60 (`-j 10`); detailed routing needs about 48 GB, a little more
than the machine's memory.
.ci/run passed in a fresh clone of eebf0a1 with an empty HOME in 35
minutes with nothing else running (4 passed, 0 failed; 90,030 placed
cells, as in run 11), and at 492f767 in 36. At 9baa46e it took 21
minutes.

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

- Slew (signoff/pending): 53 pins over the 320 ps limit at SS, all on two
  nets driven by placement buffers (net6038 with 102 loads and net10856).
  The ECO stage's repair judged them by its own wire estimate, which falls
  short of the routed wires. Since commit 08893c4 the stage gives a twin to
  every buffer whose loads miss the limit in the extracted block, as it
  does for slow clock leaves. On run 11's final block that split both
  nets, and the repair after it left 39 nets to route; the route, the
  final views and sign-off have not been run with it.
- Size (signoff/pending): 90,030 placed cells against the planned 50,000,
  and 102,302 in the final block with the tree and 6,685 hold cells.
  INGRESS_DEPTH is 6, the setting nearest 50,000.
- Margins are thin: setup +0.6 ps at SS, hold +3.0 ps at FF and port skew
  46.7 ps against 47.2 ps in run 11.
- The ECO stage's first round repairs the sinks of split clock leaves
  before their new wires exist; run 11's second round then met setup
  misses of -42.1 ps and hold misses of -33.5 ps, and closed them. A block
  whose leaves are split needs both rounds.
- Detailed routing peaked at 47.3 GB, just over the machine's memory, and
  ran with a 48 GB swap file set by hand outside the repository; on a
  machine without swap it may be stopped by the kernel, as run 06 was.
- The power feed points assume the top's M8 straps at a 21.6 um pitch
  (plan); the top's real straps are not known.
- DR-22: a home node that sends PCrdGrant ahead of its RetryAck is not
  supported, and the specification requires the order.
- Not specified or tested: a CompAck carried beside a data flit that is
  dropped for WDATA_LINE or MAP_MISS.
- CI took 35 minutes against the 20-minute aim (fresh clone of eebf0a1;
  21 minutes at 9baa46e). Synthesis and placement take 31 of them; why
  they took longer than before the synthesis change of bc3dde8 has not
  been studied.
- Three mutants survive within the bars (15, 90, 104), each with a written
  reason of unobservability in doc/plan.rst, section 10.2.
- Both ECOs are not started.
