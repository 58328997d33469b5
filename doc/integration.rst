Pianola-BCR integration notes
=============================

Pianola-BCR is delivered as one hard block, ``bcr_top``. It holds four
hardened lane partitions (``bcr_lane``, instances ``u_lane0`` to ``u_lane3``,
lane 0 at the west), the eight look-ahead SRAMs and the top's own logic. You
place it as a single macro and connect its clocks, resets, supplies and
ports as these notes describe. The signal path is given in the
specification (Signal path), and the function of each port and register in
the interface description (Top ports, APB registers).

Each measured figure names the run that gave it (see Runs cited).

Outline and layers
------------------

The block is a rectangle. The four partitions sit in a row along the south
edge, and the SRAMs and the top's logic fill the band above them.

.. list-table:: Outline
   :header-rows: 1
   :widths: 25 75

   * - item
     - value
   * - die
     - 249.264 x 226.530 um (aspect 1.10)
   * - core
     - 247.104 x 224.370 um, 1.08 um inside each die edge
   * - partitions
     - 50.112 x 178.200 um each, lower left corners at y = 4.050 um and
       x = 12.096, 70.416, 128.736 and 187.056 um
   * - layers used
     - M1 to M7. The partitions route on M1 to M5, and the top routes over
       them on M6 and M7.
   * - layers left free
     - M8 and M9, which hold no shape of the block

You can run your grid and your own wires over the block on M8 and M9. The
block's GDS holds the partition's layout four times and the SRAMs as empty
cells (see Look-ahead SRAMs).

Pins
----

Every signal pin is placed on the die edge. The lane ports are placed
straight under the partition pins that they feed, so they take the
partition's pin layers.

.. list-table:: Pin sides and layers
   :header-rows: 1
   :widths: 10 38 12 40

   * - edge
     - ports
     - layers
     - position
   * - north
     - ``core_clk``, ``core_rst_n``
     - M5
     - northeast corner, x = 248.076 and 247.884 um
   * - north
     - ``fec_valid``, ``fec_first``
     - M5
     - middle of the edge, x = 124.140 and 125.100 um
   * - north
     - ``fec_xi``, ``fec_xq``, ``fec_yi``, ``fec_yq``, ``fec_xbits``,
       ``fec_ybits``
     - M5, M7
     - each lane's slice above its partition, x = 12.3 to 236.9 um
   * - south
     - ``lane_wordN``, ``lane_clkN``, ``lane_rst_nN``
     - M3, M5
     - under partition N. ``lane_clkN`` is on M3 at x = 36.945 + 58.32N um
       and ``lane_rst_nN`` on M3 at x = 37.377 + 58.32N um.
   * - west
     - ``apb_*``, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``
       bits 0 to 11 and 26
     - M4, M6
     - along the band, y = 182.4 to 224.4 um. ``apb_clk`` is on M4 at
       y = 193.116 um.
   * - east
     - ``scan_in`` and ``scan_out`` bits 12 to 25
     - M4, M6
     - along the band, y = 182.9 to 223.8 um
   * - die
     - ``VDD``, ``VSS``
     - M7
     - 25 straps of each rail across the core (see Power)

Clocks
------

``core_clk`` enters at the northeast corner and runs along the top band to
a tap near the middle, from which balanced branches reach the top's
registers, the SRAMs and the four partition pins. Each ``lane_clkN`` enters
on the south edge under partition N and reaches the partition's pin through
one buffer on about 4 um of wire. ``apb_clk`` enters on the west edge.

The port budgets of ``core_clk`` and ``apb_clk`` count from the mean
arrival of the clock at the top's registers. Balance your tree as if each
of these clock pins were a single sink with the mean insertion given below.
The lane clocks reach no register of the top, and the lane word budgets
count from the edge at the block's ``lane_clkN`` pin, so the lane clock
insertion is given for information only.

