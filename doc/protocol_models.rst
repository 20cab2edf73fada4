=======================
Protocol model results
=======================

1 Models
========

Two Murphi models check the gateway's message protocol and its allocation
and completion pipeline. Both are checked with rumur by ``make model``, which
runs every case of ``model/run.sh`` outside CI.

The message model (``c2c_messages.m``) holds two remote requesters, the
link in both directions, the gateway with 2 tracker entries, 1 write line,
the snoop data buffer and one slot of the resend store, and one home node
that owns one line and has a local requester of its own. The requesters
send ReadUnique, CleanUnique, WriteBackFull (a copy-back write) and
WriteUniqueFull (a non-copy-back write). The remote side and the home node
send every message that the interface specification allows, in any order,
and every receiver treats a message that its state does not expect as an
error.

Ownership and data of the home node's line are followed as well. The
remote socket keeps one copy of the line (invalid, unique clean or unique
dirty), and a ReadUnique or WriteBackFull may be sent to the line when that
copy allows it. Any request may instead go to some other line, which
carries no ownership. Read data and snoops reach the requester on separate
channels of the remote socket, so a snoop can overtake data already placed
on the link. The requester sends its own CompAck on the link once it has
its completion, and the gateway passes it to TXRSP. Copy-back data leaves
the requester in the state it holds when it is sent, so a write-back whose
line was snooped away carries state I. The home node keeps memory and
records whether memory holds the latest value of the line. Its local
requester takes the line after every snoop of the remote socket, and its
writes make any dirty copy still on its way stale.

The message model checks the following:

- every entry and line is freed exactly once, and no mesh response is
  restored to an entry that has been freed or reallocated
- write data reaches the home node once, and CompAck once
- no snoop overtakes the completion of its line
- the line never has a local and a remote owner at once
- the home node never hands out stale data, and a dirty write-back never
  carries data older than memory's
- no RetryAck reaches a request that was sent with AllowRetry 0
- the P-credit counts hold, and nothing deadlocks
- with the tracker reserve on, the entries that class 1 holds, together
  with those owed to its outstanding P-credits, never exceed the tracker
  size less the reserve plus one (241 of 256 entries at full size)

The pipeline model (``c2c_alloc_pipeline.m``) follows the allocation and
completion pipeline cycle by cycle with 4 entries in 2 groups: the free
vector, the two prepared indices and their two-stage search, the 2:1
allocation select, the free count, the response and data restore stages, the
link placement and TXDAT events, and the completion stage that merges them.
The search is modelled in two forms. In the first, stage 1 picks a group from
the group flags and stage 2 picks an entry of that group in the next cycle.
In the second (the snapshot form), all free entries of the lowest flagged
group are moved into a snapshot register when the previous snapshot drains,
and one entry per cycle is picked from it. The model checks that no entry is
handed out twice or lost, that F equals the free entries less the frees not
yet counted, that an entry is freed in the cycle its last part arrives and
never earlier, and how long a request can wait at the allocator.

2 Results
=========

The models pass with the rules of section 4. Passing runs use 2 threads,
and their times vary with the load of the machine. Cover statements
confirm that the cases of interest are reached. Among them are RespSepData
and DataSepResp at the completion stage in one cycle, three frees in one
cycle, write lines full while a snoop waits, P-credit requests of both
origins, read data of the line placed on the link and not yet at the
requester, a snoop taking the line from a requester whose WriteBackFull is
on its way, dirty copy-back data of the line at the home node, and a
resend slot that waits for the home node's PCrdGrant and sends its request
again.

The reserve case judges class 1 on F - R as the interface specification's
section 11.1 does, with a request accepted only while F - R is at least the
reserve and a grant only while it is one more. It runs with 3 tracker
entries, because at 2 a class 1 grant would need F - R of 3 and a retried
class 1 request would never be granted, which its cover of a class 1
request sent again on a gateway P-credit would show. Under the reserve the
tracker cannot fill at this size, since class 0 has only WriteBackFull and
one write line, so the cover of a full tracker looks for class 1 at its
limit instead.

The passing runs below are from one run of ``model/run.sh all``.

