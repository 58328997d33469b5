Release 1.3: a metal-only fix of the short-core-reset window
============================================================

Release 1.3 closes the window that release 1.1 left open in the
configuration link (specification, Deskew) by a metal-only change of
release 1.2's routed top. The base masks of release 1.2 are taken as made:
every cell of the top stays where it is, fill included, and the new logic
is wired from five of the top's spare cells. The partition is release
1.2's, unchanged.

A clean clone of commit a42ad44 with ``build`` linked to an empty folder
ran ``make signoff SIGNOFF_FLAGS=--record``: the builds of releases 1.0 to
1.2, the patched sources of release 1.3 and their synthesis, the
metal-only stage and its GDS, the six whole sign-off runs (the two
partitions side by side, then the four tops side by side) and the own
checks of the four releases. It took 3 h 14 min 43 s on this machine and ended with every sign-off run
and every own check passing (exit 0). The record of ``bcr_top_metal`` is
new in ``runs/signoff.csv`` (commit 94d29fe); those of the other five
configurations came out unchanged.

The change
----------

While ``DROP_MARK`` holds a value other than 1, the APB side sends the
configuration command under the marked index 3 instead of the plain
index 1. The core answers both alike and loads only where the index agrees
with its own mark. A disagreeing command leaves the core unloaded, and the
APB side sends the mark and then the configuration again
(``eco/mark_index_rtl.patch``, applied on top of release 1.1's patch).

The patch was found by reading the netlist of release 1.2's top around the
cells that the RTL change touches: the APB side's link index register and
its decode, and the core side's configuration decode and load. Three nets
of the start already carry most of what the change needs: the APB side's
compare of the mark with 1 (``eco_net_216``), the select that loads the
configuration into the link registers (``eco_net_242``), and the core side's
decode of the configuration index, inverted (``_05655_``). Each of the two
index decodes is one four-input OR, so moving its bit-1 input onto the
bit-2 net that the same gate already has makes it ignore bit 1. The rest
is five gates:

.. table:: The patch (``eco/mark_index_gates.txt``)

   =====================  ========  ==================================================  ==================================
   gate                   function  inputs                                              drives
   =====================  ========  ==================================================  ==================================
   ``mark_upper``         or2       bits 2 and 1 of the core's mark                     ``mark_other``
   ``mark_other``         or2       ``mark_upper``, bit 0 of the core's mark inverted   ``index_disagrees``
   ``index_disagrees``    xor2      bit 1 of the command index, ``mark_other``          ``config_refused``
   ``config_refused``     or2       not a configuration index, ``index_disagrees``      the load's OR3 (``_15570_/B``)
   ``link_index_marked``  ao22      configuration load and a mark other than 1; the     D of ``u_apb_regs.link_index[1]``
                                    register's old next state (both B inputs)
   =====================  ========  ==================================================  ==================================

The patched RTL was synthesized again (``build/metal/synth/synth.v``), and
the sign-off's ``equiv`` proves the final netlist equal to it: 2,609 of
2,609 registers' next states, clocks and resets, and 484 of 484 outputs.
The ``rtl`` check passed too, against the patched RTL.

The stage
---------

``scripts/metal_patch.py`` took for each gate the nearest free spare of its
function to the pins it joins, and wrote the stage's edits, the list of the
20 nets whose pins change, the mapping table and the frozen goals. Two
spares of cluster ``c48`` are left out in the patch file, because a first
route found no access point to their output pins past the frozen wires of
their neighbours.

``scripts/metal_route.py`` copied release 1.2's routed top with every net
but those 20 turned into special wiring, so that the router can move none
of it. ``flow/metal_eco.tcl`` opened the copy with every cell locked, took
the used spares' inputs off their tie nets, joined them and the moved pins
to their nets, and routed the 20 nets incrementally, the new nets held to
M2 and M3 and the others to M3 or the highest layer they already used. A
net that gains a pin keeps the part of its wire that still serves. The
routed nets were spliced back into the start, and ``flow/metal_final.tcl``
checked, saved and extracted the result: no router violation and no wiring
fault, with the fill in place. The stage took about 4 minutes, and the
clean run's layout equals the one made before the release commit, DEF for
DEF.

Two tries came first, on a build of the same sources. Routed on the whole
database without frozen wires, the same edits changed 67 nets, 47 of them
neighbours, on M1 to M7. Held to M2 and M3 all together, the three long nets
of the core's mark lost their wires on M4 to M7 and were rerouted low, which
cost 23 ps of setup at SS. Both were dropped.

.. table:: Mapping (``flow/metal/bcr_top_gates.tsv``; distances centre to centre, slack through the spare's output from the flow's extraction)

   =====================  ==================  =======  =======  ==============================  ==============================  ========  =======
   gate                   spare               cluster  flavour  fan-in, um                      fan-out, um                     setup SS  hold FF
   =====================  ==================  =======  =======  ==============================  ==============================  ========  =======
   ``mark_upper``         ``spare_c57_or2``   c57      RVT      A 4.7, B 4.4                    ``c04_or2`` 20.8                +75.8     +236.2
   ``mark_other``         ``spare_c04_or2``   c04      SLVT     A 20.8, B 7.3                   ``c02_xor2`` 21.7               +75.8     +155.0
   ``index_disagrees``    ``spare_c02_xor2``  c02      SLVT     A 21.9, B 21.7                  ``c02_or2`` 1.9                 +75.8     +155.0
   ``config_refused``     ``spare_c02_or2``   c02      SLVT     A 23.4, B 1.9                   ``_15570_`` 22.5                +75.8     +155.0
   ``link_index_marked``  ``spare_c56_ao22``  c56      RVT      A1 10.7, A2 11.3, B 13.5        ``link_index[1]`` 16.7          +2,109.4  +48.0
   =====================  ==================  =======  =======  ==============================  ==============================  ========  =======

Every distance is within the 20 um reach but three of the core side's
inputs (21.7 to 23.4 um), where the spares lie between the mark register
and the command decode, 42 um apart. The four core-side gates are on
``core_clk`` paths, which keep 75.8 ps at SS, more than the 64 ps that a
spare used at 20 um cost in run 15. The routed wires are longer than the
distances: the SRAM columns west of the aligner block M1 to M4, so the new
nets on M2 and M3 go round them (picture below). The decode's nets to
``c02`` and back (``_05574_``, ``_05655_``, ``config_refused``) are each
about 90 um long, ``mark_upper`` 73 um and ``mark_other`` 30 um. The top's
wire grew by 416 um and 139 vias.

Verdicts
--------

::

   SIGNOFF PASS bcr_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bcr_lane_spare: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bcr_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS bcr_top_spare: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS bcr_top_metal: 30 passed; not applicable: antenna, rebuilt, faults, record

The release runs followed on the same build, with run 16's record in
``runs/signoff.csv`` (the content of commit 94d29fe): ``signoff run
signoff/NAME.toml -j 4 --release --out build/signoff-release/NAME`` for both
release 1.3 configurations side by side::

   SIGNOFF PASS bcr_lane_spare: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bcr_top_metal: 31 passed; not applicable: antenna, rebuilt, faults

Their record checks passed 18 of 18 and 20 of 20 items. The top's run read
the partition's verdict from the ``--record`` run of the same build.

The mutant check of ``bcr_top_metal`` caught 93.3% of its mutants (85.0%
of those in control logic), as in release 1.1. Its five survivors are all
known (``tb/README.rst``, What the runs cannot see, and the release 1.1
paragraph before it): the counter's full test, lane 0's ``buf_wvalid`` in
``slot_word``, the CORDIC register of lane 3 through reset, ``mark_pending``
held low in the reload branch, and ``mark_check`` set at mark 1, which
``tests/run_config_link.sh`` catches. None is in the lines of release 1.3.

Frozen figures
--------------

``[frozen]`` starts from release 1.2's final top and keeps base layers,
pins, pin order, outline and clock tree, with no except entry, and names
every layer that the change leaves alone: 0 changes on each.

.. table:: Frozen figures against their goals (run 16)

   ================  ===========  =============================================
   figure            measured     goal (``scripts/metal_patch.py``)
   ================  ===========  =============================================
   cells added       0            0
   cells removed     0            0
   cells moved       0            0
   cells resized     0            0
   nets rerouted     20           at most 40: the 20 nets whose pins change and
                                  one neighbour each
   die               56,466 um2,  as before: at most 56,500 um2, aspect 1.05 to
                     1.100        1.15
   ================  ===========  =============================================

.. table:: Masks (the sign-off's frozen layers and ``scripts/metal_route.py layers``)

   =============================================  =========================================
   layers                                         state
   =============================================  =========================================
   base layers, V4 to V9, M6 to M9, Pad           unchanged, proved by the sign-off
   M1, V1, M2, V2, M3                             changed: the new nets and the branches
   V3, M4                                         changed: a via to M4 on 5 nets that already
                                                  ran there (``_05655_``, ``eco_net_242``,
                                                  ``eco_net_392``, ``eco_net_7``,
                                                  ``spare_c02_low``)
   M5                                             changed: one patch on ``eco_net_430``
   =============================================  =========================================

Slack, power and drop
---------------------

.. table:: Sign-off slack of the top, release 1.2 and release 1.3 (ps)

   =====  =======  ========  ========  ========  =======  =======  =======  ==========  ==========  ==========
   mode   release  setup SS  setup TT  setup FF  hold SS  hold TT  hold FF  removal SS  removal TT  removal FF
   =====  =======  ========  ========  ========  =======  =======  =======  ==========  ==========  ==========
   func   1.2      +55.4     +262.8    +337.4    +33.4    +22.4    +14.5    +140.2      +93.5       +69.5
   func   1.3      +55.5     +262.8    +337.4    +33.4    +22.4    +14.5    +140.4      +93.7       +69.5
   shift  1.2      +415.9    +524.3    +582.6    +33.4    +22.4    +14.5    +140.2      +93.5       +69.5
   shift  1.3      +415.9    +524.3    +582.6    +33.4    +22.4    +14.5    +140.4      +93.7       +69.5
   =====  =======  ========  ========  ========  =======  =======  =======  ==========  ==========  ==========

The partition is unchanged (run 16 repeats run 15's ``bcr_lane_spare``,
with its shift removal at FF of +0.08 ps). The flow's own gate, which
stops the stage on any negative slack, read the same worst slack before
and after the stage: setup +51.4, +212.0 and +281.6 ps and hold +34.3,
+22.8 and +14.7 ps in func mode at SS, TT and FF, and setup +405.3 ps at
SS in shift mode.

Run 15 saw the flow's extraction and the sign-off's differ at a thin
check, so each path through a used spare or a moved pin was timed on both
(``make metal-readings``, the flow's timer with the sign-off's parasitics
of each corner):

.. table:: Paths through the change: flow's extraction against the sign-off's (func mode, worst path through the pin, ps; s.o. is the sign-off's extraction)

   ==========================  ==============  ==============  ==============  ==============
   pin                         setup SS, flow  setup SS, s.o.  hold FF, flow   hold FF, s.o.
   ==========================  ==============  ==============  ==============  ==============
   ``spare_c57_or2/Y``         +75.8           +100.7          +236.2          +227.6
   ``spare_c04_or2/Y``         +75.8           +100.7          +155.0          +150.9
   ``spare_c02_xor2/Y``        +75.8           +100.7          +155.0          +150.9
   ``spare_c02_or2/Y``         +75.8           +100.7          +155.0          +150.9
   ``spare_c56_ao22/Y``        +2,109.4        +2,115.1        +48.0           +46.2
   ``_15570_/Y`` (load)        +75.8           +100.7          +89.5           +89.0
   ``_14783_/Y`` (core index)  +246.1          +258.7          +149.3          +145.7
   ``_14368_/Y`` (APB decode)  +3,978.5        +3,994.9        +95.9           +94.3
   ==========================  ==============  ==============  ==============  ==============

Shift mode gives the same hold and more setup on every pin. The sign-off's
extraction reads up to 25 ps more setup and up to 9 ps less hold than the
flow's, all positive with a wide margin; the worst setup of these paths is
the load of the configuration from the command decode and the mark
(``core_clk``).

Power at TT is 180.66 mW before and after (the sign-off's workload); the
static drop is 0.92% on VDD and 1.22% on VSS in the top, as before, and the
worst places did not move.

The link bench
--------------

``tests/run_config_link.sh`` (``eco/mark_index_bench.patch``) counts the
core cycles in which the core is loaded with a mark other than the value
that ``DROP_MARK`` returns when next read, counting a written mark from the
cycle the core serves its command (R1.3-3). ``make metal-link`` runs it on
release 1.3's sources, ``make metal-link-before`` on release 1.2's RTL,
where it must fail; both run in CI.

.. table:: Core cycles loaded with another mark (1,713 cases on each RTL)

   ====================================  =======  ======  ===========  ===========
   case                                  marks    cases   release 1.2  release 1.3
   ====================================  =======  ======  ===========  ===========
   core reset pulse, command held        1        320     0            0
   core reset pulse, command held        3        320     7,502        0
   core reset pulse, command held        5        320     7,502        0
   APB reset, core unloaded              1        160     0            0
   APB reset, core unloaded              3        160     4,500        0
   APB reset, core unloaded              5        191     5,355        0
   core reset pulse, idle link           1, 3, 5  240     0            0
   never written, mark during reset      1, 3     2       0            0
   ====================================  =======  ======  ===========  ===========

On release 1.2's RTL 663 of the 1,713 cases fail and the run exits 1. The
held-command sweep puts the request in flight at the reset in 286 of its 320
cases at each mark; 108 of 160 APB resets (129 of 191 at mark 5) land
before the configuration is served. Release 1.1's longer benches pass on
release 1.3's sources (``make metal-benches``, before the release commit on
a build of the same sources): the drop-mark runs at marks 1 and 5 (10 of 10:
soak, depth and deadline) and the output with the mark never written,
identical to release 1.0's word for word (15 of 15). The sign-off's bench,
coverage (96.8% of lines, 96.1% of branches), gate-level runs and mutants
ran on the patched top.

Own checks
----------

``make signoff`` ran every own check of the four releases, and every one
passed: the 4 checks of each partition layout and the 8 of each top
layout, the spare coverage of both spare levels, and on the metal-only top
(``make checks-metal``) the top's checks and the spare check with the used
spares:

.. table:: Own checks of the metal-only top (run 16)

   ==========================  ==============================================================
   check                       result
   ==========================  ==============================================================
   spare check, used spares    83 of 83 clusters whole; 5 used spares, every input on a
                               driven logic net and every output loaded; the other 3,059
                               inputs on their own cluster's tie nets, 1,323 outputs
                               unloaded, 249 flops and clock gates tied; 18,571 cells,
                               farthest 19.5 um from a whole cluster
   spares left                 for each function, the farthest cell from an unused spare of
                               it: 17.0 to 19.0 um, but ``or2`` 22.1 um and ``ao22`` 25.9 um
   scan shift                  27 chains shift, 166 tied spare flops left out
   clocks, SS                  ``core_clk`` 229.2 to 299.6 ps, skew 70.4 ps; FEC registers
                               253.1 to 265.7 ps; lanes 12.5 ps of skew
   flat timing                 SS setup +24.4 / hold +26.3 ps, FF hold +9.6 ps;
                               ``aln_drop`` +119.6 ps, ``aln_read`` +119.1 ps at SS
   static drop                 partition 1.19% VDD / 0.80% VSS, top 0.92% / 1.22%, both
                               levels 2.11% / 2.02%
   layout targets              SLVT 8.2%; channels 8.208 um; layers M1 to M7
   Gray pointers, four-state   no bus crosses in the top; no control output unknown after
                               reset on the patched RTL
   ==========================  ==============================================================

The spare check was also run with the patch table on release 1.2's top,
where it fails as it must (every used spare still tied), and in CI on a
bad input where a used spare keeps one input on its tie net.

.. image:: ../doc/images/bcr_top_metal.png
   :width: 640

The picture shows the north-west of the top with the five used spares in
red and the new nets' wires in blue, written by ``make
doc/images/bcr_top_metal.png`` from the final DEF. The pink blocks are the
SRAMs and the partitions.

Hand-off
--------

``make handoff`` on the same build wrote the views of all four releases in
31 min 16 s with no limit missed. Release 1.3's, in ``build/handoff-1.3``,
are 66 files: the 65 of release 1.2 and the patch table. ``CHANGED.txt``
against release 1.2's hand-off:

.. table:: Release 1.3's hand-off against release 1.2's

   ==========  ==================================================================
   state       files
   ==========  ==================================================================
   new         ``spares/bcr_top_metal_patch.tsv`` (the five gates)
   same        every file of the partition (GDS, LEF, Liberty, netlist, SPEF,
               scan table, timing reports), both scan chain tables, the four
               constraint files and ``sdc/README.txt``, both spare tables
   changed     the top's GDS, netlist, Liberty and SPEF at each corner, its
               timing and flat reports, the clock, Gray and IR reports of both
               levels (they print the hand-off's own paths), the top's LEF,
               the manifest and the summary
   layers      ``changed layer`` M1, V1, M2, V2, M3, V3, M4 and M5
   ==========  ==================================================================

The top's LEF holds the same 1,113 pins and obstructions as release 1.2's,
pin for pin; only the order of its pins differs, the supply pins first,
because the metal-only top is read back from its DEF. The top's spare
table is the same as release 1.2's: it lists every spare, used or not.

Not checked
-----------

* The mapping takes the nearest spare by Manhattan distance and does not
  see the SRAMs, so three of the new nets run about 90 um round an SRAM
  column. A mapping that keeps the decode's gates west of the column was
  not tried.
* The sign-off reads the new nets with its own extraction; the flow's
  reading of each path through a used spare or a moved pin is beside it
  above, both positive.
* Three used spares lie 21.7 to 23.4 um from a fan-in, over the 20 um
  reach that the plan gives for a single cell.
