=========================================================
Run 15: the current scripts from an empty build folder
=========================================================

Run 15 takes the RTL frozen at commit b25abf3 through the flow of commit
13942cf as ``make signoff NUM_CORES=12``, from an empty build folder in a
clean clone of that commit, with no swap file. It is the first run with
the hold repair that keeps scan inputs' padding apart from the logic
(record 14, section 4), the four-state bench that sets CTRL.ENABLE and
an empty pending list. The resident memory of every flow process was
sampled every 15 seconds.

1 Stages
========

The table gives each stage's wall time at 12 threads and the largest
resident memory sampled in it.

.. table:: Stage times of run 15

   ================  ==========  ==========  ======================================
   Stage             Minutes     Peak (GB)   Result
   ================  ==========  ==========  ======================================
   synthesis         8           4.0
   floorplan, grid   1           0.6
   placement         18          1.2
   legalization      5           2.7
   clock tree        19          2.7         setup +3.3 ps, hold +8.1 ps at FF
   global route      35          4.7         setup +5.2 ps, hold +7.6 ps, 0 overflow
   detailed route    146         26.7        0 violations; the router's own peak
                                             27.4 GB
   ================  ==========  ==========  ======================================

The placed report (make report, run afterwards on the same build folder,
which drew runs/place.png) gives 90,454 standard cells, 45.9% utilization,
5.3% SLVT and +18.0 ps of setup at SS on placement estimates. The stages
up to the tree gave the same slack as run 14's. The tree
stage's hold repair moved the logic loads of 88 hold buffers off their
scan inputs' padding and ended with 6,392 hold cells (run 14: 6,281),
4 of them on paths with less than 30 ps of setup slack. Global route
started from -31.5 ps of setup on 136 endpoints and -15.8 ps of hold on
14, and its repairs ended at +5.2 ps and +7.6 ps with 7,196 hold cells,
6 of them under 30 ps of setup; its hold repair moved the loads of 4
more buffers.

The detailed route's passes, from the router's log::

   [INFO DRT-0199]   Number of violations = 54148.   (first pass, 53 minutes)
   [INFO DRT-0199]   Number of violations = 8319.
   [INFO DRT-0199]   Number of violations = 7292.
   [INFO DRT-0199]   Number of violations = 269.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 24:29:41, elapsed time = 02:15:17, memory = 20252.98 (MB), peak = 27430.49 (MB)

2 Before the ECO stage
======================

The routed block was extracted by hand (flow/tcl/extract.tcl) and make
correlation's two steps were run on it and on the global-route database,
with run 15's scripts. Extracted minus estimated setup slack over the
worst 1,198 endpoints at global route::

   class        endpoints    mean  median     p10   worst  (ps)
   clock_gate         272     3.6     3.4    -7.6   -23.1
   flop               814    10.1    10.8    -7.0   -21.2
   macro_read          11    18.6    20.0    10.4     2.6
   port_in             64     7.1     6.8     4.3   -12.1
   port_out            37     0.7     6.3   -31.0   -52.1
   all               1198     8.3     6.4    -7.0   -52.1

Five of these endpoints miss setup on the extracted block: three outputs
of link_tx_data (-35.6 ps on bit 239, -15.6 ps on bit 234, -8.8 ps on bit
229), u_link_tx.credit_ready from link_tx_credit (-6.5 ps) and
u_ob.out_receipt_pending (-2.7 ps). Bit 239 read +16.5 ps at global
route. With the SS libraries alone loaded, its path reads -12.5 ps::

   Fanout    Cap   Slew  Delay   Time   Description
                         452.8  452.8   clock network delay (propagated)
        2   22.7  293.8  173.4  626.2 ^ u_link_tx.link_tx_data[239]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
        1   10.2  198.7  176.4  802.6 v _083323_/Y (INVx1_ASAP7_75t_R)
        1    0.6   17.7   66.1  868.6 v place3200/Y (BUFx2_ASAP7_75t_L)
        1   10.3   50.2   45.4  914.0 v output12781/Y (BUFx2_ASAP7_75t_L)
                               915.2   data arrival time
                               902.7   data required time
                               -12.5   slack (VIOLATED)

