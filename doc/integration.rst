=====================================================
Kinoite-C2C gateway: integration notes
=====================================================

1 Design
========

The c2c_gateway block is the home side of one chip-to-chip link. Requests
from the remote socket arrive in 512-bit link containers, take an entry of
a 256-entry tracker and enter the CHI issue F mesh under the gateway's own
node ID, and responses, read data and snoops return over the same link.
The block is one flat level in ASAP7 at 1.06 GHz with ten
fakeregfile_128x64 macros, hardened at INGRESS_DEPTH 6 (implementation
plan, section 5).

The die carries four instances of the same hard block, one per socket
link. Every instance is connected in the same way, as the table below
shows. The ports themselves are listed in the interface specification,
section 3.

.. table:: Connections of one instance

   ==========================  =====  ==================================================
   Ports                       Edge   Connected to
   ==========================  =====  ==================================================
   link_rx_*, link_tx_*        west   the link layer of the instance's socket link,
                                      about 1 mm away (interface specification,
                                      section 4.3), whose far end is the sister block
                                      on the remote socket
   mesh_*                      east   one crosspoint port of the mesh, with the block
                                      as a request node on TXREQ, TXRSP, TXDAT, RXRSP,
                                      RXDAT and RXSNP
   apb_*                       south  an APB4 requester in clk_apb, and apb_irq to an
                                      interrupt input
   clk_core, clk_apb           south  the top's clock trees (section 5)
   rst_core_n, rst_apb_n       south  the resets of section 6
   scan_*                      south  the scan controller (section 7)
   ==========================  =====  ==================================================

Because the block is hardened at INGRESS_DEPTH 6, each instance grants 6
L-credits on each of RXRSP, RXDAT and RXSNP after its RX link enters RUN
(interface specification, section 5.2).

Coordinates below are in um in the block's own frame, with the origin at
the lower left corner of the die and the block in R0. Measured figures
come from run 19 (record 19) unless another run is named: its blocks
were signed off by make signoff at commit dcc4a3e, SIGNOFF PASS for the
base and both revisions (setup +15.6 ps at SS and hold +4.4 ps at FF on
the base).

2 Outline and pins
==================

2.1 Outline
-----------

The outline is a rectangle, with no pins on the north edge. Its figures
are listed below.

.. table:: Outline

   =========================  ========================  =============================================
   Figure                     Value                     Source
   =========================  ========================  =============================================
   die                        170.496 x 272.160 um      implementation plan, section 6.1, and run 19
   die area                   46,402 um2                run 19 sign-off (goal at most 46,500 um2,
                                                        signoff/c2c_gateway.limits.toml)
   aspect                     1.596                     implementation plan, section 6.1
   core margin                2.16 um on every side     flow/settings.tcl
   core                       166.2 x 267.8 um          implementation plan, section 6.1
   die width                  37 M7 band pitches        implementation plan, section 6.1
   =========================  ========================  =============================================

2.2 Pin orders
--------------

Pins follow the data flow. The link_rx ports are on the north half of the
west edge and the link_tx ports on its south half. The mesh TX channels
are on the north half of the east edge and the RX channels on its south
half. Clocks, resets, APB and scan are on the south edge. West and east
pins alternate between M4 and M6, starting with M4, and south pins are on
M5 (flow/pins/make_pin_order.py).

Each pin order file fills one span of its edge, as listed below. The
spans are set as fractions of the edge in flow/settings.tcl and are given
here in um from the south end of the west and east edges and from the
west end of the south edge. The pins of a file are spread evenly over the
span and each is moved to the nearest track of its layer
(flow/tcl/pins.tcl), so the step is a mean.

.. table:: Pin spans by edge

   ============  ===========================  ====  =======  ===================  =========
   File          Edge, listed                 Pins  Layers   Span (um)            Step (um)
   ============  ===========================  ====  =======  ===================  =========
   west_north    west, north to south         514   M4, M6   138.802 to 269.438   0.254
   west_south    west, north to south         514   M4, M6   2.722 to 133.358     0.254
   east_north    east, north to south         528   M4, M6   138.802 to 269.438   0.247
   east_south    east, north to south         520   M4, M6   2.722 to 133.358     0.251
   south         south, west to east          113   M5       68.198 to 102.298    0.302
   ============  ===========================  ====  =======  ===================  =========

The 2,189 pins hold these port groups, in the order of each file:

