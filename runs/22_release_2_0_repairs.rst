Release 2.0: the repaired RTL laid out and signed off again
===========================================================

Five defects of releases 1.0 to 1.3 were repaired in the RTL (commits
5fab67e and 8a52a1a): ``CTRL.ENABLE`` cleared during a search did not stop
it; after the FIFOs overflowed while unread the lanes could park on
different words; streams with idle words closer than 33 entries never
aligned; a burst still undecided when its first word left the look-ahead
buffer was aborted; and the APB and lane resets reached synchronous-reset
flops from the asynchronous stages of their synchronizers. A clean clone of
commit 96c83f8, with ``build`` linked to an empty folder, then ran
``make -j3 signoff SIGNOFF_FLAGS=--record``: release 1.3's layouts for the
frozen comparison, both levels of release 2.0 from the main line with the
hold ECO and spare stages, the sign-off of both levels and every own
check. ``make power-windows`` for both configurations followed on the same
build.

Benches
-------

``tests/run_repairs.sh`` (15 runs) and ``tests/run_reset_assert.sh`` (both
levels), on three trees:

.. table:: Repair cases

   ====================================  ===============  ==========  ========
   run                                   release 1.3      5fab67e     96c83f8
   ====================================  ===============  ==========  ========
   enable_search, two variants           fail             pass        pass
   overflow_repark, four seeds           fail             3 fail      pass
   overflow_repark, word in every slot   fail             fail        pass
   idle_spacing, two seeds               fail             pass        pass
   preamble_idles, three seeds and 36    fail             pass        pass
   preamble_idles, 35 idle slots         pass (the edge)  pass        pass
   reset wiring, partition and top       fail             pass        pass
   ====================================  ===============  ==========  ========

On 5fab67e three of the four ``overflow_repark`` seeds counted a loss that
no lane reset caused, and in one of them the burst queue then stood at
four entries and every later burst was discarded. The FIFOs left unread
while ``CTRL.ENABLE`` was clear held different stretches of the stream, and
the search started on them without a flush, so two lanes could park on
candidates 32 words apart within the time-out. With a word in every slot
the unread FIFOs overflowed in every cycle, and the search never started
again after ``CTRL = 1``. Commit 8a52a1a flushes as every search starts
and while ``CTRL.ENABLE`` is set in the waiting state, and gives a waiting
first word up once the buffer holds 120 entries, so that a burst that is
never decided cannot hold the read. A further 40 ``overflow_repark``
seeds and 12 seeds each of ``idle_spacing``, ``preamble_idles`` and
``enable_search`` passed on 8a52a1a's RTL.

The locked bench passes all 24 runs (12 in Verilator, 12 four-state).
``tests/run_buffer_fill.sh`` over the 12 bench runs, both soak seeds and
five repair runs: at most 112 entries held (the repair runs 109); with
``FILL_LIMIT=8`` the same runs fail. ``make compare-release`` fails in all
14 runs: the APB reset's new stage makes every run search 6 core cycles
later (STATUS searching at cycle 144 against 138 in ``normal``), and the
FEC words of the workload are the same 1,704, shifted.

Sign-off
--------

::

   SIGNOFF OPEN bcr_lane_v2 (not signed off): 27 passed; open: goals; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bcr_top_v2 (not signed off): 29 passed; open: levels; not applicable: antenna, rebuilt, faults, record

   OPEN  goals        1 of 2 items passed
           fail power_mw: 16.791 (at most 16.7) [open: ...]
   OPEN  levels       0 of 1 items passed
           fail bcr_lane: build/signoff/bcr_lane_v2/report.json says OPEN

The partition's power goal is listed in ``signoff/pending``. A trial
sign-off of 5fab67e's layout had given the same 16.791 mW, since the
partition's RTL did not change after it. Against run 21, ``track`` rose
from 6.61 to 6.86 mW and ``track_derotate`` from 2.47 to 2.70 mW, while
their RTL is unchanged and the clock tree fell from 2.76 to 2.58 mW. The
workload delivers the same FEC words; synthesis of the changed
``lane_rx`` gave a netlist of 28,101 cells against 28,431. No layout
change was tried for it.

