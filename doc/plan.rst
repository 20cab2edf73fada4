=====================================================
Kinoite-C2C gateway: implementation plan
=====================================================

1 Design
========

The c2c_gateway block is the home side of one socket link of a
multi-socket server die, implemented as one flat level in ASAP7 at
1.06 GHz with ten fakeregfile_128x64 macros. Four copies are placed on the
die, so its pins, power and M7 use are those of a reusable block. Its
behaviour at the ports and registers is given in the interface
specification. This document gives the implementation: pipeline, memories,
size, floorplan, clocking, power, timing budgets and test.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

clk_core (943 ps) clocks the link, mesh, tracker, buffers and registers.
clk_apb (10 ns) clocks only the APB slave and its side of the handshake.
The two are asynchronous. Every crossing is a two-flip-flop synchronizer
behind the c2c_sync_bit wrapper, or data held stable by a request and
acknowledge handshake, as the table below lists.

.. table:: Clock-domain crossings

   ========================  =========  ===========  ====================================
   Signal                    From       To           Scheme
   ========================  =========  ===========  ====================================
   rst_core_n                pin        clk_core     reset synchronizer
   rst_apb_n                 pin        clk_apb      reset synchronizer
   APB request               clk_apb    clk_core     synchronizer
   APB acknowledge           clk_core   clk_apb      synchronizer
   core ready                clk_core   clk_apb      synchronizer
   interrupt level           clk_core   clk_apb      synchronizer
   address, data, strobes    clk_apb    clk_core     held, qualified by the request
   read data, error          clk_core   clk_apb      held, qualified by the acknowledge
   ========================  =========  ===========  ====================================

The constraints bound each crossing by one core period with
set_max_delay -ignore_clock_latency and drop its hold check, so that the
held buses settle before the synchronized control uses them.

2.2 Clock gating
----------------

Clock gates are ICGx1_ASAP7_75t_R cells behind the c2c_clock_gate wrapper,
with the test enable tied to scan_en. They gate the wide registers that
load once per flit: every queue entry, the container registers, the node
map and the side stores of both buffers. The synthesis of run 03 has 498
clock gates.

2.3 Clock trees
---------------

Each clock gets its own tree of BUFx12 buffers in LVT, estimated during
the build with M5 wire resistance, which the tree then uses above its
leaves. The register files' clock pins are left off the tree while it is
built and each then gets a leaf buffer of its own, one buffer after the
flops that write it, which eases the 50 ps hold time of its inputs. The
port registers are balanced against the mean arrival of all registers,
which the port budgets of section 8 count from, by delay buffers on the
early ones. The scan chains are reordered by leaf after the tree, so that
most shift paths stay within one leaf.

The tree builder gives a gated branch of a few dozen flops leaves of up to
15 sinks, however far apart the flops are placed. In run 09 the side
store leaves spanned up to 85 um, and 298 clock pins saw up to 130 ps of
slew at TT against the kit's 60 ps. The ECO stage therefore reads the
routed block's extracted parasitics and gives every leaf whose flops see
more than 60 ps at SS a twin buffer on the same input net. The two
buffers share the sinks, split across the longer side of their box, so
every sink keeps its number of buffers to the root.

The top shares none of the block's tree, so the 5% OCV derate applies to
the whole insertion delay of a port register. The port registers are
therefore held to 500 ps of insertion at SS, which costs a port path at
most 25 ps. The figure is measured on the final block with its extracted
parasitics (`make clock-arrival`).

2.4 Modes
---------

Two modes are timed. In func, clk_core runs at 943 ps and clk_apb at
10 ns with scan_en and scan_mode held at 0. In shift, both clocks run at
10 ns with scan_en and scan_mode at 1. Both modes use one SDC, which reads
the mode from the variable SIGNOFF_MODE and keeps the clock names.

3 Pipeline and latency
======================

Both latency paths are counted below from the cycle in which a flit is
valid at the input port to the cycle in which the result is valid at the
output port.