- west_north: link_rx_data[511] down to [0], then link_rx_valid and
  link_rx_credit.
- west_south: link_tx_credit and link_tx_valid, then link_tx_data[0] up
  to [511].
- east_north: the TXDAT flit from bit 349 down to 0 with its flitv,
  flitpend and lcrdv, then TXRSP and TXREQ in the same form, then
  mesh_txsactive, mesh_txlinkactivereq and mesh_txlinkactiveack.
- east_south: mesh_rxsactive, mesh_rxlinkactivereq and
  mesh_rxlinkactiveack, then RXRSP, RXSNP and RXDAT, each as lcrdv,
  flitpend and flitv followed by the flit from bit 0 up.
- south: scan_in[8:0], scan_en, scan_mode, rst_core_n, clk_core,
  rst_apb_n, clk_apb, apb_psel, apb_penable, apb_pwrite, apb_pprot,
  apb_paddr, apb_pstrb, apb_pwdata, apb_prdata, apb_pready, apb_pslverr,
  apb_irq and scan_out[8:0], with the buses from their highest bit down.

The valid and credit pins of the west edge and the link activation pins
of the east edge sit at the middle of their edge, and bit 0 of every
container and flit bus is its end nearest the middle. The pin shapes are
given below.

.. table:: Pin shapes (flow/tcl/pins.tcl, flow/settings.tcl)

   =====  ==========  =====================
   Layer  Width (um)  Length into die (um)
   =====  ==========  =====================
   M4     0.024       0.240
   M5     0.024       0.240
   M6     0.032       0.320
   =====  ==========  =====================

The five files in flow/pins are committed and go with the views. They
are written from the RTL port list by flow/pins/make_pin_order.py and
read by the flow's pin stage, which stops on a port that is missing from
them, so they match the placed pins. The top can order the wires of each
bus from them.

3 M7 reservation
================

A third of the M7 tracks over the block is kept for the top's wires,
which pass over it north to south (implementation plan, section 7.1). The
reservation is 37 bands over the full die height, with the figures below
from flow/settings.tcl.

.. table:: M7 bands

   ======================  ============================================
   Figure                  Value
   ======================  ============================================
   M7 track pitch          0.064 um
   band pitch              4.608 um (72 tracks)
   band width              1.536 um (24 tracks)
   first band              x = 1.520 to 3.056 um
   band k, k = 0 to 36     x = 1.520 + 4.608k to 3.056 + 4.608k um
   last band               x = 167.408 to 168.944 um
   share of the width      33.3%
   ======================  ============================================

The bands are routing obstructions in the block's database and are left
open in the abstract, which covers the block's own M7 shapes alone. The
block's own M7 lies in the 3.072 um between neighbouring bands and holds
its power straps (section 4) and signal wires. The layout check of run 19
(make layout-check) found 37 bands covering 33.33% of M7 and none of the
base's 6,526 signal M7 shapes inside them (none of 6,529 in the reserve
revision and of 6,526 in the orphan). The block routes on M2 to M7, so M8 and
above are free for the top.

The bands start 1.520 um from the west edge and end 1.552 um from the
east edge, and the die height is 12.6 pitches of the M8 feed of section
4. An instance that is mirrored east to west therefore has its bands
half an M7 track away, relative to its origin, from those of an R0
instance, and one flipped north to south has its feed
points elsewhere. Both must be taken again from that instance's abstract.

4 Power feed
============

4.1 Grid
--------

The block's grid is listed below (flow/settings.tcl, flow/tcl/grid.tcl).
The M7 straps are the block's supply pins. The M5 straps pass over the
macros and drop onto their M4 supply bars.

.. table:: Power grid

   ========  ==========  =========  ============  ============  ===================================
   Layer     Direction   Width      Pitch         Offset        Nets
   ========  ==========  =========  ============  ============  ===================================
   M1, M2    rows        0.018 um   0.54 um       0             rails on the rows, VDD and VSS
   M5        vertical    0.120 um   5.4 um        0.300 um      VDD and VSS pair, 0.072 um apart
   M6        horizontal  0.288 um   5.4 um        0.513 um      VDD and VSS pair, 0.096 um apart
   M7        vertical    0.544 um   9.216 um      between       one strap in each gap between bands,
                                                  bands         VSS and VDD in turn, 4.608 um apart
   ========  ==========  =========  ============  ============  ===================================

