Pianola-BCR interface
=====================

This is what is seen at the ports of ``bcr_top`` and of the lane partition
``bcr_lane``, and in the APB registers. Widths are given for S = 4; every
width that holds symbols scales with S. The signal path is defined in the
specification.

Top ports
---------

.. table:: ``bcr_top`` ports

   ====================  =====  ==========  ===========  ====================================================
   port                  dir    width       clock        function
   ====================  =====  ==========  ===========  ====================================================
   core_clk              in     1           -            core clock, northeast corner
   core_rst_n            in     1           async        core reset, active low, synchronized inside
   lane_clkN             in     1           -            lane N clock from its PHY (N = 0 to 3)
   lane_rst_nN           in     1           async        lane N reset, active low, synchronized inside
   lane_wordN            in     128         lane_clkN    lane N word, see the specification
   apb_clk               in     1           -            APB clock, 200 MHz
   apb_rst_n             in     1           async        APB reset, active low, synchronized inside
   apb_psel              in     1           apb_clk      APB select
   apb_penable           in     1           apb_clk      APB access phase
   apb_pwrite            in     1           apb_clk      1 for a write
   apb_paddr             in     12          apb_clk      byte address
   apb_pwdata            in     32          apb_clk      write data
   apb_prdata            out    32          apb_clk      read data
   apb_pready            out    1           apb_clk      access complete
   apb_pslverr           out    1           apb_clk      access refused
   fec_valid             out    1           core_clk     one payload word this cycle
   fec_first             out    1           core_clk     first payload word of a burst
   fec_xi, fec_xq        out    4S x 6      core_clk     derotated X samples, symbol m at [6m+5:6m]
   fec_yi, fec_yq        out    4S x 6      core_clk     derotated Y samples
   fec_xbits, fec_ybits  out    4S x 2      core_clk     decoded bit pair, symbol m at [2m+1:2m]
   scan_en               in     1           -            scan shift enable
   test_mode             in     1           -            test mode (clock gates open, resets from ports)
   scan_in               in     27          -            scan chain inputs
   scan_out              out    27          -            scan chain outputs
   ====================  =====  ==========  ===========  ====================================================

Symbol m = S·k + n of an FEC word is symbol n of lane k, so the word holds
4S consecutive symbols of the burst, symbol 0 the earliest. Samples are 6-bit
two's complement. ``fec_valid`` is high only on payload words; the other
FEC outputs hold their last value when it is low.

Partition ports
---------------

Every partition output is driven by a flop. The lane ports sit on the south
edge; all others on the north edge, in the order of the top units above them.

.. table:: ``bcr_lane`` ports

   =======================  =========  ========  =====================================================
   port                     dir        width     function
   =======================  =========  ========  =====================================================
   lane_clk                 in         1         lane clock
   lane_rst_n               in         1         lane reset, asynchronous, active low
   lane_word                in         128       lane word
   core_clk                 in         1         core clock
   core_rst_n               in         1         synchronous core reset from the top, active low
   cfg_preamble_len         in         7         P, from the core copy of ``PREAMBLE_LEN``
   sts_overflow             out        1         one-cycle pulse per word lost at a full FIFO
   aln_search               in         1         search: read towards a candidate and park
   aln_release              in         1         release: read the parked candidate and start reading together
   aln_read                 in         1         read one entry
   aln_drop                 in         1         read two entries (idle and the next word)
   aln_flush                in         1         empty the FIFO and leave the aligned state
   aln_ready                out        1         both sides of the FIFO out of reset
   aln_parked               out        1         a candidate at the head, parked
   aln_level                out        6         entries visible to the read side, 0 to 32
   aln_head_idle            out        1         the head entry is an idle word
   aln_next_idle            out        1         the entry after the head is an idle word
   buf_wvalid               out        1         an entry was read this cycle
   buf_wflags               out        3         its valid, burst_start and idle flags
   buf_wdata                out        20S       its symbols
   buf_rdata                in         20S       symbols read from the lane's SRAMs
   fe_valid                 out        1         the preamble sum is complete (one cycle)
   fe_sum_i, fe_sum_q       out        18        the preamble sum
   trk_slot_data            in         1         the buffered slot carries a word to track
   trk_slot_first           in         1         it is a burst's first word
   trk_slot_pre             in         1         it is a preamble word
   trk_slot_end             in         1         this slot ends the previous burst
   trk_delta                in         16        Δ of the slot's burst
   trk_ramp_base            in         16        this lane's ramp base for the slot
   trk_bsum_valid           out        1         a block sum is presented
   trk_bsum_first           out        1         it belongs to a burst's first word
   trk_bsum_end             out        1         a burst ended (with or without a block sum)
   trk_bsum                 out        44        X.I, X.Q, Y.I, Y.Q block sums, 11 bits each
   trk_win_valid            in         1         neighbours of the pending word are presented
   trk_bsum_left            in         44        the left neighbour's block sums
   trk_bsum_right           in         44        the right neighbour's block sums
   trk_phi_valid            out        1         block phases are presented
   trk_phi_first            out        1         they belong to a burst's first word
   trk_phi                  out        16        X and Y block phases, 8 bits each
   trk_phi_prev             in         16        the previous block's phases
   trk_jump_valid           out        1         quadrant jumps are presented
   trk_jump_first           out        1         they belong to a burst's first word
   trk_jump                 out        4         X and Y jumps, 2-bit two's complement
   trk_qoffset              in         4         X and Y quadrant offsets (combinational in the top)
   trk_qlast_valid          out        1         last quadrants are presented
   trk_qlast_first          out        1         they belong to a burst's first word
   trk_qlast                out        4         X and Y quadrant of the word's last symbol
   trk_qprev                in         4         the previous symbol's quadrants for symbol 0
   fec_valid, fec_first     out        1, 1      as at the top, for this lane
   fec_xi .. fec_yq         out        S x 6     derotated samples of this lane
   fec_xbits, fec_ybits     out        S x 2     decoded bit pairs of this lane
   scan_en, test_mode       in         1, 1      test
   scan_in, scan_out        in/out 6             chains 0 and 1 on lane_clk, 2 to 5 on core_clk
   =======================  =========  ========  =====================================================