.. table:: Inbound request path

   =====  ==============================================================
   Cycle  Stage
   =====  ==============================================================
   0      container valid at link_rx, captured by the input register
   1      container queue bypassed when empty, slot select into the
          request register
   2      allocation: accept or retry, entry from a prepared index,
          tracker write, TXREQ flit into the output register
   3      request valid on TXREQ
   =====  ==============================================================

.. table:: Outbound read data path

   =====  ==============================================================
   Cycle  Stage
   =====  ==============================================================
   0      data flit valid at RXDAT, captured by the input register
   1      ingress queue bypassed when empty, tracker copy A read
   2      restore into the bypass register (ob empty, link credit held)
   3      container packed into the link_tx register
   4      container valid on link_tx
   =====  ==============================================================

Both are within the limit of 5 cycles. A response on RXRSP follows the
same four cycles through tracker copy B and the restored response queue.

The allocation cycle holds only a 2:1 select between two prepared free
indices, a compare of F and LF against R and the opcode decode. A request
with AllowRetry is judged against R + 1, as if a P-credit were granted in
the same cycle, so the grant logic stays off the decision path. A request
that meets F − R = 1 or LF − R = 1 is therefore retried, which the
specification leaves free. The prepared indices are refilled by a two-stage
search of the 256-entry free vector (16 group flags, then the entries of
one group). The free count is updated with a pipelined count of the frees,
which lags them by at most 2 cycles, and at once for each allocation.

A CompAck from the link takes the same path as a snoop response: the
link_rx response register, the node map search into one register in
snp_path, and the TXRSP output register. Both kinds therefore leave in link
order, and the gateway makes no CompAck of its own. The container queue
keeps a flag for a CompAck carried beside a data flit. Such a data flit is
held until the container's RSP slots have been taken and the response
register is free, and the CompAck, rebuilt from its three fields, is then
loaded into the response register in the cycle in which the data is taken.

The grant of an own P-credit reads the registered F > R + 1 and
LF > R + 1 flags that the decision already uses. A request with AllowRetry
0 and the gateway credit bit is dropped when the resend store has no spare
reservation. The store registers that flag and discounts a take of the
current cycle, because its reservation count falls only in the cycle
after the take.

Tracker copy B keeps a copy-back bit with the kind of each entry. It
selects, in the rsp_restore stage, whether a DBIDResp or CompDBIDResp of a
write is passed on with the write line as DBID. A home RetryAck of a
copy-back write marks both beats of its line as received, so ib drops the
line at once and the drop frees the entry.

The resend store holds up to four requests sent on the gateway's own
P-credits. Such a request is copied from the TXREQ output register in the
cycle after its allocation, which keeps the store off the allocation path.
In the rsp_restore stage, in parallel with the tracker read, a RetryAck is
compared with the entry of each slot and a PCrdGrant with the home node and
PCrdType of each waiting slot. The compares read a copy of the stage
register that loads only these two opcodes, so the stage register, which
drives the node map select, gains no load. A slot that takes a grant offers its request
to TXREQ from the next cycle, and a flop holds the allocator off while it
does. A slot whose request has been sent again is marked, and a RetryAck
for its entry is dropped as a protocol error. The slot's home node and
PCrdType are written at the end of the RetryAck's stage cycle, so a
PCrdGrant in the next cycle already finds the slot waiting. The completion
stage reports the up to four entries that it frees in a cycle, and a slot
whose entry is among them is freed.

4 Memories
==========

All ten macros are fakeregfile_128x64 (128 words of 64 bits, one read and
one masked write port, 8.36 um by 33.6 um, every pin on M4 along one long
edge). The Liberty view is typical only, so it carries a 10% derate at
every corner, and figures that rest on it are estimates. Read data is
valid 218 ps after rclk, 240 ps with the derate, and is registered before
any further logic.

.. table:: Macro use

   ======  =========  ===============================================================
   Macros  Unit       Organisation
   ======  =========  ===============================================================
   2       tracker    copy A and copy B, 256 entries of 32 bits, two to a word,
                      written by mask in the allocation cycle
   4       ib         64 lines of 512 bits as 128 words of 256 bits, lines 0 to 55
                      for write data, 56 to 63 as 16 beat buffers for snoop data
   4       ob         128 beats of 256 bits, a queue of read data in arrival order
   ======  =========  ===============================================================

