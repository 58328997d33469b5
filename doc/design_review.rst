Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below was
fixed in the specification. A second reading of the plan and the
requirements found cases C1 to C5, which were also fixed in the
specification and the reference model. The last column names the testbench
run or flow run that covers each one.

.. table:: Findings

   ====  ========  ==========================================================  ==============================================================  ==========================================
   id    severity  failing case                                                fix                                                             covered by
   ====  ========  ==========================================================  ==============================================================  ==========================================
   R1    high      With residual phase 0, arg(Σ)/4 gives ±π/4, so every        The block phase is φ = arg(-Σ)/4.                               bench ``normal``; model self-test at
                   decision sits on a boundary.                                                                                                phase 0
   R2    high      An idle word or stall inside a burst leaves an empty buffer  Every link between blocks advances only on data slots; lane 3's   bench ``idle_stall``
                   slot; the window, unwrap and ramp take it as data.          window waits for the next data word or the burst end.
   R3    high      A 16-entry FIFO overflows while lanes 7 words apart wait    32 entries, read pointer crossing back, overflow is a loss of    bench ``skew_pos``, ``skew_neg``,
                   to be released; parked lanes lap it while a lane is in      alignment, 16-cycle park time-out, search only with all lanes    ``reset_lane``; soak
                   reset.                                                      ready.
   R4    high      Back-to-back bursts: a single held Δ is overwritten, or     Four-entry Δ queue in burst order, popped at the burst's first   bench ``back_to_back_p16``,
                   read late by the derotator.                                 word; the ramp stage is the only reader of Δ; short bursts       ``back_to_back_p64``, ``short_burst``
                                                                               aborted.
   R5    high      ``lane_word`` hold fails at the top by the partition's      The partition closes ``lane_word`` hold against its own          partition SDC; top hold on the
                   lane-tree insertion.                                        ``lane_clk`` pin, with a short branch to the input register.     partition's fast view (first full pass)
   R6    medium    An idle drop that takes a read cycle of its own removes     A drop reads the idle and the next word in one cycle, only with  soak at +100 ppm
                   nothing, so a fast lane still overflows.                    two entries in every lane.
   R7    medium    Changing P, or an APB reset, moves a P-dependent read       D is a constant 112; P is latched per burst; the core keeps its  bench ``apb``, ``reset_apb``
                   address, so slots are skipped or repeated.                  copy through an APB reset.
   R8    medium    A reset of one side of a FIFO leaves the other pointer      A reset of either side restarts both; the read pointer loads     bench ``reset_core``, ``reset_lane``
                   stale.                                                      from the synchronized write pointer.
   R9    medium    Counted over all cycles, the throughput can never reach 4S. The figure counts payload symbols over each burst's output         bench ``workload``
                                                                               window less the idle words inside it.
   R10   medium    The quadrant loop and the estimate deadline were budgeted   Both budgets recomputed; the loop is read first at every         placement runs; deadline check
                   too kindly.                                                 placement; no stage may be added to the estimate path.
   C1    high      Lanes park on different idle words inside a run of idles,   Only an idle preceded by at least 32 data words is a park        bench ``skew_pos``, ``skew_neg``; soak
                   are released misaligned and overflow after two time-outs.   candidate; all four FIFOs are flushed after each time-out.
   C2    high      Nothing marks a burst's end, so its last word waits for     The end is the next burst start, 16 empty aligned slots or a     bench ``normal`` (burst followed by
                   the next burst, and the low mark holds words in the FIFOs.  loss; the end is stored with the buffered words; the aligner     silence)
                                                                               reads whenever every lane holds one entry.
   C3    medium    The FEC output budget leaves out the core_clk insertion     Insertion capped at 280 ps at the FEC registers and 380 ps       clock tree reports (first full pass)
                   delay, so it fails once the trees are built.                elsewhere, split between the top and partition trees.
   C4    high      After a mid-burst loss of alignment the rest of the burst   A loss ends the burst; data words are discarded until the next   bench ``reset_lane``
                   is delivered as a continuation of its beginning.            burst start after realignment.
   C5    medium    A core reset alone returns the core copy of P to its        The APB side resends its configuration after every core reset    bench ``reset_core``, ``reset_apb``
                   default while the APB register still reads the old value.   before the aligner may search; an APB reset reloads the APB
                                                                               copy from the core copy.
   ====  ========  ==========================================================  ==============================================================  ==========================================
