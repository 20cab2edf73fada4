==========
Flow runs
==========

Each run that decided something is listed below with its record. Timing
is at the SS corner with scan flops, 5% OCV, the 10% macro derate and
28 ps of uncertainty, with ideal clocks up to run 05 and the built tree
from run 06. Hold is the worst at FF. The figures of runs 09, 11 and 12 are
sign-off's, on the extracted final block; DRC is sign-off's drc check
there.

.. table:: Runs

   ===  ========  ============  ==========  ===========  ========  ========  =====  =========  ================
   Run  Commit    Stage         WNS (ps)    TNS (ps)     Hold      Overflow  DRC    Cells      Cell area (um2)
   ===  ========  ============  ==========  ===========  ========  ========  =====  =========  ================
   01   note 1    placement     -80.5       -4,436.6     not run   not run   n/a    111,719    18,786
   02   note 2    placement     -95.8       -26,046.8    not run   not run   n/a    108,263    18,630
   03   7f8316c   placement     -54.7       -172.4       not run   not run   n/a    88,143     17,204
   04   989d308   placement     -15.5       -29.9        not run   not run   n/a    87,636     17,208
   05   c70001d   placement     +31.9       0.0          not run   not run   n/a    89,484     17,305
   06   note 3    global route  +0.7        0.0          +9.9      0         n/a    110,719    19,990
   07   8ef4600   placement     -20.4       -20.4        not run   not run   n/a    87,753     17,171
   08   81f0778   placement     -35.3       -35.3        not run   not run   n/a    88,288     17,228
   09   f1257b1   sign-off      -7.2        -100.4       -2.7      0         0      109,834    19,744
   10   cd70c5e   ECO, note 4   -0.4        -0.4         met       0         n/a    109,947    19,757
   11   bc3dde8   sign-off      +0.6        0.0          +3.0      0         0      102,302    19,416
   12   4522159   sign-off      -6.9        -6.9         +4.9      0         0      102,300    19,415
   13   note 5    global route  -52.2       -141.5       +6.2      0         n/a    109,594    20,655
   14   91a03b6   detailed      -9.2        -94.4        -9.7      0         0      n/a        n/a
                  route
   14   91a03b6   sign-off      +6.0        0.0          +4.8      0         0      103,320    19,500
   15   13942cf   detailed      -35.6       -69.2        not run   0         0      n/a        n/a
                  route
   16   7f0cbc8   final steps   +2.3        0.0          +2.5      0         0      103,449    19,515
   16   d710439   orphan        +6.4        0.0          +2.2      0         0      103,471    19,517
                  sign-off
   16   5cc91b0   reserve       +0.04       0.0          +2.2      0         0      103,481    19,519
                  sign-off
   17   c1b9a39   final steps   +15.1       0.0          +1.6      0         0      103,450    n/a
   18   7f8ceb2   final steps   +13.6       0.0          +2.4      0         0      103,333    19,498
   18   79dc77a   reserve       +13.6       0.0          +4.0      0         0      103,424    19,510
                  sign-off
   19   bba1ebc   final steps   +15.6       0.0          +1.5      0         0      103,225    19,488
   19   bba1ebc   reserve       +15.5       0.0          +1.6      0         0      103,314    19,499
                  final steps
   19   bba1ebc   orphan        +13.8       0.0          +1.5      0         0      103,250    19,490
                  final steps
   19   dcc4a3e   sign-off      +15.6       0.0          +4.4      0         0      103,225    19,488
   19   dcc4a3e   reserve       +15.5       0.0          +4.4      0         0      103,314    19,499
                  sign-off
   19   dcc4a3e   orphan        +13.8       0.0          +4.4      0         0      103,250    19,490
                  sign-off
   ===  ========  ============  ==========  ===========  ========  ========  =====  =========  ================

