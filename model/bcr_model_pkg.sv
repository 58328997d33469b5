// Pianola-BCR reference model

package bcr_model_pkg;

  import bcr_pkg::*;

  typedef logic [127:0] lane_word_t;

  typedef struct packed {
    logic             first;
    logic [4*S*6-1:0] xi, xq, yi, yq;
    logic [4*S*2-1:0] xbits, ybits;
  } fec_word_t;

  localparam real PI = 3.14159265358979323846;
  localparam int T16_STEPS = 14;
  localparam int T12_STEPS = 10;

  // Keep the model in a class. Verilator inlines package functions at every
  // call and unrolls their loops, which grew the self-test to 10 MB of C++,
  // while class methods stay out of line.
  // Sums are wrapped to their width once, after the last term, which gives the
  // same value as wrapping every step. Verilator 5.046 lost one of two running
  // sums that were updated through wrap_signed in a loop of a class method.
  class signal_path;

    // round half away from zero
    static function int round_away(real value);
      real magnitude = value < 0.0 ? -value : value;
      int rounded = $rtoi($floor(magnitude + 0.5));
      return value < 0.0 ? -rounded : rounded;
    endfunction

    // two's complement wrap to width bits
    static function longint wrap_signed(longint value, int width);
      longint span = longint'(1) << width;
      longint low = value & (span - 1);
      return low >= (span >>> 1) ? low - span : low;
    endfunction

    // OCTANT[b][a] for 0 <= b <= a <= 16
    static function int octant(int b, int a);
      if (a == 0 && b == 0)
        return 0;
      return round_away($atan2(real'(b), real'(a)) * 128.0 / PI);
    endfunction

    // CORDIC table entry i for a turn of 2^turn_bits
    static function int cordic_step(int turn_bits, int i);
      return round_away($atan(1.0 / real'(longint'(1) << i)) *
                        real'(longint'(1) << (turn_bits - 1)) / PI);
    endfunction

    // angle lookup: 8-bit angle of (i, q), both -16..15
    static function int unsigned angle8(int i, int q);
      int a = i < 0 ? -i : i;
      int b = q < 0 ? -q : q;
      int c;
      bit swapped = 1'b0;

      // fold to one octant
      if (b > a) begin
        c = a;
        a = b;
        b = c;
        swapped = 1'b1;
      end
      c = octant(b, a);

      // unfold
      if (swapped)
        c = 64 - c;
      if (i < 0)
        c = 128 - c;
      if (q < 0)
        c = 256 - c;
      return c & 255;
    endfunction

    // unit vector U(a): c = round(127 cos), s = round(127 sin)
    static function void unit_vec(int a, output int c, output int s);
      real angle = 2.0 * PI * real'(a & 255) / 256.0;
      c = round_away(real'(UNIT_SCALE) * $cos(angle));
      s = round_away(real'(UNIT_SCALE) * $sin(angle));
    endfunction

    // vectoring CORDIC, returns z before the final wrap
    static function longint cordic(longint x, longint y, int width, int steps, int turn_bits);
      longint xs = wrap_signed(x, width);
      longint ys = wrap_signed(y, width);
      longint z = 0;
      longint xn, yn;

      if (xs < 0) begin
        xs = wrap_signed(-xs, width);
        ys = wrap_signed(-ys, width);
        z = longint'(1) << (turn_bits - 1);
      end

      for (int i = 0; i < steps; i++) begin
        if (ys >= 0) begin
          xn = xs + (ys >>> i);
          yn = ys - (xs >>> i);
          z += longint'(cordic_step(turn_bits, i));
        end else begin
          xn = xs - (ys >>> i);
          yn = ys + (xs >>> i);
          z -= longint'(cordic_step(turn_bits, i));
        end
        xs = wrap_signed(xn, width);
        ys = wrap_signed(yn, width);
      end
      return z;
    endfunction

    // ATAN16: 24-bit inputs, 14 steps, result 0..65535
    static function int atan16(longint x, longint y);
      return int'(cordic(x, y, 24, T16_STEPS, 16) & 64'hFFFF);
    endfunction

    // ATAN12: 16-bit inputs, 10 steps, result -2048..2047
    static function int atan12(longint x, longint y);
      return int'(wrap_signed(cordic(x, y, 16, T12_STEPS, 12), 12));
    endfunction

    // sample of symbol n, polarization p (0 = X), quadrature 0 = I
    static function int sample(lane_word_t word, int n, int p, int quadrature);
      logic signed [SAMPLE_BITS-1:0] value;
      value = word[SYMBOL_BITS*(POLS*n + p) + SAMPLE_BITS*quadrature +: SAMPLE_BITS];
      return int'(value);
    endfunction

    // angle of symbol n, polarization p
    static function int symbol_angle(lane_word_t word, int n, int p);
      return int'(angle8(sample(word, n, p, 0), sample(word, n, p, 1)));
    endfunction

    // short burst: aborted, never sent to the FEC
    static function bit burst_is_short(int preamble_len, int data_words);
      return data_words < preamble_len + SHORT_MARGIN;
    endfunction

    // preamble sum of one lane, 18-bit signed
    static function void preamble_sum(int preamble_len, lane_word_t words[$], int lane,
                                      output longint sum_i, output longint sum_q);
      int word_count = words.size() / LANES;
      longint acc_i, acc_q;
      int c, s;

      if (preamble_len < word_count)
        word_count = preamble_len;
      acc_i = 0;
      acc_q = 0;
      for (int t = 0; t < word_count; t++)
        for (int p = 0; p < POLS; p++)
          for (int n = 1; n < S; n++) begin
            unit_vec(4 * (symbol_angle(words[LANES*t + lane], n, p) -
                          symbol_angle(words[LANES*t + lane], n - 1, p)), c, s);
            acc_i += longint'(c);
            acc_q += longint'(s);
          end
      sum_i = wrap_signed(acc_i, FE_SUM_BITS);
      sum_q = wrap_signed(acc_q, FE_SUM_BITS);
    endfunction

    // frequency estimate: delta as a 16-bit phase, 0..65535
    static function int estimate_delta(int preamble_len, lane_word_t words[$]);
      longint lane_i, lane_q;
      longint total_i, total_q;
      int phase;

      total_i = 0;
      total_q = 0;
      for (int k = 0; k < LANES; k++) begin
        preamble_sum(preamble_len, words, k, lane_i, lane_q);
        total_i += lane_i;
        total_q += lane_q;
      end
      phase = atan16(wrap_signed(total_i, FE_TOTAL_BITS), wrap_signed(total_q, FE_TOTAL_BITS));
      return int'(wrap_signed(longint'(phase), PHASE_BITS) >>> 2) & 32'hFFFF;
    endfunction

    // 8-bit ramp of burst symbol m
    static function int ramp8(int delta, int m);
      longint phase = (longint'(m) * longint'(delta)) & 64'hFFFF;
      return int'(((phase + 128) >> 8) & 255);
    endfunction

    // block phase from a window sum, -32..32
    static function int block_phase(longint win_i, longint win_q);
      if (win_i == 0 && win_q == 0)
        return 0;
      return (atan12(-win_i, -win_q) + 32) >>> 6;
    endfunction

    // quadrant jump from the phase difference
    static function int quadrant_jump(int phi, int phi_prev);
      int d = phi - phi_prev;
      if (d < -32)
        return 1;
      if (d > 32)
        return -1;
      return 0;
    endfunction

    // bit pair of a quadrant difference, bit 1 first
    static function logic [1:0] gray_bits(int diff);
      case (diff & 3)
        0: return 2'b00;
        1: return 2'b01;
        2: return 2'b11;
        default: return 2'b10;
      endcase
    endfunction

    // derotated output sample, saturated to 6 bits
    static function int out_sample(longint product);
      longint value = (product + 64) >>> 7;
      if (value > 31)
        return 31;
      if (value < -32)
        return -32;
      return int'(value);
    endfunction

    // expected FEC words of one burst, appended to out
    static function void run_burst(int preamble_len, lane_word_t words[$], ref fec_word_t out[$]);
      int word_count = words.size() / LANES;
      int blocks = LANES * word_count;
      int delta;
      int angle [];
      int ramp [];
      longint bsum_i [];
      longint bsum_q [];
      int phi [];
      int offset [];
      int running;
      int qprev [POLS];
      fec_word_t fec;
      int c, s;

      if (burst_is_short(preamble_len, word_count))
        return;
      delta = estimate_delta(preamble_len, words);

      angle = new[blocks * POLS * S];
      ramp = new[blocks * S];
      bsum_i = new[blocks * POLS];
      bsum_q = new[blocks * POLS];
      phi = new[blocks * POLS];
      offset = new[blocks * POLS];

      // remove the ramp and sum fourth powers per block
      // Block b is lane b % 4 of data word b / 4, so its ring neighbours are
      // blocks b - 1 and b + 1.
      for (int b = 0; b < blocks; b++) begin
        for (int n = 0; n < S; n++)
          ramp[b*S + n] = ramp8(delta, b*S + n);
        for (int p = 0; p < POLS; p++) begin
          longint acc_i = 0;
          longint acc_q = 0;
          for (int n = 0; n < S; n++) begin
            angle[(b*POLS + p)*S + n] = symbol_angle(words[b], n, p);
            unit_vec(4 * (angle[(b*POLS + p)*S + n] - ramp[b*S + n]), c, s);
            acc_i += longint'(c);
            acc_q += longint'(s);
          end
          bsum_i[b*POLS + p] = wrap_signed(acc_i, BSUM_BITS);
          bsum_q[b*POLS + p] = wrap_signed(acc_q, BSUM_BITS);
        end
      end

      // sum windows and take block phases
      for (int b = 0; b < blocks; b++)
        for (int p = 0; p < POLS; p++) begin
          longint win_i = bsum_i[b*POLS + p];
          longint win_q = bsum_q[b*POLS + p];
          if (b > 0) begin
            win_i += bsum_i[(b-1)*POLS + p];
            win_q += bsum_q[(b-1)*POLS + p];
          end
          if (b < blocks - 1) begin
            win_i += bsum_i[(b+1)*POLS + p];
            win_q += bsum_q[(b+1)*POLS + p];
          end
          phi[b*POLS + p] = block_phase(wrap_signed(win_i, WSUM_BITS), wrap_signed(win_q, WSUM_BITS));
        end

      // unwrap into quadrant offsets
      for (int p = 0; p < POLS; p++) begin
        running = 0;
        for (int b = 0; b < blocks; b++) begin
          if (b > 0)
            running += quadrant_jump(phi[b*POLS + p], phi[(b-1)*POLS + p]);
          offset[b*POLS + p] = running & 3;
        end
      end

      // derotate, decide and decode
      for (int p = 0; p < POLS; p++)
        qprev[p] = 0;
      fec = '0;
      for (int b = 0; b < blocks; b++) begin
        int t = b / LANES;
        int k = b % LANES;
        for (int p = 0; p < POLS; p++)
          for (int n = 0; n < S; n++) begin
            int rho = (ramp[b*S + n] + phi[b*POLS + p] + 64 * offset[b*POLS + p]) & 255;
            int theta = angle[(b*POLS + p)*S + n];
            int i_in = sample(words[b], n, p, 0);
            int q_in = sample(words[b], n, p, 1);
            int m = S*k + n;
            int i_out, q_out, quadrant;
            logic [1:0] bits;

            unit_vec(rho, c, s);
            i_out = out_sample(longint'(i_in) * c + longint'(q_in) * s);
            q_out = out_sample(longint'(q_in) * c - longint'(i_in) * s);
            quadrant = ((theta - rho) & 255) >> 6;
            bits = gray_bits(quadrant - qprev[p]);
            qprev[p] = quadrant;

            if (p == 0) begin
              fec.xi[6*m +: 6] = 6'(i_out);
              fec.xq[6*m +: 6] = 6'(q_out);
              fec.xbits[2*m +: 2] = bits;
            end else begin
              fec.yi[6*m +: 6] = 6'(i_out);
              fec.yq[6*m +: 6] = 6'(q_out);
              fec.ybits[2*m +: 2] = bits;
            end
          end

        // send payload words to the FEC
        if (k == LANES - 1 && t >= preamble_len) begin
          fec.first = (t == preamble_len);
          out.push_back(fec);
          fec = '0;
        end
      end
    endfunction

  endclass

  // round half away from zero
  function automatic int round_away(real value);
    return signal_path::round_away(value);
  endfunction

  // two's complement wrap to width bits
  function automatic longint wrap_signed(longint value, int width);
    return signal_path::wrap_signed(value, width);
  endfunction

  // OCTANT[b][a], 0 <= b <= a <= 16
  function automatic int octant(int b, int a);
    return signal_path::octant(b, a);
  endfunction

  // T16[i] (turn_bits 16) or T12[i] (turn_bits 12)
  function automatic int cordic_step(int turn_bits, int i);
    return signal_path::cordic_step(turn_bits, i);
  endfunction

  // angle lookup: (i, q) in -16..15 to an 8-bit angle
  function automatic int unsigned angle8(int i, int q);
    return signal_path::angle8(i, q);
  endfunction

  // unit vector U(a): c, s in -127..127
  function automatic void unit_vec(int a, output int c, output int s);
    signal_path::unit_vec(a, c, s);
  endfunction

  // ATAN16: 0..65535
  function automatic int atan16(longint x, longint y);
    return signal_path::atan16(x, y);
  endfunction

  // ATAN12: -2048..2047
  function automatic int atan12(longint x, longint y);
    return signal_path::atan12(x, y);
  endfunction

  // sample of symbol n, polarization p (0 = X), quadrature 0 = I, 1 = Q
  function automatic int sample(lane_word_t word, int n, int p, int quadrature);
    return signal_path::sample(word, n, p, quadrature);
  endfunction

  // angle of symbol n, polarization p
  function automatic int symbol_angle(lane_word_t word, int n, int p);
    return signal_path::symbol_angle(word, n, p);
  endfunction

  // 8-bit ramp r of burst symbol m
  function automatic int ramp8(int delta, int m);
    return signal_path::ramp8(delta, m);
  endfunction

  // block phase of a window sum: -32..32
  function automatic int block_phase(longint win_i, longint win_q);
    return signal_path::block_phase(win_i, win_q);
  endfunction

  // short burst: aborted, nothing for the FEC
  function automatic bit burst_is_short(int preamble_len, int data_words);
    return signal_path::burst_is_short(preamble_len, data_words);
  endfunction

  // preamble sum of one lane (fe_sum_i, fe_sum_q)
  function automatic void preamble_sum(int preamble_len, lane_word_t words[$], int lane,
                                       output longint sum_i, output longint sum_q);
    signal_path::preamble_sum(preamble_len, words, lane, sum_i, sum_q);
  endfunction

  // frequency estimate: delta as a 16-bit phase, 0..65535
  function automatic int estimate_delta(int preamble_len, lane_word_t words[$]);
    return signal_path::estimate_delta(preamble_len, words);
  endfunction

  // expected FEC words of one burst, appended to out
  function automatic void run_burst(int preamble_len, lane_word_t words[$], ref fec_word_t out[$]);
    signal_path::run_burst(preamble_len, words, out);
  endfunction

endpackage
