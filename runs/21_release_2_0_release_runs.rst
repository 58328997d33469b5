Release 2.0: the release runs
=============================

A clean clone of commit 7cb70f8, with ``build`` linked to an empty
folder, ran ``make -j3 signoff`` without flags. From commit 0fa39ea only
documents, pictures and the sign-off's records had changed, and the
figures equal run 20's: synthesis 28,431 and 11,336 cells,
power 16.463 and 159.77 mW, setup at SS +25.0 and +77.7 ps, hold at FF
+9.6 and +18.7 ps. On that build it then ran, each with its own ``--out``:
``signoff run --release`` of ``bcr_top_v2`` and of ``bcr_lane_v2``,
``make signoff-releases`` for releases 1.0 to 1.3, ``make power-windows``
and ``make power-tables`` for ``bcr_lane_v2`` and ``bcr_top_v2``, and
``make handoff-2.0``.

Release runs
------------

::

   SIGNOFF PASS bcr_top_v2: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS bcr_lane_v2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

``record`` passed 20 of 20 items for the top and 18 of 18 for the
partition, each figure within 2% of run 20's recorded row. The top's DRC
passed 3 of 3 items on 115 of the die's 575 windows; its
mutant check caught 27 of 30 (control 15 of 20), the partition's 26 of 30
(control 17 of 20), as in run 20, with the same survivors.

The ``make signoff`` run
------------------------

``bcr_lane_v2`` SIGNOFF PASS (29 checks, ``record`` 18 of 18). The first
run of ``bcr_top_v2`` was killed by the kernel's out-of-memory killer
after 27 of its checks had passed, in its DRC, while five top runs (it,
the top's release run and the four release 1.x tops of
``make signoff-releases``, about 6 GB each) shared the machine's 47 GB;
``make signoff`` therefore exited 2, besides the floorplan utilization
below. It was run again alone afterwards with the same command and
output folder:

::

   SIGNOFF PASS bcr_top_v2: 31 passed; not applicable: antenna, rebuilt, faults

with ``record`` 20 of 20 and the same figures as the release run.

The own checks of ``make signoff`` gave run 20's figures: flat timing
setup +19.8 ps at SS and hold +10.2 ps at FF; ``core_clk`` 233.6 to
312.0 ps, skew 78.4 ps; partition ``core_clk`` 155.6 to 174.4 ps; FEC
output registers 233.6 to 244.6 ps; ``lane_clk`` from each port 146.8 to
164.0 ps, skew 11.1 ps; IR of both levels 1.92% VDD and 1.59% VSS; SLVT
12.8% and 11.0%; scan shift of 6 and 27 chains; spare coverage 18.5 and
17.8 um; spare targets and plan check. All passed but one:

::

   FAIL  bcr_lane: utilization 57.6% at the floorplan, target 56% within 1 point (build/v2/bcr_lane/scan_swap.def)

Cell area in the partition's sized floorplan (``scan_swap.def``, cells
without taps and fill, summed from the DEFs of both releases' builds by
the masters' LEF sizes, with a one-off script that is not in the
repository): 4,818.0 um2 against release 1.3's 4,695.1. The clock gates
add 12.1 um2 and the flops 1.4 um2; the rest, 109.5 um2 (+5.1% of the
combinational logic), is logic whose cells synthesis leaves unnamed. At
release 1.3's rows, 57.0% would need about 53 um2 less.

``make synth-units`` (at commit 3213fba, on the sources of this build)
synthesizes the partition of both releases with the flow's script, flat
and with its six units kept apart:

::

   unit              cells 1.3  cells 2.0   area 1.3   area 2.0    change
   lane_deskew            1787       1787      261.8      261.8      +0.0
   lane_rx                3125       3125      849.1      849.1      +0.0
   track_atan12           1957       1958      240.7      240.5      -0.2
   track_derotate          686        700       88.5       89.7      +1.2
   track                 11202      11556     1624.5     1655.5     +31.0
   freq_est               3321       3185      392.1      387.4      -4.8
   bcr_lane                  9          9        0.8        0.8      +0.0
   whole                 28846      29178     4318.1     4353.5     +35.4
   flat, as built        27347      28431     4190.8     4313.7    +123.0

With the units apart, release 2.0 adds 35.4 um2, gates included, most of
it in ``track``; built flat, as the flow does, it adds 123.0 um2, since
flat synthesis takes 127.3 um2 off release 1.3's units but only 39.8 um2
off release 2.0's. Both flat runs miss their clock by 274 ps on the
synthesis estimate, on a path from the core reset register across the
partition, so synthesis aims at a relaxed clock and its netlist shifts
with small changes of its input: the same release 2.0 files listed under
absolute paths gave 4,340.0 um2. The gap beyond the RTL's own 35.4 um2 is
therefore synthesis's, not the gates'. One side run with a copy of the
synthesis script that only added a false path from the core reset
register (not committed, and not a setting of the flow) moved the worst
path to the lane reset synchronizer and left the gap: 4,308.6 um2 for
release 2.0 against 4,163.6 um2 for release 1.3, flat. No setting of the
flow's synthesis was changed in this run.

How far the flat area moves with the netlist's shape alone: the same
unit synthesis, run with one unit kept apart at a time (``synth_units.tcl``
with one unit name, outside make, commands not committed), gave the whole
partition:

