===========================================================
Kinoite-C2C gateway: interface and behaviour specification
===========================================================

1 Design
========

The c2c_gateway block is the home side of one chip-to-chip link. Requests
from the remote socket arrive in 512-bit link containers, each takes an
entry of a 256-entry tracker, and each enters the on-die CHI issue F mesh
under the gateway's node ID with the entry index as transaction ID. Mesh
responses and read data index the tracker, regain the remote requester's
source and transaction IDs, and leave in link containers together with
snoops from the home nodes. Snoop responses and write data from the remote
side go the other way.

Full remapping by tracker index makes every mesh-side SrcID and TxnID pair
unique by construction, as the reference on CHI transaction ID remapping
across chip-to-chip links requires of the destination chip (section
"SrcID and TxnID Combination Uniqueness Requirements").

The far end of the link is a sister block of the same design family on the
remote socket. Where the link needs a rule that CHI does not give (the
gateway's own DBIDResp, P-credit distribution, the gateway credit bit),
this document states it, and the remote side must keep it.

2 Clocks and resets
===================

2.1 Clocks
----------

The block has two clocks, which are asynchronous to each other.

.. table:: Clocks

   =========  ========  ===================  ==================================
   Port       Domain    Frequency            Logic
   =========  ========  ===================  ==================================
   clk_core   core      1.06 GHz (943 ps)    link, mesh, tracker, buffers, CSR
   clk_apb    APB       100 MHz              APB slave and its handshake side
   =========  ========  ===================  ==================================

In the shift mode (scan_en and scan_mode at 1) both clocks run at 100 MHz.

2.2 Resets
----------

Both resets are asynchronous and active low. Each is synchronized by two
flip-flops in its own domain, and every flip-flop of the domain is reset
synchronously from the synchronizer's output. In scan_mode the
synchronizer is bypassed and the reset port drives the domain directly.

The timing of each reset is given below. Edges are rising edges of the
domain's clock.

.. table:: Reset timing

   ===========  ==================================================  ========
   Reset        Rule                                                 Cycles
   ===========  ==================================================  ========
   rst_core_n   minimum time asserted                                4
   rst_core_n   outputs at reset value after assertion, at most      3
   rst_core_n   core leaves reset after deassertion, at the edge     3rd
   rst_apb_n    minimum time asserted                                4
   rst_apb_n    outputs at reset value after assertion, at most      3
   rst_apb_n    APB domain leaves reset after deassertion, at edge   3rd
   ===========  ==================================================  ========

The first cycle after a reset is the cycle that follows the edge at which
the domain leaves reset.

2.3 What each reset does
------------------------

Each reset acts on its own domain only.

rst_core_n resets the tracker, the buffers' control state, every queue,
every credit counter, the link activation state machines and all core
registers. The link layer and the mesh crosspoint port are reset by the
same rst_core_n, because the credits held at either end of a link are only
consistent when both ends restart together. While the core domain is in
reset it drives link_tx_valid, link_rx_credit, every mesh flitv, every
flitpend, every lcrdv, mesh_txsactive, mesh_txlinkactivereq and
mesh_rxlinkactiveack at 0, and takes no
container and no flit. The APB bridge completes every access with
PSLVERR at 1, PRDATA at 0 and no effect, from at most 3 clk_apb cycles
after the core domain's outputs reach their reset values (at most 3
clk_core cycles after rst_core_n falls, section 2.2) until at most 3
clk_apb cycles after the core domain leaves reset. An access that the
core domain took before its reset has its effect, which the reset then
clears, and it can complete with PSLVERR at 0 up to the first of these
bounds.

The core domain leaves reset with both mesh links in STOP. In the first
cycle after reset it raises mesh_txlinkactivereq, and it answers
mesh_rxlinkactivereq as section 5.2 states. It grants its link_rx
credits only once software has set CTRL.ENABLE (section 2.4).

rst_apb_n resets the APB slave and its side of the handshake. The core
domain keeps running. A write whose request has reached the core domain
completes whole, and one whose request has not has no effect, so no
partial write reaches a core register. While the APB domain is in reset
apb_pready, apb_pslverr, apb_prdata and apb_irq are 0. A transfer that
is waiting when the APB domain leaves reset proceeds normally, and one may
start in the first cycle after reset.

2.4 Transactions taken before a core reset
------------------------------------------

Home nodes are not reset by rst_core_n, so they keep the transactions
that the gateway sent them before a core reset and may answer them after
it. Their responses and data name tracker entries that the reset has
freed and that new requests would reuse. The gateway therefore accepts
no new request until software has set CTRL.ENABLE, which every core reset
clears.

While CTRL.ENABLE is 0 the gateway grants no link_rx credit, so no
request, write data, snoop response or CompAck arrives from the link.
Every flit on RXRSP and RXDAT is taken and dropped, whatever its opcode
and TxnID, and sets ERR_STATUS.STALE. Flits are taken at one per cycle on
each channel, so every flit that arrived before the write that sets
CTRL.ENABLE is dropped. Its L-credit is returned as usual, so the
crosspoint drains. A PCrdGrant dropped in this way is lost, and the home
node's count of the P-credit is the system's concern. Snoops on RXSNP are taken as usual and wait in
the snoop queue until the link grants link_tx credits, which it does only
after the first link_rx credit (section 4.3).

Software sets CTRL.ENABLE once the home nodes will send no further
response or data for transactions that the gateway sent before the reset. How that is known (a drain
acknowledgement of the system, or a wait longer than the home nodes'
longest response time) is the system's concern. A transaction whose
response or data was dropped is not completed, and a home node that waits
for its CompAck or snoop response must be recovered by the system.
CTRL.ENABLE can only be set. A write of 0 to it has no effect, and only
rst_core_n clears it. The gateway treats a response or data flit taken in
the cycle in which the write takes effect either way.

3 Ports
=======

Port names start with the prefix of their interface. The table below
lists every port with its edge of the block.

