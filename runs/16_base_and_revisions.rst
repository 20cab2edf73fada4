=========================================================
Run 16: the base again, and the revisions on its block
=========================================================

Run 16 takes the RTL frozen at commit b25abf3 through ``make finish
NUM_CORES=12`` from an empty build folder, in a clean clone of commit
7f0cbc8 on a new machine with no swap file. Its stage keys are those of
run 15 (no base-keyed file changed since 13942cf). The reserve
revision then ran through ``make eco-layout-orphan
NUM_CORES=12`` in the same build folder at commits 2eda559 and 6d41924,
whose changes touch only the revisions' keys; the orphan revision, which
waits for it, did not start. In the next session, on the same build
folder, the cause of the reserve's stop was found (section 4), both
revisions were laid out by make's recipes (sections 4, 5 and 8) and
signed off by hand (sections 6, 7 and 9). The resident memory of every
process was sampled every 15 seconds.

1 Base
======

The base came out identical to run 15: the same figures at every stage,
the same router passes (54,148 violations after the first, 0 after the
eighth), the same ECO rounds (1,392 nets, then 40) and a final layout
picture equal byte for byte to runs/route.png. The flow is therefore
repeatable at a fixed thread count, and run 15's sign-off verdict
(SIGNOFF PASS, record 15) holds for this block too. This machine took
half the time of run 15's.

