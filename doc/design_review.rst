Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below was
fixed in the specification. A second reading of the plan and the
requirements found cases C1 to C5, which were also fixed in the
specification and the reference model. The last column names the testbench
run or flow run that covers each one.

.. list-table:: Findings
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - With residual phase 0, arg(Σ)/4 gives ±π/4, so every decision sits on a boundary.
     - The block phase is φ = arg(-Σ)/4.
     - bench ``normal``; model self-test at phase 0
   * - R2
     - high
     - An idle word or stall inside a burst leaves an empty buffer slot; the window, unwrap and ramp take it as data.
     - Every link between blocks advances only on data slots; lane 3's window waits for the next data word or the burst end.
     - bench ``idle_stall``
   * - R3
     - high
     - A 16-entry FIFO overflows while lanes 7 words apart wait to be released; parked lanes lap it while a lane is in reset.
     - 32 entries, read pointer crossing back, overflow is a loss of alignment, 16-cycle park time-out, search only with all lanes ready.
     - bench ``skew_pos``, ``skew_neg``, ``reset_lane``; soak
   * - R4
     - high
     - Back-to-back bursts: a single held Δ is overwritten, or read late by the derotator.
     - Four-entry Δ queue in burst order, popped at the burst's first word; the ramp stage is the only reader of Δ; short bursts aborted.
     - bench ``back_to_back_p16``, ``back_to_back_p64``, ``short_burst``
   * - R5
     - high
     - ``lane_word`` hold fails at the top by the partition's lane-tree insertion.
     - The partition closes ``lane_word`` hold against its own ``lane_clk`` pin, with a short branch to the input register.
     - partition constraints; top hold on the partition's fast view and flat hold (run 09)
   * - R6
     - medium
     - An idle drop that takes a read cycle of its own removes nothing, so a fast lane still overflows.
     - A drop reads the idle and the next word in one cycle, only with two entries in every lane.
     - soak ``soak_fast`` (three drops in 40,000 cycles at +60 to +77 ppm) and drift run at +99 ppm (``tests/run_soak.sh``)
   * - R7
     - medium
     - Changing P, or an APB reset, moves a P-dependent read address, so slots are skipped or repeated.
     - D is a constant 112; P is latched per burst; the core keeps its copy through an APB reset.
     - bench ``apb``, ``reset_apb``
   * - R8
     - medium
     - A reset of one side of a FIFO leaves the other pointer stale.
     - A reset of either side restarts both; the read pointer loads from the synchronized write pointer.
     - bench ``reset_core``, ``reset_lane``
   * - R9
     - medium
     - Counted over all cycles, the throughput can never reach 4S.
     - The figure counts payload symbols over each burst's output window less the idle words inside it.
     - bench ``workload``
   * - R10
     - medium
     - The quadrant loop and the estimate deadline were budgeted too kindly.
     - Both budgets recomputed; the loop is read first at every placement; no stage may be added to the estimate path.
     - placement runs 03 to 05; deadline run
   * - C1
     - high
     - Lanes park on different idle words inside a run of idles, are released misaligned and overflow after two time-outs.
     - Only an idle preceded by at least 32 data words is a park candidate; all four FIFOs are flushed after each time-out.
     - bench ``skew_pos``, ``skew_neg`` (twenty idles between bursts); soak
   * - C2
     - high
     - Nothing marks a burst's end, so its last word waits for the next burst, and the low mark holds words in the FIFOs.
     - The end is the next burst start, 16 empty aligned slots or a loss, stored with the buffered words; the aligner reads whenever every lane holds one entry.
     - bench ``normal`` (last burst followed by silence)
   * - C3
     - medium
     - The FEC output budget leaves out the core_clk insertion delay, so it fails once the trees are built.
     - Insertion capped at 280 ps at the FEC registers and 380 ps elsewhere, split between the top and partition trees.
     - own clock tree check on the routed top (run 09)
   * - C4
     - high
     - After a mid-burst loss of alignment the rest of the burst is delivered as a continuation of its beginning.
     - A loss ends the burst; data words are discarded until the next burst start after realignment.
     - bench ``reset_lane`` (realignment inside the cut burst)
   * - C5
     - medium
     - A core reset alone returns the core copy of P to its default while the APB register still reads the old value.
     - The APB side resends its configuration after every core reset before the aligner may search; an APB reset reloads the APB copy from the core copy.
     - bench ``reset_core``, ``reset_apb``
