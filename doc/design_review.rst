=====================================
Kinoite-C2C gateway: design review
=====================================

1 Scope
=======

The architecture plan was reviewed before any design work by reviewers
with no part in it, who had only the requirements and the plan. Each
finding below was shown with a failing case, and the plan was fixed
before the specification and RTL were written. No requirement was eased.

2 Findings
==========

The table gives each finding with its severity, the fix taken into the
plan and the specification, and the test or run that covers it. Bench
runs are named by their plusargs (section 12 of the plan lists them), and
flow runs by their record in runs/.

.. table:: Review findings

   =====  ========  =====================================  ======================================  ==========================================
   No.    Severity  Failing case                           Fix                                     Covered by
   =====  ========  =====================================  ======================================  ==========================================
   DR-01  high      DataSepResp beats free the entry       One completion stage merges both        Murphi pipeline model (broken_merge);
                    before a late RespSepData, which is    restore paths and frees an entry once,  bench runs test=forms (DataSepResp
                    then restored to the next owner        when its last part is done. CompAck     ahead of, behind and with RespSepData,
                                                           also waits for RespSepData.             under back-to-back allocation) and
                                                                                                   test=directed
   DR-02  high      DBIDResp before the write data         Data is released when both DBIDResp     bench runs test=workload and
                    releases an empty line, and            and its last beat are in. The entry is  test=forms (DBIDResp before and after
                    CompDBIDResp frees the entry before    freed after the data leaves.            the data, CompDBIDResp)
                    the data leaves
   DR-03  high      CleanUnique gets Comp but no CompAck   rsp_restore issues CompAck for          Murphi message model (cx_rsd_snoop);
                    is made, and a CompAck sent at once    dataless requests, and every CompAck    bench run test=snoop (CleanUnique
                    lets a snoop overtake the Comp         follows its completion onto the link.   against a snoop to the same line at
                                                                                                   full outbound rate)
   DR-04  high      Write-backs fill ib while home nodes   Eight ib lines (16 beats) are kept for  Murphi message model (cx_snoop_line);
                    hold them behind snoops, and snoop     snoop response data, which takes        bench run test=snoop (write-backs
                    data finds no line                     TXDAT ahead of write data.              against snoops while ib is full)
   DR-05  high      Read data counted stage by stage       Empty ingress queues are bypassed and   bench run test=workload (latency 3 in
                    takes 6 cycles against 5               read data reaches link_tx through a     and 4 out idle, 4 and 6 with one
                                                           bypass register when ob is empty.       container of back-pressure)
   DR-06  high      A home node's RetryAck cannot be       The RetryAck is restored and passed     Murphi message model (cx_grant_claim,
                    resent, and its PCrdGrant would look   on, the PCrdGrant passes the tracker    cx_data_late); bench runs test=retry
                    up entry 0                             by, and an entry is reserved for every  (a home node retries every first
                                                           P-credit outstanding.                   request) and test=directed
   DR-07  high      The reserve ECO as a compare only      Retry records and grants are kept by    Murphi message model (eco_reserve,
                    grants P-credits to retried reads,     class in the base. The ECO gates the    scaled to 2 of 2 entries); bench run
                    which then use up the reserve          retry decision and the second class's   test=retry (class 0 granted first).
                                                           grants.                                 The ECO revision's bench and timing
                                                                                                   are not yet run.
   DR-08  high      rst_core_n alone leaves the partner    The crosspoint and the link layer       bench runs test=core_reset and
                    credit counters out of step            share rst_core_n, and the core leaves   test=apb_reset (credits, activation,
                                                           reset with both mesh links in STOP.     first access after reset)
   DR-09  high      A free-vector search behind the        Two free indices are held ready and     Murphi pipeline model (cx_search);
                    allocation misses 943 ps at SS         refilled by a two-stage search, so the  bench run test=forms (entries freeing
                                                           allocation drives a 2:1 select.         below the prepared indices); placed
                                                                                                   timing at SS (runs 02 and 03, no alloc
                                                                                                   path among the worst)
   DR-10  medium    Byte enables and restored headers      Side stores in flops, and an outline    run 01 (31,000 flops against the
                    have no home in the macros, and the    set from the first synthesis.           plan's 17,000, outline 175.1 by
                    outline was too small                                                          280.8 um); doc/plan.rst section 5
   DR-11  medium    1,440 macro inputs need hold buffers   Pin channels about 15 um wide and the   not yet run: needs the clock tree and
                    in channels that were not sized        macro clocks on the register tree.      hold repair at FF. The channels are
                                                                                                   placed and held by make check.
   DR-12  medium    Each throughput figure measured        Both figures of one direction are       bench run test=workload (four FIGURE
                    alone passes a one-flit-per-container  measured in one window with both kinds  lines at 1.0000 over one window of
                    design                                 at full rate, and the receive queue     2,400 cycles)
                                                           covers the link credit loop.
   DR-13  medium    An IR check fed along every M7 strap   Sources where the top's M8 straps       not yet run: needs the routed block
                    shows little                           cross ours, at the stated pitch.        and signoff ir
   =====  ========  =====================================  ======================================  ==========================================

The Murphi case names refer to doc/protocol_models.rst, where each
counterexample is written out as a sequence of port events. The
counterexamples of its sections 3.1 to 3.6 are cases of the bench run
test=directed. That of section 3.7 (two completion updates in one cycle)
is reached by the other runs but not forced by a directed case.
