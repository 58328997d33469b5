Release 2.0: the gated RTL and its first layouts
================================================

Release 2.0 gates the clocks of the registers that hold and of the SRAM
ports, with release 1.3's function at every port, and lays both levels out
again in release 1.3's outline and pins. This run records the RTL and its
checks, the first layouts of both levels (commit 370914d, ``make
v2-gds-lane v2-views-lane v2-gds-top``), their whole sign-off runs with
``--record`` and the own checks on them. It is not the release run.

The RTL
-------

Synthesis keeps every gate as instantiated (78 ``ICGx1`` cells in the
partition, 52 in the top, equal to the RTL's instances) and names the gate
in front of every gated register in its register record.

::

   gate activity: edges let through over the workload (tests/run_gate_activity.sh, v2 synthesis records)
     SRAM port gates: 16, write and read edges equal on every SRAM: yes
     partition: 5310 of 6918 registers behind a gate (76.8%), register clock edges 48.7% of an ungated design's
     top: 1693 of 2634 registers behind a gate (64.3%), register clock edges 61.2% of an ungated design's

   compare: /work/main against /work/main/build/metal/src, +period_ns=0.8889   (make compare-release)
     soak_fast    same  41532 cycles, 38984 with fec_valid
     soak_mixed   same  41582 cycles, 38839 with fec_valid
     compare_release: 14 passed, 0 failed

The comparison's bad inputs (``make check-bad-compare``): a patch that sends
the first burst after a core reset at a mark other than 1 one cycle late
fails in ``fec_valid`` (146 of its 2,626 differences) while every bench run
passes; a patch that changes the FEC data only while valid is low passes.
An SRAM read gate left open after reset fails ``tests/run_gate_activity.sh``
(2,484 read edges against 1,822 written). The locked bench, soak, deadline,
counter, four-state, configuration link and drop-mark benches pass on the
gated RTL, and the sign-off's coverage and mutant checks pass on both levels
(partition 26 of 30 mutants, top 27 of 30).

The layouts
-----------

The flow is release 1.3's with two changes for gated trees. The clock tree
stage takes each SRAM clock gate off the tree before it is built and hangs
it afterwards on the ungated net within 100 um that brings its pin closest
to the median register arrival (first tries hung the gates one level above
the nearest leaf: the SRAM pins came 353 to 385 ps, the latest of all
registers, and the skew across both levels was 110.8 ps). The top asks for
its FEC output registers 52 ps ahead of the tree instead of 20 ps, because
the gated branches make every register about 45 ps later (the first try
gave them 304 to 318 ps against their cap of 280 ps). Pins, pin order and
die are release 1.3's on both levels (sign-off ``frozen``).

::

   bcr_lane final: ss  setup WNS    19.4 ps   hold WNS    22.3 ps
   bcr_lane final: ff  setup WNS   127.5 ps   hold WNS     6.8 ps
   bcr_top  final: ss  setup WNS    26.8 ps   hold WNS    21.7 ps
   bcr_top  final: ff  setup WNS   283.1 ps   hold WNS     0.9 ps

   own clock tree check of the top at SS (make v2-check-clocks-top)
   pass  core_clk, every register: 19240 registers, insertion 262.2 to 340.6 ps, at most 600 ps
   pass  core_clk, every register: skew 78.4 ps, at most 100 ps
   pass  core_clk, FEC output registers: 450 registers, insertion 262.2 to 278.0 ps, at most 280 ps
   SRAM clock pins: 8, 315.2 to 327.6 ps

Sign-off
--------

Both configurations ran whole with ``--record``, the partition first. The
partition's record is in ``runs/signoff.csv``.

::

   SIGNOFF PASS bcr_lane_v2: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   figures: synth_cells=28431 power_mw=16.464 setup_slack_ns=0.026751 hold_slack_ns=0.000976
   partition slack at SS / TT / FF, ps: func setup +26.8 / +108.7 / +139.7, hold +22.5 / +14.4 / +7.9;
                                        shift setup +116.7 / +289.9 / +380.4, hold +21.2 / +5.7 / +1.0
   partition static drop 1.23% (8.59 mV)

   bcr_top_v2, failed checks:
   fail hold/func/FF: -0.000341 ns (at least 0), u_est_combine.pair_i[0][1]$_SDFF_PP0_/QN to
        u_lookahead_buf.write_data[146]$_SDFF_PP0_/SI; 1 of 7078 endpoints miss
   fail hold/shift/FF: the same path
   fail port_skew/func/SS/core_clk: 0.050337 ns (at most 0.044445), u_fec_out.fec_yq[6]$_SDFFE_PP0P_/CLK
        at 0.2548, mean 0.3051; 149 of 452 port registers over
   fail gds/wires, gds/cells: the GDS was written before the last layout

The top's whole run was stopped after 45 minutes, once these failures
were printed, because its DRC was judging the stale GDS and held back the
power and IR checks. Those were run apart on the same layout, each with its
own ``--out``::

   signoff run signoff/bcr_top_v2.toml --only power,ir -j 4 --out build/signoff-v2-top-power
   PASS  power        8 of 8 items passed, 280 s
   PASS  ir           2 of 2 items passed, 625 s
   figures: power_mw=159.41 (internal 40.48, switching 4.02, leakage 1.06, clock 2.14,
            sequential 3.54, combinational 3.30, macro 150.43), ir_drop_pct=0.711

   signoff run signoff/bcr_top_v2.toml --only lvs,drc -j 4 --out build/signoff-v2-top-gds
   PASS  lvs          7 of 7 items passed, 488 s
   PASS  drc          3 of 3 items passed, 2129 s

   own IR check of both levels together (make v2-check-ir TOP_SIGNOFF=build/signoff-v2-top-power)
   pass  VDD both levels: 1.92%, at most 3.0%
   pass  VSS both levels: 1.60%, at most 3.0%

The block draws 159.41 mW over the whole workload (cells and SRAMs 45.56
mW, the limits' 48 mW for the SRAMs, four partitions at 16.46 mW) against
the goal of 162.6 mW; the side runs of ``make power-windows`` give 122.71,
171.00 and 118.05 mW in the start-up, burst and tail windows (release 1.3:
175.86, 182.00 and 176.47 mW), and the partition 6.52, 19.56 and 5.42 mW
(11.04, 20.45 and 10.48 mW).

The top misses in three places. One scan hop into the look-ahead buffer's
write register misses hold at FF by 0.34 ps: the clock tree stage repairs
it to +20 ps, the route stage's repair stops once hold reaches 0 ps on the
global routes (+4.9 ps), and detailed routing takes 4 ps more (+0.9 ps in
the flow's final report). The fix is a hold ECO on the routed layout, and a
repair that keeps its margin on the global routes. The FEC output
registers stand 50.3 ps before the mean ``core_clk`` arrival, where the
sign-off allows 44.4 ps; with the 280 ps cap of their insertion, the window
is about 19 ps against their spread of 16 ps, so the advance must come
down to about 45 ps and their spread must narrow. The GDS that the run read
was written at the first layout: the stage sequence of the later tries
rebuilt the routed top without its GDS (``make v2-top-final``), and the
GDS was written again only after the run had read it.

What was not done: the spare cells on both new layouts; the hand-off of
release 2.0; a whole run of the top that passes; the release runs. The
partition's own layout check fails on its floorplan utilization (57.6%
against 56% within a point, with release 1.3's die) and its clock check on
the ``core_clk`` insertion inside the partition (181.5 ps against 180 ps).
