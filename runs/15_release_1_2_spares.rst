Release 1.2: spare cells in both levels
=======================================

Release 1.2 puts spare cells into the routed partition of release 1.0 and
the routed top of release 1.1 (specification, Spare cells). The RTL, bench,
constraints and the flow of releases 1.0 and 1.1 do not change, so
``make`` rebuilds their databases as before, and the spare stage runs on
their final databases.

A clean clone of commit bd00e41 with ``build`` linked to an empty folder
ran ``make signoff SIGNOFF_FLAGS=--record``: synthesis, both 1.0 levels to
GDS, the partition's views, release 1.1's ECO, the spare stage of both
levels with their views and GDS, the five whole sign-off runs (the two
partitions side by side, then the three tops side by side) and the own
checks of the three releases. It took 2 h 40 min 36 s on this machine and
ended in a failure of the clock tree check on both spare levels (Own
checks). A first attempt at commit 119c7f7 started only the 1.0
partition's sign-off run, because the lists of configurations were
expanded before the names of the ECO's and the spare levels were set; it
was stopped, and bd00e41 fixes the lists. The records of both spare runs are in ``runs/signoff.csv`` (commit
4d3eecc); those of ``bcr_lane``, ``bcr_top`` and ``bcr_top_eco`` came out
unchanged.

The plan
--------

``scripts/spare_plan.py`` read each start layout and wrote the sites and
goals, which ``make spare-plan-check`` found up to date in the clean run.

.. table:: The plan (``build/LEVEL_spare/plan.txt``)

   =========  ========  =======================================  ======  ==================  ============
   level      clusters  kinds                                    spares  farthest cell, um   largest move
   =========  ========  =======================================  ======  ==================  ============
   partition  37        33 lattice, 4 tracking (SLVT)            666     19.39               12.07 um
                                                                                             (``c05``)
   top        83        77 lattice, 2 quadrant adder, 4 aligner  1,494   19.49               20.91 um
                        (SLVT)                                                               (``c40``)
   =========  ========  =======================================  ======  ==================  ============

The lattice clusters are 32 RVT and 1 LVT in the partition, 72 RVT and 5
LVT in the top. No cluster was needed beyond the lattice and the tight
groups.

The stage
---------

``flow/spare.tcl`` locked every cell of the start and kept it from repair,
took the fill out, placed the clusters and their tie nets, legalized and
routed the tie nets incrementally, put the fill back and extracted. The
detailed placer moved 7 of the partition's spares, at most 9.4 um
(``spare_c09_dff1``), off sites under the supply straps that the plan does
not see; in the top it moved none. The router left no violation in either
level, with the fill and without it.

.. table:: Slack before and after the stage, own script (``flow/spare_slack.tcl``, ps)

   =========  =====  ======  ==========  ==========  ==========  =========  =========  =========
   level      mode   when    setup SS    setup TT    setup FF    hold SS    hold TT    hold FF
   =========  =====  ======  ==========  ==========  ==========  =========  =========  =========
   partition  func   before  +23.9       +108.1      +130.8      +26.3      +14.7      +5.2
   partition  func   after   +23.9       +108.1      +130.8      +26.3      +14.7      +5.2
   partition  shift  before  +103.6      +278.2      +373.3      +18.7      +5.3       +1.2
   partition  shift  after   +103.6      +278.2      +373.3      +18.8      +5.3       +1.3
   top        func   before  +51.4       +212.1      +281.6      +34.3      +22.8      +14.7
   top        func   after   +51.4       +212.0      +281.6      +34.3      +22.8      +14.7
   top        shift  before  +405.4      +518.0      +578.5      +34.3      +22.8      +14.7
   top        shift  after   +405.3      +518.0      +578.5      +34.3      +22.8      +14.7
   =========  =====  ======  ==========  ==========  ==========  =========  =========  =========

The hold column counts removal. The partition's worst hold in shift mode is
the removal of its lane reset synchronizer (``u_lane_rx.u_reset_sync``,
``RESETN``), named by the script: +18.7, +5.3 and +1.2 ps before, +18.8,
+5.3 and +1.3 ps after, at SS, TT and FF. Its recovery in func mode stayed
at +480 ps or more. These figures come from the flow's extraction and its
constraints; the sign-off's follow.

