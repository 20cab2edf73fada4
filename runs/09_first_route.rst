====================================================
Run 09: the frozen RTL to GDS and the whole sign-off
====================================================

The frozen RTL (commit eadc31f) was taken through every stage of the flow
at commit a483593: make place and make cts with NUM_CORES 8, then the
global route stage with 8 threads, and make route and make finish with
NUM_CORES 14. Each stage ran with openroad on the database of the one
before it, in one build folder. The machine had a swap file of 48 GB
beside its 47 GB of memory for this run (set by hand, outside the
repository), since run 06's detailed route had been stopped twice by the
kernel for want of memory.

1 Placement
===========

The figures equal run 08's but for the port buffers, which legalization now
inserts (1,017 on inputs and 1,023 on outputs by buffer_ports, and
insert_buffer on the ports that it leaves out):

::

   die                          170.496 x 272.160 um
   standard cells               90428
   flops                        30917
   clock gates                  507
   taps and endcaps             7137
   SLVT share of cells          5.8%
   standard cell area           17384.4 um2
   utilization                  45.8%
   worst setup slack, SS        -35.3 ps

The failing endpoint is run 08's ReadReceipt lookup in ob, as expected.

2 Clock tree
============

The first attempt stopped with ODB-1200: the two clock pins of one ob
register file had been hung on two different leaves, and the leaf buffer
of that register file takes both pins from one net. Both pins of a
register file now go on the leaf nearest its first clock pin.

::

   final SS   clk_core  registers  30852  mean  419.9  spread   94.7  min  379.4  max  474.1  port offset  30.1 ps
   final SS   clk_apb   registers     65  mean  138.5  spread    3.6  min  136.3  max  139.9  port offset   2.2 ps
   final FF   clk_core  registers  30852  mean  251.3  spread   58.2  min  223.4  max  281.6  port offset  18.6 ps
   final FF   clk_apb   registers     65  mean   79.9  spread    4.5  min   78.1  max   82.6  port offset   2.1 ps

The mean insertion at SS is 420 ps, against 464 ps in run 06. The port
balance put 53 delay buffers on early port registers.

.. table:: Timing of the clock tree stage

   ==================================  ==============  ==============
   Figure                              before repair   after repair
   ==================================  ==============  ==============
   worst setup, SS (ps)                -304.0          +3.6
   setup endpoints failing, SS         235             0
   worst hold, FF (ps)                 -91.8           +8.2
   hold endpoints failing, FF          2,885           0
   worst hold, SS (ps)                 -96.7           +18.7
   ==================================  ==============  ==============

The setup misses before repair are the clock gate enables, as in run 06.
The ReadReceipt endpoint of placement was closed by the repair, so the
RTL is unchanged.

Hold repair was offered the LVT delay cells (HB1xp67 to HB4xp67) but took
none. The repair picks its hold buffer among the buffers of the least
leaky threshold voltage, RVT here, so it inserted BUFx2 RVT as before.
Counted by instance name at global route, the hold buffers are 14,029
(14,723 in run 06). The RVT delay cells are the ones to offer; that
change is made after this run and has not been run yet.

3 Global route
==============

No overflow after the first route or after either repair.

::

   M2   1016239   453108   44.59%   0 / 0 / 0
   M3   1508268   809807   53.69%   0 / 0 / 0
   M4   1156745   418156   36.15%   0 / 0 / 0
   M5   1146106   293390   25.60%   0 / 0 / 0
   M6    755689   214283   28.36%   0 / 0 / 0
   M7    457340    36653    8.01%   0 / 0 / 0

.. table:: Timing at global route

   ==============================  ==============  ==============
   Figure                          before repair   after repair
   ==============================  ==============  ==============
   worst setup, SS (ps)            -42.4           +4.1
   setup endpoints failing, SS     85              0
   worst hold, FF (ps)             -19.3           +6.5
   worst hold, SS (ps)             +5.8            +17.3
   ==============================  ==============  ==============

No slew, capacitance or fanout violation was reported after the repair
(run 06 had seven pins over the slew limit on u_ob.fetch_select[10]).
The database holds 109,834 standard cells besides 7,137 taps and the ten
register files: 14,029 hold buffers, 4,683 clock tree buffers and 5,508
SLVT cells (5.0%).

4 Detailed route
================

The router finished with no violations in six passes and 70 minutes at 14
threads. Its peak was 47.7 GB, just over the machine's memory, and the
kernel moved 0.6 GB to the swap file.

::

   0th optimization iteration   40164 violations   20:40   peak 44290 MB
   1st optimization iteration    7936 violations   21:36   peak 47674 MB
   2nd optimization iteration    6091 violations   18:38
   3rd optimization iteration     135 violations    7:43
   4th optimization iteration       3 violations    0:42
   last passes                      0 violations    0:53
   Total wire length = 1305379 um, vias 1526698

   router violations            0
   antenna violations           0
   nets without wires           0