.. list-table:: Clock insertion delay (ps), run 11
   :header-rows: 1
   :widths: 11 9 32 16 16 16

   * - clock
     - period
     - measured to
     - SS
     - TT
     - FF
   * - ``core_clk``
     - 888.9 ps
     - the top's registers, mean
     - 267.8
     - 207.9
     - 176.0
   * - ``core_clk``
     - 888.9 ps
     - every register and SRAM clock pin of the top and the partitions
     - 229.2 to 298.5
     - 178.7 to 230.0
     - 152.6 to 192.9
   * - ``core_clk``
     - 888.9 ps
     - the FEC output registers
     - 253.0 to 265.7
     - 195.2 to 206.2
     - 164.3 to 174.1
   * - ``lane_clkN``
     - 888.8 ps
     - the lane registers of partition N, from the block's pin
     - 192.9 to 205.4
     - 146.4 to 156.4
     - 120.4 to 129.6
   * - ``lane_clkN``
     - 888.8 ps
     - the lane registers, from the partition's own pin, mean
     - 177.7
     - 134.0
     - 110.3
   * - ``apb_clk``
     - 5 ns
     - the APB registers, mean
     - 60.9
     - 46.0
     - 37.7

A range is the late arrival at the register clock pins with the
constraints' derates, from the hand-off's clock reports. A mean lies midway
between the early and the late arrival, as the sign-off command takes it
for the port budgets. At SS the ``core_clk`` skew across the top and the
partitions is 69.3 ps and the skew of each lane clock is 12.5 ps.

Resets
------

Every reset pin is asynchronous and active low, and is synchronized inside
the block by two flops of its own clock. You can assert a reset at any time
and reset each domain alone (the specification, Reset). The functional flops have synchronous resets
behind the synchronizer, so keep the domain's clock running while its reset
is low. The testbench holds the core and lane resets low for 12 cycles of
their clocks and the APB reset for 4 cycles, and it also applies a lane reset
of 2 cycles.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 15 12 33 40

   * - reset
     - clock
     - what restarts
     - what you see
   * - ``core_rst_n``
     - ``core_clk``
     - The core logic of the top and of all partitions, and both sides of
       every lane FIFO.
     - Bursts in flight are lost. Reads of ``STATUS``, ``DELTA`` and the
       counters complete with ``apb_pslverr`` until the APB side has loaded
       the core copy again after the reset, within the bound that the
       interface description gives (APB registers). The aligner searches again once
       the APB side has resent the configuration.
   * - ``lane_rst_nN``
     - ``lane_clkN``
     - Both sides of lane N's FIFO.
     - Alignment is lost and the current burst ends, truncated or aborted.
       ``LOSS_COUNT`` counts one, and the search restarts when the lane is
       back.
   * - ``apb_rst_n``
     - ``apb_clk``
     - The APB registers, which then reload the configuration from the core
       copy.
     - ``apb_pready`` and ``apb_pslverr`` fall with ``apb_rst_n`` and stay
       low until the reload. A transfer held over the reset completes after
       it. The core keeps running.

The core reset passes three register stages after its synchronizer, so the
top and the four partitions leave reset in the same ``core_clk`` cycle. It
also holds the reset synchronizer of every lane, so a lane cannot leave
reset before the core. The APB reset passes one ``apb_clk`` stage after its
synchronizer, the lane side one ``lane_clk`` stage, and the partition's read
side one ``core_clk`` stage after its synchronizer of the lane side's reset.
Every domain therefore enters and leaves reset at a clock edge of its own,
an APB reset leaves the core copy of the configuration as it was, and a lane
reset never presents a word that was not received.

No order of release is required for correct operation, because the aligner
searches only when all four lanes are out of reset, ``CTRL.ENABLE`` is set
and the core copy of the configuration is loaded. For a clean start, use
this order:

1. Start every clock with every reset low.
2. Release ``apb_rst_n`` and ``core_rst_n``, in either order.
3. Write ``PREAMBLE_LEN`` and ``CTRL`` if the defaults (P = 32, enabled) do
   not suit.
4. Release ``lane_rst_n0`` to ``lane_rst_n3`` once the PHY sends valid
   words.

Writing the configuration before the lanes leave reset keeps the first
bursts from using the default P.

