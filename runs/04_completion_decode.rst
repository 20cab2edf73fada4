=================================================
Run 04: completion events without a valid term
=================================================

Run 03 failed on three endpoints of the completion stage, where the
valid bit of each event source was ANDed into each of the 256 entry hits
ahead of the reduction that records which source freed an entry. In the
RTL of commit 989d308 each source clears the upper one-hot half of the
entry when it has no event, so the hit needs only the two halves. The
flow was make place with NUM_CORES 4 in build/flow-timing.

::

   die                          170.496 x 272.160 um
   standard cells               87636
   flops                        30822
   clock gates                  498
   SLVT share of cells          9.1%
   utilization                  45.4%
   worst setup slack, SS        -15.5 ps
   total negative slack, SS     -29.9 ps

Two endpoints still fail, behind the response event:

::

   u_rsp_restore.event_parts[3] -> u_tracker.u_completion.freed_q[0]         -15.5
   u_rsp_restore.event_parts[3] -> u_tracker.u_completion.comp_ack_valid[0]  -14.4

.. table:: Before and after

   ======================  ===========  ===========
   Figure                  run 03       run 04
   ======================  ===========  ===========
   placed cells            88,143       87,636
   WNS at SS (ps)          -54.7        -15.5
   TNS at SS (ps)          -172.4       -29.9
   failing endpoints       3            2
   ======================  ===========  ===========

The worst slack is within the trial netlist's goal of -47 ps (5% of the
period). Hold, congestion and routing were not run, and the clock is
ideal, so the clock tree and wires of the routed block will move these
figures.
