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
                    grants P-credits to retried reads,     class in the base. The ECO gates the    scaled to 2 of 3 entries); bench run
                    which then use up the reserve          retry decision and the second class's   test=retry (class 0 granted first);
                                                           grants.                                 the reserve revision's bench, run
                                                                                                   test=retry, cases reserve_threshold,
                                                                                                   reserve_refill, reserve_grant_at_16,
                                                                                                   reserve_kept_grants and
                                                                                                   reserve_same_cycle (no class 1 grant
                                                                                                   below F - R of 17, no class 1
                                                                                                   request below 16). The Murphi model
                                                                                                   judges F - R and fails class 1
                                                                                                   accepted on F alone
                                                                                                   (cx_reserve_f_only), but cannot tell
                                                                                                   the grant rules apart. Run 19's
                                                                                                   reserve revision: SIGNOFF PASS
                                                                                                   (record 19, section 6).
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
   DR-11  medium    1,440 macro inputs need hold buffers   Pin channels about 15 um wide and the   run 14 (register file clocks on leaf
                    in channels that were not sized        macro clocks on the register tree.      buffers of their own; routed with no
                                                                                                   violation; sign-off hold at FF
                                                                                                   +4.8 ps with every endpoint met,
                                                                                                   record 14); channels of 15.0 um held
                                                                                                   by make layout-check
   DR-12  medium    Each throughput figure measured        Both figures of one direction are       bench run test=workload (four FIGURE
                    alone passes a one-flit-per-container  measured in one window with both kinds  lines at 1.0000 over one window of
                    design                                 at full rate, and the receive queue     2,400 cycles)
                                                           covers the link credit loop.
   DR-13  medium    An IR check fed along every M7 strap   Sources where the top's M8 straps       sources at 450 crossings in the sign-off
                    shows little                           cross ours, at the stated pitch.        configuration (234 VSS, 216 VDD); run 14
                                                                                                   signoff ir: 2.35% (16.5 mV) at 119.5 mW
   =====  ========  =====================================  ======================================  ==========================================

The Murphi case names refer to doc/protocol_models.rst, where each
counterexample is written out as a sequence of port events. The
counterexamples of its sections 3.1 to 3.6 are cases of the bench run
test=directed. That of section 3.7 (two completion updates in one cycle)
is reached by the other runs but not forced by a directed case.

3 Second review
===============

A second reading of the plan and the requirements worked three cases
through the protocol rules. Each held for the plan as first written, and
each changed the architecture, so the specification, the reference model,
the Murphi message model and the RTL changed with it. The changed rules
were then worked through again in the same way, which gave DR-17 to
DR-23. DR-24, a fault of the plan's verification section found
afterwards, is added below them. The table gives them in the form of
section 2, with bench cases named as in the testbench.

