Power grid of the top, global route and hold
============================================

Run 09 left the top's static drop at 6.32% on VDD and 2.77% on VSS, both at
the middle of ``u_lane3`` (213.8, 93.2 um), against 1.5% a level. This run
finds where the 44 mV was lost, rebuilds the grid of both levels, and
removes the top's global-route overflow and its thin hold margin. Commits
6f12f4f (grid, floorplan and pins), 4255196 (GDS merge) and b796f18 (flow
constraints).

Where the drop arose
--------------------

The current file of run 09 (``ir/VDD.current.csv``) was read first. Its
sixteen largest currents, 3.41 mA each, all lie on the partitions' own M5
pins between y = 90.69 and 93.15 um, one segment a pin. The analysis loads a
hardened partition at its middle: its 17.6 mW enter each of its four 0.12 um
VDD pins at mid-height (y = 93.15 um), and run along the pin to the nearest
M6 strap, 2.5 um away. To split the rest by layer, the analysis of run 09's
database was repeated with one layer or via level at a time given almost no
resistance, from the top down. These reruns were made in the session with
OpenROAD's static analysis and are not part of the flow.

.. table:: VDD drop at ``u_lane3`` by layer, run 09

   ==========================================  ========
   part of the path                            drop
   ==========================================  ========
   M7 straps (fed along their whole length)    0.0 mV
   M6 to M7 vias                               0.6 mV
   M6 straps                                   8.8 mV
   M5 to M6 joins on the partition's pins      2.2 mV
   M5, almost all in the partition's pins      32.6 mV
   the top, in all                             44.2 mV
   inside the partition (its own run 08)       5.1 mV
   ==========================================  ========

The M6 drop came from the M7 straps (10.88 um apart) missing the partition
pins (10.8 um apart), so that the current ran sideways along M6 to reach
them.

Changes
-------

* The partition's M5 supply straps, which are its pins, are 0.984 um wide on
  a 9.72 um grid (five a net) and run to the outline. The stacks from the
  rails take two columns of cuts, since full-width landing pads under these
  straps overflowed the partition's global route on M2 (23 edges).
* The top's M5 and M7 straps lie on the same 9.72 um grid, over the
  partition pins, so every pin is joined straight up at each M6 strap, and
  the top's M5 straps land on the pins' ends. This replaces the 1 um
  cut-back of the top's straps above the partitions' pin rows. The
  partitions keep their signal pins clear of both. A second set of top M5
  straps, 2.43 um over, halves the run of the thin M1 and M2 rails.
* M6 straps of 0.288 um every 2.7 um, and M5 straps of 0.504 um every
  2.88 um over each SRAM.
* The chip is assumed to feed the block where its M8 straps cross the
  block's M7 straps, every 10.8 um along each strap (525 points a rail),
  and the analysis is given those points (``scripts/feed_points.py`` writes
  them into the top's configuration).
* The partition's outline stays 50.112 x 178.200 um: the floorplan no
  longer derives it from the cell area, which the RTL change had moved to
  177.12 um.

A first rebuild with the denser M5 set put a cell 7.7 um along its rail from
the nearest M5 strap, beside an SRAM's halo, at 13.5 mV. That led to the
second M5 set.

Global route
------------

Run 07's eight overflowing edges and a first rebuild's seven lay on M2 and
M4 at the SRAM pairs: below each SRAM's lowest pins, where the partitions'
buffer pins under the channel turn into it, and above ``u_sram_l1_hi``
along a M5 and M7 strap column (congestion report and layout picture of the
global route). With the SRAMs 3.24 um above the partitions instead of
2.16 um, and the M5 straps over the SRAMs at 2.88 um instead of 1.92 um,
the final global route of the top has no overflow, and the partition's has
none with the two-column stacks.

Hold
----

Run 09's worst hold, +0.37 ps, was ``lane_word`` into a partition in shift
mode, whose constraints give the lane words no hold time at the pins
against 40 ps in functional mode. The flow repaired the functional mode
only. The top's layout is now repaired against
``flow/constraints/bcr_top.flow.sdc``, the functional constraints with the
shift mode's budget on the lane words, at the same 10 ps margin.

Results
-------

.. table:: Rebuilt layout, flow figures and estimates

   ===========================================  ==================  ======================
   item                                         before (07, 09)     after (b796f18)
   ===========================================  ==================  ======================
   top, static drop VDD / VSS                   6.32% / 2.77%       0.71% / 1.22% (1)
   partition, static drop VDD / VSS             0.73% / 0.46%       1.18% / 0.59%
   top, global-route overflow                   8 edges             0
   partition, global-route overflow             0                   0
   top, flow hold at FF                         +10.1 ps            +7.0 ps (both modes)
   top, flow setup at SS                        +51.2 ps            +20.8 ps
   ===========================================  ==================  ======================

(1) ``--only power,ir`` on the top takes no power for the partitions, so
the figure was repeated with each partition at its own run's 18.1 mW in a
rerun of the same analysis: 0.71% on VDD (at a clock buffer) and 1.22% on
VSS (beside an SRAM), and 0.52% at the partitions. The whole run, run 11,
gives the signed-off figures.

The partition's own drop rose from 0.73% to 1.18%, at a cell near its west
edge, 6.5 um along its rail from the first VDD strap. Both levels together
stay below 3% on each rail.