There are 18 VSS straps, centred at x = 4.320 + 9.216k um, and 18 VDD
straps, centred at x = 8.928 + 9.216k um, for k = 0 to 17 (power sources
in signoff/c2c_gateway.toml). The M6 to M7 vias use a cut pitch of 0.34 um
by 0.08 um.

4.2 Feed points
---------------

The top must feed the block through its own M8 straps where they cross
the block's M7 straps. The block was checked with the top's M8 straps
running east to west, one VSS and VDD pair every 21.6 um, VSS from
y = 5.4 um and VDD 10.8 um above it (flow/settings.tcl). The top's real
straps are not yet known, so these positions are an assumption of the
block, and the top must place each instance so that its straps fall on
them. The feed points are listed below.

.. table:: Feed points (signoff/c2c_gateway.toml)

   ====  =======================  ==========================  ======
   Net   x of the M7 straps (um)  y of the M8 straps (um)     Points
   ====  =======================  ==========================  ======
   VSS   4.320 + 9.216k, k = 0    5.4 + 21.6j, j = 0 to 12    234
         to 17
   VDD   8.928 + 9.216k, k = 0    16.2 + 21.6j, j = 0 to 11   216
         to 17
   ====  =======================  ==========================  ======

The 450 points are written by flow/tcl/finish.tcl from the M8 pitch and
offset and copied into the sign-off configuration (design review DR-13).
If the top's straps differ, the points and the IR figure below must be
made again from the real ones.

4.3 IR drop
-----------

The IR limit of 3% per rail (signoff/c2c_gateway.limits.toml), 18.9 mV
of the 0.63 V of the slow corner (implementation plan, section 7.3), is
the block's own share. It is measured from the feed points above, so the
drop in the top's grid down to those points adds to it and must come out
of the chip's budget. The figures are listed below.

.. table:: Static IR drop

   =====================  ==========================================  ==============================
   Figure                 Value                                       Source
   =====================  ==========================================  ==============================
   limit                  3% per rail                                 signoff/c2c_gateway.limits.toml
   measured               2.36% (16.5 mV, VSS; VDD 2.35%, 16.4 mV)    run 19 sign-off
   block power            119.9 mW at TT on the workload test         run 19 sign-off
   macros                 2.5 mW each, 25 mW in all (assumed)         implementation plan, section 7.3
   =====================  ==========================================  ==============================

The two sign-off figures agree only as a share of 0.7 V. Against the
0.63 V of the slow corner, 16.5 mV is 2.6%, within the 18.9 mV limit.

5 Clocks
========

5.1 Clocks and modes
--------------------

The block has two asynchronous clocks. Every crossing between them is
inside the block. Two modes are timed, as listed below
(flow/constraints/c2c_gateway.sdc, signoff/c2c_gateway.limits.toml).

.. table:: Clocks

   ========  =====  ============  ===================  ==================
   Clock     Mode   Period        Setup uncertainty    Hold uncertainty
   ========  =====  ============  ===================  ==================
   clk_core  func   943 ps        28 ps                10 ps
   clk_apb   func   10 ns         300 ps               10 ps
   clk_core  shift  10 ns         28 ps                10 ps
   clk_apb   shift  10 ns         300 ps               10 ps
   ========  =====  ============  ===================  ==================

In func, scan_en and scan_mode are held at 0, and in shift both are at 1.
Timing uses 5% OCV on cells and wires, and 10% on the register file,
whose Liberty view is typical only (flow/constraints/c2c_gateway.sdc).

5.2 Insertion delay
-------------------

Each clock has its own tree from its pin, and the top shares none of it.
The 5% OCV derate therefore applies to the whole insertion delay of a
port register, so the port registers are held to 500 ps of insertion at
SS (implementation plan, section 2.3). The port registers are balanced
against the mean arrival of all registers of their clock. The figures
are listed below.