5 Size
======

The block is planned at 90,000 placed standard cells at INGRESS_DEPTH 6,
counted after legalization with the port buffers and without taps, fill,
decap and macros. Run 12 had 90,030, and run 13 (commit 95a3ab2) has
90,801. The placed count must stay within 2% of the plan (1,800 cells).
Flow runs of the same RTL have differed by 0.4%
(runs 09 and 11), and two more entries in every ingress queue add about
1,300 cells, so the margin covers the flow's spread but not depth 10 or a
unit grown by 1,800 cells. The requirements estimated the block at about
50,000 standard cells with about 17,000 flops, and depth 6 is the setting
nearest that estimate.

The synthesis of the frozen RTL (commit 95a3ab2) is listed by unit below.
Flops, clock gates and macros are placed in a unit by instance path, and
every other cell goes with the nearest of them that it feeds, or that
drives it when it feeds only outputs. An inverter on the QN output of a
flop is counted with the flop's unit. The table is written by
check/unit_cells.py.

.. table:: Flops and cells by unit, commit 95a3ab2

   ============  ======  ============  ======
   Unit          Flops   QN inverters  Cells
   ============  ======  ============  ======
   ob            9,124   27            21,384
   ib            8,596   1,166         22,198
   mesh_rx       3,278   478           6,269
   link_rx       4,126   1,139         10,451
   tracker       1,982   480           12,634
   alloc         567     160           3,328
   resend        475     18            1,009
   link_tx       579     478           2,439
   mesh_tx       538     521           1,852
   csr           502     243           1,681
   rsp_restore   471     98            2,006
   dat_restore   312     300           1,051
   snp_path      263     61            2,448
   APB bridge    102     73            251
   resets        4       2             6
   total         30,919  5,244         89,007
   ============  ======  ============  ======

The flow's own synthesis of this RTL has the same flops and 117 more
cells (89,124). Legalization adds about 1,200 port and repair buffers.

The block is 1.8 times the estimate, and its flops are 1.8 times the
estimated 17,000. The side stores of ib and ob are kept per beat rather
than per line, so the two buffers hold 17,720 flops and read them through
wide selects. The side stores hold what the macros cannot: the byte
enables, opcode and response fields of each write beat with the kept
DBIDResp target and DBID of each line, and the restored header and entry
of each read beat. link_rx queues whole 512-bit containers, six of them.
ASAP7's flops have only an inverted output, and 5,244 inverters remain
where the logic after a flop could not absorb the inversion.

6 Floorplan
===========

6.1 Outline
-----------

The outline is a rectangle 1.6 times as tall as wide, sized for 45%
utilization with the macros counted. The synthesis of run 03 gives about
17,100 um2 of standard cells after the scan flop swap and 2,810 um2 of
macros (19,913 um2 of instances at the floorplan), so the core is 166.2 um
by 267.8 um within a margin of 2.16 um, and the die is 170.496 um by
272.160 um (aspect 1.596, 44.7% at the floorplan). The die width is a
whole number of M7 band pitches (37 of 4.608 um), and the core height a
whole number of 2.16 um steps, which keeps the macro pins on M4 tracks and
row boundaries.

6.2 Macros
----------

The four inbound buffer macros stand in two facing pairs along the north
edge, and the four outbound buffer macros in two facing pairs along the
south edge, each pair at 0.3 and 0.7 of the die width. The two tracker
macros form one facing pair at the centre, written from the north half and
read from the south half. The macros of a pair stand upright (R0 and MY)
with their M4 pins facing a shared channel of 15 um, which holds up to
five hold buffers per macro input. Each macro has a keep-out of 1 um at its
sides and 2 um at its ends. The macro placement script finds the macros by
master and instance path.

6.3 Pins
--------

Pins follow the data flow. The link_rx ports are on the north half of the
west edge and the link_tx ports on its south half, so each direction runs
west to east in its own half. The mesh TX channels are on the north half of the east edge and
the RX channels on its south half. APB, scan, clock and reset pins are on
the south edge. West and east pins alternate between M4 and M6, and south
pins are on M5. The pin order of each edge is a committed file written by
flow/pins/make_pin_order.py.