Bit fields of the 44-bit block sum bus, from bit 0: X.I, X.Q, Y.I, Y.Q. Of the
16-bit phase bus: X in bits 7 to 0, Y in 15 to 8. Of 4-bit quadrant buses: X
in bits 1 to 0, Y in 3 to 2.

Cycle timing between partition and top
--------------------------------------

All lanes work in lockstep, so the top takes its strobes from lane 0. Below,
"edge n" is a rising edge of ``core_clk``.

.. table:: Links

   ==============  ========================================================================================
   link            timing
   ==============  ========================================================================================
   aligner         A command registered in the top at edge n is carried out by the partition at edge n+1,
                   which also updates ``buf_w*`` and the ``aln_*`` outputs. The top may send a read at
                   edge n only if every lane's ``aln_level`` minus the entries of the command registered at
                   edge n-1 is at least 1 (2 for a drop). After a read command, the next head is described
                   by ``aln_next_idle``. A drop never directly follows a drop.
   buffer write    The top registers ``buf_w*`` at the edge after the partition drives them, and writes the
                   SRAMs at the following edge.
   buffer read     Let the partition capture ``buf_rdata`` at edge n. The top drives ``trk_slot_*``,
                   ``trk_delta`` and ``trk_ramp_base`` for that word from registers updated at edge n+1.
   block sums      A block sum registered at edge m makes the top present, from registers updated at edge
                   m+1, the neighbours of the word that was pending before it, with ``trk_win_valid``. A
                   ``trk_bsum_end`` alone presents the pending word with a zero right neighbour for lane 3.
                   A first word presents the pending word of the earlier burst in the same way.
   block phases    Phases registered at edge p give ``trk_phi_prev`` from registers updated at edge p+1.
   quadrant loop   Jumps registered at edge j give ``trk_qoffset`` combinationally in the same cycle; the
                   partition registers it at edge j+1, when the top also updates the running offset.
   quadrants       Last quadrants registered at edge q give ``trk_qprev`` from registers updated at edge q+1.
   ==============  ========================================================================================

The ring order is the top's: the left neighbour, previous phase and previous
quadrant of lane 0 are lane 3's of the previous strobe, and are zero (for
phases: lane 0's own) on a first word. The right neighbour of lane 3 is lane
0's of the next word.

APB registers
-------------

Accesses take at least one wait state. Reserved bits read 0 and ignore
writes. Only the word addresses in the table are mapped. Any other address,
0x001 for example, completes with ``pslverr``. Writes to ID, STATUS and
DELTA are ignored and complete without ``pslverr``.

.. table:: Register map

   =======  ================  ====  ==========================================================
   address  name              type  content
   =======  ================  ====  ==========================================================
   0x000    ID                RO    0x4243_5204 (last byte: S)
   0x004    CTRL              RW    bit 0 ENABLE (default 1): the aligner may search.
                                    Clearing ENABLE stops a search and leaves the FIFOs
                                    unread. An aligned link keeps reading until it loses
                                    alignment.
   0x008    PREAMBLE_LEN      RW    bits 6:0 P, 16 to 64 (default 32); other values: pslverr
   0x010    STATUS            RO    bit 0 aligned, bits 4:1 lanes ready (bit 1 + N is lane N),
                                    bit 5 searching
   0x014    BURST_COUNT       RO    bursts delivered to the FEC. A burst is counted when its
                                    first word is read from the look-ahead buffer and sent,
                                    P + 17 core cycles before its ``fec_first`` where the
                                    preamble carries no slot without data.
   0x018    ABORT_COUNT       RO    bursts aborted or discarded
   0x01C    LOSS_COUNT        RO    losses of alignment
   0x020    DROP_COUNT        RO    idle drops
   0x024    OVERFLOW_COUNT    RO    words lost at full FIFOs, all lanes
   0x028    DELTA             RO    bits 15:0 Δ of the last estimate, that of the last burst
                                    whose preamble completed, also one that is aborted or
                                    discarded. 0 after a core reset until the first estimate.
   0x034    DROP_MARK         RW    bits 2:0 M, 1 to 5 (default 1); other values: pslverr
   =======  ================  ====  ==========================================================