.. table:: Clock arrival

   =============================  ===================  ==================  ===========================
   Figure                         SS                   FF                  Source
   =============================  ===================  ==================  ===========================
   clk_core port registers        277.8 to 472.9 ps,   154.1 to 257.4 ps,  run 19, make clock-arrival
                                  mean 441.0 ps        mean 233.0 ps
                                  (limit 500 ps)
   clk_core, mean of all          436.5 ps             262.5 ps            run 19, make clock-arrival
   registers (SDC reference)
   clk_apb port registers         64.1 to 149.1 ps,    31.7 to 75.2 ps,    run 19, make clock-arrival
                                  mean 145.2 ps        mean 72.5 ps
   clk_apb, mean of all           136.2 ps             78.7 ps             run 19, make clock-arrival
   registers (SDC reference)
   port skew, clk_core            45.9 ps (limit       27.8 ps             run 19 sign-off
                                  47.15 ps)
   =============================  ===================  ==================  ===========================

The SDC reference is the mean clock arrival of all registers of the
clock, to which the port budgets are counted (section 5.4). The port skew
is the largest distance of a port register from that mean, which
sign-off holds to 5% of the period at SS. These are the base's figures;
the revisions' own checks gave the same port register arrivals at SS,
and their port skew at SS is 45.9 ps as well.

5.3 Port budgets
----------------

Every port is registered at the block edge. The budgets below are set
in flow/constraints/c2c_gateway.sdc and signoff/c2c_gateway.limits.toml.
Each gives the top's part of a path, counted from the mean clock arrival
at the block's registers. The block's part is the rest of the period
after the setup uncertainty (implementation plan, section 8).

.. table:: Port budgets in func

   ============================  ========  ============  ============  ==================
   Ports                         Clock     Input max     Output max    Block's part
   ============================  ========  ============  ============  ==================
   link_*                        clk_core  470 ps        470 ps        445 ps
   mesh_*                        clk_core  380 ps        380 ps        535 ps
   apb_*                         clk_apb   5 ns          5 ns          4.7 ns
   ============================  ========  ============  ============  ==================

The minimum budgets are 0 on every port, so hold is checked as if the
top's part of a path took no time. In shift, the link and mesh budgets
are 5 ns. The scan ports have 5 ns budgets in both modes, counted in the
clock of their chain (clk_apb for scan_in[8] and scan_out[8], clk_core for
the rest). In func, scan_en and scan_mode are held at 0, and scan_in and
scan_out are timed over six cycles for setup and five for hold, since
they carry data only while shifting. rst_core_n and rst_apb_n have no
budget. Each is bounded by one period of its own clock from the pin,
without clock latency, and has no hold check, because it reaches only
its reset synchronizer.

Every input is timed as driven by BUFx4_ASAP7_75t_R, and every output
with a load of 10 fF (flow/constraints/c2c_gateway.sdc). A driver weaker
than that or a longer wire at the pin takes time out of the top's budget.

5.4 What the budgets assume of the top
--------------------------------------

The budgets count from the mean clock arrival inside the block, which
stands for the edge of the top's balanced clock. The top must therefore
balance the registers at the far end of every link and mesh path, in the
link layer and in the crosspoint port, against that mean arrival and not
against the clk_core pin. The pin is reached about one mean insertion
delay earlier (436.5 ps at SS and 262.5 ps at FF in run 19). The same
holds for clk_apb and the APB requester. Within the block, the port
registers stand within the port skew of section 5.2 of the mean.

6 Resets and software
=====================

6.1 Resets
----------

Both resets are asynchronous and active low, and each is synchronized by
two flip-flops in its own domain inside the block (interface
specification, section 2.2). Their rules are listed below.

.. table:: Resets

   ===========  ========  ==================================  =========================================
   Reset        Domain    Assertion                           Shared with
   ===========  ========  ==================================  =========================================
   rst_core_n   clk_core  at least 4 clk_core cycles, core    the link layer and the mesh crosspoint
                          out of reset at the 3rd edge after  port of the same link (interface
                          deassertion                         specification, section 2.3)
   rst_apb_n    clk_apb   at least 4 clk_apb cycles, APB      none
                          domain out of reset at the 3rd
                          edge after deassertion
   ===========  ========  ==================================  =========================================

The link layer and the crosspoint port of an instance's link must be
reset by that instance's rst_core_n, because the credits at both ends of
a link are consistent only when both ends restart together. Each reset
acts on its own domain only. While the core domain is in reset, every
APB access completes with PSLVERR at 1 and no effect (interface
specification, section 2.3), so software can tell when the core registers
can be written again.

6.2 After a core reset
----------------------

