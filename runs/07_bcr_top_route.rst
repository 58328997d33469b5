Top clock tree, routing and GDS
===============================

The top was synthesized against the routed partition's slow view, placed,
and taken through its clock tree, routing, fill and the GDS merge with
``make route-top gds-top`` on four threads. The partitions enter as the
views written from the routed partition (run 06), whose Liberty carries
each partition's own clock tree, and the SRAMs with their typical-only view
and a 10% derate. As in the partition, SS and FF are loaded together,
setup is repaired at SS and hold at FF, and the constraints are read again
once the tree stands. The top's GDS holds the partition's own GDS four
times and the SRAMs as empty cells.

Results
-------

.. table:: Timing by stage (ps)

   ==================  ===========  ==========  ===========  ==========  =================================
   stage               setup SS     hold SS     setup FF     hold FF     notes
   ==================  ===========  ==========  ===========  ==========  =================================
   detailed placement  -35.0        (ideal)     (not timed)  (ideal)     ideal clocks
   tree built          -44.4        -132.1      +242.3       -89.0       before repair
   after repair        +19.8        +24.8       +279.7       +10.1       834 setup and 695 hold buffers
   global route        +20.2        +29.0       +274.4       +10.2       one repair round
   routed, extracted   +51.2        +26.7       +284.0       +10.1       TNS 0 everywhere
   ==================  ===========  ==========  ===========  ==========  =================================