Verdicts
--------

::

   SIGNOFF PASS bcr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bcr_lane_spare: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bcr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS bcr_top_spare: 30 passed; not applicable: antenna, rebuilt, faults, record

The release runs followed at commit 4d3eecc, which adds the record, on the
same build: ``signoff run signoff/NAME.toml -j 4 --release --out
build/signoff-release/NAME`` for both spare configurations side by side::

   SIGNOFF PASS bcr_lane_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bcr_top_spare: 31 passed; not applicable: antenna, rebuilt, faults

Their record checks passed 18 of 18 and 20 of 20 items. The top's run read
the partition's verdict from the ``--record`` run of the same build.

Frozen figures
--------------

Both configurations keep netlist, pins, pin order, outline, placement and
clock tree against their start, with ``spare_*`` excepted; every one of
those items showed 0 changes, and the except pattern matched (R1.2-5). The
sign-off notes that the except allowed 666 netlist and 111 clock-tree
changes in the partition: the spares, and the spare flops' and clock gates'
tied clock pins.

.. table:: Frozen figures against their goals (run 15)

   ================  ===========  ==============  ===========  ==============
   figure            partition    goal            top          goal
   ================  ===========  ==============  ===========  ==============
   cells added       666          at most 666     1,494        at most 1,494
   cells removed     0            0               0            0
   cells moved       0            0               0            0
   cells resized     0            0               0            0
   nets rerouted     161          at most 1,443   354          at most 3,237
   die area, um2     8,930        at most 8,940   56,466       at most 56,500,
                                                               aspect 1.100
   ================  ===========  ==============  ===========  ==============

The goal of nets rerouted allows the two tie nets of each cluster and one
neighbour for each of its 37 tied pins.

.. table:: Sign-off slack before (release 1.0 partition, 1.1 top) and after (ps)

   ================  =====  ========  ========  ========  =======  =======  =======  =========  =========  =========
   level             mode   setup SS  setup TT  setup FF  hold SS  hold TT  hold FF  removal    removal    removal
                                                                                     SS         TT         FF
   ================  =====  ========  ========  ========  =======  =======  =======  =========  =========  =========
   bcr_lane          func   +29.8     +124.6    +149.4    +26.2    +15.6    +6.7     +94.4      +55.9      +37.7
   bcr_lane_spare    func   +29.8     +124.7    +149.4    +26.2    +15.6    +6.7     +94.4      +55.9      +37.7
   bcr_lane          shift  +115.5    +288.4    +381.0    +26.2    +15.6    +6.7     +18.0      +5.0       +0.3
   bcr_lane_spare    shift  +115.5    +288.4    +381.0    +26.2    +15.6    +6.7     +18.6      +5.0       +0.1
   bcr_top_eco       func   +55.4     +262.8    +337.5    +33.4    +22.4    +14.5    +140.2     +93.5      +69.4
   bcr_top_spare     func   +55.4     +262.8    +337.4    +33.4    +22.4    +14.5    +140.2     +93.5      +69.5
   bcr_top_eco       shift  +416.0    +524.4    +582.6    +33.4    +22.4    +14.5    +140.2     +93.5      +69.4
   bcr_top_spare     shift  +415.9    +524.3    +582.6    +33.4    +22.4    +14.5    +140.2     +93.5      +69.5
   ================  =====  ========  ========  ========  =======  =======  =======  =========  =========  =========

Every figure moved by 0.1 ps or less, but one: the partition's removal at
its lane reset synchronizer in shift mode at FF, which fell from +0.32 to
+0.08 ps (``u_lane_rx.u_reset_sync.stage1``, from ``lane_rst_n``). In the
sign-off's path the data side is the same; the input delay counts from the
``lane_clk`` register pin that the constraints' arrival procedure picks at
the clock's mean arrival, and that pin and its arrival changed
(``g_entry[9].entry_n[3]`` at 102.1 ps before, ``g_entry[8].entry_n[70]``
at 101.8 ps after), while the tie routes changed the load of some
``lane_clk`` leaf nets by up to 0.01 fF. The flow's own gate read +1.2 ps before and +1.3 ps after for
the same check, so it did not see this. The slack stays positive, and the
plan kept every cluster 5 um or more from the synchronizer and its net;
the margin is listed as open.