The register's QN drives 22.7 fF into the inverter and the next flop's
scan input, and the inverter drives 10.2 fF of wire, so two weak cells
carry 350 ps of the path. These are the ECO stage's first work. The
difference between the two sessions (-35.6 against -12.5 ps) was not
traced. The ECO stage and the final report read both corners in one
session, as make correlation does. Run 14 shows the same kind of gap on
outputs: its final report gave link_tx_data[234] +8.3 ps and sign-off,
one corner at a time, +29.1 ps (record 14). The ECO stage is therefore
about 20 ps stricter than sign-off on these outputs, which costs repair
but no miss.

3 ECO stage and final steps
===========================

The run was first stopped by hand as its ECO stage began, because the
working session had less time left than the ECO stage takes. In the next
session make finish NUM_CORES=12, in the same build folder at commit
00e5f52 (no base-keyed file changed since 13942cf, so the stamps up to
the detailed route stood), ran the ECO stage and the final steps from
the saved routed database: 3 h 15 min in all, largest process 26.6 GB
(time -v), no swap.

==================================  ===========  ===========  ==============
Round                               Setup, SS    Hold, FF     Other misses
==================================  ===========  ===========  ==============
before the first round (extracted)  -35.6 ps     -9.2 ps      162 slew, cap
                                    (5 ends)     (21 ends)    or fanout; 19
                                                              clock leaves
                                                              over 60 ps
after round 1 (1,392 nets routed)   -14.3 ps     -10.2 ps     1 clock leaf
                                    (1 end)      (2 ends)
after round 2 (40 nets routed)      +2.3 ps      +2.5 ps      none
==================================  ===========  ===========  ==============

Each round's route ended with 0 violations and 0 antenna violations
(the DRT-1231 retries took the wires off 3 to 5 nets in round 1 and 1 to
2 in round 2). Hold cells on paths under 30 ps of setup slack: 4 of
7,196 before, 3 of 7,312 at the end. The memory sampler's peaks: ECO
routes 25.3 GB, extraction 0.6 GB, finish 2.5 GB, final reports 2.7 GB.
The final reports read setup +2.3 ps at SS and hold +2.5 ps at FF and
+9.7 ps at SS in functional mode; shift mode +4,410 ps setup, hold
+6.3 ps at FF.

The final functional report's worst clk_core paths (build folder's
reports/final_func_setup_paths.txt and final_func_hold_paths.txt, in ps)::

  setup, SS
  u_ob.fetch_check_entry[1]/QN  -> u_ob.out_receipt_pending/D          2.33
  u_ob.head[36]/QN              -> u_ob.out_header[32]/D               6.42
  u_link_rx.rsp_flit[9]/QN      -> u_snp_path.txrsp_flit[6]/D          6.77
  u_tracker.alloc_q_word_b[26]  -> u_completion.parts[67][4]/D         6.83
  u_link_tx.link_tx_data[244]   -> link_tx_data[244] (output)          7.10
  hold, FF
  u_mesh_tx.u_req.port_data[39] -> u_resend.g_slot[0].flit_value[39]   2.51
  u_rsp_restore.stage_flit[57]  -> u_queue.g_entry[0].entry_data[57]   5.01
  u_link_rx.input_data[496]     -> u_queue.g_entry[2].entry_data[379]  5.12
  mesh_rxdat_flit[284] (input)  -> u_mesh_rx.u_dat.input_data[284]     5.14
  u_mesh_tx.u_dat.port_data[324]-> u_ib.next_select[23]/SI             5.19

runs/route.png is run 15's final block (drawn by make finish).

A sign-off run of the base (signoff run signoff/c2c_gateway.toml -j 10
--record, by hand on this build folder, not through make signoff) was
started after the final steps and ended in **SIGNOFF PASS**: 28 checks
passed, with frozen, antenna, rebuilt, levels, faults and record not
applicable; 64 minutes, largest process 17.3 GB. Setup +2.3 ps at SS and
hold +2.2 ps at FF (runs/signoff.csv, written by that run's --record);
power 119.5 mW; rtl passed with 26 of 95,531 points on its random runs,
as in run 14. This verdict is the base's alone and was not made by one
make signoff at one commit, which the release still needs.

4 Reserve revision on run 14's final block
==========================================

While run 15 routed, make's recipes of the reserve revision were run in a
scratch clone of commit 7b8c711 on run 14's final block (its stage stamps
made by hand), to see the revision's route and ECO rounds before run 15
reaches them. The patch simulated equal to the patched RTL (10 gates, 1
flop, 23 nets) and routed with 0 violations in 19 minutes, at a router
peak of 25.7 GB. Its extracted block then missed setup badly::

   eco_before_5_2_route: worst setup slack, SS        -171.0 ps
   eco_before_5_2_route: total negative setup, SS     -10203.4 over 163 endpoints ps
   eco_before_5_2_route: worst hold slack, FF         5.0 ps

