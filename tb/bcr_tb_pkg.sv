// Testbench package

package bcr_tb_pkg;

  timeunit 1fs;
  timeprecision 1fs;

  import bcr_pkg::*;
  import bcr_model_pkg::*;

  // what the FEC must see of a burst: every payload word, nothing, the
  // first words or none (core reset), a burst cut short (lane reset), or
  // nothing and no count (sent while the lanes search)
  typedef enum int {
    DELIVER,
    ABORT,
    PREFIX,
    TRUNCATE,
    UNALIGNED
  } outcome_e;

  `include "bcr_random.svh"
  `include "bcr_burst.svh"

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_PREAMBLE_LEN = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_BURST_COUNT = 12'h014;
  localparam logic [11:0] ADDR_ABORT_COUNT = 12'h018;
  localparam logic [11:0] ADDR_LOSS_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h020;
  localparam logic [11:0] ADDR_OVERFLOW_COUNT = 12'h024;
  localparam logic [11:0] ADDR_DELTA = 12'h028;
  localparam logic [11:0] ADDR_DROP_MARK = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h4243_5200 | S;

  // clocks, in femtoseconds
  longint core_period_fs = 888900;
  longint apb_period_fs = 5000000;
  longint lane_period_fs [LANES] = '{default: 888900};
  longint lane_phase_fs [LANES] = '{default: 0};
  bit clocks_configured = 1'b0;

  // lane delay in source words, and the source word period
  int lane_skew [LANES] = '{default: 0};
  longint source_period_fs = 888900;
  longint source_next_fs = 0;
  longint source_slots = 0;
  int source_since_idle = 0;

  // words waiting at each lane, with the time each may leave
  lane_word_t tx_word [LANES][$];
  longint tx_due [LANES][$];
  int tx_mark [LANES][$];

  // lane activity
  int lane_reset_cycles [LANES] = '{default: 0};
  int lane_lose_words [LANES] = '{default: 0};
  longint lane_sent [LANES] = '{default: 0};
  longint mark_time [int];

  // capturing edge of every slot at each lane's pins, sent or lost, in slot order
  longint slot_pin_fs [LANES][$];

  // core cycles since the start
  longint core_cycle = 0;

  // every burst sent, in order
  bcr_burst bursts [$];
  int next_burst_id = 0;

  // errors
  int error_count = 0;
  int error_print_limit = 20;
  string test_name = "";

  function automatic void seed_random(longint unsigned seed);
    bcr_random::seed(seed);
  endfunction

  function automatic int unsigned random32();
    return bcr_random::next32();
  endfunction

  function automatic int random_range(int low, int high);
    return bcr_random::range(low, high);
  endfunction

  function automatic real random_between(real low, real high);
    return bcr_random::between(low, high);
  endfunction

  // seed from a name, so every run has its own stimulus
  function automatic longint unsigned name_seed(string name);
    longint unsigned hash = 64'hCBF2_9CE4_8422_2325;
    for (int i = 0; i < name.len(); i++) begin
      hash ^= longint'(name[i]);
      hash *= 64'h0000_0100_0000_01B3;
    end
    return hash;
  endfunction

  // report
  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_print_limit)
      $display("ERROR [cycle %0d] %s", core_cycle, message);
    else if (error_count == error_print_limit + 1)
      $display("ERROR further errors are counted but not printed");
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", core_cycle, message);
  endfunction

  // lane word kinds
  function automatic lane_word_t random_payload();
    lane_word_t word;
    for (int i = 0; i < 4; i++)
      word[32*i +: 32] = random32();
    return word;
  endfunction

  function automatic lane_word_t gap_word();
    lane_word_t word = random_payload();
    word[FLAG_VALID] = 1'b0;
    word[FLAG_IDLE] = 1'b0;
    return word;
  endfunction

  // valid and burst_start are left random, since only idle marks an idle word
  function automatic lane_word_t idle_word();
    lane_word_t word = random_payload();
    word[FLAG_IDLE] = 1'b1;
    return word;
  endfunction

  function automatic lane_word_t filler_word();
    lane_word_t word = random_payload();
    word[FLAG_VALID] = 1'b1;
    word[FLAG_BURST_START] = 1'b0;
    word[FLAG_IDLE] = 1'b0;
    return word;
  endfunction

  function automatic bcr_burst make_burst(int preamble_len, int word_count, real delta,
                                          real phase_x, real phase_y, real noise);
    bcr_burst burst = new(next_burst_id, preamble_len);
    next_burst_id++;
    burst.modulate(word_count, delta, phase_x, phase_y, noise);
    burst.predict();
    return burst;
  endfunction

  // frequency offset in rad per symbol; the symbol rate is 4.5 GBd times S
  function automatic real offset_rad(real offset_ghz);
    return 2.0 * PI * offset_ghz / (4.5 * S);
  endfunction

  // random frequency offset and phases
  function automatic bcr_burst random_burst(int preamble_len, int word_count, real delta_max);
    return make_burst(preamble_len, word_count, random_between(-delta_max, delta_max),
                      random_between(0.0, 2.0 * PI), random_between(0.0, 2.0 * PI), 0.3);
  endfunction

  // source: one slot per source period, each lane delayed by its skew
  function automatic void push_slot(lane_word_t slot [LANES], int mark = -1);
    longint now = $time;
    longint due = source_next_fs > now ? source_next_fs : now;
    source_next_fs = due + source_period_fs;
    source_slots++;
    for (int k = 0; k < LANES; k++) begin
      tx_word[k].push_back(slot[k]);
      tx_due[k].push_back(due + lane_skew[k] * source_period_fs);
      tx_mark[k].push_back(mark < 0 ? -1 : LANES * mark + k);
    end
  endfunction

  function automatic void send_pause(int slots);
    longint now = $time;
    if (source_next_fs < now)
      source_next_fs = now;
    source_next_fs += slots * source_period_fs;
    source_since_idle += slots;
  endfunction

  function automatic void send_idle();
    lane_word_t slot [LANES];
    for (int k = 0; k < LANES; k++)
      slot[k] = idle_word();
    push_slot(slot);
    source_since_idle = 0;
  endfunction

  function automatic void send_filler(int count);
    lane_word_t slot [LANES];
    for (int i = 0; i < count; i++) begin
      for (int k = 0; k < LANES; k++)
        slot[k] = filler_word();
      push_slot(slot);
      source_since_idle++;
    end
  endfunction

  // send a burst; inside it, an idle word every idle_min to idle_max data
  // words (none if idle_max is 0) and before data word idle_at, a pause of 1
  // to 3 slots with the given chance in percent, and one of pause_length
  // slots before data word pause_at. The last preamble word is marked on
  // every lane.
  function automatic void send_burst(bcr_burst burst, int idle_min = 0, int idle_max = 0,
                                     int pause_percent = 0, int idle_at = -1, int pause_at = -1,
                                     int pause_length = 0);
    lane_word_t slot [LANES];
    int count = burst.data_words();
    int next_idle = idle_max > 0 ? random_range(idle_min, idle_max) : -1;
    bursts.push_back(burst);
    for (int t = 0; t < count; t++) begin
      if (t > 0) begin
        bit inside_payload = t > burst.preamble_len;
        if (t == next_idle || t == idle_at || source_since_idle >= 1900) begin
          send_idle();
          burst.idle_before.push_back(t);
          if (inside_payload)
            burst.payload_idles++;
          if (idle_max > 0 && t != idle_at)
            next_idle = t + random_range(idle_min, idle_max);
        end
        if (pause_percent > 0 && random_range(0, 99) < pause_percent)
          send_pause(random_range(1, 3));
        if (t == pause_at)
          send_pause(pause_length);
      end
      for (int k = 0; k < LANES; k++)
        slot[k] = burst.words[LANES*t + k];
      burst.slots.push_back(source_slots);
      push_slot(slot, t == burst.preamble_len - 1 ? burst.id : -1);
      source_since_idle++;
    end
  endfunction

  function automatic bit lanes_drained();
    for (int k = 0; k < LANES; k++)
      if (tx_word[k].size() > 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // bursts still owed to the FEC
  function automatic int pending_bursts();
    int count = 0;
    foreach (bursts[i])
      if (!bursts[i].complete())
        count++;
    return count;
  endfunction

  // after a reset, the bursts not yet fully delivered may be cut
  function automatic void cut_open_bursts(outcome_e outcome);
    foreach (bursts[i])
      if (bursts[i].outcome == DELIVER && !bursts[i].complete()) begin
        bursts[i].outcome = outcome;
        note($sformatf("burst %0d: open at the reset, now %s", bursts[i].id, bursts[i].outcome.name()));
      end
  endfunction

  function automatic int count_outcome(outcome_e outcome);
    int count = 0;
    foreach (bursts[i])
      if (bursts[i].outcome == outcome)
        count++;
    return count;
  endfunction

endpackage
