Top level placement
===================

The top was synthesized against the placed partition's slow view and taken
through the same stages as the partition with ``make place-top``, at SS with
the functional constraints, on four threads. The partitions enter as their
abstract (LEF and one Liberty view for each corner, written from the placed
partition with ideal clocks), and the SRAMs with their typical-only view and
a 10% derate. Every figure here is therefore an estimate.

Floorplan
---------

.. table:: Die plan

   ===============================  =============================================
   item                             value
   ===============================  =============================================
   die                              285.552 x 259.470 um, aspect 1.101
   partitions                       59.184 x 211.140 um, at x = 12.096 + 67.392 k
   channels between partitions      8.208 um
   partitions above the south edge  4.05 um
   band above the partitions        44.28 um
   SRAM pairs                       2.2 um above each partition, 13.824 um channel
   utilization of the free core     14.0% placed
   ===============================  =============================================

Each SRAM pair stands over the middle of its partition, the west one
mirrored, so that both pin edges face the channel above the partition's
``buf_`` pins. The band is as tall as the SRAMs make it: the top's own cells
need about 2,900 um2 of the 17,200 um2 left free, which leaves room for the
clock tree and the hold buffers that the SRAM inputs will need. The lane
ports stand under the pins that they feed, and their buffers sit in the
strip below the partitions.

Results
-------

.. table:: Placed timing at SS

   ====================  ==========  ===========  ============  =====
   stage                 WNS (ps)    TNS (ps)     utilization   SLVT
   ====================  ==========  ===========  ============  =====
   global placement      +10.8       0.0          13.7%         5.8%
   detailed placement    -59.9       -451.8       14.0%         5.5%
   ====================  ==========  ===========  ============  =====

.. table:: Quadrant-offset loop, worst path into each partition, ideal clocks

   ==============  ==================  ==================
   into            global placement    detailed placement
   ==============  ==================  ==================
   ``u_lane0``     +208.1 ps           +181.8 ps
   ``u_lane1``     +236.0 ps           +200.9 ps
   ``u_lane2``     +109.0 ps           +78.5 ps
   ``u_lane3``     +28.7 ps            -25.8 ps
   ==============  ==================  ==================

The loop into lane 3 starts at lane 0 and crosses the die twice::

   120.7  120.7 ^ u_lane0/trk_jump[2] (bcr_lane)
    99.2  311.3 ^ _16347_/Y (AND2x2_ASAP7_75t_R)
    92.2  403.5 v _16353_/SN (FAx1_ASAP7_75t_R)
    79.7  549.2 ^ _16354_/Y (XOR2x2_ASAP7_75t_R)
    43.7  593.0 ^ _16355_/SN (FAx1_ASAP7_75t_L)
    67.9  781.2 ^ max_length6982/Y (BUFx2_ASAP7_75t_R)
     7.0  788.2 ^ u_lane3/trk_qoffset[3] (bcr_lane)
  -101.5  762.4   library setup time
          -25.8   slack (VIOLATED)

Of the 889 ps, the partitions take 222 ps at both ends, the adder about
310 ps, wire and repeaters about 230 ps and the uncertainty 25 ps. The
clock tree's skew, up to 100 ps, is still to come. The adder is built as a
ripple of full adders, although each offset is a sum modulo 4 of at most
five 2-bit values, and that is where the RTL can win most. The loss from
global to detailed placement comes from design repair, which sized the
long offset wires for slew with small buffers. Timing repair after the
clock tree will take part of it back.

The worst paths elsewhere are logic depth inside ``est_combine``, not wire
or clock: one CORDIC stage (``g_stage[5]`` to ``g_stage[6]``, -59.9 ps)
runs nineteen cells deep through the 16-bit angle update, and the first
stage after the fold (``turn_x`` to ``g_stage[1]``) misses by 28 ps. The
saturating event counters in ``apb_regs`` miss by 29 ps, from the event
flag through the low half's carry into the increment of the high half.

Scan ports
----------

With every scan output on the east edge, the partitions' chains from lanes
0 and 1 crossed the die to their pins. The ports of each chain now stand on
the nearer side edge: lanes 0 and 1 and the APB chain west, lanes 2 and 3
and the core chains east.

.. table:: Scan port sides, same netlist (13,431 cells)

   ===============================  ==========  ==========
   scan ports                       WNS (ps)    TNS (ps)
   ===============================  ==========  ==========
   every output east                -110.5      -496.1
   each chain on its nearer edge    -45.4       -409.8
   ===============================  ==========  ==========

The figures in Results come from a later netlist of 13,418 cells.

The top's own chains hold 1,378 and 1,377 core clock flops (chains 24 and
25) and 98 APB clock flops (chain 26). The 24 partition chains pass through
the top's ports, and the floorplan check passed.

What the RTL should change
--------------------------

* Write the quadrant-offset sums in ``window_xchg`` as a balanced sum modulo
  4 rather than a chain of additions, since the loop has no room left for
  the clock skew.
* Split the CORDIC stages of ``est_combine`` that miss, or let each stage
  do fewer iterations. The estimate deadline has room for one more stage.
* Register the carry from the low half into the high half of each event
  counter in ``apb_regs``.
* Register ``core_rst_n`` at the partition's boundary (see the partition's
  run record).

Not checked
-----------

Clock trees, hold, the fast corner, routing, IR drop and the sign-off
command were not run. Flat timing across the partitions was not run; the
partition's side of every port path is its timing view from placement.
