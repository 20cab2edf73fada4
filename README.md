# Kinoite-C2C gateway

Kinoite-C2C is the home side of a coherent CHI chip-to-chip link: remote
requests arrive in 512-bit link containers, take an entry of a 256-entry
tracker and enter the CHI issue F mesh under the gateway's node ID, and
mesh responses, read data and snoops go back in link containers with
their original IDs restored. The block `c2c_gateway` is one flat level in
ASAP7 at 1.06 GHz with ten fakeregfile_128x64 macros.

![Routed layout](runs/route.png)

The routed layout above (run 15 after its ECO stage, commit 00e5f52, drawn by `make finish`) shows the inbound
buffer macros along the north edge, the tracker pair at the centre and the
outbound buffer macros along the south edge, each pair facing a shared pin
channel; runs/place.png is the placed layout of run 15 (commit 13942cf), drawn by `make report`.

## Status

The current design has **no sign-off verdict**, and release 1.0 is not
made. Three repairs changed it after the verdicts listed below: the APB
bridge no longer lets a write that it refuses around a short core reset
take effect (7f8ceb2), the reserve revision counts the entries that
outstanding P-credits hold (79dc77a), and `make signoff` runs the
four-state simulation on each revision's RTL (0395e14). Scan stitching
then kept chain 8 off the core_ready synchronizer's first stage
(9fe9ede), and the ECO rounds stopped removing buffers after a removal
stopped run 19's first round with GRT-0703 (bba1ebc).

Run 19 (record 19) laid the repaired design out with the stage keys of
bba1ebc, reusing run 18's synthesis and placement at equal keys:

- Base: setup +15.6 ps at SS and hold +1.5 ps at FF in the final
  reports, 103,225 cells (runs/route_19.png).
- Reserve revision: 87 cells by its patch and one ECO round, setup
  +15.5 ps and hold +1.6 ps (runs/route_reserve_19.png).
- Orphan revision: 25 cells by its patch (23 gates and two flops) and
  one ECO round, setup +13.8 ps and hold +1.5 ps
  (runs/route_orphan_19.png).
- Every own check of `make own-checks` passes on the base, and the
  revisions' checks (scan shift, four-state on the revision's RTL,
  layout, clock arrival) pass on both revisions. The views were built
  and committed from these blocks (0869906).

No sign-off run has been made on run 19's blocks. What remains for the
release is `make signoff` in run 19's build folder, which reuses every
stage and view and runs the own checks beside the three sign-off runs
(about 2.5 hours). From an empty build folder the whole target takes
about 8 hours, longer than a working session, so it can only end where
the build folder survives between sessions, as run 18's did into run 19.

The verdicts below are of the RTL frozen at b25abf3, before the repairs.

- Base: run 16 (record 16) took the RTL frozen at b25abf3 through `make
  finish NUM_CORES=12` from an empty build folder in a clean clone of
  7f0cbc8, with no swap file, in 3 h 25 min (largest process 28.5 GB,
  detailed route 27.8 GB, ECO routes 25.3 GB), and reproduced run 15's
  final block exactly (setup +2.3 ps at SS, hold +2.5 ps at FF in the
  final reports; runs/route.png equal byte for byte). On that block a
  `signoff run signoff/c2c_gateway.toml -j 10 --record` by hand in run 15
  ended in **SIGNOFF PASS** (28 checks passed), setup +2.3 ps at SS,
  hold +2.2 ps at FF (record 15, section 3). Its [[rebuilt]] entries came
  later, and `signoff run --only rebuilt` passes them on run 16.
- Orphan revision: laid out on run 16's block by make's recipe (20
  gates and 2 flops, one ECO round, 47 minutes, largest process
  26.2 GB), and its sign-off run by hand ended in **SIGNOFF PASS** (30
  checks passed): setup +6.4 ps at SS, hold +2.2 ps at FF, 22 cells added
  and 0 moved (record 16, sections 5 and 7).
- Reserve revision: laid out again on run 16's block after its first
  sign-off run failed equiv and gatesim on a wrong freed term (28 gates
  and 1 flop, one ECO round, 50 minutes, largest process 26.5 GB), and
  its sign-off run by hand ended in **SIGNOFF PASS** (30 checks passed):
  setup +0.04 ps at SS, hold +2.2 ps at FF, 32 cells added and 4 moved
  (record 16, sections 6, 8 and 9).

