=======================
Protocol model results
=======================

1 Models
========

Two Murphi models check the gateway's message protocol and its allocation
and completion pipeline. Both are checked with rumur by ``make model``, which
runs ``model/run.sh`` outside CI.

The message model (``c2c_messages.m``) holds three remote requesters, the
link in both directions, the gateway with 2 tracker entries, 1 write line and
the snoop data buffer, and one home node owning one line. The remote side
and the home node send every message that the interface specification
allows, in any order, and every receiver treats a message that its state does
not expect as an error. It checks that every entry and line is freed exactly
once, that no mesh response is restored to an entry that has been freed or
reallocated, that write data reaches the home node once, that CompAck is sent
once and only after the completion is on the link, that no snoop overtakes
the completion of its line, that the P-credit counts hold, and that nothing
deadlocks.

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

The models pass with the rules of section 4. The runs below were made with
2 threads, and the times vary with the load of the machine. Cover statements
confirm that the cases of interest are reached (RespSepData and DataSepResp
at the completion stage in one cycle, RespSepData in the container of the
last beat, three frees in one cycle, write lines full while a snoop waits,
P-credit requests of both origins).

.. table:: Passing runs

   =================  ============================================  ==========  ======
   Case               Configuration                                 States      Time
   =================  ============================================  ==========  ======
   messages           as specified, with the rules of section 4     3,404,654   52 s
   eco_reserve        as above, class 1 accepted and granted only   3,385,294   57 s
                      with F at 2 (the tracker reserve at 2 of 2)
   pipeline           4 entries in 2 groups, first search form,     1,225,477   82 s
                      F one cycle behind the frees
   pipeline_snapshot  as above, snapshot form, F without lag        1,302,511   88 s
   =================  ============================================  ==========  ======

Each case below puts one rule back to the form that the model rejects and
fails with the message given. They are repeated by ``model/run.sh
counterexamples``.

.. table:: Failing runs

   ==================  ===============================================  =====================================
   Case                Rule                                             Failure
   ==================  ===============================================  =====================================
   cx_rsd_restored     read freed when RespSepData is restored          CompAck before the completion is on
                                                                        the link
   cx_rsd_snoop        as above, CompAck check off                      snoop overtook the completion
   cx_grant_claim      R rises at a home node's PCrdGrant               R exceeds F with no RetryAck pending
   cx_grant_deadlock   as above, invariants off                         deadlock
   cx_data_late        remote may send a P-credit request before the    deadlock
                       write data it owes
   cx_dbid_order       home RetryAck of a write placed freely           DBIDResp the requester does not
                                                                        expect
   cx_snoop_line       snoop data takes a write line                    deadlock
   cx_search           stage 1 flags a group that stage 2 is emptying   allocation stalled with entries free
   broken_free         read freed on its last beat                      response for an unallocated entry
   broken_merge        each completion update judged alone              finished entry left allocated
   ==================  ===============================================  =====================================

3 Counterexamples
=================

Each sequence below comes from a trace of the model, written as events at
the ports. Each becomes a testbench case, which must show the outcome
given by the fixed rule.

3.1 RespSepData overtaken by a snoop
------------------------------------

1. The remote side sends ReadUnique with ExpCompAck 1, and the gateway
   accepts it into entry 0.
2. The home node answers with RespSepData, then two DataSepResp beats.
3. The gateway restores RespSepData, which then waits in the restored
   response source (for example behind other restored responses).
4. Both beats are restored and placed on link_tx.
5. The entry is freed, since the specification asks only that RespSepData
   be restored, and CompAck leaves on TXRSP.
6. The home node takes CompAck and snoops the line for a local requester.
7. The snoop is placed on link_tx ahead of the RespSepData.

The fixed rule makes a read entry wait until its RespSepData has been placed
in a link container. The test holds the restored response source back and
checks that RespSepData precedes the snoop on link_tx and that CompAck
follows the container that carries it.

3.2 Home node P-credit counted late
-----------------------------------

1. Remote requester A sends WriteBackFull with AllowRetry 1. The gateway
   accepts it (entry 0, line 0) and sends its DBIDResp. A sends both beats.
