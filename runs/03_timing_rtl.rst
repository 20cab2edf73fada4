==================================================
Run 03: one-hot pointers and pre-decoded events
==================================================

The RTL of commit 7f8316c (INGRESS_DEPTH 6) reads the side stores of ib
and ob through one-hot pointers, registers the macro enables and
addresses, keeps the queues' empty and full flags in flops, and sends the
completion events as two pre-decoded one-hot halves. It was synthesised
and placed by .ci/run in a fresh clone with NUM_CORES 8. A run of the same
commit with NUM_CORES 4 gave the same figures.

::

   die                          170.496 x 272.160 um
   standard cells               88143
   flops                        30822
   clock gates                  498
   SLVT share of cells          8.8%
   utilization                  45.4%
   worst setup slack, SS        -54.7 ps
   total negative slack, SS     -172.4 ps

The wide read muxes no longer fan out from binary pointers, and synthesis
dropped from 108,840 to 88,150 cells. Three endpoints still fail, all in
the completion stage: the flag that records which event source freed an
entry is a reduction over the 256 entries behind the beat placement event
of link_tx.

::

   u_link_tx.beat_event_valid -> u_tracker.u_completion.freed_q[2]   -54.7
   u_link_tx.beat_event_valid -> u_tracker.u_completion.freed_q[3]   -36.7
   u_link_tx.beat_event_valid -> u_tracker.u_completion.comp_ack_valid[0]   -28.7

.. table:: Before and after

   ======================  ===========  ===========
   Figure                  run 02       run 03
   ======================  ===========  ===========
   INGRESS_DEPTH           8            6
   synthesised cells       108,840      88,150
   placed cells            108,263      88,143
   flops                   31,296       30,822
   WNS at SS (ps)          -95.8        -54.7
   TNS at SS (ps)          -26,046.8    -172.4
   die (um)                175.1 x 280.8  170.5 x 272.2
   ======================  ===========  ===========

The worst slack is 7.7 ps short of the goal of -47 ps (5% of the period)
set for the trial netlist. Hold, congestion and routing were not run, and
the clock is ideal.