.. table:: Findings of the second review and after it

   =====  ========  =====================================  ======================================  ==========================================
   No.    Severity  Failing case                           Fix                                     Covered by
   =====  ========  =====================================  ======================================  ==========================================
   DR-14  high      CompAck made when the last data beat   The gateway makes no CompAck. The       Murphi message model (cx_ack_placed);
                    is placed lets the home node snoop     remote requester's own CompAck comes    bench run test=snoop, case
                    the remote requester before its data   over the link and is passed to the      compack_after_line (the remote socket
                    arrives, since data and snoops take    home node with its target mapped back   delivers the snoop ahead of the data)
                    separate channels in the remote        (specification, section 7.7).
                    socket. Two caches then own the line.
   DR-15  high      Copy-back data buffered ahead of the   Copy-back writes get no DBIDResp of     Murphi message model (cx_copyback_stale,
                    home node's DBIDResp goes stale when   the gateway's own. The home node's      cx_copyback_overwrite); bench run
                    the home snoops the line meanwhile,    DBIDResp is passed on with the write    test=snoop, case copyback_snooped
                    and then overwrites newer data         line as DBID, and the requester sends
                                                           its data, in the state it then holds,
                                                           only after it (sections 7.2 and 7.4).
   DR-16  high      A request resent on the gateway's own  Own grants are limited to the slots of  Murphi message model (cx_resend_retry);
                    P-credit goes to the home node with    a 4-slot resend store. The gateway      bench run test=retry, cases resend_store
                    AllowRetry 1, and the home node's      keeps such a request, takes the home    and resend_edges
                    RetryAck would reach a requester that  node's RetryAck and PCrdGrant itself
                    sent it with AllowRetry 0              and sends it again with AllowRetry 0
                                                           (section 7.3).
   DR-17  high      Forwarded CompAcks need an RSP slot    A CompAck rides in the free bits of a   bench run test=workload (1,464 CompAcks
                    each, so a coherent workload fills     DAT flit on link_rx (sections 4.1 and   carried, four FIGURE lines at 1.0000);
                    only 0.8 of the link                   4.2).                                   test=directed, case carried_compack
   DR-18  high      A grant and an acceptance in one       Grants need F > R + 1 and LF > R + 1    bench run test=retry, case grant_race,
                    cycle leave R above LF, and a resent   (section 7.3).                          with F >= R asserted every cycle
                    copy-back waits at the head of the
                    receive queue ahead of the data that
                    would free a line
   DR-19  high      A write with ExpCompAck 1 is sent      ExpCompAck is passed through for every  bench run test=directed, case
                    with ExpCompAck 0, and its             request (section 7.2).                  write_compack
                    requester's CompAck then reaches a
                    home node that reused the DBID
   DR-20  medium    A node map write while a home node     Entries must be distinct and differ     bench run test=regs (node map writes for
                    has transactions outstanding sends     from LINK_ID, and change only while     home nodes with only snoops outstanding,
                    its CompAck nowhere or to another      their home node is idle (section 7.1).  MAP_MISS expected)
                    home node                              No hardware check.
   DR-21  medium    R raised only when a home-retried      R rises when the RetryAck is restored,  bench run test=retry
                    write's data arrives can fall below    as first specified (section 7.3).
                    zero when the resent request arrives
                    with that data
   DR-22  medium    A home node that sends PCrdGrant       Not fixed: the specification requires   open: a home node that does so is
                    ahead of its RetryAck leaves a resend  the grant after the RetryAck (section   outside the specification, so no test
                    slot waiting                           7.3).
   DR-23  medium    A P-credit returned or never used      The remote side uses every credit and   bench run test=core_reset, case
                    holds a resend slot, and a request on  PCrdReturn is not carried; a request    after_reset
                    the gateway's credit after a core      on the gateway's credit with no slot
                    reset finds none                       reserved is dropped with LINK_OP
                                                           (sections 7.2 and 7.3).
   DR-24  high      The bench reset its home nodes with    Home nodes keep running through         bench run test=core_reset, cases
                    rst_core_n. A read of line X holds     rst_core_n. Until software sets         late_after_reset (CompData, DataSepResp,
                    entry 5 at a core reset, entry 5 goes  CTRL.ENABLE, which it does once the     RespSepData, Comp, DBIDResp, RetryAck and
                    to a new read of line Y, and the late  home nodes send nothing more from       PCrdGrant dropped with STALE, then the old
                    CompData for X is restored as Y's      before the reset, the gateway grants    read's entry reused with its own line),
                    data.                                  no link_rx credit and drops every       enable_window and enable_set_only;
                                                           RXRSP and RXDAT flit with STALE         test=regs. Seen to fail on the RTL frozen
                                                           (sections 2.4, 4.3, 7.4, 7.5 and 9).    at eadc31f, and passes with the change.
   =====  ========  =====================================  ======================================  ==========================================

DR-14 replaces the CompAck rule of DR-03: the gateway no longer issues
CompAck for dataless requests, and the completion is ordered by the
requester's own CompAck instead.

The second reading also asked whether a P-credit could reserve a tracker
entry but no inbound buffer line, so that a write sent again with
AllowRetry 0 finds an entry and then waits at the head of the receive
queue for a line. It cannot, and no change was needed. A write with
AllowRetry 1 is accepted only while LF > R, and the gateway grants its
own credit only while LF > R + 1 (sections 7.2 and 7.3), so LF never falls
below the number of P-credits that the remote side will use for writes.
Bench run test=retry reached the case among its exhausted resources but
did not require it. Its case grant_lines now holds every write line with
most of the tracker free, so that writes are retried while reads are
accepted, and frees the lines one at a time while further writes arrive.
The run requires grants bound by the write lines and writes sent again
on them with four lines or fewer free, and the reference model fails any
write accepted with LF at or below R and any grant without its margin.
