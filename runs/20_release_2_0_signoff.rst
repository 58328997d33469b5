Release 2.0: the release run
============================

A clean clone of commit 0fa39ea, with ``build`` linked to an empty folder,
ran ``make -j3 signoff SIGNOFF_FLAGS=--record``. It built release 1.3's
layouts (the frozen check compares the pins and outline with them), then
release 2.0's layouts of both levels with the hold ECO stage and release
1.2's spare stage, signed off ``bcr_lane_v2`` and then ``bcr_top_v2``, and
ran every own check on the spare layouts. The same build was then signed
off with ``--release``, each configuration with its own ``--out``
(``build/signoff-release-lane_v2`` and ``build/signoff-release-top_v2``),
and ``make signoff-releases`` ran on it for releases 1.0 to 1.3.

Sign-off
--------

::

   SIGNOFF PASS bcr_lane_v2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bcr_top_v2: 30 passed; not applicable: antenna, rebuilt, faults, record

   figures: bcr_lane_v2 synth_cells=28431 cell_area_um2=5355 wire_length_um=1.6958e+05
            power_mw=16.463 setup_slack_ns=0.024999 hold_slack_ns=0.009627
   figures: bcr_top_v2 synth_cells=11336 cell_area_um2=2797.6 wire_length_um=2.593e+05
            power_mw=159.77 setup_slack_ns=0.077716 hold_slack_ns=0.018727

``--record`` wrote both configurations' rows into ``runs/signoff.csv``
(``record`` is not applicable in a recording run). The ``make signoff``
target exited 2, because the own layout check of the partition fails on
its floorplan utilization (below); every other own check passed.

The release runs on the same build, side by side, each with its own
``--out``, while the sign-off of releases 1.0 to 1.3 shared the machine:

::

   SIGNOFF PASS bcr_lane_v2: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults

The release run of ``bcr_top_v2`` had passed 26 checks (among them
``lock``, ``frozen``, ``equiv``, ``lvs``, ``slack``, ``clocks``, ``power``,
``ir`` and ``gatesim``) with none failed, and was still in its DRC and
mutant checks, when this record was written; its verdict is not recorded
here, so ``--release`` of the top stays open.

