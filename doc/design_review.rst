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
   DR-01  high      DataSepResp beats free the entry       One completion stage merges both        Murphi pipeline model; bench run
                    before a late RespSepData, which is    restore paths and frees an entry once,  test=forms (DataSepResp ahead of,
                    then restored to the next owner        when its last part is done. CompAck     behind and with RespSepData, under
                                                           also waits for RespSepData.             back-to-back allocation)
   DR-02  high      DBIDResp before the write data         Data is released when both DBIDResp     bench runs test=workload and
                    releases an empty line, and            and its last beat are in. The entry is  test=forms (DBIDResp before and after
                    CompDBIDResp frees the entry before    freed after the data leaves.            the data, CompDBIDResp)
                    the data leaves
   DR-03  high      CleanUnique gets Comp but no CompAck   rsp_restore issues CompAck for          Murphi message model; bench run
                    is made, and a CompAck sent at once    dataless requests, and every CompAck    test=snoop (CleanUnique against a
                    lets a snoop overtake the Comp         follows its completion onto the link.   local ReadUnique at full outbound rate)
   DR-04  high      Write-backs fill ib while home nodes   Eight ib lines (16 beats) are kept for  Murphi message model; bench run
                    hold them behind snoops, and snoop     snoop response data, which takes        test=snoop (write-backs colliding with
                    data finds no line                     TXDAT ahead of write data.              snoops while ib is full)
   DR-05  high      Read data counted stage by stage       Empty ingress queues are bypassed and   bench run test=workload (latency lines,
                    takes 6 cycles against 5               read data reaches link_tx through a     idle and with one container of
                                                           bypass register when ob is empty.       back-pressure)
   DR-06  high      A home node's RetryAck cannot be       The RetryAck is restored and passed     Murphi message model; bench run
                    resent, and its PCrdGrant would look   on, the PCrdGrant passes the tracker    test=retry (a home node retries every
                    up entry 0                             by, and an entry is reserved for every  first request)
                                                           P-credit outstanding.
   DR-07  high      The reserve ECO as a compare only      Retry records and grants are kept by    bench run test=retry (class 0 granted
                    grants P-credits to retried reads,     class in the base. The ECO gates the    first); the ECO revision's bench and
                    which then use up the reserve          retry decision and the second class's   timing (not yet run)
                                                           grants.
   DR-08  high      rst_core_n alone leaves the partner    The crosspoint and the link layer       bench runs test=core_reset and
                    credit counters out of step            share rst_core_n, and the core leaves   test=apb_reset (credits, activation,
                                                           reset with both mesh links in STOP.     first access after reset)
   DR-09  high      A free-vector search behind the        Two free indices are held ready and     Murphi pipeline model; bench run
                    allocation misses 943 ps at SS         refilled by a two-stage search, so the  test=forms (entries freeing below the
                                                           allocation drives a 2:1 select.         prepared indices); placed timing at SS
   DR-10  medium    Byte enables and restored headers      Side stores in flops, and an outline    first synthesis flop count against the
                    have no home in the macros, and the    set from the first synthesis.           table by item in the plan, section 5
                    outline was too small
   DR-11  medium    1,440 macro inputs need hold buffers   Pin channels about 15 um wide and the   macro-pin hold at FF and channel overflow
                    in channels that were not sized        macro clocks on the register tree.      after the first clock tree (not yet run)
   DR-12  medium    Each throughput figure measured        Both figures of one direction are       bench run test=workload (four FIGURE
                    alone passes a one-flit-per-container  measured in one window with both kinds  lines in one window)
                    design                                 at full rate, and the receive queue
                                                           covers the link credit loop.
   DR-13  medium    An IR check fed along every M7 strap   Sources where the top's M8 straps       signoff ir with those sources (not yet
                    shows little                           cross ours, at the stated pitch.        run)
   =====  ========  =====================================  ======================================  ==========================================
