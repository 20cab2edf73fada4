===========================================================
Run 11: second pass to GDS, clock leaves and two ECO rounds
===========================================================

The frozen RTL (commit eadc31f) was taken from synthesis to GDS by
``make signoff NUM_CORES=14`` with the flow of commit bc3dde8, in a build
folder whose stamps no longer matched, so every stage ran again. Against
run 09 the flow maps the flop arrays before synthesis, offers hold repair
the RVT delay cells, and repairs the routed block in an ECO stage of two
rounds that also splits slow clock leaves. The whole sign-off run and the
project's own checks ran beside each other on the final block.

1 Synthesis and placement
=========================

Synthesis gave 88,843 cells with 30,909 flops (run 09: 89,104 and 30,917).
The eight flops that had been moved behind link_rx's slot decode ROMs are
back at their RTL place. Placement with port buffers gave 90,030 cells.

2 Clock tree and global route
=============================

.. table:: Timing after repair, flow's own figures

   ==============================  ==========  ==========  ==========
   Figure                          tree        global      run 09,
                                               route       global route
   ==============================  ==========  ==========  ==========
   worst setup, SS (ps)            +1.7        +4.0        +4.1
   worst hold, FF (ps)             +8.0        +8.4        +6.5
   worst hold, SS (ps)             +21.8       +22.1       +17.3
   overflow                        n/a         0           0
   standard cells                  n/a         101,587     109,834
   ==============================  ==========  ==========  ==========

Hold repair took the RVT delay cells this time. The final block holds
6,618 HB4xp67 cells and 67 buffers from hold repair, 6,685 in all against
run 09's 14,029 buffers, and 102,302 standard cells against 109,834.

::

   final SS   clk_core  registers  30844  mean  428.3  spread   96.2  min  367.9  max  464.1  port offset  30.1 ps
   final FF   clk_core  registers  30844  mean  255.9  spread   59.1  min  217.4  max  276.5  port offset  19.4 ps

3 Detailed route
================

The router finished with no violations in eight passes and 81 minutes at
14 threads, with a peak of 47.3 GB (run 09: 70 minutes, 47.7 GB).

::

   0th optimization iteration   53201 violations   23:59
   1st optimization iteration    9357 violations   24:54
   2nd optimization iteration    6906 violations   18:28
   3rd optimization iteration     235 violations    9:21
   4th optimization iteration      15 violations    1:24
   last passes                      0 violations    0:36
   Total wire length = 1286989 um, vias 1473016

4 ECO stage
===========

The first round read the routed block's extracted parasitics:

::

   eco_before_5_2_route: worst setup slack, SS        -22.6 ps
   eco_before_5_2_route: total negative setup, SS     -40.1 over 2 endpoints ps
   eco_before_5_2_route: worst hold slack, FF         -8.6 ps
   eco_before_5_2_route: total negative hold, FF      -56.3 over 19 endpoints ps
   ECO: misses on the routed block: setup at SS -22.6 ps, hold at FF -8.6 ps,
        198 slew, capacitance or fanout violations, 52 clock leaves over 60 ps of slew

It split the 52 leaves, inserted 17 buffers on 15 nets for slew, resized
31 cells for setup and inserted 64 hold buffers, and took the wires off
1,024 nets. Its route stopped twice with DRT-1231 on pins of untouched
nets (u_ib.beat_side[1193] D, then u_ib.beat_side[848] and
u_ob.g_side[72].side_value[44] SE), and the third attempt, the recipe's
last, routed clean.

The second round read that result, and the split leaves had moved timing
further than the first round's repair had estimated:

::

   ECO: misses on the routed block: setup at SS -42.1 ps, hold at FF -25.2 ps,
        hold at SS -33.5 ps, 54 slew, capacitance or fanout violations
   ECO: 0 clock leaves split

The hold misses are scan shift links and APB bridge links whose leaves had
been split. The round inserted 3 buffers for slew, resized 12 cells and
inserted 27 hold buffers, and routed 96 nets again, clean on the second
attempt after one DRT-1231.

The first round repairs the split leaves' sinks before their new wires
exist, so its estimate of their clock arrival is early. A second round on
the routed result is therefore needed whenever leaves are split.

5 Final block
=============

::

   standard cells               102302
   flops                        30909
   clock tree buffers           4891
   fill and decap cells         162380
   taps and endcaps             7137
   macros                       10
   SLVT share of cells          5.5%
   standard cell area           19415.8 um2
   utilization                  50.4%

The flow's own final report reads setup +0.6 ps at SS and hold +4.9 ps at
FF in the func mode, and 53 pins over the 320 ps slew limit, 47 of them on
net6038 (a BUFx10 placement buffer with 102 loads) and 6 on net10856. Both
nets were under the limit by the repair's own wire estimate, which falls
short of the routed wire.

6 Sign-off
==========

The whole sign-off run took about an hour with ``-j 10``:

::

   SIGNOFF FAIL c2c_gateway (not signed off): 24 passed; failed: rtl, slack,
   clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

rtl, slack and clocks failed only on their pending rows, which read
"nothing fails under the pending row ... remove the row". Every item of
the three checks passed, and the rows are removed. The remaining miss is
the slew of section 5, which stands in signoff/pending.

.. table:: Sign-off figures against run 09

   ======================================  ================  ================
   Figure                                  run 09            run 11
   ======================================  ================  ================
   setup, func, SS (ps)                    -7.2, 40 ends     +0.6
   hold, func, FF (ps)                     -2.7, 5 ends      +3.0
   hold, func, SS (ps)                     +1.2              +16.2
   clock pin slew, TT (ps, limit 60)       129.8, 298 pins   51.8
   port skew, clk_core, SS (ps, max 47.2)  41.9              46.7
   slew over 320 ps, SS (pins)             108               53
   rtl: RTL / netlist registers unpaired   946 / 851         0 / 0
   power (mW)                              123.1             120.9
   IR drop                                 2.37%             2.36%
   standard cells                          109,834           102,302
   ======================================  ================  ================

The rtl check leaves 94 of 95,474 compare points, the container bits behind
the BE flops, to 20,000 random cycles, as the configuration's [[retimed]]
entry intends. The worst setup path runs from link_rx's rsp_flit register
to the snoop response clock gate's enable, and the worst hold at FF is a
scan shift link in ib. Port skew at SS is 0.4 ps inside its limit.

The project's own checks passed but for the placed cell count (90,030
against 50,000, pending): scan shift through all 9 chains, the four-state
runs, the layout targets (SLVT 5.5%) and the clock arrival at the port
registers, 263.0 to 471.8 ps at SS with the extracted SPEF.

7 Next
======

The two slow nets want the ECO stage to judge slew by the extracted
parasitics rather than by the repair's wire estimate. Commit 08893c4 gives
every buffer whose loads miss the limit in the extracted block a twin, as
for the clock leaves. Run on run 11's final block up to the repair, it
split both nets, repaired one setup and one hold endpoint after them and
left 39 nets to route; the route and sign-off have not been run with it.
