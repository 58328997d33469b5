Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below was
fixed in the specification. A second reading of the plan and the
requirements found cases C1 to C5, which were also fixed in the
specification and the reference model. The last column names the testbench
run or flow run that covers each one.

The change of release 1.1, the register ``DROP_MARK``, was read in the same
way against the specification, the interface description and the RTL patch,
and its findings are R1.1-1 onward. R1.1-1 to R1.1-5 come from a first
reading of the request and are fixed in the specification and the patch.
R1.1-6 onward were found by working the resets and the configuration
handshake cycle by cycle, also in short simulations of the APB registers.
Each was then fixed in the RTL or bench patch, and the unit bench of the
configuration link fails 76 of its 433 cases on the RTL before the fix of
R1.1-6 to R1.1-8 and none after it.

The review of release 1.2's spare-cell plan, by working cases through the
insertion, gave R1.2-1 to R1.2-5. Each is fixed in the plan and the
specification and covered by a check or run; R1.2-4's cost stays open.

Release 1.3's metal-only fix of the short-core-reset window was read
against the requirements, the plan, the released specification and
interface, the configuration link's RTL with release 1.1's patch, the spare
insertion and the frozen and equivalence rules, by working cases through the
change. That reading gave R1.3-1 to R1.3-4, each fixed in the patch, the
bench or the checks before the stage was run.

