Release 2.0: estimate target and APB reset repaired, power goal met
===================================================================

Two more defects were repaired in the RTL (commit 8632358). Data words
after a burst's end completed a short burst's preamble in the partitions,
and that estimate replaced the Δ of the earlier burst still waiting in the
look-ahead buffer, and showed in ``DELTA``. A transfer that the APB
registers took in the ``apb_clk`` edge after ``apb_rst_n`` fell completed
during the reset, so a write was lost. The partition's hold ECO stage now
swaps cells with setup slack to slower flavours (commit 2c48812), the spare
plans were written again from the new layouts (c1d563b), and release 2.0's
sign-off takes its frozen start from release 1.0's floorplan instead of
building the ECO, spare and metal-only layouts of releases 1.1 to 1.3
(e1c1c85). A clean clone of commit c1d563b, with ``build`` linked to an
empty folder, then ran ``make -j3 signoff SIGNOFF_FLAGS=--record``.

Benches
-------

``tests/run_repairs.sh`` gained 13 runs, seven of ``estimate_target`` and
six of ``apb_reset_ready``.

.. table:: Repair cases

   ======================================  =============  =========  ========
   runs                                    release 1.3    3a34cbf    8632358
   ======================================  =============  =========  ========
   the 15 runs of run 22                   14 fail        pass       pass
   estimate_target, seven runs             fail           fail       pass
   apb_reset_ready, reset before access    pass           fail       pass
   phase, three runs
   apb_reset_ready, reset after ready      fail           fail       pass
   rose, three runs
   ======================================  =============  =========  ========

On 3a34cbf the example case delivered burst A derotated with another
burst's Δ, and ``DELTA`` read 0x0720 against A's own 0x01ba. In the APB
case ``apb_pready`` was high at edge n + 2 while ``apb_rst_n`` was low, and
``PREAMBLE_LEN`` read 52 after the reset instead of the 30 written. Release
1.3's registers take the APB reset at the first edge after the fall, so a
reset before the access phase holds the transfer there, and its three runs
pass. The locked bench passes 24 of 24 runs unchanged, the configuration
link bench 1,713 cases, and the reset wiring check both levels. With
``ESTIMATE_DELAY`` at 13 instead of 14 the locked bench fails all 24 runs.

The sign-off's mutant check kept one mutant of the new burst end in
``freq_est`` (``collecting`` inverted in ``gap_end``), because the
framer's due cycle drops a sum of loose words before any port shows it.
``estimate_target`` now also counts the preamble sums of partition 0
(commit ab2737b); with that mutant in a copy of the RTL all seven of its
runs fail.

Power of the partition
----------------------