.. table:: Passing runs

   =================  ============================================  ==========  ======
   Case               Configuration                                 States      Time
   =================  ============================================  ==========  ======
   messages           as specified, with the rules of section 4     2,391,241   29 s
   eco_reserve        as above with 3 entries, class 1 accepted     4,623,628   93 s
                      with F - R of 2 or more and granted with
                      3 or more (the tracker reserve at 2 of 3)
   pipeline           4 entries in 2 groups, first search form,     1,225,477   66 s
                      F one cycle behind the frees
   pipeline_snapshot  as above, snapshot form, F without lag        1,302,511   66 s
   =================  ============================================  ==========  ======

Each case below puts one rule back to the form that the model rejects and
fails with the message given. Some also turn off a check that would fail
first, to reach the later outcome. The cases run on one thread, so that
each gives the same shortest trace every time. ``model/run.sh check`` and
``model/run.sh counterexamples`` run either group alone. The figures are
from the same run as the passing runs.

.. table:: Failing runs

   =====================  ==========================================  =================================  ========  =====
   Case                   Rule                                        Failure                            States    Time
   =====================  ==========================================  =================================  ========  =====
   cx_ack_placed          gateway makes CompAck when the last beat    line owned by a local and a        34,681    1 s
                          is placed (ACK_FROM_REMOTE 0)               remote requester at once
   cx_copyback_stale      copy-back data sent after the gateway's     line handed out with stale data    179,400   3 s
                          own DBIDResp (COPYBACK_AFTER_DBID 0)
   cx_copyback_overwrite  as above, hand-out check off                stale write-back overwrote newer   528,850   12 s
                                                                      data
   cx_resend_retry        request on a gateway P-credit sent with     RetryAck for a request sent with   106,653   2 s
                          AllowRetry 1, home RetryAck passed on       AllowRetry 0
                          (RESEND_STORE 0)
   cx_rsd_restored        gateway CompAck, read freed when            CompAck before the completion is   3,167     <1 s
                          RespSepData is restored                     on the link
   cx_rsd_snoop           as above, CompAck check off                 snoop overtook the completion      11,231    <1 s
   cx_grant_claim         R rises at a home node's PCrdGrant          P-credit request waits at the      9,108     <1 s
                                                                      head of link_rx
   cx_grant_deadlock      as above, invariants off                    deadlock                           59,894    2 s
   cx_data_late           remote may send a P-credit request before   deadlock                           23,972    <1 s
                          the write data it owes
   cx_dbid_order          home RetryAck of a write placed freely      DBIDResp the requester does not    1,615     <1 s
                                                                      expect
   cx_snoop_line          snoop data takes a write line               deadlock                           310,436   6 s
   cx_reserve_f_only      reserve at 2 of 3 entries, class 1          class 1 entries and P-credits      34,321    1 s
                          accepted and granted with F of 2 or more,   exceed the reserve limit
                          R not counted (RESERVE_RULE 0)
   cx_search              stage 1 flags a group that stage 2 is       allocation stalled with entries    320       <1 s
                          emptying                                    free
   broken_free            read freed on its last beat                 response for an unallocated entry  3,117     <1 s
   broken_merge           each completion update judged alone         finished entry left allocated      22,653    1 s
   =====================  ==========================================  =================================  ========  =====

3 Counterexamples
=================

Each sequence below comes from a trace of the model, written as events at
the ports. Each becomes a testbench case, which must show the outcome
given by the fixed rule.

3.1 RespSepData overtaken by a snoop
------------------------------------

This case needs the gateway's own CompAck of the earlier rules.

1. The remote side sends ReadUnique with ExpCompAck 1, and the gateway
   accepts it into entry 0.
2. The home node answers with RespSepData, then two DataSepResp beats.
3. The gateway restores RespSepData, which then waits in the restored
   response source (for example behind other restored responses).
4. Both beats are restored and placed on link_tx.
5. The entry is freed, since RespSepData has been restored, and the
   gateway's CompAck leaves on TXRSP.
6. The home node takes CompAck and snoops the line.
7. The snoop is placed on link_tx ahead of the RespSepData.

The first fix made a read entry wait until its RespSepData had been placed
in a link container. With the requester's own CompAck (section 3.8) the
home node cannot snoop before the requester has its RespSepData, and the
message model also passes with the entry freed on restore (RSD_PLACED at 0,
2,392,801 states). The placed rule stays in the specification, section
7.7. The test holds the restored response source back and checks that
RespSepData precedes the snoop on link_tx.

