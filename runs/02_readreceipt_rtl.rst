==========================================
Run 02: placement of the revised datapath
==========================================

The RTL that makes a ReadReceipt a part of its read entry and holds the
home node's RetryAck of a write behind the gateway's DBIDResp (the work
tree just before commit 2536163, INGRESS_DEPTH 8) was synthesised and placed with the same flow.

::

   standard cells               108263
   flops                        31296
   utilization                  45.9%
   worst setup slack, SS        -95.8 ps
   total negative slack, SS     -26046.8 ps

The ten worst paths all lie in u_ob. The read pointer of the beat queue
drives about 200 loads through five levels of buffers (570 ps) before the
side store's read mux, and the bypass control takes about 20 levels before
the wire to the south macro row:

::

   u_ob.fetch_pointer[1] -> u_ob.head[14]      -95.8
   u_ob.bypass_valid     -> u_ob.write_pointer[0]  -83.4

The fix is in the RTL: the side store is read through a pre-decoded or
pipelined select, and the macro enables are registered. Hold, congestion
and routing were not run.
