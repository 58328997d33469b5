Cells after synthesis and the choice of S
=========================================

Both levels were synthesized at the slow corner with the functional
constraints, four threads and the register policy that keeps every RTL
register. The partition was synthesized alone and the top with the four
partitions as black boxes, so the top's count is its own logic plus twelve
macro instances (eight SRAMs and four ``bcr_lane``).

The package holds S = 4. The S = 6 runs read a copy of ``bcr_pkg.sv`` under
``build/synth/s6/`` that differs only in ``SYMBOLS_PER_LANE``, and the S = 4
runs read the RTL as it stands. Each is the synthesis script of ``tools/`` on one level, as ``make lane-synth`` and ``make top-synth`` run it, with the partition left a black box at the top.

.. table:: Cells, registers and threshold mix

   ========  ===  ======  =========  ==========  ======  ======  =============
   level     S    cells   registers  area (um2)  RVT     LVT     SLVT
   ========  ===  ======  =========  ==========  ======  ======  =============
   bcr_lane  6    38,535  9,892      5,909       26,984  7,688   3,863 (10.0%)
   bcr_top   6    12,738  2,971      3,997       10,380  1,152   1,194 (9.4%)
   bcr_lane  4    27,763  6,954      4,216       19,687  5,013   3,063 (11.0%)
   bcr_top   4    11,561  2,582      3,821       9,232   1,154   1,163 (10.1%)
   ========  ===  ======  =========  ==========  ======  ======  =============

At S = 6 the block counts 4 x 38,535 + 12,738 = 166,878 cells, and at S = 4
it counts 4 x 27,763 + 11,561 = 122,613. Both levels stay under their limits
of 52,000 and 30,000 cells, and SLVT stays well under a quarter of the cells.

By the synthesis estimate the partition meets 888.9 ps, with 10 ps to spare
at S = 4 and 6 ps at S = 6. The top misses by 8 ps, only on the lane words
into the black-box partitions, whose input times are guesses until the
placed partition's view is read.

The RTL was commit f57213e. The counts will move as the RTL is tuned after
placement.

An earlier run of the same script, on the RTL as first assembled (commit
f5d65de with the partition units of the next two commits), gave the partition
38,748 cells at S = 6, 32,452 at S = 5 and 27,484 at S = 4, and the top 13,418
at S = 6 and 11,642 at S = 4. That run set S: of the accepted values 4 to 6, S
= 4 gives the total nearest the planned 119,000 cells (121,578 then, 122,613
now), so ``bcr_pkg`` holds S = 4. The block then delivers 16
dual-polarization symbols per core cycle, 18 GBd per polarization.

The partition is larger than planned at every S, because the tracking path
holds the raw symbols and their ramp-removed angles for about ten cycles while
the window exchange and the block-phase arctangent complete, and because every
flop carries a synchronous reset. The design was neither padded nor cut to
reach the count.