The revisions' ECO rounds repair with Steiner trees (flow/eco/round.tcl),
since OpenROAD's repair of a routed block built its buffer trees from
global routes that a session from the database does not hold and stopped
with RSZ-0074 (record 16, section 4). The patch search and check use
biases so that registers that are never zero at random do not hide the
terms that read them (record 16, section 6).

The table's figures are from run 15 (commit 13942cf, equal to run 16 at
7f0cbc8) where they name it, from run 14 at commit 91a03b6 and run 12 at
commit 4522159 otherwise; the ECO row is from the revisions' sign-off
runs of record 16 (orphan at d710439, reserve at 5cc91b0).

| Target | Specification | Measured | Source |
|---|---|---|---|
| clk_core setup at SS | 943 ps, 28 ps uncertainty | sign-off: +2.3 ps at SS, SIGNOFF PASS (run 14: +6.0 ps) | run 15 |
| Hold at SS and FF | 10 ps uncertainty | sign-off: +2.2 ps at FF; +9.7 ps at SS in the flow report (run 14: +4.8 ps at FF) | run 15 |
| clk_apb | 100 MHz, 300 ps uncertainty | met in both modes at every corner (sign-off slack) | run 12 |
| Port budgets | link 470 ps, mesh 380 ps, APB 5 ns | sign-off sdc, constrained and exceptions pass; port skew 45.0 ps at SS (limit 47.15) | run 14 |
| Clock tree | insertion at the port registers at most 500 ps at SS (plan, section 2.3); clock pin slew at TT at most 60 ps (sign-off) | port registers 262.8 to 479.0 ps at SS with the extracted SPEF (`make clock-arrival`) | run 14 |
| Modes | func and shift | both timed by the whole sign-off run | run 12 |
| Full scan and clock gating | all flops in chains, ICG gates | 30,919 scan flops in 9 chains, each shifted through by `make scan-shift-sim` on the final block; 507 clock gates | run 14 |
| Outline | 1.6 times as tall as wide; die area at most 46,500 um2 (goal) | 170.496 x 272.160 um (1.596), 46,402 um2 | floorplan, runs 12 and 13 |
| Starting utilization | 45% | 44.9% at floorplan, 50.4% final | run 12 |
| Layers | M1 to M7, a third of M7 reserved, pins on M4 to M6 | signals on M2 to M7; 37 bands, 33.3% of M7 tracks, none of 5,070 signal M7 shapes in them | `make layout-check`, run 14 |
| SLVT share | at most 25% of cells | 4.9% | `make layout-check`, run 14 |
| Routing, DRC, LVS | no violation | router 0; sign-off routing, drc and lvs pass | run 14 |
| Slew, capacitance, fanout | Liberty limits | every pin within its limits; worst slew 317.4 ps at SS against 320 | run 14 |
| Static IR drop | at most 3% per rail | 2.35% (16.5 mV) from the top's M8 strap crossings, at 119.5 mW | run 14 |
| Throughput | 0.99 on each of four figures | 1.0000 on all four | bench, run 12 |
| Latency | at most 5 cycles each way | 3 in, 4 out (4 and 6 with one container of back-pressure) | bench, run 12 |
| Size | about 50,000 cells (an estimate), INGRESS_DEPTH 6 to 12; planned 90,000 within 2% (plan, section 5) | 90,454 placed cells at INGRESS_DEPTH 6, 1.005 times the plan; 103,320 final with the tree and 7,195 hold cells | `make placed-cells`, run 14 |
| Function | bench, gate-level, coverage, mutants | at 7f8ceb2 with the bench of b160818: 12 of 12 runs; 99.8% of lines, 98.5% of branches; 28 of 30 mutants caught, 18 of 20 in control logic, the same four survivors as at b25abf3, each with a written reason; gatesim 24 of 24 on run 14's final netlist (RTL of b25abf3), not yet run on the repaired RTL | `signoff run --only lock,design,bench,coverage,mutants`; run 14 |
| Equivalence | final netlist against synthesis and RTL | equiv passes; rtl passes with 26 of 95,531 points resting on its random runs, each a flop without reset that only loads 0, with its reason in the plan (section 10.3); the orphan's rtl check leaves exactly those 26 (of 95,537) to random runs | runs 14 and 15; record 16 |
| Four-state reset | no control output unknown after either reset | 17 control outputs known in 3 runs on the RTL of the base and, by `make signoff` from 0395e14, of each revision (both pass at 79dc77a) | `make four-state-sim` |
| ECOs | reserve and orphan, 150 cells added, 300 moved; patch estimates 80 gates and 2 flops, and 40 gates and 1 flop | reserve: 28 gates and 1 flop by its patch, 3 buffers and 19 resized cells in its one ECO round; sign-off 32 added, 4 moved, setup +0.04 ps, hold +2.2 ps, SIGNOFF PASS. Orphan: 20 gates and 2 flops, 3 cells swapped to a faster threshold voltage in its round; sign-off 22 added, 0 moved, setup +6.4 ps, hold +2.2 ps, SIGNOFF PASS. Run 19, repaired, flow reports only: reserve patch 85 gates and 2 flops, one round of 2 buffers and 16 resized cells, setup +15.5 ps, hold +1.6 ps; orphan patch 23 gates and 2 flops, one round of 11 cells swapped to a faster threshold voltage, setup +13.8 ps, hold +1.5 ps; no sign-off run yet | records 16 and 19 |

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
sign-off run 76 (`-j 10`, record 14). CI's own run of .ci/run passed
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
failed), beside the views and revision checks of run 19.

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
setup in run 12 and was the worst endpoint of run 13's tree stage. The
ECO revisions start from this RTL. From here on an RTL change needs a
reason from a report, a review or a failing test.