.. table:: Run 22 against run 20

   ===========================  ==============  ==============  ==============  ==============
   figure                       lane, run 20    lane, run 22    top, run 20     top, run 22
   ===========================  ==============  ==============  ==============  ==============
   synthesis cells              28,431          28,101          11,336          12,248
   cell area (um2)              5,355           5,328           2,798           2,984
   power, whole workload (mW)   16.463          16.791          159.77          161.55
   setup, SS (ps)               +25.0           +18.3           +77.7           +31.2
   hold, FF (ps)                +9.6            +9.7            +18.7           +17.8
   mutants (control)            26/30 (17/20)   28/30 (17/20)   27/30 (15/20)   26/30 (16/20)
   static drop VDD / VSS (%)    1.16 / 0.87     1.27 / 0.82     0.76 / 0.72     0.62 / 0.83
   ===========================  ==============  ==============  ==============  ==============

The top's setup slack fell because the look-ahead read decision now
reaches the SRAM read gates through the first-word mark and the queue's
state; it stays positive at every corner. The top gained 912 cells, most
of them the 128-bit first-word mark and its multiplexer.

New surviving mutants: in the top, the read gate's reset term inverted
(the SRAM read gate then opens in every cycle, which shows at no port and
which ``tests/run_gate_activity.sh`` fails), and in ``lane_rx`` bit 6 of
the ``quiet`` count's increment inverted. That mutant reaches 64 by
another path after up to 64 more entries, so a ``burst_start`` candidate
comes later; no bench run, the repair cases included, tells it apart (a
temporary copy of the RTL with the mutant passed all 15 repair runs).

Power windows (mW, partition / block): start-up 6.38 / 124.22, burst
20.05 / 173.42, tail 5.31 / 119.64, against release 1.3's 20.45 / 182.00
in the burst window.

Own checks
----------

``make signoff`` exited 2 after 7,304 s (2 h 2 min) on three own checks,
each listed in ``signoff/pending``:

::

   FAIL  bcr_lane: utilization 57.4% at the floorplan, target 56% within 1 point (build/v2/bcr_lane/scan_swap.def)
   FAIL  coverage: 21515 cells of bcr_top, farthest 25.1 um from a whole cluster (load_slew9479), at most 20 um
   FAIL  spare plan: flow/spare/release_2_0/bcr_lane.tcl and flow/spare/release_2_0/bcr_lane.targets.toml do not match the start layout; run make spare-plan
   FAIL  spare plan: flow/spare/release_2_0/bcr_top.tcl and flow/spare/release_2_0/bcr_top.targets.toml do not match the start layout; run make spare-plan

The spare plans of release 2.0 were written from run 20's start layouts,
and run 22's spare stage placed the clusters as written; a plan written
from run 22's layouts would add a cluster to the partition (7 cells out of
reach of the old lattice) and cover the top's repair buffer, but it was not
made, because the spare stage and both sign-off runs would then have to
run again. A side run on the same build wrote the plans again (``make
v2-spare-plan``), ran the spare stage and the spare checks: 37 clusters
(666 cells) in the partition and 70 (1,260 cells) in the top, every cell
within 18.0 and 17.7 um of a whole cluster, and the coverage check passed
at both levels. Those plans and layouts were not committed or signed
off. Every other own check passed: clocks, Gray pointers, scan shift
of every chain, four-state simulation, IR drop of both levels (VDD 1.89%,
VSS 1.65%), SLVT 10.4% (partition) and 9.7% (top), routing layers,
channels, the partition's spare coverage (17.7 um) and both levels' spare
targets. Figures from the checks: ``core_clk`` 231.6 to 308.7 ps, skew
77.1 ps; FEC output registers 231.6 to 248.0 ps; partition ``core_clk``
135.0 to 152.1 ps; ``lane_clk`` 132.5 to 143.5 ps from the port, skew
11.0 ps; flat timing setup +12.3 ps at SS, hold +9.8 ps at FF.

What was not run
----------------

No ``--release`` run, since both verdicts are open and a release run
allows nothing open. ``make handoff-2.0`` and ``make power-tables`` were
not run on the new layouts. ``make signoff-releases`` was not run again for
releases 1.0 to 1.3; their derived sources are unchanged (``make
check-release-sources`` passes) and run 21 stands for them.
