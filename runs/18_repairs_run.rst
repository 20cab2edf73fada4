=====================================================
Run 18: the base and both revisions after the repairs
=====================================================

Run 18 lays out the base and both revisions again after three repairs:
the APB bridge aborts a raised request only on a core_ready sample taken
a cycle after the request rose (commit 7f8ceb2), the reserve revision
counts the entries held by outstanding P-credits (79dc77a), and make
signoff runs the four-state simulation on each revision's RTL (0395e14).
The build folder of run 17 did not survive to this run, so run 18 starts
from an empty one, in a clean clone at 12 threads on the machine of run
17, with no swap file. The base stages ran from 7f8ceb2 through make
finish. The revisions' stages ran from 79dc77a, whose base stage keys
equal 7f8ceb2's, since the commits between them change documents, the
testbench, the checks and the reserve's patch only. Memory was sampled
every 10 seconds.

1 Base stages
=============

The stages took the following times. The peak is the largest process in
the stage's window of the memory samples.

.. table:: Stage times of run 18's base

   ================  ==========  ==========  ======================================
   Stage             Minutes     Peak (GB)   Result
   ================  ==========  ==========  ======================================
   synthesis         5.1         3.4
   floorplan, grid   0.2         0.6
   placement         11.8        3.9
   legalization      2.7         2.8         32,327 cells mirrored
   clock tree        10.4        2.6
   global route      16.6        4.6         0 overflow after each repair
   detailed route    73.2        27.6        0 violations (router peak 28.3 GB)
   ECO stage         67.3        26.0        two rounds, the third finds no miss
   final steps       6.7         2.7
   ================  ==========  ==========  ======================================

The machine used at most 30.8 GB, during the detailed route. The
bridge's change adds two flops, so the block is not run 17's, and the
stage figures are not comparable with record 17's beyond their size.

2 Base ECO stage
================

Each round measures the routed block that the one before it left. The
rounds repair setup to a 15 ps margin without pin swaps and hold to 5 ps
(flow/tcl/eco.tcl).

.. table:: ECO rounds of run 18's base

   =====  ==========================================  ===============================  ===========
   Round  Misses read on the routed block             Repair                           Nets routed
   =====  ==========================================  ===============================  ===========
   1      setup -17.5 ps at SS, hold -7.9 ps at FF,   22 clock leaves split, 24        820
          95 electrical, 22 slow clock leaves         buffers on 16 nets, 5 setup
                                                      buffers, 135 resized, 16 hold
                                                      buffers
   2      setup -2.8 ps, 2 slow clock leaves          2 clock leaves split, 3          65
                                                      resized, 4 hold buffers
   3      none                                        block carried on unchanged       0
   =====  ==========================================  ===============================  ===========

The final reports in the func mode give:

.. table:: Run 18's base final block

   ==============================  ===============================
   Figure                          Value
   ==============================  ===============================
   setup at SS                     +13.6 ps
   hold at FF                      +2.4 ps
   hold at SS                      +18.3 ps
   standard cells                  103,333
   flops                           30,921
   clock tree buffers              5,151
   SLVT share of cells             5.4%
   utilization                     50.6%
   ==============================  ===============================

The worst setup endpoints are the clock gate enables of the outbound
buffer's sides, fed by the tracker macro's read data
(u_tracker.u_copy_a.u_macro/rdata_out[58] to
u_ob.g_side[21].u_clock_gate.u_icg/ENA, +13.58 ps), and
u_ob.out_receipt_pending (+15.49 ps). The worst hold endpoint is a
receive queue data input of link_rx:

::

   u_link_rx.input_data[166]/QN  u_link_rx.u_queue.pop_data[166]/D   2.40
   u_link_rx.input_data[404]/QN  u_link_rx.dat_flit[114]/SI          4.22

runs/route_18.png is the base's final block, drawn by make finish.

3 Reserve revision
==================