The router's own memory figure rose from 4.6 GB after track assignment to
16 GB at a tenth of the first pass and 42 GB at its end, with the same
rise per tenth as in run 06. Its share of 13% hold buffers is the first
cut to make (section 2).

5 ECO stage
===========

With parasitics extracted from the routed block, timing and the electrical
limits miss by a little:

::

   eco_before: worst setup slack, SS        -16.8 ps
   eco_before: total negative setup, SS     -117.2 over 41 endpoints ps
   eco_before: worst hold slack, FF         -5.0 ps
   eco_before: total negative hold, FF      -26.5 over 10 endpoints ps
   eco_before: worst hold slack, SS         1.2 ps
   ECO: misses on the routed block: setup at SS -16.8 ps, hold at FF -5.0 ps,
        108 slew, capacitance or fanout violations

The hold misses at FF are register file read addresses (-4.8 ps, against
their 50 ps hold time) and one rsp_restore path (-5.0 ps).

The first attempt stopped in sta::max_fanout_violation_count with a
segmentation fault (CheckFanouts::check); the stage now counts the
violators of report_check_types. The second attempt repaired (14 buffers
for slew, 19 cells resized for setup, 109 hold buffers), took the wires off
1,106 nets and routed again. Its first pass counted 2,603,874 violations
at 30%, with 17 GB of the swap file in use, and was stopped: the
extraction had run in the same session, and extract_parasitics drops the
router's patches from the database that it runs on, so every patch of the
block had become a violation. The stage now extracts in a session of its
own (flow/tcl/extract.tcl), and, since that repair path has not run yet,
it carries the routed block on unchanged. The misses above therefore
stand in the final block.

6 Final block
=============

make finish placed fill, wrote the final database, DEF, netlist and SPEF,
reported both modes on the extracted block and streamed the GDS.

::

   standard cells               109834
   flops                        30917
   clock tree buffers           4736
   fill and decap cells         163495
   taps and endcaps             7137
   macros                       10
   SLVT share of cells          5.0%
   standard cell area           19744.3 um2
   utilization                  51.1%

.. table:: Final timing by the flow's own report (one SPEF for both corners)

   ==============================  ==========  ==========
   Figure                          func        shift
   ==============================  ==========  ==========
   worst setup, SS (ps)            -16.8       +4415.9
   setup endpoints failing, SS     41          0
   worst hold, FF (ps)             -5.0        +1.8
   hold endpoints failing, FF      10          0
   worst hold, SS (ps)             +1.2        +32.0
   ==============================  ==========  ==========

The shift mode's figures are the scan chains and the APB clock, whose
period is long. The flow's report lists 108 slew, capacitance or fanout
violators in the func mode. The GDS is 199 MB; the register files stay
empty cells in it. The finish stage wrote 234 VSS and 216 VDD feed points
where the top's assumed M8 straps cross the block's M7 straps, and they
equal the configuration's [power] sources. The picture runs/route.png is
this block.

7 Whole sign-off run
====================

make signoff NUM_CORES=14 ran the own checks beside
``signoff run signoff/c2c_gateway.toml -j 10 --record`` on the final block
of commit f1257b1's configuration, in 50 minutes:

::

   SIGNOFF FAIL c2c_gateway (not signed off): 22 passed; failed: rtl,
   structure, crossings, slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

.. table:: Checks of the whole run

   ==============  =======  ===============================================
   Check           Verdict  What it found
   ==============  =======  ===============================================
   lock            pass     2 of 2
   design, bench   pass     14 of 14 and 16 of 16; 12 runs, four throughput
                            figures at 1, latency 3 in and 4 out
   coverage        pass     99.8% of lines, 98.5% of branches
   mutants         pass     29 of 30 caught (96.7%)
   gatesim         pass     24 of 24 on the synthesized and final netlists
   equiv           pass     6 of 6, final netlist against synthesis
   rtl             fail     3 of 6: 946 RTL registers and 851 netlist
                            registers without partner, so 32 outputs, 2,610
                            next states and 51 register file inputs are
                            unproved (points.txt lists them as unmatched)
   structure       fail     4 of 6: 63 constant outputs and 82 unread inputs
                            not listed
   crossings       fail     5 of 6: the shift-mode reset entry matched
                            nothing, since sign-off searches that mode for
                            scan chains alone
   size            pass     2 of 2
   placement       pass     4 of 4
   macros, grid    pass     7 of 7 each
   routing         pass     6 of 6, no router marker, open, short or wire
                            outside the die
   power           pass     123.1 mW (register files 83.9 mW, clock 11.7 mW)
   ir              pass     2.37% (16.6 mV) from the 450 feed points
   drc             pass     3 of 3, no marker (52,702 stock markers)
   lvs             pass     7 of 7 (metal and vias traced to the cells' pins;
                            no device extraction for ASAP7)
   parasitics      pass     3 of 3
   corners         pass     11 of 11
   slack           fail     33 of 36: setup func SS -7.2 ps (40 endpoints,
                            -100.4 ps in all); hold func and shift FF
                            -2.7 ps (5 endpoints)
   clocks          fail     14 of 16: clock pin slew at TT up to 129.8 ps on
                            298 of 30,917 flops, against ASAP7's 60 ps
   electrical      fail     7 of 13: slew over 320 ps on 108 pins at SS,
                            5 at TT and 18 at FF, in both modes
   sdc             pass     21 of 21
   constrained     pass     19 of 19
   exceptions      pass     3 of 3
   goals           pass     4 of 4
   ==============  =======  ===============================================