Run 01 used INGRESS_DEPTH 8 and its first placement read -4,448 ps before
the scan port constraints were fixed (record 01). Runs 02 used depth 8
and run 03 depth 6. A synthesis at depth 6 of the RTL of run 02 gave
107,564 cells, against 108,840 at depth 8, so depth 6 is the setting
nearest the planned 50,000 cells.

Run 09 placed the frozen RTL with port buffers (90,428 cells) and took
it through every stage to GDS and the whole sign-off run; its stages
before the ECO stage are those of commit a483593.

Note 1: the RTL of the work tree before commit 9303f36. Note 2: the RTL of
the work tree just before commit 2536163, which committed it with small
changes. Note 3: the RTL of run 05, placed again with the same figures.
Run 06 stopped in detailed routing, which ran out of memory. Note 4: the
ECO scripts of cd70c5e run by hand on run 09's routed block, judged by
sign-off's slack and electrical checks alone (record 09, section 8).

Note 5: the RTL of commit 95a3ab2 with the flow scripts of commit 16b26b9
(clock gate clones and a 25 ps margin before routing), from an empty build
folder at 12 threads. Its detailed route was stopped at 25% of the first
pass for want of memory, and both flow changes were withdrawn afterwards
(record 13).

Run 12 took run 11's routed block through the ECO stage again. Its
first two rounds ran under the two-round recipe of commit d1f4ff5, and
rounds 3 and 4 were run by hand with the same scripts under the recipe of
commit 4522159 (record 12, section 2).

Run 14 took the RTL frozen at b25abf3 from an empty build folder at 12
threads. Its first row is the routed block, extracted, before the ECO
stage, and its second the sign-off run on the final block, which failed
only on its stale slack pending row (record 14).

Run 15 took the same RTL from an empty build folder with the scripts of
13942cf at 12 threads and was stopped after its detailed route. Its row
is the routed block, extracted by hand, over the worst 1,198 endpoints at
global route; hold was not measured (record 15).

Run 16 took the same RTL and the same stage keys as run 15 through make
finish at 12 threads from an empty build folder, on another machine, and
its row is the final report of the block after the ECO stage. It equals
run 15's block at every stage (record 16).

The two revision rows are the sign-off runs by hand of the orphan and
reserve revisions, laid out by make's recipes on run 16's final block
(record 16, sections 4 to 9): the orphan's at the stage keys of commit
d710439, the reserve's at those of 5cc91b0. Their cells are the final
blocks' standard cells.

Runs 17 and 18 took the base from an empty build folder through make's
final steps at 12 threads, run 17 at the RTL of b25abf3 and run 18 at the
repaired RTL of 7f8ceb2. Their base rows are the final reports of the
flow, and neither base has been through sign-off. Run 18's reserve row is
its sign-off run by hand, which failed on the scan chain end and the
missing views (records 17 and 18).

Run 19 took the base of 9fe9ede from stitching on, in run 18's build
folder, with the stage keys of bba1ebc, and both revisions on it. Its
final-steps rows are the final reports of the flow, and its sign-off rows
are the three runs of make signoff at dcc4a3e in the same build folder,
each SIGNOFF PASS (record 19, section 6).

Records: 01_trial_placement.rst, 02_readreceipt_rtl.rst, 03_timing_rtl.rst,
04_completion_decode.rst, 05_timing_met.rst, 06_clock_tree_route.rst,
07_protocol_fixes.rst (runs 07 and 08), 09_first_route.rst (runs 09 and
10), 11_second_pass.rst, 12_eco_rounds.rst, 13_clone_margin_memory.rst,
14_full_route.rst, 15_base_route.rst, 16_base_and_revisions.rst,
17_release_run.rst, 18_repairs_run.rst, 19_stitch_repair_run.rst.
The picture runs/place.png is
from run 15 and runs/route.png from run 15 after its ECO stage, which
run 16 drew again byte for byte. runs/signoff.csv is generated:
make signoff writes it by ``signoff run --record``, and the committed copy
holds the sign-off figures of run 15's base and of the revisions' runs of
record 16 (each by signoff run --record by hand).
