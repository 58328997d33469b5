Pianola-BCR specification
=========================

Pianola-BCR recovers the carrier of one upstream port of a coherent PON OLT
receiver. Four die-to-die lanes deliver an equalized 27 GBd dual-polarization
QPSK burst stream, and the block hands the FEC decoder a valid-only stream of
derotated symbols and decoded bit pairs. It is built in ASAP7 at 1.125 GHz
(888.9 ps) as four identical lane partitions (``bcr_lane``, instances
``u_lane0`` to ``u_lane3``, lane 0 at the west) under one top (``bcr_top``).

This document is the specification: sizes, numbers, the signal path to the
bit, clocking, reset, floorplan and budgets. The ports and registers are in
the interface description. Both are the source for the reference model in
``model/`` and the testbench in ``tb/``.

Release 1.1 differs from release 1.0 only in the idle-drop mark, which
becomes the register ``DROP_MARK`` (Deskew, RTL freeze).
Release 1.2 adds spare cells to both levels for metal-only changes and
changes no function (Floorplan, Spare cells).
Release 1.3 is a metal-only change of the top that closes the
short-core-reset window of the configuration link and leaves the register
map unchanged (Deskew).
Release 2.0 gates the clocks of both levels and of the SRAMs to save power
(Clocks, Power). Its function differs from release 1.3's in five points:
clearing ``CTRL.ENABLE`` stops a search, a word lost at a full FIFO clears
the lane's candidate counts, a ``burst_start`` word can be a park candidate
(Deskew), a burst's first word waits in the look-ahead buffer until the
burst is decided (Look-ahead buffer), and every reset of synchronous-reset
flops asserts at a clock edge (Reset).

Sizing
------

``SYMBOLS_PER_LANE`` (S) is the number of symbols per polarization in one lane
word. It is a package parameter (``bcr_pkg``), planned at 6 and accepted from
4 to 6, and it is never overridden at an instance, because the partition is
hardened. The symbol rate is 4.5 GBd times S, and the block delivers 4S
dual-polarization symbols per core cycle. S is set to 4, the accepted value
whose first synthesis came nearest the planned 119,000 cells (121,578 cells:
four partitions of 27,484 and a top of 11,642), so the block carries 18 GBd
per polarization and 16 symbols per cycle.

.. table:: Main sizes at S = 4

   ===================================  ==========  ====================================
   quantity                             value       derivation
   ===================================  ==========  ====================================
   lane word                            128 bits    20S symbol bits and three flags
   FIFO entry                           83 bits     20S + 3
   FIFO depth                           32          7 words of skew, 16-word park time-out, margin (R3)
   look-ahead delay D                   112 cycles  at least, P max 64 + 16 short-burst margin + 32 for the estimate
   look-ahead entries                   128         at most 112 in use (run 22)
   SRAMs                                8           two 128 x 64 per lane, one per half word
   estimate deadline                    40 cycles   from the last preamble word at the earliest lane's pins
   ===================================  ==========  ====================================

Lane word
---------

A lane word holds S symbols for each polarization and three flags. Symbol n
(0 to S-1) of polarization p (0 for X, 1 for Y) takes the ten bits starting at
20n + 10p: I in the lower five bits and Q in the upper five, both in two's
complement. Bit 127 is ``valid``, bit 126 ``burst_start`` and bit 125
``idle``. Bits 124 down to 20S are not used.

.. table:: Word kinds

   ==========  ===========================  =========================================
   kind        flags                        handling
   ==========  ===========================  =========================================
   data        valid = 1, idle = 0          written to the FIFO; carries symbols
   idle        idle = 1                     written to the FIFO; alignment marker, never tracked
   gap         valid = 0, idle = 0          discarded at the FIFO write side
   ==========  ===========================  =========================================

``burst_start`` is read only on a data word, and marks the first word of a
burst. Symbol n of lane k in aligned data word t of a burst is symbol
4S·t + S·k + n of the burst, so lane 0 carries the earliest symbols of each
word. The PHY sends idle words on all four lanes in the same word, at least
once every 2,048 words. Inside a burst, at most 8 consecutive slots may carry
no data word (idle, gap or stall).

Burst framing
-------------

A burst starts with a data word that carries ``burst_start``. Its first P data
words are the preamble; the rest are payload. P is the register
``PREAMBLE_LEN`` (16 to 64 words, default 32), latched for each burst at its
first word.

A burst ends at the first of these events:

- the next ``burst_start``, which also starts the next burst,
- 16 consecutive aligned slots without a data word (``END_GAP_SLOTS``),
- a loss of alignment (see Deskew).

After a loss of alignment, data words are discarded until the first
``burst_start`` after realignment, so the FEC sees the lost burst truncated,
followed by the next burst's ``fec_first``.

A burst is aborted, counted in ``ABORT_COUNT`` and never sent to the FEC when
it has fewer than P + 16 data words, or when a ``burst_start`` arrives inside
its preamble. A burst that arrives while four bursts are already held in the
look-ahead buffer is discarded and counted as aborted. Bursts of at least
P + 16 data words never reach that limit, because four of them span more
entries than the look-ahead buffer ever holds.

Signal path
-----------

Every quantity below is an integer, and the reference model computes it
exactly as written. ``>>>`` is an arithmetic right shift (rounding toward
minus infinity). Angles are binary angles: an 8-bit angle counts 256 units a
turn, a 16-bit phase 65,536 units a turn, and sums wrap modulo the turn.

Angle lookup
~~~~~~~~~~~~

The angle θ of a sample (I, Q), both in -16 to 15, is an 8-bit angle found by
folding to one octant:

1. Take a = abs(I) and b = abs(Q) (0 to 16). If b > a, swap them and note the swap.
2. Look up c = OCTANT[b][a] = round(atan2(b, a) · 256 / 2π), which is 0 to 32;
   OCTANT[0][0] = 0. Rounding is half away from zero.
3. Unfold: if swapped, c = 64 - c. If I < 0, c = 128 - c. If Q < 0,
   c = 256 - c. θ = c mod 256.

The table is written by ``scripts/gen_tables.py``.

Unit vector
~~~~~~~~~~~

U(a) for an 8-bit angle a is the pair (round(127 cos(2πa/256)),
round(127 sin(2πa/256))), each 8-bit signed, rounded half away from zero.
The fourth power of an angle is 4a mod 256.

Frequency estimate (partition ``freq_est``, on the live aligned word)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each preamble data word, each polarization and each n from 1 to S-1,
the partition adds U(4(θn - θn-1) mod 256) to its complex sum (18-bit signed
I and Q). The sum is cleared at the burst's first word, so pairs never span
two words. When the P-th preamble word has been added, the partition
presents the sum with ``fe_valid`` for one cycle. A ``burst_start`` inside the
preamble clears the sum and starts again. The collection ends where the
burst ends, after 16 slots without a data word or at a flush, so data words
outside a burst never complete a short burst's preamble.