.. table:: Ports

   ======================  =====  ======  =====  ==============================================
   Port                    Dir    Width   Edge   Function
   ======================  =====  ======  =====  ==============================================
   clk_core                in     1       south  core clock
   clk_apb                 in     1       south  APB clock
   rst_core_n              in     1       south  core reset, asynchronous, active low
   rst_apb_n               in     1       south  APB reset, asynchronous, active low
   link_rx_valid           in     1       west   container valid
   link_rx_data            in     512     west   container
   link_rx_credit          out    1       west   one container credit returned per cycle at 1
   link_tx_valid           out    1       west   container valid
   link_tx_data            out    512     west   container
   link_tx_credit          in     1       west   one container credit granted per cycle at 1
   mesh_txsactive          out    1       east   1 whenever the core is out of reset
   mesh_rxsactive          in     1       east   not used
   mesh_txlinkactivereq    out    1       east   TX link activation request
   mesh_txlinkactiveack    in     1       east   TX link activation acknowledge
   mesh_rxlinkactivereq    in     1       east   RX link activation request
   mesh_rxlinkactiveack    out    1       east   RX link activation acknowledge
   mesh_txreq_flitpend     out    1       east   1 while the TX link is in RUN
   mesh_txreq_flitv        out    1       east   request flit valid
   mesh_txreq_flit         out    107     east   request flit
   mesh_txreq_lcrdv        in     1       east   L-credit
   mesh_txrsp_flitpend     out    1       east   1 while the TX link is in RUN
   mesh_txrsp_flitv        out    1       east   response flit valid
   mesh_txrsp_flit         out    59      east   response flit
   mesh_txrsp_lcrdv        in     1       east   L-credit
   mesh_txdat_flitpend     out    1       east   1 while the TX link is in RUN
   mesh_txdat_flitv        out    1       east   data flit valid
   mesh_txdat_flit         out    350     east   data flit
   mesh_txdat_lcrdv        in     1       east   L-credit
   mesh_rxrsp_flitpend     in     1       east   not used
   mesh_rxrsp_flitv        in     1       east   response flit valid
   mesh_rxrsp_flit         in     59      east   response flit
   mesh_rxrsp_lcrdv        out    1       east   L-credit
   mesh_rxdat_flitpend     in     1       east   not used
   mesh_rxdat_flitv        in     1       east   data flit valid
   mesh_rxdat_flit         in     350     east   data flit
   mesh_rxdat_lcrdv        out    1       east   L-credit
   mesh_rxsnp_flitpend     in     1       east   not used
   mesh_rxsnp_flitv        in     1       east   snoop flit valid
   mesh_rxsnp_flit         in     99      east   snoop flit
   mesh_rxsnp_lcrdv        out    1       east   L-credit
   apb_psel                in     1       south  APB4 select
   apb_penable             in     1       south  APB4 enable
   apb_pwrite              in     1       south  APB4 write
   apb_paddr               in     12      south  APB4 byte address
   apb_pwdata              in     32      south  APB4 write data
   apb_pstrb               in     4       south  APB4 write strobes
   apb_pprot               in     3       south  APB4 protection, not used
   apb_prdata              out    32      south  APB4 read data
   apb_pready              out    1       south  APB4 ready
   apb_pslverr             out    1       south  APB4 error
   apb_irq                 out    1       south  interrupt, level, in clk_apb
   scan_en                 in     1       south  scan shift enable
   scan_mode               in     1       south  scan test mode
   scan_in                 in     9       south  chains 0 to 7 in clk_core, chain 8 in clk_apb
   scan_out                out    9       south  chain outputs, 0 in the RTL
   ======================  =====  ======  =====  ==============================================

Every output is driven from a flip-flop, except scan_out after scan
insertion.

4 Link containers
=================

4.1 Slots
---------

A container carries four 128-bit slots, slot k in bits 128k+127 to
128k. Bits 3 to 0 of a slot give its type, and the flit follows from bit 4
upwards, least significant bit first. Unused bits are 0 when sent and are
ignored when received.

.. table:: Slot types

   ======  =====  =========================================================
   Code    Name   Contents
   ======  =====  =========================================================
   0       NONE   empty slot
   1       REQ    request flit in bits 110 to 4, gateway credit bit in 111
   2       RSP    response flit in bits 62 to 4
   3       SNP    snoop flit in bits 102 to 4
   4       DAT    data flit in bits 353 to 4 of this slot and the next two
   5-15    none   illegal
   ======  =====  =========================================================

A data flit fills three consecutive slots and starts at slot 0 or 1. The
two slots that it covers beyond its first carry no type code. Bits 383 to
354 of those three slots, counted from the first, are free of the flit and
carry a CompAck on link_rx, so that the CompAcks of coherent reads need no
slot of their own at full rate:

.. table:: CompAck carried beside a data flit (link_rx only)

   =======  ========  ===============================================
   Bits     Field     Meaning
   =======  ========  ===============================================
   354      valid     1 when the slots carry a CompAck
   361:355  TgtID     as in an RSP slot's CompAck
   373:362  TxnID     as in an RSP slot's CompAck
   377:374  QoS       as in an RSP slot's CompAck
   383:378  none      0
   =======  ========  ===============================================

A CompAck carried so is the CompAck flit with these fields and every other
field 0. On link_tx these bits are 0. A DAT slot whose opcode the gateway
does not carry is dropped together with its CompAck (section 7.8). A container
therefore holds either up to four single-slot flits, or one data flit and
one single-slot flit (in slot 3 when the data starts at slot 0, in slot 0
when it starts at slot 1).

Write data for a line that is not waiting for it (section 7.6) and snoop
response data whose TgtID is not in the node map (section 7.1) are dropped
and set their error flags, but the CompAck beside them is still sent on
TXRSP (section 7.8).

On link_rx the legal types are REQ, RSP and DAT. On link_tx the gateway
sends RSP, SNP and DAT.

4.2 Receive order
-----------------

Containers are taken in arrival order. From the container at the head of
the queue the gateway takes, in each cycle, at most one REQ, at most one
RSP and at most one DAT flit, each the lowest-numbered one of its type not
yet taken. A DAT flit that carries a CompAck is taken only once every RSP
slot of its container has been taken, and its CompAck is the RSP flit of
that cycle, so the CompAck follows the container's RSP slots. A flit is
taken only when the unit behind it can accept it (section 7). The container is retired, and its credit returned, once all
its flits have been taken. Flits of the next container wait until then,
so every flit of a container is handled before any flit of a later one.

