Placement of both levels after the RTL fixes
============================================

Both levels were synthesized and placed from a clean build with
``make place-lane place-top`` (the placement flow of commit bec5663, four
threads) on the RTL of commit d6de276. The top was synthesized against the
placed partition's slow view and placed with the partition's abstract.
Clocks are ideal and the SRAMs have a typical-only view, so the top's figures
are estimates.

.. table:: Detailed placement at SS with OCV and uncertainty

   ========  ===========  ==========  ======  ===========  ===========  =====
   level     WNS (ps)     TNS (ps)    cells   area (um2)   utilization  SLVT
   ========  ===========  ==========  ======  ===========  ===========  =====
   bcr_lane  -19.2        -100.3      29,506  4,930        58.4%        6.8%
   bcr_top   -14.9        -67.5       17,448  2,564        14.7%        5.0%
   ========  ===========  ==========  ======  ===========  ===========  =====

Both are within 5% of the period (-44 ps). Against run 04 the top gained
47.9 ps: the ramp base, the event counters and the first CORDIC step now
have 53 to 162 ps in hand.

The quadrant-offset loop meets into every lane, with 109.2 ps in hand at
the worst (lane 3) and about 282 ps into lanes 0 and 1. The partition's own
halves of the loop have 89.9 ps (``trk_jump``) and 106.8 ps (``trk_qoffset``).

The top's remaining misses all lie in the estimate's arctangent::

   u_est_combine.turn_x[1]         -> g_stage[1].g_x.x_q[19]   -14.9 ps
   u_est_combine.g_stage[3].z_q[2] -> g_stage[4].z_q[15]        -8.0 ps
   u_est_combine.g_stage[3].y_q    -> g_stage[4].y_q[14]        -7.5 ps

Each CORDIC stage does two steps in one cycle to keep the estimate within
its 10 cycles, so the stages have little margin after placement. The
partition's misses are the preamble word sum in ``freq_est`` (-19.2 ps) and
the read select of ``lane_deskew`` from ``aln_release`` (-13.0 ps).

Not checked here: clock trees, hold, the fast corner and routing.
