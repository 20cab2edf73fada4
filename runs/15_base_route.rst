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

The stages up to the tree gave the same slack as run 14's. The tree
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

3 Stopped after the detailed route
==================================

The run was stopped by hand as its ECO stage began, because the working
session had less time left than the ECO stage takes (about two hours in
run 14), and a stopped ECO stage starts again from the routed database.
The stages up to the detailed route keep their databases and stamps, so
make signoff resumes at the ECO stage in the same build folder.