3.2 Home node P-credit counted late
-----------------------------------

1. Requester A sends WriteBackFull with AllowRetry 1. The gateway accepts
   it (entry 1, line 0).
2. The home node answers with RetryAck. The gateway restores it and frees
   entry 1 and line 0 at once, because a copy-back write has sent no data.
   R stays 0.
3. Requester B sends WriteBackFull with AllowRetry 1. F is 2 and LF is 1,
   both above R, so B takes entry 0 and line 0.
4. The home node's PCrdGrant is passed on and R becomes 1, above LF (0).
5. A receives RetryAck and the grant and sends its request again with
   AllowRetry 0. It waits at the head of link_rx for a free line, which the
   claim of section 7.2 rules out.
6. With the invariants off, the home node answers B with CompDBIDResp,
   which is passed on with line 0 as DBID. B's data follows A's request on
   the link, so line 0 is never freed.

The same rule also lets R exceed F with no RetryAck on its way, when a
read is retried in place of A's write and B then holds both entries. With
the fixed rule R rises when the home node's RetryAck is restored (the cycle
in which it frees the entry or marks a write as waiting for its data), and
the passed PCrdGrant leaves R unchanged. B then gets RetryAck in step 3,
because LF is not above R.

3.3 P-credit request ahead of owed write data
---------------------------------------------

1. Requester A sends WriteUniqueFull. The gateway accepts it (entry 0,
   line 0) and sends its own DBIDResp.
2. The home node answers with RetryAck and PCrdGrant. Line 0 now waits for
   A's data, to drop it.
3. A sends its request again with AllowRetry 0 before sending the data,
   and requester B sends a request behind it.
4. A's request waits at the head of link_rx for a free write line, and A's
   data, which would free line 0, cannot enter the link behind it.

The fixed rule makes the remote side send the data of every write whose
DBIDResp it has received before it sends any request with AllowRetry 0.
Only non-copy-back writes reach this case, since a copy-back write owes no
data before the home node's DBIDResp.

3.4 DBIDResp after the home node's RetryAck
-------------------------------------------

1. Requester A sends WriteUniqueFull. The gateway accepts it and queues its
   own DBIDResp.
2. The home node answers at once with RetryAck. It is restored and placed on
   link_tx before the gateway's DBIDResp.
3. A receives a DBIDResp for a request that it already takes as retried, and
   if it has sent the request again it cannot tell which attempt the DBIDResp
   belongs to.

With the fixed rule the home node's RetryAck to a write is placed only after
the gateway's own DBIDResp for that write. The restored Comp of a write may
still precede the DBIDResp. Copy-back writes get no DBIDResp of the
gateway's own, so the rule concerns non-copy-back writes only.

3.5 Snoop data in a write line
------------------------------

1. Requester A sends ReadUnique to the line and requester B
   WriteUniqueFull. The gateway accepts both and sends B its own DBIDResp.
2. The home node retries B. The RetryAck is restored, and line 0 waits for
   B's data, to drop it.
3. A receives its data, sends CompAck and holds the line. The home node
   snoops it, and A answers with SnpRespData.
4. The snoop data reaches the head of link_rx and waits for a write line.
   A's next request fills the link, and B's data, which would free line 0,
   cannot follow.

This repeats the class of design review finding DR-04. With the snoop data
buffer of its own the model reaches the state in which every write line holds
data while a snoop waits, and drains it.

3.6 Search stage 1 reading a group being emptied
------------------------------------------------

1. Cycles 0 and 1: the search prepares entries 0 and 1 (group 0). In
   cycle 1 stage 1 picks group 0 again, because entry 1 is still free.
2. Cycle 2: a request takes entry 0. Stage 2 prepares entry 1, the last free
   entry of group 0, and stage 1 picks group 0 once more.
3. Cycle 3: stage 2 finds group 0 empty, so nothing is prepared.
4. Cycle 4: a request takes entry 1.
5. Cycle 5: a request finds no prepared index and stalls, although entries 2
   and 3 have been free throughout.

With free entries spread one per group this repeats every other cycle and
halves the allocation rate, which is the case of design review finding
DR-09. With the fixed rule stage 1 counts the group that stage 2 is reading
only if that group holds at least two free entries. The snapshot form avoids
the case as well, because it takes the next group in the cycle in which the
last entry of the snapshot is picked.