Home nodes are not reset by rst_core_n and may still answer transactions
that an instance sent before its reset (interface specification, section
2.4). Every core reset clears CTRL.ENABLE. While it is 0 the instance
grants no link_rx credit, so nothing arrives from the link, and every flit
on RXRSP and RXDAT is dropped and sets ERR_STATUS.STALE. Software brings
an instance back as follows:

1. Write CTRL.NODE_ID and CTRL.LINK_ID and the node map again, because
   rst_core_n returns every core register to its reset value and the four
   instances share the same reset values (NODE_ID 0x40, LINK_ID 0x7F,
   NODE_MAP[i] = i, interface specification, section 9). Each instance
   needs its own NODE_ID on the mesh, and the node map entries must be
   distinct and differ from LINK_ID (interface specification, section
   7.1).
2. Wait until the home nodes will send nothing more for transactions that
   the instance sent before the reset. How that is known, by a drain
   acknowledgement of the system or by a wait longer than the home nodes'
   longest response time, is the system's concern.
3. Set CTRL.ENABLE (bit 16 of CTRL). The first of 6 link_rx credits
   follows within 2 clk_core cycles of the completed APB write (interface
   specification, section 4.3).

CTRL.ENABLE can only be set, and only rst_core_n clears it. A dropped
PCrdGrant is lost, and a transaction whose response or data was dropped
is not completed. The home nodes' P-credit counts and the recovery of a
home node that waits for a CompAck or snoop response are the system's
concern. The register map is given in the interface specification,
section 9.

7 Scan
======

Full scan is inserted after synthesis and the chains are stitched after
placement. Every flop is an SDFHx1 to SDFHx3, which has only an inverted
output, so every flop of a chain inverts (implementation plan, section 9).
The scan ports and their use are listed below.

.. table:: Scan ports

   =============  ===  =====================================================
   Port           Dir  Use
   =============  ===  =====================================================
   scan_en        in   1 while shifting, and the test enable of every clock
                       gate
   scan_mode      in   1 in test, where each reset pin drives its domain
                       directly past its synchronizer
   scan_in[7:0]   in   heads of chains 0 to 7, shifted by clk_core
   scan_in[8]     in   head of chain 8, shifted by clk_apb
   scan_out[8:0]  out  tails of chains 0 to 8
   =============  ===  =====================================================

There is no separate test clock. In shift, clk_core and clk_apb both run
at 10 ns (100 MHz) with scan_en and scan_mode at 1, and each chain keeps
to one clock, so no chain crosses between them. Because scan_mode takes
the reset synchronizers out, rst_core_n and rst_apb_n must be held at 1
while shifting, as in check/scan_shift_tb.sv. No chain ends on a
synchronizer's first stage.

Run 19's base has 30,921 scan flops in 9 chains, each shifted through on
the final block by make scan-shift-sim. The flow gives chains 0 to 7
equal shares of the clk_core flops, the last one shorter, and chain 8
every clk_apb flop (flow/tcl/stitch.tcl). In run 19's base chains 0 to 6
hold 3,857 flops, chain 7 holds 3,853 and chain 8 holds 69, ending on
u_apb_bridge.u_core_ready_sync.q, and every chain returns its input
inverted (parity 1). The chain trace
(check/scan_chains.py) prints each chain's length and whether its output
is the complement of its input, which depends on its length and on any
inverter that repair placed in it. The shift simulation
(check/scan_shift_tb.sv) compares scan_out with that parity taken into
account. Test patterns and fault coverage are not part of the
hand-off.

8 Views
=======

make views writes the views below for the base and for each revision into
build/views, the base's under c2c_gateway and each revision's under
c2c_gateway_reserve and c2c_gateway_orphan. The LEF abstract and both
Liberty models are committed in views/ (make views-commit), and sign-off
compares the committed copies with the ones just built. The large views
are left to make.

.. table:: Views

   ======================  ===================================================
   View                    Content
   ======================  ===================================================
   GDS                     the routed block with fill
   LEF abstract            outline, pins of section 2, the M7 straps of
                           section 4 as supply pins, M1 to M6 and their vias
                           as obstructions over the block, the block's own M7
                           shapes as obstructions and the M7 bands of section
                           3 open
   Liberty, SS and FF      timing model of each corner, each written in its
                           own session from the extracted block, with the
                           func constraints read without set_driving_cell
   netlist                 gate-level Verilog without fill, decap and taps
   SPEF                    one extraction, since ASAP7 has one set of
                           extraction rules for both corners
   SDC                     one per mode, func and shift, as read by the flow
   pin orders              the five files of flow/pins, copied into each
                           view's pins folder
   ======================  ===================================================