``test_mode`` changes how the resets reach the flops. With ``test_mode``
high, every reset synchronizer passes its pin straight through to the flops
of its domain (the core reset still through its three stages), so the tester
controls each domain's reset from its pin during capture. In functional
operation tie ``test_mode`` low, and each pin then reaches the flops only
through its synchronizer.

Power
-----

The block is fed from your chip grid above M7 through its own M7 straps.
It has 25 ``VDD`` and 25 ``VSS`` straps, each 0.544 um wide and running the
core height from y = 1.071 to 225.459 um. Each rail repeats every 9.72 um,
with the ``VDD`` straps at x = 10.422 + 9.72k um and the ``VSS`` straps at
x = 5.562 + 9.72k um (k = 0 to 24). The straps stand over the partitions'
M5 supply pins, and inside the block each strap reaches the partitions and
the top's cells through M6 straps every 2.7 um. Connect every strap of both
rails to your grid.

The supply is 0.7 V. The figures below are averages at TT over the workload
bench run, and the current is the same on ``VDD`` and ``VSS``.

.. list-table:: Power and current per rail
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - part
     - count
     - each
     - total
     - source
   * - lane partition
     - 4
     - 18.1 mW
     - 72.5 mW
     - run 11
   * - look-ahead SRAM
     - 8
     - 12.2 mW
     - 98.0 mW
     - run 11
   * - the top's own cells
     - 1
     - 10.1 mW
     - 10.1 mW
     - run 11
   * - block
     -
     -
     - 180.6 mW, 258 mA per rail
     - run 11

An SRAM counts its Liberty power at the workload (6.2 mW) plus the 6 mW
that the sign-off limits add to each, since its model is not the memory's
own. Size your grid for the 258 mA.

The block's static drop is limited to 3% of the supply (21 mV) on each
rail, counted from your feed points on its M7 straps. The drop in your own
grid down to those points is your share and lies outside the 3%.

.. list-table:: Static drop on each rail, run 11
   :header-rows: 1
   :widths: 12 14 44 30

   * - level
     - share
     - counted over
     - measured, VDD and VSS
   * - top
     - 1.5%, 10.5 mV
     - from your feed points to the partitions' pins and the top's cells
     - 0.92% and 1.22%
   * - partition
     - 1.5%, 10.5 mV
     - from its M5 supply pins to its cells
     - 1.20% and 0.83%
   * - both
     - 3%, 21 mV
     - from your feed points to the partitions' cells
     - 2.12% and 2.05%

The analysis assumes that your grid reaches the block at the feed points
below and adds no drop of its own up to them. Provide at least these
points, each with the current given.

.. list-table:: Feed points, run 11
   :header-rows: 1
   :widths: 60 40

   * - item
     - value
   * - where
     - every crossing of your M8 straps with the block's M7 straps of the
       same rail
   * - pitch along each M7 strap
     - 10.8 um at most, at y = 2.943 + 10.8k um (``VDD``) and the
       matching M6 rows of ``VSS``, as the sign-off configuration lists
   * - points on each rail
     - 525 (25 straps, 21 points each)
   * - current per point
     - 0.49 mA on average; 3.76 mA at most on ``VDD`` and 4.39 mA at most
       on ``VSS``, over the SRAMs

Port budgets
------------

The constraints assume that every input is driven by a
``BUFx4_ASAP7_75t_R`` and that every output drives 4 fF, in both modes. If
your driver is weaker or your load larger, buffer the port on your side.

An input budget gives the latest (max) and the earliest (min) time after
the clock edge at which the data may change at the pin. An output budget is
the time left to you after the pin, up to your capturing register with its
setup (max). With a min of 0, your path from the pin must cover your
register's hold and your skew.

