Soak at the release
===================

The specification ends the job when both levels sign off and the
40,000-cycle soak passes. The soak bench (Testbench, Longer benches) was run
with ``tests/run_soak.sh`` on the RTL of the release, which has not changed
since commit 1fa1cc3, at commit 7b07b12. The counter and deadline benches
were run with it.

.. table:: Soak runs

   ===========  ====  =============================  ===========================  =====  ======  ======  ============  ============
   run          seed  offsets (ppm)                  phases (ps)                  drops  losses  stalls  gain          highest fill
   ===========  ====  =============================  ===========================  =====  ======  ======  ============  ============
   soak_fast    1     +59.6, +64.1, +76.5, +65.3     16.0, 785.8, 279.1, 209.8    3      0       1       2.43 words    14 of 32
   soak_mixed   2     +64.1, +56.3, -38.2, +50.6     405.3, 637.3, 796.5, 296.9   2      0       4       -1.56 words   14 of 32
   drift        -     +99.0 on every lane            571.6, 240.0, 351.1, 322.7   13     0       0       13.04 words   13 of 32
   ===========  ====  =============================  ===========================  =====  ======  ======  ============  ============

Each soak run lasts 40,715 (``soak_fast``) and 40,763 (``soak_mixed``)
aligned cycles, and the drift run 131,657. Every FEC word was checked
against the reference model (38,984, 38,839 and 126,443 words), no word was
lost and alignment held throughout. In each run drops less stalls equal the
gain of the slowest lane within one word. One lane of each run was seven
words behind another, and the highest fill stayed at 14 of the 32 entries.

Excerpt::

   soak_fast                    pass     3.9 s
      SOAK test=soak_fast seed=1 aligned_cycles=40715 drops=3 losses=0 stalls=1 gain_words=2.43
   soak_mixed                   pass     4.1 s
      SOAK test=soak_mixed seed=2 aligned_cycles=40763 drops=2 losses=0 stalls=4 gain_words=-1.56
   drift                        pass    12.7 s
      SOAK test=drift seed=6535842126802938884 aligned_cycles=131657 drops=13 losses=0 stalls=0 gain_words=13.04
   soak: 3 passed, 0 failed
   counters: 5 passed, 0 failed
   deadline: 3 passed, 0 failed

In ``soak_mixed`` lane 1 carries the data of the slower lane 2 at +56 ppm,
so it sends a gap about every 10,600 cycles. Each gap stalls the read once,
after which the other lanes are a word fuller and the next common idle is
dropped. The two drops of that run are of this kind. They lose no word but
move the output by a cycle each time. The extra seeds 3 to 12, run once
for information while the bench was written, showed such drops in five of
ten mixed seeds and held drops less stalls to the gain in all of them.