.. table:: Stage times of run 16 at 12 threads

   ================  ==========  ==========  ======================================
   Stage             Minutes     Peak (GB)   Result
   ================  ==========  ==========  ======================================
   synthesis         5           3.3
   floorplan, grid   1           0.6
   placement         11          1.2
   legalization      3           2.7
   clock tree        9           2.7         setup +3.3 ps, hold +8.1 ps at FF
   global route      15          4.7         setup +5.2 ps, hold +7.6 ps, 0 overflow
   detailed route    75          27.8        0 violations (router's own peak)
   ECO stage         79          25.3        two rounds; +2.3 ps setup at SS,
                                             +2.5 ps hold at FF
   final steps       7           3.9         GDS, final reports, picture
   ================  ==========  ==========  ======================================

make finish took 3 h 25 min in all, and its largest process was 28.5 GB
(time -v). make views then wrote the base's views from the final block
in 3.4 minutes at 2.8 GB: the abstract passed its band check (1,699 M7
obstructions, 37 bands open), and the abstract and the SS and FF models
are committed under views/ with [[rebuilt]] entries.

2 Reserve revision, first attempt
=================================

The reserve patch of commit 56bda06 (with the orphan's reset choice of
2eda559) was applied to the final block by make's recipe at 12 threads.
The signature search found every label (the reset among 4 roots, of
which the patch takes the one that reads u_core_reset.stage2), and the
patched netlist simulated equal to the patched RTL on all 31,997
registers and outputs. The patch added 33 cells (32 gates, 1 flop) and
55 nets, and its route ended with 0 violations and 0 antenna violations
(18 minutes, largest process 26.0 GB). The extracted block then read::

   eco_before_5_2_route: worst setup slack, SS        -130.7 ps
   eco_before_5_2_route: total negative setup, SS     -8949.5 over 150 endpoints ps
   eco_before_5_2_route: worst hold slack, FF         2.5 ps

Every failing path starts at u_link_rx.request_class, whose buffer tree
reaches the allocator about 150 um away, and passes the class gate into
the accept decision (the clock gates of link_rx's queue first). The
placement estimates on run 16's global-route database had given -99.1 ps
for the same endpoint, and the data input of the flag itself read
+197 ps there, against -179 ps for the patch of record 15.

The first ECO round then stopped inside its repair::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_ob.fetch_check_entry\[1\]$_DFF_P_/QN' and net '_023892_' at grid
   (60705, 142785): found route to 1 pins, expected 2

That net is on the base's own worst path (+2.3 ps, inside the 5 ps repair
margin), and its load rebuffer15259 was added by the base's second ECO
round, in the driver's own global-route cell. A global route of the
whole block made afresh before the round did not avoid the error. The
revision has no business on that path, so the patch now marks every cell
and net outside the fan-in and fan-out cones of its new cells' nets
dont_touch (commit 6d41924): 1,838 cells and 1,447 nets stay free on this
block. The base's rounds are unchanged.

3 Reserve revision, second attempt
==================================

With the rounds held to the patch's paths (commit 6d41924), make's
recipe ran again from the revision's synthesis. The patch marked 108,791
cells and 98,264 nets of the base dont_touch and left 1,838 cells and
1,447 nets on its paths; it added the same 33 cells, simulated equal
again, and its route ended with 0 violations (12 minutes, router peak
25.3 GB; the whole attempt 42 minutes, largest process 26.0 GB). The
extracted block read the same -130.7 ps on 150 endpoints, and the first
round stopped with the same RSZ-0074 on the same net, so the dont_touch
marks do not keep the repair from building that net's tree. Before the
error the repair had also failed to rebuffer the patch's own critical
nets::

   [WARNING RSZ-0075] makeBufferedNet failed for driver u_link_rx.request_class$_DFF_P_/QN
   [WARNING RSZ-0075] makeBufferedNet failed for driver place8732/Y
   [WARNING RSZ-0075] makeBufferedNet failed for driver _114529_/Y

The base's own rounds rebuffered from the same kind of database without
either message, so the cause lies in what the revision's database holds
for its global routes after the patch (the guides written by the
patch's incremental global route and read back by the round), and it was
not found in this run. Not tried yet: the cause of RSZ-0074 on this
database, a patch that brings the request class to the allocator on a
faster path of its own, and the orphan revision on run 16. The first
attempt is one of the three that a miss needs before it may stand as
pending, and this is the second.

4 Reserve revision, third attempt: the cause of RSZ-0074
=========================================================

The cause was found in a scratch session on the second attempt's
database (the revision after its patch route, with its extracted SPEF),
which repeated the round's steps up to the repair:

- With the resizer's debug output on (``set_debug_level RSZ repair_net
  2``), the repair printed the pins of 33 drivers, 183 pins in all, and
  not one route segment. After ``global_route -start_incremental`` in a
  session that reads a routed database, the global router holds no
  routes in memory.
- OpenROAD's repair_timing sets the detailed-route parasitics source
  whenever every net has wires (its Tcl reads ``design_is_routed``), and
  with that source it builds the tree of each net that it rebuffers from
  the global router's routes. With none, the tree of a net holds only the
  loads in the driver's own gcell. A net with no such load gives no tree
  (RSZ-0075, a warning, and the move is skipped); a net with one gives a
  tree short of loads, which is an error (RSZ-0074) and ends the repair.
- u_ob.fetch_check_entry[1]'s net has its driver and the load
  rebuffer15259 0.3 um apart in one gcell, and its third pin,
  place8590/A, 23 um away. It lies on the base's worst path (+2.3 ps),
  inside the repair's 5 ps setup margin, so the repair visited it and
  stopped. The dont_touch marks of the second attempt do not keep the
  resizer from building a tree.
- The base's rounds were not spared: run 16's first base round logged
  RSZ-0075 twice (u_ob.fetch_check_entry[0] and u_ib.in_use[11]) and
  repaired by resizing alone. Section 3's statement that the base's
  rounds rebuffered without either message was wrong.

Reading the SPEF, then ``estimate_parasitics -placement`` and the SPEF
again, did not help (the repair sets its source itself). With
``design_is_routed`` answering no while repair_timing runs and the
placement source set, the same session repaired the revision to the
base's own +2.3 ps: 19 cells resized, 3 buffers inserted and 1 pin swap,
with buffer trees built as Steiner trees from the pins.

That is the revision's round script now (flow/eco/round.tcl, driven by
flow/eco/rounds.sh, commit d710439). The base's ECO stage keeps
flow/tcl/eco.tcl, whose stage key holds run 16's routed base; the base
takes the same change when it is laid out again. The revision's rounds
and final steps got a stage key of their own, so the patch and its route
of the second attempt stood, and their route stamp was made by hand for
that route, which the same recipe had made at the same key.