::

   unit kept apart   release 1.3   release 2.0   change (um2)
   (none, flat)      4190.8        4313.7        +123.0
   freq_est          4160.7        4345.0        +184.2
   lane_deskew       4234.4        4356.3        +121.9
   lane_rx           4202.0        4255.2        +53.2
   track             4335.8        4401.5        +65.7
   track_atan12      4316.4        4352.8        +36.4
   track_derotate    4202.6        4336.4        +133.7

Release 1.3's partition alone spans 4,160.7 to 4,335.8 um2 (4.2%) by
which unit is kept apart, and release 2.0 stands 36 to 184 um2 above it,
so the area that the floorplan utilization measures moves by more than
the 53 um2 that the target lacks under changes that alter no function.
A fix that holds needs a cause in synthesis, judged through to a routed
layout; one candidate, not tested, is that its aim is out of reach by
274 ps, so that it may spend area on delay everywhere. A side run that
asked synthesis to weigh area first (a copy of the script, not committed)
kept the same netlist for both releases (28,431 and 27,347 cells), since
that setting also builds the default and keeps the better; one at a
higher effort kept the default build of release 2.0 too (the other rated
12.7% worse by synthesis's estimate). This run
tried no fix in the flow.

Releases 1.0 to 1.3
-------------------

``make signoff-releases`` exited 0. Each record check compares with run
16's figures:

::

   SIGNOFF PASS bcr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bcr_lane_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bcr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS bcr_top_spare: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS bcr_top_metal: 31 passed; not applicable: antenna, rebuilt, faults

``record`` passed 18 of 18 items for each partition and 20 of 20 for each
top; the own checks of the earlier releases (layouts, clocks, scan, IR,
the ECO, spare and metal-only checks and the spare trial) passed.

Power over the workload's windows
---------------------------------

Side runs of the power check with only ``from_ns`` and ``to_ns`` added
(``make power-windows POWER_CONFIGS="bcr_lane_v2 bcr_top_v2"``), each a
``PARTIAL`` verdict with its power check passed, and the whole runs from
the sign-off:

.. table:: Release 2.0's power by window (mW); release 1.3's from run 17

   ==========  ========  =======  =======  =======
   figure      start-up  burst    tail     whole
   ==========  ========  =======  =======  =======
   partition   6.43      19.58    5.36     16.46
   (1.3)       11.04     20.45    10.48    18.14
   block       122.96    171.39   118.28   159.77
   (1.3)       175.86    182.00   176.47   180.66
   ==========  ========  =======  =======  =======

In the burst window release 2.0 draws 0.87 mW less than release 1.3 in
the partition and 10.61 mW less in the block. The tables by kind and by
unit (``make power-tables``) are in the specification (Power, Power of
release 2.0). The first run of ``power-tables`` stopped on the top, whose
whole run had been killed (no ``report.json``); the figures for the
top's whole run were read from its release run, which has the same power
check, and ``make power-tables`` ran again once the top's run had ended, exited
0 and gave the same tables.

Hand-off
--------

``make handoff-2.0`` exited 0. It wrote release 2.0's views (65 files in
``MANIFEST.txt``: GDS, LEF, Liberty of both levels at each corner,
netlists, parasitics, constraints, scan chains, spare tables and reports)
from the spare layouts, and compared them with release 1.3's hand-off:

::

   pass  pins of bcr_lane: build/handoff-1.3/lef/bcr_lane.lef against build/handoff-2.0/lef/bcr_lane.lef, 0 failed
   pass  pins of bcr_top: build/handoff-1.3/lef/bcr_top.lef against build/handoff-2.0/lef/bcr_top.lef, 0 failed

Both LEFs keep their size (50.112 x 178.2 um and 249.264 x 226.53 um),
class and every pin (712 and 1,113; none gone, added, or with another
direction, use or shape). ``CHANGED.txt`` lists 60 files as changed and 6
as the same: the partition's LEF, its scan chain table and the four
constraint files. The hand-off's own timing of each level with the
partition's views, and flat with both netlists, at its parasitics:

::

   level     mode   corner  setup WNS  setup TNS  failing  hold WNS  hold TNS  failing
   bcr_lane  func   ss      19.4       0.0        0        25.6      0.0       0
   bcr_lane  func   ff      136.6      0.0        0        10.2      0.0       0
   bcr_top   func   ss      68.0       0.0        0        38.9      0.0       0
   bcr_top   func   ff      298.9      0.0        0        18.7      0.0       0
   flat      func   ss      19.4       0.0                   25.6      0.0
   flat      func   ff      288.6      0.0                   10.2      0.0

The partition's timing views were written one corner a session, from
constraints without driving cells, as before.

What failed or was not checked
------------------------------

* The partition's floorplan utilization, 57.6% against 56% within a point.
* The first ``bcr_top_v2`` run of ``make signoff`` was killed for want of
  memory, as above; five top runs at once do not fit the machine.
* The look-ahead SRAMs have typical-only timing and no layout; their
  timing, power and IR figures are estimates.
* Glitch power is left out: the activity comes from a run without cell
  delays.
* No ATPG patterns and no fault coverage; the LVS check traces metal to the
  cells' pins, as the kit has no LVS deck.
