Benches of release 1.1
======================

The longer benches were run on the patched sources of release 1.1
(``make eco-benches`` and ``make eco-link``, which run
``tests/run_drop_mark.sh``, ``tests/run_same_as_release.sh`` and
``tests/run_config_link.sh`` in the patched copy under ``build/eco/src``), at
commit 7bb0bdb. The sign-off bench itself runs in each whole sign-off run of
the ECO's configuration (run 13).

Same as release 1.0
-------------------

With ``DROP_MARK`` never written, every sign-off bench run, both soak seeds
and the deadline bench's full run gave the same FEC output on the patched
RTL as on release 1.0's RTL, word for word and cycle for cycle::

   same as release: 15 runs on each tree, at most 4 at once
     workload             same    1704 FEC words, last in cycle 2126
     soak_fast            same   38984 FEC words, last in cycle 41054
     soak_mixed           same   38839 FEC words, last in cycle 41103
     deadline_full        same     335 FEC words, last in cycle 1879
   same_as_release: 15 passed, 0 failed

The script was seen to fail on a bad input: with ``+mark=3`` given to the
patched tree's runs alone (``SAME_AS_RELEASE_EXTRA``), the three runs that
take a mark (both soak seeds and the deadline run) differed from release
1.0's and the script exited 1 (``same_as_release: 12 passed, 3 failed``).

Soak, depth and deadline
------------------------

.. table:: Soak at marks 1 and 5, 40,000 cycles (``tests/run_drop_mark.sh``)

   ==========  ====  =============  =====  ======  ======  =====  ======  =========  ============
   seed        M     gain (words)   drops  stalls  losses  f      rule    fill max   words
   ==========  ====  =============  =====  ======  ======  =====  ======  =========  ============
   soak_fast   1     2.42           3      1       0       0.42   2.00    14         38,818
   soak_fast   5     2.42           0      0       0       2.42   0.00    15         38,818
   soak_mixed  1     -1.57          2      4       0       0.43   -2.00   14         39,139
   soak_mixed  5     -1.57          0      2       0       0.43   -2.00   14         39,139
   ==========  ====  =============  =====  ======  ======  =====  ======  =========  ============

The rule column is G - f, which drops less stalls must equal within one
word; f is the lagging lane's fill above its steady value at the end. The
offsets were +59.6 to +76.5 ppm (``soak_fast``, seed 1) and -38.2 to +64.1
ppm (``soak_mixed``, seed 2). At mark 5 neither seed gains the four words
that lift the fill to the mark, so no idle is dropped, as the specification
predicts (Deskew).

.. table:: Directed depth run and the estimate deadline

   ================================  ====  ============================================
   run                               M     result
   ================================  ====  ============================================
   depth, lanes 1.7% fast, 7 words   5     highest write-side fill 18, bound 20, depth
   of skew one way then the other          32; 125 drops, 11 stalls, no loss
   depth, the same                   1     highest fill 14, bound 16; 136 drops
   deadline, FIFOs at the mark       5     latest estimate 32.16 cycles (40)
   deadline, FIFOs at the mark       1     28.21 cycles
   deadline, lane 0 ahead            5     28.47 cycles
   deadline, lane 3 ahead            5     28.49 cycles
   ================================  ====  ============================================

The full run at mark 5 gives 3.95 cycles more than at mark 1, within the
four cycles that the specification allows for the four steps of the mark
(Latency). A run given ``+mark=1`` writes the register, which moves its
bursts a little against a run that never writes it, so the full run at
mark 1 gives 28.21 cycles here against 27.74 in release 1.0's bench.

Configuration link
------------------

``tests/run_config_link.sh`` drives the APB registers alone against short
core resets, APB resets and writes in every order of the review's cases
R1.1-6 to R1.1-8 (design review)::

   config_link: 433 cases
   PASS: config_link
   config_link: 433 passed, 0 failed

On the RTL before the fix (the first release 1.1 patch, commit 84f2e2b) 76
of the 433 cases failed: 13 of R1.1-6's 320 pulse times, 19 of R1.1-7's 31
reset times and 44 of R1.1-8's 80 pulse times. With only the core's answer
added, 9 pulse times of R1.1-6 still failed, which the read-back of the
mark closed.
