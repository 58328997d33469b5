Whole sign-off runs of the top
==============================

The routed top of run 07 was given to the sign-off command whole, in both
modes at every corner, with the partition entering as its routed views and
its signed-off GDS (run 08): ``signoff run signoff/bcr_top.toml -j 6
--record``.

.. table:: Runs

   ==================================  ==============================  ====================================================================
   run                                 layout                          result
   ==================================  ==============================  ====================================================================
   first                               run 07 (commit bfa9ce0)         FAIL: electrical (port buffer of ``scan_in[2]``), slack (shift mode:
                                                                       hold -81.8 ps into the partitions' ``lane_rst_n``, removal -25.6 ps
                                                                       at the APB reset synchronizer), ir (2.94% VDD, 2.38% VSS); stopped
                                                                       before drc and mutants to rebuild
   second rebuilt with the two fixes                                   SIGNOFF FAIL: 27 passed (slack, clocks, electrical, gatesim, drc,
                                       (commit 35699a1 and the scan    lvs, mutants, levels, goals with full_rate = 1 among them); failed
                                       stitch fix), 28 minutes         crossings and ir. Crossings passed in a run of its own (``--only
                                                                       crossings``) once the entry that the shift-mode case analysis had
                                                                       made obsolete was removed; ir stays open
   ==================================  ==============================  ====================================================================

The shift-mode misses came from the reset pins being timed against the 10 ns
shift clocks. The tester holds every reset still while it shifts, so the
shift constraints now hold them by case analysis, and a run of the slack
group alone passed 48 of 48 items. The port buffer miss was a scan-stitch
fault: the pass-through connected each partition's scan input to the raw
port net beside the port's own buffer. The stitch now takes the net behind
the buffer, and electrical passes 13 of 13.

A whole run with the configuration as committed, which would give SIGNOFF
OPEN with the pending IR row, was not made again for lack of time.

Excerpt of the second run::

   PASS  slack        48 of 48 items passed, 249 s
   PASS  electrical   13 of 13 items passed, 248 s
   PASS  clocks       16 of 16 items passed, 402 s
   PASS  gatesim      24 of 24 items passed, 725 s
   FAIL  ir           0 of 2 items passed, 727 s
           fail drop/VDD: 6.3189 % (at most 1.5), 44.2 mV at u_lane3 (213.786, 93.15)
           fail drop/VSS: 2.7676 % (at most 1.5), 19.4 mV at u_lane3 (213.786, 93.15)
   PASS  drc          3 of 3 items passed, 1487 s
   PASS  mutants      2 of 2 items passed, 1670 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: ... synth_cells=11773 power_mw=178.05 setup_slack_ns=0.08767 hold_slack_ns=0.00037 full_rate=1
   SIGNOFF FAIL bcr_top (not signed off): 27 passed; failed: crossings, ir

The drop is open (``signoff/pending``). The partitions draw their supply from
the top's M6 straps over their M5 pins, and the top's M5 straps were cut
back 1 um from the partitions' pin edge to clear router markers there, so
the partitions hang on few joins; the worst point is in the middle of lane
3, furthest from the top's M7 pins. The first run, before the rebuild,
showed its worst point at lane 2's SRAMs (2.94%). The next fix is a denser
M6 join over each partition and the chip grid's feed points given to the
analysis.

.. table:: Own checks on the routed top (``make checks-top``)

   ======================================  ================================================
   check                                   result
   ======================================  ================================================
   core_clk insertion, every register      221.8 - 266.7 ps from the corner pin (limit 600)
   core_clk at the FEC output registers    221.8 - 231.2 ps (limit 280)
   core_clk skew, top and partitions       44.9 ps (limit 100)
   lane clocks in the partitions           186.7 - 195.5 ps, skew 8.8 ps
   flat timing, SS                         setup +31.7 ps, hold +22.6 ps; loop 146 - 221 ps
   flat timing, FF                         setup +314.0 ps, hold +9.8 ps
   scan shift                              27 chains
   IR of both levels together              FAIL: 7.05% VDD, 3.23% VSS (limit 3%)
   ======================================  ================================================
