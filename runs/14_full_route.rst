=====================================================
Run 14: the frozen RTL routed with the coarser gcells
=====================================================

Run 14 took the RTL frozen at commit b25abf3 through the flow of commit
91a03b6 (the scripts of run 12, with the detailed router's gcells at
1.14 um) as ``make signoff NUM_CORES=12 SIGNOFF_JOBS=10`` from an empty
build folder, in a clean clone of that commit and with no swap file. The
resident memory of every flow process was sampled every 15 seconds.

1 Stages
========

The table gives each stage's wall time at 12 threads and the largest
resident memory sampled in it.

.. table:: Stage times of run 14

   ================  ==========  ==========  ======================================
   Stage             Minutes     Peak (GB)   Result
   ================  ==========  ==========  ======================================
   synthesis         6           4.0         88,696 cells, 30,919 flops
   floorplan, grid   1           0.3
   placement         15          1.2
   legalization      4           2.8
   clock tree        17          2.7         setup +3.3 ps, hold +8.1 ps at FF
   global route      35          4.6         setup +4.1 ps, hold +8.7 ps, 0 overflow
   detailed route    162         27.3        0 violations; the router's own peak
                                             28.1 GB
   ================  ==========  ==========  ======================================

The detailed route's first pass ended at 55,023 violations after about 60
minutes. The optimization passes took them to 8,105, 7,435 and 312, and
the last passes to 0. Its memory stayed between 23 and 28 GB from the
middle of the first pass on, against 47.3 GB in run 11 with the finer
gcells.

2 Estimated against extracted slack
===================================

make correlation's two steps were run by hand on run 14's global-route
database and on its routed block, extracted as the ECO stage extracts it,
before any ECO round. The endpoints are the worst 1,227 at global route.
The figures are extracted minus estimated slack, so a negative figure is
an estimate that was too hopeful::

   class        endpoints    mean  median     p10   worst  (ps)
   clock_gate         271     4.8     4.8    -6.0   -17.2
   flop               817     5.5     5.5    -9.3   -26.0
   macro_read          10    20.3    20.0    13.5    13.0
   port_in             64     8.8     8.5     4.5     3.3
   port_out            36     4.3     5.9    -9.1   -48.0
   all               1198     5.6     5.8    -7.5   -48.0

The estimate is pessimistic by 5.6 ps on average and hopeful by 7.5 ps or
more on a tenth of the endpoints, so a repair that stops at a margin of
5 ps leaves a tail of a few endpoints that miss once the block is
extracted. The routed block before the ECO stage read -9.2 ps at SS on 21
endpoints (the worst u_ib.in_use[11] to u_ib.data_event_high[15], then
u_tracker.alloc_q_word_b[26] to u_tracker.u_completion.parts[155][2]),
against +4.1 ps at global route. Run 13 showed that a larger margin
before routing costs more than it gains, so the margin stays at 5 ps and
the tail is left to the ECO stage, which repairs on the extracted block.
The output ports' worst figure (-48.0 ps) comes with ample slack at
global route, so none of them is near a miss.

The clock gate report after the tree (make clock-gates) shows the same
picture as in run 13: the gates with the tightest enables are clocked
100 to 165 ps ahead of their registers, and all of them met setup after
the tree's repair (worst +5.0 ps).

3 ECO stage
===========

The ECO stage's first round found setup at -9.2 ps (21 endpoints), hold
at -9.7 ps at FF (34 endpoints, most of them on the write data of ob's
register files and on scan shift inputs), 143 slew, capacitance or
fanout violations and 18 clock leaves over 60 ps of slew at SS. It split
the 18 leaves and 2 buffered nets, inserted 21 buffers for slew, resized
28 cells for setup, inserted 97 hold buffers and routed 1,348 nets again.
That route stopped twice for scan enable pins without an access point
(DRT-1231) and ran a third time with the wires of three scan enable nets
taken off, then ended at 0 violations.

