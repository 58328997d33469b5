// Burst record

// Heavy work stays in methods, which Verilator keeps out of line, rather
// than in package functions, which it copies into every caller.
class bcr_burst;

  localparam real AMPLITUDE = 11.0;
  localparam int SYMBOLS = LANES * S;

  int id;
  int preamble_len;
  outcome_e outcome;

  // at low SNR, or with symbols placed off the constellation, the
  // decisions may differ from the bits sent, and only the model counts
  bit model_only;
  int symbol_errors;

  // transmitted words and bit pairs, symbol m of the burst at index m
  lane_word_t words [$];
  logic [1:0] xbits [$];
  logic [1:0] ybits [$];

  // quadrant of every symbol of each polarization, as sent
  int quadrants [POLS][$];

  // FEC words from the model, and those seen
  fec_word_t expected [$];
  fec_word_t observed [$];
  int seen;
  bit closed;

  // output window, the idle words sent inside it and the empty cycles seen
  longint first_cycle;
  longint last_cycle;
  int payload_idles;
  int output_gaps;
  string gap_places;

  // data words that a truncated burst may keep
  int keep_min;
  int keep_max;

  // source slot of every data word, the data words sent right after an
  // idle, and the time each payload word reached the FEC
  longint slots [$];
  int idle_before [$];
  longint out_fs [$];

  function new(int id, int preamble_len);
    this.id = id;
    this.preamble_len = preamble_len;
    outcome = DELIVER;
    model_only = 1'b0;
    symbol_errors = 0;
    seen = 0;
    closed = 1'b0;
    first_cycle = 0;
    last_cycle = 0;
    payload_idles = 0;
    output_gaps = 0;
    gap_places = "";
    keep_min = 0;
    keep_max = 0;
  endfunction

  function int data_words();
    return words.size() / LANES;
  endfunction

  function bit complete();
    return outcome != DELIVER || seen == expected.size();
  endfunction

  // transmitted bit pair to quadrant step
  static function int gray_to_step(logic [1:0] bits);
    case (bits)
      2'b00: return 0;
      2'b01: return 1;
      2'b11: return 2;
      default: return 3;
    endcase
  endfunction

  static function int quantize(real value);
    int rounded = round_away(value);
    if (rounded > 15)
      return 15;
    if (rounded < -16)
      return -16;
    return rounded;
  endfunction

  // Random bits, Gray coded, summed into differential quadrants and sent as
  // QPSK at 45 + 90q degrees, with a frequency offset (rad per symbol), a
  // phase per polarization and Gaussian noise (LSB). The carrier advances on
  // data symbols only, so an idle word inside a burst takes no symbol time.
  function void modulate(int word_count, real delta, real phase_x, real phase_y, real noise);
    int quadrant [POLS];
    real phase [POLS];
    model_only = noise > 1.0;
    phase[0] = phase_x;
    phase[1] = phase_y;
    quadrant[0] = bcr_random::range(0, 3);
    quadrant[1] = bcr_random::range(0, 3);
    words.delete();
    xbits.delete();
    ybits.delete();
    foreach (quadrants[p])
      quadrants[p].delete();

    for (int t = 0; t < word_count; t++)
      for (int k = 0; k < LANES; k++) begin
        lane_word_t word;
        for (int i = 0; i < 4; i++)
          word[32*i +: 32] = bcr_random::next32();
        for (int n = 0; n < S; n++) begin
          real m = real'(SYMBOLS) * t + S * k + n;
          for (int p = 0; p < POLS; p++) begin
            logic [1:0] bits = 2'(bcr_random::next32());
            real angle;
            int sample_i, sample_q;
            quadrant[p] = (quadrant[p] + gray_to_step(bits)) & 3;
            quadrants[p].push_back(quadrant[p]);
            angle = PI / 4.0 + PI / 2.0 * quadrant[p] + phase[p] + delta * m;
            sample_i = quantize(AMPLITUDE * $cos(angle) + noise * bcr_random::gauss());
            sample_q = quantize(AMPLITUDE * $sin(angle) + noise * bcr_random::gauss());
            word[SYMBOL_BITS*(POLS*n + p) +: SAMPLE_BITS] = SAMPLE_BITS'(sample_i);
            word[SYMBOL_BITS*(POLS*n + p) + SAMPLE_BITS +: SAMPLE_BITS] = SAMPLE_BITS'(sample_q);
            if (p == 0)
              xbits.push_back(bits);
            else
              ybits.push_back(bits);
          end
        end

        // flags; bits 124 down to 20S stay random
        word[FLAG_VALID] = 1'b1;
        word[FLAG_BURST_START] = (t == 0);
        word[FLAG_IDLE] = 1'b0;
        words.push_back(word);
      end
  endfunction

  // Place the payload in pairs of symbols (0 and 1, 2 and 3 of a block)
  // whose angles less the ramp of Δ from the preamble are 32 units apart.
  // Their fourth powers are opposite, so every block sum of the payload is
  // exactly zero and every block phase must be 0. The first angle of a pair
  // steps by one unit every hold_words words, so over 64 steps every table
  // entry is read in every symbol slot against its opposite. A pair that
  // would need an angle with no sample (1, 2, 62 or 63 within a quadrant) is
  // moved by a few units as a whole.
  function void cancel_payload(int hold_words);
    int delta = estimate();
    bit found [256];
    int point_i [256];
    int point_q [256];
    real point_error [256];

    // sample nearest to the sent amplitude at every angle that has one
    for (int i = -16; i < 16; i++)
      for (int q = -16; q < 16; q++) begin
        int a = int'(angle8(i, q));
        real error = $sqrt(real'(i * i + q * q)) - AMPLITUDE;
        error = error < 0.0 ? -error : error;
        if (!found[a] || error < point_error[a]) begin
          found[a] = 1'b1;
          point_i[a] = i;
          point_q[a] = q;
          point_error[a] = error;
        end
      end

    for (int t = preamble_len; t < data_words(); t++)
      for (int k = 0; k < LANES; k++)
        for (int p = 0; p < POLS; p++)
          for (int n = 0; n < S; n += 2) begin
            int m = SYMBOLS * t + S * k + n;
            int step = (t - preamble_len) / hold_words + 8 * n;
            int first = -1;
            int second = -1;
            for (int shift = 0; shift < 16 && second < 0; shift++) begin
              int move = shift % 2 == 0 ? shift / 2 : -(shift + 1) / 2;
              int a = (ramp8(delta, m) + step + move + 64 * quadrants[p][m]) & 255;
              int b = (ramp8(delta, m + 1) + step + move + 32 + 64 * quadrants[p][m + 1]) & 255;
              if (found[a] && found[b]) begin
                first = a;
                second = b;
              end
            end
            if (second < 0) begin
              fail($sformatf("burst %0d: no sample pair for data word %0d lane %0d symbol %0d", id, t, k, n));
              continue;
            end
            words[LANES*t + k][SYMBOL_BITS*(POLS*n + p) +: SAMPLE_BITS] = SAMPLE_BITS'(point_i[first]);
            words[LANES*t + k][SYMBOL_BITS*(POLS*n + p) + SAMPLE_BITS +: SAMPLE_BITS] = SAMPLE_BITS'(point_q[first]);
            words[LANES*t + k][SYMBOL_BITS*(POLS*(n + 1) + p) +: SAMPLE_BITS] = SAMPLE_BITS'(point_i[second]);
            words[LANES*t + k][SYMBOL_BITS*(POLS*(n + 1) + p) + SAMPLE_BITS +: SAMPLE_BITS] =
                SAMPLE_BITS'(point_q[second]);
          end
    model_only = 1'b1;
    predict();
  endfunction

  // model output of the first data_count data words (all if negative)
  function void model_output(int data_count, ref fec_word_t out [$]);
    lane_word_t head [$];
    out.delete();
    if (data_count < 0)
      data_count = data_words();
    for (int i = 0; i < LANES * data_count && i < words.size(); i++)
      head.push_back(words[i]);
    run_burst(preamble_len, head, out);
  endfunction

  function void predict();
    model_output(-1, expected);
    outcome = expected.size() == 0 ? ABORT : DELIVER;
  endfunction

  function int estimate();
    return estimate_delta(preamble_len, words);
  endfunction

  static function int sample6(logic [SYMBOLS*OUT_SAMPLE_BITS-1:0] field, int m);
    logic signed [OUT_SAMPLE_BITS-1:0] value = field[OUT_SAMPLE_BITS*m +: OUT_SAMPLE_BITS];
    return int'(value);
  endfunction

  // the lanes and symbols that differ, the first one in full
  static function string describe(fec_word_t got, fec_word_t want, string other);
    string text = "";
    bit detailed = 1'b0;
    if (got.first !== want.first)
      text = {text, $sformatf(" first=%b (%s %b)", got.first, other, want.first)};
    for (int k = 0; k < LANES; k++) begin
      string symbols = "";
      for (int n = 0; n < S; n++) begin
        int m = S * k + n;
        if (got.xi[6*m +: 6] !== want.xi[6*m +: 6] || got.xq[6*m +: 6] !== want.xq[6*m +: 6] ||
            got.yi[6*m +: 6] !== want.yi[6*m +: 6] || got.yq[6*m +: 6] !== want.yq[6*m +: 6] ||
            got.xbits[2*m +: 2] !== want.xbits[2*m +: 2] || got.ybits[2*m +: 2] !== want.ybits[2*m +: 2]) begin
          symbols = {symbols, $sformatf(" %0d", n)};
          if (!detailed) begin
            detailed = 1'b1;
            text = {text, $sformatf(" lane %0d symbol %0d is X (%0d,%0d) %b Y (%0d,%0d) %b, %s X (%0d,%0d) %b Y (%0d,%0d) %b;",
                                    k, n, sample6(got.xi, m), sample6(got.xq, m), got.xbits[2*m +: 2],
                                    sample6(got.yi, m), sample6(got.yq, m), got.ybits[2*m +: 2], other,
                                    sample6(want.xi, m), sample6(want.xq, m), want.xbits[2*m +: 2],
                                    sample6(want.yi, m), sample6(want.yq, m), want.ybits[2*m +: 2])};
          end
        end
      end
      if (symbols != "")
        text = {text, $sformatf(" lane %0d symbols%s differ;", k, symbols)};
    end
    return text;
  endfunction

  // decoded bit pairs of payload word index against the transmitted ones;
  // returns the symbols in error and describes the first
  function int bit_errors(int index, fec_word_t word, output string first);
    int errors = 0;
    int base = SYMBOLS * (preamble_len + index);
    first = "";
    for (int m = 0; m < SYMBOLS && base + m < xbits.size(); m++)
      if (word.xbits[2*m +: 2] !== xbits[base + m] || word.ybits[2*m +: 2] !== ybits[base + m]) begin
        if (errors == 0)
          first = $sformatf("burst %0d payload word %0d lane %0d symbol %0d: bits X %b Y %b, sent X %b Y %b", id,
                            index, m / S, m % S, word.xbits[2*m +: 2], word.ybits[2*m +: 2], xbits[base + m],
                            ybits[base + m]);
        errors++;
      end
    return errors;
  endfunction

endclass