.. list-table:: Functional mode (ps)
   :header-rows: 1
   :widths: 36 14 25 25

   * - ports
     - clock
     - input max, min
     - output max, min
   * - ``lane_wordN``
     - ``lane_clkN``
     - 355, 40
     -
   * - ``fec_*``
     - ``core_clk``
     -
     - 445, 0
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``
     - ``apb_clk``
     - 2,500, 0
     -
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - ``apb_clk``
     -
     - 2,500, 0
   * - ``scan_in`` and ``scan_out`` bits 6N and 6N + 1
     - ``lane_clkN``
     - 300, 0
     - 300, 0
   * - ``scan_in`` and ``scan_out`` bits 6N + 2 to 6N + 5, 24 and 25
     - ``core_clk``
     - 300, 0
     - 300, 0
   * - ``scan_in`` and ``scan_out`` bit 26
     - ``apb_clk``
     - 2,500, 0
     - 2,500, 0
   * - ``core_rst_n``, ``apb_rst_n``
     - none
     - at most 700 to the reset synchronizer, no removal check
     -
   * - ``lane_rst_nN``
     - none
     - at most 700 to partition N's pin, no removal check
     -
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     -

In scan shift mode every clock runs at 10 ns, ``scan_en`` and
``test_mode`` are held at 1 and every reset pin at 1. Every other input and
output then has a budget of 4,000 ps (max) and 0 (min) on the clock of its
domain or chain.

.. list-table:: Other timing assumptions
   :header-rows: 1
   :widths: 35 65

   * - item
     - value
   * - clock uncertainty, setup
     - 25 ps on ``core_clk`` and the lane clocks, 150 ps on ``apb_clk``
   * - clock uncertainty, hold
     - 8 ps on every clock
   * - derates
     - 0.95 early and 1.05 late on cells and nets, 0.90 and 1.10 on the
       SRAMs
   * - corners
     - SS, TT and FF, all with the parasitics of one extraction corner

Scan
----

The block has 27 scan chains, reached through ``scan_in[26:0]`` and
``scan_out[26:0]``. Each partition has six chains, which the top passes
through its own port buffers, and the top has three chains of its own.
Chain c of partition N is bit 6N + c. Only the reset synchronizer flops,
which have an asynchronous reset, stay out of the chains.

.. list-table:: Scan chains (run 11, hand-off scan tables)
   :header-rows: 1
   :widths: 22 30 16 14 18

   * - bits
     - chains
     - clock
     - flops
     - inverting
   * - 6N and 6N + 1
     - partition N, chains 0 and 1
     - ``lane_clkN``
     - 1,386 each
     - no
   * - 6N + 2 and 6N + 4
     - partition N, chains 2 and 4
     - ``core_clk``
     - 1,036 each
     - no
   * - 6N + 3 and 6N + 5
     - partition N, chains 3 and 5
     - ``core_clk``
     - 1,037 each
     - yes
   * - 24 and 25
     - the top's core chains
     - ``core_clk``
     - 1,195 each
     - yes
   * - 26
     - the top's APB chain
     - ``apb_clk``
     - 98
     - no

The chains hold 30,160 scan flops in all. In functional operation tie
``scan_en`` and ``test_mode`` low. For scan, hold ``test_mode`` high
throughout, which opens every clock gate and hands each domain's reset to
its pin. Raise ``scan_en`` to shift, when every flop of a chain loads from
its scan input, and lower it to capture. Shift at 100 MHz (10 ns) on every
clock, and hold every reset pin high while you shift, because the shift
constraints assume it. A full load takes 1,386 shifts (the longest chain),
or 13.9 us.

Look-ahead SRAMs
----------------

The look-ahead buffer uses eight ``fakeregfile_128x64`` macros of the ASAP7
kit, two per lane. They are stand-ins with three gaps:

- Their timing view is typical only, so every corner times them with a
  derate of 10% instead of slow and fast views of their own.
- Their simulation model is the project's own behavioral model.
- The GDS holds them as empty cells, so DRC and LVS see only their LEF pins
  and nothing inside.

Every figure that rests on them is therefore an estimate. This covers the
timing of the SRAM write and read paths, the power and current, the static
drop and the physical checks near the macros. When real macros replace
them, the timing, power, drop and physical checks of the top must be run
again.

Release 1.1
-----------