``make eco-layout-reserve NUM_CORES=12`` then ran the rounds and the
final steps in 29 minutes, largest process 26.0 GB:

- Round 1 read the extracted block at -130.7 ps on 150 endpoints,
  repaired it as in the scratch session and routed the 28 changed nets
  with 0 violations and 0 antenna violations in 10 minutes (router peak
  25.4 GB).
- Round 2 read the extracted block at +2.3 ps setup at SS and +2.5 ps
  hold at FF, found no miss and carried it on.
- The final reports read setup +2.3 ps at SS and hold +2.5 ps at FF in
  the functional mode, and hold +6.3 ps at FF in the shift mode: the
  base's own worst paths, untouched by the revision.

5 Orphan revision
=================

The orphan revision ran through make's recipe in the same build folder
at commit d710439, its patch while the reserve's rounds ran (``make``
of its patch stamp with ``eco_after=`` on the command line, so that it
did not wait for the reserve), and its route, rounds and final steps by
``make eco-layout-orphan NUM_CORES=12`` once the reserve was done: 47
minutes, largest process 26.2 GB.

- The patch added 20 gates and 2 flops (u_csr.error_status[6] and
  u_csr.irq_enable[6]), against the estimate of 40 gates and 1 flop,
  and 38 nets to route. The patched netlist simulated equal to the
  patched RTL on all 31,998 compared registers and outputs.
- Its route ended with 0 violations in 12 minutes (router peak
  25.6 GB).
- Round 1 read the extracted block at -25.1 ps on 87 endpoints, all from
  u_dat_restore.stage_valid, whose net the patch loads, into the clock
  gates of the outbound side store (u_ob.g_side[*]). The repair swapped
  3 cells to a faster threshold voltage and routed the 9 changed nets
  with 0 violations in 10 minutes (router peak 25.4 GB).
- Round 2 read +6.4 ps setup at SS and +2.5 ps hold at FF and carried
  the block on.
- The final reports read setup +6.4 ps at SS and hold +2.5 ps at FF in
  the functional mode, and hold +6.3 ps at FF in the shift mode.

The revision's final block has 103,471 standard cells, 22 more than the
base, and the reserve's 103,485, 36 more (its 33 patch cells and the 3
buffers of its round); flops 30,921 and 30,920 against the base's
30,919.

6 Reserve revision: sign-off finds a wrong freed term
=====================================================

A sign-off run of the reserve revision's block of section 4 (``signoff
run signoff/c2c_gateway_reserve.toml -j 12``, by hand in the build
folder of run 16 at commit 9a09d32) failed two checks before it was
stopped, once its verdict was plain:

- equiv: 1 of 30,920 registers' next states differs from the synthesis
  of the patched RTL, u_alloc.f_lt16.
- gatesim: the random test fails on the final netlist from all four
  starts (the synthesized netlist passes): ``gateway PCrdGrant of type 1
  with at most 15 entries free for 64 cycles`` at cycle 3,593.

The other checks that had ended passed (lock, rebuilt, placement, size,
structure, grid, bench, macros, design, crossings, coverage, frozen,
parasitics, electrical, corners, slack, lvs, power, drc, mutants, ir);
rtl, goals and record had not ended.

The cause is in the nets that the patch reads. The cone of the flag's
data input in the final netlist ends, besides the free count's QN outputs,
the reset tree and accept's inverse, on the QN outputs of the completion
unit's first-source registers (u_tracker.u_completion.first_q[0] to [3]),
where the freed terms were meant. An entry is freed when its first
source is set and its group register is not empty; in the search's
random vectors a group register is never empty, so first_q and freed
carried the same signature and the search listed the register first.
The flag then counted entries that were not freed, read F + R too high,
and let class 1 grants through below 16 free entries. The search had
also taken for grant's inverse a second net (_063755_) that matched only
because the class 0 waits were never all clear at random (the class 1
grant was seen in 6 of 4,096 vectors, accept in 47).

