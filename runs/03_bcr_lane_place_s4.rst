Lane partition placement at S = 4
=================================

After S was set to 4 and the first fixes went in (registered core reset at
the partition boundary, read-word select from flops), the partition was run
again with ``make place-lane`` on four threads, at commit f57213e. Clocks are
ideal, so the figures are placement estimates.

.. table:: Results at SS

   ====================  =========  =========  ======================================
   stage                 WNS (ps)   TNS (ps)   notes
   ====================  =========  =========  ======================================
   global placement      -9.7       -31.5      utilization 58.2%, SLVT 6.8%
   detailed placement    -19.2      -100.3     29,506 cells, 4,930 um2, 58.4%
   ====================  =========  =========  ======================================

The outline is 50.112 x 178.200 um (core 47.95 x 176.04 um), from 4,720 um2 of
cells with their scan flops at 56%. WNS is within the 5% target (-44 ps).

The worst paths are short of logic rather than wire::

   u_freq_est.unit_q_s3 -> u_freq_est.word_q_s4     -19.2 ps  (word sum of 2(S-1) unit vectors)
   aln_release (port)   -> u_lane_deskew.buf_wdata  -13.0 ps  (375 ps input budget, read select)
   u_track.beta_s3      -> u_track.trk_bsum          -10.1 ps  (block sum)

The partition's half of the quadrant-offset loop has room on both sides:
``trk_jump`` leaves its flop with 89.9 ps in hand against the 660 ps output
budget, and ``trk_qoffset`` reaches its flop with 106.8 ps in hand against
the 640 ps input budget.

Before and after the reset fix (S = 6 and S = 4 are not the same netlist, so
the comparison is of the failing path only):

.. table:: Reset path

   =======================================  ===========  ===========
   path                                     run 01       this run
   =======================================  ===========  ===========
   core_rst_n to buf_wdata                  -48.5 ps     met (core_rst_n feeds one flop)
   =======================================  ===========  ===========

Not checked: clock trees, hold, the fast corner, routing.