Release 1.1 adds one register, ``DROP_MARK`` at 0x034 (interface
description, APB registers), as a functional ECO on the routed top of
release 1.0. The outline, pins, pin order, layers, supply grid and every
cell of release 1.0 stay where they are, and the partition is release
1.0's, so its views do not change. A block whose ``DROP_MARK`` is never
written behaves exactly as release 1.0: its FEC output was the same word
for word in every compared run (run 14), and its configuration goes to the
core by the same commands, with no command for the mark
(``tests/run_config_link.sh``).

``DROP_MARK`` sets the idle-drop mark M, 1 to 5, reset value 1. At M = 1
the aligner drops a common idle word as soon as every lane holds one word
above its steady fill. A lane's level can also step up and back by one while
its clock edges pass the core's, so at M = 1 a gained word can give more
than one drop, each further drop followed by a stall. A larger M lets each
lane hold up to M - 1 words of gain before the first drop, which you may
want where a PHY sends gaps (slots without a word): each gap stalls the read
once, and at M = 1 the next common idle is then dropped, so the FEC output
moves by a cycle. Each
step of M can add a cycle to the frequency estimate, which stays within
its 40-cycle deadline up to M = 5 (32.2 cycles measured at M = 5 with the
FIFOs held at the mark, run 14). You can write ``DROP_MARK`` at any time,
also while the lanes are aligned; it takes effect a few APB cycles after
``apb_pready``, and no data word is dropped at any legal value
(specification, Deskew).

.. list-table:: Hand-off of release 1.1 against release 1.0
   :header-rows: 1
   :widths: 35 65

   * - files
     - change
   * - partition: GDS, LEF, Liberty, netlist, SPEF, scan table
     - The same files as release 1.0.
   * - top: LEF
     - The same file: the outline, pins and supply straps do not change.
   * - top: GDS, netlist, SPEF, Liberty, scan table
     - Written again from the ECO's layout (``make handoff-eco``, run 13);
       ``build/handoff-1.1/CHANGED.txt`` lists every file against release
       1.0's hand-off.
   * - constraints
     - The same four files; the new registers need no constraint of their
       own. The mean clock arrivals in ``sdc/README.txt`` move by at most
       0.5 ps.

The 17 new registers are scan flops on the chains of their clocks: 11 on
core chain 24 (1,206 flops, 1,195 in release 1.0) and 6 on the APB chain 26
(104 flops, 98 before). The scan chain table gives every chain's length and
inversion.

Release 1.2
-----------

Release 1.2 adds spare cells to both levels for metal-only changes
(specification, Spare cells). They were inserted into the routed partition
of release 1.0 and the routed top of release 1.1 with every cell of those
layouts locked, so the function, the outline, pins, pin order, supply grid,
placement and clock trees of release 1.1 stay as they were; the sign-off's
frozen check proves it against each start, with only the cells named
``spare_*`` excepted (run 15). The spare partition's views replace release
1.0's in the spare top, and the top's GDS holds the spare partition.

.. list-table:: Hand-off of release 1.2 against release 1.1
   :header-rows: 1
   :widths: 35 65

   * - files
     - change
   * - both levels: GDS, netlist, SPEF, Liberty, timing reports
     - Written again from the spare layouts (``make handoff-spare``, run
       15); ``build/handoff-1.2/CHANGED.txt`` lists every file against
       release 1.1's hand-off.
   * - both levels: LEF, scan tables, constraints
     - See ``CHANGED.txt``: the outline, pins and chains do not change, and
       the spares need no constraint.
   * - ``spares/LEVEL_spares.tsv``
     - New: every spare with its cell, level, place (µm, lower left
       corner), orientation, cluster and the cluster's distance in µm to
       the nearest ungated leaf net of each clock.

Release 1.3
-----------

Release 1.3 closes the short-core-reset window of the configuration link
(specification, Deskew) by a metal-only change of the top. The partition is
release 1.2's, unchanged, and so are its views. The top of release 1.2
keeps every cell in its place, fill included. Five of its spare cells (three
``or2``, one ``xor2``, one ``ao22``) are taken off their tie nets and wired
into the logic, and four pins of existing cells move onto new nets; no cell
is added, removed, moved or resized (run 16).

