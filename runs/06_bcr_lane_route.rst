Lane partition clock trees, routing and GDS
===========================================

The placed partition (run 03) was taken through the clock trees, routing,
fill and the GDS merge with ``make route-lane gds-lane views-lane`` on four
threads. Every stage after placement holds the slow (SS) and fast (FF)
libraries in one session, with setup repaired at SS and hold at FF. The
constraints are read again once the trees stand, so that the port budgets
count from the registers' mean clock arrival. Figures after routing come
from the router's own extraction, written as one SPEF, since the kit's
extraction rules have a single corner. The partition's hand-off views
(abstract LEF and one Liberty view for each of SS, TT and FF, each corner in
a session of its own, from the constraints without their driving cells) are
written from the routed and extracted layout.

Results
-------

.. table:: Timing by stage (ps)

   ==================  ===========  ==========  ===========  ==========  =============================
   stage               setup SS     hold SS     setup FF     hold FF     notes
   ==================  ===========  ==========  ===========  ==========  =============================
   detailed placement  -19.2        (ideal)     (not timed)  (ideal)     run 03, ideal clocks
   trees built         -26.6        -85.2       +132.6       -79.2       before repair
   after repair        +26.4        +24.3       +134.4       +10.0       1,445 buffers added
   global route        +24.9        +25.8       +133.5       +8.4        no overflow
   routed, extracted   +31.7        +15.9       +133.4       +6.2        TNS 0 everywhere
   ==================  ===========  ==========  ===========  ==========  =============================

.. table:: Clock trees after routing (arrival at the register pins, derates included)

   ==========  =======  =============  =============  =========  ===============
   clock       sinks    SS (ps)        FF (ps)        SS skew    limit
   ==========  =======  =============  =============  =========  ===============
   core_clk    4,168    121.5 - 151.6  78.4 - 100.8   30.1       180 insertion
   lane_clk    2,786    154.2 - 192.2  87.4 - 115.1   37.9       350 / 80 skew
   ==========  =======  =============  =============  =========  ===============

The core tree has five levels of 130 buffers and the lane tree six levels of
303, with the 32 FIFO clock gates balanced into it. The report of lane_clk
skew lists about 145 ps, which is the clock gates' own pins taken against
the last registers; between registers it is 38 ps.

.. table:: Layout

   ====================  ===================================================
   item                  value
   ====================  ===================================================
   cells                 31,443 without taps and fill (29,506 placed)
   cell area             5,128 um2, 61% of the core
   global route          no gcell edge over the 15% reserve (M2 to M5)
   wire                  161,398 um on M2 to M5, 289,508 vias
   router markers        0 after 5 iterations (2,264, 532, 177, 42, 22, 0)
   antenna               0 (the kit's LEF has no antenna rules)
   fill                  FILLER and FILLERxp5 in R, L and SL, 118,164 cells
   ====================  ===================================================

Each stage runs in under a minute, the router in six seconds. Two steps
that the top needed (run 07) also act here: 38 clock nets of under 10 um
lose the tree's non-default rule, and the repair at global route mends one
slew miss on a net that the mode's case analysis holds constant.

Sign-off timing
---------------

``signoff run signoff/bcr_lane.toml --only slack,electrical,clocks`` on the
routed DEF and merged GDS:

.. table:: Sign-off groups

   ============  ======  =========================================
   group         result  figures
   ============  ======  =========================================
   slack         pass    setup +37.4 ps, hold +7.9 ps (42 of 42 items)
   electrical    pass    13 of 13 items
   clocks        pass    16 of 16 items
   ============  ======  =========================================

What failed on the way
----------------------

The first sign-off run failed hold by 21.7 ps at every corner, on one end
only: ``scan_in[0]`` through its port buffer into the scan input of
``u_lane_rx.overflow_gray[3]``. The router's own timing had 5.7 ps in hand
there. The sign-off SPEF could not name the buffer
``scan_in[0]_buffer`` back, since a reader takes the index for a bus bit,
so the 112 um net behind it was timed without its wire::

   [WARNING STA-1648] ... FF.spef line 220945, instance scan_in\[0\]_buffer:A not found.

The scan enable's leaf nets had the same names as their buffers, so their
nodes were read as pins of those buffers (1,001 warnings). The clock-tree
stage now renames both kinds before routing: an index inside a name
becomes ``_0``, and a net named like an instance gets ``_net``. The hold
miss is gone with it.

.. table:: The failing end at sign-off, FF

   ==========================================  ============  ============
   end                                         before        after
   ==========================================  ============  ============
   ``u_lane_rx.overflow_gray[3]`` scan input   -17.7 ps      met
   worst hold at sign-off, all corners         -21.7 ps      +7.9 ps
   ==========================================  ============  ============

With a quarter of each layer held back for the detailed router, the global
route ended with three gcell edges one track over, all with free tracks,
and with a fifth held back it still ended with one on some runs. The
detailed router closed the partition in five iterations either way, so the
reserve is 0.15, and the global route now ends with no edge over it.

Not checked here: the rest of sign-off (DRC, LVS, IR, power), equivalence
of the routed netlist, and flat timing with the top.