A slot with an illegal type, a SNP slot, or a DAT type in slot 2 or 3 sets
ERR_STATUS.LINK_SLOT and is ignored. A DAT type in slot 0 or 1 covers the
next two slots whatever they hold.

4.3 Link credits
----------------

Link credits count containers. The receive queue holds 6 containers, so
the gateway grants 6 credits on link_rx_credit once CTRL.ENABLE is set
after a reset, one per cycle, the first within 2 cycles of clk_core after
the APB write that sets it has completed. It then returns one credit for each container retired. The link
layer must send a container only while it holds a credit.

On link_tx the gateway starts from no credit. The link layer grants its
credits with link_tx_credit pulses, one per cycle, at most 15 in total,
and must not grant any before it has seen the first link_rx_credit pulse
after reset. The gateway sends one container per credit and the link
layer returns the credit when it frees the container.

The credit loop to a link layer 1 mm away is 4 cycles (credit register,
link layer turn-around, container register, queue write), so 6 containers
give full rate with 2 cycles of margin.

5 Mesh channels
===============

5.1 Channels and flits
----------------------

The gateway is a request node on the mesh, with CHI issue F channels
TXREQ, TXRSP and TXDAT towards the crosspoint and RXRSP, RXDAT and RXSNP
from it. Data flits carry 256 bits of data. The flit formats are given in
section 6.

5.2 Link activation
-------------------

The TX link leaves reset in STOP. In the first cycle after reset the
gateway raises mesh_txlinkactivereq (ACTIVATE) and keeps it at 1. The TX
link is in RUN from at most 2 cycles after mesh_txlinkactiveack is first
seen at 1, and the flitpend outputs are 1 from then on. The crosspoint grants
L-credits on the TX channels in RUN only, and the gateway sends a flit
only in RUN and only with a credit. The gateway never starts a
deactivation.

The RX link leaves reset in STOP. When mesh_rxlinkactivereq is 1 and the
core is out of reset, the gateway raises mesh_rxlinkactiveack in the next
cycle, and the RX link is in RUN. The gateway then grants INGRESS_DEPTH
L-credits on each of RXRSP, RXDAT and RXSNP, one per cycle on each
channel, and after that one credit for each flit that leaves an ingress
queue. If mesh_rxlinkactivereq falls, mesh_rxlinkactiveack falls in the
next cycle and no further credit is granted. Deactivation is not otherwise
supported, and the link restarts only through rst_core_n.

Flitpend outputs are 1 while the TX link is in RUN. Flitpend inputs and
mesh_rxsactive are not used, and mesh_txsactive is 1 while the core is out
of reset.

5.3 L-credits
-------------

The gateway counts up to 15 L-credits on each TX channel. An L-credit
granted before a core reset takes effect is lost with the reset, and the
crosspoint, reset by the same rst_core_n, grants none again until the TX
link is in RUN. Each ingress
queue holds INGRESS_DEPTH flits (6 to 12, set in the top module), and the
L-credit loop closes within 6 cycles (credit register, crosspoint
turn-around, flit register, queue write), so full rate holds from a depth
of 6.

6 Flit formats
==============

Node IDs are 7 bits and transaction IDs 12 bits. Fields are listed from
bit 0 upwards. The same formats are used on the mesh and inside link
slots. Fields of CHI issue F that are not listed are not carried.

The request flit is given below (107 bits).

.. table:: REQ flit

   ============  ========  ====
   Field         Bits      Width
   ============  ========  ====
   QoS           3:0       4
   TgtID         10:4      7
   SrcID         17:11     7
   TxnID         29:18     12
   Opcode        36:30     7
   Size          39:37     3
   Addr          91:40     52
   NS            92        1
   AllowRetry    93        1
   Order         95:94     2
   PCrdType      99:96     4
   MemAttr       103:100   4
   SnpAttr       104       1
   ExpCompAck    105       1
   Excl          106       1
   ============  ========  ====

The response flit is given below (59 bits).

.. table:: RSP flit

   ============  ========  ====
   Field         Bits      Width
   ============  ========  ====
   QoS           3:0       4
   TgtID         10:4      7
   SrcID         17:11     7
   TxnID         29:18     12
   Opcode        34:30     5
   RespErr       36:35     2
   Resp          39:37     3
   FwdState      42:40     3
   DBID          54:43     12
   PCrdType      58:55     4
   ============  ========  ====

The snoop flit is given below (99 bits). Addr holds address bits 51 to 3.

.. table:: SNP flit

   ============  ========  ====
   Field         Bits      Width
   ============  ========  ====
   QoS           3:0       4
   SrcID         10:4      7
   TxnID         22:11     12
   FwdNID        29:23     7
   FwdTxnID      41:30     12
   Opcode        46:42     5
   Addr          95:47     49
   NS            96        1
   DoNotGoToSD   97        1
   RetToSrc      98        1
   ============  ========  ====

The data flit is given below (350 bits).

.. table:: DAT flit

   ============  ========  ====
   Field         Bits      Width
   ============  ========  ====
   QoS           3:0       4
   TgtID         10:4      7
   SrcID         17:11     7
   TxnID         29:18     12
   HomeNID       36:30     7
   Opcode        40:37     4
   RespErr       42:41     2
   Resp          45:43     3
   DBID          57:46     12
   CCID          59:58     2
   DataID        61:60     2
   BE            93:62     32
   Data          349:94    256
   ============  ========  ====

Opcodes use the CHI issue F encodings. The request opcodes that the
gateway carries, and their kinds and retry classes, are listed below.

.. table:: Request opcodes

   ===================  =====  ========  =====
   Opcode               Code   Kind      Class
   ===================  =====  ========  =====
   ReadShared           0x01   read      1
   ReadClean            0x02   read      1
   ReadOnce             0x03   read      1
   ReadNoSnp            0x04   read      1
   ReadUnique           0x07   read      1
   ReadNotSharedDirty   0x26   read      1
   CleanShared          0x08   dataless  1
   CleanInvalid         0x09   dataless  1
   MakeInvalid          0x0A   dataless  1
   CleanUnique          0x0B   dataless  1
   MakeUnique           0x0C   dataless  1
   Evict                0x0D   dataless  0
   WriteEvictFull       0x15   write     0
   WriteCleanFull       0x17   write     0
   WriteUniquePtl       0x18   write     1
   WriteUniqueFull      0x19   write     1
   WriteBackPtl         0x1A   write     0
   WriteBackFull        0x1B   write     0
   WriteNoSnpPtl        0x1C   write     1
   WriteNoSnpFull       0x1D   write     1
   ===================  =====  ========  =====