For software nothing changes. The register map, the reset values and the
access timing are those of release 1.1. With ``DROP_MARK`` never written the
block behaves as release 1.1 in every cycle. With another mark, a core reset
too short for the APB side to see, or an APB reset while the core holds
another mark, now leaves the aligner unloaded for about two configuration
commands instead of letting it search with the wrong mark.

.. list-table:: Masks of release 1.3 against release 1.2
   :header-rows: 1
   :widths: 35 65

   * - layers
     - change
   * - base layers, V4 to V9, M6 to M9, Pad
     - As made for release 1.2. The sign-off's frozen check proves the
       cells, places and fill of the top and every wire and via on these
       layers unchanged.
   * - M1, V1, M2, V2, M3, V3, M4, M5
     - Made again: the 20 changed nets. The new nets run on M2 and M3;
       nets that already reached the upper layers keep those wires and
       gain their branch with at most a via to M4 and one M5 patch.
   * - partition (every layer)
     - Unchanged (release 1.2's GDS inside the top).

.. list-table:: Hand-off of release 1.3 against release 1.2
   :header-rows: 1
   :widths: 35 65

   * - files
     - change
   * - top: GDS, netlist, SPEF, timing reports
     - Written again from the metal-only layout (``make handoff-metal``,
       run 16). ``build/handoff-1.3/CHANGED.txt`` lists every file against
       release 1.2's hand-off and, at its end, the layers whose masks are
       made again.
   * - partition, scan tables, constraints
     - The same as release 1.2's (see ``CHANGED.txt``).
   * - top LEF
     - The same pins and obstructions as release 1.2's, listed in another
       order (the supply pins first).
   * - ``spares/bcr_top_metal_patch.tsv``
     - New: each gate of the change with its spare, cluster, flavour,
       distances to its fan-in and fan-out, and setup slack at SS and hold
       slack at FF after the stage.

The spares left are every spare of the partition and 1,489 of the top's
1,494. For each function the farthest placed cell of the top from an
unused spare of that function is within 19.0 µm, except ``or2`` (22.1 µm)
and ``ao22`` (25.9 µm), whose nearest unused cell is now in a neighbouring
cluster for a few cells beside clusters ``c02``, ``c04``, ``c56`` and
``c57`` (own spare check, run 16).

Release 2.0
-----------

Release 2.0 is a new layout of both levels in release 1.3's die, partition
outlines, pins, pin order, supply pins, grid and feed points, so that it
can take release 1.3's place in the chip (sign-off ``frozen`` of both
levels: 0 changes to pins, pin order and outline against release 1.0's
floorplan, which releases 1.1 to 1.3 kept, run 23). Both levels are
signed off (run 23: SIGNOFF PASS for the partition and the top). Its floorplan utilization stands at
57.5% against the specification's 56% within a point, listed in
``signoff/pending``.

Its function at every port is release 1.3's except at seven points
(specification, Deskew, Look-ahead buffer, Frequency estimate, Burst queue
and ramp, and Reset): clearing ``CTRL.ENABLE`` stops a search, a word lost
at a full FIFO clears the lane's candidate counts, a ``burst_start`` word
can be a park candidate, a burst's first word waits in the look-ahead
buffer until the burst is decided, every reset of synchronous-reset flops
asserts and releases at a clock edge, so the APB side enters and leaves
reset one ``apb_clk`` cycle later than in release 1.3, a burst's estimate
comes only from its own whole preamble, and ``apb_pready`` and
``apb_pslverr`` fall with ``apb_rst_n``. Releases 1.0 to 1.3 stay as
released, and each of them carries the defects that these points remove,
the last in its one-cycle form. Release 1.0 shows the first four and the
sixth in the same way as releases 1.1 to 1.3.

The figures below are from its sign-off runs (run 23) and the release
runs, hand-off and power windows made on the same layouts (run 24);
``make handoff-2.0`` writes its views.

