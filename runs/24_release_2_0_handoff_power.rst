Release 2.0: the top's release run, the hand-off and the power windows
======================================================================

Run 23 signed off both levels of release 2.0 from a clean ``make signoff``
of commit c1d563b, and the partition's ``--release`` run passed. This run
made what run 23 left on the same build: the top's ``--release`` run,
``make handoff-2.0``, ``make power-windows``, ``make power-tables`` and
``make pictures-v2``. The clone was first moved to commit 683b2b4, whose
changes (a repair case of the bench and documents) feed no stage, so no
stage was built again. Every command ran with its inputs unchanged from
run 23; only the windows of the power check were moved (below).

Release run of the top
----------------------

``signoff run signoff/bcr_top_v2.toml -j 4 --release`` with its own
output folder took about 55 minutes (excerpt)::

   PASS  slack        48 of 48 items passed, 326 s
   PASS  drc          3 of 3 items passed, 2772 s
   PASS  mutants      2 of 2 items passed, 3271 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_cycles=2506 ... power_mw=160.31 period_ns=0.8889 setup_slack_ns=0.035814 hold_slack_ns=0.014656 ...
   SIGNOFF PASS bcr_top_v2: 31 passed; not applicable: antenna, rebuilt, faults

Its figures equal run 23's normal run of the top.

Hand-off
--------

``make handoff-2.0`` checked the spare plans of both levels again (37 and
65 whole clusters, every cell within 18.2 um and 17.7 um of one) and wrote
65 files into ``build/handoff-2.0`` in about 8 minutes, with no limit
missed. Its summary, the top read with the partition's views:

::

   level     mode   corner  setup WNS  setup TNS  failing  hold WNS  hold TNS  failing
   bcr_lane  func   ss      13.7       0.0        0        17.9      0.0       0
   bcr_lane  func   ff      120.1      0.0        0        9.6       0.0       0
   bcr_top   func   ss      34.9       0.0        0        31.0      0.0       0
   bcr_top   func   ff      300.4      0.0        0        15.7      0.0       0
   flat      func   ss      0.4        0.0                   18.3      0.0
   flat      func   ff      292.7      0.0                   9.6       0.0

The FEC outputs keep at least +138.1 ps of setup at SS in the port
budgets (``fec_xi``). Clock trees at SS: ``core_clk`` 228.2 to 309.2 ps
with 80.9 ps of skew, the FEC output registers 228.2 to 242.6 ps,
``lane_clk`` 128.1 to 143.7 ps from each port. The partition's timing
views were written one corner a session, from constraints without
driving cells, as before.

The flat setup at SS, +0.4 ps inside ``u_lane1``'s arctangent, is the
layout tool's timer's reading. The own check of ``make signoff`` times the
same netlists and parasitics in the stand-alone timer and read +13.8 ps
(run 23). Both timers were run again on the hand-off's files with that
endpoint watched: +0.4 ps against +23.5 ps. The paths are equal cell for
cell but for one full adder, ``u_lane1/_34130_`` (``FAx1``, CI to CON,
falling), at 48.6 ps in the layout tool and 32.9 ps in the stand-alone
timer, at the same input slew (75.5 ps) and load (0.9 fF); the cells
after it follow from its output slew. Interpolated by hand in the cell's
slow Liberty table, that arc gives 31.3 ps, or 32.9 ps with the 5%
derate. The layout tool's figure was not explained. Run 21's hand-off
had read the same slack flat and alone (+19.4 ps).

Power over the workload's windows
---------------------------------

The repaired RTL's workload runs 2,506 core cycles (2,229.17 ns), five more
than release 1.3's, since every search starts 6 core cycles later. A first
``make power-windows`` on release 1.3's windows was set aside once
``tests/run_workload_slots.sh`` showed the first word written at slot 195
(175.1 ns) instead of 189, and the last payload word at the FEC output at
slot 2,132 (1,896.9 ns). The windows were moved by 6 cycles, half a cycle
before each of those edges: start-up 0 to 174.6 ns, burst 174.6 to
1,897.3 ns, tail 1,897.3 to 2,229.17 ns. The burst window then holds 1,938
slots, 134 of them without a word written, as release 1.3's did::

   window      from ns     to ns   slots  no word written  no word read  neither
   startup         0.0     174.6     195              195           195      195
   burst         174.6    1897.3    1938              134           134       19
   tail         1897.3    2229.2     373              373           373      373
   whole run: 2506 slots, 1804 carry a word, 702 (28.0%) carry none

.. table:: Power by window (mW), release 1.3 from run 17

   ========================  =========  =======  =======  =======
   figure                    start-up   burst    tail     whole
   ========================  =========  =======  =======  =======
   partition, release 1.3    11.04      20.45    10.48    18.14
   partition, release 2.0    6.265      19.890   5.226    16.653
   block, release 1.3        175.86     182.00   176.47   180.66
   block, release 2.0        123.540    171.995  119.007  160.306
   ========================  =========  =======  =======  =======

On release 1.3's windows the same layouts gave 6.276 / 19.89 / 5.242 mW
(partition) and 123.67 / 171.98 / 119.10 mW (block). With each partition
at its own window's power, the block draws 82.0, 184.9 and 73.3 mW.
``make power-tables`` split the whole runs by kind and by unit; the
specification's tables (Power of release 2.0) are written from them. The
eight SRAMs' clock pins toggle in 1,822 of the 2,506 cycles
(``tests/run_gate_activity.sh``).

Pictures
--------

``make pictures-v2`` drew both routed levels of run 23 into
``doc/images``.

What was not run
----------------

``make signoff-releases`` was not run; releases 1.0 to 1.3's derived
sources are unchanged (``make check-release-sources`` passes). The
partition's floorplan utilization stays 57.5%, listed in
``signoff/pending``. Why the layout tool's timer reads the full adder's
arc 15.7 ps slower in the flat run was not found.
