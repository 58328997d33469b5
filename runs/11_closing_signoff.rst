Closing sign-off of both levels
===============================

A clean clone of commit be6081a, with ``build`` linked to an empty folder,
was built by ``make signoff``: synthesis, both levels to GDS, the
partition's views, and the project's own checks. Both whole sign-off runs
were then made with ``--record`` (``signoff run signoff/NAME.toml -j 4
--record``), first the partition, then the top, because a release run
refuses ``--record`` (``make signoff SIGNOFF_FLAGS="--release --record"``
stopped with that message). The record is ``runs/signoff.csv``.

An earlier whole run of commit b796f18 failed the partition on two items,
both fixed in 077fcd3: repair had dropped the input buffers of
``aln_drop`` and ``aln_read`` (electrical, port buffers), and a shift-mode
crossing entry named ``stage2`` of a reset synchronizer that, with the
test-mode choice in fixed cells, reaches no flop in that mode. Its top run
passed every check but ``levels``, which needs the partition's pass.

Verdicts
--------

::

   SIGNOFF PASS bcr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Setup and hold slack by mode and corner (ps)

   ========  =====  ========  ========  ========  =======  =======  =======
   level     mode   setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
   ========  =====  ========  ========  ========  =======  =======  =======
   bcr_lane  func   +29.8     +120.8    +141.4    +26.2    +15.6    +6.7
   bcr_lane  shift  +115.4    +288.4    +381.0    +18.0    +5.0     +0.3
   bcr_top   func   +57.4     +212.1    +283.0    +33.5    +22.4    +13.3
   bcr_top   shift  +480.2    +560.6    +603.8    +33.5    +22.4    +13.3
   ========  =====  ========  ========  ========  =======  =======  =======

Worst paths::

   bcr_lane func SS  setup +29.8 ps  u_track.line_word[4][39] -> u_track.theta_p0[27]/D
   bcr_lane shift FF removal +0.3 ps lane_rst_n -> u_lane_rx.u_reset_sync.stage1/RESETN
   bcr_lane func FF  hold  +6.7 ps   trk_bsum_right[21] -> u_track.win_right[21]/D
   bcr_top  func SS  setup +57.4 ps  u_lane0/fe_sum_q[0] -> u_est_combine.pair_q[0][17]/D
   bcr_top  func FF  hold  +13.3 ps  scan_in[13] -> u_lane2/scan_in[1]

The partition's thinnest margin is the removal check of its lane reset
synchronizer in shift mode, +0.3 ps at FF. The top's shift constraints hold
every reset pin inactive while the chains shift, as the tester must; the
partition's own shift constraints still time the pin.

Static drop
-----------

.. table:: Static drop at 0.7 V (``make check-ir`` on this run)

   ======  ==========================  ==========================  ==============
   rail    partition                   top                         both levels
   ======  ==========================  ==========================  ==============
   VDD     1.20%, 8.39 mV              0.92%, 6.44 mV              2.12%
   VSS     0.83%, 5.83 mV              1.22%, 8.53 mV              2.05%
   ======  ==========================  ==========================  ==============

The top's worst VDD point is a clock buffer on the west edge (1.7, 162.3 um)
and its worst VSS point lies beside an SRAM (159.0, 217.6 um). The chip
feeds each rail at 525 points, 258 mA on VDD in all, 0.49 mA a point on
average and 3.76 mA at most (107.6, 197.3 um, over an SRAM); on VSS
4.39 mA at most.

Other figures of the runs: synthesized cells 27,347 (partition) and 11,349
(top), 120,524 logic cells in all; power 18.1 mW a partition and 180.6 mW
for the block with the SRAMs' added 6 mW each; ``full_rate`` 1.0; mutants
caught 86.7% (80% of control) and 96.7% (90%); DRC 0 violations in the
rules judged, router markers 0 at both levels; die 56,466 um2, aspect 1.100
(top) and 8,930 um2 (partition).

Own checks
----------

``make checks-lane checks-top`` ran on the same layouts. Every check passed
but the IR check, which ran before the sign-off runs that it reads and was
run again afterwards (above).

.. table:: Own checks, run 11

   ===========================================  ==========================================
   check                                        result
   ===========================================  ==========================================
   flat timing, func at SS                      setup +24.5 ps, hold +26.3 ps, quadrant
                                                loop 165.4 to 222.3 ps in hand
   flat timing, func at FF                      setup +280.8 ps, hold +9.6 ps
   core_clk, every register                     229.2 to 299.4 ps, skew 70.3 ps
   core_clk, FEC output registers               252.9 to 265.6 ps (at most 280 ps)
   core_clk inside a partition                  108.9 to 120.5 ps (at most 180 ps)
   lane_clk from the block's pin                192.7 to 205.4 ps, skew 12.5 ps
   Gray pointers, delay and bit-to-bit skew     159.3 ps and 42.9 ps at most
   SLVT                                         14.3% (partition), 8.3% (top)
   utilization of the partition                 56.2% at the floorplan, 61.3% placed
   channels                                     8.208 um
   layers                                       M1 to M5 (partition), M1 to M7 (top)
   scan shift                                   6 chains (partition), 27 chains (top)
   four-state check                             pass
   ===========================================  ==========================================

Release runs
------------

After the record was committed (86a5383), both levels were run again on the
same build with ``signoff run signoff/NAME.toml -j 4 --release``, which
also compares the main figures with the record::

   SIGNOFF PASS bcr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off
--------

``make handoff`` then ran on the same build in 6 min 6 s and wrote 63 files
(GDS, LEF, Liberty at three corners, netlists, scan chain tables, SPEF,
constraints and reports) into ``build/handoff``, with no limit missed. Its
timing reports read each level alone, the top with the partition's views:
the same worst slacks as above within 4 ps, and its clock reports give the
insertion delays at TT and FF that the integration notes quote. Its summary
names the commit as ``be6081a-dirty``, since the record and the pictures of
this run were not yet committed in that clone.