3.7 Completion updates judged one at a time
-------------------------------------------

1. Cycle 3: a write is allocated. Cycle 4: its DBIDResp arrives on RXRSP.
2. Cycle 6: its write data leaves on TXDAT and its Comp arrives on RXRSP.
3. Cycle 7: both updates reach the completion stage. Judged alone against the
   old state, neither completes the entry, and it is never freed.

The specification already merges all updates of a cycle (design review
finding DR-01). The testbench case sends Comp in the cycle in which the write
data leaves, and RespSepData in the container of the last read beat.

3.8 Snoop ahead of the read data in the remote socket
-----------------------------------------------------

1. Requester A sends ReadUnique to the line. The gateway accepts it into
   entry 0.
2. The home node answers with CompData. Both beats are restored and placed
   on link_tx, the entry is freed, and the gateway's own CompAck leaves on
   TXRSP.
3. The home node takes CompAck and snoops the line for its local requester.
   The snoop is placed on link_tx after the data.
4. Inside the remote socket the snoop reaches A before its data. A holds
   nothing yet and answers SnpResp with state I, which leaves on TXRSP.
5. The home node gives the line to the local requester as unique.
6. A's data arrives, and A holds the line unique as well.

With the fixed rule the gateway makes no CompAck. A sends CompAck on the
link once its data has arrived, and the gateway passes it to TXRSP, so a
snoop reaches A only when A holds the line and answers with it. The test
has the remote partner model hold CompAck back after the data, checks that
no CompAck for the read leaves on TXRSP before it arrives on link_rx, and
checks its restored TgtID and unchanged TxnID.

3.9 Copy-back data buffered ahead of the home node
--------------------------------------------------

1. Requester A has read the line with ReadUnique and written it, so it
   holds the line dirty. A sends WriteBackFull, and the gateway accepts it
   (entry 1, line 0) and sends its own DBIDResp.
2. A sends CopyBackWrData with state UD and gives up the line. The data
   waits in line 0, because the home node has not yet ordered the write.
3. The home node snoops the line before it handles the WriteBackFull. A
   holds nothing and answers SnpResp with state I.
4. The home node hands the line from memory to its local requester, but
   memory does not hold A's data (cx_copyback_stale).
5. With that check off, the local requester writes the line. The home node
   then answers the WriteBackFull with CompDBIDResp, and the gateway sends
   the buffered data on TXDAT with state UD. The home node writes it over
   the newer data (cx_copyback_overwrite).

With the fixed rule the gateway sends no DBIDResp for a copy-back write.
The home node's CompDBIDResp is passed on with the write line as DBID, and
A sends its data only then. A snoop that comes first finds A still holding
the line dirty and takes the data with the snoop response, and the write
data follows as CopyBackWrData with state I, which the home node does not
write. The test sends WriteBackFull, has the home partner model snoop the
line before it answers, and checks that nothing for the write appears on
link_tx before the home node's CompDBIDResp, which must carry the write
line as DBID.

3.10 RetryAck to a request sent with AllowRetry 0
-------------------------------------------------

1. Requester A sends WriteBackFull and takes line 0. Requester B sends
   WriteBackFull with AllowRetry 1, and the gateway retries it, because LF
   is not above R.
2. A's write completes and frees line 0. The gateway grants a class 0
   P-credit, and R becomes 1.
3. B sends its request again with AllowRetry 0 and the gateway credit bit
   at 1. It is accepted (entry 0, line 0) and sent on TXREQ with
   AllowRetry 1, since the home node has granted no credit for it.
4. The home node retries it. The RetryAck is restored and placed on
   link_tx, and B receives a RetryAck for a request that it sent with
   AllowRetry 0, which CHI does not allow.

With the fixed rule the request takes the resend slot that was reserved
with the grant, and the gateway grants only while a slot is free. The
gateway keeps the home node's RetryAck, takes the PCrdGrant that follows
it, and sends the request again on TXREQ with AllowRetry 0. The test runs
a home node that retries every first request while gateway credits are in
use. No RetryAck may reach link_tx for a request sent with AllowRetry 0,
and such a request must leave TXREQ a second time, with AllowRetry 0,
after the home node's PCrdGrant.

3.11 Class 1 request accepted on F alone
----------------------------------------