7 Layers and power
==================

7.1 Routing layers
------------------

Signals route on M2 to M7. A third of the M7 tracks is kept for the top's
cluster wires passing over the block, as routing blockages in bands of 24
of every 72 tracks (1.536 um of every 4.608 um). The bands are left open
in the abstract, whose M7 obstructions are the block's own M7 shapes. The
wide buses therefore rely on M4 to M6
beside the macros and port pins.

7.2 Power grid
--------------

The grid uses M1 and M2 rails and straps on M5 (0.12 um at 5.4 um), M6
(0.288 um at 5.4 um) and M7 (0.544 um at 9.216 um, placed between the
reserved bands). Macros are strapped over on M5. The M6 to M7 vias use a
cut pitch of 0.34 um by 0.08 um, which keeps the V6 spacing.

7.3 IR drop
-----------

The limit is 3% of 0.63 V per rail, 18.9 mV. The check feeds the grid
where the top's M8 straps will cross the block's M7 straps, at the pitch
that the integration notes give, not along the whole length of every
strap. The macros are taken at 2.5 mW each, 25 mW in all.

8 Timing budgets
================

Port budgets count from the mean clock arrival at the registers. A link
input arrives 470 ps after the clock edge, which leaves 943 - 470 - 28 =
445 ps for the input buffer, wire and setup of the input register. A mesh
input leaves 535 ps. Every port is registered at the block edge, and the
port registers are placed within reach of their pins.

9 Test
======

Full scan is inserted after synthesis. Every plain flop is swapped for
SDFHx1 to SDFHx3 of the same threshold voltage before placement, so that
area and timing include scan. ASAP7's SDFH has only an inverted output, so
the chains invert. Chains 0 to 7 shift in clk_core and chain 8 in
clk_apb, and no chain ends on a synchronizer's first stage. In scan_mode
the reset synchronizers take their output from the reset port.

10 Verification
===============

The interface specification and a reference model of the gateway came
before the RTL. The message protocol and the allocation pipeline were
model-checked in Murphi before the tracker RTL was written, and each
counterexample became a specification change and a testbench case. The
self-checking testbench was written from the specification alone,
separately from the RTL, and compares every link and mesh output with the
reference model. It takes every flit and slot format, opcode, register
offset, error flag and size that it drives or checks at the ports from
sections 3, 4, 6, 7.2 and 9 of the interface specification, in its own
package c2c_tb_pkg, and imports nothing from the RTL package c2c_pkg. A
field or code that the RTL package gives wrongly therefore shows as a
mismatch at the ports, instead of moving the bench's packing with it
(section 10.2).

10.1 Bench runs
---------------

The partner models keep the rules that the specification sets for the
remote side and the home nodes. Inside the remote socket, read data,
responses and snoops travel on separate channels with their own latency,
so a snoop can overtake data sent before it. A remote requester sends
CompAck a few cycles after it holds its completion, beside the next data
flit that it sends or else in a link RSP slot, and
sends copy-back data only after the home node's DBIDResp or CompDBIDResp,
with Resp I when a snoop has taken the line meanwhile. It flags a RetryAck
for a request that it sent with AllowRetry 0, and a copy-back DBIDResp that
did not come from a home node. A home node checks that each CompAck arrives
only after the remote requester holds its completion, snoops a line only
after that CompAck, checks the Resp of copy-back data against its snoop,
sends each PCrdGrant after its RetryAck and accepts a request with
AllowRetry 0 only on a credit that it has already granted. The reference
model also requires the oldest undecided request to be accepted or retried
within 48 cycles while every output holds credits, unless it has
AllowRetry 0 and a home node has retried a write whose data is still owed.
It bounds F, LF and R from the ports in every cycle and fails when R must
exceed F outside those writes, or when an own grant is made without
the margin of one entry and line.

The bench has twelve runs, listed below. Together they simulate in about
10 s with Verilator.