The Liberty models leave out what a timing model of this flow leaves out.
The flow has no signal integrity analysis, so the models carry no
crosstalk. The register file has a typical view only, carried at both
corners with its 10% derate, so every timing figure through a macro is an
estimate. The derates of the block's SDC (5% on-chip variation and the
macro derate) are in the models' figures, so a top must not add its own
derates on the block's arcs. VDD and VSS appear as plain input pins.
Inputs that are unread or held by case analysis in the func mode, such as
apb_pprot, the flitpend inputs, scan_en and scan_mode, and the constant
bits of link_tx_data, have no arcs. The revisions keep the cell name
c2c_gateway, so a top reads one revision at a time.

9 Revisions
===========

Two revisions of the base change what is seen at the ports and registers
(interface specification, section 11). The base has neither. None of them
adds, removes or moves a port, as listed below.

.. table:: Revisions

   ========  ===========================================  ==========================  ==============================
   Revision  Change at the ports and registers            Registers                   New flops
   ========  ===========================================  ==========================  ==============================
   base      none                                         as in the interface         none
                                                          specification, section 9
   reserve   the last 16 free tracker entries are kept    none added                  two (u_alloc.f_lt16,
             for class 0, beyond the entries that                                     u_alloc.f_lt17)
             outstanding P-credits hold: class 1
             requests with AllowRetry 1 wait for 16 such
             entries, class 1 P-credit grants for 17
   orphan    while CTRL.ENABLE is 1, an RXRSP flit other  ERR_STATUS bit 6 (ORPHAN),  two (u_csr.error_status[6],
             than PCrdGrant or an RXDAT flit that names   IRQ_ENABLE bit 6            u_csr.irq_enable[6])
             no allocated entry sets ORPHAN, which can
             drive apb_irq
   ========  ===========================================  ==========================  ==============================

Each revision is an ECO on the base's routed database. Its sign-off
configuration (signoff/c2c_gateway_reserve.toml,
signoff/c2c_gateway_orphan.toml) keeps the base's ports, pins, pin order,
outline and clock tree in its [frozen] table, lets the new flops join
existing clock leaves, and bounds the ECO to 150 cells added and 300
moved. Each takes the base's limits and power feed points unchanged. An
instance can therefore take either revision's views in the same place,
with the same M7 bands, feed points and pin orders, but with that
revision's own timing models.

The patched RTL and benches of both revisions are patches in eco/ that
make eco applies to a copy of the frozen RTL, and each revision's patch
of the routed base is a script in the same folder (implementation plan,
section 11). Each new flop joins the scan chain of a neighbour in the
base, which grows by one flop and one inversion for each. In run 19 both
flops of each revision joined chain 2, which holds 3,859 flops and keeps
parity 1.

.. table:: Revisions on run 19's base (record 19, section 6)

   ==========================  ==================  ==================  ==================
   Figure                      base                reserve             orphan
   ==========================  ==================  ==================  ==================
   gates and flops added       none                85 gates, 2 flops   23 gates, 2 flops
   (patch; estimate)                               (80, 2)             (40, 1)
   cells added, moved          none                89, 7               25, 0
   (sign-off goals)
   standard cells              103,225             103,314             103,250
   flops                       30,921              30,923              30,923
   setup at SS, hold at FF     +15.6 ps, +4.4 ps   +15.5 ps, +4.4 ps   +13.8 ps, +4.4 ps
   (sign-off)
   scan chains changed         none                chain 2: 3,859      chain 2: 3,859
                                                   flops, parity 1     flops, parity 1
   sign-off verdict            SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
   ==========================  ==================  ==================  ==================

All three verdicts come from one make signoff at commit dcc4a3e, in a
build folder whose stages runs 18 and 19 had made at equal keys; that
run did not start from an empty build folder. The orphan's LEF abstract
equals the base's. The reserve's differs in its own M7 obstructions,
where its ECO routes changed M7 wiring between the bands (two
rectangles more, one fewer); the bands and every other shape are the
base's.
The Liberty models differ in the library name, the area and the values
of many arcs, each extracted again from the revision's own block (of the
base's 49,844 lines at SS, 5,987 differ in the reserve's model and 6,004
in the orphan's).
