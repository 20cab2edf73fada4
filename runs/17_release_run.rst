============================================
Run 17: the release run from an empty folder
============================================

Run 17 is ``make signoff NUM_CORES=12`` in a clean clone, started with
an empty build folder on a machine with no swap file. It began at commit
d94adb6, whose base stage keys up to the detailed route equal run 16's.
Its ECO stage was stopped twice (sections 2 and 3), and make ran on in
the same build folder at commits 4087a4e and c1b9a39, which change the
ECO round script alone: the stages up to the detailed route kept their
keys and were not made again. The resident memory of every process was
sampled every 15 seconds.

1 Stages to detailed route
==========================

The stages took the following times at 12 threads. The peak is the
largest process in the stage's window of the memory samples, and for
the detailed route the router's own figure.

.. table:: Stage times of run 17 up to the detailed route

   ================  ==========  ==========  =====================================
   Stage             Minutes     Peak (GB)   Result
   ================  ==========  ==========  =====================================
   synthesis         5.3         1.2
   floorplan, grid   0.3         1.6
   placement         13.5        3.4
   legalization      3.6         2.7
   clock tree        12.2        2.7
   global route      21.5        4.7         0 overflow
   detailed route    89.2        26.9        0 violations after the ninth pass
   ================  ==========  ==========  =====================================

Although every key up to the detailed route equals run 16's, the block
is not run 16's. The logs agree up to placement and part ways in
legalization, whose mirroring step turned 32,316 cells against run 16's
32,317 (HPWL 731,714.2 against 731,714.4 um). From there each stage
differs a little: the tree's average sink wire, the global router's
extra iterations (five against three) and via count, and the detailed
router's first pass (54,041 violations against 54,148). Runs 15 and 16
had repeated each other exactly on two machines. This machine (AMD EPYC,
with AVX2 and FMA) is a third, so the flow does not repeat across
machines. Whether it repeats on one machine was not tried.

2 ECO stage, first attempt
==========================

At d94adb6 the base's rounds still timed the nets that their repair
changed with no wire (EST-0027; record 16, section 4, gives why). Each
round measures the routed block that the one before it left, so the
misses below are those read at the start of each round:

.. table:: ECO rounds of the first attempt (d94adb6)

   =====  ======================================  =================================  ===========
   Round  Misses read on the routed block         Repair                             Nets routed
   =====  ======================================  =================================  ===========
   1      setup -43.0 ps, hold -7.9 ps, 115       23 clock leaves and 2 nets split,  1,320
          electrical, 23 slow clock leaves        22 buffers, 10 resized, 1 pin
                                                  swap, 100 hold buffers
   2      setup -22.4 ps, hold -2.3 ps, 6         2 buffers, 1 VT swap, 1 pin        34
          electrical, 1 slow clock leaf           swap, 4 hold buffers
   3      setup -3.3 ps                           1 pin swap                         2
   4      setup -10.5 ps                          1 pin swap                         2
   =====  ======================================  =================================  ===========

From round 2 on, the one miss was u_ob.fetch_check_entry[1] to
u_ob.out_receipt_pending (-4.1 ps on the routed block before the stage).
Each round's repair judged its pin swap to take the endpoint above
+5 ps, and the routed block then read -3.3 and -10.5 ps. The round
script was changed to time the changed nets as Steiner trees (commit
4087a4e, section 3), and the stage was stopped in round 4's route.

3 ECO stage, second attempt
===========================

At 4087a4e the repair estimated the nets that it changed as Steiner
trees, as the revisions' rounds of record 16 did. The stage began again
from the routed block:

.. table:: ECO rounds of the second attempt (4087a4e)

   =====  ======================================  =================================  ===========
   Round  Misses read on the routed block         Repair                             Nets routed
   =====  ======================================  =================================  ===========
   1      as in the first attempt                 23 clock leaves and 2 nets split,  1,307
                                                  22 buffers, 10 resized, 1 pin
                                                  swap, 24 hold buffers
   2      setup -20.8 ps, hold -2.2 ps, 9         3 buffers, 1 pin swap, 1 hold      37
          electrical, 1 slow clock leaf           buffer
   3      setup -3.7 ps                           1 pin swap                         stopped
   =====  ======================================  =================================  ===========

