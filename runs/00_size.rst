Size of the first synthesis and the choice of S
===============================================

The first synthesis of the whole RTL was run at the slow corner with the
project's synthesis script (``make synth-lane`` and ``make synth-top``, four
threads), once for each accepted value of ``SYMBOLS_PER_LANE``. The top was
synthesized with the partition as a black box, so its count is its own logic
and the eight SRAMs.

.. table:: Cells after synthesis

   ===  ===========  ==========  ===========================
   S    bcr_lane     bcr_top     4 x bcr_lane + bcr_top
   ===  ===========  ==========  ===========================
   6    38,748       13,418      168,410
   5    32,452       not run     about 142,000
   4    27,484       11,642      121,578
   ===  ===========  ==========  ===========================

The planned total is about 119,000 cells, so S = 4 comes nearest (2% over)
and is set in ``bcr_pkg``. The block then delivers 16 dual-polarization
symbols per core cycle, 18 GBd per polarization.

The partition is larger than planned at every S because the tracking path
holds the raw symbols and their ramp-removed angles for about ten cycles while
the window exchange and the block-phase arctangent complete (about 2,400
flops at S = 6), and because every flop carries a synchronous reset. Neither
the design was padded nor any function removed to reach the count.

The S = 6 counts come from the same RTL state as the S = 4 and S = 5 runs
(before the placement-driven timing fixes); each run changed only the package
value.