Response opcodes are SnpResp 0x01, CompAck 0x02, RetryAck 0x03, Comp
0x04, CompDBIDResp 0x05, DBIDResp 0x06, PCrdGrant 0x07, ReadReceipt 0x08,
SnpRespFwded 0x09 and RespSepData 0x0B. Data opcodes are SnpRespData 0x1,
CopyBackWrData 0x2, NonCopyBackWrData 0x3, CompData 0x4, SnpRespDataPtl
0x5, SnpRespDataFwded 0x6 and DataSepResp 0xB. Snoop opcodes are passed
on without being decoded.

Every transfer of data is a 64-byte line of two beats, DataID 0 and 2.
The link carries only requests with Size 6 (64 bytes), and the gateway
expects two beats for every read and every write.

7 Transactions
==============

7.1 Identifiers on each side
----------------------------

On the mesh the gateway uses its node ID, CTRL.NODE_ID, as SrcID, and the
tracker entry index (0 to 255, bits 11 to 8 at 0) as TxnID. On the link
it names itself by CTRL.LINK_ID. Home nodes have mesh node IDs 0 to 63,
and the node map gives each its link-side ID: every home node ID sent on
the link (SrcID of responses, data and snoops, and HomeNID of data) is
replaced by NODE_MAP[ID bits 5:0]. A link-side target ID received in a
snoop response is turned back into a mesh node ID by searching the node
map for the lowest index whose entry equals it. If no entry matches, the
flit is dropped and ERR_STATUS.MAP_MISS is set. The same search maps the
target of a CompAck from the link.

The node map entries must be distinct and differ from CTRL.LINK_ID, and
software may change an entry only while its home node has no transaction
outstanding through the gateway. Otherwise a snoop response or CompAck
that names the old link-side ID is dropped with MAP_MISS, or reaches
another home node, and a PCrdGrant of the gateway cannot be told from one
of a home node.

7.2 Requests
------------

Each REQ slot received is one request. A request with an opcode not in
the request opcode table is dropped and sets ERR_STATUS.LINK_OP.

The gateway holds F, the number of free tracker entries, LF, the number
of free write lines of the inbound buffer (of 56), and R, the number of
P-credits outstanding towards the remote side (section 7.3). A request
is accepted or retried as follows.

- AllowRetry 1: accepted when F > R, and for a write also LF > R.
  Otherwise the gateway answers with its own RetryAck and records one
  retried request of the request's class.
- AllowRetry 0: the request uses a P-credit. It is accepted when F >= 1,
  and for a write also LF >= 1, and R is then decreased by one. Otherwise
  it waits at the head of the receive queue until an entry (and line)
  frees. With the rules of section 7.3, F and LF fall below R only by the
  entries and lines of home-retried non-copy-back writes whose data has
  not yet arrived, and that data is on the link ahead of the request, so
  the wait ends once the counts have caught up. A request with AllowRetry
  0 and gateway credit bit 1 when no slot of the resend store is reserved
  (possible only after a core reset) is dropped and sets
  ERR_STATUS.LINK_OP.

F, LF and R may lag the frees of the last 2 cycles, so a request that
arrives when F − R is 2 or less may be retried or accepted. The order in
which free entries and lines are used is free.

Allocation keeps one request per cycle while at least four entries are
free, because two free indices are held ready and the search refills
them. A request that reaches the allocator while F is at least 1 waits at
most 2 cycles for a prepared index. An entry freed in cycle t can be
handed out again from cycle t+2.

An accepted request takes a free entry and, for a write, a free write
line. Its source ID, transaction ID and opcode are kept for the data path
and its source ID, transaction ID, line and kind for the response path.
The request is sent on TXREQ with these changes (a write with ExpCompAck
1 keeps it, since its requester now sends its own CompAck through the
gateway):

.. table:: Request sent on TXREQ

   ============  ===================================================
   Field         Value
   ============  ===================================================
   SrcID         CTRL.NODE_ID
   TxnID         entry index
   ExpCompAck    as received
   AllowRetry    1 if AllowRetry was 0 and the gateway credit bit 1
   PCrdType      0 if AllowRetry was 0 and the gateway credit bit 1
   other fields  as received
   ============  ===================================================

A request sent again from a resend slot (section 7.3) is the request as
first sent on TXREQ with AllowRetry 0 and PCrdType from the home node's
PCrdGrant.

Requests leave on TXREQ in the order in which they were accepted, except
that a request sent again from the resend store (section 7.3) leaves
ahead of any accepted request not yet sent.

Writes of class 0 (WriteBackFull, WriteBackPtl, WriteCleanFull and
WriteEvictFull) are copy-back writes; the other writes (WriteUnique and
WriteNoSnp) are non-copy-back writes.

For every accepted non-copy-back write the gateway sends its own DBIDResp
on the link at once: TgtID and TxnID are the request's SrcID and TxnID,
SrcID is CTRL.LINK_ID and DBID is the write line (0 to 55). Other fields
are 0. The remote side sends the two beats of write data with TxnID equal
to that DBID, without waiting for the home node.

For a copy-back write the gateway sends no DBIDResp of its own. The home
node's DBIDResp or CompDBIDResp is restored and sent on the link with the
write line as DBID (section 7.4), and the remote side sends its data only
after it. The requester thus chooses the data's state (CopyBackWrData
with its Resp) after the home node has ordered the write, as CHI
requires: a copy-back whose line was snooped away meanwhile arrives as
CopyBackWrData with Resp I and updates nothing. The gateway keeps no
addresses, so write data of a copy-back is never buffered ahead of the
home node's DBIDResp.

7.3 Retry and P-credits
-----------------------