``make signoff-releases`` on the same build (no ``--record``, so each
record check compares with run 16's figures): ``bcr_lane`` SIGNOFF PASS
(28 checks) and ``bcr_lane_spare`` SIGNOFF PASS (29), each record check
18 of 18 within its 2%. The four tops
(``bcr_top``, ``bcr_top_eco``, ``bcr_top_spare``, ``bcr_top_metal``) had
not ended when this record was written, so their verdicts at this commit
are not recorded; run 18 stands for them.

Slack of both modes (ps, sign-off ``slack``)
--------------------------------------------

.. table:: Worst slack by mode and corner

   ==========================  =====  =====  =====  =====  =====  =====
   check                       lane                 top
   --------------------------  -------------------  -------------------
   (mode, corner)              SS     TT     FF     SS     TT     FF
   ==========================  =====  =====  =====  =====  =====  =====
   setup, func                 25.0   108.2  138.5  77.7   293.0  361.1
   hold, func                  25.2   15.7   9.6    38.9   29.2   18.7
   removal, func               81.8   47.8   32.8   214.5  136.3  94.5
   recovery, func              401.7  496.4  548.4  293.6  464.6  563.2
   output setup, func          93.7   127.8  146.9  148.7  246.1  300.8
   output hold, func           81.3   55.1   38.9   88.4   57.1   36.4
   setup, shift                122.3  292.3  383.9  526.3  588.4  622.3
   hold, shift                 25.2   15.7   9.6    38.9   29.2   18.7
   removal, shift              46.6   26.7   18.6   274.0  187.6  137.6
   ==========================  =====  =====  =====  =====  =====  =====

Every hold and removal slack at FF is at least +5 ps: the partition's
worst is hold +9.6 ps (a scan hop in ``lane_deskew``), its shift-mode
removal at the lane reset synchronizer +18.6 ps (release 1.2: +0.08 ps),
the top's worst hold +18.7 ps (a scan hop in ``fec_out``). The flow's
figures before and after the hold ECO stage on the routed layouts, at the
flow's extraction:

::

   bcr_lane hold_eco_before: ff  setup WNS   141.1 ps   hold WNS     8.6 ps
   bcr_lane hold_eco:        ff  setup WNS   139.4 ps   hold WNS    10.2 ps
   bcr_top  hold_eco_before: ff  setup WNS   300.2 ps   hold WNS    15.8 ps
   bcr_top  hold_eco:        ff  setup WNS   300.2 ps   hold WNS    18.7 ps
   bcr_lane hold_eco:        ss  setup WNS    19.3 ps   hold WNS    25.6 ps
   bcr_top  hold_eco:        ss  setup WNS    68.0 ps   hold WNS    38.9 ps

Flat timing across the hierarchy (own check, ``make v2-checks-top``): func
at SS setup +19.8 ps, hold +25.7 ps; at FF setup +306.8 ps, hold +10.2 ps;
the quadrant-offset loop into the partitions keeps +161.5 ps or more at SS.

Clocks with the gates
---------------------

Own clock tree check at SS (``scripts/check_clock_tree.tcl``):

::

   pass  lane_clk inside the partition: 2786 registers, insertion 127.5 to 138.6 ps, at most 350 ps
   pass  lane_clk inside the partition: skew 11.1 ps, at most 80 ps
   pass  core_clk inside the partition: 4168 registers, insertion 155.6 to 174.4 ps, at most 180 ps
   core_clk skew inside the partition 18.8 ps, a part of the 100 ps across top and partitions
   pass  core_clk, every register: 19240 registers, insertion 233.6 to 312.0 ps, at most 600 ps
   pass  core_clk, every register: skew 78.4 ps, at most 100 ps
   pass  core_clk, FEC output registers: 450 registers, insertion 233.6 to 244.6 ps, at most 280 ps
   pass  core_clk, other registers: 18790 registers, insertion 251.7 to 312.0 ps, at most 380 ps
   SRAM clock pins: 8, 279.8 to 306.7 ps
     u_lookahead_buf.u_sram_l0_hi.u_ram/rclk: 296.4 ps, slew 25.7 ps, buffer ... (BUFx12f_ASAP7_75t_L),
       fed by u_lookahead_buf.u_sram_l0_hi.u_read_gate.u_icg (ICGx1_ASAP7_75t_SL)
     (16 pins in all: 275.6 to 307.2 ps, slew 25.7 to 26.5 ps, each on its own gate and BUFx12f)
   FEC output slack at ss: 164.0 ps (u_fec_out.fec_xi[30]$_SDFFE_PP0P_/QN to fec_xi[30])
   pass  u_lane0, lane_clk0 from its port: 2786 registers, insertion 146.8 to 157.8 ps, at most 350 ps
   pass  u_lane0, lane_clk0 from its port: skew 11.1 ps, at most 80 ps

The clock gates stand in the RTL as ``ICGx1`` of the regular flavour; the
clock tree stage takes them in the super-low flavour of the same footprint,
which brings the partition's ``core_clk`` insertion under its own budget of
180 ps (run 19: 164.7 to 181.5 ps). The FEC output registers are asked
52 ps ahead of the tree and stand 234 to 245 ps, under their 280 ps cap;
the sign-off's configuration lists them as clocked apart for its port skew
(``[[timing.offset]]`` with its reason), and the sign-off ``clocks`` check
passes (16 of 16, 450 listed registers not held to the mean arrival).
Tries on the way, each a full build of the top (not committed as runs):
asked 30, 40 and 46 ps ahead, the FEC output registers stood 261 to 286,
261 to 281 and 269 to 281 ps, over the cap.

Power
-----

The sign-off's power check at the workload, TT, mode ``func``, with the
settings of release 1.3: partition 16.46 mW (at most 16.7, release 1.3
18.14), block 159.77 mW (at most 162.6, release 1.3 180.66).

The side runs over the workload's windows (``make power-windows``) were
not repeated on this run's layouts; the figures by window and the tables
by kind and by unit in the specification (Power of release 2.0) are run
19's, on the first layouts, whose whole-run power was 16.46 and
159.41 mW. Run 19 gave 19.56 mW (partition) and 171.00 mW (block) in the
burst window, against release 1.3's 20.45 and 182.00 mW; the block's
whole-run figure rose by 0.36 mW from run 19 to this run, less than the
11.0 mW by which run 19 stood under release 1.3 in the burst window, but
the burst window itself was not measured here.

IR drop, SLVT, cells, layers
----------------------------

::

   pass  VDD bcr_lane: 8.10 mV, 1.16% over 144687 pins, at most 1.5%
   pass  VDD bcr_top: 5.35 mV, 0.76% over 432400 pins, at most 1.5%
   pass  VDD both levels: 1.92%, at most 3.0%
   pass  VSS bcr_lane: 6.12 mV, 0.87%, at most 1.5%
   pass  VSS bcr_top: 5.03 mV, 0.72%, at most 1.5%
   pass  VSS both levels: 1.59%, at most 3.0%
   pass  bcr_lane: SLVT 4351 of 33976 cells, 12.8%, at most 25%
   pass  bcr_top: SLVT 2315 of 21065 cells, 11.0%, at most 25%
   pass  bcr_lane: utilization 64.0% placed, at most 70%
   pass  bcr_lane: layers used M1, M2, M3, M4, M5, at most M5
   pass  bcr_top: layers used M1 to M7, at most M7
   FAIL  bcr_lane: utilization 57.6% at the floorplan, target 56% within 1 point

The floorplan utilization is the one own check that fails: the die is
release 1.3's by requirement, and the gates and their enables add about
1,084 cells to the partition.

Other own checks on the spare layouts
-------------------------------------

Gray pointers of the partition (write 150.5 ps worst bit delay, skew
41.9 ps; read 125.0 / 47.1 ps; overflow count 125.8 / 11.0 ps, at most
700 / 150 ps); scan shift of both levels with every gate's test enable on
``scan_en`` (27 chains of the top with its partitions, 6 of the
partition); spare cells (partition 38 clusters, 684 cells, farthest cell
18.5 um from a whole cluster; top 66 clusters, 1,188 cells, 17.8 um; at
most 20 um), spare targets of both levels (cells added equal to the plan,
none removed, moved or resized), and the spare plan's check that the
committed sites and goals match the start layouts. All passed.

Pictures
--------

``doc/images/bcr_lane_v2_routed.png`` and ``doc/images/bcr_top_v2_routed.png``
(``make pictures-v2``, from the spare layouts of this build).

What failed or was not checked
------------------------------

* The partition's floorplan utilization, 57.6% against 56% within a point.
* The look-ahead SRAMs have typical-only timing and no layout; their
  timing, power and IR figures are estimates.
* The power side runs over the workload's windows and the tables by kind
  and by unit were not run on these layouts (run 19's stand).
* Glitch power is left out: the activity comes from a run without cell
  delays.
* No ATPG patterns and no fault coverage; the LVS check traces metal to the
  cells' pins, as the kit has no LVS deck.