This case runs with the tracker reserve at 2 of 3 entries and the older
rule, which judged class 1 on F alone.

1. Requester A sends ReadUnique with AllowRetry 1 and requester B
   WriteUniqueFull. The gateway accepts both (entries 0 and 1, line 0),
   sends B its own DBIDResp, and B sends its data.
2. The home node retries A's read and answers B's write with CompDBIDResp,
   which is restored as Comp.
3. The RetryAck is restored, entry 0 is freed and R becomes 1, so F is 2
   and F - R is 1.
4. B's Comp is placed on link_tx and B goes idle, while entry 1 keeps the
   write until its data leaves on TXDAT.
5. B sends ReadUnique with AllowRetry 1. F is at the reserve of 2, and the
   older rule accepts it into entry 2.

Class 1 then holds entries 1 and 2 and is owed an entry for A's request,
which will be sent again with AllowRetry 0 on the home node's credit and
cannot be retried. That is all 3 entries against a limit of 2, and a
write-back arriving after A's request finds no entry.

With the fixed rule B's read meets F - R of 1 and is retried. At full size
the test is a class 1 request with AllowRetry 1 that arrives while F is 16
or more and F - R is below 16, and it must be retried. The reserve
revision's bench does this with class 1 credits kept by the remote side
(reserve_kept_grants), and its reference model checks every class 1
acceptance against F - R. No directed case sets R from a home node's
RetryAck at the threshold, as in this trace.

4 Changes to the specification
==============================

The rules below make both models pass, and the interface specification
has taken them as follows.

.. table:: Changes

   =======  ===================================================================
   Section  Change
   =======  ===================================================================
   7.2      Replace the sentence on how long a request with AllowRetry 0 waits.
            With the rules below F never falls below R, except by the entries
            of home-retried writes whose data has not arrived, and such a
            request finds an entry and, for a write, a line, apart from the
            lag of the counts. The claim that R never exceeds LF is dropped,
            because R also counts credits for reads.
   7.2      The gateway sends no DBIDResp of its own for a copy-back write.
            The requester sends the data after the home node's DBIDResp or
            CompDBIDResp, in the state it then holds.
   7.3      R rises by one when a home node's RetryAck is restored. A home
            node's PCrdGrant is passed on without changing R.
   7.3      The remote side sends again exactly the request that was retried,
            and sends the data of every write whose DBIDResp it has received
            before any request with AllowRetry 0.
   7.3      A request on a gateway P-credit is kept in a slot of the resend
            store. The home node's RetryAck for it is not sent on the link,
            the PCrdGrant that follows is taken by the slot, and the request
            is sent again with AllowRetry 0. The gateway grants only while a
            slot is free, and relies on each home node granting after its
            RetryAck.
   7.4      DBIDResp and CompDBIDResp of a copy-back write are sent on the
            link with the write line as DBID.
   7.6      A home node's RetryAck to a write whose two beats are already in
            frees the entry and the line at once, as does one to a copy-back
            write. The RetryAck of a non-copy-back write is placed after the
            gateway's own DBIDResp for that write.
   7.7      A read waits for its RespSepData to be placed in a link container,
            not only restored.
   7.7      The gateway makes no CompAck. The requester sends CompAck on the
            link once it has its completion, and the gateway passes it to
            TXRSP (sections 7.8 and 7.10).
   8        Add: RespSepData and a snoop to the same line, RespSepData first.
            Gateway DBIDResp and home RetryAck of one write, DBIDResp first.
            A copy-back write and a snoop to its line, data after the home
            node's DBIDResp. A home RetryAck for a request in a resend slot,
            kept and sent again.
   new      Allocation timing, given below.
   =======  ===================================================================

The allocation timing is as follows, for both forms of the search. A request
that reaches the allocator while F is at least 1 is allocated in that cycle,
unless two cycles earlier the search had no free entry to take beyond the one
it was taking, and it waits at most 2 cycles. With at least four free entries
(two prepared and two in the search vector) allocation therefore keeps one
request per cycle. An entry freed in cycle t can be handed out again from
cycle t+2 with the first form and from t+3 with the snapshot form. F may lag
the frees by one cycle, which is within the 2 cycles that section 7.2
allows.

5 Decisions
===========

The specification is silent on the points below, and the models take the
choice given.