The gateway's RetryAck on the link has TgtID and TxnID from the request,
SrcID CTRL.LINK_ID and PCrdType equal to the request's class. Other fields
are 0. Retried requests are counted in two classes, class 0 for
write-backs and evictions and class 1 for the rest.

While a retried request is counted, F > R + 1, LF > R + 1 and one of the
4 slots of the resend store is neither reserved nor in use, the gateway
grants one P-credit per cycle: a PCrdGrant on the link with SrcID
CTRL.LINK_ID, TgtID 0, TxnID 0 and PCrdType 0 if a class 0 request is
counted, else 1. Other fields are 0. The count of that class falls by
one, R rises by one and one free slot of the resend store is reserved.
The margin of one lets a request be accepted in the same cycle as a grant
without taking the entry or line that the grant promises. F >= R
therefore holds at all times, apart from the home-retried writes of
section 7.2, and LF is never below the number of P-credits that the
remote side will use for writes. LF may fall below R, because a home
node's RetryAck for a read or dataless request raises R and frees no
line.

A slot stays reserved or in use until its entry is freed, so the gateway
has at most 4 of its own P-credits and resent requests outstanding.

A PCrdGrant on the link names no requester. The remote side gives it to
one of its requesters that was retried with that PCrdType by the sender
of the grant. A request sent again with such a credit has AllowRetry 0,
and its gateway credit bit says whose credit it uses: 1 for a credit
granted by the gateway, 0 for a credit granted by a home node.

A request that arrives with AllowRetry 0 and gateway credit bit 1 takes
one of the reserved slots of the resend store: the slot keeps the request
as sent on TXREQ and its entry index, and is in use until that entry is
freed. The home node has granted no credit for it, so it is sent on
TXREQ with AllowRetry 1 (section 7.2).

A home node's RetryAck for an entry that holds a slot of the resend store
is not sent on the link, because the remote side sent that request with
AllowRetry 0 and may no longer keep it. The slot records the RetryAck's
SrcID and PCrdType and waits; the entry stays allocated, and a write's
data waits in its line. A home node's PCrdGrant whose SrcID and PCrdType
equal those of a waiting slot is taken by the lowest such slot and not
passed on, and the slot's request is sent again on TXREQ with AllowRetry
0 and the grant's PCrdType. A PCrdGrant is taken by a slot whose
RetryAck arrived in any earlier cycle on RXRSP, the cycle just before
included. A home node's RetryAck is thus never sent on the link for a
request that the remote side sent with AllowRetry 0. A RetryAck for a
request sent again from a resend slot with AllowRetry 0 breaks CHI: it is
dropped and sets ERR_STATUS.MESH_OP. A RetryAck for a request that the
remote side sent with AllowRetry 0 on a home node's credit breaks CHI at
that home node, and is restored and sent on the link like any other.

Every other home node RetryAck is restored like any response (section
7.4) and ends the entry. R rises by one when such a RetryAck is restored,
in the cycle in which it frees the entry or marks a non-copy-back write
as waiting for its data, so that the request sent again finds an entry. A home node's PCrdGrant that no waiting slot takes does
not index the tracker. It is passed on with SrcID NODE_MAP[SrcID], TgtID
0 and TxnID 0, and leaves R unchanged.

The gateway relies on each home node sending a PCrdGrant after the
RetryAck that it answers, on RXRSP, which keeps the order of one node's
responses. A home node that grants a credit ahead of its RetryAck, which
CHI allows, is not supported: the grant is passed on, and a slot that
waits for it may wait until another grant of that home node and type.

The remote side sends again exactly the request that was retried, and
uses every P-credit that it receives: PCrdReturn is not carried on the
link. It sends the data of every write whose DBIDResp it has received
before it sends any request with AllowRetry 0.

The retry counts and R hold up to 511 each and stop there. The remote
side never has more requests waiting for a grant.

7.4 Responses from the mesh
---------------------------

While CTRL.ENABLE is 0 every response on RXRSP is dropped and sets
ERR_STATUS.STALE (section 2.4). Otherwise a response on RXRSP indexes
the tracker by TxnID bits 7 to 0. If TxnID
bits 11 to 8 are not 0 or the entry is not allocated, the response is
dropped (except PCrdGrant, which indexes nothing). Otherwise it is handled
by its opcode and the entry's kind as the table below gives.

.. table:: Responses on RXRSP

   ==============  ===========  =========================================
   Opcode          Entry kind   Action
   ==============  ===========  =========================================
   Comp            dataless     sent on the link; completes the entry
   Comp            write        sent on the link; Comp part done
   CompDBIDResp    write        non-copy-back: sent on the link as Comp;
                                copy-back: sent as CompDBIDResp with the
                                write line as DBID; Comp and DBID parts
                                done; target and DBID kept
   DBIDResp        write        non-copy-back: not sent; copy-back: sent
                                with the write line as DBID; DBID part
                                done; target and DBID kept
   RespSepData     read         sent on the link; RespSepData part done
   ReadReceipt     read         sent on the link; ReadReceipt part done
                   Order not 0
   RetryAck        any          entry with a resend slot: kept in the
                                slot (section 7.3); else sent on the
                                link and ends the entry
   PCrdGrant       none         taken by a waiting resend slot, else sent
                                on the link (section 7.3)
   other           any          dropped; sets ERR_STATUS.MESH_OP
   ==============  ===========  =========================================

A response that the table does not give for the entry's kind (a
ReadReceipt for a read whose Order was 0 among them) is dropped and sets
ERR_STATUS.MESH_OP.

A response sent on the link is restored: TgtID becomes the request's
SrcID, TxnID the request's TxnID and SrcID NODE_MAP[SrcID]. Every other
field is unchanged, except the DBID of a copy-back write's DBIDResp and
CompDBIDResp, which becomes the write line. The target and DBID kept for a write are the
response's SrcID and DBID as received on RXRSP (mesh-side values, for a
copy-back too), and write data is sent to them.

7.5 Read data from the mesh
---------------------------

