Release 1.1: the drop mark as an ECO on the routed top
======================================================

Release 1.1 makes the idle-drop mark a register (``DROP_MARK``,
specification Deskew). The frozen RTL and flow scripts stay at release
1.0, so ``make`` rebuilds the 1.0 databases unchanged. The RTL and bench
changes are patches in ``eco/``, which ``make eco`` applies to a copy of
the sources under ``build/eco/src``. The partition does not change, so its
views and its sign-off run are release 1.0's.

A clean clone of commit 63823d5 with ``build`` linked to an empty folder
ran ``make signoff SIGNOFF_FLAGS=--record``: synthesis, both 1.0 levels to
GDS, the partition's views, the ECO, the three whole sign-off runs (the top
and the ECO side by side after the partition) and the own checks. The
record of the ECO's run is in ``runs/signoff.csv`` (commit dc146cb). A first
attempt at commit 7bb0bdb stopped before any sign-off run, because the
ECO's dump found no ``build/eco`` folder in a clean build. The fix, in
63823d5, makes the folder.

How the patch is made
---------------------

No tool here computes a functional patch, so ``scripts/eco_patch.py`` does,
from the routed 1.0 top and the patched top synthesized as for 1.0:

1. Both netlists are dumped from the router (``flow/eco_dump.tcl``). Every
   register keeps its name in both.
2. Both are simulated on the same register values, 32 cycles of 1,024
   patterns, from random states with inputs that mostly hold. An endpoint
   whose values differ, or whose cone reaches a new register, has changed.
   In the instances that the patch changes (``u_apb_regs``,
   ``u_burst_ctrl``), every endpoint with equal values is also proved equal
   by an SMT solver, and one that is not proved counts as changed.
3. Each changed cone is copied from the patched netlist. A node whose
   values match a net of the layout reuses that net, but only once the
   solver has proved the two equal. The solver refused 26 such matches,
   which random patterns alone had accepted, among them nets behind the
   command handshake's equality compare.
4. The logic that the moved register inputs leave without loads is swept.

The first patch, with the mark on a widened command bus, changed the
compare of all 17 command bits, and every register behind that compare
(the counters among them) would have been copied. The mark got a command of
its own, which leaves the bus and its compare as in 1.0 and adds no
synchronizer flop.

.. table:: The patch at commit 63823d5 (``build/eco/patch_summary.txt``)

   ====================================  =======
   item                                  count
   ====================================  =======
   registers whose next state changed    69
   registers added                       17
   logic cells added                     282
   cells removed                         157
   nets touched                          604
   ====================================  =======

The ECO stage
-------------

``flow/eco.tcl`` reads the routed 1.0 top, takes its fill out and opens an
incremental global route. It adds the patch's cells at the mean place of
what they join, adds each new register as a scan flop on the clock leaf
and the scan enable of the nearest register of the same clock, ahead of it
in that register's chain, moves the changed registers' inputs and removes
the dead cells. Every cell of the start is locked while the new cells are
legalized, repaired and routed, and is kept from the repair. The copied
cones come from synthesis with its first sizes, so the first global route
missed setup by 483.7 ps at SS, on the path from ``aln_read`` through the
new compare back into ``aln_read`` and ``aln_drop``. The aligner's rows are
full, so the legalizer put 35 new cells more than 12 rows from their
estimate, one by 26.4 um. The repair sized 54 new cells, added 12 buffers
for slew and 7 hold buffers, and met every path.

.. table:: The flow's timing of the ECO (ps)

   ======================  ==========  ==========  =========  =========
   stage                   setup SS    setup FF    hold SS    hold FF
   ======================  ==========  ==========  =========  =========
   after the patch         -483.7      +256.2      +36.1      +11.3
   after the repair        +37.0       +267.6      +36.1      +15.0
   routed and extracted    +51.4       +281.1      +34.3      +14.7
   ======================  ==========  ==========  =========  =========

The detailed router left no violation, with the fill and without it. The
whole stage takes about a minute and a half, synthesis and patch included.

Frozen figures
--------------

The ECO's configuration (``signoff/bcr_top_eco.toml``) includes the same
limits and keeps pins, pin order, outline and placement of the 1.0 top. Its
except list names the 157 removed cells, each with the register whose old
cone it belonged to, and its targets are derived from the patch by
``scripts/eco_config.py`` before the stage runs.

.. table:: Frozen figures against their targets

   ================  ========  ===================================================
   figure            measured  target
   ================  ========  ===================================================
   cells added       318       at most 329: 299 of the patch and 30 repair buffers
   cells removed     157       at most 157, the patch's
   cells moved       0         0
   cells resized     0         0
   nets rerouted     967       at most 1,328: the 604 touched nets and 2 for each
                               repair buffer, with one neighbour each
   die area          56,466    at most 56,500 um2, aspect 1.05 to 1.15 (1.100)
   ================  ========  ===================================================

Verdicts
--------

::

   SIGNOFF PASS bcr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bcr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The lane's and the 1.0 top's figures equal run 11's in every recorded item.
The clean ``make signoff`` took 105 min 42 s on this machine, the top's and
the ECO's runs side by side at four threads each.