The patch check simulates the patched netlist against the patched RTL
with the same random values, so it passed the wrong patch (0 of 31,997
differ). With the group registers held empty, the class 0 waits clear
and the free count around the reserve in a share of the vectors, it
reports the flag on run 16's reserve block (1 of 31,997 differs), and
the search then lists the true freed terms alone and one inverse of
grant. Commit b2f28ff adds these biases to the reserve's signals file
and makes the patch check apply a revision's biases; the reserve is laid
out again from its synthesis.

With the biases, the recipe's patch check failed the next attempt on
another point (5 of 31,997 differed, u_alloc.retry_wait1[0] to [4]): the
patch masked the grant's own nets, but the class 1 waits count down on a
class 1 grant that the base computes without any net that carries the
grant (the search finds none for grant and class together), so the
count went down on grants that the flag holds. The patched RTL writes
the mask on wait1 != 0 inside the grant, and the base carries wait1 != 0
on one net (inverted): the patch now masks that net, which the grant,
its class and the count all read. The patch check then passed (0 of
31,997 differ, with the biases), at 28 gates and 1 flop against 32 and
1 before (commit 5cc91b0).

7 Orphan revision: sign-off
===========================

``signoff run signoff/c2c_gateway_orphan.toml --out build/so_orphan -j
12 --record``, by hand on the orphan block of section 5 in the build
folder of run 16, at commit 9a09d32 (its inputs are those of the later
commits up to b2f28ff, which touch only the reserve and the patch
check), ended in **SIGNOFF PASS**: 30 checks passed; antenna (the kit
has no antenna rules), levels, faults and record (written, not compared)
not applicable. 42 minutes, largest process 20.9 GB. Its figures, now in
runs/signoff.csv under c2c_gateway_orphan:

- setup +6.4 ps at SS and hold +2.2 ps at FF, 128,580 endpoints timed;
- equiv against the synthesis of the patched RTL and rtl against the
  patched RTL both passed, and gatesim passed 24 of 24 runs on the
  synthesized and the final netlist;
- the goals passed, with cells_added and cells_moved within 150 and 300
  (the report's figures are given in the README's table);
- power 119.52 mW, die 46,402 um2, cell area 19,517 um2.

The orphan's layout, views and sign-off were made at the stage keys of
commit d710439. Commit b2f28ff changed the patch check's code, which
re-keys the orphan's stages: they are made again in the next run of
make, and nothing in the orphan's patch, its route or its checks depends
on that change.

The rtl check left 26 of 95,537 points to its random runs, and its
points.txt lists exactly the 26 registers of the plan's section 10.3:
u_mesh_tx.u_req.port_data[29:26], their copies in the four resend slots
(u_resend.g_slot[0..3].flit_value[29:26]), u_rsp_restore.check_flit[34:33],
and u_rsp_restore.u_queue's entry_data[34] of entries 0 to 2 and its
pop_data[34]. The list written from the constant search is therefore the
check's own. The goals report 22 cells added and 0 moved.

8 Reserve revision, laid out again
==================================

With the patch of section 6 (commits b2f28ff and 5cc91b0, which
re-keyed the revision from its synthesis), the recipe ran its patch stage
by ``make`` of its patch stamp (15 minutes, largest process 4.5 GB) while
the orphan's sign-off ran, and ``make eco-layout-reserve NUM_CORES=12``
once it had ended (50 minutes, largest process 26.5 GB):

- The patch added 28 gates and 1 flop (estimate 80 and 2) and 48 nets to
  route, and the patch check, with the biases, found 0 of 31,997
  registers and outputs different. Its route ended with 0 violations in
  12 minutes (router peak 25.4 GB).
- Round 1 read the extracted block at -132.8 ps on 151 endpoints, from
  u_link_rx.request_class as before, and repaired it as in section 4
  (19 cells resized, 3 buffers, 1 pin swap); the 28 changed nets routed
  with 0 violations in 12 minutes (router peak 25.9 GB).
- Round 2 found no miss. The final reports read setup +0.04 ps at SS,
  on u_link_rx.rsp_flit[9] to u_snp_path.txrsp_flit[6], a base path that
  the repair's resizing reached (+2.3 ps before it), and hold +2.5 ps
  at FF; +6.3 ps hold at FF in the shift mode.