.. table:: Bench runs

   ===================  ==============================================================
   Run                  Content
   ===================  ==============================================================
   workload             both directions at full rate, four throughput figures over one
                        window, both latencies idle and with back-pressure
   forms                every response form and order, back-to-back allocation with
                        entries freeing below the prepared indices
   retry                a full tracker whose own-credit resends the home nodes retry,
                        so that all four resend slots fill; own grants racing
                        accepted requests with the tracker full; home PCrdGrants in
                        the cycle after their RetryAck, and a second RetryAck to a
                        resend (MESH_OP); tracker and write
                        lines exhausted with retries by class; a home node that
                        retries every first request
   snoop                a snoop that overtakes slow read data in the remote socket
                        and must follow the requester's CompAck; dirty write-backs
                        snooped before their DBIDResp; CleanUnique against a snoop
                        to the same line at full outbound rate; write-backs against
                        snoops with ib full
   starve               credit starvation on the link and on every mesh channel
   regs                 register map, strobes, unmapped addresses, node map and CTRL
                        writes during traffic (writes of 0 to CTRL.ENABLE among
                        them), back-to-back APB transfers
   errors               every error flag but STALE (a CompAck to an unmapped link ID
                        among them), CompAcks beside write data and snoop data that
                        are dropped (sent on) and beside a data opcode that is not
                        carried (lost with it), the interrupt and its enables
   core_reset           rst_core_n alone in mid-traffic four times, then an access in
                        the first cycle after, with home nodes that keep their
                        responses in flight and software that sets CTRL.ENABLE once
                        they hold nothing from before the reset; a request on the
                        gateway's credit with no slot reserved (LINK_OP) and a
                        CompAck owed from before the reset; late CompData,
                        DataSepResp, RespSepData, Comp, DBIDResp, RetryAck and
                        PCrdGrant dropped with STALE while new reads wait for link
                        credits, then a new read on an old read's entry with its own
                        line, and STALE through apb_irq (late_after_reset); stray
                        responses and data in every cycle around the write of
                        CTRL.ENABLE (enable_window); writes of 0 to CTRL.ENABLE
                        (enable_set_only)
   apb_reset            rst_apb_n alone, a write held through it and one cut by it,
                        then an access in the first cycle after
   directed             the Murphi counterexamples and the review findings' cases,
                        CompAcks and snoop responses held behind TXRSP in link order,
                        writes with ExpCompAck 1, CompAcks beside write data and
                        snoop data behind an RSP slot, ordered reads with ExpCompAck
                        1 whose RespSepData and DataSepResp beats all come 8 cycles
                        ahead of the ReadReceipt (receipt_after_rsd), writes
                        allocated while unordered CompData reads hold entries 224
                        to 239 (alloc_beside_row14)
   random, seeds 1, 2   all settings drawn at random
   ===================  ==============================================================

The three cases at the head of the snoop and retry runs can also be run
alone, with +case=compack_after_line, +case=copyback_snooped or
+case=resend_store. Each of them fails on a gateway that makes its own
CompAck, buffers copy-back data ahead of the home node's DBIDResp, or
passes the home node's RetryAck for an own-credit resend to the link.

The order of a request sent again from the resend store against accepted
requests not yet sent is not checked, because the specification gives no
bound on the latency of the resend.

Each revision of the interface specification's section 11 has its own
bench, made from this one by a patch in eco/ and run with the same twelve
runs on the revision's RTL. The changes are listed below. Every added
case fails on the base RTL, and the cases named can be run alone with
+case=NAME.

