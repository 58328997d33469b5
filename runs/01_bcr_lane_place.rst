Lane partition placement
========================

The lane partition was taken from its first full synthesis through
floorplan, pins, taps, power grid, scan swap, global placement, scan
stitching, the scan enable tree, design repair and detailed placement with
``make place-lane``, at SS with the functional constraints, on four threads.
The layout steps took about 40 s. Clocks are ideal, so every figure here is
a placement estimate.

Floorplan
---------

The outline follows from the synthesized area with every flop counted as its
scan twin. The aspect is chosen so that four partitions in a row, with their
channels, margins and the top band, give a die 1.1 times as wide as tall.

.. table:: Partition size

   ==============================  ====================
   quantity                        value
   ==============================  ====================
   cells after synthesis           38,748 (11.1% SLVT)
   scan flops                      9,855
   cell area with scan flops       6,668 um2
   core                            57.02 x 208.98 um
   outline                         59.184 x 211.140 um
   utilization at the floorplan    56.5% (taps included)
   utilization placed              58.4%
   ==============================  ====================

The partition holds 49% more cells than the 26,000 of the plan, so its
outline is 59 x 211 um against the estimate of 46 x 160 um, and the die
grows with it.

Results
-------

.. table:: Placed timing at SS

   ====================  ==========  ===========  ============  =====
   stage                 WNS (ps)    TNS (ps)     utilization   SLVT
   ====================  ==========  ===========  ============  =====
   global placement      -37.9       -765.9       58.2%         8.8%
   detailed placement    -48.5       -1,493.3     58.4%         8.8%
   ====================  ==========  ===========  ============  =====

The partition's half of the quadrant-offset loop meets its budgets: the
path from the jump flop to ``trk_jump`` has 59.5 ps in hand against its
660 ps output delay, and ``trk_qoffset`` to its flop 93.7 ps against the
640 ps input delay.

Every one of the ten worst paths runs from ``core_rst_n`` into the FIFO read
data register::

   375.0  375.0 v input external delay
     2.7  377.7 v core_rst_n (in)
    54.1  523.0 v _41056_/Y (AO21x2_ASAP7_75t_SL)
    71.1  749.2 v load_slew3120/Y (BUFx6f_ASAP7_75t_R)   fanout 25
    71.8  821.0 v _67986_/Y (AO332x1_ASAP7_75t_SL)
    36.9  893.2 v _67996_/Y (OR5x1_ASAP7_75t_SL)
         -48.5   slack (VIOLATED)  u_lane_deskew.buf_wdata[99]

This is logic depth in the RTL, not wire or clock. The core reset arrives
375 ps after the edge, as the top's budget allows, and then passes the read
enable logic into the select of the 32-entry read multiplexer, thirteen
stages in all. The RTL should register ``core_rst_n`` at the partition
boundary before it reaches the read side, or keep the reset out of the
read select and apply it to the pointers and the valid flag alone. The top
already sends the reset through equal pipeline stages, so one more stage
in every partition keeps the four lanes leaving reset in the same cycle.

Port buffers
------------

Every port gets its own buffer. Inserted after scan stitching, they stood at
the pins without placement and cost 43 ps. They are now inserted before
global placement, and only the scan inputs, which drive nothing until the
chains are stitched, get theirs at stitching.

.. table:: Port buffers, same netlist

   ==============================  ==========  ==========
   port buffers inserted           WNS (ps)    TNS (ps)
   ==============================  ==========  ==========
   after scan stitching            -91.1       -7,632.1
   before global placement         -48.5       -1,493.3
   ==============================  ==========  ==========

Scan
----

The chains were stitched by location after global placement: chains 0 and 1
hold the 4,092 lane clock flops (2,046 each), chains 2 to 5 the core clock
flops (1,440 or 1,441 each). No synchronizer flop has a scan twin, since all
of them have an asynchronous reset. The scan enable tree has 490 leaf and 33
trunk buffers over 9,887 loads. The floorplan check passed on the stitched
and on the placed database.

Not checked
-----------

Clock trees, hold, the fast corner, routing, IR drop and the sign-off
command were not run. The partition views that the top uses were written
from this placement with ideal clocks, so the top's figures rest on them.