Release 2.0's power recovery plan was read against the release 1.3 layouts,
the clock tree stage, the synthesis script's rules on clock gates and the
mutant draw, by working cases through the plan. That reading gave R2.0-1 to
R2.0-5. Each fix is in the RTL, the flow or the checks; the runs on the
release 2.0 layouts that some of them name are still to be made, and the
row says so.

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
   * - R1.1-1
     - high
     - A mark kept in CTRL breaks the CTRL writes of release 1.0 and the bench's CTRL runs, which write 0xFFFF_FFFE and expect no error.
     - The mark has a register of its own at 0x034.
     - every release 1.0 bench run, unchanged, passing on the patched RTL
   * - R1.1-2
     - high
     - A bound from the FIFO depth alone allows marks that miss the 40-cycle deadline (about 28.5 + (M - 1) cycles with the FIFOs held full) or overflow the write side (a fill of 14 measured at M = 1).
     - The two-sided bound, M from 1 to 5.
     - ``tests/run_drop_mark.sh``: the deadline bench's full run at M = 5 and the directed depth run at M = 5
   * - R1.1-3
     - medium
     - The soak's rule (drops less stalls equal the gain) fails at any M above 1, because the first M - 1 words of gain fill the lanes before any drop.
     - Once the fill reaches the mark, drops less stalls equal the gain less M - 1.
     - ``tests/run_drop_mark.sh``: both soak seeds at M = 1 and M = 5, and the depth run at M = 5, which checks the write-side fill against the depth
   * - R1.1-4
     - medium
     - New synchronizer flops cannot be scan flops.
     - The mark travels by a command of its own on the existing bus, so no synchronizer flop is added. The new functional flops are scan flops on the existing chains.
     - scan chain tables and the shift simulation of the ECO layout
   * - R1.1-5
     - low
     - The smallest mark and the default are the same value.
     - The tests use 1, 3 (a middle value) and 5.
     - bench ``idle_stall``, its drop-mark steps at marks 1, 3, 5 and 2
   * - R1.1-6
     - medium
     - ``DROP_MARK`` = 5 is loaded and a PREAMBLE_LEN write has sent the configuration command. A ``core_rst_n`` pulse shorter than a core cycle arrives while that command is held. The core serves the held command again five core cycles after its first reset cycle, so ``cfg_loaded`` is low for 4.4 ns and ``link_up`` for 1.8 ns. When no ``apb_clk`` edge falls in those 4.4 ns (7 of 80 pulse times spread over four APB cycles), the APB side never sees the reset and never resends the mark. The aligner runs at M = 1 while ``DROP_MARK`` reads 5, until the next write or core reset. Release 1.0 loses nothing here, because its command carries all of CTRL and PREAMBLE_LEN.
     - The core answers every configuration command with its mark, and while the register holds a value other than 1 the APB side reads the core's mark back after each configuration command. Where either differs, the APB side sends the mark again. The answer alone left 9 of the 320 pulse times failing, where the answer was taken before the reset reached the core; the read back closes them. The aligner can still run at M = 1 for about 20 APB cycles after such a reset (specification, Deskew).
     - ``tests/run_config_link.sh``, 320 pulse times at four core clock phases
   * - R1.1-7
     - medium
     - ``DROP_MARK`` = 5 and a core reset clears the core copy. After the reset the mark's command is served, and the configuration command follows 40 ns later. An APB reset arrives in between (up to 34 ns after the mark's serve). The core is up but not loaded, so the APB side skips the reload and takes the defaults. ``DROP_MARK`` then reads 1 while the aligner runs at M = 5, and since the APB copy is the default, nothing resends the mark until the next write or core reset. An APB reset must reload from the core copy unless the core is in reset (interface description, APB registers).
     - The core's answer to the configuration command that follows shows its mark, and the APB side then sends its own, so that both end at the register's value (the default after the APB reset). Reloading while the core is not yet loaded was not taken, because it would change release 1.0's cycles after an APB reset.
     - ``tests/run_config_link.sh``, 31 reset times
   * - R1.1-8
     - low
     - ``DROP_MARK`` = 5 and the link is idle. A ``core_rst_n`` pulse shorter than a core cycle holds ``link_up`` low for 1.8 ns only, so the APB side often first sees ``cfg_loaded`` low with ``link_up`` already high (24 of 40 pulse times across one APB cycle). In that cycle ``mark_pending`` is not yet set, so the configuration command goes first and the mark after it. The aligner is loaded with M = 1 for 45 core cycles and may search with it (specification, Deskew).
     - The next command is chosen from the condition that sets ``mark_pending`` as well as from the register, so that the mark goes first.
     - ``tests/run_config_link.sh``, 80 pulse times
   * - R1.1-9
     - medium
     - No run can set the mark. The patch changes no bench file, and no bench, soak or deadline run accesses 0x034, so the runs named for R1.1-2, R1.1-3 and R1.1-5 and the refusal of 0, 6 and 7 are never run. With the package default set to 5 in a copy of the sources, ``soak_fast`` gives no drop for a gain of 2.43 words and ``drift`` 9 drops for 13.04, as R1.1-3 expects, so both fail the release 1.0 rule. The highest fill is then 17, within the 20 of the specification, and the deadline run with full FIFOs gives 31.06 cycles against 27.74 at M = 1.
     - The bench patch gives the soak and deadline benches a mark setting and adds the drop-mark steps of ``idle_stall``: marks 1, 3, 5 and 2, the refused values, values with reserved bits, and a mark across a core, APB and lane reset.
     - bench ``idle_stall``; ``tests/run_drop_mark.sh``
   * - R1.2-1
     - high
     - A spare scan flop with its clock tied is on no chain, and a scan shift check that counts every scan flop of the netlist stops short of the total in the partition.
     - Spare flops stay off the chains with D, SI, SE and clock tied (specification, Spare cells). The scan shift check leaves out a flop named ``spare_*`` only while its clock and scan enable are driven by tie cells, prints how many it left out, and fails on a spare with a live clock. The integration notes say the spares are untested.
     - ``make checks-spare`` (scan shift through every chain of both spare levels, run 15); ``make check-bad-spare-scan``, which fails on a spare flop with a live clock
   * - R1.2-2
     - high
     - The partition's lane reset synchronizer has a removal slack of a few tenths of a picosecond at FF in shift mode. A cluster or tie route beside it, with the reroute and extraction that follow, can take that away, and the stage may not move or resize a start cell to win it back.
     - No cluster within 5 µm of the synchronizer's cells or of the cells and wires of its net from ``lane_rst_n``; the stage stops if any setup, hold or removal slack of either mode falls below zero.
     - ``flow/spare_slack.tcl`` before and after the stage, both modes at SS, TT and FF, with the synchronizer's reset pins named (run 15)
   * - R1.2-3
     - high
     - Most of the partition's lane flops sit behind the FIFO's per-entry clock gates, so the nearest leaf net to a cluster is often gated, and a spare flop hung on it loads only on that entry's writes.
     - A spare flop is clocked from an ungated leaf of its domain or through its cluster's clock gate (specification, Spare cells); the spare check prints each cluster's distance to the nearest ungated leaf of each clock, and the hand-off's spare table carries it.
     - ``make check-spares-lane check-spares-top`` and ``spares/LEVEL_spares.tsv`` of ``make handoff-spare`` (run 15)
   * - R1.2-4
     - medium
     - With clusters 30 µm apart a used spare adds up to 60 µm of detour and a gate delay, against +29.8 ps of setup in the partition and +24.5 ps flat.
     - Every placed cell within 20 µm of a whole cluster, on a 15 µm checkerboard, with SLVT clusters beside the tracking, quadrant and aligner logic. The specification states the setup cost measured at the reach limit: 71.7 ps in the partition and 64.3 ps in the top, more than the tightest slack, so fixes on the tightest paths take the SLVT clusters beside them; this stays an open item.
     - ``make spare-trial`` (``flow/spare_trial.tcl``, run 15); ``make check-spares-lane check-spares-top``; ``make check-bad-spare-reach``
   * - R1.2-5
     - medium
     - The frozen check fails on an except entry that matches no change, and only the spare flops change placement and clock tree, so a list of every spare fails.
     - ``keep`` holds netlist as well as pins, pin order, outline, placement and clock tree, with the single pattern ``spare_*`` excepted, which also proves that no connection of the start changed.
     - sign-off ``frozen`` of ``bcr_lane_spare`` and ``bcr_top_spare`` (run 15)
   * - R1.3-1
     - high
     - At M = 5 a core reset clears the core's mark, the mark's command is served (core at 5, unloaded), then an APB reset puts ``DROP_MARK`` back to 1 before the configuration goes. A rule that gates only the marked index loads the core at M = 5 from the next plain command, and the aligner may search at 5 for about 45 core cycles until mark 1 is served.
     - The core loads only where the index agrees with its own mark: the plain index 1 while its mark is 1, the marked index 3 while not. A disagreeing command is answered with the core's mark and leaves the core unloaded, so the APB side sends the mark and then the configuration again. The APB side's reply and abort decode and the core's answer take both indices as a configuration command (specification, Deskew).
     - ``tests/run_config_link.sh`` case ``apb_reset_unloaded`` at marks 1, 3 and 5: 0 cycles on release 1.3's RTL (``make metal-link``), 4,500 and 5,355 cycles at marks 3 and 5 on release 1.2's (``make metal-link-before``), run 16
   * - R1.3-2
     - medium
     - The idle-link case was closed in release 1.1 (the mark goes first), so a rule that it must fail on release 1.2's RTL can never hold, and a sweep over one cycle of pulse times misses the late offsets, where the answer was taken before the reset.
     - The held-command and APB-reset counts must be above zero on release 1.2's RTL and zero on release 1.3's; the idle-link count is zero on both. Release 1.1's sweeps stay: offsets 0 to 19.75 ns after the request at four core clock phases.
     - ``make metal-link`` (1,713 cases, every count zero) and ``make metal-link-before`` (the same bench fails release 1.2's RTL with held counts of 7,502 at marks 3 and 5 and idle counts of zero), both in CI, run 16
   * - R1.3-3
     - medium
     - After an APB reset with the core loaded at 5, the register reads 1 for about 13 APB cycles until the reload restores 5, while the core rightly keeps 5; and each write counts from ``apb_pready`` until its mark's command is served. A measure against the register's present value counts correct behaviour.
     - The bench counts core cycles in which the aligner is loaded with a mark other than the value ``DROP_MARK`` returns when next read, and counts a written mark from the cycle the core serves its command.
     - ``tests/run_config_link.sh``, every case (run 16)
   * - R1.3-4
     - medium
     - The scan shift check stops on any spare flop with a live clock or scan enable, even when chained, and the spare check fails on every used spare input. The top's worst FF hold (+14.5 ps) is on a scan hop, and a metal-only stage can add no hold buffer.
     - The change needs no flop: five combinational spares (three ``or2``, one ``xor2``, one ``ao22``). The spare check takes the used spares from the patch table: every other spare stays tied and unloaded, and every used spare has each input on a driven logic net and its output loaded.
     - ``make checks-metal`` (spare check with ``flow/metal/bcr_top_gates.tsv``); ``make check-bad-spare-used``, which fails on a used spare left on its tie net; sign-off ``frozen`` of ``bcr_top_metal`` (run 16)
   * - R2.0-1
     - high
     - The clock tree stage takes every SRAM's ``rclk`` and ``wclk`` off the tree and joins both to one buffer fed beside the nearest ``core_clk`` leaf. With release 2.0 that leaf's driver may be a gate or a buffer below another bank's gate, and the port gates would drive nothing.
     - Each SRAM pin keeps its own gate, instantiated in the SRAM wrapper. The stage takes a gated pin's gate off the clock before the tree is built and hangs it afterwards on the net that feeds the nearest leaf outside every gated branch, with a buffer of release 1.3's size between gate and pin; pins without a gate keep the old step, and the 1.0 levels' tree databases come out byte-equal.
     - ``flow/cts.tcl`` on the 1.0 levels (``cts.odb`` equal to run 16's, run 18); the sign-off's equivalence check of ``bcr_top_v2`` (6 of 6 items, run 19); the own clock check of ``bcr_top_v2`` lists each SRAM pin's gate, buffer, arrival and slew: 16 pins, each on its own ``ICGx1`` gate and ``BUFx12f`` buffer, 275.6 to 307.2 ps at SS, slew 25.7 to 26.5 ps (run 20); the equivalence check of ``bcr_top_v2`` proves the macros' 2,692 inputs, the clocks among them (run 20)
   * - R2.0-2
     - high
     - Synthesis ties an inferred gate's test enable low, so in shift mode its bank is clocked only when its functional enable, computed from shifted bits, is high, and chains lose or repeat bits.
     - Every gate is an instance of ``bcr_clock_gate`` with ``scan_en`` on its test enable, and synthesis infers none (78 and 52 gate cells in the netlists, equal to the instances). The scan check fails on a gate whose test enable does not come from ``scan_en`` through buffers.
     - ``make check-bad-scan-gate`` (a gate on ``test_mode``, whose shift passes, fails on the gate); the scan shift check of both release 2.0 layouts: 27 chains shift, 78 and 52 gates on ``scan_en`` (runs 19 and 20, the latter on the spare layouts)
   * - R2.0-3
     - high
     - The partition catches 26 of 30 mutants at release 1.3, the least that passes, and the gates add enables to the control logic. A stuck-on enable of a bank that drives a partition port changes it only while its valid is low, which the top's bench never reads.
     - No gate on a bank that drives a level's output port; each enable is the condition under which its bank must change (specification, Clock gates). The sign-off's coverage and mutant checks run on the gated RTL of both levels in CI. A survivor gets an own test or is listed with its reason (testbench guide, What the runs cannot see).
     - ``make design-checks-lane_v2 design-checks-top_v2`` in CI, and the release run (run 20): partition 26 of 30, top 27 of 30, coverage of both at or above 90%; the new top survivor ``lookahead_buf`` 110 fails ``tests/run_gate_activity.sh``
   * - R2.0-4
     - medium
     - The partition's ungated core registers are 4,146, not about 7,000, and of the workload's 2,501 cycles only about 1,804 slots carry a word, so the saving comes mostly from the bench's start-up and tail.
     - The goals stand on the whole run (16.7 and 162.6 mW); the power of both releases is also given over the burst window and the idle stretches by side runs of the power check with only ``from_ns`` and ``to_ns`` set, and release 2.0 may draw no more than release 1.3 in the burst window.
     - run 17 (release 1.3: 18.14 / 180.66 mW whole, 20.45 / 182.00 mW in the burst window); run 19 (release 2.0's first layouts: 16.46 / 159.41 mW whole, 19.56 / 171.00 mW in the burst window); run 20 (the release layouts: 16.46 / 159.77 mW whole); run 21 (the same layouts rebuilt at the release commit: 16.46 / 159.77 mW whole, 19.58 / 171.39 mW in the burst window, 6.43 / 122.96 mW at start-up, 5.36 / 118.28 mW in the tail); run 24 (run 23's layouts, with the repairs: 16.65 / 160.31 mW whole, 19.89 / 171.99 mW in the burst window, 6.27 / 123.54 mW at start-up, 5.23 / 119.01 mW in the tail, the windows moved 6 core cycles with the later search; tables by kind and by unit in the specification, Power of release 2.0)
   * - R2.0-5
     - medium
     - The 449 FEC output registers hold between payload words, so the plan's rule would gate them, but their insertion is capped at 280 ps for the 445 ps output delay, and a gate adds 40 to 65 ps at SS.
     - The FEC output registers stay ungated (about 0.25 mW).
     - RTL (``fec_out`` has no gate); own clock check of ``bcr_top_v2``: 450 FEC output registers at 233.6 to 244.6 ps at SS, under the 280 ps cap, and the FEC output slack at SS +164.0 ps (run 20); the configuration lists them as clocked apart for the sign-off's port skew, with its reason, and the sign-off ``clocks`` check passes (run 20)