- The final block has 103,481 standard cells (32 more than the base)
  and 30,920 flops. Its own checks passed: the scan shift simulation
  (chain 0 is 3,858 flops long, parity 0), the layout check against the
  base's floorplan, and the clock arrival at the port registers.

9 Reserve revision: sign-off
============================

``signoff run signoff/c2c_gateway_reserve.toml --out build/so_reserve
-j 12 --record``, by hand on the block of section 8 with its views just
built and copied to views/ (committed after the run), ended in
**SIGNOFF PASS**: 30 checks passed; antenna, levels, faults and record
(written, not compared) not applicable. 51 minutes, largest process
22.7 GB, while CI's script ran beside it in a fresh clone. Its figures,
in runs/signoff.csv under c2c_gateway_reserve:

- setup +0.04 ps at SS (the path of section 8) and hold +2.2 ps at FF,
  128,570 endpoints timed;
- equiv and rtl passed, the rtl check leaving the same 26 points to its
  random runs as the orphan's (of 95,534), and gatesim passed 24 of 24;
- the goals report 32 cells added and 4 moved, against 150 and 300;
- power 119.53 mW, cell area 19,519 um2.

Both revisions are therefore signed off by hand on run 16's block, and
the base by run 15's run by hand on the same block. None of the three
verdicts comes from one make signoff at one commit, which release 1.0
still needs.

10 Final reports of the revisions
=================================

Worst clk_core paths of each revision's final report in the functional
mode (make's final steps, flow/tcl/final_report.tcl), slack in ps; the
sign-off runs of sections 7 and 9 read the same worst figures::

   reserve, setup, SS
   u_link_rx.rsp_flit[9]           -> u_snp_path.txrsp_flit[6]/D                 0.04
   u_ob.fetch_check_entry[1]       -> u_ob.out_receipt_pending/D                 2.30
   u_tracker.group_b[0]            -> u_rsp_restore g_entry[1] clock gate ENA    5.90
   u_link_tx.link_tx_data[244]     -> link_tx_data[244] (output)                 6.35
   u_tracker.alloc_q_word_b[26]    -> u_completion.parts[67][4]/D                6.63
   reserve, hold, FF
   u_mesh_tx.u_req.port_data[39]   -> u_resend.g_slot[0].flit_value[39]/D        2.51
   u_mesh_rx.u_snp.input_data[96]  -> u_snp.u_queue.g_entry[2].entry_data[96]    4.86
   u_mesh_rx.u_snp.input_data[11]  -> u_snp.u_queue.g_entry[2].entry_data[11]    4.89
   u_rsp_restore.stage_flit[57]    -> u_queue.g_entry[0].entry_data[57]/D        5.06
   u_link_rx.input_data[496]       -> u_queue.g_entry[2].entry_data[379]/SI      5.12
   orphan, setup, SS
   u_ob.head[36]                   -> u_ob.out_header[32]/D                      6.42
   u_link_rx.rsp_flit[9]           -> u_snp_path.txrsp_flit[6]/D                 6.77
   u_tracker.alloc_q_word_b[26]    -> u_completion.parts[67][4]/D                6.85
   u_link_tx.link_tx_data[244]     -> link_tx_data[244] (output)                 7.09
   u_apb_core_port.access_address[2] -> u_csr.irq_enable[6]/D                    7.47
   orphan, hold, FF
   u_mesh_tx.u_req.port_data[39]   -> u_resend.g_slot[0].flit_value[39]/D        2.52
   u_rsp_restore.stage_flit[57]    -> u_queue.g_entry[0].entry_data[57]/D        4.83
   mesh_rxdat_flit[284] (input)    -> u_mesh_rx.u_dat.input_data[284]/D          5.12
   u_link_rx.input_data[496]       -> u_queue.g_entry[2].entry_data[379]/SI      5.12
   u_dat_restore.stage_flit[295]   -> u_ob.g_macro[3] macro wdata_in[9]          5.13

runs/route_reserve.png and runs/route_orphan.png are the revisions'
final blocks, drawn by their final steps (each differs from the base's
runs/route.png as a file; the drawings were not compared by eye).
