Release 2.0: one clean make signoff of the main line
====================================================

Run 23 signed off release 2.0 from a clean ``make signoff`` of commit
c1d563b, but its partition's first sign-off run failed on a stale pending
row, and both configurations were run again on the same build. This run
repeated the whole make once, without a stop, from a clean clone of
commit 021471e with ``build`` linked to an empty folder::

   make -j3 signoff SIGNOFF_FLAGS=--record

It took 123 min 14 s, beside CI's run of the same commit for its first
20 minutes. Both levels were built again from the RTL, with every stage,
the hold ECO stage and release 1.2's spare stage, and signed off::

   SIGNOFF PASS bcr_lane_v2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bcr_top_v2: 30 passed; not applicable: antenna, rebuilt, faults, record

Every figure that ``--record`` wrote equals run 23's, so
``runs/signoff.csv`` did not change: partition 16.653 mW, setup +15.0 ps
at SS, hold +9.4 ps at FF, 28,136 cells; top 160.31 mW, +35.8 / +14.7 ps,
12,242 cells. The final DEF of each level has the same SHA-256 as run
23's, and the final netlists are equal, so the layouts repeat exactly at
the pinned thread count.

The own checks gave run 23's figures: flat timing +13.8 ps setup at SS
and +9.6 ps hold at FF, IR drop of both levels within its limits, SLVT
6.6% in the partition, spare coverage 18.2 um and 17.7 um, and the spare
plans match the layouts. The one miss is the partition's floorplan
utilization, listed in ``signoff/pending``, so the make exited 2::

   FAIL  bcr_lane: utilization 57.5% at the floorplan, target 56% within 1 point (build/v2/bcr_lane/scan_swap.def)

The ``--release`` runs, the hand-off and the power windows were not made
again on this build. Run 24 made them on run 23's build, whose layouts
this run equals.
