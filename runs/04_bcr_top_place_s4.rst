Top placement at S = 4
======================

The top was synthesized against the partition's placed slow view (run 03) and
placed with ``make place-top`` on four threads, at commit f57213e. The
partitions' paths are timed through their Liberty views, which were written
with ideal clocks, and the SRAMs have a typical-only view, so every figure here
is an estimate.

.. table:: Results at SS

   ====================  =========  =========  ===========================================
   stage                 WNS (ps)   TNS (ps)   notes
   ====================  =========  =========  ===========================================
   global placement      +3.2       0.0        utilization 14.3% of the free core
   detailed placement    -62.8      -340.2     17,559 cells, 2,572 um2, SLVT 4.7%
   ====================  =========  =========  ===========================================

The die is 249.264 x 226.530 um (aspect 1.10). The quadrant-offset loop meets
into every lane; its worst arrival is lane 3's at 96.5 ps of slack and lane
0's own at 299.5 ps.

Design repair at detailed placement buffered three chains of logic for slew
and lost 66 ps. All three are logic depth in the RTL:

.. table:: Failing paths at detailed placement

   ========================================================  ========  ==============================================
   path                                                      slack     cause
   ========================================================  ========  ==============================================
   ``u_burst_ctrl.u_reader.g_ramp[3].base`` (2 to 12)        -62.8     lane 3's ramp base as a 14-stage ripple sum
   ``u_apb_regs.u_core_if.event_q[3]`` to a counter's high   -37.9     the high half waits for the low half's carry
   ``u_est_combine.fold_y`` to ``turn_y``                    -36.3     the first step after the fold
   ========================================================  ========  ==============================================

The fixes go into the RTL: a two-operand accumulator per lane for the ramp
base, a registered carry between the counter halves, and a shorter first
CORDIC stage, without adding a cycle to the estimate path.

Not checked: clock trees, hold, the fast corner, routing.
