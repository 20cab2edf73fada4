===============================================
Run 19: the base and revisions after the stitch
===============================================

Run 19 lays out the base again from stitching on, because commit 9fe9ede
changed how stitching finds a synchronizer's first stage, and then both
revisions on that base. It ran in the build folder of run 18, which
survived on this machine, so synthesis, floorplan and global placement
were reused at equal keys (the RTL of 7f8ceb2), and every stage from
stitching on ran anew at 12 threads. Memory was sampled every 10 seconds.

1 Base stages
=============

The stages took the following times. The peak is the largest process in
the stage's window of the memory samples.

.. table:: Stage times of run 19's base

   ================  ==========  ==========  ======================================
   Stage             Minutes     Peak (GB)   Result
   ================  ==========  ==========  ======================================
   synthesis to      reused                  stage keys of 7f8ceb2, from run 18
   global placement
   stitching         0.1
   legalization      2.7         2.7
   clock tree        9.9         2.6
   global route      14.2        4.6         0 overflow after each repair; setup
                                             +2.4 ps at SS, hold +10.0 ps at FF
   detailed route    77.9        27.6        0 violations (router peak 28.3 GB)
   ECO stage         4.0                     stopped in round 1 with GRT-0703
   ECO stage again   80.9        25.7        three rounds, the third finds no miss
   final steps       7.7         2.7
   ================  ==========  ==========  ======================================

The machine used at most 28.4 GB, during the detailed route.

2 Base ECO stage
================

The first ECO stage (commit da50f35) stopped in round 1, in the setup
repair's first pass, with the following message:

::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 260 GRT-0703

The repair's move sequence began with a buffer removal, which merges the
global routes of the buffer's two nets, and the session holds routes only
for the nets that it has changed. The rounds now repair setup without
removing buffers (commit bba1ebc), which re-keys the ECO stage and the
revisions' rounds and leaves the detailed route standing. The stage ran
again from the routed block:

.. table:: ECO rounds of run 19's base

   =====  ==========================================  ===============================  ===========
   Round  Misses read on the routed block             Repair                           Nets routed
   =====  ==========================================  ===============================  ===========
   1      setup -23.3 ps at SS, hold -7.0 ps at FF,   33 clock leaves and 1 buffered   900
          104 electrical, 33 slow clock leaves        net split, 16 buffers on 11
                                                      nets, 5 setup buffers, 114
                                                      resized, 13 hold buffers
   2      hold -6.8 ps at FF (a scan input of         1 setup buffer, 12 resized, 2    50
          u_ob.g_side[53])                            hold buffers
   3      none                                        block carried on unchanged       0
   =====  ==========================================  ===============================  ===========

Round 1's route stopped three times with DRT-1231 on pins of nets that
the repair had not changed (flop D and SE pins in u_ob, u_rsp_restore and
u_mesh_rx), and the recipe took the wires off those six nets and routed
again. The fourth attempt routed with no violation.

The final reports in the func mode give:

.. table:: Run 19's base final block

   ==============================  ===============================
   Figure                          Value
   ==============================  ===============================
   setup at SS                     +15.6 ps
   hold at FF                      +1.5 ps
   hold at SS                      +19.8 ps
   standard cells                  103,225
   flops                           30,921
   clock tree buffers              5,151
   SLVT share of cells             5.5%
   utilization                     50.6%
   ==============================  ===============================

The worst setup endpoint is a clock gate enable of the inbound buffer
(u_link_rx.dat_flit[18] to u_ib.g_beat_side[87].u_clock_gate.u_icg/ENA,
+15.63 ps), and the worst hold endpoints at FF are the tracker macro's
write mask inputs:

::

   u_tracker.alloc_q_entry[0]/QN  u_tracker.u_copy_a.u_macro/wmask_in[1]   1.54
   u_tracker.alloc_q_entry[0]/QN  u_tracker.u_copy_a.u_macro/wmask_in[2]   2.73

The scan check's trace on the final block ends chain 8 on
u_apb_bridge.u_core_ready_sync.q, and no chain ends on a first stage.
runs/route_19.png is the base's final block, drawn by make finish.

3 Reserve revision
==================

make laid the reserve revision out on the base's final block from
bba1ebc. The patch search found every label of eco/reserve/signals.txt,
and the patch check compared 32,000 registers and outputs of the patched
netlist with the patched RTL with no difference. The patch added 87
cells (85 gates and the two flags), as in run 18. From the start of make
to the revision's final block took 58 minutes, the orphan's synthesis
included.

The patch's route missed setup at the link_rx queue's clock gate enables
(u_link_rx.request_class to u_link_rx.u_queue.g_entry[3] clock gate ENA,
-93.04 ps, five endpoints), and round 1 closed it with 2 buffers and 16
resized cells on 24 nets. Round 2 found no miss. The final block has
103,314 standard cells and 30,923 flops, setup +15.5 ps at SS and hold
+1.6 ps at FF in the final reports. runs/route_reserve_19.png is its
final block.

4 Orphan revision
=================