Run 22 read 16.79 mW against the goal of at most 16.7 mW, with ``track``
and ``track_derotate`` higher than in run 20 though their RTL did not
change. Rebuilding run 20's partition from commit 0fa39ea gave its 16.463
mW again. The bench draws gap words and APB write data from one shared
random generator in time, so the 6-cycle later search of the repaired RTL
gives the workload's three bursts other offsets, phases and payload
(toggles at ``lane_word`` +2.0%, in ``track``'s registers +4.8%). With
the gap words and read data given a generator of their own in scratch
copies of the bench, both runs saw the same stimulus: run 20's layout
drew 16.965 mW and run 22's 16.622 mW. Run 20's layout gave 16.463,
16.657 and 16.965 mW on three stimulus draws. The rise came from the
workload, not from the layout. The locked bench is not changed, so the
goal is measured on the stimulus that the repaired RTL gives.

.. table:: Attempts on the partition's power, run 22's workload (mW)

   ==============================================  ========  ==============  ==========
   attempt                                         power     setup SS (ps)   result
   ==============================================  ========  ==============  ==========
   run 22 (RTL of 3a34cbf)                         16.791    +18.3           over
   clock buffers in the low flavour only           17.218    +18.6           rejected
   (3a34cbf)
   clock leaves aimed at 45 ps of slew (3a34cbf)   16.816    +20.6           rejected
   RTL of 8632358, flow as run 22                  16.844    (flow +22.1)    over
   router's own power recovery                     16.844    (flow +22.1)    no cell
                                                                             changed
   flavour swaps by slack, margin 20 ps            16.718    (flow +19.5)    over
   flavour swaps by slack, margin 14 ps, low       16.653    +15.0           kept
   flavour as a second step (run 23)
   ==============================================  ========  ==============  ==========

Low-flavour clock buffers lengthened the insertion by about 25 ps and
added 1,008 hold buffers. Flop clock energy in the kit is flat from 10 to
40 ps of slew, so a slower leaf slew saved 0.090 mW in the tree and lost
it in the flops and buffers. The swaps of run 23 put 5,194 of 9,913 cells
into a slower flavour. The swapped flops were busy ones, so each saved
less than the flavours' average power suggests.

Sign-off
--------

The first partition run of ``make signoff`` failed only on its stale
pending row for the power goal, which the layout now meets::

   fail pending/*: nothing fails under the pending row bcr_lane_v2:goals: remove the row
   SIGNOFF FAIL bcr_lane_v2 (not signed off): 27 passed; failed: goals

The row left ``signoff/pending`` (commit 8cbdab2), the make was stopped,
and both configurations ran again with ``--record`` on the same build,
the top started after the partition. A first top run beside the
partition's second run stopped on ``power`` and ``ir``, which read the
partition's report before it existed; it was run again once the
partition had passed::

   SIGNOFF PASS bcr_lane_v2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bcr_top_v2: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS bcr_lane_v2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults   (--release)

.. table:: Run 23 against run 22

   ===========================  ==============  ==============  ==============  ==============
   figure                       lane, run 22    lane, run 23    top, run 22     top, run 23
   ===========================  ==============  ==============  ==============  ==============
   synthesis cells              28,101          28,136          12,248          12,242
   cell area (um2)              5,328           5,334.7         2,984           2,879.6
   power, whole workload (mW)   16.791          16.653          161.55          160.31
   setup, SS (ps)               +18.3           +15.0           +31.2           +35.8
   hold, FF (ps)                +9.7            +9.4            +17.8           +14.7
   mutants (control)            28/30 (17/20)   28/30 (16/20)   26/30 (16/20)   26/30 (16/20)
   static drop VDD / VSS (%)    1.27 / 0.82     1.17 / 0.82     0.62 / 0.83     0.75 / 0.66
   ===========================  ==============  ==============  ==============  ==============


Own checks
----------

Every own check passed but the partition's floorplan utilization, 57.5%
against 56% within a point, listed in ``signoff/pending``. Figures:
``core_clk`` 228.3 to 309.7 ps, skew 81.5 ps; FEC output registers 228.3
to 242.6 ps; partition ``core_clk`` 155.7 to 171.8 ps; ``lane_clk`` 128.0
to 143.8 ps from the port, skew 15.7 ps; flat timing setup +13.8 ps at SS,
hold +9.6 ps at FF; SLVT 6.6% (partition) and 9.4% (top); IR drop of both
levels VDD 1.92%, VSS 1.48%; spare plans match the layouts, coverage 18.2
and 17.7 um; scan shift of every chain; four-state check. ``.ci/run`` in a
clean clone of c1d563b with an empty ``HOME`` exited 0 after 1,291 s.


What was not run
----------------

The top's ``--release`` run was started on the same build and had not
finished when this record was written. ``make handoff-2.0``, ``make
power-windows`` and ``make power-tables`` were not run on these layouts.
Run 24 made them on the same build. ``make signoff-releases`` was not
run; releases 1.0 to 1.3's derived
sources are unchanged (``make check-release-sources`` passes). The path
from ``apb_rst_n`` to ``apb_pready`` runs through an asynchronous clear
and is not timed.