.. table:: Power and leakage (run 15, TT)

   ================  ===========  ===========  ========================================
   level             before, mW   after, mW    the spares' leakage (own check)
   ================  ===========  ===========  ========================================
   partition         18.134       18.137       1.223 uW, 666 cells
   top               180.64       180.66       1.998 uW, 1,494 cells
   ================  ===========  ===========  ========================================

Power is the sign-off's total on its workload at TT; the leakage of the
spares is the sum of the Liberty leakage of their cells at TT, from
``scripts/check_spares.py``. The partition's cell area grew by 90.6 um2
(5,127.1 to 5,217.7) and the top's by 203.3 um2 (2,485.4 to 2,688.7);
the wire length grew by 541 um and 1,031 um.

Own checks
----------

``make signoff`` ran every own check of the three releases. Those of
releases 1.0 and 1.1 passed (4 and 8, and 8 for the ECO's top). On the
spare layouts every check passed but the clock tree check of both levels,
which stopped at the first spare flop, whose clock pin is tied
(``spare_c00_dff0/CLK is reached by 0 clocks``). Commit 093ce16 makes that
check leave out a spare flop while a tie cell drives its clock, count it,
and stop on a spare flop whose clock is neither tied nor on a clock (a new
bad input, ``check-bad-clocks-spare``, fails as it must). Both clock tree
checks were then run again on the same build at 093ce16 (``make
check-clocks-lane check-clocks-top`` with the spare layouts) and passed.

.. table:: Own checks of the spare layouts (run 15)

   ==========================  ==============================================================
   check                       result
   ==========================  ==============================================================
   spare coverage, partition   37 of 37 clusters whole; 1,369 inputs tied to their own
                               cluster's tie cells, 592 outputs unloaded, 111 flops and
                               clock gates with clock and scan enable tied; 31,971 cells,
                               farthest 19.2 um from a whole cluster (``hold5856``)
   spare coverage, top         83 of 83 whole; 3,071 inputs tied, 1,328 outputs unloaded,
                               249 flops and clock gates tied; 18,571 cells, farthest
                               19.5 um (``u_fec_out.fec_xi[28]``)
   spares by function          37 (partition) and 83 (top) of each of the 18 functions
   spares by flavour           partition RVT 576, LVT 18, SLVT 72; top 1,296, 90, 108
   ungated leaves, partition   ``core_clk`` 101 leaf nets, ``lane_clk`` 17; farthest
                               cluster ``c06`` 30.1 um from a ``core_clk`` leaf, ``c36``
                               158.5 um from a ``lane_clk`` one
   ungated leaves, top         ``apb_clk`` 7 leaf nets, ``core_clk`` 121; farthest cluster
                               ``c14`` (south edge, between the partitions) 382.4 um and
                               207.7 um
   scan shift                  6 chains of the partition and 27 of the top shift; 74 spare
                               flops of the partition and 166 of the top left out, clock and
                               scan enable tied (R1.2-1)
   clocks, SS                  partition ``lane_clk`` 177.0 to 189.5 ps, skew 12.5 ps;
                               ``core_clk`` 108.9 to 120.5 ps; top ``core_clk`` 229.2 to
                               299.6 ps, skew 70.4 ps, FEC registers 253.1 to 265.7 ps; 74
                               and 462 spare flops left out (after 093ce16)
   flat timing                 SS setup +24.4 / hold +26.3 ps, FF setup +280.8 / hold +9.6
                               ps; ``aln_drop`` +119.6 ps, ``aln_read`` +119.1 ps at SS
   static drop                 partition 1.19% VDD / 0.80% VSS, top 0.92% / 1.22%, both
                               levels 2.11% / 2.02%
   SLVT share, layout          partition 14.2% of 32,637 cells, top 8.2% of 20,065, the
                               spares counted
   layers, channels            M1 to M5 and M1 to M7; channels 8.208 um
   Gray pointers, four-state   3 buses in the partition pass; no control output unknown
                               after reset on the patched RTL
   ==========================  ==============================================================


The timed trial
---------------

``make spare-trial`` rewired, on each spare database, the worst register
endpoint among the 50 worst at SS that has a spare ``buf2`` between 18 and
20 um away, through that buffer, then routed the changed nets
incrementally, extracted and timed the endpoint again at SS:

.. table:: Timed trial of a spare at the reach limit (``reports/trial.rpt``, SS)

   =========  ===========================================  ==================  =========  ========  ========  =======
   level      endpoint                                     spare               distance   before    after     cost
   =========  ===========================================  ==================  =========  ========  ========  =======
   partition  ``u_freq_est.angle_s1[0][0][4]``             ``spare_c10_buf2``  18.31 um   +27.1 ps  -44.6 ps  71.7 ps
   top        ``u_est_combine.g_stage[2].y_q[18]``         ``spare_c68_buf2``  19.01 um   +58.8 ps  -5.4 ps   64.3 ps
   =========  ===========================================  ==================  =========  ========  ========  =======

The trial's slack is the flow's, on its own extraction; the trial changes
a copy of the database in memory and is not part of any release.

Both costs are larger than the tightest setup slack at SS of their levels,
so a metal-only fix on those paths takes the SLVT clusters beside the
tight logic (specification, Spare cells). A trial through an SLVT cluster
was not run.

Hand-off
--------

``make handoff`` at commit 093ce16 on the same build wrote release 1.0's
and release 1.1's views (63 files each, no limit missed) in 16 min, and
stopped at release 1.2's first scan chain table: the table's script counted
the partition's 74 tied spare flops as scan flops on no chain. Commit
1ff903f makes it leave out a spare flop while tie cells drive its clock
and scan enable, and stop on one whose clock or scan enable is live; a
copy of the spare partition with ``spare_c00_dff0``'s clock moved onto a
``core_clk`` leaf net made it stop as it must (a probe by hand, not in
CI). ``make handoff-spare`` at 1ff903f then took 10 min 21 s, and at
6d0b2d1, which writes the spare tables before the manifest so that it
lists them, 44 s: 65 files, no limit missed. ``CHANGED.txt`` against
release 1.1's hand-off:

.. table:: Release 1.2's hand-off against release 1.1's

   ==========  ==================================================================
   state       files
   ==========  ==================================================================
   new         ``spares/bcr_lane_spares.tsv`` (666 rows),
               ``spares/bcr_top_spares.tsv`` (1,494 rows)
   same        both LEFs, both scan chain tables, the four constraint files
   changed     both levels' GDS, netlist, Liberty and SPEF at each corner; the
               timing, clock, Gray, flat and IR reports; ``sdc/README.txt``
               (the partition's mean arrivals 0.1 ps later); the manifest and
               the summary
   ==========  ==================================================================

The hand-off's own timing of the partition (its summary, from the
hand-off's parasitics) gave shift-mode hold at FF of +0.7 ps, against +1.0
ps in release 1.1's hand-off: the same removal at the lane reset
synchronizer that lost 0.24 ps at sign-off.

.. image:: ../doc/images/bcr_lane_spares.png
   :width: 240

.. image:: ../doc/images/bcr_top_spares.png
   :width: 640

The pictures show each spare level with its spares in red, written by
``make spare-pictures`` from the final DEFs of this run.

Not checked
-----------

* No metal-only change was made with the spares, beyond the trial's one
  buffer on each level; the mapping of the two fixes onto a cluster is on
  paper (specification, Spare cells).
* The spare flops and clock gates are untested while unused, as planned.
* The plan does not see the supply straps over the rows; the detailed
  placer moved 7 of the partition's spares up to 9.4 um, and coverage is
  measured after that.
* The own stage gate reads the flow's extraction, whose slack at the lane
  reset synchronizer differs from the sign-off's by about 1 ps.