.. table:: Revision bench changes

   ========  ==========  =====================================================
   Revision  Run         Change
   ========  ==========  =====================================================
   reserve   retry       requests of both classes four to a container around
                         16 free entries, each outcome checked from the exact
                         count, then the retried reads granted only from 17
                         free entries (reserve_threshold); a full tracker
                         freed one entry at a time, with class 0 grants below
                         17 free entries and class 1 grants after
                         (reserve_refill); class 1 credits waiting at 16
                         free entries (reserve_grant_at_16) and kept by the
                         remote side while reads with AllowRetry 1 arrive
                         (reserve_kept_grants); a read with AllowRetry 1 in
                         the cycle of a class 1 grant at 16 and 17
                         (reserve_same_cycle); full tracker cases filled with
                         16 evictions last, and the grant race made of class 0
   reserve   forms,      bursts kept above the reserve (72 free entries, and
             directed    evictions for the spread free entries)
   reserve   all         the model fails a class 1 request accepted while F - R
                         is below 16 throughout, or a class 1 grant made while
                         it is below 17
   orphan    errors      a response and a data beat for a free entry and for
                         TxnIDs above 255, read and cleared, a PCrdGrant that
                         sets nothing, the flag's enable alone, a clear amid a
                         stream of its events, and ORPHAN beside MESH_OP
                         (orphan)
   orphan    core_reset  ORPHAN set with its enable before a core reset and
                         cleared by it, late flits with STALE alone
                         (late_after_reset), ORPHAN from flits after
                         CTRL.ENABLE (enable_window)
   orphan    apb_reset   ORPHAN kept through rst_apb_n alone, read in the first
                         cycle after it, with apb_irq again (orphan_apb_reset)
   orphan    all         the model's ERR_STATUS and IRQ_ENABLE have bit 6
   ========  ==========  =====================================================

10.2 Mutants
------------

At the RTL of commit 7f8ceb2 with the bench of commit b160818, 28 of the
30 mutants drawn over all modules are caught, and 18 of the 20 in control
logic. Survivors 16, 24, 90 and 105 change only behaviour that the
specification leaves free or that no compliant partner can bring about.
Survivor 93, which the bench let through before the case below, is now
caught.

Survivor 16 removes the empty test from the ready of the register that
holds a CompAck or snoop response from the link for TXRSP, so that
register loads only while TXRSP has a credit. A response that arrives
while TXRSP has no credit then leaves one cycle later, and order is kept.
The specification bounds no latency on this path, so no compliant partner
can judge the difference.

Survivor 24 lets any part that the response restore reports for an entry
release the read data that waits in ob for that entry's ReadReceipt. For
a read entry the restore reports parts of two responses only, the
ReadReceipt and a RetryAck, and both include the ReadReceipt part. A
RespSepData counts when it is placed on the link, not when it is
restored, so it reports nothing. Comp, CompDBIDResp, DBIDResp
and a write's RetryAck are events of write entries, and an entry whose
beat waits in ob stays a read until both beats have been placed. Only a
home node that sent a RetryAck after the read's data, which CHI forbids,
could free the entry under a waiting beat and give its index to a write.
The directed run's case receipt_after_rsd sends the RespSepData and the
beats of ordered reads with ExpCompAck 1 ahead of the ReadReceipt, so
their data waits for the ReadReceipt after the RespSepData has left. The
case passes on this mutant. Run alone with +case=receipt_after_rsd, it
fails on a gateway whose link_tx places such data without waiting.

Survivor 90 lets TXRSP send on a credit alone, without the RUN state. The
credit counter is 0 after reset and the crosspoint grants no L-credit
before it acknowledges activation, so the first credit is usable no
earlier than the cycle in which the TX link enters RUN, and the link
leaves RUN only through rst_core_n. The bench's crosspoint grants from the
cycle of its acknowledge, the earliest that it may.

Survivor 105 inverts the APB setup-phase test, so the held address and
data load in the access phase too. APB4 holds them stable through the
access phase, and the core samples them at least two clk_core edges after
the request rises, so the values are the same.

Survivor 93 inverts the row 14 predecode bit in the allocation-hit
decode of entry 233 alone. Entry 233 is then not loaded at its own
allocation. It is loaded instead at every allocation of an entry outside
row 14 with the low index bits 9, and in every idle cycle that follows
an allocation with those bits, its own among them. The damage shows only
when such a load meets a live entry 233 with the parts of another kind
of transaction. The directed run's case
alloc_beside_row14 holds unordered reads that complete with CompData on
entries 0 to 239, lets the first 16 complete and then sends 16 writes,
which take entries 240 to 255 while the reads of row 14 are still held.
The read on entry 233 takes the parts of a write, waits for write data
that never comes and is never freed, so the run fails with
STATUS.FREE_COUNT at 255. The run requires that each of the entries 224
to 239 held such a read when an entry with its low index bits was
allocated for a write.

