// Reference model self-test

module model_selftest;

  import bcr_pkg::*;
  import bcr_model_pkg::*;

  localparam real AMPLITUDE = 11.0;

  int failures;
  int unsigned rng_state = 32'h1234_5678;

  lane_word_t burst [$];
  logic [1:0] sent_x [$];
  logic [1:0] sent_y [$];

  function automatic int unsigned next_random();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic void fail(string message);
    $display("  FAIL %s", message);
    failures++;
  endfunction

  // transmitted bit pair to quadrant difference
  function automatic int gray_diff(logic [1:0] bits);
    case (bits)
      2'b00: return 0;
      2'b01: return 1;
      2'b11: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic int to_sample(real value);
    int rounded = round_away(value);
    if (rounded > 15)
      return 15;
    if (rounded < -16)
      return -16;
    return rounded;
  endfunction

  // smallest distance between two angles on a turn of the given size
  function automatic real angle_error(real a, real b, real turn);
    real d = a - b;
    d = d - turn * $floor(d / turn + 0.5);
    return d < 0.0 ? -d : d;
  endfunction

  // check the angle lookup against atan2 for every sample
  function automatic void check_angles();
    int mismatches = 0;
    real worst = 0.0;
    $display("angle lookup: 1024 samples");
    for (int i = -16; i <= 15; i++)
      for (int q = -16; q <= 15; q++) begin
        int expected;
        int got = int'(angle8(i, q));
        if (i == 0 && q == 0)
          expected = 0;
        else begin
          real exact = $atan2(real'(q), real'(i)) * 128.0 / bcr_model_pkg::PI;
          real error = angle_error(real'(got), exact, 256.0);
          expected = round_away(exact) & 255;
          if (error > worst)
            worst = error;
        end
        if (got != expected) begin
          mismatches++;
          if (mismatches <= 8)
            fail($sformatf("angle8(%0d, %0d) = %0d, expected %0d", i, q, got, expected));
        end
      end
    for (int b = 0; b <= 16; b++)
      for (int a = b; a <= 16; a++)
        if (octant(b, a) < 0 || octant(b, a) > 32)
          fail($sformatf("OCTANT[%0d][%0d] = %0d out of 0..32", b, a, octant(b, a)));
    $display("  %0d mismatches, worst error %.3f units", mismatches, worst);
  endfunction

  // spot values of the unit vector
  function automatic void check_unit_vectors();
    int angles [5] = '{0, 32, 64, 128, 192};
    int want_c [5] = '{127, 90, 0, -127, 0};
    int want_s [5] = '{0, 90, 127, 0, -127};
    int c, s;
    $display("unit vectors");
    foreach (angles[j]) begin
      unit_vec(angles[j], c, s);
      if (c != want_c[j] || s != want_s[j])
        fail($sformatf("U(%0d) = (%0d, %0d), expected (%0d, %0d)",
                       angles[j], c, s, want_c[j], want_s[j]));
    end
    for (int a = 0; a < 256; a++) begin
      unit_vec(a, c, s);
      if (c * c + s * s > 128 * 128 || c * c + s * s < 126 * 126)
        fail($sformatf("U(%0d) = (%0d, %0d) off the circle", a, c, s));
    end
  endfunction

  // check one CORDIC against atan2 on a ring of points
  function automatic real sweep_atan(int bits, real radius, int points);
    real turn = bits == 16 ? 65536.0 : 4096.0;
    real worst = 0.0;
    for (int j = 0; j < points; j++) begin
      real angle = 2.0 * bcr_model_pkg::PI * (real'(j) + 0.37) / real'(points);
      longint x = longint'(round_away(radius * $cos(angle)));
      longint y = longint'(round_away(radius * $sin(angle)));
      real exact = $atan2(real'(y), real'(x)) * turn / (2.0 * bcr_model_pkg::PI);
      int got = bits == 16 ? atan16(x, y) : atan12(x, y);
      real error = angle_error(real'(got), exact, turn);
      if (error > worst)
        worst = error;
    end
    return worst;
  endfunction

  // allow four units, or five input steps on a short vector
  function automatic real atan_limit(real turn, real radius);
    real steps = 5.0 * turn / (2.0 * bcr_model_pkg::PI * radius);
    return steps > 4.0 ? steps : 4.0;
  endfunction

  function automatic void check_atan();
    int spec16 [14] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1};
    int spec12 [10] = '{512, 302, 160, 81, 41, 20, 10, 5, 3, 1};
    real radii16 [4] = '{1000.0, 20000.0, 150000.0, 500000.0};
    real radii12 [4] = '{64.0, 300.0, 1500.0, 4000.0};
    real worst;

    $display("CORDIC tables");
    foreach (spec16[i])
      if (cordic_step(16, i) != spec16[i])
        fail($sformatf("T16[%0d] = %0d, expected %0d", i, cordic_step(16, i), spec16[i]));
    foreach (spec12[i])
      if (cordic_step(12, i) != spec12[i])
        fail($sformatf("T12[%0d] = %0d, expected %0d", i, cordic_step(12, i), spec12[i]));

    foreach (radii16[j]) begin
      worst = sweep_atan(16, radii16[j], 3600);
      $display("atan16: radius %8.0f, worst error %.2f units", radii16[j], worst);
      if (worst > atan_limit(65536.0, radii16[j]))
        fail($sformatf("atan16 error above %.1f units", atan_limit(65536.0, radii16[j])));
    end
    foreach (radii12[j]) begin
      worst = sweep_atan(12, radii12[j], 3600);
      $display("atan12: radius %8.0f, worst error %.2f units", radii12[j], worst);
      if (worst > atan_limit(4096.0, radii12[j]))
        fail($sformatf("atan12 error above %.1f units", atan_limit(4096.0, radii12[j])));
    end
  endfunction

  // noise-free differential QPSK burst into burst, sent_x, sent_y
  function automatic void make_burst(int word_count, real step, real phase_x, real phase_y);
    int quadrant [2] = '{0, 0};
    real phase [2];
    phase[0] = phase_x;
    phase[1] = phase_y;
    burst.delete();
    sent_x.delete();
    sent_y.delete();

    for (int t = 0; t < word_count; t++)
      for (int k = 0; k < LANES; k++) begin
        lane_word_t word = '0;
        word[FLAG_VALID] = 1'b1;
        word[FLAG_BURST_START] = (t == 0);
        for (int n = 0; n < S; n++) begin
          real m = real'(LANES*S*t + S*k + n);
          for (int p = 0; p < POLS; p++) begin
            logic [1:0] bits = 2'(next_random() >> 11);
            real angle;
            int base = SYMBOL_BITS*(POLS*n + p);
            quadrant[p] = (quadrant[p] + gray_diff(bits)) % 4;
            angle = bcr_model_pkg::PI / 4.0 + bcr_model_pkg::PI / 2.0 * real'(quadrant[p]) +
                    step * m + phase[p];
            word[base +: SAMPLE_BITS] = 5'(to_sample(AMPLITUDE * $cos(angle)));
            word[base + SAMPLE_BITS +: SAMPLE_BITS] = 5'(to_sample(AMPLITUDE * $sin(angle)));
            if (p == 0)
              sent_x.push_back(bits);
            else
              sent_y.push_back(bits);
          end
        end
        burst.push_back(word);
      end
  endfunction

  function automatic int magnitude(logic [5:0] value);
    int v = int'($signed(value));
    return v < 0 ? -v : v;
  endfunction

  // FNV-1a over every FEC word, for comparing simulators
  function automatic longint unsigned digest(fec_word_t words [$]);
    longint unsigned hash = 64'hcbf2_9ce4_8422_2325;
    foreach (words[j])
      for (int b = 0; b < $bits(fec_word_t); b += 16) begin
        hash ^= 64'(16'(words[j] >> b));
        hash *= 64'h0000_0100_0000_01b3;
      end
    return hash;
  endfunction

  // run one burst through the model and compare the bits
  function automatic void check_burst(int preamble_len, int word_count, real step,
                                      real phase_x, real phase_y);
    fec_word_t out [$];
    int errors = 0;
    int weakest = 99;
    int delta;
    real estimate;

    make_burst(word_count, step, phase_x, phase_y);
    delta = estimate_delta(preamble_len, burst);
    estimate = real'(wrap_signed(longint'(delta), 16)) * 2.0 * bcr_model_pkg::PI / 65536.0;
    run_burst(preamble_len, burst, out);

    if (out.size() != word_count - preamble_len)
      fail($sformatf("%0d FEC words, expected %0d", out.size(), word_count - preamble_len));

    foreach (out[j]) begin
      int t = preamble_len + j;
      if (out[j].first !== (j == 0))
        fail($sformatf("fec_first %b on payload word %0d", out[j].first, j));
      for (int m = 0; m < LANES*S; m++) begin
        int index = LANES*S*t + m;
        if (out[j].xbits[2*m +: 2] !== sent_x[index])
          errors++;
        if (out[j].ybits[2*m +: 2] !== sent_y[index])
          errors++;
        weakest = min_int(weakest, magnitude(out[j].xi[6*m +: 6]), magnitude(out[j].xq[6*m +: 6]));
        weakest = min_int(weakest, magnitude(out[j].yi[6*m +: 6]), magnitude(out[j].yq[6*m +: 6]));
      end
    end

    $display("burst: P %0d, %0d words, step %.2f, phase %.3f/%.3f rad: delta %0d (%.5f rad), digest %016h, %0d bit pairs, %0d errors, smallest output %0d",
             preamble_len, word_count, step, phase_x, phase_y, delta, estimate, digest(out),
             2 * LANES * S * out.size(), errors, weakest);
    if (errors != 0)
      fail($sformatf("%0d bit pair errors", errors));
  endfunction

  function automatic int min_int(int a, int b, int c);
    int low = a < b ? a : b;
    return low < c ? low : c;
  endfunction

  // short bursts give no FEC words
  function automatic void check_short();
    fec_word_t out [$];
    $display("short bursts");
    make_burst(PREAMBLE_MIN + SHORT_MARGIN - 1, 0.05, 0.0, 0.0);
    if (!burst_is_short(PREAMBLE_MIN, PREAMBLE_MIN + SHORT_MARGIN - 1))
      fail("P + 15 words not short");
    run_burst(PREAMBLE_MIN, burst, out);
    if (out.size() != 0)
      fail($sformatf("short burst gave %0d FEC words", out.size()));
    make_burst(PREAMBLE_MIN + SHORT_MARGIN, 0.05, 0.0, 0.0);
    if (burst_is_short(PREAMBLE_MIN, PREAMBLE_MIN + SHORT_MARGIN))
      fail("P + 16 words short");
    run_burst(PREAMBLE_MIN, burst, out);
    if (out.size() != SHORT_MARGIN)
      fail($sformatf("P + 16 burst gave %0d FEC words", out.size()));
  endfunction

  // run bursts at every step and phase
  function automatic void check_bursts();
    real steps [5] = '{0.0, 0.1, -0.1, 0.23, -0.23};
    real phases_x [5] = '{0.0, 0.4, -0.7, 0.785, 2.2};
    real phases_y [5] = '{0.0, -0.3, 1.1, -0.785, -2.9};
    int preambles [3] = '{16, 32, 64};
    int count = 0;
    int preamble_len;

    foreach (steps[i])
      foreach (phases_x[j]) begin
        preamble_len = preambles[count % 3];
        check_burst(preamble_len, preamble_len + 100, steps[i], phases_x[j], phases_y[j]);
        count++;
      end

    // run long bursts at the largest offset
    check_burst(32, 2000, 0.23, 0.3, -1.2);
    check_burst(64, 2000, -0.23, -0.5, 0.9);
  endfunction

  initial begin
    failures = 0;
    check_angles();
    check_unit_vectors();
    check_atan();
    check_short();
    check_bursts();

    if (failures == 0)
      $display("MODEL PASS");
    else begin
      $display("MODEL FAIL (%0d failures)", failures);
      $fatal(1, "model self-test failed");
    end
    $finish;
  end

endmodule
