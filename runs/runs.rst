==========
Flow runs
==========

Each run that decided something is listed below with its record. Timing
is at the SS corner with ideal clocks, scan flops, 5% OCV, the 10% macro
derate and 28 ps of uncertainty. Hold, overflow and DRC count need a
clock tree and routing, which no run has reached yet.

.. table:: Runs

   ===  ========  =========  ==========  ===========  ======  ========  =====  =========  ================
   Run  Commit    Stage      WNS (ps)    TNS (ps)     Hold    Overflow  DRC    Cells      Cell area (um2)
   ===  ========  =========  ==========  ===========  ======  ========  =====  =========  ================
   01   note 1    placement  -80.5       -4,436.6     not run not run   n/a    111,719    18,786
   02   note 2    placement  -95.8       -26,046.8    not run not run   n/a    108,263    18,630
   03   7f8316c   placement  -54.7       -172.4       not run not run   n/a    88,143     17,204
   04   989d308   placement  -15.5       -29.9        not run not run   n/a    87,636     17,208
   05   c70001d   placement  +31.9       0.0          not run not run   n/a    89,484     17,305
   ===  ========  =========  ==========  ===========  ======  ========  =====  =========  ================

Run 01 used INGRESS_DEPTH 8 and its first placement read -4,448 ps before
the scan port constraints were fixed (record 01). Runs 02 used depth 8
and run 03 depth 6. A synthesis at depth 6 of the RTL of run 02 gave
107,564 cells, against 108,840 at depth 8, so depth 6 is the setting
nearest the planned 50,000 cells.

Note 1: the RTL of the work tree before commit 9303f36. Note 2: the RTL of
the work tree just before commit 2536163, which committed it with small
changes.

Records: 01_trial_placement.rst, 02_readreceipt_rtl.rst, 03_timing_rtl.rst,
04_completion_decode.rst, 05_timing_met.rst. The picture runs/place.png is
from run 05.