Estimate combiner (top ``est_combine``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top adds the four lanes' sums (X, Y, 20-bit signed) and takes
A = ATAN16(X, Y), a 16-bit phase. The per-symbol phase step is
Δ = A >>> 2 (16-bit). Δ enters a four-entry queue that follows burst order.
The combined estimate of a preamble reaches the queue exactly 14 core cycles
after the preamble's last word on the aligned stream (``ESTIMATE_DELAY``).
The framer marks that cycle for every burst whose preamble it counted whole,
and the top takes an estimate into the queue and into ``DELTA`` only then.

ATAN16 is a CORDIC in vectoring mode on 24-bit signed values:

1. If X < 0: X = -X, Y = -Y, z = 32768. Otherwise z = 0.
2. For i = 0 to 13: if Y >= 0, then X, Y, z = X + (Y >>> i), Y - (X >>> i),
   z + T16[i]; otherwise X, Y, z = X - (Y >>> i), Y + (X >>> i), z - T16[i].
   All updates use the values from before the step.
3. A = z mod 65536.

T16[i] = round(atan(2^-i) · 65536 / 2π): 8192, 4836, 2555, 1297, 651, 326, 163,
81, 41, 20, 10, 5, 3, 1.

Frequency ramp
~~~~~~~~~~~~~~

For aligned data word t of a burst (counted from 0 over data words only),
lane k receives ``trk_ramp_base`` = (4S·t + S·k)·Δ mod 65536. Symbol n of that
lane has ramp R = base + n·Δ mod 65536 and the 8-bit ramp r = (R + 128) >> 8
mod 256.

Tracking (partition ``track``, on the buffered word)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each symbol, β = θ - r mod 256 (the ramp-removed angle), and its fourth
power gives U(4β mod 256). The block sum B of a polarization is the sum of
those S vectors (11-bit signed I and Q).

The window sum W of lane k's block is its own B plus its left and right
neighbours' B of the same polarization (13-bit signed). The left neighbour of
lane k is lane k-1 of the same word; that of lane 0 is lane 3 of the previous
data word. The right neighbour of lane k is lane k+1 of the same word; that of
lane 3 is lane 0 of the next data word. A neighbour outside the burst (before
its first word or after its last) counts as zero.

The block phase is φ = arg(-W)/4, an 8-bit angle in -32 to 32:
φ = (ATAN12(-W.I, -W.Q) + 32) >>> 6, where ATAN12 is the CORDIC above on
16-bit values with ten steps, its result z taken as a 12-bit signed phase
(4,096 units a turn) and T12 = 512, 302, 160, 81, 41, 20, 10, 5, 3, 1.
For ATAN12, step 1 sets z = 2048 (half a turn of its 4,096).
For W = 0 the block phase is 0.

Unwrapping compares φ with the previous block's φ of the same polarization
(lane k-1 of the same word, or lane 3 of the previous data word for lane 0).
With d = φ - φprev as a signed difference, the quadrant jump is +1 if
d < -32, -1 if d > 32, and 0 otherwise. The first word of a burst takes 0 as
lane 0's jump. The quadrant offset of lane k is
Ok = (O + jump0 + ... + jumpk) mod 4, where O is the running offset, which
then becomes O + jump0 + ... + jump3 mod 4. O is 0 before a burst's first
word.

Each symbol is derotated by ρ = r + φ + 64·Ok mod 256:

- I' = I·C + Q·S and Q' = Q·C - I·S, with (C, S) = U(ρ),
- the output samples are (I' + 64) >>> 7 and (Q' + 64) >>> 7, saturated to
  6-bit two's complement (-32 to 31),
- the quadrant is q = (θ - ρ mod 256) >> 6.

The bit pair of a symbol is GRAY[(q - qprev) mod 4] with GRAY = 00, 01, 11,
10 for differences 0, 1, 2, 3 (bit 1 is the first bit). qprev is the quadrant
of the symbol before it in the burst: symbol n-1 of the same lane, for n = 0
the last symbol of lane k-1, and for lane 0 that of lane 3 in the previous
data word. The first symbol of a burst takes qprev = 0.

Preamble words are tracked but not sent. The FEC receives every payload word,
with ``fec_first`` on the first.

Slots without data
~~~~~~~~~~~~~~~~~~

Every link between neighbouring blocks (window, previous φ, last quadrant,
running offset, ramp base) advances only on slots that carry a data word. An
idle word or a stall inside a burst leaves the tracking state as it was, and
lane 3's window waits for the next data word or the burst's end.

Data path and pipeline
----------------------

Lane side (partition, ``lane_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input register takes the word from the PHY. The write side discards gaps
and writes data and idle words into a 32-entry flop FIFO, one clock gate per
entry. Each entry stores the 20S symbol bits, ``burst_start``, ``idle`` and
``candidate``. Two kinds of word are candidates for parking, and all four
lanes carry each of them in the same word:

- an idle word, when at least 32 data words were written since the previous
  idle word (``PARK_MIN_RUN``) and at least 31 entries since the previous
  ``burst_start`` word (``PARK_START_GAP``),
- a data word with ``burst_start``, when at least 31 entries were written
  since the previous ``burst_start`` word and at least 64 entries since the
  previous idle candidate (``PARK_QUIET``).

Every count starts at zero after a lane reset or an overflow, so a lane marks
a word only where every lane that saw the same stream without a hole would
mark it too. The write pointer crosses to core and the read pointer back,
each as a 6-bit Gray code through a two-flop synchronizer. A write into a
full FIFO discards the word and raises ``sts_overflow``, which the aligner
takes as a loss of alignment.

.. table:: Clock gates of the lane side

   ========  ==========================  =====  ======================================  ===================================
   domain    bank                        width  enable (the bank must change)           source
   ========  ==========================  =====  ======================================  ===================================
   lane_clk  FIFO entry i, 32 gates      83     a write to entry i                      shallow logic: input register,
                                                                                        write pointer
   ========  ==========================  =====  ======================================  ===================================

The input register, the pointers and the counts run on the free lane clock.

Deskew (partition read side and the top's aligner, ``core_clk``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The search starts only when all four lanes report ``aln_ready``,
``CTRL.ENABLE`` is set and the core copy of the configuration is loaded.
While a lane is not ready or the configuration is not loaded, the aligner
holds all four FIFOs flushed, so words arriving on the lanes that are running
are discarded without an overflow. While ``CTRL.ENABLE`` is clear it leaves
them unread, so arriving words overflow and are counted. Clearing
``CTRL.ENABLE`` stops a search and leaves the FIFOs unread, without a flush.
An aligned link keeps reading until it loses alignment. Once ``CTRL.ENABLE``
is set again, the aligner flushes the FIFOs until no overflow is seen, and
every search starts with a flush, so that the lanes search from empty FIFOs
and the skew alone sets which words they can reach.

In search, each lane reads and discards entries until a candidate is at its
head, and parks there. When all four lanes are parked, the aligner releases
them in the same cycle: each reads its parked word, and from then on all four
FIFOs are read together. If the four are not all parked within 16 cycles of
the first, all four FIFOs are flushed (read pointer set to the synchronized
write pointer) and the search starts again.

Any two candidates on one lane are at least 32 entries apart (an idle after
an idle 33, a ``burst_start`` word after a ``burst_start`` word 32, an idle
after a ``burst_start`` word 32, a ``burst_start`` word after an idle 65).
The skew is at most 7 words and the time-out 16, so two lanes can never park
on different words. Where idle words lie closer together than 33 entries, the
``burst_start`` words serve, so every stream that the requirements allow
aligns once a burst starts at least 31 entries after the previous one. When
the lanes park on a ``burst_start`` word, the release reads it as the burst's
first word, so that burst is delivered whole.

Once aligned, the aligner reads all four lanes whenever every lane holds at
least one entry, and stalls (no word that cycle) otherwise, so the FIFOs drain
completely when writes stop. When the data outrun the core, the aligner drops
a common idle word: it reads the idle and the word after it in the same
cycle, so the fill falls by one. How full the lanes may get before a drop is
set by the drop mark M, the core copy of the register ``DROP_MARK`` (1 to 5,
reset value 1). With in_flight = 1 while a read or a release is in flight and
0 otherwise, the aligner drops when all of these hold:

- every lane's ``aln_level`` is at least in_flight + M + 1,
- all four heads are idle words (the entries after the heads, while a read is
  in flight),
- no drop is in flight.

The aligner keeps the two thresholds in registers, ``drop_level_idle`` =
M + 1 and ``drop_level_busy`` = M + 2, and compares each level with one of
them, which keeps an adder off the decision path. Both registers follow the
core copy of the mark one core cycle later. Data words are never dropped.
Release 1.0 has the constant ``DROP_HIGH_MARK`` = 1 in place of the register,
and release 1.1 at M = 1 behaves exactly as release 1.0.

The mark counts from the fill that alignment leaves in the lagging lane.
While the four lanes are read every cycle, the lagging lane's level register
shows the read in flight plus one entry. The words still in its write-pointer
synchronizer (two ``core_clk`` stages and the level register) are not counted,
so they stay as a reserve that the level never shows. A lane that runs faster
than the core adds to that level one word at a time, and the next common idle
is dropped once every lane shows M words above its steady fill. The first
M - 1 words of gain therefore fill the lanes without a drop, and from then on
drops less stalls equal the words gained. At M = 1 a lane's level can step up
and back by one while its clock edges pass the core's, so a gained word can
give more than one drop, each further drop followed by a stall. At +60 ppm,
the slowest offset of the soak's first seed, a word is gained every 16,700
cycles, so a 40,000-cycle run at M = 1 sees at least two drops.

A lane that sends a gap (no word in a slot) makes the read stall once its
FIFO runs empty, and every other lane is then one word fuller. Once the fill
has reached the mark, drops less stalls equal the words gained less M - 1,
within one word. At M = 1 this is the gain itself, as in release 1.0. Where
the gain never lifts the fill to the mark, no idle is dropped, and drops less
stalls equal the gain less the words still held above the steady fill at the
end.

The buffer covers the worst case. A lane seven words ahead of the lagging one
holds at most 7 + 2 + M words above the synchronizer's reserve of 3 words,
and 3 more words wait in the read pointer's return crossing. At M = 5 that is
20 of the 32 entries. The soak's highest fill, at M = 1, was 14 (Testbench,
Longer benches). At M = 5 it was 15 in the soak and 18 in the directed depth
run, which holds one lane seven words ahead and then behind (run 14).

.. table:: Bounds of the drop mark

   ===========  ========  ===================================================================
   bound        limit     derivation
   ===========  ========  ===================================================================
   drop read    M >= 1    a drop reads two entries, so every level must be at least
                          in_flight + 2: M + 1 >= 2
   FIFO depth   M <= 17   skew 7, synchronizer reserve 3, return crossing 3, read in flight
                          and steady entry 2, and the mark: 7 + 3 + 3 + 2 + M <= 32
   deadline     M <= 5    each step of the mark can add a cycle to the estimate path:
                          36 + (M - 1) <= 40 (Latency)
   ===========  ========  ===================================================================

The deadline is the tighter of the two upper bounds, so ``DROP_MARK`` accepts
1 to 5 and refuses other values.

A new mark takes effect a few APB cycles after the write completes, when the
core has served the mark's own command on the configuration handshake, and
the thresholds follow one core cycle later. After a core reset the core copy
is 1 again, and the APB side sends its value ahead of the rest of the
configuration, so that the aligner does not search with a mark that differs
from the register.

From release 1.3 the configuration command, which loads ``CTRL`` and
``PREAMBLE_LEN`` into the core copy, also tells the core which mark to
expect. While ``DROP_MARK`` holds its default 1 it goes under the plain
index 1, and while the register holds another value, under the marked
index 3. The mark's own command (index 0xD) and the reload and read-back reads
(index 1) are as in release 1.1. The core answers both indices alike,
without an error and with its mark in bits 10:8 of the answer. It loads the
configuration (``CTRL``, ``PREAMBLE_LEN`` and its loaded flag) only where
the index agrees with its own mark, that is the plain index while its mark
is 1 and the marked index while it is not. A command that disagrees leaves
the core as it was. The APB side then sees a mark other than its register's
in the answer and sends the mark and the configuration again, as it does
for an unloaded core. Its reply and abort handling takes both indices as a
configuration command.

The core is therefore never loaded with a mark other than the register's,
and never searches or drops with one. A core reset shorter than an APB
cycle can pass unseen by the APB side while a configuration command is
held, and the core then serves that command again with its mark back at 1.
The marked index disagrees with that mark, so the core stays unloaded and
the aligner does not search until the APB side has sent the mark and the
configuration again (about two commands, some 20 APB cycles). In releases
1.1 and 1.2 the aligner could run at M = 1 for that time. When an APB reset
has put ``DROP_MARK`` back to 1 while the core holds another mark and is
unloaded, the next configuration command goes under the plain index and
disagrees too, and the mark (now 1) and the configuration follow before the
core loads. A core reset on an idle link was already covered in release
1.1, because the mark goes ahead of the configuration.

The change adds no register, clock-domain crossing or synchronizer. The
command bus (request, write, a 4-bit index and 8-bit data, 14 bits) and its
handshake are unchanged, and so is the register map. While ``DROP_MARK`` is
never written, every configuration command goes under index 1 and every
command and cycle is as in release 1.1, so the output is release 1.0's word
for word. Release 1.3 is built in metal alone from spare cells of the top
(Floorplan, Spare cells).

The unit bench of the configuration link counts the core cycles in which
the core is loaded with a mark other than the value that ``DROP_MARK``
returns when it is next read. Its 1713 cases are a 0.4 ns core reset pulse
swept from 0 to 19.75 ns after the request at four phases of the core clock,
a pulse on an idle link, and an APB reset from 0 to 59.25 ns after the
service of the mark's command while the core is unloaded, each at marks 1,
3 and 5.

.. table:: Core cycles loaded with another mark (run 16)

   ==================================  =======  ===========  ===========
   case                                mark     release 1.2  release 1.3
   ==================================  =======  ===========  ===========
   core reset, configuration held      3        7,502        0
   core reset, configuration held      5        7,502        0
   APB reset, core unloaded            3        4,500        0
   APB reset, core unloaded            5        5,355        0
   core reset, idle link               1, 3, 5  0            0
   ==================================  =======  ===========  ===========

A change while aligned, even in mid-burst, flushes nothing and keeps
alignment. A drop in flight completes, and the new
thresholds apply from the next decision. After a lower mark, the next common
idles are dropped until every lane is back within M words of its steady
fill. After a higher mark, no idle is dropped until the lanes have gained
M - 1 words above their steady fill. No data word is dropped at any legal
value, because a drop needs an idle word at all four heads.

Alignment is lost when the heads read together disagree on ``idle``, on an
overflow, on a lane leaving ``aln_ready`` (a lane reset), or on a core reset.
A loss is counted in ``LOSS_COUNT``, ends the current burst, flushes all four
FIFOs and starts a new search. Bursts already complete in the look-ahead
buffer are delivered. An overflow while the lanes are not aligned counts only
in ``OVERFLOW_COUNT``.

The read side and the aligner have no clock gate. Their registers drive the
partition's outputs to the top, belong to a synchronizer or are only a few
bits wide.

Preamble estimate (partition ``freq_est``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The estimate is a five-stage pipeline on the live aligned word: angles,
differences, fourth powers, the word's sum and the burst's sum. A stage loads
only when a word that is taken into the sum (``take``, a burst's first word
or a preamble word) passes through it, so the pipeline holds for the rest of
each burst and between bursts. ``fe_valid`` and ``fe_sum_*`` drive the
partition's outputs and stay as they are.

.. table:: Clock gates of the estimate

   ========  ==========================  =====  ======================================  ===================================
   domain    bank                        width  enable (the bank must change)           source
   ========  ==========================  =====  ======================================  ===================================
   core_clk  ``angle_s1``                48     ``take``                                shallow logic: ``buf_w*`` registers,
                                                                                        ``aln_flush``, ``collecting``
   core_clk  ``diff_s2``                 36     ``take_s1``                             register
   core_clk  ``unit_i_s3``,              96     ``take_s2``                             register
             ``unit_q_s3``
   core_clk  ``word_i_s4``,              22     ``take_s3``                             register
             ``word_q_s4``
   core_clk  ``sum_i``, ``sum_q``        36     ``take_s4``                             register
   ========  ==========================  =====  ======================================  ===================================

Look-ahead buffer (top)
~~~~~~~~~~~~~~~~~~~~~~~

The aligned word of each lane (20S symbol bits) and four flags go to that
lane's two SRAMs (``fakeregfile_128x64``, bits 0 to 63 in the low one and 64
to 127 in the high one) at a common address. The flags are ``data`` (a data
word of a burst that is not discarded), ``first``, ``pre`` (preamble) and
``end`` (this slot ends the previous burst). Only a slot that carries a flag
is written, at the next write address, so slots without data (idle, gap or
stall) take no entry. The entries are read back in order.

An entry falls due D = 112 cycles after its write, and the read side reads
the next entry once it is due. At a burst's first word it also waits until
the burst's queue entry is decided, that is aborted, or accepted (P + 16 data
words seen) with its estimate, and a first word that follows the previous
one within two cycles waits for the queue to move on. The entries that fell
due meanwhile are then read back to back, so the buffer catches up on the
slots without data. D leaves a burst decided before its first word falls due
for every P up to 64, unless slots without data stretch its first P + 16
data words or its preamble. A burst whose P + 16th data word or estimate
comes late, for example because its preamble carries idle words, is
delivered whole all the same, and the only aborts are those of the framing
rule (Burst framing).

The buffer holds the entries written in the last 112 cycles, and more only
while a first word waits past its due time. It held at most 112 entries (run
22), under its 128, so a read and a write never meet on one address and the
write address never reaches an entry that is still to be read. A first word
that still waits when the buffer holds 120 entries is read undecided, and
its burst is sent as slots without data and counted in ``ABORT_COUNT``.
Traffic within this specification never comes so far, but a burst whose
lanes are out of step never gets its estimate and would otherwise hold the
read until the write address laps it.

Each SRAM clock pin (``wclk``, ``rclk``) has a clock gate of its own in the
wrapper ``bcr_sram_128x64``, and the port enables are tied high, so a port
works at exactly the edges that its gate passes. The read data therefore
hold between reads. The partitions use them only on slots with the ``data``
flag, as release 1.3 does.

.. table:: Marks of the look-ahead buffer

   ==============  =====  ==========================================================================
   register        width  content
   ==============  =====  ==========================================================================
   ``slot_used``   128    1 where a slot of the time count was written, so that its entry falls due
                          112 cycles later; written at every pass and cleared by reset
   ``slot_first``  128    1 where the entry holds a burst's first word, at which the read side waits
   ``read_done``   1      the read data belong to an entry read in the cycle before; else the flags
                          read as 0
   ==============  =====  ==========================================================================

Only stored entries are read, and their flags count only after a read, so
the content of a memory that was never written since reset is never taken
for a word. The write data register follows lane 0's read strobe, because a
lane changes ``buf_wdata`` only when it reads an entry, and every slot with
the ``data`` flag carries that strobe.

.. table:: Clock gates of the look-ahead buffer

   ========  ==========================  =====  ======================================  ===================================
   domain    bank                        width  enable (the bank must change)           source
   ========  ==========================  =====  ======================================  ===================================
   core_clk  ``write_data``              320    a lane word was read (lane 0's          partition output register
                                                ``buf_wvalid``)
   core_clk  ``wclk`` of each SRAM,      64     the slot carries a flag                 shallow logic: 4 registers
             8 gates                            (``write_flags`` not 0)
   core_clk  ``rclk`` of each SRAM,      64     an entry is read (``read_slot``)        shallow logic: the read decision
             8 gates
   ========  ==========================  =====  ======================================  ===================================

Burst queue and ramp (top ``burst_ctrl``, ``est_combine``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each burst takes a queue entry at its first word. The entry receives Δ when
the estimate arrives and is marked aborted when the burst is found short. The
entry is popped when the burst's first word is read from the buffer, which
waits until the entry is decided (Look-ahead buffer). If the burst is
aborted, its slots are sent to the partitions as slots without data.
Otherwise the top sends each data slot with Δ and each lane's ramp base. The
estimate's target entry is set when a live burst's preamble completes and
dropped once its estimate is due, or when a new burst takes the entry. A
loss of alignment leaves the target as it is, so a burst accepted before the
loss keeps its estimate.

The combiner's stages load only with an estimate on its way, and the ramp
registers only when a burst is delivered or a data slot advances the ramp.
Each CORDIC stage has one gate for its X, Y, direction and angle registers.
The widths are the registers that synthesis keeps (stage 6 uses only the
sign of its Y).

.. table:: Clock gates of the burst queue and ramp

   ========  ==========================  =====  ======================================  ===================================
   domain    bank                        width  enable (the bank must change)           source
   ========  ==========================  =====  ======================================  ===================================
   core_clk  ``pair_i``, ``pair_q``      76     all four sums presented (``fe_valid``)  shallow logic: partition output
                                                                                        registers
   core_clk  ``fold_*``                  42     ``pair_valid``                          register
   core_clk  ``turn_x``, ``turn_y``,     45     ``fold_valid``                          register
             ``turn_z``
   core_clk  stage 1 to 6 of the CORDIC  60,    the stage's input valid                 register
             (``x_q``, ``y_q``,          58,    (``turn_valid`` or the previous
             ``turn_q``, ``z_q``),       56,    ``valid_q``)
             6 gates                     54,
                                         52,
                                         19
   core_clk  ``sts_delta``               16     ``estimate_strobe`` while the estimate  shallow logic: stage 6 and framer
                                                is due                                  registers
   core_clk  Δ of queue entry e,         16     the estimate goes to entry e, which is  shallow logic: queue registers
             4 gates                            not popped in the same cycle
   core_clk  ``burst_delta``,            34     ``deliver``                             shallow logic: queue registers
             ``ramp_step``,
             ``ramp_step_carry``
   core_clk  ramp base of lane k,        12,    ``deliver`` or ``advance``              shallow logic: queue and flag
             4 gates                     14,                                            registers
                                         13,
                                         14
   ========  ==========================  =====  ======================================  ===================================

Tracking (partition ``track``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracking path carries each buffered word through 17 core stages, from
the SRAM read data to the FEC outputs. Its symbols, the derotation and the
angles of symbols 0 to S-2 matter only for payload words, because only
payload words reach the FEC, so each of those stages loads with the
``payload`` tag that travels beside it. The tags, the block sums, the window
registers, the CORDIC and the jump thresholds run on the free clock, because
they feed ``trk_phi`` and ``trk_jump`` in every cycle. The angles of symbol
S-1 of each polarization (bits 48 to 63 of each angle bus) stay free for the
same reason: their quadrants drive ``trk_qlast``. The first two stages
(``word_s0``, ``word_s1``) are free as well, because the slot control
arrives a cycle after the word. These gates change no output of the
partition in any cycle.

.. table:: Clock gates of the tracking path

   ========  ==========================  =====  ======================================  ===================================
   domain    bank                        width  enable (the bank must change)           source
   ========  ==========================  =====  ======================================  ===================================
   core_clk  ``theta_low_s2``            48     the slot carries a word                 port from a top register
                                                (``trk_slot_data``)
   core_clk  ``word_s2``                 80     a payload word (``trk_slot_data`` and   shallow logic: ports from top
                                                not ``trk_slot_pre``)                   registers
   core_clk  ``beta_low_s3``             48     ``data_s2``                             register
   core_clk  ``word_s3``                 80     ``data_s2`` and not ``pre_s2``          shallow logic: 2 registers
   core_clk  ``pend_word``,              128    a payload word enters (payload tag of   register
             ``pend_beta``                      ``tags_s3``)
   core_clk  ``pend_beta_last``          16     a word enters (valid tag of             register
                                                ``tags_s3``)
   core_clk  wait stage 1                128    the pending payload word is released    shallow logic: 4 registers
             (``g_wait[0]``)                    (``release_pend``, payload tag)
   core_clk  wait stages 2, 3            128    payload tag of the stage before         register
   core_clk  line stages 1 to 5          128    payload tag of the stage before         register
             (``g_line``), 5 gates
   core_clk  ``theta_p0``, ``word_p0``,  192    payload tag of ``line_tags[4]``         register
             ``beta_low_p0``
   core_clk  ``word_p1``,                144    payload tag of ``line_tags[5]``         register
             ``rotation_p1``
   core_clk  ``quadrant_j3``,            112    payload tag of ``tags_j2``              register
             ``sample_i_j3``,
             ``sample_q_j3``
   core_clk  derotation look-up, each    26     payload tag of ``tags_p1``              register
             of 8 ``track_derotate``
   core_clk  derotation products, each   30     payload tag of ``tags_j0``              register
             of 8
   core_clk  derotation outputs, each    12     payload tag of ``tags_j1``              register
             of 8
   ========  ==========================  =====  ======================================  ===================================

Tracking exchange (top ``window_xchg``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top returns to each lane its neighbours' block sums, the previous block's
φ and the previous quadrant, in ring order, and closes the quadrant-offset
loop. The timing of each link is given in the interface description.

Each register of the exchange loads on its own strobe from lane 0. The
running offset (4 bits) stays on the free clock, so no gate touches the
quadrant loop.

.. table:: Clock gates of the tracking exchange

   ========  ==========================  =====  ======================================  ===================================
   domain    bank                        width  enable (the bank must change)           source
   ========  ==========================  =====  ======================================  ===================================
   core_clk  ``pending``                 176    a block sum (``bsum_valid[0]``)         partition output register
   core_clk  ``presented``,              266    a block sum or a burst end              shallow logic: partition output
             ``presented_left``,                (``bsum_strobe``)                       registers
             ``presented_right``,
             ``pending_valid``,
             ``pending_first``
   core_clk  ``phi_prev``,               80     ``phi_valid[0]``                        partition output register
             ``last_lane_phi``
   core_clk  ``qprev``,                  20     ``qlast_valid[0]``                      partition output register
             ``last_lane_quadrant``
   ========  ==========================  =====  ======================================  ===================================

FEC output (top ``fec_out``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register stage along the north edge drives ``fec_valid``, ``fec_first`` and
the 4S symbols. Its 449 registers are not gated, because they drive the
block's ports within a tight insertion budget (Clock trees).

Configuration and counters (top ``apb_core_if``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core side of the APB link keeps the core copy of the configuration, the
answer to each command and the five event counters. Each counter has a gate
for its lower half, which moves with its events, and one for its upper half,
which moves with a carry, a clear or the saturation.

.. table:: Clock gates of the configuration and counters

   ========  ==========================  =====  ======================================  ===================================
   domain    bank                        width  enable (the bank must change)           source
   ========  ==========================  =====  ======================================  ===================================
   core_clk  lower half of counter i,    16     an event of counter i or a clear        shallow logic: event registers,
             5 gates                                                                    command decode
   core_clk  upper half of counter i,    16     a carry (``pending``), a clear or the   shallow logic: counter registers
             5 gates                            saturation
   core_clk  ``link_err``,               33     a command is served (``serve``)         shallow logic: command registers
             ``link_rdata``
   core_clk  ``cfg_enable``,             9      a configuration command that agrees     shallow logic: command registers
             ``cfg_preamble_len``,              with the core's mark
             ``cfg_loaded``
   ========  ==========================  =====  ======================================  ===================================

The mark (``cfg_drop_mark``, 3 bits) and the APB side stay on their free
clocks.

Latency
-------

.. table:: Frequency estimate deadline (core cycles)

   ==================================================================  ======
   stage                                                               cycles
   ==================================================================  ======
   lane pins, input register and FIFO write                            2
   Gray pointer crossing and first read                                4
   deskew margin and read register                                     3
   angle lookup, differential product, accumulate, output register 6
   four-lane sum                                                       2
   arctangent and scaling                                              10
   to the partitions                                                   2
   total from the latest lane                                          29
   total from the earliest lane, seven words earlier                   36
   ==================================================================  ======

The deadline is 40 cycles from the last preamble word at the earliest lane's
pins. No stage may be added to this path. The look-ahead delay D = 112
leaves the estimate ready before a burst's first word falls due, for every
P up to 64, while the preamble carries no slot without data. Otherwise the
first word waits for the burst's decision, so the FEC output of a burst
starts at the later of its first word's due time and its decision
(Look-ahead buffer).

The deskew margin in the table holds at M = 1. Each step of the drop mark
above 1 can leave one more word ahead of the last preamble word in the
lagging lane, and so adds up to one cycle. The total from the earliest lane
is then 36 + (M - 1) cycles, at most 40 at M = 5. Run 12 measured at most
28.5 cycles at M = 1, and 27.7 cycles with lanes 2% fast so that the FIFOs
stand at the mark. Run 14 measured 32.16 cycles at M = 5 with the FIFOs
held at the mark, 3.95 cycles more than the same run at M = 1.

Floorplan
---------

The outline is a rectangle about 1.1 times as wide as tall. The four
partitions sit in a row 4 µm above the south die edge, lane 0 at the west,
with channels of at most 12 µm. The top band above them holds the eight SRAMs
and the top logic. Above each partition the lane's two SRAMs stand side by
side, the west one mirrored, so that their pin edges (M4) face a channel
between them, and the partition's ``buf_`` pins sit under that channel. The
SRAMs stand 3.24 µm above the partitions, so that the routes from their
lowest pins and from the ``buf_`` pins have room to turn into the channel
(run 10). The
estimate combiner, window exchange and quadrant adder sit at the middle of
the band, the burst controller next to them, the APB registers at the west
end, and the FEC output registers along the north edge.

Inside a partition, the lane pins are on the south edge and the FIFO is
placed by it; the tracking path is placed by the north edge, under the top's
window exchange. The north pins are on M3 and M5, in the order of the top's
units above them, and keep clear of the supply straps that reach the edge
(Power). The partition routes on M1 to M5; the top routes over the
partitions on M6 and M7.

The exact outline is set from the first synthesis and recorded in the run
records; it joins the limits at RTL freeze.

Spare cells
~~~~~~~~~~~

Release 1.2 puts spare cells into both levels, so that a fix after the base
masks can be made in metal alone. They are inserted into the routed
partition of release 1.0 and the routed top of release 1.1, with every cell
of those layouts locked where it stands (``flow/spare.tcl``). The plan below
is derived in ``scripts/spare_plan.py``, which writes the cluster sites
(``flow/spare/LEVEL.tcl``) and the sign-off goals of each spare level from
the start layout; ``make spare-plan-check`` keeps both up to date.

.. table:: One spare cluster (18 cells)

   ==========  ======================  ========  ==================================
   function    cell                    count     inputs tied to
   ==========  ======================  ========  ==================================
   inv1        ``INVx1``               1         tie-high
   inv4        ``INVx4``               1         tie-high
   buf2        ``BUFx2``               1         tie-high
   buf4        ``BUFx4``               1         tie-high
   nand2       ``NAND2x1``             1         tie-high
   nor2        ``NOR2x1``              1         tie-low
   and2        ``AND2x2``              1         tie-high
   or2         ``OR2x2``               1         tie-low
   aoi21       ``AOI21x1``             1         tie-high
   oai21       ``OAI21x1``             1         tie-high
   ao22        ``AO22x1`` (a mux)      1         tie-low
   xor2        ``XOR2x1``              1         tie-low
   xnor2       ``XNOR2x1``             1         tie-low
   icg         ``ICGx1`` clock gate    1         tie-low (CLK, ENA, SE)
   dff0, dff1  ``SDFHx1`` scan flop    2         tie-low (CLK, D, SI, SE)
   tiehi       ``TIEHIx1``             1         drives 14 inputs
   tielo       ``TIELOx1``             1         drives 23 inputs
   ==========  ======================  ========  ==================================

Each cluster takes the threshold flavour that most of the standard cells
within 10 µm of its target have (RVT where none is found), and SLVT in the
clusters beside the tightest logic. Names are ``spare_<cluster>_<function>``,
such as ``spare_c10_buf2``.

The mix was checked on paper by mapping a register bit onto one cluster.
Release 1.3 has since built a fix from the spares of the top:

* A register bit with synchronous reset and enable, as every functional
  register of the design is built: ``dff0`` holds the bit (SI from the
  chain, SE on ``scan_en``, the clock from an ungated leaf); ``inv1`` turns
  its QN into Q; ``inv4`` makes the inverted enable; ``ao22`` chooses
  between the new value and Q; ``and2`` clears it while the reset is
  active. Five cells.
* The fix of release 1.1's short-core-reset window (Deskew), as built in
  release 1.3. It uses five spares of the top (three ``or2``, one ``xor2``
  and one ``ao22``), no flop, clock gate or tie cell, and moves four pins of
  existing cells onto new nets. On the core side two ``or2`` form the
  condition that the core's mark is other than 1 from the outputs of the
  mark register, ``xor2`` compares it with bit 1 of the command index, and
  the third ``or2`` gates the configuration decode into the load. On the
  APB side ``ao22`` sets bit 1 of the link index when the configuration
  goes out while the mark is not 1. The index decodes of both sides ignore
  bit 1, each by moving one input onto a net that its gate already has.

The partition's spares are untouched. The top used 5 of the 1,494 spares in
its 83 clusters, two cells from ``c02`` and one each from ``c04``, ``c56``
and ``c57``, and the rest stay for repair buffers or further changes.
The mix was not changed.

Density. Every placed standard cell of a level is within 20 µm, Manhattan,
of every cell of at least one whole cluster. The clusters' targets stand on
a checkerboard of 15 µm pitch (every other point of a 15 µm grid), where no
point of the core is more than 15 µm from a target. A cluster's 18 cells
spread a few microns round it, which leaves the rest of the 20 µm. A target
is skipped where no cell is within 20 µm of it or a cluster already stands
within 7.5 µm. Cells that the lattice leaves out of reach, where clusters
had to move, get clusters of their own; neither level needed one. The
tightest logic gets SLVT clusters of its own before the lattice is laid,
one for each 400 µm² of its bounding box, at most four, at k-means centres
of its cells: the partition's tracking (``u_track``), and the top's
quadrant adder (the cells on the partitions' ``trk_qoffset`` pins) and
aligner (``u_burst_ctrl.u_aligner``).

The setup cost of a spare used at the reach limit was measured on the
routed spare databases (``make spare-trial``, ``flow/spare_trial.tcl``):
the worst register endpoint among the 50 worst of each level that has a
spare ``buf2`` 18 to 20 µm away was rewired through that buffer, the net
routed incrementally and extracted, and the endpoint timed at SS. The
partition's ``u_freq_est.angle_s1[0][0][4]`` lost 71.7 ps through
``spare_c10_buf2`` at 18.3 µm; the top's
``u_est_combine.g_stage[2].y_q[18]`` lost 64.3 ps through
``spare_c68_buf2`` at 19.0 µm (both RVT, run 15). Both exceed the tightest
setup slack of their levels at SS on the same extraction (+23.9 ps in the
partition, +51.4 ps in the top; +29.8 ps and +55.4 ps at sign-off), so a metal-only fix on those paths uses the nearer SLVT clusters
beside them, or takes its cell from a path with that much slack to spare.

Places. Clusters take free sites of the core rows, with the fill taken out
and put back after them. They are never placed under a macro or in its
1.08 µm halo, over a partition, or within 5 µm of the partition's lane
reset synchronizer (``u_lane_rx.u_reset_sync``) and the cells and wires of
its net from ``lane_rst_n``, whose shift-mode removal slack at FF is a few
tenths of a picosecond (Reset). A cluster whose target is blocked or full
takes the nearest free sites; the distance that it moved is written beside
it in ``flow/spare/LEVEL.tcl``, at most 12.1 µm in the partition (``c05``
at the south edge) and 20.9 µm in the top (``c40``). The plan does not see
the power straps over the rows, so the detailed placer moves a spare that
lands under one to the nearest legal site; coverage is measured after
that.

Ties. Every input of a spare is tied by its own cluster's tie cells: the
inputs of the inverters, buffers, ``nand2``, ``and2``, ``aoi21`` and
``oai21`` high, every other input low, the flops' D, SI, SE and clock and
the clock gate's clock, enable and test enable among them. No spare output
is connected. The spare flops are therefore off the scan chains and
untested while unused. Each cluster has two tie nets,
``spare_<cluster>_high`` and ``spare_<cluster>_low``.

A metal-only change may change the metal and via layers that the level
routes, M1 to M5 and V1 to V4 in the partition and M1 to M7 and V1 to V6 in
the top, and none of the base layers; it cuts a spare's inputs off its tie
net and connects its output. A spare flop takes its clock from an ungated
leaf net of its domain, or from the cluster's clock gate fed by such a
leaf, and never from a gated net of the partition's FIFO entries, which
clock only on their entry's writes. It joins a scan chain by taking SI from
a chain flop's output and giving its QN to the next flop's SI, which adds
one inversion to that chain, with SE on ``scan_en``; the chain table is
written again. The distance of each cluster to the nearest ungated leaf of
each clock is in the hand-off's spare table.

.. table:: Spares in each level and in the whole block (run 15, leakage at TT)

   ============  ========  ======  ======================  =====  ==========
   level         clusters  spares  cells of the level      share  leakage
   ============  ========  ======  ======================  =====  ==========
   partition     37        666     32,637                  2.0%   1.22 µW
   top           83        1,494   20,065                  7.4%   2.00 µW
   whole block   231       4,158   150,613                 2.8%   6.89 µW
   ============  ========  ======  ======================  =====  ==========

The counts of the levels are the standard cells of each spare layout,
without fill, taps and end caps; the whole block counts four partitions and
the top. The top's share is larger because its logic is spread thinly over
the band above the partitions and each cluster must reach every cell in its
20 µm. In the partition 576 spares are RVT, 18 LVT and 72 SLVT; in the top
1,296, 90 and 108.

Clock trees
-----------

``core_clk`` enters at the northeast corner and runs along the top band on M6
and M7 to a tap near the middle, from which balanced branches reach the four
partition pins and the top's flops and SRAMs. The SRAM clock pins hang on the
register tree.

.. table:: Clock tree budgets

   ====================================================  ===========
   item                                                  limit
   ====================================================  ===========
   core_clk insertion, corner pin to any register        600 ps
   core_clk insertion at the FEC output registers        280 ps
   core_clk insertion at any other register              380 ps
   core_clk skew across top and partitions               100 ps
   core_clk insertion inside a partition, from its pin   180 ps
   lane_clk insertion inside a partition                 350 ps
   lane_clk skew inside a partition                      80 ps
   Gray pointer bit to its first synchronizer flop       700 ps
   Gray pointer bit-to-bit skew                          150 ps
   ====================================================  ===========

The FEC output delay of 445 ps counts from ``core_clk`` at the corner pin, so
889 - 445 - 25 = 419 ps remain for insertion, clock-to-output and the route to
the pin. With about 120 ps from register to pin, insertion at the FEC
registers must stay under about 300 ps, so it is capped at 280 ps. The rest of
the tree may reach 380 ps, within the 100 ps skew. Of that, the partition's
own core tree takes at most 180 ps, and the top's tree to each partition pin
at most 200 ps.

Timing budgets
--------------

.. table:: Budgets at SS

   ==========================================  ===============================================
   path                                        estimate
   ==========================================  ===============================================
   quadrant loop: jump flop to the adder and   clock-to-output 124, setup 45, wire and
   back to every partition                     repeaters 250, adder 60, uncertainty 25,
                                               OCV 25, skew up to 100: 630 to 700 of 889 ps
   partition to SRAM write                     about 150 ps
   SRAM read to partition                      218 ps clock-to-output with 10% derate, about 320 ps
   FEC output (445 ps output delay)            register to pin about 120 ps
   lane input (355 ps input delay)             about 500 ps inside the partition
   ==========================================  ===============================================

The quadrant loop is the tightest path and is read first at every placement.

Power
-----

The supply is 0.7 V. Each level may drop 1.5% of it (10.5 mV) on each rail,
so the two together stay within 3%. The static analysis counts each
partition at its own run's power, each SRAM at its Liberty power plus the
6 mW that the limits add, and the top's cells at the workload's activity.

.. table:: Power by part, at the workload

   ==================  ============  =========  ==================  ==============
   part                area          power      density             current
   ==================  ============  =========  ==================  ==============
   partition, each     8,930 um2     18.1 mW    2.0 W/mm2           25.9 mA
   SRAM, each          281 um2       12.2 mW    43 W/mm2            17.5 mA
   the top's cells     18,500 um2    10.1 mW    0.5 W/mm2           14.4 mA
   block               56,466 um2    181 mW     3.2 W/mm2           258 mA
   ==================  ============  =========  ==================  ==============

The analysis loads a partition at mid-height on each of its supply pins.
The current of a pin therefore runs along the pin from its middle to the
nearest M6 strap of the top, and that stub sets the pins' width. Five pins
a net share a partition's 25.9 mA, so each takes 5.2 mA. With M6 straps
2.7 um apart the stub is at most 1.35 um long each way, and a 0.984 um pin
(0.47 ohm a square) drops about 1.7 mV along it. The top's M7 straps stand
over the pins, so each pin rises straight through M6 to M7 with no current
sideways in M6. The chip feeds the M7 straps every 10.8 um, which leaves at
most 5.4 um of M7 (0.74 ohm/um) between a pin's middle and a feed point.

.. table:: Grid by layer

   ======  =======================================  ==================================================
   layer   partition                                top
   ======  =======================================  ==================================================
   M1, M2  rails on every row                       rails on every row
   M3      0.090 um every 10.8 um                   none
   M5      0.984 um every 9.72 um, to the           0.120 um every 9.72 um over the partitions' pins
           outline; the supply pins                 and landing on their ends, a second set 2.43 um
                                                    over, and 0.504 um every 2.88 um over each SRAM
   M6      none                                     0.288 um every 2.7 um
   M7      none                                     0.544 um every 9.72 um over the partitions' pins;
                                                    the block's supply pins
   ======  =======================================  ==================================================

Pitches are from one strap of a net to the next of the same net. The
partitions sit 58.32 um apart, six times the 9.72 um grid, so the grid of
the top meets the pins of all four. The drop measured before and after
this grid, and its split by layer, is in runs 10 and 11: 0.92% on VDD and
1.22% on VSS at the top, 1.20% and 0.83% in the partition.

The block is fed where the chip's M8 straps cross its M7 straps, every
10.8 um along each strap: 525 points on each rail, about 0.5 mA each on
average. The integration notes give the positions and the largest current
at a point.

Release 2.0 gates the clocks of registers and SRAM ports that hold (Clocks).
Of the workload's 2,501 core cycles only about 1,804 slots carry a word, and
release 1.3 clocks every register and SRAM port in all of them. The figures
below are taken over the whole workload run, in functional mode at TT.

.. table:: Power budget of release 2.0

   ==============================  ===========  ============
   part                            release 1.3  release 2.0
   ==============================  ===========  ============
   partition, each                 18.13 mW     16.7 mW max
   of which registers              9.2 mW
   of which clock tree             2.9 mW
   block                           180.66 mW    162.6 mW max
   of which the eight SRAMs        97.6 mW
   ==============================  ===========  ============

An RTL run of the workload with a counter on every clock gate gives the
clock edges below, as a share of release 1.3's, which clocks every register
and port in all 2,501 cycles. The power itself is measured by the
sign-off's power check on the layouts of release 2.0.

.. table:: Clock edges over the workload, against release 1.3

   ========================================  ==========  =====
   part                                      registers   edges
   ========================================  ==========  =====
   partition, every core register            4,146       76.5%
   of which the estimate's gated registers   238         4.7%
   of which the tracking's gated registers   2,416       69.0%
   top, every core register                  2,530       59.6%
   SRAM ports, write and read alike          16 ports    72.9%
   ========================================  ==========  =====


Where the power goes
~~~~~~~~~~~~~~~~~~~~

The power check runs the bench's workload (``+test=workload``, 2,501 core
cycles or 2,224.17 ns) on the routed netlist at TT in functional mode, with
activity from a simulation without cell delays. The top counts each
partition at the power of the partition's own whole run, and each SRAM at
its Liberty power plus the 6 mW that the limits add. The figures below are
release 1.3's, from the sign-off's power check of ``bcr_lane_spare`` and
``bcr_top_metal`` in run 16 and the side runs of run 17;
``scripts/power_breakdown.py`` (``make power-tables``) repeats them from a
run folder.

.. table:: Power by kind at release 1.3, whole workload (mW)

   ==============  =========  ======  ===================================
   kind            partition  block   contents
   ==============  =========  ======  ===================================
   internal        12.16      54.70   cells and SRAMs
   switching       5.90       4.35    cells and SRAMs
   leakage         0.07       1.06    cells and SRAMs
   clock           2.89       2.47    clock tree cells
   sequential      9.24       4.50    flops and clock gates
   combinational   6.00       3.43    logic
   macro           0          170.25  partitions, SRAMs and their adder
   power_mw        18.14      180.66  clock + sequential + combinational
                                      + macro
   ==============  =========  ======  ===================================

The SRAM's Liberty charges 1.345 pJ on every edge of ``wclk`` and of
``rclk`` and next to nothing on its other pins, so each SRAM draws 6.05 mW
whether or not its enables are high. Only a gated clock pin lowers it. The
6 mW adder of the limits stays at 48 mW for the eight, whatever the design
does.

Synthesis keeps the RTL hierarchy in the names of registers and gates.
Every other cell is given to the units of the registers that its fan-out
reaches (split evenly where it reaches several), or, where it reaches
only ports, of the registers that drive it. Cells that drive clock nets
are the clock tree. Nothing is left over.

.. table:: Power by unit at release 1.3, whole workload (mW)

   ============================  ======  ==========================  ======
   partition                     mW      block                       mW
   ============================  ======  ==========================  ======
   ``track``, own registers      7.18    four partitions             72.55
   and logic
   clock tree                    2.87    SRAMs, Liberty              49.71
   ``track_derotate``            2.67    SRAMs, limits' adder        48.00
   ``track_atan12``              1.50    clock tree                  2.47
   ``lane_rx`` FIFO entries      1.19    ``window_xchg``             2.40
   ``freq_est``                  1.05    ``fec_out``                 1.83
   ``lane_deskew``               1.03    ``lookahead_buf`` logic     1.55
   ``lane_rx``, other            0.65    ``est_combine``             0.86
                                         ``apb_core_if``             0.47
                                         ``burst_reader``            0.45
                                         the rest                    0.37
   total                         18.14   total                       180.66
   ============================  ======  ==========================  ======

The workload aligns the lanes, sends three bursts of 600 words back to
back and a short aborted one, and then reads the counters. Its power is
also measured over three windows, by side runs of the power check with
only ``from_ns`` and ``to_ns`` added (``make power-windows``). A slot
carries a word when the look-ahead buffer writes it with its data flag
(``tests/run_workload_slots.sh``).

.. table:: Workload windows and release 1.3's power in them (run 17)

   ========  =======  ========  =====  ========  =========  =======
   window    from ns  to ns     slots  no word   partition  block
                                       written   mW         mW
   ========  =======  ========  =====  ========  =========  =======
   start-up  0        169.3     189    189       11.04      175.86
   burst     169.3    1892.0    1,938  134       20.45      182.00
   tail      1892.0   2224.17   374    374       10.48      176.47
   whole     0        2224.17   2,501  697       18.14      180.66
   ========  =======  ========  =====  ========  =========  =======

The burst window runs from the first word written into the look-ahead
buffer to the last payload word at the FEC output. Its 134 slots without
a word are the three idle words, the slot before the first word and the
130 slots in which the buffer drains after the last write. Note that a
window on the top does not change the partitions' share, which the top
takes from the partition's whole run. With each partition at its own
window's power the block draws 147.5, 191.2 and 145.9 mW in the three
windows.

Outside the bursts the partition still draws about half of its burst
power, because its core registers load in every cycle and its tree runs
on, and each SRAM draws its full clock pin power. That is where release
2.0 recovers power.

.. table:: Recovery plan by unit (estimates from run 17's breakdown)

   ================================  ======================================  ==========
   unit                              what is gated                           saving mW
   ================================  ======================================  ==========
   SRAM ``wclk``, 8 pins             clocked only for a slot that carries    6.7
                                     a word
   SRAM ``rclk``, 8 pins             clocked only when the slot read holds   6.7
                                     a word, from per-slot flags in
                                     registers
   ``track`` and its derotation      banks that load with the buffered       1.9 each
   and arctangent, ``freq_est``,     word, the estimator outside the         partition
   ``lane_deskew``                   preamble, block results between block
                                     ends, with their leaf buffers
   top logic                         ``window_xchg``, ``est_combine``,       about 1
                                     ``burst_reader``, the look-ahead
                                     buffer's registers, configuration
                                     and counters
   ================================  ======================================  ==========

These estimates take 85% of a unit's idle power as stopped by its gate,
and would bring the partition to about 16.3 mW (target 16.7 mW) and the
block to about 159 mW (target 162.6 mW), both over the whole workload.
Under back-to-back bursts only the registers that hold save, so the burst
window gains little, and release 2.0 must not draw more there than release
1.3 (20.45 and 182.00 mW).



Power of release 2.0
~~~~~~~~~~~~~~~~~~~~

The tables below are from release 2.0's signed-off layouts (run 23, a
clean ``make signoff`` of commit c1d563b) and the side runs made on them
(run 24). Release 2.0's workload takes 2,506 core cycles (2,229.17 ns),
five more than release 1.3's, since its APB reset's stage starts every
search 6 core cycles later, so its windows are those of release 1.3
moved by 6 cycles: start-up to 174.6 ns, burst to 1,897.3 ns and the tail
to the end. The burst window again holds 1,938 slots, 134 of them without
a word written. The side runs are those of ``make power-windows`` on
``bcr_lane_v2`` and ``bcr_top_v2``; the whole-run figures are the
sign-off's own power check. Both levels meet their goals over the whole
workload and draw less than release 1.3 in every window.

.. table:: Power of both releases by window (mW)

   ========================  =========  =======  =======  =======
   figure                    start-up   burst    tail     whole
   ========================  =========  =======  =======  =======
   partition, release 1.3    11.04      20.45    10.48    18.14
   partition, release 2.0    6.27       19.89    5.23     16.65
   block, release 1.3        175.86     182.00   176.47   180.66
   block, release 2.0        123.54     171.99   119.01   160.31
   ========================  =========  =======  =======  =======

The block's rows count the partitions at their whole runs' power, as the
power check does. With each partition at its own window's power, release
2.0's block draws 82.0, 184.9 and 73.3 mW (release 1.3: 147.5, 191.2 and
145.9 mW).

.. table:: Partition by kind and by unit, whole workload (mW)

   ====================  ===========  ===========
   figure                release 1.3  release 2.0
   ====================  ===========  ===========
   internal              12.16        10.63
   switching             5.90         5.98
   leakage               0.07         0.04
   clock                 2.89         2.66
   sequential            9.24         8.00
   combinational         6.00         5.99
   ``track``             7.18         6.79
   clock tree            2.87         2.56
   ``track_derotate``    2.67         2.66
   ``track_atan12``      1.50         1.53
   FIFO entries          1.19         1.24
   ``lane_deskew``       1.03         0.85
   ``freq_est``          1.05         0.51
   ``lane_rx``, other    0.65         0.52
   ====================  ===========  ===========

``lane_rx``, other holds the rest of ``lane_rx`` with the synchronizers of
both receiving units, the boundary registers and the spare cells. The
partition's hold stage swaps cells with setup slack to slower threshold
flavours, which lowers its leakage from 0.07 to 0.04 mW; the switching and ``track`` figures
stand on release 2.0's own stimulus, which the later search changes
(the locked bench draws the bursts from a random generator in time).

.. table:: Block by kind and by unit, whole workload (mW)

   ============================  ===========  ===========
   figure                        release 1.3  release 2.0
   ============================  ===========  ===========
   internal                      54.70        40.60
   switching                     4.35         4.03
   leakage                       1.06         1.06
   clock                         2.47         2.17
   sequential                    4.50         3.61
   combinational                 3.43         3.43
   macro                         170.25       151.10
   four partitions               72.55        66.61
   SRAMs, Liberty                49.71        36.49
   SRAMs, limits' adder          48.00        48.00
   ``window_xchg``               2.40         2.03
   clock tree                    2.47         2.09
   ``fec_out``                   1.83         1.75
   ``lookahead_buf`` logic       1.55         2.06
   ``est_combine``               0.86         0.12
   ``apb_core_if``               0.47         0.21
   ``burst_reader``              0.45         0.36
   the rest                      0.37         0.58
   ============================  ===========  ===========

At the block the eight SRAMs' Liberty power falls from 49.71 mW to
36.49 mW, since each clock pin toggles only for the 1,822 of 2,506 slots that
carry a word or fall in reset (``tests/run_gate_activity.sh``), and the
partitions give 4 x 1.49 mW.

Clocks
------

.. table:: Clocks

   =============  ==============  ===========  ============================================
   clock          period          entry        notes
   =============  ==============  ===========  ============================================
   core_clk       888.9 ps        northeast    reference; tree to the partitions and top
   lane_clk0-3    888.8 ps        south edge   +100 ppm worst case; asynchronous to all
   apb_clk        5 ns            west edge    asynchronous
   (shift)        10 ns           as above     every clock in scan shift mode
   =============  ==============  ===========  ============================================

The modes are ``func`` and ``shift`` (every clock at 100 MHz, ``scan_en`` = 1,
``test_mode`` = 1).

Clock gates
~~~~~~~~~~~

Registers that hold most of the time, and the SRAMs' ports, take their clock
through a clock gate. Every gate is an instance of ``bcr_clock_gate`` (one
``ICGx1`` cell), and synthesis infers none. A gate drives one bank of at
least 8 bits whose registers share an enable, and sits in the module that
holds the bank. The tables in Data path and pipeline list every gate with
its bank, width and enable.

The rules below hold for every gate:

- The enable is the condition under which the bank must change. It is also
  forced on while the reset that the bank's own registers see is asserted,
  so that every gated register resets synchronously like the others.
- The enable comes from a register, or from a few gates after registers or
  after a partition port driven by a register of the other level. It never
  comes from the end of a long path such as the quadrant loop, because it is
  timed against the gate's clock pin, which is earlier in the tree than the
  bank.
- The test enable is the level's ``scan_en``, so shift mode clocks every
  register.
- No gate is placed on a synchronizer, a reset synchronizer, the destination
  of a Gray pointer, or a bank that drives an output port of its level.

In the partition the core gates change no output in any cycle: for the same
inputs, every output equals that of the same logic without gates. A bank
that must hold between loads (the estimate's sums, the pending word's last
angles, the exchange, the queue, the ramp and the counters) changes the
function if its gate is stuck open. A pipeline stage that only carries a
word onward does not, because the stage after it takes the word only with
the same tag.

.. table:: Clock gates by level (release 2.0)

   =========  ========  =====  ===============  =========  =====
   level      domain    gates  gated registers  registers  share
   =========  ========  =====  ===============  =========  =====
   partition  lane_clk  32     2,656            2,772      96%
   partition  core_clk  46     2,654            4,146      64%
   top        core_clk  36     1,693            2,530      67%
   top        apb_clk   0      0                104        0%
   top        SRAM      16     16 ports         16 ports
   =========  ========  =====  ===============  =========  =====

The registers are those that synthesis keeps, without the synchronizer
flops. The top's register count includes the 128 slot marks of the
look-ahead buffer. You can check that synthesis inferred no gate: the
netlist of each level holds as many ``ICGx1`` cells as the RTL has
``bcr_clock_gate`` instances (78 in the partition, 52 in the top), and its
register record names the gate in front of each gated register.

The clock trees are balanced through the gates, which makes every
``core_clk`` register of release 2.0 about 45 ps later than release 1.3's.
Each SRAM clock pin keeps its own gate with a ``BUFx12f`` buffer beside the
pin. The clock tree stage takes the gate's clock input off the tree before
the tree is built, and afterwards hangs it on the ungated tree net within
100 um of the pin that brings the pin closest to the median arrival of the
top's registers. The FEC output registers are asked for 52 ps ahead of the
tree (20 ps at release 1.3), so that they stay within their 280 ps for the
445 ps output delay: they stand 233.6 to 244.6 ps at SS, about 40 ps
before the mean arrival of the top's registers, and the top's sign-off
configuration lists them as clocked apart for its port skew, with their
output slack at SS reported by the own clock check (+164.0 ps, run 20).
The gates stand in the RTL and the netlist as ``ICGx1`` of the regular
flavour; the clock tree stage takes them in the super-low flavour of the
same footprint, which shortens each gated branch and brings the
partition's ``core_clk`` insertion to 155.6 to 174.4 ps, under its own
180 ps (run 20). A hold ECO stage on the routed layout of each level
repairs hold at FF to +5 ps with a margin (partition +10.2 ps, top
+18.7 ps at the flow's extraction). The settings that differ from release
1.3's are in ``flow/release_2_0/``.

Reset
-----

Every functional flop has a synchronous reset behind a reset synchronizer of
its domain, because ASAP7 has no scan flop with an asynchronous reset. Only
the synchronizer flops are reset asynchronously, and they stay out of the scan
chains.

Every reset that feeds synchronous-reset flops asserts and releases at a
clock edge. Its synchronizer asserts asynchronously and releases through two
flops, and at least one plain register stage of the same domain follows it
before any synchronous-reset flop:

- the core reset, three ``core_clk`` stages before the top's logic and
  before each partition's logic, the partition's third stage at its
  boundary,
- the APB reset, one ``apb_clk`` stage in ``bcr_top`` before the APB
  registers,
- the lane side, one ``lane_clk`` stage after its synchronizer in
  ``lane_rx``,
- the partition's read side, one ``core_clk`` stage after its synchronizer
  of ``lane_up`` in ``lane_deskew``.

The asynchronous-reset flops (the synchronizers themselves and the pointer
synchronizers) take the synchronizer output directly.

The APB registers take the reset one ``apb_clk`` edge after the pin falls,
so ``bcr_top`` gates ``apb_pready`` and ``apb_pslverr`` with the APB
synchronizer's second stage, which clears with the pin. A transfer that
the registers take in that edge therefore never completes during the
reset, and the master holds it until the configuration is reloaded.

.. table:: Reset of one domain alone

   ==============  ===============================================================================
   reset           effect
   ==============  ===============================================================================
   core_rst_n      Core logic of the top and all partitions restarts; both sides of every FIFO
                   restart; bursts in flight are lost; the APB side sends its configuration again
                   before the aligner may search; status reads complete with ``pslverr`` meanwhile.
                   A core reset clears every counter and counts no loss. ``fec_valid`` is low
                   from the fourth rising ``core_clk`` edge after ``core_rst_n`` falls.
   lane_rst_nN     Both sides of lane N's FIFO restart; ``aln_ready`` of lane N falls, so the
                   aligner loses alignment, ends the current burst and searches again once the
                   lane is back. A lane reset never presents a word that was not received.
   apb_rst_n       APB registers restart and then reload the configuration from the core copy;
                   the core keeps running with its copy, which an APB reset leaves as it was;
                   ``apb_pready`` and ``apb_pslverr`` fall with the pin and stay low until
                   reloaded, and a transfer held over the reset then completes.
   ==============  ===============================================================================

While a domain is in reset its port accepts nothing: lane words are discarded,
and APB accesses that need the core domain complete with ``pslverr``.

RTL freeze
----------

The RTL is frozen at commit 494a505. The first whole sign-off runs of both
levels called for no RTL change: their misses lie in the scan stitching, the
power grid and the shift-mode constraints. A later RTL change needs a reason
from a report, a review finding or a failing test, named in its commit.

Two changes were made to the RTL after the freeze, in commit 1fa1cc3, and
release 1.1 adds a third as an ECO, each for a finding named below.

Release 1.1 replaces the constant ``DROP_HIGH_MARK`` by the register
``DROP_MARK`` (Deskew). It is a functional ECO on the routed top of release
1.0, not a change of the frozen RTL, which stays as release 1.0. The build
applies the RTL change as a patch in the ECO folder to a copy of the sources,
and a scripted ECO stage changes the routed top database. The partition does
not change. In the top, the APB registers keep, check and reload the mark and
send it to the core by a command of its own on the configuration handshake,
ahead of the command that loads the rest of the configuration, and the aligner
gains its two threshold registers. The command bus keeps its width, so the
ECO adds no synchronizer flop. The mark's command is sent only after a write
to ``DROP_MARK`` or after a core reset has cleared a value other than the
default, so a block whose ``DROP_MARK`` is never written loads its
configuration in exactly the cycles of release 1.0. In ``bcr_pkg``,
``DROP_MARK_MIN`` = 1, ``DROP_MARK_MAX`` = 5, ``DROP_MARK_DEFAULT`` = 1 and
``DROP_MARK_BITS`` = 3 replace ``DROP_HIGH_MARK``.

.. table:: Changes after freeze

   ================================  =============================================  ==============================================
   change                            finding                                        effect
   ================================  =============================================  ==============================================
   ``DROP_HIGH_MARK`` 4 to 1         the 40,000-cycle soak could not show an idle   about one drop per word gained, two or more
                                     drop, since four words of gain took about      in 40,000 cycles at +60 ppm (Deskew)
                                     38,000 cycles at +100 ppm
   test-mode reset choice as         synthesis built the choice with a consensus    ``apb_rst_n`` is a reset crossing like
   fixed cells                       term that kept ``apb_rst_n`` wired to the      ``core_rst_n``, and the synchronizer is the
                                     APB flops' resets                              only path from the pin in functional mode
   ``DROP_MARK`` register replaces   the mark's best value depends on the gaps      the chip sets the mark without a new layout,
   ``DROP_HIGH_MARK`` (release 1.1,  each PHY sends, which only the chip knows,     and at the reset value the block behaves as
   ECO)                              and it had already moved once after freeze     release 1.0
   ================================  =============================================  ==============================================

.. table:: Outline at RTL freeze

   ==========================  ==========================  ===============================
   item                        size                        notes
   ==========================  ==========================  ===============================
   die                         249.264 x 226.530 um        aspect 1.10
   core                        247.104 x 224.370 um        1.08 um margin
   partition outline           50.112 x 178.200 um         four, 4.05 um above the south edge
   partition core              47.952 x 176.040 um         56.5% at the floorplan, 61% routed
   channels                    8.208 um                    between neighbouring partitions
   ==========================  ==========================  ===============================

Verification plan
-----------------

The reference model (``model/``) implements the signal path above per burst.
The self-checking testbench (``tb/``) compares every FEC output with it and
checks that the decoded bits equal the transmitted ones.

For release 1.1 the bench patch adds the checks of ``DROP_MARK`` to the
``idle_stall`` run (the drops at marks 1, 3, 5 and 2 against a fill model
built from the port timing, the register's values and refusals, and each
reset in mid-traffic), runs the soak and deadline benches at a given mark,
adds a directed depth run, a comparison of the output with release 1.0's
sources while the register is never written, and a unit bench of the
configuration link against short resets. The testbench description lists
their rules.
