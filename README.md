# Kinoite-C2C gateway

Kinoite-C2C is the home side of a coherent CHI chip-to-chip link: remote
requests arrive in 512-bit link containers, take an entry of a 256-entry
tracker and enter the CHI issue F mesh under the gateway's node ID, and
mesh responses, read data and snoops go back in link containers with
their original IDs restored. The block `c2c_gateway` is one flat level in
ASAP7 at 1.06 GHz with ten fakeregfile_128x64 macros.

![Routed layout](runs/route_19.png)

The routed layout above (the base of run 19, drawn by `make finish`)
shows the inbound buffer macros along the north edge, the tracker pair at
the centre and the outbound buffer macros along the south edge, each pair
facing a shared pin channel; runs/place.png is the placed layout of run
15 (commit 13942cf), drawn by `make report`, with the same floorplan.

## Status

The base and both revisions have **SIGNOFF PASS** from one `make signoff
NUM_CORES=12` at commit dcc4a3e: c2c_gateway (29 checks passed),
c2c_gateway_reserve (30) and c2c_gateway_orphan (30), and every own
check passed beside them, the four-state simulation on
each revision's own RTL included (record 19, section 6). The figures of
this README come from that run unless another run is named.

After that run the bench changed (f079c6b): it now takes the flit and
slot formats, opcodes, register offsets and sizes from the interface
specification instead of the RTL package, so a field placed wrongly in
the package shows at the ports (plan, section 10). No RTL, constraint or
flow file changed. At commit ffcc794, sign-off's function group (lock,
design, bench, coverage and mutants) passes with the changed bench for
the base and both revisions (SIGNOFF PARTIAL, 5 passed each), gatesim
passes its 12 runs on the synthesized netlist, and `make package-mutants`
catches 172 of 173 mutants. The layout checks and gatesim on the
final netlist were not run again with it, so the SIGNOFF PASS above is
that of dcc4a3e.

That run worked in run 19's build folder and redid no layout stage, since
every stage key was unchanged: run 18 had made synthesis and global
placement at equal keys from an empty build folder, and run 19 every
stage from scan stitching on. It is therefore not one run from a clean
checkout and an empty build folder (about 8 hours, longer than a working
session), and release 1.0, which asks for such a run, is not made.

The signed-off design carries three repairs to the RTL frozen at b25abf3:
the APB bridge no longer lets a write that it refuses around a short core
reset take effect (7f8ceb2), the reserve revision counts the entries that
outstanding P-credits hold (79dc77a), and `make signoff` runs the
four-state simulation on each revision's RTL (0395e14). Scan stitching
keeps every chain off a synchronizer's first stage (9fe9ede), and the
ECO rounds repair setup without removing buffers (bba1ebc).

- Base: setup +15.6 ps at SS, hold +4.4 ps at FF, 103,225 cells
  (runs/route_19.png).
- Reserve revision: 89 cells added, 87 by its patch (85 gates and 2
  flops) and 2 buffers by its one ECO round, which also resized 16
  cells, and 7 moved; setup +15.5 ps, hold +4.4 ps
  (runs/route_reserve_19.png).
- Orphan revision: 25 cells added and none moved, all by its patch (23
  gates and 2 flops), and 11 cells swapped to a faster threshold voltage
  in its one ECO round; setup +13.8 ps, hold +4.4 ps
  (runs/route_orphan_19.png).

The revisions' ECO rounds estimate the nets that their repair changes as
Steiner trees (flow/tcl/eco.tcl), since a session from the routed
database holds no global routes for OpenROAD's repair to rebuffer from
(record 16, section 4). The patch search and check use biases so that
registers that are never zero at random do not hide the terms that read
them (record 16, section 6).