CompData and DataSepResp on RXDAT to an allocated read entry are restored
and sent on the link: TgtID becomes the request's SrcID, TxnID the
request's TxnID, SrcID NODE_MAP[SrcID], HomeNID NODE_MAP[HomeNID] and BE
all ones. Every other field is unchanged. While CTRL.ENABLE is 0 every
flit on RXDAT is dropped and sets ERR_STATUS.STALE (section 2.4). A flit
on RXDAT whose TxnID bits 11 to 8 are not 0 or whose entry is not
allocated is dropped without a flag (ORPHAN in the orphan revision,
section 11.2). Any other opcode, or data to an allocated entry of another
kind, is dropped and sets ERR_STATUS.MESH_OP. Read data leaves on the
link in the order in which it arrived on RXDAT. The data of a read with
Order not 0 and ExpCompAck 1 waits in ob until its ReadReceipt has been
restored, so that the entry is always freed by a placement on the link.
The ReadReceipt and the data may leave in either order.

7.6 Write data
--------------

Write data from the link (CopyBackWrData or NonCopyBackWrData) names its
write line by TxnID, and DataID bit 1 gives the beat (bit 0 is ignored). Data whose TxnID is not an allocated write line
(TxnID above 55, or a line not in use, or a beat already received) is
dropped and sets ERR_STATUS.WDATA_LINE. Each beat is kept with its BE,
Opcode, Resp, RespErr, CCID and QoS.

A line's data is sent on TXDAT once both its beats are in and its DBID
part is done, whichever comes later: DataID 0 first, then DataID 2, with
TgtID and TxnID set to the kept target and DBID, SrcID CTRL.NODE_ID,
HomeNID 0 and DBID 0. Every other field is as received. Lines whose data
is complete take turns on TXDAT in round robin by line index, and snoop
data beats may come between the two beats of one line, but beats of
another write line may not. Each line is chosen among the complete lines
in the cycle after the last beat of the line two ahead of it is loaded
for TXDAT, or in the cycle after it is complete if no line is waiting.

If the home node answers a non-copy-back write with a RetryAck that is
sent on the link, the write's data still arrives from the link and is
dropped. Its entry and line are freed when both beats have arrived, or at
once if both are already in. The RetryAck is placed on the link only
after the gateway's own DBIDResp for that write, so the remote side never
receives a DBIDResp for a request that it already takes as retried. A
copy-back write that the home node retries has sent no data, and its
entry and line are freed when the RetryAck is restored. Copy-back data
that arrives before the DBIDResp has been sent on the link breaks the
protocol. The gateway does not check it: the data is kept in its line
like any write data. A write whose
RetryAck is kept in a resend slot keeps its line and any data in it, and
the data leaves once the request sent again gets its DBID part.

7.7 Completion and CompAck
--------------------------

Every entry is freed exactly once, when the last part that it waits for
is done, whatever the order in which the parts arrive and whether they
arrive in the same cycle or not.

.. table:: Parts that free an entry

   ========  ===============================================================
   Kind      Freed when
   ========  ===============================================================
   read      both beats have been placed in link containers, the
             RespSepData has been placed in a link container if a
             DataSepResp was received, and the ReadReceipt has been
             restored if the request's Order was not 0
   dataless  the Comp has been placed in a link container
   write     the Comp and DBID parts are done and both beats have been sent
             on TXDAT
   any       a RetryAck has been restored (a write also waits for its data)
   ========  ===============================================================

A flit is placed in a link container in the cycle in which that container
is valid on link_tx.

The gateway makes no CompAck of its own. For a read or dataless request
with ExpCompAck 1, the remote requester sends CompAck on the link once it
has its completion (CompData, RespSepData or Comp), addressed as CHI
requires: TgtID is the HomeNID of the data or the SrcID of the
RespSepData or Comp, which are link-side IDs (section 7.1), and TxnID is
the home node's DBID, which the restore passes on unchanged. The gateway
sends that CompAck on TXRSP with TgtID turned back into a mesh node ID
and SrcID CTRL.NODE_ID, every other field unchanged (section 7.8). The
home node therefore sees the CompAck only after the remote requester
holds the line, and a snoop that it sends afterwards cannot reach the
requester ahead of its data, although data and snoops travel on separate
channels within the remote socket. The gateway keeps no state for the
CompAck: an entry may be allocated again as soon as it is freed, because
CompAck and write data are addressed by the home node's DBID. A CompAck
from the link is forwarded whatever happened before it, a core reset
included.

A write line is freed when its data has left on TXDAT or been dropped.

7.8 Snoops
----------

A snoop on RXSNP is sent on the link with SrcID NODE_MAP[SrcID] and every
other field unchanged. Snoops leave in the order in which they arrived.

A snoop response or CompAck from the link (SnpResp, SnpRespFwded or
CompAck in an RSP slot) is sent on TXRSP with TgtID turned back into a
mesh node ID (section 7.1) and SrcID CTRL.NODE_ID. Other RSP opcodes from
the link are dropped and set ERR_STATUS.LINK_OP.

Snoop response data from the link (SnpRespData, SnpRespDataPtl,
SnpRespDataFwded in a DAT slot) is kept in one of 16 beat buffers (the
eight lines of the inbound buffer kept for it) and sent on TXDAT with TgtID
turned back into a mesh node ID and SrcID CTRL.NODE_ID. Each beat is sent
on its own, ahead of any write data, in the order of arrival, so snoop
data drains on the mesh's TXDAT credits and never waits for the link.
Priority is decided when a beat is loaded for TXDAT, so a write beat
already offered leaves first. When all 16 beat buffers are full, the DAT
flit waits in the receive queue.

Other DAT opcodes from the link are dropped and set ERR_STATUS.LINK_OP.

7.9 Outbound packing
--------------------