The clocks of registers that hold, and of the SRAM ports, pass through
clock gates whose test enable is ``scan_en``, so shift mode clocks every
register and the chains are as long as before. Your tester must hold
``scan_en`` high through the whole shift, as before. The gated branches
make most ``core_clk`` registers of the block later than at release 1.3,
within the same budgets: insertion 228.3 to 309.7 ps and skew 81.5 ps
across both levels at SS, and the FEC output registers at 228.3 to
242.6 ps, within their 280 ps for the 445 ps output delay (own clock tree
check, run 23), with at least +138.1 ps of output slack at SS (the
hand-off's port budgets, run 24). The ``core_clk``
port's mean arrival that the constraints count from moves accordingly;
the FEC outputs keep their budgets from it. ``lane_clk`` and ``apb_clk``
stay as they were. Each level carries release 1.2's spare stage again
(partition 666 cells in 37 clusters, top 1,170 in 65, run 23), with new spare
tables in the hand-off; the rules for metal-only changes below apply.

.. list-table:: Release 2.0 against release 1.3 for the chip
   :header-rows: 1
   :widths: 30 35 35

   * - figure
     - release 1.3 (runs 15 to 17)
     - release 2.0 (run 23)
   * - partition power, whole workload at TT
     - 18.14 mW
     - 16.65 mW (on the stimulus that release 2.0's timing gives)
   * - block power, whole workload at TT
     - 180.66 mW
     - 160.31 mW
   * - partition / block power in the burst window
     - 20.45 / 182.00 mW
     - 19.89 / 171.99 mW (run 24)
   * - static drop, partition / top (VDD)
     - 1.19% / 0.92%
     - 1.17% / 0.75%
   * - static drop, both levels together, VDD / VSS
     - 2.11% / 2.02%
     - 1.92% / 1.48%
   * - setup at SS, partition / top
     - +29.8 / +55.5 ps
     - +15.0 / +35.8 ps (flat across both levels +13.8 ps, own check)
   * - hold at FF, partition / top
     - +14.5 ps at the top
     - +9.4 / +14.7 ps (flat +9.6 ps)
   * - SLVT share, partition / top
     - 14.2% / 8.2% (run 15)
     - 6.6% / 9.4%

Metal-only changes
------------------

A metal-only change may change the metal and via layers that a level
routes, and nothing below them: M1 to M5 with V1 to V4 in the partition,
M1 to M7 with V1 to V6 in the top. The supply straps of both levels stay
as they are.

Using a spare
   Cut the spare's inputs off its cluster's tie nets
   (``spare_<cluster>_high`` and ``spare_<cluster>_low``) and connect them
   and its output to the logic. Take cells from the nearest whole cluster:
   every placed cell of each level is within 20 µm, Manhattan, of all 18
   cells of one. A spare used at that distance cost 71.7 ps of setup at SS
   in the partition and 64.3 ps in the top (run 15), more than the
   tightest slack of either level (+29.8 ps and +55.4 ps at SS at sign-off), so a fix
   on those paths takes the SLVT clusters placed beside the partition's
   tracking logic and the top's quadrant adder and aligner, or a path with
   that slack to spare. Time every change at SS and FF with the hand-off's
   parasitics re-extracted, and mind the partition's lane reset
   synchronizer, which no cluster approaches (its removal slack in shift
   mode at FF is close to zero).

Clocks
   A spare flop takes its clock from an ungated leaf net of its domain, or
   from its cluster's clock gate fed by such a net. Never hang it on a
   gated leaf of the partition's FIFO entries, which clock only on their
   entry's writes. The spare table gives each cluster's distance to the
   nearest ungated leaf of each clock. Most of the partition's
   ``lane_clk`` flops sit behind the entry gates, so its ungated
   ``lane_clk`` leaves are few and the farthest cluster is 158.5 µm from
   one; in the top the clusters in the channels between the partitions and
   along the south edge, where the top holds only buffers, are 120 to
   210 µm from an ungated ``core_clk`` leaf, and the farthest is 382.4 µm
   from an ``apb_clk`` one (run 15). A long clock wire to a spare flop adds
   insertion delay: time its hold at FF.

Scan
   The spare flops are scan flops whose D, SI, SE and clock are tied low,
   so they are on no chain and untested until used. A used spare flop joins
   a chain by taking SI from a chain flop's output and giving its QN to the
   next flop's SI, with SE on ``scan_en``. That adds one inversion to the
   chain, and the chain's length and inversion in the scan table must be
   written again. The project's scan shift check leaves out a spare flop
   only while its clock and scan enable are tied.

What the spares cost
   666 cells in each partition and 1,494 in the top, 4,158 in the block
   (2.8% of its standard cells), with 6.9 µW of leakage at TT (run 15).
   Their tie nets add load on no functional net. Setup, hold and removal
   slack before and after the insertion are in run 15's record.

Open items
----------

Releases 1.0 to 1.3 are signed off (run 18). Release 2.0 is signed off at
both levels, with and without ``--release`` (runs 23 and 24); its
partition's floorplan utilization stays a listed miss (see Release 2.0,
and ``signoff/pending``). Some checks cannot be run with this kit or were not run, and a few
margins are thin.

.. list-table:: Not checked, estimated or thin
   :header-rows: 1
   :widths: 22 33 45

   * - item
     - state
     - reason
   * - look-ahead SRAMs
     - Estimates
     - See Look-ahead SRAMs.
   * - static drop
     - Measured with the partitions loaded at their middle
     - The top's analysis puts each partition's current on its supply pins
       at mid-height, which is harsher at the pins than the partition's
       spread load. The partition's own run covers its inside.
   * - LVS
     - Metal and vias traced to the cells' pins
     - The kit has no LVS deck, so no device was extracted. At the top the
       partitions were traced to their pins only.
   * - DRC
     - No violation in the rules judged
     - The sign-off's deck judges a share of the windows, and markers in
       rules that stock blocks also break are not judged.
   * - antenna
     - Not checked
     - The kit's LEF has no antenna rules.
   * - timing corners
     - One extraction corner
     - The kit's extraction rules have a single corner, so SS, TT and FF
       use the same parasitics.
   * - power
     - Average at TT, without glitch power
     - The activity comes from a simulation without cell delays.
   * - scan test
     - The chains shift in simulation. No test pattern was made, and the
       fault coverage is not known.
     - The sign-off configuration lists no fault model, and the project
       makes no test patterns.
   * - reset removal in shift mode
     - +0.3 ps inside the partition at FF (run 11)
     - The partition's shift constraints time ``lane_rst_n`` into its reset
       synchronizer, while the top's hold every reset pin inactive during
       shift, as your tester must.
   * - idle drops
     - A drop can be followed by a stall
     - A lane that carries the data of a slower lane sends gaps, and each
       gap stalls the read once and lets the next common idle be dropped.
       At M = 1 a lane's level can also step up and back by one while its
       clock edges pass the core's, which gives a further drop and a stall.
       No word is lost, but the FEC output moves by a cycle each time
       (specification, Deskew).

Runs cited
----------

The runs are numbered as in the run table.

.. list-table:: Runs
   :header-rows: 1
   :widths: 15 85

   * - run
     - record
   * - 10
     - Power grid of the top, global route and hold
   * - 11
     - Closing sign-off of both levels, with the hand-off reports of its
       layouts
   * - 12
     - Soak at the release
   * - 13
     - Release 1.1: a clean rebuild of release 1.0, the ECO on the routed
       top and its sign-off run
   * - 14
     - Release 1.1: the longer benches of the patched sources
   * - 15
     - Release 1.2: spare cells in both levels, their sign-off runs, own
       checks, slack before and after, timed trial and hand-off
   * - 16
     - Release 1.3: the metal-only change of the top, its sign-off runs and
       hand-off
   * - 17
     - Release 1.3's power by kind, by unit and by workload window
   * - 18
     - Releases 1.0 to 1.3 signed off from sources derived from the main line
   * - 19
     - Release 2.0: the gated RTL, its first layouts and sign-off runs