make laid the reserve revision out on the base's final block from
79dc77a. The patch search found every label of eco/reserve/signals.txt,
and the patch check compared 32,000 registers and outputs of the patched
netlist with the patched RTL with no difference. The patch added 87
cells (85 gates and the two flags), and the ECO stage took one round:

.. table:: Reserve revision in run 18

   =====================  ==========  ==========  =======================================
   Step                   Minutes     Peak (GB)   Result
   =====================  ==========  ==========  =======================================
   synthesis              5.6                     patched RTL
   patch                  6.9                     87 cells added, 114 nets to route
   patch route            12.9                    setup -111.1 ps at SS on the routed
                                                  block, hold +2.4 ps at FF
   ECO rounds, final      24.7        24.9        round 1: 4 buffers, 16 resized, 31
                                                  nets routed; round 2 finds no miss
   =====================  ==========  ==========  =======================================

The patch's route missed setup at the link_rx queue's clock gate enables,
fed by u_link_rx.request_class, which the patch also reads
(u_link_rx.request_class to u_link_rx.u_queue.g_entry[0] clock gate ENA,
-111.13 ps), and the round's resizing and buffers closed it. The final
block has 103,424 standard cells and 30,923 flops, setup +13.6 ps at SS
and hold +2.4 ps at FF in the final reports, equal to the base's worst
paths. runs/route_reserve_18.png is its final block.

4 Own checks of the base
========================

``make own-checks`` ran by hand on the base's final block beside the
revision's layout (3 threads). Four of five passed:

::

   PASS  four_state_sim: 3 of 3 runs with every control output known
   PASS  slvt_share             5626 of 103333 cells SLVT, 5.4% (at most 25%)
   PASS  m7_band_wiring         0 of 6178 M7 shapes of 104961 routed nets in the bands
   PASS  clock_arrival: insertion delay at every port register within 500 ps at SS
   PASS  placed_cells: 90691 placed cells, 1.008 times the planned 90000 (limit 2%)
   FAIL  chain 8 ends on synchronizer first stage u_apb_bridge.u_core_ready_sync.stage1$_SDFF_PP1_ (named stage1)
   FAIL  own checks: scan-shift-sim

Stitching kept a chain off a first synchronizer stage only when a flop of
another domain drove its D directly, and placement had put a buffer in
front of u_core_ready_sync.stage1. The two new bridge flops moved that
stage to the end of chain 8's serpentine. Commit 9fe9ede makes stitching
test a first stage as the check does, by its name and through buffers
and inverters; on run 18's global placement chain 8 then ends on
u_core_ready_sync.q. The fix re-keys stitching and every stage after it,
so run 18's blocks are not the release's.

5 Sign-off run of the reserve revision by hand
==============================================

With the layout stopped after the reserve's final steps, ``signoff run
signoff/c2c_gateway_reserve.toml -j 10`` ran by hand on that block, with
no --record and no views built. It ended in SIGNOFF FAIL after 38
minutes: 28 checks passed, antenna, levels and faults were not
applicable, and three failed.

.. table:: Checks that failed in the reserve's sign-off run of run 18

   ==========  ========================================================================
   Check       Cause
   ==========  ========================================================================
   crossings   u_core_ready_sync.stage1 feeds scan_out[8], the chain end of section 4
   rebuilt     no views were built, so build/views/c2c_gateway_reserve holds no LEF
   record      excepted endpoints 5,298 against 5,292 in runs/signoff.csv, which
               make signoff writes again with --record
   ==========  ========================================================================

Every other check passed on the repaired RTL and the mended patch,
among them equiv, rtl (26 of 95,543 compare points on random cycles, the
flops without reset of the implementation plan, section 10.3), gatesim
(24 of 24), bench, coverage, mutants, frozen, drc, lvs and ir. Its
figures: setup +13.6 ps at SS, hold +4.0 ps at FF, 91 cells added and 9
moved against 150 and 300, and 119.9 mW.

6 Not run
=========

The orphan revision's patch, route and rounds were stopped before they
began, and the base's own sign-off run, the views and make signoff did
not run. The release needs a new run from stitching at 9fe9ede or later.