One change followed, at commit 7f8ceb2: the APB bridge aborts a raised
request only on a core_ready sample taken a clk_apb cycle after the
request rose. Its reason is a failing test: bench run test=core_reset,
case write_across_reset, found writes of CTRL and NODE_MAP that completed
with PSLVERR 1 around a short core reset and still took effect, against
section 2.3 of the interface specification (20 of 50 writes on the RTL of
b25abf3). The revisions start from the RTL of 7f8ceb2, and the reserve
revision's patch was mended at 79dc77a for its own failing cases
(reserve_grant_at_16, reserve_kept_grants, reserve_same_cycle).

## Open items

- Release: no `make signoff` has run on the repaired design, which has
  no sign-off verdict. Run 19's blocks and views wait for it (Status
  above, record 19).
- The ECO rounds of the base and both revisions estimate the nets that
  their repair changes as Steiner trees, and repair setup to 15 ps without
  pin swaps or buffer removal (flow/tcl/eco.tcl). Run 19's base closed in
  three rounds (setup -23.3 ps, then hold -6.8 ps at FF, read on the
  routed block; +15.6 ps and +1.5 ps in the final reports).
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
- Memory: run 16's detailed route peaked at 27.8 GB and its ECO routes
  at 25.3 GB by the router's count, with no swap; the revisions' routes
  at 25.4 to 25.6 GB, and a sign-off run's largest process at 20.9 and 22.7 GB
  (record 16). The M1 to M2 rail vias are unchanged.
- The reserve revision meets setup by +0.04 ps at SS (u_link_rx.rsp_flit[9]
  to u_snp_path.txrsp_flit[6], a base path that its ECO round's resizing
  reached; +2.3 ps in the base), and every block holds hold by +2.2 ps
  at FF (record 16).
- Margins are thin (run 14's sign-off, record 14): hold +4.8 ps at FF
  (a scan input), port skew 45.0 ps against 47.15 ps at SS, the worst
  data slew 317.4 ps against 320 ps at SS and the worst clock pin slew
  55.1 ps against 60 ps at TT.
- The power feed points assume the top's M8 straps at a 21.6 um pitch
  (plan); the top's real straps are not known.
- DR-22: a home node that sends PCrdGrant ahead of its RetryAck is not
  supported, and the specification requires the order.
- CI took 25 to 41 minutes on earlier machines (fresh clones of 8de7750,
  42ea215, 9efea4f and c9e669e; CI's run at 13942cf), and 19 minutes in a
  fresh clone of f66f681, 24 minutes in one of 9fe9ede on an idle
  machine and 24 in one of bba1ebc. The 20-minute aim is not met reliably.
