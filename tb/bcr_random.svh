// Random numbers for the stimulus

// A generator of its own (xorshift64*) gives the same stimulus in every
// simulator for one seed, and no simulator reseeds it.
class bcr_random;

  static longint unsigned state = 64'h9E37_79B9_7F4A_7C15;

  static function void seed(longint unsigned value);
    state = value ^ 64'h9E37_79B9_7F4A_7C15;
    if (state == 0)
      state = 64'h1;
    for (int i = 0; i < 8; i++)
      void'(next32());
  endfunction

  static function int unsigned next32();
    state ^= state >> 12;
    state ^= state << 25;
    state ^= state >> 27;
    return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  // uniform integer in [low, high]
  static function int range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(next32() % (high - low + 1));
  endfunction

  // uniform real in [0, 1)
  static function real unit();
    return real'(next32()) / 4294967296.0;
  endfunction

  static function real between(real low, real high);
    return low + (high - low) * unit();
  endfunction

  static function real gauss();
    real u1 = unit();
    real u2 = unit();
    if (u1 < 1.0e-12)
      u1 = 1.0e-12;
    return $sqrt(-2.0 * $ln(u1)) * $cos(2.0 * PI * u2);
  endfunction

endclass
