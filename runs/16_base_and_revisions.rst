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
waits for it, did not start. The resident memory of every process was
sampled every 15 seconds.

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