- An entry may be allocated again as soon as it is freed, even before the
  home node has taken its CompAck, because CompAck and write data are
  addressed by the home node's DBID. The model checks that no response for
  the entry is still on its way when this happens.
- The remote side accepts the restored Comp of a write before the gateway's
  DBIDResp, as section 8 leaves that order free.
- The requester sends CompAck once all its read data and any RespSepData
  have arrived. CHI also lets it send CompAck on RespSepData alone, if it
  then holds back a snoop to the line until its data is in, and the model
  does not take that option.
- The remote socket acts as one requester node for the home node's line. It
  has at most one request to the line outstanding, sends ReadUnique to it
  only without a copy and WriteBackFull only with a dirty copy, and passes
  a dirty copy with its snoop response.
- A home node answers a copy-back write with CompDBIDResp only, as CHI
  requires, so the specification's DBIDResp row for copy-back writes is not
  reached. A home node's PCrdGrant follows its RetryAck, as section 7.3
  requires.
- The local requester takes the line after every snoop and gives it up
  when the home node opens a ReadUnique from the remote side. Its writes go
  through to memory and are ordered by the home node like any transaction
  to the line.
- In the first search form, a search starts when the prepared indices, plus
  any search in flight, less this cycle's allocation, number fewer than two.
  A result fills prepared register 0 first, and allocation takes register 0
  first. In the snapshot form, an entry is picked only while prepared
  register 1 is empty, and the snapshot is loaded from the search vector as
  it stands at the start of the cycle, so that entries freed in that cycle
  stay in the vector.
- A freed entry reaches the search vector in the cycle after the completion
  stage, with no bypass to the prepared registers.
- The restore stages update the completion state in the cycle after the flit
  is at the port. Link placements and TXDAT sends update it in the cycle
  after the container or flit is valid.

6 What the models leave out
===========================

Both models finish well within five minutes at the sizes above. The message
model was cut from three remote requesters to two when ownership, the
separate delivery channels and the resend store were added. With three
requesters it passed 66 million states in ten minutes without finishing.
Snoops limited to a line recorded at the remote socket and a fixed choice of
line still left 33 million states and 583 s, and leaving out CleanUnique as
well gave 16 million states and 264 s, too close to the limit. With two
requesters the tracker is exhausted only while a home-retried write waits
for its data, never by three requests at once, and at most two P-credits
are outstanding.

The message model has one home node with one PCrdType and one line that
carries ownership and data. Requests to other lines carry neither, and
CleanUnique and WriteUniqueFull never go to the line. Shared states,
snoop types other than an invalidating one, and a requester that sends
CompAck on RespSepData alone are not modelled. Responses reach the
requester as soon as they are placed, and only data and snoops have their
own delay inside the remote socket. The resend store has one slot of four,
so the matching of a grant to a slot by SrcID and PCrdType is not
exercised, and a home node that grants ahead of its RetryAck (not
supported) is not modelled. It leaves out ReadReceipt, reads and writes
without CompAck, Evict and partial writes. Write data and snoop data travel
as one flit of two beats, and each link container holds one flit, which is
the order that blocks most. Link credits, L-credits and the TXDAT priority
of snoop data are not modelled, so every transmit proceeds. The mesh
delivers in any order, and F, LF and R are exact, without the lag. Resets,
registers and the node map are left out.

The reserve case checks the acceptance half of the rule only. With two
requesters, one write line and one resend slot, a class 1 grant is made
only while R is 0 and at most one gateway credit is outstanding, so the
older grant rule (F alone) leaves the claims of class 1 within the limit
and the model cannot tell it from the fixed one. The margin of one entry
for grants serves a request and a grant decided in the same cycle, which
the model, taking one event at a time, does not have. Both are left to the
revision's bench (reserve_grant_at_16 and reserve_same_cycle). A
home-retried write still waiting for its data is counted once, by its
credit, because the data frees its entry ahead of the request sent again.

The pipeline model follows one entry at a time through its whole protocol,
and the others finish on a single update from either restore path. It has no
R or retry classes (a request with F at 0 is retried), no resend store, no
order of placement between sources, and no tracker macro contents. The
arrival of write data from the link is folded into the TXDAT event. The
tracker reserve of the ECO is checked only in the message model, scaled to
a threshold of 2 of 3 entries.