The rounds again turned on u_ob.out_receipt_pending. Its path runs from
u_ob.fetch_check_entry[1] through place8587, a BUFx3 with 23 loads, into
the OA211 _138983_. The only move of rounds 3 and 4 was one pin swap
with two nets to route again, and the only delay on the path that
changed between the routed states was _138983_'s: 162.2 ps before the
stage, 179.1 ps in the state read at -20.8 ps, and 161.4 to 168.1 ps in
the states read at -3.3 to -10.5 ps. The swaps were therefore on that
gate, made both ways in turn (the logs do not print the instance). Each
was judged to reach +5.7 ps, so the repair was at least 9 ps more
hopeful than the route, as run 12's rounds had been by 11 to 12 ps
(record 12). The stage was stopped at round 3's route.

The third attempt, at commit c1b9a39, repairs setup in the ECO rounds to
a margin of 15 ps and without pin swaps, and keeps the settings' 5 ps
setup margin for the hold repair, so that hold is still repaired beside
thin setup paths.

4 ECO stage, third attempt, and the reserve revision
====================================================

At c1b9a39 the ECO stage closed the base in two rounds. Round 1 found
50 endpoints below the 15 ps margin and resized 45 cells (29 of them to
a faster threshold voltage), added 3 buffers and 24 hold buffers, and
routed 1,394 nets again. Round 2 read setup +10.4 ps and hold -2.6 ps at
FF, added 2 buffers, 1 VT swap and 1 hold buffer, and routed 51 nets.
Round 3 found no miss. The final reports of the base read setup
+15.1 ps at SS and hold +1.6 ps at FF, with 103,450 standard cells.

The reserve revision was then laid out on this block by make's recipe:
its routed patch read -123.6 ps at SS, one round repaired it, and its
final reports read setup +14.7 ps at SS and hold +1.2 ps at FF, with
103,484 standard cells. The orphan revision's patch stage had ended and
its route had not started when make was stopped, so that no run was
left running at the end of the working session.

Worst clk_core paths of the final reports in the functional mode (make's
final steps), slack in ps::

   base, setup, SS
   u_ib.in_use[4]                  -> u_ib.data_event_high[2]/D                 15.07
   u_ob.head[36]                   -> u_ob.out_header[32]/D                     15.69
   u_ib.snoop_free_pointer[1]      -> u_ib.g_snoop_side[5] clock gate ENA       15.87
   base, hold, FF
   u_mesh_rx.u_snp.input_data[55]  -> u_snp.u_queue.pop_data[55]/D              1.58
   u_mesh_rx.u_dat.input_data[204] -> u_dat.u_queue.g_entry[3].entry_data[204]  3.30
   reserve, setup, SS
   u_tracker.u_copy_b macro rdata_out[26] -> u_rsp_restore g_entry[1] clock gate ENA  14.73
   u_ib.in_use[4]                  -> u_ib.data_event_high[2]/D                 15.05
   reserve, hold, FF
   u_mesh_rx.u_snp.input_data[55]  -> u_snp.u_queue.pop_data[55]/D              1.21
   u_mesh_rx.u_dat.input_data[204] -> u_dat.u_queue.g_entry[3].entry_data[204]  3.12

runs/route_17.png is the base's final block of run 17, drawn by its
final steps. It was looked at once: macros and routing as in
runs/route.png, with no visible gap or overflow.

5 Not run
=========

The orphan revision's route, rounds and final steps, the views, the own
checks and the three sign-off runs were never run: the build folder did
not survive to the next run, and the repairs of run 18 changed the base's
RTL and the reserve's patch, so run 17 ends here without a sign-off
verdict. Its ECO stage fix stands in run 18. The base's hold margin was
+1.6 ps at FF, thinner than run 16's +2.5 ps.