The release runs followed at commit dc146cb, which adds the record, on the
same build: ``signoff run signoff/NAME.toml -j 4 --release --out
build/signoff-release/NAME`` for the three configurations side by side::

   SIGNOFF PASS bcr_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bcr_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Their record checks passed 18 of 18, 20 of 20 and 20 of 20 items. The
top's runs read the partition's verdict from the ``--record`` run of the
same build.

``make handoff`` and ``make handoff-eco`` then wrote both releases' views
(6 min 33 s and 8 min 1 s, 63 files each, no limit missed; README,
Hand-off views).

.. table:: Setup and hold slack of the top before and after the ECO (ps)

   ===========  =====  ========  ========  ========  =======  =======  =======
   level        mode   setup SS  setup TT  setup FF  hold SS  hold TT  hold FF
   ===========  =====  ========  ========  ========  =======  =======  =======
   1.0 top      func   +57.4     +212.1    +283.0    +33.5    +22.4    +13.3
   1.0 top      shift  +480.2    +560.6    +603.8    +33.5    +22.4    +13.3
   1.1 top      func   +55.4     +212.1    +283.0    +33.4    +22.4    +14.5
   1.1 top      shift  +416.0    +524.4    +582.6    +33.4    +22.4    +14.5
   ===========  =====  ========  ========  ========  =======  =======  =======

Worst paths of the ECO's top::

   func SS   setup +55.4 ps  u_lane0/fe_sum_q[0] -> u_est_combine.pair_q[0][17]/D (as in 1.0)
   shift SS  setup +416.0 ps u_apb_regs.u_core_if.link_rdata[8] -> u_apb_regs.u_response_sync.stage1[8]/D
   func FF   hold  +14.5 ps  u_est_combine.turn_x[4] -> u_lookahead_buf.write_data[128]/SI

The drop decision closes in one core cycle with room to spare. Flat timing
of both levels (own check, ``WATCH_ENDS``) gave at SS:

.. table:: Slack of the drop decision, flat at SS (ps)

   ==================  ==========  ==========
   endpoint            1.0 setup   1.1 setup
   ==================  ==========  ==========
   ``aln_drop``        +184.4      +119.7
   ``aln_read``        +202.5      +119.1
   ==================  ==========  ==========

The sign-off bench's drop-mark steps (``idle_stall``, Testbench, Drop mark)
printed::

   DROP marks 1, 3, 5 and 2 under traffic: 32 drops (DROP_COUNT 32), 0 stalls, gain 33.57 words, fill 1.57 above steady at the end, 18 idles unjudged
   DROP mark 3 after a core reset: 9 drops (DROP_COUNT 9), 0 stalls, gain 11.08 words, fill 2.08 above steady at the end, 0 idles unjudged
   DROP mark 4 after a reset of lane 2: 8 drops (DROP_COUNT 8), 0 stalls, gain 11.06 words, fill 3.06 above steady at the end, 0 idles unjudged

Mutants of the patched RTL: 28 of 30 caught (93.3%, at least 85%), control
17 of 20 (85%, at least 70%). Survivors: the counters' full test and the
two control mutants that release 1.0 also left (Testbench), one in the
reload branch that no reachable state can tell apart, and the read-back of
the mark forced on at mark 1, which ``tests/run_config_link.sh`` catches
(Testbench, Drop mark).

Own checks
----------

``make checks-eco`` ran within ``make signoff`` on the ECO's layout, and all
eight passed, as did those of release 1.0's levels (4 and 8):

.. table:: Own checks of the ECO's top (run 13)

   ==========================  ==============================================================
   check                       result
   ==========================  ==============================================================
   scan shift                  27 chains; chain 24 (core) 1,206 flops (1,195 in 1.0), chain
                               25 1,195 (unchanged), chain 26 (APB) 104 (98): the 17 new flops
   clocks, SS                  ``core_clk`` 229.2 to 299.6 ps, skew 70.4 ps; FEC registers
                               253.1 to 265.7 ps; ``lane_clk`` skew 12.5 ps
   flat timing                 SS setup +24.5 / hold +26.3 ps, FF setup +280.8 / hold +9.6
                               ps, as in 1.0 (the worst paths lie in the partitions)
   drop decision, flat         ``aln_drop`` SS setup +119.7 ps, FF hold +89.1 ps
   static drop                 top 0.92% VDD / 1.22% VSS, both levels 2.12% / 2.05%
   SLVT share, layout          8.2% of 18,571 cells
   Gray pointers, four-state   pass (the top has no Gray bus of its own; no control output
                               unknown after reset on the patched RTL)
   ==========================  ==============================================================

.. image:: ../doc/images/bcr_top_eco_cells.png
   :width: 640

The picture shows the top's northern band with the ECO's cells in red: the
APB registers' logic at the west edge, and the aligner's in the channels
between the partitions, where its 1.0 logic lies.

Not checked
-----------

The patch rests on the sign-off's equivalence check: the simulation and the
solver choose the cones, and only the equivalence check proves the whole
result equal to the synthesized patched RTL. The endpoints outside the two
changed instances are compared by simulation only, so a change there would
show at the equivalence check and not before.
