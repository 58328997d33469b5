Releases 1.0 to 1.3 rebuilt from the main line
==============================================

The main line now carries release 1.3's function, and the sources of the
four signed-off releases are derived from it (``make release-sources``):
release 1.3's by taking back ``eco/release_2_0_sources.patch`` (empty at the
time of this run), releases 1.1 and 1.2's by taking back the mark index
patches, and release 1.0's by taking back the drop mark patches. Each copy
is compared with the list in ``releases/`` that ``scripts/release_sums.py``
wrote from the release commit (86a5383, fb73b6d, 4d3eecc, a42ad44), and the
comparison fails on release 1.1's copy against release 1.0's list. Before
the run, both 1.0 netlists synthesized from the derived copy were found
byte-equal to run 16's.

A clean clone of commit 1f3e2ba with ``build`` linked to an empty folder
ran ``make signoff-releases`` (no ``--record``, so every record check
compared the run with run 16's figures in ``runs/signoff.csv``). It ended
with exit 0.

::

   SIGNOFF PASS bcr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bcr_lane_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bcr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS bcr_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS bcr_top_metal: 31 passed; not applicable: antenna, rebuilt, faults

Every record check passed, so every main figure of the six configurations
lies within 2% of run 16's (for example ``bcr_top_metal``: 180.66 mW, setup
+55.5 ps at SS, hold +14.5 ps at FF). Every own check of the four releases
passed (``checks-lane``, ``checks-top``, ``checks-eco``, ``checks-spare``
with the spare trial, ``checks-metal``).

Later commits change the clock tree stage (a branch for SRAM pins behind
their own gates) and both levels' configurations (a file of a later
release's settings, read only when a build names one). These change the
stages' sums, so the layouts of releases 1.0 to 1.3 were built again in a
second build folder after commit 370914d and compared with this run's:
``final.def`` and ``final.odb`` of ``bcr_lane`` and ``bcr_top``, and
``final.def`` of ``bcr_top_eco``, ``bcr_lane_spare``, ``bcr_top_spare`` and
``bcr_top_metal``, and the partition's views, are byte-equal. The GDS files
differ only in the dates that the stream writer puts in them. The sign-off
runs were not repeated on that second build.