On the routed result of round 1, setup read -29.2 ps on 20 endpoints and
hold -17.2 ps at FF on 2. The worst path is again a hold-padded one: from
u_tracker.alloc_q_word_b[26] through hold16344, hold22458 (145.8 ps) and
hold16352 (119.9 ps) to u_tracker.u_completion.parts[155][2], launched
31 ps later than it is captured (441.3 ps against 410.4 ps of clock
network delay). hold22458 is one of round 1's hold buffers, placed on the
shared start of the launch register's fanout, where it delays the
setup-critical branch as much as the one that needed it. This is the
class that run 12 showed on u_tracker.alloc_q_entry[0], and the cause the
closure work names: the launch and capture leaves of these paths are
skewed, and the repair pads the launch side's shared net instead of
balancing the leaves or padding the short branch alone.

Round 2 resized 2 cells, which took setup from -29.2 to +6.0 ps, inserted
9 hold buffers and routed 51 nets again. On its routed and extracted
result round 3 found no miss (setup +6.0 ps at SS, hold +5.1 ps at FF,
no hold cell on a path with less than 30 ps of setup, 7,195 hold cells),
and the stage ended.

.. table:: ECO routes of run 14

   ========  ==========  ===========  ==============  ===============
   Round     Nets        Minutes      Router peak     Sampled peak
                                      (GB)            resident (GB)
   ========  ==========  ===========  ==============  ===============
   1         1,348       25 (third    26.0            25.3
                         attempt)
   2         51          22           25.5            24.8
   ========  ==========  ===========  ==============  ===============

Every route of run 14 stayed below 30 GB with no swap file. The minutes
are the router's own, without its pin access step, and round 1's two
stopped attempts took about 10 minutes each.

4 Scan inputs behind shared hold buffers
========================================

The short path that hold22458 was inserted for is a scan shift path: the
QN of u_tracker.alloc_q_word_b[26] also feeds the SI of the next flop in
its chain, u_rsp_restore.u_queue.g_entry[2].entry_data[46], which is
clocked 49 ps after it at FF. The hold repair padded the net that the
scan input shares with the logic, so the logic branch took the delay
that only the shift path needed.

The hold repair of flow/tcl/corners.tcl, which the tree, global route
and ECO stages share, now moves the logic loads of every hold buffer that
also feeds a scan input (directly or through further hold buffers) back
to the buffer's input, and then repairs hold once more, so that each
branch is padded for its own need. It was tried by hand on round 1's
routed result with its extracted parasitics, with the new and changed
nets estimated:

.. table:: Hold repair of round 1's result, old and new

   ==============================  ==============  ==============
   Figure                          round 1 routed  after the new
                                                   hold repair
   ==============================  ==============  ==============
   worst setup, SS (ps)            -29.2           +6.0
   failing setup endpoints         20              0
   worst hold, FF (ps)             -15.6           +5.1
   hold buffers                    7,186           7,289
   hold cells under 30 ps setup    3               2
   ==============================  ==============  ==============

The logic loads of 94 hold buffers moved, and the second repair inserted
9 buffers for the hold misses that this left; u_tracker.u_completion.
parts[155][2] went from -29.2 to +25.8 ps. Run 14 itself goes on with the
scripts of its commit, so this is seen in a run only from the next one.

5 Reserve patch on the final block
==================================

The reserve revision's patch was applied by hand (the steps of make
eco-layout-reserve, with run 14's final database as the base and the
generic reference netlists of the session) to run 14's final block while
its sign-off run began. It found the same six signals, added 10 gates and
1 flop, left 23 nets to route, and the patched netlist simulated equal to
the patched RTL on all 31,997 registers and outputs. Its route was
stopped in pin access, because the sign-off run's main process held
17 GB beside it and the route's own peak of about 26 GB would not have
fitted. No revision has been routed yet.

6 Final block
=============

The final report of the block, in the func mode with the extracted
parasitics, gives the figures below::

   standard cells               103320
   flops                        30919
   clock tree buffers           5030
   hold cells                   7195
   SLVT share of cells          4.9%
   standard cell area           19499.6 um2
   utilization                  50.6%
   worst setup slack, SS        6.0 ps
   worst hold slack, FF         5.1 ps
   worst hold slack, SS         14.6 ps