Counters are 32 bits, saturate, and clear when their register is written (any
value). Reading or clearing a counter, and reading STATUS or DELTA, needs the
core domain: while it is in reset such an access completes with ``pslverr``.
These accesses complete with ``pslverr`` until the APB side has loaded the
core copy again after the reset, at most 7 APB cycles after ``core_rst_n``
rises (15 while DROP_MARK is not 1 or a DROP_MARK write waits to be sent,
because the mark's command goes first).

CTRL, PREAMBLE_LEN and DROP_MARK are configuration registers. Writes to them
are accepted in any case, also during a core reset. The APB side keeps them
and sends them to the core copy through a handshake, again after every core
reset, before the aligner may search. DROP_MARK goes by a command of its own,
ahead of the others, and only when it was written, when a core reset has
cleared a value other than 1, or when the core shows a mark other than the
register's (specification, Deskew). From release 1.3, while DROP_MARK
is not 1, the command that loads the rest of the configuration goes under a
marked index of its own, and the core loads it only where the index agrees
with its own mark. This changes no register and no
timing that you see from software. A new burst latches P
at its first word, so a PREAMBLE_LEN write under traffic takes effect at the
next burst.

DROP_MARK sets the idle-drop mark M of the aligner (specification, Deskew).
Only bits 2:0 are checked and kept, so a write of 0x9 sets M = 1, while a
write of 0, 6 or 7 in bits 2:0 completes with ``pslverr`` and leaves the
register unchanged. A new value takes effect a few APB cycles after
``apb_pready``, when the core copy is loaded, and reaches the aligner's
thresholds one core cycle later. You can change it while the lanes are
aligned. Alignment is kept and no data word is dropped. DROP_MARK exists in
release 1.1 and later. In release 1.0, 0x034 is unmapped, so an access to it
completes with ``pslverr``.

Reading CTRL, PREAMBLE_LEN or DROP_MARK returns the APB copy. After an APB
reset the APB copy is reloaded from the core copy before ``apb_pready`` is
given to any access. If the core is in reset or not yet loaded at that
time, the APB copy takes the defaults, and the next configuration commands
give them to the core copy too, the mark included.

Where requests meet
-------------------

.. table:: Ordering

   ======================================  ===================================================================
   case                                    outcome
   ======================================  ===================================================================
   SRAM read against write, one address    cannot occur: an entry is read 112 cycles after its write at the
                                           earliest, and the buffer never fills its 128 entries
   idle drop against stall                 a stall wins: a drop needs two entries in every lane
   burst start inside a preamble           the earlier burst is aborted and counted; the new one proceeds
   APB access during core reset            status and counters: ``pslverr``; configuration: accepted, sent
                                           after the reset
   PREAMBLE_LEN write under traffic        the core copy is loaded at most 1 APB cycle after ``apb_pready``, or
                                           6 with a DROP_MARK command ahead of it; a burst whose first word
                                           reaches the aligner after that latches the new P
   DROP_MARK write under traffic           takes effect once the core copy is loaded, a few APB cycles after
                                           ``apb_pready``, and one core cycle later at the aligner; alignment
                                           is kept, and a lower mark drops the next common idles
   DROP_MARK write during core reset       accepted and kept on the APB side, sent after the reset
   core reset shorter than an APB cycle    the core serves the command again with its mark at 1 and, from
   while a configuration command is held   release 1.3, stays unloaded until the mark and the configuration
                                           are sent again, some 20 APB cycles
   APB reset while the core holds another  DROP_MARK reads 1 again, and from release 1.3 the core stays
   mark and is not loaded                  unloaded until the mark 1 and the configuration are sent again
   drop mark change against a drop in      the drop in flight completes; the new thresholds apply to the next
   flight                                  decision
   lane reset during a burst               the burst ends (truncated, or aborted if short); words are
                                           discarded until the first burst start after realignment
   two APB writes to one register          applied in order; the core copy takes the last
   counter clear against an event          a clear and an event of that counter in the same core cycle: the
                                           event counts after the clear
   ======================================  ===================================================================