The worst path runs from u_alloc.retry_wait0[4] through the grant class
(two AND4 gates) into six of the patch's gates to u_alloc.lf_gt_r1::

   ^ _116544_/Y (AND4x1_ASAP7_75t_SL)              714.1
   v eco_reserve_cell_6/Y (INVx1_ASAP7_75t_R)      789.8
   v eco_reserve_cell_8/Y (OR2x2_ASAP7_75t_R)      853.0
   ^ eco_reserve_cell_12/Y (INVx1_ASAP7_75t_R)     892.8
   ^ eco_reserve_cell_14/Y (OR2x2_ASAP7_75t_R)     969.1
   v _116728_/Y (AOI21x1_ASAP7_75t_SL)             993.1
   v eco_reserve_cell_10/Y (AND2x2_ASAP7_75t_R)   1073.8
   ...
   u_alloc.lf_gt_r1$_SDFF_PP1_/D                  1512.9   slack -171.0

In the base the same path has +86.1 ps. The grant has three nets in the
base that the signature search matched, the grant itself and two
inverse copies, and one inverse copy feeds the grant's own driver
(_116728_). Both were masked, so the grant passed two masks in series,
and the late grant class went through an inverter and an OR gate before
each. The fixes (commit 4cdd9c9): a mask leaves a load unmasked when it
drives another net of the same signal, the grant mask takes the class
and the flag in one NAND gate, and new cells are placed at the middle of
their nets, each net once, again after every new cell is placed. Judged
on the patched block with placement estimates (the base reads +12.4 ps
worst, +92.6 ps on this path):

.. table:: Reserve patch on run 14's final block, placement estimates

   ==============================  ==============  ==============
   Figure                          patch of        patch of
                                   7b8c711         4cdd9c9
   ==============================  ==============  ==============
   path through the grant (ps)     -181.0          +55.8
   worst setup, SS (ps)            -181.0          -179.0
   ==============================  ==============  ==============

The worst path of the new patch is the flag's own data input: the next
free count's bits arrive at 1,370 ps and the OR5 gate and inverter of
the compare take 115 ps more, and the flag flop is clocked at 411.8 ps,
36 ps before the launching register (u_link_rx.request_class, 448.1 ps).
The late inputs are the release count, which reaches free_base, and
accept, which selects the next count from it. A trial that took the compare from
free_base ahead of the accept mux (one AO22 gate after accept) simulated
equal but read -388.4 ps, because free_base itself arrives at about
1,370 ps, and was withdrawn. What remains is either a later clock leaf
for the flag flop with a faster compare than the OR5 gate (about
120 ps by the figures above, short of 179 ps), or a flag registered from
the free count register itself, which arrives early but lags the count
by one cycle and so changes the revision's specified outcome at 15, 16
and 17 free entries. Neither is made yet. The
orphan patch, placed by the same rules, reads -9.0 ps on one endpoint
(the data input of u_csr.irq_enable[6]) with the same estimates, and
still simulates equal to its patched RTL.

The old patch's first ECO round went on meanwhile: it resized 23 cells
and judged setup met at +5.2 ps, and its routed, extracted result read
-41.7 ps on 7 endpoints, with 103 more hold cells. On run 14's base the
round's hold repair also moved the logic loads of 94 hold buffers off
their scan inputs (run 14 predates that repair), which is where most of
those hold cells came from. The trial was stopped there with the working
session.


A third way was started for the flag's data input: the next value's
compare built from the free count register's outputs, the release count
and accept, with every compare made on the register alone, the release
count selecting among them and accept meeting the result in one AO22
gate. It needs the release count as a net of the base, and the search by
simulated function found none for its three bits (synthesis merged the
count into the free count's adder), so the patch stopped at that search
and was not committed. The four per-source release terms of the
completion unit are the next candidates for the search.