2. The home node answers with RetryAck and holds its PCrdGrant.
3. The gateway restores the RetryAck. Entry 0 and line 0 are freed, the data
   is dropped, and R stays 0.
4. Requester B sends WriteBackFull with AllowRetry 1. F is 2 and LF is 1,
   both above R, so B takes line 0.
5. The home node's PCrdGrant is passed on and R becomes 1, above LF (0).
6. A sends its request again with AllowRetry 0 before B's DBIDResp reaches
   the remote side. It waits at the head of link_rx for a free line.
7. B's write data follows A's request on the link, so line 0 is never freed.

The same order with a read shows R above F with no RetryAck on its way, which
the specification's claim in section 7.2 rules out. With the fixed rule R
rises when the home node's RetryAck is restored (the cycle in which it frees
the entry or marks a write as waiting for its data), and the passed
PCrdGrant leaves R unchanged. B then gets RetryAck in step 4, because LF is
not above R.

3.3 P-credit request ahead of owed write data
---------------------------------------------

1. Requester A sends WriteBackFull. The gateway accepts it (entry 0,
   line 0) and sends its DBIDResp.
2. The home node answers with RetryAck and PCrdGrant. Line 0 now waits for
   A's data, to drop it.
3. A sends its request again with AllowRetry 0 before sending the data.
4. The request waits at the head of link_rx for a free write line, and the
   data that would free line 0 is behind it.

The fixed rule makes the remote side send the data of every write whose
DBIDResp it has received before it sends any request with AllowRetry 0.

3.4 DBIDResp after the home node's RetryAck
-------------------------------------------

1. Requester A sends WriteBackFull. The gateway accepts it and queues its own
   DBIDResp.
2. The home node answers at once with RetryAck. It is restored and placed on
   link_tx before the gateway's DBIDResp.
3. A receives a DBIDResp for a request that it already takes as retried, and
   if it has sent the request again it cannot tell which attempt the DBIDResp
   belongs to.

With the fixed rule the home node's RetryAck to a write is placed only after
the gateway's own DBIDResp for that write. The restored Comp of a write may
still precede the DBIDResp.

3.5 Snoop data in a write line
------------------------------

1. Requester A sends CleanUnique and requester B WriteBackFull. The home
   node snoops the line, and the remote side answers with SnpRespData behind
   B's request.
2. B's write takes the last write line, and the gateway sends its DBIDResp.
3. The snoop data reaches the head of link_rx and waits for a write line.
   B's data, which the line waits for, is behind it.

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
   7.3      R rises by one when a home node's RetryAck is restored. A home
            node's PCrdGrant is passed on without changing R.
   7.3      The remote side sends again exactly the request that was retried,
            and sends the data of every write whose DBIDResp it has received
            before any request with AllowRetry 0.
   7.6      A home node's RetryAck to a write whose two beats are already in
            frees the entry and the line at once.
   7.7      A read waits for its RespSepData to be placed in a link container,
            not only restored. CompAck follows that container.
   7.9      A home node's RetryAck to a write is placed after the gateway's
            own DBIDResp for that write.
   8        Add: RespSepData and a snoop to the same line, RespSepData first.
            Gateway DBIDResp and home RetryAck of one write, DBIDResp first.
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
model has one address, one home node with one PCrdType, and the opcodes
ReadUnique, CleanUnique and WriteBackFull. It leaves out ReadReceipt, reads
and writes without CompAck, Evict, WriteUnique and partial writes. Write data
and snoop data travel as one flit of two beats, and each link container holds
one flit, which is the order that blocks most. Link credits, L-credits and the
TXDAT priority of snoop data are not modelled, so every transmit proceeds.
The mesh delivers in any order, and F, LF and R are exact, without the lag.
Resets, registers and the node map are left out.

The pipeline model follows one entry at a time through its whole protocol,
and the others finish on a single update from either restore path. It has no
R or retry classes (a request with F at 0 is retried), no order of placement
between sources, and no tracker macro contents. The arrival of write data
from the link is folded into the TXDAT event. The tracker reserve of the ECO
is checked only in the message model, scaled to a threshold of 2 of 2
entries.