The worst setup endpoints at SS are u_ib.data_event_high[15] (+6.0 ps,
from u_ib.in_use[11]), u_ob.out_header[32] (+7.9 ps, from u_ob.head[36])
and link_tx_data[234] (+8.3 ps). The worst hold endpoints at FF are
u_mesh_rx.u_snp.u_queue.g_entry[2].entry_data[72] (+5.1 ps) and the scan
inputs of u_ob.g_side[114].side_value[46] and u_ib.next_select[23]
(+5.1 and +5.2 ps). runs/route.png was run 14's final block until run 15's replaced it.

7 Verdict
=========

The whole sign-off run took 76 minutes (``-j 10``) and the whole make
signoff 446 minutes. Its last line::

   SIGNOFF FAIL c2c_gateway (not signed off): 27 passed; failed: slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack passed 36 of its 37 items, with setup +6.0 ps at SS and hold
+4.8 ps at FF, and failed the last because nothing failed under the
pending row c2c_gateway:slack, which sign-off asked to be removed. The
rtl check left 26 of 95,531 points (bits of u_mesh_tx.u_req.port_data)
to its random runs. Power read 119.5 mW. The own checks passed but for
four-state-sim, whose bench never wrote CTRL.ENABLE and so saw no
link_rx credit. The pending row and the bench are fixed at commit
12b16de, which no run has used. runs/signoff.csv holds run 14's figures.

8 Own checks' figures and views
===============================

The own checks of make signoff read run 14's final block. Their figures,
from build/check of that run (clock_arrival.log, scan_shift_sim.log,
layout_check.log)::

   PASS  clk_core SS late   1943 port registers at  262.8 to  479.0 ps, mean  436.8 ps, SDC reference  433.4 ps
         clk_core FF early  1943 port registers at  144.0 to  259.4 ps, mean  230.4 ps, SDC reference  260.0 ps
   PASS  clk_apb  SS late     60 port registers at   61.8 to  146.9 ps, mean  143.0 ps, SDC reference  134.3 ps
         clk_apb  FF early    60 port registers at   30.8 to   74.9 ps, mean   71.8 ps, SDC reference   77.9 ps
   chain 0 to 6  clk_core  length  3857  parity 1  512 of 512 bits returned
   chain 7       clk_core  length  3853  parity 1  512 of 512 bits returned
   chain 8       clk_apb   length    67  parity 1  512 of 512 bits returned
   PASS  m7_band_wiring     0 of 5070 M7 shapes of 104948 routed nets in the bands

The SDC reference is the mean clock arrival of all registers of the
clock, to which the port budgets are counted. Sign-off's clocks check
gave the port skew of clk_core as 45.0 ps at SS against 47.15 ps
(u_mesh_tx.u_dat.port_data[7], 388.4 ps against the mean of 433.4 ps),
33.0 ps at TT and 26.6 ps at FF, and the worst clock pin slew at TT as
55.1 ps against 60 ps (u_ib.beat_side[2994]).

make views was run on run 14's final block at commit 7b8c711 (the
scripts of run 14's commit for the block itself). The LEF abstract passed
its band check; the SS and FF timing models were written in sessions of
their own, and the SS model written a second time was equal to the
first. As a cross-check of the FF model, link_tx_valid's clock to output
at the SDC's 10 fF load interpolates to 376.8 ps in it (371.8 ps at
5.76 fF, 378.6 ps at 11.52 fF). OpenSTA on the same block at FF with the
func constraints gives 393.8 ps (clock tree to the register 277.8 ps, QN
63.3 ps into its two loads, an inverter and the output buffer), of which
20.3 ps is the clock port's delay from its driving cell, which the model
leaves out: 373.5 ps without it. No view of run 14 was committed, since
run 14 is not the signed-off base.

Sign-off's drop and power figures of run 14: IR drop 2.35% on VDD
(16.4 mV at u_ib.g_macro[0].u_sram.u_macro) and 2.35% on VSS (16.5 mV at
u_tracker.u_copy_a.u_macro), against 3%; power 119.5 mW at TT on the
workload test (macros 83.8 mW, clock 11.8 mW, leakage 1.5 mW).