``core_clk`` enters at the northeast corner pin. Its tree has 114 buffers
over 2,424 sinks (the top's registers and the four partition pins), built
against the partitions' own insertion from their views. The FEC output
registers are asked 20 ps ahead of the rest, which the tree builds in as
skew, since their insertion counts toward the output budget. The eight
SRAMs are taken off the clock before the tree is built. Each SRAM's two
clock pins then get a buffer of their own, fed from the net that feeds the
nearest leaf of the register tree, so that the SRAM is clocked with the
registers around it.

.. table:: ``core_clk`` after routing (arrival from the corner pin, derates included)

   ===============================  ==============  ==============  =========
   sinks                            SS (ps)         FF (ps)         limit
   ===============================  ==============  ==============  =========
   FEC output registers (450)       198.6 - 236.9   126.2 - 153.6   280
   other top registers (1,970)      221.8 - 269.8   143.9 - 175.3   380
   SRAM clock pins (8)              217.7 - 277.5   138.4 - 178.5
   partition clock pins (4)         94.4 - 117.0    64.3 - 81.1     200
   every sink, partitions too       198.6 - 277.5   126.2 - 178.5   600
   skew across top and partitions   78.9            52.3            100
   ===============================  ==============  ==============  =========

The last two rows add each partition's own tree as its view gives it. The
lane clocks run 4 um from their ports to the partitions through one buffer
each, and ``apb_clk`` has 10 buffers over 172 registers (59 to 71 ps). Without
the FEC registers asked ahead, a run had them at up to 282 ps.

.. table:: Layout

   ====================  =======================================================
   item                  value
   ====================  =======================================================
   cells                 19,016 without taps and fill, about 2,750 um2
   global route          no edge short of tracks; eight edges one track over
                         the reserve (see below)
   wire                  233,464 um on M2 to M7, 189,710 vias
   router markers        0 after 6 iterations (1,870, 387, 324, 89, 80, 2, 0)
   antenna               0 (the kit's LEF has no antenna rules)
   grid                  every supply pin connected, no loose shape
   ====================  =======================================================

The eight edges over the reserve lie along the outer edges of three SRAMs
(x = 52.2, 80.1 and 110.3 um, most of them at the SRAMs' lower corners
around y = 184 um), where a gcell is partly covered by the SRAM and the
wires between partition and SRAM pass in the 2.16 um lift. Each had free
tracks, and the detailed router closed them. The reserve is 15% on M2 to
M5 and 10% on M6 and M7, which carry the long wires over the partitions.

What failed and why
-------------------

**Repair against switching neighbours.** The first repair on the global
routes buffered 7,171 nets, almost all of them over the partitions, for
edges that no limit asks for::

   [INFO RSZ-9972] Found 3015 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 8311 buffers in 7171 nets.

The buffers had to stand in the band, whose next global route started with
38,848 tracks over and ended with the slowest nets detoured around it. With
those cures left out, the same repair adds a handful of buffers (9 in the
last run).

**SRAM pins.** The first detailed route left 801 markers, nearly all on M4
along the pin edges of the unmirrored SRAMs of lanes 0, 1 and 3. The router
dropped vias from M5 onto the 24 nm pins, beside the SRAM's own M4 supply
stripes 48 nm inside the edge. An obstruction on M5 over each SRAM's pin
column now makes it enter the pins from the side.

**Partition pins under the top's straps.** 13 markers remained on M6 at the
partitions' north edge, at seven pairs of neighbouring M5 pins. The top's
M5 straps (every 2.7 um) stop 0.1 um above the partitions, right over such
pairs, so both pins had to be entered from M6, and the edge track holds
only one landing. Before routing, the 35 straps that cover a partition pin
are now pulled back to 1 um above the edge, with their vias in that strip.
Each strap keeps its vias to the rails above, and the M6 strap along the
edge stays joined through M7. An M6 obstruction over the pin rows was
tried first and left 128 markers, since those pins then had no way in.

**Incremental routing.** Routing only the nets that the repair touched left
the band with 1,136 tracks over, so each repair round routes the whole die
anew. A second round is run where the first still misses. On one run it
took setup from -39.0 ps to +30.5 ps; the last run met after the first.

**Short clock nets.** The lane clocks kept the tree's double spacing on
their 4 um of wire, and beside the lane reset they overfilled one gcell of
the south gap by two tracks. Clock nets of under 10 um now lose that rule.

**Slew on test-mode nets.** A sign-off run failed the slew limit (374 ps
against 320 ps at SS) on a 123 um net driven by an INVx1 from the APB
corner to the middle of the band. The net is constant under the mode's
case analysis, so the repair had left it alone. The repair at global route
now runs with ``scan_en`` and ``test_mode`` free.

.. table:: Before and after the fixes

   =================================  ==================  =================
   item                               before              after
   =================================  ==================  =================
   buffers from repair_design at GR   8,311               9
   setup SS at global route           -233.7 ps           +20.2 ps
   router markers                     801, then 13        0
   slew over the limit at sign-off    3 pins              0
   FEC register insertion, SS         up to 282 ps        up to 237 ps
   =================================  ==================  =================

Sign-off timing
---------------

A run of ``signoff run signoff/bcr_top.toml --only slack,electrical,clocks``
on this layout passes the functional mode at every corner (setup +53.5 ps)
and the clocks group. Two findings remain, neither of which the flow's
functional-mode timing can see:

.. table:: Open sign-off items at the top

   ==========================================  =======================  ==================================================
   item                                        result                   cause
   ==========================================  =======================  ==================================================
   hold, shift mode, ``lane_rst_n0`` to ``3``  -81.8 ps at FF, 4 ends   the reset pin feeds the partition's core-clock
                                               (-59.9 at SS)            flops in test mode; func holds it false
   removal, shift mode, ``apb_rst_n``          -25.6 ps at SS, 2 ends   as above, into the APB reset synchronizer
   port buffer, ``scan_in[2]``                 1 port                   the port net reaches ``u_lane0/scan_in[2]`` beside
                                                                        its own buffer ``input557``, whose output is
                                                                        unloaded; so from detailed placement on
   ==========================================  =======================  ==================================================

The shift constraints give these reset ports an input delay of 0 on their
lane clock, so sign-off asks for about 80 ps of delay into the partitions
in test mode. Either the flow must repair hold in the shift mode as well
(its constraints loaded as a second mode), or the shift constraints should
treat the resets as still while the chains shift, as the crossing entries
of the top's sign-off configuration already state. A first try at loading
both modes in the repair session left a functional hold miss of 80 ps on
``scan_in[1]`` and was taken back. The ``scan_in[2]`` net is a matter of the
scan stitching at the top.

Not checked here: the rest of the top's sign-off, flat timing across the
hierarchy, DRC and LVS of the merged GDS, and IR drop with the pulled-back
straps.