Sign-off's setup slack is 9.6 ps better than the flow's own report of the
same block (-16.8 ps) and its hold slack 2.3 ps better (-5.0 ps). The
figures: clock insertion 419.2 ps at SS, clock skew 111.1 ps, port skew
41.9 ps (limit 47 ps), 1,305,379 um of wire and 1,526,698 vias.

The own checks ran beside it on the final block: the scan chain trace and
shift simulation (9 chains, 30,917 flops), the four-state simulation (3 of
3 runs) and the layout targets (13 items) passed; clock-arrival failed
(port registers of clk_core up to 525.9 ps at SS against the plan's
500 ps) and placed-cells failed (90,428 against 50,000 within 10%).

After the run, the configuration lists each group of unread inputs and
constant outputs with the section of the specification that makes it so,
and drops the shift-mode reset entry (commit b93f313). On run 09's final
block, ``--only structure`` then passed 7 of 7 items and ``--only
crossings`` 5 of 5. The rtl, slack, clocks and electrical failures stand
in signoff/pending.

8 Run 10: the ECO stage's repair on run 09's routed block
=========================================================

The ECO scripts of commit cd70c5e were run by hand on run 09's routed
database (5_2_route.odb), since make would have redone the clock tree
stage for the change of commit 3984324. Extraction in its own session
gave the same misses as in section 5 (-16.8 ps setup at SS, -5.0 ps hold
at FF, 108 electrical violators). The repair inserted 14 buffers on 11
nets for slew, resized 19 cells for setup and inserted 99 hold buffers
for 108 endpoints, and 3,300 nets lost their wires.

The first route of those nets stopped at half of its first pass with
DRT-1231 on two D pins of ib's beat side store (u_ib.beat_side[52] and
[4100], on one net that the repair had not touched); the second, with that
net's wires taken off, stopped on a third (u_ib.beat_side[4501]). The
third, with both nets' wires taken off, routed in 23 minutes (peak
47.5 GB) to no violation:

::

   0th optimization iteration   2273 violations
   1st optimization iteration     77 violations
   2nd optimization iteration     50 violations
   later passes                    9, 9, 0 violations
   router violations 0, antenna violations 0, nets without wires 0

finish.tcl then gave 109,947 standard cells, 51.2% utilization and SLVT
5.0%. The GDS and the flow's final reports were not made for this block.
``signoff run --only slack,electrical`` on it (PARTIAL, both open):

.. table:: Sign-off timing before and after the ECO repair

   ==============================  ==============  ==============
   Figure                          run 09          run 10
   ==============================  ==============  ==============
   worst setup, SS (ps)            -7.2            -0.4
   setup endpoints failing, SS     40              1
   worst hold, FF (ps)             -2.7            met
   slew pins over, SS / TT / FF    108 / 5 / 18    6 / 5 / 6
   ==============================  ==============  ==============

The one setup miss is a register file read into a clock gate enable of
ob's side store (u_tracker.u_copy_a rdata_out[58] to
u_ob.g_side[108].u_clock_gate), on the register file's typical-only
timing view. The slew misses left are the inputs of two gates on one net
(_105196_/A1, _110120_/A1), up to 357 ps at SS. The whole sign-off was
not run on this block.

9 Next
======

- Offer hold repair the RVT delay cells (done in commit 3984324, not run)
  and run the clock tree stage onward again: fewer cells for the router,
  whose peak of 47.7 GB is over the machine's memory.
- Size the tree's leaves for ASAP7's 60 ps clock pin slew at TT.
- Run make signoff at the current flow: the ECO stage's repair took
  run 09's block to -0.4 ps setup and 6 slew pins (run 10); the last
  slew net and setup path need their own fix.
- Keep flop names through synthesis so that sign-off's rtl check can pair
  the registers.