| Target | Specification | Measured (run 19 sign-off unless named) | Source |
|---|---|---|---|
| clk_core setup at SS | 943 ps, 28 ps uncertainty | base +15.6 ps, reserve +15.5 ps, orphan +13.8 ps | sign-off slack |
| Hold at SS and FF | 10 ps uncertainty | +4.4 ps at FF in all three blocks; at SS +12.7 ps (base), +12.5 ps (reserve), +13.6 ps (orphan) | sign-off slack |
| clk_apb | 100 MHz, 300 ps uncertainty | met in both modes at every corner | sign-off slack |
| Port budgets | link 470 ps, mesh 380 ps, APB 5 ns | sdc, constrained and exceptions pass; port skew 45.9 ps at SS (limit 47.15) | sign-off |
| Clock tree | insertion at the port registers at most 500 ps at SS (plan, section 2.3); clock pin slew at TT at most 60 ps (sign-off) | clk_core port registers 277.8 to 472.9 ps at SS with the extracted SPEF; clock pin slew 53.4 ps at TT | `make clock-arrival`; sign-off clocks |
| Modes | func and shift | both timed by each of the three sign-off runs | sign-off |
| Full scan and clock gating | all flops in chains, ICG gates | 30,921 scan flops in 9 chains, each shifted through by `make scan-shift-sim` on the final block (30,923 in each revision); 507 clock gates | own checks; final netlist |
| Outline | 1.6 times as tall as wide; die area at most 46,500 um2 (goal) | 170.496 x 272.160 um (1.596), 46,402 um2 | `make layout-check`; sign-off goals |
| Starting utilization | 45% | 44.9% at floorplan, 50.6% final | `make layout-check` |
| Layers | M1 to M7, a third of M7 reserved, pins on M4 to M6 | signals on M2 to M7; 37 bands, 33.33% of M7, none of 6,526 signal M7 shapes in them | `make layout-check` |
| SLVT share | at most 25% of cells | 5.5% | `make layout-check` |
| Routing, DRC, LVS | no violation | router 0; sign-off routing, drc and lvs pass | sign-off |
| Slew, capacitance, fanout | Liberty limits | every pin within its limits; worst slew 319.1 ps at SS against 320 | sign-off electrical |
| Static IR drop | at most 3% per rail | 2.36% (16.5 mV, VSS) from the top's M8 strap crossings, at 119.9 mW | sign-off ir and power |
| Throughput | 0.99 on each of four figures | 1.0000 on all four | sign-off bench and goals |
| Latency | at most 5 cycles each way | 3 in, 4 out (4 and 6 with one container of back-pressure) | sign-off bench |
| Size | about 50,000 cells (an estimate), INGRESS_DEPTH 6 to 12; planned 90,000 within 2% (plan, section 5) | 90,691 placed cells at INGRESS_DEPTH 6, 1.008 times the plan; 103,225 final with the tree and hold cells | `make placed-cells` |
| Function | bench, gate-level, coverage, mutants | 12 of 12 bench runs; 99.8% of lines, 98.5% of branches; 28 of 30 mutants caught, 18 of 20 in control logic, survivors 16, 24, 90 and 105, each with its reason in the plan (section 10.2); the orphan caught 29 of 30; gatesim 24 of 24 on the synthesized and on the final netlist of each block; with the bench of f079c6b at ffcc794, the same bench, coverage and mutant figures, and `make package-mutants` caught 172 of 173 mutants of the RTL package's port formats, with 1 leaving the model unchanged (plan, section 10.2) | sign-off; `make package-mutants` |
| Equivalence | final netlist against synthesis and RTL | equiv passes; rtl passes with 26 of 95,537 points resting on its random runs (26 of 95,543 in each revision), each a flop without reset that only loads 0, with its reason in the plan (section 10.3) | sign-off |
| Four-state reset | no control output unknown after either reset | 17 control outputs known in 3 runs on the RTL of the base and of each revision | `make four-state-sim`, run by `make signoff` |
| ECOs | reserve and orphan, 150 cells added, 300 moved; patch estimates 80 gates and 2 flops, and 40 gates and 1 flop | reserve: 85 gates and 2 flops by its patch, 89 cells added and 7 moved. Orphan: 23 gates and 2 flops by its patch, 25 added and 0 moved | sign-off goals; record 19 |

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
| `make signoff` | the base and both revisions to GDS, then the own checks beside the whole sign-off run of each, whose figures go to runs/signoff.csv |
| `make check` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make own-checks` | scan shift simulation, four-state simulation, layout targets, clock arrival at the port registers and the placed cell count (check/check.mk) |
| `make own-checks-selftest` | each own check on a broken input, where it must fail |
| `make bench` | lock, design, bench, coverage and mutants |
| `make package-mutants` | one-line mutants of the RTL package's port formats against the bench, outside CI (about an hour) |
| `make eco` | the patched RTL and testbench copies of both ECO revisions in build/eco |
| `make eco-layout-reserve`, `make eco-layout-orphan` | a revision's synthesis, its patch of the base's final database (flow/eco/apply.tcl with eco/REVISION/patch.tcl), the patch's route, the ECO rounds and the final steps, in build/eco/REVISION/flow |
| `make views` | GDS, netlist, SPEF, SDC per mode, LEF abstract, Liberty at SS and FF and the edge pin orders of the base and both revisions, in build/views; `make views-commit` copies the LEF and Liberty files to views/ |
| `make correlation` | global-route against extracted setup slack of the worst 1,000 endpoints, by path class |
| `make clock-gates` | each clock gate's clock against its registers' for the worst enables, after the tree |
| `make model` | the Murphi models, outside CI (about 9 minutes) |
| `bash .ci/run` | what CI runs |

Each stage of the flow saves its database and is redone only when the
content of its inputs changes. In run 14, with 12 threads from an empty
build folder, synthesis took 6 minutes, placement and legalization 19,
the clock tree 17, global route 35 and detailed route 162, with a peak of
28.1 GB, the ECO stage's three rounds about 120 minutes and the whole
sign-off run 76 (`-j 10`, record 14). With every layout stage already
made, `make signoff NUM_CORES=12` took 2 hours 22 minutes for the views,
the own checks and the three sign-off runs (record 19, section 6). CI's own run of .ci/run passed
at 13942cf in 2,476 seconds (41 minutes), and .ci/run passed in a fresh
clone of 8de7750 with an empty HOME in 2,049 seconds (34 minutes, 4
passed, 0 failed, nothing else running), and again in a fresh clone of
42ea215 in 1,990 seconds (33 minutes, 4 passed, 0 failed). On the
machine of run 16 it passed in a fresh clone of 9efea4f with an empty
HOME in 1,483 seconds (25 minutes, 4 passed, 0 failed), and in a fresh
clone of c9e669e with an empty HOME in 1,750 seconds (29 minutes, 4
passed, 0 failed) beside a sign-off run. On run 17's machine it passed in a fresh clone of f66f681 with an
empty HOME in 1,129 seconds (19 minutes, 4 passed, 0 failed, nothing
else running). It passed again in a fresh clone of 9fe9ede with an empty
HOME in 1,427 seconds (24 minutes, 4 passed, 0 failed, nothing else
running), and on that run's placed block the scan check traced chain 8
to u_core_ready_sync.q and shifted every chain through. In a fresh clone of bba1ebc
with an empty HOME it passed in 1,457 seconds (24 minutes, 4 passed, 0
failed), beside the views and revision checks of run 19. In a fresh clone of dc7cdd0
with an empty HOME it passed in 1,684 seconds (28 minutes, 4 passed, 0
failed, nothing else running), and in a fresh clone of 5d68faf, with the
bench that takes its formats from the specification, in 1,470 seconds
(25 minutes, 4 passed, 0 failed, nothing else running).

## Documents

- doc/plan.rst: the implementation plan, with pipeline, memories, size,
  clocking and clock trees, floorplan, power, budgets and test
- doc/interface.rst: the specification of ports, flits, containers,
  transactions, collisions, registers, throughput and latency
- doc/design_review.rst: the review findings (DR-01 to DR-24) and the test
  or run that covers each
- doc/protocol_models.rst: the Murphi models, their counterexamples and
  what they leave out
- doc/integration.rst: the integration notes for the four instances
- runs/: the run table and a record of each run that decided something

## RTL freeze

The RTL is frozen again at commit b25abf3, after three changes to the
freeze of eadc31f, each with its reason: transactions taken before a core
reset are dropped until CTRL.ENABLE is set, because home nodes keep
running through rst_core_n (DR-24; the bench failed on eadc31f once its
home nodes kept running); BE of outgoing read data is wired as all ones,
because its flops had no reset and left 94 points of the rtl check to
random runs; and the snoop response register's clock gate is enabled by
the take alone, because its enable through the node map search missed
setup in run 12 and was the worst endpoint of run 13's tree stage. From
here on an RTL change needs a reason from a report, a review or a failing
test.

One change followed, at commit 7f8ceb2: the APB bridge aborts a raised
request only on a core_ready sample taken a clk_apb cycle after the
request rose. Its reason is a failing test: bench run test=core_reset,
case write_across_reset, found writes of CTRL and NODE_MAP that completed
with PSLVERR 1 around a short core reset and still took effect, against
section 2.3 of the interface specification (20 of 50 writes on the RTL of
b25abf3). The revisions start from the RTL of 7f8ceb2, and the reserve
revision's patch was mended at 79dc77a for its own failing cases
(reserve_grant_at_16, reserve_kept_grants, reserve_same_cycle). The
signed-off blocks of run 19 are of this RTL: the base of 7f8ceb2 and the
revisions with the patches of 79dc77a.

## Open items

- No bench run sees a flit width of the RTL package raised by one: with
  RSP_W at 60 all twelve runs pass, since the extra bit is padded or
  dropped where the bench connects the port. Only the block's pins show
  it, which sign-off's rebuilt check compares with views/, and no such
  mutant was laid out to see that check fail (plan, section 10.2).
- Release 1.0: the verdicts come from `make signoff` in a build folder
  whose stages were made at equal keys by runs 18 and 19, not from one
  run from a clean checkout and an empty build folder, which takes about
  8 hours and has not been made (Status above, record 19, section 6).
- The ECO rounds of the base and both revisions estimate the nets that
  their repair changes as Steiner trees, and repair setup to 15 ps without
  pin swaps or buffer removal (flow/tcl/eco.tcl). Run 19's base closed in
  three rounds (setup -23.3 ps, then hold -6.8 ps at FF, read on the
  routed block; +15.6 ps and +1.5 ps in the final reports, +15.6 ps and
  +4.4 ps in sign-off).
- The route of run 19's first base round stopped three times with
  DRT-1231 on pins of nets that the repair had not changed, and the
  fourth of the recipe's five attempts routed. The cause of the missing
  access points is not known, and a block that needs more than five
  attempts stops the ECO stage.
- The flow does not repeat across machines: run 17's legalization turned
  one cell fewer than run 16's at the same keys (record 17).
- The APB bridge completes an access that the core took just before its
  reset with PSLVERR 0 up to 3 clk_apb cycles after the core domain's
  outputs reach their reset values, which is up to 3 clk_core cycles
  after rst_core_n falls, because the reset is also asserted through the
  core's synchronizer. A sweep of about 2,500 CTRL writes outside the
  bench saw one complete 30.6 ns after the fall. Section 2.3 of the
  interface specification now gives that bound, and no bench run
  measures its end.
- The reserve revision's bench judges F - R from the ports: its grant
  check takes F as the largest count over 64 cycles and waits out a
  starved link and home RetryAcks, so a grant at F - R of 16 inside those
  windows would pass, and case reserve_same_cycle finds the cycle of the
  grant from the outcomes of a sweep of request offsets.
- The patch search and check rest on random vectors with biases. The
  reserve's first layout passed the check with a wrong freed term and a
  grant mask that missed the class 1 waits; sign-off's equiv and gatesim
  caught the first, and the biased check the second (record 16, section
  6). For the mended reserve patch, two deliberately wrong bit-8 terms in
  its comparator passed the flow's check (4,096 random vectors over
  32,000 registers and outputs) and were caught only by a proof, so such
  mistakes are left to sign-off's equiv.
- The Murphi model eco_reserve (protocol models, 2 of 3 entries) judges
  class 1 on F - R, and cx_reserve_f_only fails the older rule on F alone
  for a request accepted while a home node's credit is owed. At this size
  a grant needs R at 0, so the model cannot tell the grant rules apart,
  and those are left to the reserve's bench.
- Hold buffers on setup-critical paths: run 14's first ECO round put a
  146 ps hold buffer on the net that u_tracker.alloc_q_word_b[26]'s QN
  shares between logic and the next flop's scan input, and the logic
  missed setup by 29.2 ps. The hold repair now pads scan inputs apart
  from the logic (commit 73be31b; by hand on that result, -29.2 to
  +6.0 ps, record 14, section 4). Run 15 uses it from the tree on; the
  tree stage moved the logic loads of 88 hold buffers (record 15).
- Correlation (record 14): extracted slack is 5.6 ps better than the
  global-route estimate on average and 7.5 ps or more worse on a tenth of
  the worst endpoints; the pre-route margin stays at 5 ps and the tail is
  left to the ECO stage.
- Memory: run 19's detailed route peaked at 28.3 GB by the router's
  count and its ECO stage at 25.7 GB, with no swap (record 19, section
  1); during `make signoff` the machine used at most 35.5 GB and the
  largest process 20.4 GB (record 19, section 6). The M1 to M2 rail vias
  are unchanged.
- Margins are thin (run 19's sign-off): hold +4.4 ps at FF in every block
  (a scan input), port skew 45.9 ps against 47.15 ps at SS, the worst
  data slew 319.1 ps against 320 ps at SS and the worst clock pin slew
  53.4 ps against 60 ps at TT.
- The power feed points assume the top's M8 straps at a 21.6 um pitch
  (plan); the top's real straps are not known.
- DR-22: a home node that sends PCrdGrant ahead of its RetryAck is not
  supported, and the specification requires the order.
- CI took 25 to 41 minutes on earlier machines (fresh clones of 8de7750,
  42ea215, 9efea4f and c9e669e; CI's run at 13942cf), and 19 minutes in a
  fresh clone of f66f681, 24 minutes in one of 9fe9ede on an idle
  machine, 24 in one of bba1ebc and 28 in one of dc7cdd0. The 20-minute
  aim is not met reliably.
