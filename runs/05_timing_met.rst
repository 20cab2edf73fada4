==========================================
Run 05: placed timing met at SS
==========================================

Run 04 left two endpoints failing behind the response event, and the
free reduction over the 256 entries sat on them. In the RTL of commit c70001d
the free reduction is registered per group of 16 entries and combined in
the next cycle, which keeps the free count on the same cycle as before,
and each queue keeps its oldest entry in a head register of its own, with
valid, ready and a more-than-one flag in flops. The flow was make place
with NUM_CORES 4 in build/flow-timing.

::

   die                          170.496 x 272.160 um
   standard cells               89484
   flops                        30878
   clock gates                  498
   SLVT share of cells          4.8%
   utilization                  45.7%
   worst setup slack, SS        31.9 ps
   total negative slack, SS     0.0 ps

The worst endpoints now lie in ib, from the drop pick into the data event
and from the write-line check into the clock-gate enables of the beat
side store:

::

   u_ib.in_use[4]         -> u_ib.data_event_high[15]/D       31.86
   u_link_rx.dat_flit[18] -> u_ib.g_beat_side[77] gate ENA    38.58

.. table:: Before and after

   ======================  ===========  ===========
   Figure                  run 04       run 05
   ======================  ===========  ===========
   placed cells            87,636       89,484
   flops                   30,822       30,878
   WNS at SS (ps)          -15.5        +31.9
   TNS at SS (ps)          -29.9        0.0
   ======================  ===========  ===========

The clock is ideal, so 31.9 ps is what is left for the clock tree. Hold,
the FF corner, congestion and routing were not run, and make early and
make check were not run on this database.