Sign-off's mutants change the logic of the modules, not the constants of
the RTL package. Those are probed by `make package-mutants`
(tb/package_mutants.py), which lowers by one (when above 0) and raises by
one each constant that places a flit or slot field, or gives an opcode,
slot type, register offset or error flag. The gateway is built with one
mutant at a time and the twelve runs go until the first that fails. A
mutant from which Verilator generates the same model as from the
unmutated RTL is not simulated. At commit ffcc794, 172 of the
173 mutants of the 89 constants that the RTL reads were caught, and
the model of one was unchanged (runs/package_mutants.txt). That one
raises REG_NODE_MAP to 0x101, and the register decode reads only bits 11
to 8 of that offset.

The other 21 such constants are read nowhere in the RTL but on their own
line, because the gateway passes those fields on inside the flit without
reading them. They are QoS, TgtID, Size, Addr, NS, MemAttr, SnpAttr and
Excl of the request, RespErr, Resp and FwdState of the response, every
snoop field but SrcID, and the slot type's position. A change to one of
them leaves the gateway's logic as it is, so no output can show it.

The flit widths and the sizes at the head of the package are left out of
the probe. RSP_W raised to 60 passed all twelve runs, because the bench's
connection pads a wider input port with 0 and drops the extra bit of a
wider output port, and the bench sends 0 in the unused bits of every
slot, so only the block's pins show it. Sign-off's design check refused a bench that read
the port widths through the design's hierarchy (bench/inside). Its
rebuilt check compares the LEF abstract with views/, but no width mutant
was laid out to see that check fail, and the other widths were not
simulated.

With the bench of commit be7d2f4, which took its formats from the RTL
package, SNP_SRCID_LSB lowered to 3 passed all twelve runs, since the
bench packed and unpacked snoops at the same wrong position as the RTL.
The probe fails there, as it must.

10.3 Equivalence
----------------

Sign-off compares the final netlist with the synthesized one (equiv) and
with the RTL (rtl), register by register. Synthesis therefore maps the
flop arrays to one register per element right after reading the RTL, so
that each flop keeps the name that the RTL gives it. Without that step,
synthesis widened the completion tracker's parts array into two words of
640 bits before mapping it, and run 09's rtl check left 946 RTL registers
without a partner.

The BE field of ob's outgoing read data is driven as a constant all ones
in the RTL (specification, section 7.5), so no register stands for it and
the rtl check proves every point.

The rtl check still leaves 26 registers to its random runs (run 14 and
run 15). Each is a flop without reset that only ever loads 0, so the
check finds it constant from a start at 0 but cannot prove that start.
Their clock gates stay closed during reset, so they keep their power-up
value until their first load. The table lists them as found in run 16's
synthesized netlist by a constant search that reproduced the check's
result on three synthesized extracts of the block (20, 4 and 24 points).
The list is compared with points.txt of the next full sign-off run.

.. table:: Registers that rest on the rtl check's random runs

   ==========================================  ======  ===================================
   Register                                    Bits    Why it only loads 0
   ==========================================  ======  ===================================
   u_mesh_tx.u_req.port_data                   29:26   TxnID bits above the 8-bit tracker
                                                       index
   u_resend.g_slot[0..3].flit_value            29:26   copies of the TXREQ output register
   u_rsp_restore.check_flit                    34:33   opcode bits 4:3, 0 for RetryAck and
                                                       PCrdGrant, which alone load it
   u_rsp_restore.u_queue.g_entry[0..2]         34      opcode bit 4, 0 for every response
   .entry_data                                         sent to the link
   u_rsp_restore.u_queue.pop_data              34      as above
   ==========================================  ======  ===================================

Making these bits constants in the RTL, as was done for BE, would let
the check prove them. That change would need a new base, so it is not
made after the freeze.


11 Functional ECOs
==================

Both revisions of section 11 of the specification are taken on the base's
routed database. The netlist, macros, clock tree, pins and outline of the
base are kept, and every change is made by a script that finds its
objects by name or by function.

11.1 Finding the nets
---------------------