Link containers are filled from four sources: read data, restored
responses (a home node's PCrdGrant passed on among them), the gateway's
own responses (DBIDResp, RetryAck, PCrdGrant) and snoops. Each source
keeps its own order. When read data is ready, a container holds one data
flit in slots 0 to 2 and one single-slot flit in slot 3, which the
single-slot sources take in turns in the order restored responses, own
responses, snoops, starting with restored responses after reset. Slot 3
goes to the source whose turn it is, or else to the next source in that
order that has a flit, and the turn then passes to the source after the
one served. The turn moves only when slot 3 carries a flit. Without read
data a container holds up to three single-slot flits, one from each
source: restored responses in slot 0, the gateway's own responses in
slot 1 and snoops in slot 2, with NONE in a slot whose source has
nothing. A container is sent only with a link credit.

7.10 Mesh outputs
-----------------

TXRSP carries the CompAcks and snoop responses from the link, in the
order in which they arrived on the link. TXDAT carries snoop response
data before write data, as section 7.8 gives. Each flit leaves only with
an L-credit.

8 Requests that meet
====================

The outcome where two requests or events meet on one address or resource
is given below. Where the order is free, a test must accept either.

.. list-table:: Collisions
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - two requests in one container
     - accepted in slot order, leave TXREQ in order
   * - requests to one address
     - sent on TXREQ in link order, a request sent again from the resend store ahead; the home node orders them
   * - request near a full tracker
     - accepted or retried, free (section 7.2)
   * - which free entry or line is used
     - free
   * - response and data for one entry in one cycle
     - both applied, entry freed once
   * - DataSepResp ahead of, behind or with RespSepData
     - entry freed after the last
   * - DBIDResp before or after the write data
     - data sent when both are in
   * - CompDBIDResp before the write data
     - entry freed only after the data leaves
   * - RetryAck from a home node on a write
     - non-copy-back: data dropped on arrival, entry freed after; copy-back: entry freed at once; resend slot: kept, data waits
   * - home RetryAck and PCrdGrant for a request in a resend slot
     - grant taken by the slot, request sent again with AllowRetry 0
   * - home PCrdGrant ahead of its RetryAck
     - not supported (section 7.3)
   * - copy-back write and a snoop to its line
     - data sent after the home node's DBIDResp, in the state the requester then holds
   * - gateway DBIDResp and restored Comp of one write
     - order on the link free
   * - ReadReceipt and data of one ordered read
     - order on the link free
   * - gateway DBIDResp and home RetryAck of one write
     - DBIDResp first
   * - RespSepData and a snoop to the same line
     - RespSepData first when the home node waits for CompAck
   * - responses, data and snoops on the link
     - each source in order, between sources free
   * - snoop and completion for one line
     - the snoop follows the requester's CompAck when the home node waits for CompAck
   * - CompAck and snoop response on TXRSP
     - link order
   * - node map write and a snoop in flight
     - old or new link-side ID in the snoop; a response naming the old ID is dropped with MAP_MISS (section 7.1)
   * - request accepted in the cycle of a grant
     - both; the grant keeps its margin
   * - RetryAck then PCrdGrant of one home node in consecutive cycles
     - the grant is taken by the waiting slot
   * - CTRL write and a request in flight
     - old or new NODE_ID or LINK_ID
   * - CTRL.ENABLE set and a response or data flit in the same cycle
     - dropped with STALE, or handled as with ENABLE at 1 (section 2.4)
   * - class 1 request at F - R of 17, 16 or 15 and a free in the same cycle
     - judged on F - R without the free (reserve revision, section 11.1)
   * - class 1 grant and an accepted class 1 request at F - R of 17
     - both; F - R falls to 15 and the next class 1 request is retried (reserve revision)
   * - ORPHAN event and a write of 1 to its flag in the same cycle
     - flag left set (orphan revision)
   * - ORPHAN event and another flag's event in the same cycle
     - both flags set (orphan revision)
   * - CTRL.ENABLE set and a flit for no entry in the same cycle
     - STALE or ORPHAN, never both (orphan revision)

9 Registers
===========

Registers are 32 bits wide, in the core domain, and reached through the
APB slave. An access takes a few clk_apb cycles, because the bridge
passes each access to the core domain by a request and acknowledge
handshake, which gives 4 wait states. Writes honour PSTRB by byte, and
PRDATA is 0 for a write. An access to an address that is not exactly one
of the offsets below (an unaligned one included) completes with PSLVERR
at 1 and no effect. Writes to read-only registers have no effect and no
error. Reserved bits read as 0, and PRDATA is 0 for an access that
completes with PSLVERR. An error event in the same cycle as a write that
clears its flag leaves the flag set.

A transfer that is waiting while the APB domain is reset is passed to the
core domain again after the reset, so a write held through an APB reset
may take effect twice. Only a write-1-to-clear of ERR_STATUS can tell,
when a flag is set again in between.

.. table:: Register map

   =======  ============  ======  ================================================
   Offset   Name          Access  Fields
   =======  ============  ======  ================================================
   0x000    CTRL          RW      NODE_ID 6:0 (reset 0x40), LINK_ID 14:8 (reset 0x7F),
                                  ENABLE 16 (reset 0, set only, section 2.4)
   0x004    STATUS        RO      FREE_COUNT 8:0 (reset 256), TX_RUN 16, RX_RUN 17
   0x008    ERR_STATUS    W1C     error flags 5:0 (reset 0), 6:0 in the orphan
                                  revision
   0x00C    IRQ_ENABLE    RW      enables 5:0 (reset 0), 6:0 in the orphan
                                  revision
   0x010    CREDITS       RO      PCRD_RESERVE 8:0, RETRY_WAIT0 24:16 (reset 0)
   0x014    RETRY_WAIT1   RO      RETRY_WAIT1 8:0 (reset 0)
   0x100    NODE_MAP[i]   RW      LINK_ID 6:0 of mesh home node i, i = 0 to 63,
                                  at 0x100 + 4i (reset i)
   =======  ============  ======  ================================================

The error flags are listed below. Each is set by the event and cleared by
writing 1.

.. table:: Error flags

   ====  ===========  ======================================================
   Bit   Name         Set by
   ====  ===========  ======================================================
   0     LINK_SLOT    illegal slot type or DAT in slot 2 or 3
   1     LINK_OP      unsupported opcode in a link REQ, RSP or DAT slot
   2     MESH_OP      unexpected opcode on RXRSP or RXDAT for the entry's kind
   3     MAP_MISS     snoop response or CompAck target not in the node map
   4     WDATA_LINE   write data for a line that is not waiting for it
   5     STALE        RXRSP or RXDAT flit dropped while CTRL.ENABLE is 0
   6     ORPHAN       orphan revision only: RXRSP or RXDAT flit for no
                      allocated entry (section 11.2)
   ====  ===========  ======================================================

apb_irq is 1 while any flag is set with its enable, after a two-flip-flop
synchronizer into clk_apb.

10 Throughput and latency
=========================

The block carries one request and one data flit per cycle in each
direction. The workload run of the testbench measures the figures below
over one window of at least 2,000 consecutive cycles in which every
container on link_rx carries a request and a data flit, and the mesh
answers at full rate.

.. table:: Throughput figures

   =======================  ===================================================
   Figure                   Counted
   =======================  ===================================================
   inbound_req_per_cycle    requests leaving on TXREQ per cycle
   inbound_dat_per_cycle    data flits leaving on TXDAT per cycle
   outbound_msg_per_cycle   single-slot flits leaving in link containers per cycle
   outbound_dat_per_cycle   data flits leaving in link containers per cycle
   =======================  ===================================================

Each must be at least 0.99. The window's writes hold a write line from
acceptance until their data leaves, so 56 lines carry half a write per
cycle only while a line's life stays under about 112 cycles. For a
copy-back write that life includes the home node's DBIDResp and the
remote side's data over the link, which together must return within
about 98 cycles. The bench's partners answer well within that. Two latencies are at most 5 cycles of
clk_core with no back-pressure, and are measured but not bounded with
back-pressure: from the cycle in which a container is
valid on link_rx to the cycle in which its request is valid on TXREQ, and
from the cycle in which a response or data flit is valid on RXRSP or RXDAT
to the cycle in which the container that carries it is valid on link_tx.

11 Revisions
============

Two revisions of the frozen base change what is seen at the ports. Each is
made on the base's routed database, and is the base as specified above
except for the rules of its own section below. The base has neither.

.. table:: Revisions

   ========  ==============================================  ==============================
   Name      Change                                          Registers
   ========  ==============================================  ==============================
   reserve   the last 16 free entries are kept for class 0   none added
   orphan    a flag for mesh flits that name no entry        ERR_STATUS bit 6, IRQ_ENABLE
                                                             bit 6
   ========  ==============================================  ==============================

11.1 Tracker reserve
--------------------

The reserve keeps the last 16 free tracker entries for write-backs and
evictions (class 0 in the request opcode table), so that a full tracker
cannot block the requests that would drain it. An entry that an
outstanding P-credit will use is not free in this sense, because the
request sent again on that credit has AllowRetry 0 and cannot be
retried. The reserve is therefore judged on F - R (section 7.2).

A class 1 request with AllowRetry 1 is accepted only while F - R is 16 or
more, besides the rules of section 7.2. Below 16 it is retried with the
gateway's RetryAck and counted in RETRY_WAIT1 as any other retry. Class 0
requests, and requests of either class with AllowRetry 0, follow section
7.2 alone, because a request sent again on a P-credit already has an
entry reserved for it. A P-credit of class 1 is granted only while F - R
is 17 or more, besides the rules of section 7.3, so that a class 1
request accepted in the same cycle still leaves F - R at 15. Class 0
grants are unchanged and still come first. Class 1 requests and grants
therefore never take F - R below 15, and once the granted credits are
used the tracker keeps at least 15 free entries for class 0.

Each cycle the allocator registers whether F - R of the next cycle is
below 16 and below 17. A request or grant in cycle t is therefore judged
on F and R of cycle t, which include the allocation, the grant and the
P-credit spent in cycle t-1, so back-to-back requests and grants see
each other. An entry freed in cycle t counts from cycle t+1, and from the
ports a free may show up to 2 cycles later still (section 7.2). A request
accepted on a P-credit lowers F and R together and leaves F - R
unchanged. A home node's RetryAck raises R in the cycle in which it frees
its entry, which leaves F - R unchanged, or in which it marks a
non-copy-back write as waiting for its data (section 7.3), which lowers
F - R by one until that entry is freed.

The table below gives the outcome at the threshold for a class 1 request
with AllowRetry 1 in cycle t that section 7.2 alone would accept, with
and without a free counted in the same cycle and with no grant. A class 0
request in the same place is accepted at each value.

.. table:: Reserve at the threshold

   ===========  ============  ========================  ====================
   F - R in     Request in    F - R in cycle t+1,       Next class 1
   cycle t      cycle t       with free / without       request in t+1
   ===========  ============  ========================  ====================
   17           accepted      17 / 16                   accepted / accepted
   16           accepted      16 / 15                   accepted / retried
   15           retried       16 / 15                   accepted / retried
   ===========  ============  ========================  ====================

F and R are shown in STATUS.FREE_COUNT and CREDITS.PCRD_RESERVE. Seen
from the ports, F - R is known only up to the frees of the last 2 cycles,
the home node RetryAcks in flight and the requests and grants not yet
seen decided, so a test must accept either outcome for a class 1 request
or grant while F - R may lie on either side of its threshold.

11.2 Orphan flag
----------------

The orphan flag records a response or read data from the mesh that names
no allocated tracker entry, which the base drops without a flag. It is
ERR_STATUS bit 6 (ORPHAN), with its own enable in IRQ_ENABLE bit 6, so
that software can mask it alone, for instance while it recovers home nodes
after a core reset.

While CTRL.ENABLE is 1, a flit on RXRSP other than PCrdGrant, or any flit
on RXDAT, sets ORPHAN when its TxnID bits 11 to 8 are not 0 or the entry
that it names is not allocated when it is looked up. The flit is dropped
as in sections 7.4 and 7.5. A PCrdGrant indexes nothing and never sets
ORPHAN, and a flit to an allocated entry that does not fit the entry's
kind sets MESH_OP as before.

While CTRL.ENABLE is 0, every flit on RXRSP and RXDAT is dropped with STALE
alone (section 2.4) and never sets ORPHAN. From the write that sets
CTRL.ENABLE on, a flit for no entry sets ORPHAN. A flit taken in the
cycle in which that write takes effect sets one of the two.

ORPHAN is cleared by writing 1 to bit 6 of ERR_STATUS, and an event in the
cycle of that write leaves it set, as for every flag (section 9). apb_irq
is 1 while any flag is set with its enable. rst_core_n clears ORPHAN and
its enable with the other core registers. rst_apb_n leaves both, apb_irq
is 0 while the APB domain is in reset, and it shows the flag again after
it.