make laid the orphan revision out after the reserve, on the same base.
Its patch check compared 32,000 registers and outputs with no difference.
The patch added 25 cells, 23 gates and the two flops of ERR_STATUS[6] and
IRQ_ENABLE[6], three gates more than on run 16's base. The patch adds
an inverter wherever the netlist holds only the inverted signal of a
label (flow/eco/apply.tcl), and 9 of its gates are inverters here; run
16's gates were not compared by type. The patch's
route missed setup on a CSR read path
(u_apb_core_port.access_address[3] to u_csr.access_read_data[6],
-38.32 ps), and round 1 closed it by swapping 11 cells to a faster
threshold voltage. Round 2 found no miss. The final block has 103,250
standard cells, setup +13.8 ps at SS and hold +1.5 ps at FF in the final
reports. From the reserve's end to the orphan's took 50 minutes.
runs/route_orphan_19.png is its final block.

5 Own checks and views
======================

``make own-checks`` ran on the base's final block beside the reserve's
layout, at 3 threads, and every check passed:

::

   PASS  scan chain trace: 9 chains, 30921 scan flops, none ending on a synchronizer first stage
   PASS  scan_shift_sim: every chain returns its pattern after exactly its length
   PASS  four_state_sim: 3 of 3 runs with every control output known
   PASS  slvt_share             5630 of 103225 cells SLVT, 5.5% (at most 25%)
   PASS  m7_band_wiring         0 of 6526 M7 shapes of 104853 routed nets in the bands
   PASS  clock_arrival: insertion delay at every port register within 500 ps at SS
   PASS  placed_cells: 90691 placed cells, 1.008 times the planned 90000 (limit 2%)
   PASS  own checks: scan-shift-sim four-state-sim layout-check clock-arrival placed-cells

The revisions' checks ran with the arguments that make signoff gives
them, each four-state simulation on the revision's own design.json:

::

   PASS  checks of build/eco/reserve/flow: scan-shift-sim four-state-sim layout-check clock-arrival
   PASS  checks of build/eco/orphan/flow: scan-shift-sim four-state-sim layout-check clock-arrival

The views of the base and both revisions were built from these blocks
by the rules of ``make views``, and ``make views-commit`` copied their
LEF and Liberty files to views/, which sign-off's rebuilt check compares
with the views that make signoff builds.

6 Sign-off
==========

``make signoff NUM_CORES=12`` ran at commit dcc4a3e in run 19's build
folder, which survived into the next session, and redid no stage of the
layout, since every stage key was unchanged. It built the views of the
three blocks again (views/ unchanged), ran the own checks beside the
three sign-off runs (``-j 10 --record``, one after another) and ended
with exit 0 after 2 hours 22 minutes. The machine used at most 35.5 GB,
and the largest process took 20.4 GB. The verdicts were:

::

   SIGNOFF PASS c2c_gateway: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS c2c_gateway_reserve: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS c2c_gateway_orphan: 30 passed; not applicable: antenna, levels, faults, record
   PASS  own checks: scan-shift-sim four-state-sim layout-check clock-arrival placed-cells
   PASS  checks of build/eco/reserve/flow: scan-shift-sim four-state-sim layout-check clock-arrival
   PASS  checks of build/eco/orphan/flow: scan-shift-sim four-state-sim layout-check clock-arrival

.. table:: Sign-off figures of run 19

   ===========================  ==============  ==============  ==============
   Figure                       base            reserve         orphan
   ===========================  ==============  ==============  ==============
   setup at SS (func)           +15.6 ps        +15.5 ps        +13.8 ps
   hold at FF                   +4.4 ps         +4.4 ps         +4.4 ps
   hold at SS                   +12.7 ps        +12.5 ps        +13.6 ps
   cells added, moved           none            89, 7           25, 0
   standard cells               103,225         103,314         103,250
   flops                        30,921          30,923          30,923
   cell area                    19,488 um2      19,499 um2      19,490 um2
   port skew, clk_core at SS    45.9 ps         45.9 ps         45.9 ps
   (at most 47.15)
   worst data slew at SS        319.1 ps        319.1 ps        319.1 ps
   (at most 320)
   clock pin slew at TT         53.4 ps         53.4 ps         53.4 ps
   (at most 60)
   IR drop, VSS                 2.36%           2.36%           2.36%
   power at TT                  119.9 mW        119.9 mW        119.9 mW
   mutants caught               28 of 30        28 of 30        29 of 30
   rtl points on random runs    26 of 95,537    26 of 95,543    26 of 95,543
   ===========================  ==============  ==============  ==============

Hold at FF reads +4.4 ps in sign-off where the flow's final reports read
+1.5 to +1.6 ps. The worst hold endpoint at FF is a scan input
(u_ib.beat_side[3556] to u_ib.beat_side[1347]/SI) in all three blocks.
The worst setup endpoints are the base's clock gate enable of section 2,
a CSR read path in the reserve (u_apb_core_port.access_address[3] to
u_csr.access_read_data[1]) and a snoop response path in the orphan
(u_link_rx.rsp_flit[4] to u_snp_path.txrsp_valid). Gate-level simulation
passed all 24 runs on the synthesized and on the final netlist of each
block. The orphan's bench caught one mutant more than the base's (the
receipt event term of c2c_gateway.sv), and the other three survivors are
the base's. runs/signoff.csv holds the recorded figures.

The verdicts are of make signoff in a build folder whose stages were
reused at equal keys: synthesis and global placement were made by run 18
from an empty build folder, and every later stage by run 19. They do not
come from one run that started from a clean checkout and an empty build
folder, which takes about 8 hours.
