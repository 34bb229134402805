// Partition testbench
module pse_part_tb;

  localparam int STAGING_DEPTH = pse_pkg::STAGING_DEPTH;
  localparam int DRAIN_CREDITS = pse_pkg::DRAIN_CREDITS;
  localparam int CHANNELS = 4;
  localparam int DEPTHS = 512;
  localparam int WINDOW = 16;
  localparam int SLOTS = 4;
  localparam int LATENCY_LIMIT = 14;
  localparam int SET_CYCLES_LIMIT = 32768;
  localparam int SWEEP_LIMIT = 136;
  localparam int ERRORS_SHOWN = 20;
  localparam int STALL_LIMIT = 20000;
  localparam string CASE_DIR = "tests/cases/workload/";

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         in_valid = 1'b0;
  logic [127:0] in_sample = '0;
  logic [3:0]   in_angle = '0;
  logic [8:0]   in_index = '0;
  logic         in_last_angle = 1'b0;
  logic         in_end_set = 1'b0;
  logic         in_credit;
  logic         law_write = 1'b0;
  logic [5:0]   law_address = '0;
  logic [45:0]  law_data = '0;
  logic         idle;
  logic         drain_valid;
  logic [63:0]  drain_word;
  logic [1:0]   drain_channel;
  logic [8:0]   drain_depth;
  logic         drain_credit = 1'b0;
  logic [8:0]   drain_base = '0;
  logic         drain_set = 1'b0;
  logic [3:0]   spare_in = '0;
  logic [3:0]   spare_out;

  pse_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_sample     (in_sample),
    .in_angle      (in_angle),
    .in_index      (in_index),
    .in_last_angle (in_last_angle),
    .in_end_set    (in_end_set),
    .in_credit     (in_credit),
    .law_write     (law_write),
    .law_address   (law_address),
    .law_data      (law_data),
    .idle          (idle),
    .drain_valid   (drain_valid),
    .drain_word    (drain_word),
    .drain_channel (drain_channel),
    .drain_depth   (drain_depth),
    .drain_credit  (drain_credit),
    .drain_base    (drain_base),
    .drain_set     (drain_set),
    .spare_in      (spare_in),
    .spare_out     (spare_out)
  );

  // Clock
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  realtime edge_time = 0;

  always @(posedge clk) edge_time = pse_bank_log::now();

  // Run state
  string test_name = "workload";
  int cycle = 0;
  int cycle_limit = 60000;
  int last_progress = 0;
  int errors = 0;
  int max_latency = -1;
  int samples_measured = 0;
  bit [31:0] random_state = 32'h2545_f491;

  // Reset tracking
  bit in_reset = 1'b0;
  bit judging = 1'b0;
  int reset_edge = -1;
  int release_edge = -1;

  // Reference tables
  int quarter_table [256];
  logic [45:0] law_table [64];
  logic [47:0] case_laws [64];
  logic [64:0] case_words [2 * CHANNELS * DEPTHS];
  bit case_loaded = 1'b0;

  // Input side
  int credits = STAGING_DEPTH;
  int last_take_edge = -1000;
  int next_spacing = 4;
  int spacing_min = 4;
  int spacing_max = 4;
  int input_set = 0;
  bit set_open = 1'b0;
  int stream_set = 0;
  int set_first_edge [$];
  int sample_serial = 0;
  int last_index = -1;
  int last_angle_sent = -1;
  bit extreme_samples = 1'b0;

  // Expected words per live set, by set number modulo SLOTS
  logic [63:0] final_sum [SLOTS][CHANNELS][DEPTHS];
  bit drained [SLOTS][CHANNELS][DEPTHS];
  int drained_count [SLOTS];
  int last_drained [SLOTS][CHANNELS];

  typedef struct {
    int serial;
    int take_edge;
    int set_number;
    logic [63:0] partial;
  } pending_t;

  typedef struct {
    int serial;
    int take_edge;
    int channel;
    int depth;
  } age_t;

  pending_t pending [CHANNELS][DEPTHS][$];
  age_t in_flight [$];
  bit completed [int];
  bit late [int];

  // Bank contents as seen through the log
  logic [63:0] bank_word [CHANNELS][DEPTHS];
  bit bank_known [CHANNELS][DEPTHS];
  bit swept [CHANNELS][DEPTHS];
  int swept_count = 0;
  int where_cache [string];

  // Drain side
  int drain_number = 0;
  int window_base = 0;
  int merge_interval = 16;
  int last_advance = 0;
  int closed_busy_cycle = 0;
  bit after_marker = 1'b0;
  int outstanding_drain = 0;
  int owed_drain_credits = 0;
  int words_drained = 0;
  int credit_hold_until = -1;
  int window_hold_until = -1;
  logic [63:0] last_word = '0;
  logic [1:0]  last_channel = '0;
  logic [8:0]  last_depth = '0;

  // Admission as seen from the ports
  // The delays are the partition's own, in edges: from the port to the count of beats left,
  // from the port to the position that admission compares, and from that state to in_credit.
  localparam int MARGIN = 4 * (STAGING_DEPTH + 2);
  localparam int COUNT_DELAY = 4;
  localparam int POSITION_DELAY = 9;
  localparam int DECISION_DELAY = 2;

  typedef struct {
    int at;
    int left;
  } entry_t;

  typedef struct {
    int at;
    int set_number;
    logic [CHANNELS-1:0][8:0] depth;
  } reach_t;

  typedef struct {
    int due;
    int newest;
    bit free_needed;
    int reach [CHANNELS];
    int start [CHANNELS];
  } audit_t;

  entry_t entries [$];
  int counted_left = -1;
  int learnt_angles = 16;
  int start_high [CHANNELS];
  reach_t reach_queue [$];
  int reach [SLOTS][CHANNELS];
  int drained_through [int];
  int close_edges [$];
  audit_t audits [$];
  int credits_since_close = 0;
  int credits_returned = 0;
  int credits_at_close = 0;
  int first_update_noted = -1;

  // Staging credits that must come back
  // A beat or marker is counted against the beats left at the third edge after the port takes
  // it and frees its entry at the fifth.
  localparam int COUNTED_DELAY = 3;
  localparam int FREED_DELAY = 5;

  typedef struct {
    int at;
    int left;
  } take_t;

  take_t takes [$];
  int takes_counted = 0;
  int takes_freed = 0;
  int credits_since_reset = 0;
  int beats_left_counted = STAGING_DEPTH + 1;
  bit credit_due = 1'b0;
  int due_owed = 0;
  int due_outstanding = 0;
  int credits_due_met = 0;

  // Reporting
  function automatic void error(string message);
    errors++;
    if (errors <= ERRORS_SHOWN) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == ERRORS_SHOWN) $display("ERROR further errors are counted but not shown");
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic int next_random(int low, int high);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return low + int'(random_state % (high - low + 1));
  endfunction

  // Reference: quarter-wave table
  function automatic void build_quarter_table();
    for (int k = 0; k < 256; k++) begin
      quarter_table[k] = $rtoi(16383.0 * $sin(2.0 * 3.141592653589793 * (k + 0.5) / 1024.0) + 0.5);
    end
  endfunction

  // Reference: sample stream shared with the reference model
  function automatic logic [31:0] stream_sample(int set_number, int index, int angle, int channel);
    bit [31:0] x;
    x = 32'(((set_number * 512 + index) * 16 + angle) * 16 + channel + 1);
    repeat (2) begin
      x ^= x << 13;
      x ^= x >> 17;
      x ^= x << 5;
    end
    return x;
  endfunction

  function automatic logic [31:0] beat_sample(int index, int angle, int channel);
    if (extreme_samples && index % 5 == 2) begin
      case ((index / 5 + angle + channel) % 4)
        0: return 32'h8000_8000;
        1: return 32'h7fff_7fff;
        2: return 32'h8000_7fff;
        default: return 32'h7fff_8000;
      endcase
    end
    return stream_sample(stream_set, index, angle, channel);
  endfunction

  // Reference: delay law
  function automatic longint law_position(logic [45:0] law, int index);
    longint start;
    longint slope;
    start = longint'($signed(law[38:18]));
    slope = longint'(law[17:0]);
    return start * 32 + slope * index;
  endfunction

  function automatic bit law_adds(logic [45:0] law, int index, longint position);
    if (position < 0 || position >= longint'(DEPTHS) * 65536) return 1'b0;
    return index >= 4 * int'(law[45:39]);
  endfunction

  // Reference: rotation by the fine delay and the wrapping add
  function automatic logic [63:0] rotate(logic [31:0] sample, longint position);
    logic [9:0] phase;
    int offset;
    int sine;
    int cosine;
    longint i;
    longint q;
    longint rotated_i;
    longint rotated_q;
    phase = position[15:6];
    offset = int'(phase[7:0]);
    case (phase[9:8])
      2'd0: begin sine = quarter_table[offset]; cosine = quarter_table[255 - offset]; end
      2'd1: begin sine = quarter_table[255 - offset]; cosine = -quarter_table[offset]; end
      2'd2: begin sine = -quarter_table[offset]; cosine = -quarter_table[255 - offset]; end
      default: begin sine = -quarter_table[255 - offset]; cosine = quarter_table[offset]; end
    endcase
    i = longint'($signed(sample[15:0]));
    q = longint'($signed(sample[31:16]));
    rotated_i = (i * cosine - q * sine + 4) >>> 3;
    rotated_q = (i * sine + q * cosine + 4) >>> 3;
    return {rotated_q[31:0], rotated_i[31:0]};
  endfunction

  function automatic logic [63:0] accumulate(logic [63:0] word, logic [63:0] rotated);
    logic [31:0] sum_i;
    logic [31:0] sum_q;
    sum_i = word[31:0] + rotated[31:0];
    sum_q = word[63:32] + rotated[63:32];
    return {sum_q, sum_i};
  endfunction

  // Law entries
  function automatic logic [45:0] law_entry(real start, real slope, int aperture);
    int start_code;
    int slope_code;
    logic [20:0] start_bits;
    logic [17:0] slope_bits;
    logic [6:0] aperture_bits;
    start_code = $rtoi($floor(start * 2048.0 + 0.5));
    slope_code = $rtoi($floor(slope * 65536.0 + 0.5));
    if (slope_code > 18'h3ffff) slope_code = 18'h3ffff;
    start_bits = start_code[20:0];
    slope_bits = slope_code[17:0];
    aperture_bits = aperture[6:0];
    return {aperture_bits, start_bits, slope_bits};
  endfunction

  function automatic int law_slot(int channel, int angle);
    return channel * 16 + angle;
  endfunction

  // Realistic laws with a linear array's smooth spread over angles
  function automatic void realistic_laws(real offset);
    real steer;
    real start;
    real slope;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int a = 0; a < 16; a++) begin
        steer = (a - 7.5) / 7.5;
        start = offset + 20.0 + 14.0 * steer * (c - 1.5) / 1.5 + 10.0 * steer * steer + 0.37 * c;
        slope = 1.0 + 0.2 * (1.0 - steer * steer) + 0.05 * c + 0.011 * a;
        law_table[law_slot(c, a)] = law_entry(start, slope, c == 2 ? 3 : 0);
      end
      // Make pairs of angles on channel 1 share a delay
      for (int a = 0; a < 16; a += 2) law_table[law_slot(1, a + 1)] = law_table[law_slot(1, a)];
    end
  endfunction

  // Workload case from the reference model
  function automatic void load_case();
    int missing;
    for (int k = 0; k < 64; k++) case_laws[k] = {48{1'b1}};
    for (int k = 0; k < 2 * CHANNELS * DEPTHS; k++) case_words[k] = {65{1'b1}};
    $readmemh({CASE_DIR, "part0_laws.hex"}, case_laws);
    $readmemh({CASE_DIR, "part0_words.hex"}, case_words);
    missing = 0;
    for (int k = 0; k < 64; k++) if (case_laws[k][47:46] != 2'b00) missing++;
    for (int k = 0; k < 2 * CHANNELS * DEPTHS; k++) if (case_words[k][64] !== 1'b0) missing++;
    if (missing > 0) begin
      error($sformatf("workload case part0_laws.hex or part0_words.hex missing or short (%0d entries unread)", missing));
      return;
    end
    case_loaded = 1'b1;
    for (int k = 0; k < 64; k++) law_table[k] = case_laws[k][45:0];
  endfunction

  // Compare the own reference with the model's words for two sets of 16 angles
  function automatic void cross_check_case();
    logic [63:0] expected [2][CHANNELS][DEPTHS];
    longint position;
    logic [45:0] law;
    int mismatches;
    for (int n = 0; n < 2; n++)
      for (int c = 0; c < CHANNELS; c++)
        for (int d = 0; d < DEPTHS; d++) expected[n][c][d] = '0;
    for (int n = 0; n < 2; n++) begin
      for (int s = 0; s < 512; s++) begin
        for (int a = 0; a < 16; a++) begin
          for (int c = 0; c < CHANNELS; c++) begin
            law = law_table[law_slot(c, a)];
            position = law_position(law, s);
            if (law_adds(law, s, position)) begin
              expected[n][c][position >>> 16] = accumulate(expected[n][c][position >>> 16],
                                                           rotate(stream_sample(n, s, a, c), position));
            end
          end
        end
      end
    end
    mismatches = 0;
    for (int n = 0; n < 2; n++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int d = 0; d < DEPTHS; d++) begin
          if (expected[n][c][d] !== case_words[(n * CHANNELS + c) * DEPTHS + d][63:0]) begin
            mismatches++;
            if (mismatches <= 4) begin
              error($sformatf("reference and model case differ at set %0d channel %0d depth %0d: %h against %h",
                              n, c, d, expected[n][c][d], case_words[(n * CHANNELS + c) * DEPTHS + d][63:0]));
            end
          end
        end
      end
    end
    if (mismatches == 0) note("own reference agrees with the model's case on all 4096 words");
    else error($sformatf("%0d words differ from the model's case", mismatches));
  endfunction

  // Bank instance names hold g_channel[c] and g_quarter[q]
  function automatic int index_after(string where, string key);
    int value;
    int position;
    for (int k = 0; k + key.len() <= where.len(); k++) begin
      if (where.substr(k, k + key.len() - 1) == key) begin
        value = 0;
        position = k + key.len();
        if (position >= where.len() || where[position] < "0" || where[position] > "9") return -1;
        while (position < where.len() && where[position] >= "0" && where[position] <= "9") begin
          value = value * 10 + (where[position] - "0");
          position++;
        end
        if (position >= where.len() || where[position] != "]") return -1;
        return value;
      end
    end
    return -1;
  endfunction

  function automatic int locate_bank(string where);
    int channel;
    int quarter;
    if (where_cache.exists(where)) return where_cache[where];
    channel = index_after(where, "g_channel[");
    quarter = index_after(where, "g_quarter[");
    if (channel < 0 || channel >= CHANNELS || quarter < 0 || quarter > 3) where_cache[where] = -1;
    else where_cache[where] = channel * 4 + quarter;
    return where_cache[where];
  endfunction

  // State cleared by a reset
  function automatic void clear_state();
    credits = STAGING_DEPTH;
    last_take_edge = -1000;
    input_set = 0;
    set_open = 1'b0;
    set_first_edge.delete();
    drain_number = 0;
    window_base = 0;
    last_advance = cycle;
    outstanding_drain = 0;
    owed_drain_credits = 0;
    last_word = '0;
    last_channel = '0;
    last_depth = '0;
    swept_count = 0;
    in_flight.delete();
    completed.delete();
    late.delete();
    after_marker = 1'b0;
    entries.delete();
    counted_left = -1;
    learnt_angles = 16;
    for (int c = 0; c < CHANNELS; c++) start_high[c] = 0;
    reach_queue.delete();
    close_edges.delete();
    audits.delete();
    drained_through.delete();
    credits_since_close = 0;
    credits_at_close = 0;
    first_update_noted = -1;
    takes.delete();
    takes_counted = 0;
    takes_freed = 0;
    credits_since_reset = 0;
    beats_left_counted = STAGING_DEPTH + 1;
    credit_due = 1'b0;
    for (int n = 0; n < SLOTS; n++) clear_slot(n);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int d = 0; d < DEPTHS; d++) begin
        pending[c][d].delete();
        bank_known[c][d] = 1'b0;
        swept[c][d] = 1'b0;
      end
    end
  endfunction

  function automatic void clear_slot(int set_number);
    drained_count[set_number % SLOTS] = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      last_drained[set_number % SLOTS][c] = -1;
      reach[set_number % SLOTS][c] = 0;
      for (int d = 0; d < DEPTHS; d++) begin
        final_sum[set_number % SLOTS][c][d] = '0;
        drained[set_number % SLOTS][c][d] = 1'b0;
      end
    end
  endfunction

  function automatic bit set_live(int set_number);
    return set_number < input_set || (set_number == input_set && set_open);
  endfunction

  // Cycle bookkeeping: reset
  function automatic void track_reset();
    if (rst_n === 1'b0) begin
      if (!in_reset) begin
        reset_edge = cycle;
        clear_state();
      end
      in_reset = 1'b1;
    end else if (in_reset) begin
      in_reset = 1'b0;
      release_edge = cycle;
    end
    // A reset registered at the pin acts one edge late, so judge from the second low edge on
    judging = reset_edge >= 0 && cycle >= reset_edge + 2;
  endfunction

  // Cycle bookkeeping: bank writes
  function automatic void read_bank_log();
    pse_bank_log::write_t entry;
    pending_t oldest;
    int bank;
    int channel;
    int depth;
    int latency;
    while (pse_bank_log::writes.size() > 0) begin
      entry = pse_bank_log::writes.pop_front();
      bank = locate_bank(entry.where);
      if (bank < 0) begin
        error($sformatf("bank write from %s names no g_channel[c] and g_quarter[q]", entry.where));
        continue;
      end
      if (entry.at != edge_time) error($sformatf("bank write in %s off the clock edge", entry.where));
      if (entry.address < 0 || entry.address > 127) begin
        error($sformatf("bank write in %s to address %0d", entry.where, entry.address));
        continue;
      end
      channel = bank / 4;
      depth = (bank % 4) * 128 + entry.address;
      if ($isunknown(entry.data)) error($sformatf("unknown data written to channel %0d depth %0d", channel, depth));
      if (pending[channel][depth].size() > 0) begin
        oldest = pending[channel][depth].pop_front();
        latency = cycle - oldest.take_edge;
        samples_measured++;
        if (latency > max_latency) max_latency = latency;
        if (late.exists(oldest.serial)) late.delete(oldest.serial);
        else completed[oldest.serial] = 1'b1;
        if (entry.data !== oldest.partial) begin
          error($sformatf("update of set %0d channel %0d depth %0d wrote %h, expected %h",
                          oldest.set_number, channel, depth, entry.data, oldest.partial));
        end
        check_update_order(oldest.set_number, channel, depth);
      end else begin
        if (entry.data !== '0 && !(bank_known[channel][depth] && entry.data === bank_word[channel][depth])) begin
          error($sformatf("write of %h to channel %0d depth %0d with no update pending", entry.data, channel, depth));
        end
        if (entry.data === '0 && !swept[channel][depth]) begin
          swept[channel][depth] = 1'b1;
          swept_count++;
        end
      end
      bank_word[channel][depth] = entry.data;
      bank_known[channel][depth] = 1'b1;
    end
  endfunction

  // Cycle bookkeeping: drained words
  // Near depth 511 the window reaches into the next set, where depth d counts as d + 512.
  // The two ranges cannot overlap, so the depth tells which set a word belongs to.
  function automatic void accept_drain();
    int channel;
    int depth;
    int number;
    int place;
    int slot;
    channel = int'(drain_channel);
    depth = int'(drain_depth);
    number = drain_number;
    place = depth;
    if (depth < window_base && depth + DEPTHS < window_base + WINDOW) begin
      number = drain_number + 1;
      place = depth + DEPTHS;
    end
    slot = number % SLOTS;
    last_progress = cycle;
    outstanding_drain++;
    owed_drain_credits++;
    words_drained++;
    if (outstanding_drain > DRAIN_CREDITS) error("drained word sent with no drain credit free");
    if (swept_count < CHANNELS * DEPTHS) begin
      error($sformatf("channel %0d depth %0d drained while %0d bank words still wait for the reset sweep",
                      channel, depth, CHANNELS * DEPTHS - swept_count));
    end
    if (!set_live(number)) begin
      error($sformatf("channel %0d depth %0d drained while set %0d has not started", channel, depth, number));
      return;
    end
    if (place < window_base || place >= window_base + WINDOW) begin
      error($sformatf("channel %0d depth %0d drained outside the window at %0d of set %0d",
                      channel, depth, window_base, drain_number));
    end
    if (drained[slot][channel][depth]) begin
      error($sformatf("channel %0d depth %0d of set %0d drained twice", channel, depth, number));
      return;
    end
    if (depth < last_drained[slot][channel]) begin
      error($sformatf("channel %0d of set %0d drained depth %0d after depth %0d",
                      channel, number, depth, last_drained[slot][channel]));
    end
    for (int k = 0; k < pending[channel][depth].size(); k++) begin
      if (pending[channel][depth][k].set_number == number) begin
        error($sformatf("channel %0d depth %0d of set %0d drained before its update was written",
                        channel, depth, number));
        break;
      end
    end
    if (drain_word !== final_sum[slot][channel][depth]) begin
      error($sformatf("set %0d channel %0d depth %0d drained as %h, expected %h",
                      number, channel, depth, drain_word, final_sum[slot][channel][depth]));
    end
    drained[slot][channel][depth] = 1'b1;
    drained_count[slot]++;
    drained_through[number * CHANNELS + channel] = depth;
    if (depth > last_drained[slot][channel]) last_drained[slot][channel] = depth;
  endfunction

  // Words of closed sets still to come
  function automatic int closed_words_left();
    int left;
    left = 0;
    for (int n = drain_number; n < input_set; n++) left += CHANNELS * DEPTHS - drained_count[n % SLOTS];
    return left;
  endfunction

  // Cycle bookkeeping: outputs
  function automatic void check_outputs();
    if ($isunknown({in_credit, idle, drain_valid, drain_word, drain_channel, drain_depth})) begin
      error("unknown value on an output");
    end
    if (in_reset) begin
      if (in_credit !== 1'b0 || idle !== 1'b0 || drain_valid !== 1'b0 || drain_word !== '0
          || drain_channel !== '0 || drain_depth !== '0) begin
        error("outputs not at their reset values during reset");
      end
      return;
    end
    if (credit_due && in_credit !== 1'b1) begin
      error($sformatf("staging credit withheld with %0d owed, %0d out and %0d beats left in set %0d", due_owed,
                      due_outstanding, beats_left_counted, input_set));
    end
    if (credit_due && in_credit === 1'b1) credits_due_met++;
    if (in_credit === 1'b1) begin
      audit_credit();
      credits_since_reset++;
      credits++;
      credits_since_close++;
      credits_returned++;
      if (credits > STAGING_DEPTH) error("staging credit returned that was never spent");
    end
    if (drain_valid === 1'b1) begin
      accept_drain();
      last_word = drain_word;
      last_channel = drain_channel;
      last_depth = drain_depth;
    end else if (drain_word !== last_word || drain_channel !== last_channel || drain_depth !== last_depth) begin
      error("drain_word, drain_channel or drain_depth changed without drain_valid");
      last_word = drain_word;
      last_channel = drain_channel;
      last_depth = drain_depth;
    end
  endfunction

  // Cycle bookkeeping: spare outputs, tied low in and out of reset
  function automatic void check_spare();
    if (spare_out !== 4'b0000) error($sformatf("spare_out is %b, not 0000, with spare_in at %b", spare_out, spare_in));
  endfunction

  // Cycle bookkeeping: staging credits that the next edge must return
  // Once every closed set has drained and the sweep is over, no channel can block, and the
  // partition owes a credit back whenever fewer credits are out than beats are left in the set.
  // A beat counted as closing the set leaves no limit.
  function automatic void expect_credit();
    bit close_entered;
    while (takes_counted < takes.size() && takes[takes_counted].at + COUNTED_DELAY <= cycle) begin
      beats_left_counted = takes[takes_counted].left < 0 ? STAGING_DEPTH + 1 : takes[takes_counted].left;
      takes_counted++;
    end
    while (takes.size() > 0 && takes[0].at + FREED_DELAY <= cycle) begin
      void'(takes.pop_front());
      takes_counted--;
      takes_freed++;
    end
    close_entered = 1'b0;
    foreach (takes[k]) if (takes[k].at == cycle - 1 && takes[k].left < 0) close_entered = 1'b1;
    due_outstanding = credits + takes.size() - takes_counted;
    due_owed = takes_freed - credits_since_reset;
    credit_due = due_owed > 0 && !close_entered && drain_number == input_set && release_edge >= 0
                 && cycle >= release_edge + SWEEP_LIMIT && due_outstanding < beats_left_counted;
  endfunction

  // Cycle bookkeeping: idle
  // The last words of a closed set may still be on their way out when idle rises, one for each drain credit.
  function automatic void check_idle();
    int since;
    int left;
    if (in_reset) return;
    since = cycle - last_take_edge;
    left = closed_words_left();
    if (left > 0) closed_busy_cycle = cycle;
    if (idle === 1'b1) begin
      if (swept_count < CHANNELS * DEPTHS) begin
        error($sformatf("idle high with %0d bank words not yet swept", CHANNELS * DEPTHS - swept_count));
      end
      if (since >= 1 && since <= 5) error("idle high with a beat in the staging FIFOs");
      if (since >= 1 && left > DRAIN_CREDITS) error($sformatf("idle high with %0d words of closed sets to drain", left));
    end else if (since >= 10 && cycle - closed_busy_cycle >= 8 && release_edge >= 0 && cycle >= release_edge + SWEEP_LIMIT) begin
      error("idle low with no beat in flight and every closed set drained");
    end
  endfunction

  // Cycle bookkeeping: samples that never reach their word
  function automatic void check_ages();
    age_t oldest;
    while (in_flight.size() > 0) begin
      oldest = in_flight[0];
      if (completed.exists(oldest.serial)) begin
        completed.delete(oldest.serial);
        void'(in_flight.pop_front());
      end else if (cycle - oldest.take_edge > LATENCY_LIMIT) begin
        error($sformatf("sample for channel %0d depth %0d not written %0d cycles after the port took it",
                        oldest.channel, oldest.depth, LATENCY_LIMIT));
        if (cycle - oldest.take_edge > max_latency) max_latency = cycle - oldest.take_edge;
        late[oldest.serial] = 1'b1;
        void'(in_flight.pop_front());
      end else begin
        break;
      end
    end
  endfunction

  // Admission: depth words drained in order so far, per set and channel
  function automatic int through(int set_number, int channel);
    if (set_number < 0) return DEPTHS - 1;
    if (!drained_through.exists(set_number * CHANNELS + channel)) return -1;
    return drained_through[set_number * CHANNELS + channel];
  endfunction

  function automatic int slowest_through(int set_number);
    int lowest;
    lowest = DEPTHS - 1;
    for (int c = 0; c < CHANNELS; c++) if (through(set_number, c) < lowest) lowest = through(set_number, c);
    return lowest;
  endfunction

  function automatic int clamped_depth(logic [45:0] law, int index);
    longint depth;
    depth = law_position(law, index) >>> 16;
    if (depth < 0) return 0;
    if (depth > DEPTHS - 1) return DEPTHS - 1;
    return int'(depth);
  endfunction

  // Admission: record a beat or marker at the port
  function automatic void note_entry(int index, int angle, bit last_angle, bit marker, int take_edge);
    int angles;
    int left;
    reach_t beat;
    if (marker) begin
      entries.push_back('{take_edge, -1});
      takes.push_back('{take_edge, -1});
      return;
    end

    // Count the beats left as the partition does, with the angle count learnt from in_last_angle
    angles = last_angle ? angle + 1 : learnt_angles;
    learnt_angles = angles;
    left = (511 - index) * angles + (angle < angles ? angles - angle - 1 : 0);
    if (index == 511 && last_angle) left = -1;
    entries.push_back('{take_edge, left});
    takes.push_back('{take_edge, left});

    beat.at = take_edge;
    beat.set_number = input_set;
    for (int c = 0; c < CHANNELS; c++) beat.depth[c] = 9'(clamped_depth(law_table[law_slot(c, angle)], index));
    reach_queue.push_back(beat);
  endfunction

  // Cycle bookkeeping: what the admission logic has seen
  function automatic void fold_admission();
    reach_t beat;
    int slot;
    while (entries.size() > 0 && entries[0].at <= cycle - COUNT_DELAY) begin
      counted_left = entries[0].left;
      void'(entries.pop_front());
    end
    while (reach_queue.size() > 0 && reach_queue[0].at <= cycle - POSITION_DELAY - DECISION_DELAY) begin
      beat = reach_queue.pop_front();
      slot = beat.set_number % SLOTS;
      for (int c = 0; c < CHANNELS; c++) if (int'(beat.depth[c]) > reach[slot][c]) reach[slot][c] = int'(beat.depth[c]);
    end
  endfunction

  // A credit is decided on the state two edges back, whose drained words show two cycles
  // later. It needs every channel's older set drained past the newest set's reach plus the
  // margin, and no third live set. Near a set end, a credit beyond the beats left needs even
  // the next set's first positions below the newest set's own drain.
  function automatic void audit_credit();
    audit_t audit;
    int newest;
    newest = 0;
    while (newest < close_edges.size() && close_edges[newest] <= cycle - DECISION_DELAY - 1) newest++;
    audit.due = cycle + DECISION_DELAY;
    audit.newest = newest;
    audit.free_needed = counted_left >= 0 && credits + entries.size() >= counted_left;
    for (int c = 0; c < CHANNELS; c++) begin
      if (newest >= 1 && cycle <= close_edges[newest - 1] + DECISION_DELAY + 1) audit.reach[c] = reach[(newest - 1) % SLOTS][c];
      else audit.reach[c] = reach[newest % SLOTS][c];
      audit.start[c] = start_high[c];
    end
    audits.push_back(audit);
  endfunction

  function automatic int margin_limit(int high);
    return high + MARGIN < DEPTHS - 1 ? high + MARGIN : DEPTHS - 1;
  endfunction

  function automatic void check_audits();
    audit_t audit;
    int credit_cycle;
    while (audits.size() > 0 && audits[0].due <= cycle) begin
      audit = audits.pop_front();
      credit_cycle = audit.due - DECISION_DELAY;
      for (int c = 0; c < CHANNELS; c++) begin
        if (audit.newest >= 2 && through(audit.newest - 2, c) < DEPTHS - 1) begin
          error($sformatf("staging credit at cycle %0d with three sets live: channel %0d of set %0d drained through depth %0d",
                          credit_cycle, c, audit.newest - 2, through(audit.newest - 2, c)));
        end else if (audit.newest >= 1 && through(audit.newest - 1, c) < margin_limit(audit.reach[c])) begin
          error($sformatf("staging credit at cycle %0d: channel %0d of set %0d drained through depth %0d, set %0d reaches %0d",
                          credit_cycle, c, audit.newest - 1, through(audit.newest - 1, c), audit.newest, audit.reach[c]));
        end
        if (audit.free_needed) begin
          if (audit.newest >= 1 && through(audit.newest - 1, c) < DEPTHS - 1) begin
            error($sformatf("staging credit at cycle %0d beyond the beats left while channel %0d still drains set %0d",
                            credit_cycle, c, audit.newest - 1));
          end else if (through(audit.newest, c) < margin_limit(audit.start[c])) begin
            error($sformatf("staging credit at cycle %0d beyond the beats left: channel %0d of set %0d drained through depth %0d, next set starts at %0d",
                            credit_cycle, c, audit.newest, through(audit.newest, c), audit.start[c]));
          end
        end
      end
    end
  endfunction

  // An update may only reach a word that the older set has drained and cleared
  function automatic void check_update_order(int set_number, int channel, int depth);
    if (set_number < 1 || set_number - 1 < drain_number) return;
    if (!drained[(set_number - 1) % SLOTS][channel][depth]) begin
      error($sformatf("update of set %0d written to channel %0d depth %0d before set %0d drained that word",
                      set_number, channel, depth, set_number - 1));
    end
    if (set_number > first_update_noted) begin
      first_update_noted = set_number;
      note($sformatf("first update of set %0d written while set %0d is drained through depth %0d",
                     set_number, set_number - 1, slowest_through(set_number - 1)));
    end
  endfunction

  // Merge window: move on once every channel has sent the oldest depth
  function automatic void move_window();
    bit ready;
    int slot;
    slot = drain_number % SLOTS;
    ready = cycle >= window_hold_until && cycle - last_advance >= merge_interval;
    for (int c = 0; c < CHANNELS; c++) ready &= drained[slot][c][window_base];
    if (ready) begin
      window_base++;
      last_advance = cycle;
      if (window_base == DEPTHS) begin
        note($sformatf("set %0d drained", drain_number));
        drain_number++;
        window_base = 0;
      end
    end
  endfunction

  // Inputs for the next edge
  function automatic void drive_defaults();
    in_valid = 1'b0;
    law_write = 1'b0;
    drain_credit = 1'b0;
    if (owed_drain_credits > 0 && cycle >= credit_hold_until) begin
      drain_credit = 1'b1;
      owed_drain_credits--;
      outstanding_drain--;
    end
    drain_base = window_base[8:0];
    drain_set = drain_number[0];

    // Scramble the data inputs while their valids are low
    in_sample = {$urandom, $urandom, $urandom, $urandom};
    in_angle = 4'($urandom);
    in_index = 9'($urandom);
    in_last_angle = 1'($urandom);
    in_end_set = 1'($urandom);
    law_address = 6'($urandom);
    law_data = {14'($urandom), 32'($urandom)};

    // Change the spare inputs every cycle, which must change nothing
    spare_in = spare_in ^ 4'($urandom_range(15, 1));
  endfunction

  function automatic void report_state();
    note($sformatf("set %0d %s, last beat index %0d angle %0d, %0d staging credits held",
                   input_set, set_open ? "open" : "not started", last_index, last_angle_sent, credits));
    note($sformatf("window at set %0d depth %0d, %0d words drained, %0d drain credits owed, %0d updates in flight",
                   drain_number, window_base, words_drained, owed_drain_credits, in_flight.size()));
    for (int c = 0; c < CHANNELS; c++) begin
      note($sformatf("channel %0d last drained depth %0d", c, last_drained[drain_number % SLOTS][c]));
    end
  endfunction

  task automatic finish_bench();
    if (samples_measured == 0) error("no sample latency was measured");
    note($sformatf("%0d staging credits came back at the first edge that the beats left allowed", credits_due_met));
    $display("FIGURE sample_latency %0d", max_latency < 0 ? 0 : max_latency);
    if (max_latency > LATENCY_LIMIT) error($sformatf("sample latency %0d above %0d", max_latency, LATENCY_LIMIT));
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "partition bench failed");
    end
  endtask

  // Every cycle's checks run here, half a cycle after the edge, before the scenario drives the next inputs
  event cycle_done;

  always @(negedge clk) begin
    cycle++;
    track_reset();
    if (judging) begin
      fold_admission();
      read_bank_log();
      check_spare();
      check_outputs();
      expect_credit();
      check_audits();
      check_idle();
      check_ages();
    end else begin
      pse_bank_log::writes.delete();
    end
    if (cycle > cycle_limit || cycle - last_progress > STALL_LIMIT) begin
      error($sformatf("watchdog: stopped at cycle %0d, last progress at cycle %0d", cycle, last_progress));
      report_state();
      finish_bench();
    end
    move_window();
    drive_defaults();
    ->cycle_done;
  end

  task automatic tick();
    @(cycle_done);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) tick();
  endtask

  // Reset and sweep
  task automatic apply_reset(int length);
    rst_n = 1'b0;
    wait_cycles(length);
    rst_n = 1'b1;
    tick();
  endtask

  task automatic wait_idle();
    int start;
    start = cycle;
    while (idle !== 1'b1) begin
      if (cycle - start > 400) begin
        error("idle never rose");
        finish_bench();
      end
      tick();
    end
  endtask

  // Laws go in only while the partition is idle
  task automatic write_laws();
    while (idle !== 1'b1 || cycle - last_take_edge < 10) tick();
    for (int k = 0; k < 64; k++) begin
      law_write = 1'b1;
      law_address = k[5:0];
      law_data = law_table[k];
      tick();
    end

    // Take each channel's highest start over all 16 entries, as the partition does
    for (int c = 0; c < CHANNELS; c++) begin
      start_high[c] = 0;
      for (int a = 0; a < 16; a++) begin
        if (clamped_depth(law_table[law_slot(c, a)], 0) > start_high[c]) start_high[c] = clamped_depth(law_table[law_slot(c, a)], 0);
      end
    end
    note("64 law entries written");
  endtask

  // Beats and markers
  task automatic wait_for_credit();
    while (credits == 0 || cycle + 1 - last_take_edge < next_spacing) tick();
    last_take_edge = cycle + 1;
    last_progress = cycle;
    credits--;
    next_spacing = next_random(spacing_min, spacing_max);
  endtask

  // The newest set's reach starts at the highest start of the loaded laws
  function automatic void close_set();
    close_edges.push_back(last_take_edge);
    credits_at_close = credits;
    credits_since_close = 0;
    set_open = 1'b0;
    input_set++;
    stream_set++;
    clear_slot(input_set);
    for (int c = 0; c < CHANNELS; c++) reach[input_set % SLOTS][c] = start_high[c];
  endfunction

  // Latency counts from the edge at which the port register takes the beat (in_valid high
  // at that edge), not from the staging FIFO write one edge later, to the bank's write edge
  function automatic void expect_beat(int index, int angle, int take_edge);
    logic [45:0] law;
    longint position;
    int depth;
    int slot;
    slot = input_set % SLOTS;
    for (int c = 0; c < CHANNELS; c++) begin
      law = law_table[law_slot(c, angle)];
      position = law_position(law, index);
      if (law_adds(law, index, position)) begin
        depth = int'(position >>> 16);
        if (drained[slot][c][depth]) begin
          error($sformatf("set %0d channel %0d depth %0d was drained before an update reached it",
                          input_set, c, depth));
        end
        final_sum[slot][c][depth] = accumulate(final_sum[slot][c][depth],
                                               rotate(beat_sample(index, angle, c), position));
        pending[c][depth].push_back('{sample_serial, take_edge, input_set, final_sum[slot][c][depth]});
        in_flight.push_back('{sample_serial, take_edge, c, depth});
        sample_serial++;
      end
    end
  endfunction

  task automatic send_beat(int index, int angle, bit last_angle);
    // After a marker the top holds the next set's first beat until every staging credit is back
    if (!set_open && after_marker) begin
      while (credits < STAGING_DEPTH) tick();
      after_marker = 1'b0;
    end
    wait_for_credit();
    if (!set_open) begin
      set_open = 1'b1;
      set_first_edge.push_back(last_take_edge);
      if (input_set == 0) note("set 0 starts");
      else note($sformatf("set %0d starts, %0d credits after set %0d closed with %0d held, which is drained through depth %0d",
                          input_set, credits_since_close, input_set - 1, credits_at_close, slowest_through(input_set - 1)));
    end
    in_valid = 1'b1;
    in_end_set = 1'b0;
    in_index = index[8:0];
    in_angle = angle[3:0];
    in_last_angle = last_angle;
    last_index = index;
    last_angle_sent = angle;
    for (int c = 0; c < CHANNELS; c++) in_sample[32 * c +: 32] = beat_sample(index, angle, c);
    expect_beat(index, angle, last_take_edge);
    note_entry(index, angle, last_angle, 1'b0, last_take_edge);
    if (last_angle && index == 511) begin
      note($sformatf("set %0d closes", input_set));
      close_set();
    end
  endtask

  task automatic send_marker();
    wait_for_credit();
    in_valid = 1'b1;
    in_end_set = 1'b1;
    after_marker = 1'b1;
    if (set_open) note($sformatf("end-of-set marker closes set %0d", input_set));
    else note($sformatf("end-of-set marker closes set %0d, which is empty", input_set));
    note_entry(0, 0, 1'b0, 1'b1, last_take_edge);
    close_set();
  endtask

  // Stalls of the drain side in drain_stall
  function automatic void plan_stalls(int index, int angle);
    if (angle != 0) return;
    if (test_name == "law_switch" && input_set == 0 && index == 300) begin
      window_hold_until = cycle + 2500;
      note("merge window held for 2500 cycles");
    end
    if (test_name != "drain_stall") return;
    if (input_set == 0 && index == 100) begin
      window_hold_until = cycle + 1200;
      note("merge window held for 1200 cycles");
    end
    if (input_set == 0 && index == 480) begin
      credit_hold_until = cycle + 4500;
      note("drain credits withheld for 4500 cycles");
    end
    if (input_set == 2 && index == 200) begin
      credit_hold_until = cycle + 1500;
      window_hold_until = cycle + 2500;
      note("drain credits withheld for 1500 cycles and the window for 2500");
    end
  endfunction

  // A set of beats, stopped early for a marker when last_index or last_angle say so
  task automatic send_set(int angles, int last_index = 511, int last_angle = -1);
    for (int index = 0; index <= last_index; index++) begin
      for (int angle = 0; angle < angles; angle++) begin
        if (index == last_index && last_angle >= 0 && angle > last_angle) return;
        plan_stalls(index, angle);
        send_beat(index, angle, angle == angles - 1);
      end
    end
  endtask

  // Wait for every set to drain and every credit to come home
  task automatic drain_all();
    int start;
    start = cycle;
    if (set_open) send_marker();
    while (drain_number < input_set || in_flight.size() > 0 || owed_drain_credits > 0) begin
      if (cycle - start > 40000) begin
        error($sformatf("drain did not finish: window at set %0d depth %0d", drain_number, window_base));
        return;
      end
      tick();
    end
    wait_cycles(60);
    if (credits != STAGING_DEPTH) error($sformatf("%0d staging credits held at the end, expected %0d", credits, STAGING_DEPTH));
    for (int c = 0; c < CHANNELS; c++) begin
      for (int d = 0; d < DEPTHS; d++) begin
        if (pending[c][d].size() > 0) error($sformatf("update for channel %0d depth %0d never written", c, d));
      end
    end
    note($sformatf("%0d words drained", words_drained));
  endtask

  function automatic void report_set_periods();
    for (int k = 1; k < set_first_edge.size(); k++) begin
      note($sformatf("set %0d started %0d cycles after set %0d", k, set_first_edge[k] - set_first_edge[k - 1], k - 1));
    end
  endfunction

  // Runs
  task automatic run_workload();
    int set_cycles;
    cycle_limit = 110000;
    load_case();
    if (!case_loaded) realistic_laws(0.0);
    else cross_check_case();
    write_laws();
    send_set(16);
    send_set(16);
    drain_all();
    if (set_first_edge.size() < 2) begin
      error("fewer than two sets started");
      return;
    end
    set_cycles = set_first_edge[1] - set_first_edge[0];
    $display("FIGURE set_cycles %0d", set_cycles);
    if (set_cycles > SET_CYCLES_LIMIT) error($sformatf("set took %0d cycles, above %0d", set_cycles, SET_CYCLES_LIMIT));
  endtask

  task automatic run_forwarding();
    realistic_laws(0.0);
    for (int c = 0; c < CHANNELS; c++) begin
      law_table[law_slot(c, 1)] = law_table[law_slot(c, 0)];
      law_table[law_slot(c, 3)] = law_table[law_slot(c, 2)];
    end
    // Channel 3 runs all four angles into one word, so forwarding chains
    for (int a = 1; a < 4; a++) law_table[law_slot(3, a)] = law_table[law_slot(3, 0)];
    write_laws();
    send_set(4);
    note("second set with uneven beat spacing");
    spacing_max = 7;
    send_set(4);
    drain_all();
  endtask

  // The last update of one set and the first of the next land on one word
  function automatic void boundary_laws(int angles);
    for (int c = 0; c < CHANNELS; c++) begin
      law_table[law_slot(c, 0)] = law_entry(500.3 - 2.0 * c, 1.25, 0);
      for (int a = 1; a < angles - 1; a++) law_table[law_slot(c, a)] = law_entry(30.0 + 5.0 * a + c, 1.15, 0);
      law_table[law_slot(c, angles - 1)] = law_entry(-10.7 - 2.0 * c, 1.0, 0);
    end
  endfunction

  // Only the given channel starts high, so that it alone holds the next set back
  function automatic void boundary_laws_on(int channel);
    for (int c = 0; c < CHANNELS; c++) begin
      law_table[law_slot(c, 0)] = law_entry(4.6 + c, 1.1, 0);
      law_table[law_slot(c, 1)] = law_entry(3.2 + c, 1.05, 0);
    end
    law_table[law_slot(channel, 0)] = law_entry(500.3, 1.25, 0);
    law_table[law_slot(channel, 1)] = law_entry(-10.7, 1.0, 0);
  endfunction

  // Nine angles, so that the count of beats left near the set end goes past eight
  task automatic run_set_boundary();
    cycle_limit = 150000;
    boundary_laws(9);
    write_laws();
    send_set(9);
    send_set(9);
    drain_all();
    for (int c = 0; c < CHANNELS; c++) begin
      note($sformatf("channel %0d alone shares a word across the set boundary", c));
      boundary_laws_on(c);
      write_laws();
      send_set(2);
      send_set(2);
      drain_all();
    end
  endtask

  task automatic run_set_boundary_wait();
    boundary_laws(2);
    write_laws();
    send_set(2);
    while (drain_number < input_set) tick();
    wait_cycles(13);
    note("previous set drained, next set follows");
    send_set(2);
    drain_all();
  endtask

  task automatic run_drain_stall();
    cycle_limit = 260000;
    realistic_laws(0.0);
    write_laws();
    spacing_max = 5;
    repeat (3) send_set(2);
    drain_all();
    report_set_periods();
    spacing_max = 4;

    note("16 angles that all start at depth 30, drain credits withheld through set A");
    for (int c = 0; c < CHANNELS; c++) begin
      for (int a = 0; a < 16; a++) law_table[law_slot(c, a)] = law_entry(30.0, 1.0 + 0.004 * a + 0.03 * c, 0);
    end
    write_laws();
    send_held_pair();

    note("angles 1, 5 and 11 start at depth 300, the others at 30");
    for (int c = 0; c < CHANNELS; c++) begin
      for (int a = 0; a < 16; a++) begin
        law_table[law_slot(c, a)] = law_entry(a == 1 || a == 5 || a == 11 ? 300.0 + c : 30.0, 1.0 + 0.004 * a + 0.03 * c, 0);
      end
    end
    write_laws();
    send_held_pair();
  endtask

  // Set B is offered as soon as credits come back, while set A's drain is held
  task automatic send_held_pair();
    int returned;
    credit_hold_until = cycle_limit;
    send_set(16, 507, 15);
    returned = credits_returned;
    send_set_from(508, 16);
    note($sformatf("%0d staging credits returned over set A's last 64 beats, %0d held at its last beat",
                   credits_returned - returned, credits_at_close));
    if (credits_at_close != 0) error("staging credits left over at the end of a set whose drain is held");
    credit_hold_until = cycle + 6000;
    note("drain credits withheld for 6000 more cycles");
    send_set(16);
    drain_all();
  endtask

  task automatic run_far_starts();
    for (int c = 0; c < CHANNELS; c++) begin
      for (int a = 0; a < 16; a++) begin
        law_table[law_slot(c, a)] = law_entry(0.4 + 24.0 * c + 0.5 * a, (c == 0 ? 1.0 : 1.02) + 0.01 * a, 0);
      end
    end
    write_laws();
    send_set(2);
    send_set(2);
    drain_all();

    // Channel 1 runs deepest, so that its own positions hold the next set behind the older drain
    note("channel 1 starts 60 words below the others and runs steeper");
    for (int c = 0; c < CHANNELS; c++) begin
      for (int a = 0; a < 16; a++) begin
        law_table[law_slot(c, a)] = law_entry(c == 1 ? 64.3 + 0.5 * a : 4.1 + c + 0.5 * a, (c == 1 ? 1.3 : 1.02) + 0.01 * a, 0);
      end
    end
    write_laws();
    send_set(2);
    send_set(2);
    drain_all();
  endtask

  task automatic run_end_marker();
    cycle_limit = 200000;
    realistic_laws(0.0);
    write_laws();
    note("marker before any beat");
    send_marker();
    send_set(2, 301, 0);
    send_marker();
    send_set(2);
    drain_all();

    note("marker after three beats");
    send_set(2, 1, 0);
    send_marker();
    send_set(2);

    note("marker right after a whole set");
    send_marker();
    send_set(2);

    note("two markers in a row");
    send_set(2, 40, 1);
    send_marker();
    send_marker();
    send_set(2);
    drain_all();
  endtask

  task automatic run_few_angles();
    cycle_limit = 80000;
    realistic_laws(0.0);
    write_laws();
    send_set(1);
    send_set(1);
    note("three angles from here");
    realistic_laws(5.5);
    write_laws();
    send_set(3);
    send_set(3);
    drain_all();
    report_set_periods();
  endtask

  task automatic run_reset();
    int idle_cycle;
    realistic_laws(0.0);
    write_laws();
    send_set(2, 200, 1);
    note("reset in mid-traffic");
    apply_reset(5);
    wait_cycles(50);
    note("reset again during the sweep");
    apply_reset(3);
    wait_idle();
    note($sformatf("idle %0d cycles after reset release", cycle - release_edge));
    // Send in the first cycle after idle rises; the laws stay in their macros through the reset
    idle_cycle = cycle;
    send_beat(0, 0, 1'b0);
    if (last_take_edge != idle_cycle + 1) error("first beat after the sweep was not sent at once");
    send_beat(0, 1, 1'b1);
    send_set_from(1, 2);
    drain_all();
    // Reset in each phase of a drain burst, so that every channel has a word on its way out
    // The one-cycle resets are spread over eight offsets, because a single edge of reset
    // meets each channel in one phase only.
    for (int round = 0; round < 12; round++) begin
      int offset;
      int length;
      offset = round < 4 ? 6 + round : 2 + round;
      length = round < 4 ? 2 : 1;
      credit_hold_until = cycle + 300;
      send_set(2, 25, 1);
      while (cycle < credit_hold_until + offset) tick();
      note($sformatf("reset %0d cycles into a drain burst, %0d cycles long", offset, length));
      apply_reset(length);
      wait_idle();
    end
    send_set(2);
    drain_all();

    // Close an empty set while the sweep still runs over the cut set's partial sums
    send_set(2, 120, 1);
    note("reset in mid-traffic, then an end-of-set marker during the sweep");
    apply_reset(2);
    send_marker();
    drain_all();
  endtask

  task automatic send_set_from(int first_index, int angles);
    for (int index = first_index; index < 512; index++) begin
      for (int angle = 0; angle < angles; angle++) send_beat(index, angle, angle == angles - 1);
    end
  endtask

  task automatic run_law_ranges();
    merge_interval = 4;
    spacing_max = 6;
    extreme_samples = 1'b1;
    // Channel 0: crossing zero, the steepest slope and the most negative start
    law_table[law_slot(0, 0)] = law_entry(-30.6, 3.9, 0);
    law_table[law_slot(0, 1)] = law_entry(-1024.0, 3.99999, 0);
    law_table[law_slot(0, 2)] = law_entry(-0.01, 1.0, 0);
    // Channel 1: past the end early, and a start beyond the last depth
    law_table[law_slot(1, 0)] = law_entry(300.9, 1.0, 0);
    law_table[law_slot(1, 1)] = law_entry(1023.999, 1.0, 0);
    law_table[law_slot(1, 2)] = law_entry(40.0, 1.999, 0);
    // Channel 2: each quadrant's edge at a fixed phase
    law_table[law_slot(2, 0)] = law_entry(0.0, 1.0, 0);
    law_table[law_slot(2, 1)] = law_entry(0.25, 1.0, 0);
    law_table[law_slot(2, 2)] = law_entry(0.7490234375, 1.0, 0);
    // Channel 3: apertures that open late
    law_table[law_slot(3, 0)] = law_entry(5.0, 1.0, 127);
    law_table[law_slot(3, 1)] = law_entry(2.2, 1.0009765625, 127);
    law_table[law_slot(3, 2)] = law_entry(3.6, 1.1, 127);
    write_laws();
    send_set(3);
    for (int a = 0; a < 3; a++) law_table[law_slot(3, a)][45:39] = 7'd40;
    write_laws();
    send_set(3, 180, 1);
    send_marker();
    drain_all();
    // Run steep single-angle sets into a slow drain, so that each set meets the older one with every credit out
    note("steep sets behind a slow merge");
    merge_interval = 6;
    spacing_max = 4;
    for (int c = 0; c < CHANNELS; c++) law_table[law_slot(c, 0)] = law_entry(0.3 + 1.7 * c, 3.99 - 0.002 * c, 0);
    write_laws();
    repeat (3) send_set(1);
    drain_all();
  endtask

  // A set closed by a marker, or followed by new laws, while its drain lags the next set's starts
  task automatic run_marker_reach();
    cycle_limit = 100000;
    realistic_laws(0.0);
    write_laws();
    window_hold_until = cycle + 1800;
    note("merge window held for 1800 cycles");
    send_set(2, 150, 1);
    send_marker();
    send_set(2);
    drain_all();

    // The marker comes before angle 1 of index 0, so the closed set never shows the deep start
    note("angle 1 starts at depth 300, marker after one beat");
    for (int c = 0; c < CHANNELS; c++) begin
      law_table[law_slot(c, 0)] = law_entry(30.0 + c, 1.1, 0);
      law_table[law_slot(c, 1)] = law_entry(300.0 + c, 1.05, 0);
    end
    write_laws();
    send_set(2, 0, 0);
    send_marker();
    send_set(2);
    drain_all();
  endtask

  task automatic run_law_switch();
    cycle_limit = 100000;
    realistic_laws(0.0);
    write_laws();
    send_set(2);
    note("new laws start 300 depths deeper");
    realistic_laws(300.0);
    write_laws();
    send_set(2);
    drain_all();

    // An empty set is the first under new laws, as when a marker follows a preset load
    note("shallow laws again, then deep laws behind an empty set");
    realistic_laws(0.0);
    write_laws();
    send_set(2);
    realistic_laws(300.0);
    write_laws();
    send_marker();
    send_set(2);
    drain_all();
  endtask

  initial begin
    build_quarter_table();
    void'($value$plusargs("test=%s", test_name));
    pse_bank_log::enabled = 1'b1;
    note("start");
    apply_reset(4);
    wait_idle();
    note($sformatf("sweep over, idle %0d cycles after reset release", cycle - release_edge));
    case (test_name)
      "workload": run_workload();
      "forwarding": run_forwarding();
      "set_boundary": run_set_boundary();
      "set_boundary_wait": run_set_boundary_wait();
      "drain_stall": run_drain_stall();
      "far_starts": run_far_starts();
      "end_marker": run_end_marker();
      "few_angles": run_few_angles();
      "reset": run_reset();
      "law_ranges": run_law_ranges();
      "marker_reach": run_marker_reach();
      "law_switch": run_law_switch();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
