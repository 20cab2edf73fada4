===================================
Run 01: trial synthesis and placement
===================================

The first full-size synthesis (INGRESS_DEPTH 8) and the first placements
set the outline and showed that the design is about twice the plan's
estimate. The flow was make place with NUM_CORES 4 on the RTL of the work
tree before commit 9303f36.

1 Size
======

Synthesis at the slow corner gave the lines below (synth_stat.txt).

::

   111744 1.91E+04 cells
    30920 9.02E+03   DFFHQNx1_ASAP7_75t_L
    13195  577.149   INVx1_ASAP7_75t_R
      373    97.89   ICGx1_ASAP7_75t_R
       10  2751.88   fakeregfile_128x64
   Chip area for module '\c2c_gateway': 19115.976280

The plan counted about 17,000 flops and 50,000 cells. The side stores of
ib and ob hold 17,500 flops between them, because the restored header,
entry and CompAck target are kept for each of the 128 beats of ob and the
byte enables and response fields for each beat of ib. About 13,000 of the
cells are inverters on the inverted outputs of the ASAP7 flops. The
outline was set from this synthesis at 45% utilization: 175.104 um by
280.800 um.

2 Scan ports in func mode
=========================

The first placement read a worst setup slack of -4,448 ps at SS. Every
failing path ran from a flop to scan_out or from scan_in to a chain head:

::

   u_ib.beat_side[1200]$_DFF_P_/QN (c2c_gateway) scan_out[7] (output)  -4448.31
   scan_in[7] (input)  u_ib.beat_side[2208]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  -4312.10

The scan ports carry the 5 ns budget of the specification in every mode,
which a 943 ps clock cannot hold. A false path in func mode removed them,
but then check_setup in the legalize stage found the nine chain heads'
SI pins unconstrained and stopped the flow. The SDC now gives the scan
ports a multicycle of six core cycles in func mode (five for hold), and
times them at 5 ns against the 10 ns clocks in shift mode. scan_in reaches
only SI pins, which no flop takes while scan_en is 0. The sign-off
equivalence check, which holds scan_en at 0, will prove that the scan
inputs change no register in func mode. It has not been run yet.

3 Placed timing
===============

With the scan ports constrained, the worst setup slack was -80.5 ps
(total -4,436.6 ps). The worst paths ran from u_ib.current_line, whose
bits fan out to the 56:1 read mux of the write-line side store.

.. table:: Before and after

   ==================  ============  ============
   Figure              first place   scan fixed
   ==================  ============  ============
   WNS at SS (ps)      -4,448.3      -80.5
   TNS at SS (ps)      -73,142.3     -4,436.6
   utilization         46.2%         46.2%
   ==================  ============  ============

Hold, congestion and routing were not run.