Synthesis maps and restructures the logic, so most signals of the RTL have
no net of their own in the final netlist. The nets that a patch connects
to are found by simulation. The final netlist of the base and generic
netlists of the base and patched RTL are simulated with the same random
values at every register, macro output and input port, 4,096 vectors at a
time. The generic netlists come from the flow's own synthesis steps, stopped
before technology mapping, so their registers carry the final netlist's
names and the RTL's signals keep theirs. A net of the final netlist whose
values equal a signal of the RTL, or its inverse, carries that signal.
Addresses and opcodes that a decode compares against take the compared
values in a share of the vectors, because a decode that is never true
cannot be told apart from a constant. With 1,024 vectors and only the
addresses of ERR_STATUS and IRQ_ENABLE set, all 64 clock gate enables of
the node map matched the core reset, since their write term was never
true.

The core reset matches several roots even so, among them clock gate
enables whose write term is rare. A patch therefore takes the reset from
the root that reads the reset synchronizer's last stage, and from the
net of its buffer tree nearest the cells that it feeds.

A register that is almost never zero at random hides every term that
reads it as zero. The reserve revision's first layout took the completion
unit's first-source registers for its freed terms, since an entry is
freed when its first source is set and its group is not empty, and the
random groups were never empty; and its grant mask missed the count of
class 1 waits, whose class 0 waits were never all clear at random (record
16, section 6). The reserve therefore sets those registers to zero, and
the free count to each value around the reserve, in a share of the
vectors. The check of the patched netlist against the patched RTL
(section 11.2) uses the same biases, and failed on both faults once they
were set.

Each revision lists the signals that it needs (eco/REVISION/signals.txt).
Where a signal of the patched RTL has no net in the base, the patch builds
it from signals that have one, or masks a signal that the patched RTL
masks: the reserve masks wait1 != 0 with the flag, as its RTL writes the
grant, since the class 1 grant has no net of its own in the base.

11.2 Patch and route
--------------------

A patch adds gates and flops and moves loads (eco/REVISION/patch.tcl). A
signal that the revision changes is masked at the root of each net that
carries it, so the buffer trees below follow. A net that feeds the driver
of another net of the same signal keeps that load unmasked, because two
masks in series only add delay. A new gate is placed at the middle of its
nets, each net taken at the middle of its placed pins, and the middles
are taken again once every new cell is placed, so that a chain of new
gates is drawn together. The new cells are then legalized with every
other cell locked. A new flop takes the clock leaf, scan enable and master of a flop
of the same clock and gating, and goes into that flop's scan chain just
ahead of it, which adds one inversion to the chain. The wires of every
changed net are taken off, the global route is updated for them alone,
and the patched netlist is simulated against the patched RTL on every
register and output before the detailed route. The final steps are
those of the base (section 8 and the flow), and so are the ECO rounds
but for one point: OpenROAD's timing repair, on a block whose nets all
have wires, builds the tree of each net that it rebuffers from the
global router's routes, and a session that starts from a routed
database holds none. On the reserve revision every rebuffering then
failed and a base net whose driver shares its gcell with a load stopped
the repair (record 16, section 4). A revision's rounds therefore repair
with Steiner trees from the pins (flow/eco/round.tcl), on the extracted
timing of the routed block as before. The base's rounds keep their
script until the base is laid out again, since their stage key holds
run 16's routed base.

The reserve's two flags, F - R below 16 for class 1 requests and below
17 for class 1 grants, are registered from the next cycle's F - R. The
patch builds free_base (F and the freed entries) against reserve_base +
16 (R with the grant and the home retry of the cycle) in one shared
generate and propagate tree, and the accept that spends no P-credit
enters only the last gate of each flag, because the next count itself
arrives after the adder and left a flag's data input 179 ps short on run
15's block. Both data paths are 7 gates deep after the base's nets. The
grant reads both flags, although the flag below 16 is only set with the
other, so that the patched gates match the patched RTL in every register
state, which the equivalence checks compare, and not only in those that
can be reached. The
class of a request meets the first flag inside the gate of
ok_allow_retry that reads F > R + 1, an early register input, instead of
behind its output.

Sign-off then proves the patched layout against the synthesis of the
patched RTL (equiv) and the patched RTL itself (rtl), and bounds the
change by cells added and moved.
