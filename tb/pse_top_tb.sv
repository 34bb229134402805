// Pegmatite-PSE top bench
module pse_top_tb;

  import pse_top_reference::*;

  localparam int SLOTS = 4;
  localparam int FIFO_DEPTH = 8;
  localparam int SWEEP_CYCLES = 128;
  localparam int READY_LIMIT = 160;
  localparam int ERROR_SETTLE = 16;
  localparam int STALL_LIMIT = 40000;
  localparam int MAX_FAILURES = 20;
  localparam int HOLD_CYCLES = 2000;
  localparam int RESTART_HOLD_CYCLES = 1500;
  localparam int CASE_LINES = 4096;
  localparam longint FULL_SET_CYCLES = 32768;
  // A core reset reaches the read side through its synchronizer and two further flops, so
  // beats of the cut set may still leave at three out_clk edges after rst_n falls.
  localparam int CUT_EDGES = 3;
  localparam real EDGE_WINDOW_NS = 0.300;
  // A restart waits for the marker's staging credit, which needs at least three edges from the
  // parser's send to a partition's in_credit: the port register, the staging FIFO write, and the
  // last channel's pop, which at the earliest also loads the credit register. The beat two behind
  // the restart comes three cycles after it when the restart leaves in the cycle after the marker,
  // so with the credit awaited it comes at least two cycles later.
  localparam int RESTART_HOLD_MIN = 5;
  // A load into idle partitions holds the set's first beat in the input buffer for the hub's
  // eight quiet cycles, the 256 copies and three cycles that flush the preset memory's reads.
  // With the input kept full, the second beat fills the buffer and the third is taken this many
  // cycles after the first.
  localparam int LOAD_HOLD_CYCLES = 270;
  // During a run the copies start once every partition has drained the previous set, and the
  // third beat is taken this many cycles after that. The bench sees only the ports, where the
  // previous set's last beat leaves after the partitions' last words and at most this long
  // before the third beat.
  localparam int RELOAD_AFTER_IDLE = 261;
  // Behind a packet of three entries the set start's first beat is taken into the input buffer a
  // cycle earlier, so its third beat comes this much later than behind a packet of one.
  localparam int PACKET_WAIT = 1;
  // An order break's error flag is checked and cleared behind this beat of the next set
  localparam int CLEAR_AFTER = 8;
  // The restarts after idle wait until the output has passed this depth of the open set, and
  // then this many cycles more for the last credits to come back
  localparam int CREDIT_DEPTH = 100;
  localparam int CREDIT_IDLE = 64;
  // Set periods with four angles or fewer, counted from the first set of a run
  // Periods 1 and 2 are short with one to three angles, the first taking FIRST_PERIOD of the
  // count. Periods 3 and 4 lie within the settling range, and from period STEADY_PLACE on each
  // lies within STEADY_SLACK of FEW_ANGLE_CYCLES. No figure is given for the first two periods
  // with four angles, where the input itself takes a whole merge period.
  localparam longint FEW_ANGLE_CYCLES = 8192;
  localparam int STEADY_SLACK = 40;
  localparam int STEADY_PLACE = 5;
  localparam int SETTLE_MIN_CYCLES = 7500;
  localparam int SETTLE_MAX_CYCLES = 9000;
  localparam int FIRST_PERIOD [3] = '{2316, 4364, 6412};
  // set_period starts each angle count with out_clk rising this long after clk
  localparam int PACED_PHASE_PS = 350;
  // The first set of one angle after a power-up must leave in full within this many cycles of
  // its first beat
  localparam int POWER_UP_SET_CYCLES = 16384;

  localparam int LAW_REALISTIC = 0;
  localparam int LAW_DENSE = 1;
  localparam int LAW_FAR = 2;
  localparam int LAW_STEEP = 3;
  localparam int LAW_SPREAD = 4;
  localparam int LAW_BOUNDARY = 5;
  localparam int LAW_LEVEL = 6;
  localparam int LAW_RAISED = 7;
  localparam int LAW_TAIL = 8;

  // Laws of set_period, one entry a channel for every angle: start in whole depth words and
  // slope in 2^-16 words a sample
  localparam int PACED_START [16] = '{34, 7, 23, 20, 28, 18, 39, 32, 22, 8, 18, 37, 13, 14, 0, 37};
  localparam int PACED_SLOPE [16] = '{'h14000, 'h1A000, 'h19000, 'h10000, 'h1A000, 'h15000, 'h10000, 'h16000,
                                      'h1F000, 'h15000, 'h13000, 'h16000, 'h12000, 'h13000, 'h1D000, 'h1A000};

  // Far-start example of the throughput rule
  // Angles 0 and 1 of channel 0 start this many whole depth words from depth 0, at a slope of 1.0
  localparam int FAR_LOW_START = -500;
  localparam int FAR_HIGH_START = 400;
  localparam int UNIT_SLOPE = 'h10000;
  localparam int FAR_SET_BASE = 200;
  // Drawn laws start at 0 to this many depth words, at slopes of 1.0 to 2.0
  localparam int REALISTIC_START_MAX = 40;
  localparam int ADMISSION_MARGIN = 4 * (pse_pkg::STAGING_DEPTH + 2);
  localparam int DEPTH_CYCLES = 16;
  // Allow three depths either way, a depth each for where the drain stands inside its 16 cycles
  // when the set closes, for the step from the frontier of index 510 to the close, and for the
  // latency of the last beat and of the credit return.
  localparam int FAR_SLACK_DEPTHS = 3;

  // Clocks and ports
  real period_ns = 1.0;
  real out_period_ns = 1.333;

  logic         clk = 1'b0;
  logic         out_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         out_rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [36:0]  scan_in = '0;
  wire  [36:0]  scan_out;
  logic         in_valid = 1'b0;
  logic [143:0] in_data = '0;
  wire          in_ready;
  wire          in_error;
  wire          out_valid;
  logic         out_ready = 1'b0;
  wire  [127:0] out_data;
  wire          out_first;
  wire          out_last;

  pse_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_error  (in_error),
    .out_clk   (out_clk),
    .out_rst_n (out_rst_n),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_first (out_first),
    .out_last  (out_last)
  );

  // Run state
  string  test_name = "workload";
  string  power_up = "both";
  int     power_up_edges = 0;
  longint cycle = 0;
  longint out_cycle = 0;
  longint last_progress = 0;
  longint last_input = 0;
  int     failures = 0;
  bit     checking = 1'b0;

  // Clock and reset edge times
  realtime core_edge_time = -1.0;
  realtime out_edge_time = -1.0;
  realtime core_reset_time = -1.0;
  realtime out_reset_time = -1.0;
  longint  core_rise_ps = 0;
  longint  out_rise_ps = 0;
  longint  core_period_ps = 1000;
  longint  out_period_ps = 1333;
  logic [1:0]   watched_input = '0;
  logic [130:0] watched_output = '0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d out_cycle %0d: %s", cycle, out_cycle, message);
    if (failures >= MAX_FAILURES) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // Drive the core clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ps = 2 * longint'($rtoi(period_ns * 500.0 + 0.5));
    forever begin
      #(period_ns / 2.0);
      core_edge_time = $realtime;
      core_rise_ps = now_ps();
      clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Drive the output clock
  // The first edge is offset by an odd fraction of a nanosecond so that the two clocks
  // drift through every phase against each other. A test may change out_period_ns, which
  // takes effect at the next rising edge.
  initial begin
    real high_ns;
    real cycle_ns;
    real core_ns;
    core_ns = 1.0;
    void'($value$plusargs("period_ns=%f", core_ns));
    out_period_ns = 1.333 * core_ns;
    #0.377;
    forever begin
      cycle_ns = out_period_ns;
      high_ns = $floor(cycle_ns * 500.0) / 1000.0;
      out_period_ps = longint'($rtoi(high_ns * 1000.0 + 0.5)) + longint'($rtoi((cycle_ns - high_ns) * 1000.0 + 0.5));
      out_edge_time = $realtime;
      out_rise_ps = now_ps();
      out_clk = 1'b1;
      #(high_ns);
      out_clk = 1'b0;
      #(cycle_ns - high_ns);
    end
  end

  // Scan inputs carry noise while scan_en is low
  always @(negedge clk) scan_in <= {5'($urandom), $urandom};

  // Parser and sum reference

  logic [38:0] preset_memory [2048];
  bit          preset_valid [8];
  logic [6:0]  aperture_register [16];
  bit          select_pending = 1'b0;
  int          pending_preset = 0;
  bit          angles_pending = 1'b0;
  int          pending_angles = 1;
  bit          preset_selected = 1'b0;
  bit          preset_loaded = 1'b0;
  bit          reload_pending = 1'b0;
  int          active_preset = 0;
  int          active_angles = 1;
  logic [38:0] active_law [16][16];
  logic [6:0]  active_aperture [16];
  bit          in_set = 1'b0;
  bit          resync = 1'b0;
  int          expect_index = 0;
  int          expect_angle = 0;
  int          expect_group = 0;
  int          input_slot = 0;
  bit          error_expected = 1'b0;
  int          error_age = 0;
  bit          error_reported = 1'b0;
  int          loads = 0;

  logic [31:0]  expected_i [SLOTS][16][DEPTHS];
  logic [31:0]  expected_q [SLOTS][16][DEPTHS];
  logic [129:0] received [SLOTS][SET_BEATS];
  bit           received_valid [SLOTS][SET_BEATS];
  bit           slot_busy [SLOTS];
  bit           slot_closed [SLOTS];
  bit           slot_drained [SLOTS];
  bit           slot_partial [SLOTS];
  int           slot_label [SLOTS];
  int           slot_lost [SLOTS];
  int           output_queue [$];
  int           output_beat = 0;
  int           set_counter = 0;
  int           sets_checked = 0;
  longint       set_start_cycle [$];
  longint       received_beats = 0;
  longint       output_position = 0;
  longint       accepted_beats = 0;

  bit           core_cut = 1'b0;
  int           core_cut_edges = 0;
  int           core_cut_beats = 0;
  bit           core_window = 1'b1;
  int           core_window_edges = 0;
  int           core_fall_edges = 0;
  bit           out_window = 1'b1;
  int           out_reset_edges = 0;
  int           out_window_edges = 0;
  bit           loss_allowed = 1'b0;
  bit           reset_fell = 1'b0;

  bit           load_watch = 1'b0;
  longint       load_first_beat = -1;
  longint       load_first_cycle = -1;
  longint       load_hold = -1;
  longint       last_out_cycle = -1;
  longint       load_last_out = -1;
  bit           log_taken = 1'b0;
  longint       taken_cycle [longint];

  logic [127:0] workload_capture [2 * SET_BEATS];

  initial begin
    for (int i = 0; i < 2048; i++) preset_memory[i] = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot_busy[s] = 1'b0;
      slot_closed[s] = 1'b0;
      slot_drained[s] = 1'b0;
      slot_partial[s] = 1'b0;
      slot_label[s] = 0;
      slot_lost[s] = 0;
    end
    for (int c = 0; c < 16; c++) begin
      for (int a = 0; a < 16; a++) active_law[c][a] = '0;
      active_aperture[c] = '0;
    end
  end

  function automatic void raise_error(string reason);
    $display("bench: cycle %0d expects in_error (%s)", cycle, reason);
    if (!error_expected) begin
      error_expected = 1'b1;
      error_age = 0;
      error_reported = 1'b0;
    end
  endfunction

  function automatic void clear_error();
    if (error_expected) begin
      error_expected = 1'b0;
      error_age = 0;
      error_reported = 1'b0;
    end
  endfunction

  // Clear the parser state as the core reset does
  // The preset memory keeps its words; only the valid flags go.
  function automatic void reset_reference();
    for (int p = 0; p < 8; p++) preset_valid[p] = 1'b0;
    for (int c = 0; c < 16; c++) aperture_register[c] = '0;
    select_pending = 1'b0;
    angles_pending = 1'b0;
    preset_selected = 1'b0;
    preset_loaded = 1'b0;
    reload_pending = 1'b0;
    active_angles = 1;
    resync = 1'b0;
    expect_index = 0;
    expect_angle = 0;
    expect_group = 0;
    if (in_set) begin
      slot_closed[input_slot] = 1'b1;
      slot_partial[input_slot] = 1'b1;
    end
    in_set = 1'b0;
    error_expected = 1'b0;
    error_age = 0;
    error_reported = 1'b0;
  endfunction

  function automatic logic [129:0] expected_beat(int slot, int beat);
    int depth;
    int pair;
    depth = beat >> 3;
    pair = beat & 7;
    return {beat_marks(beat),
            expected_q[slot][2 * pair + 1][depth], expected_i[slot][2 * pair + 1][depth],
            expected_q[slot][2 * pair][depth], expected_i[slot][2 * pair][depth]};
  endfunction

  function automatic int open_set();
    int slot;
    slot = -1;
    for (int s = 0; s < SLOTS; s++) begin
      if (!slot_busy[s] && slot < 0) slot = s;
    end
    if (slot < 0) begin
      fail("more than four sets live in the bench");
      slot = 0;
    end
    for (int c = 0; c < 16; c++) begin
      for (int d = 0; d < DEPTHS; d++) begin
        expected_i[slot][c][d] = '0;
        expected_q[slot][c][d] = '0;
      end
    end
    for (int b = 0; b < SET_BEATS; b++) received_valid[slot][b] = 1'b0;
    slot_busy[slot] = 1'b1;
    slot_closed[slot] = 1'b0;
    slot_drained[slot] = 1'b0;
    slot_partial[slot] = 1'b0;
    slot_lost[slot] = 0;
    slot_label[slot] = set_counter;
    set_start_cycle.push_back(cycle);
    $display("bench: cycle %0d set %0d starts (%0d angles, preset %0d)", cycle, set_counter,
             active_angles, active_preset);
    set_counter++;
    output_queue.push_back(slot);
    return slot;
  endfunction

  // Compare every kept beat again once the set can take no more samples
  function automatic void retire_if_done(int slot);
    int wrong;
    if (!slot_busy[slot] || !slot_closed[slot] || !slot_drained[slot]) return;
    wrong = 0;
    for (int b = 0; b < SET_BEATS; b++) begin
      if (received_valid[slot][b] && received[slot][b] !== expected_beat(slot, b)) begin
        if (wrong == 0) fail($sformatf("set %0d beat %0d left before its last sample arrived", slot_label[slot], b));
        wrong++;
      end
    end
    slot_busy[slot] = 1'b0;
    sets_checked++;
    $display("bench: cycle %0d set %0d checked, %0d beats lost to an output reset%s", cycle,
             slot_label[slot], slot_lost[slot], slot_partial[slot] ? string'(", partial") : string'(""));
  endfunction

  function automatic void close_set(bit partial);
    slot_closed[input_slot] = 1'b1;
    slot_partial[input_slot] = partial;
    in_set = 1'b0;
    $display("bench: cycle %0d set %0d closed%s", cycle, slot_label[input_slot],
             partial ? string'(" early by an order error") : string'(""));
    retire_if_done(input_slot);
  endfunction

  // Load at a set start; an angle count waits for the first preset after reset
  function automatic void load_preset();
    if (!select_pending && !preset_selected) return;
    if (select_pending) begin
      active_preset = pending_preset;
      preset_selected = 1'b1;
    end
    if (angles_pending) active_angles = pending_angles;
    select_pending = 1'b0;
    angles_pending = 1'b0;
    reload_pending = 1'b0;
    for (int c = 0; c < 16; c++) begin
      for (int a = 0; a < 16; a++) active_law[c][a] = preset_memory[active_preset * 256 + c * 16 + a];
      active_aperture[c] = aperture_register[c];
    end
    preset_loaded = 1'b1;
    loads++;
  endfunction

  // Preset of the last accepted select, pending or active, or -1 before the first
  function automatic int selected_preset();
    if (select_pending) return pending_preset;
    if (preset_selected) return active_preset;
    return -1;
  endfunction

  function automatic void parse_config(logic [143:0] beat);
    int address;
    int count;
    int target;
    logic [38:0] entry;
    case (beat[142:140])
      3'd1: begin
        address = int'(beat[138:128]);
        count = int'(beat[121:120]);
        for (int k = 0; k < count; k++) begin
          entry = beat[39 * k +: 39];
          target = (address + k) % 2048;
          if (entry[17:16] == 2'b00) begin
            raise_error("preset entry with a slope below 1.0");
          end else begin
            preset_memory[target] = entry;
            preset_valid[target >> 8] = 1'b1;
            if (target >> 8 == selected_preset()) reload_pending = 1'b1;
          end
        end
      end
      3'd2: begin
        for (int c = 0; c < 16; c++) aperture_register[c] = beat[7 * c +: 7];
        reload_pending = 1'b1;
      end
      3'd3: begin
        angles_pending = 1'b1;
        pending_angles = int'(beat[3:0]) + 1;
      end
      3'd4: begin
        if (preset_valid[beat[2:0]]) begin
          select_pending = 1'b1;
          pending_preset = int'(beat[2:0]);
        end else begin
          raise_error("select of a preset that is not valid");
        end
      end
      3'd5: clear_error();
      default: raise_error($sformatf("unknown opcode %0d", beat[142:140]));
    endcase
  endfunction

  function automatic void parse_data(logic [143:0] beat);
    int group;
    int angle;
    int index;
    int channel;
    bit first;
    update_t update;

    group = int'(beat[142:141]);
    angle = int'(beat[140:137]);
    index = int'(beat[136:128]);
    first = (index == 0 && angle == 0 && group == 0);

    // Drop up to the next set start after an order error
    if (resync) begin
      if (!first) begin
        raise_error("data beat dropped while waiting for a set start");
        return;
      end
      resync = 1'b0;
    end

    // Close a broken set
    // A set start that breaks a set is kept and starts the next set.
    if (in_set && (index != expect_index || angle != expect_angle || group != expect_group)) begin
      raise_error($sformatf("beat (%0d, %0d, %0d) where (%0d, %0d, %0d) was due", index, angle, group,
                            expect_index, expect_angle, expect_group));
      close_set(1'b1);
      if (!first) begin
        resync = 1'b1;
        return;
      end
    end

    // Start a set
    if (!in_set) begin
      if (!first) begin
        raise_error($sformatf("beat (%0d, %0d, %0d) where a set must start", index, angle, group));
        resync = 1'b1;
        return;
      end
      if (select_pending || angles_pending || reload_pending) begin
        load_preset();
        if (load_watch && preset_loaded) begin
          load_first_beat = accepted_beats;
          load_first_cycle = cycle;
          load_watch = 1'b0;
        end
      end
      if (!preset_loaded) begin
        raise_error("data beat with no preset loaded");
        return;
      end
      input_slot = open_set();
      in_set = 1'b1;
      expect_index = 0;
      expect_angle = 0;
      expect_group = 0;
    end

    // Add the four samples
    for (int k = 0; k < 4; k++) begin
      channel = 4 * group + k;
      update = contribution(active_law[channel][angle], active_aperture[channel], index, beat[32 * k +: 32]);
      if (update.hit) begin
        expected_i[input_slot][channel][update.depth] += update.rotated_i;
        expected_q[input_slot][channel][update.depth] += update.rotated_q;
      end
    end

    // Step the expected position
    expect_group++;
    if (expect_group == 4) begin
      expect_group = 0;
      expect_angle++;
      if (expect_angle == active_angles) begin
        expect_angle = 0;
        expect_index++;
        if (expect_index == DEPTHS) close_set(1'b0);
      end
    end
  endfunction

  function automatic void parse_beat(logic [143:0] beat);
    if (beat[143]) parse_config(beat);
    else parse_data(beat);
  endfunction

  // Input side

  typedef struct {
    bit           idle;
    int           cycles;
    logic [143:0] beat;
  } item_t;

  item_t send_queue [$];
  bit    in_taken = 1'b0;
  int    gap_percent = 0;
  bit    reset_wait = 1'b0;
  int    ready_wait = 0;
  int    ready_delay = 0;
  longint held_cycles = 0;

  // Present the next beat on the falling edge
  always @(negedge clk) begin
    if (in_taken) begin
      if (send_queue.size() > 0) send_queue.delete(0);
      in_taken = 1'b0;
      in_valid = 1'b0;
    end
    if (!in_valid) begin
      while (send_queue.size() > 0 && send_queue[0].idle && send_queue[0].cycles <= 0) send_queue.delete(0);
      if (send_queue.size() > 0 && send_queue[0].idle) begin
        send_queue[0].cycles = send_queue[0].cycles - 1;
      end else if (send_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
        in_valid = 1'b1;
        in_data = send_queue[0].beat;
      end
    end

    // Scramble in_data while in_valid is low
    if (!in_valid) in_data = {16'($urandom), $urandom, $urandom, $urandom, $urandom};
  end

  // Check the input port on the rising edge
  always @(posedge clk) begin
    cycle++;
    if (checking) begin
      if ($isunknown(in_ready) || $isunknown(in_error)) fail("in_ready or in_error is unknown");

      // Port held while the core reset is low
      if (rst_n !== 1'b1) begin
        if (in_ready !== 1'b0) fail("in_ready is high while rst_n is low");
      end else if (reset_wait) begin
        if (in_ready === 1'b1) begin
          $display("bench: cycle %0d in_ready rose %0d cycles after the core reset", cycle, ready_wait);
          if (ready_wait < SWEEP_CYCLES) fail($sformatf("in_ready rose %0d cycles after the core reset, before the bank sweep could end", ready_wait));
          ready_delay = ready_wait;
          reset_wait = 1'b0;
        end else begin
          ready_wait++;
          if (ready_wait == READY_LIMIT) fail($sformatf("in_ready still low %0d cycles after the core reset", READY_LIMIT));
        end
      end

      // Sticky error flag
      if (in_ready === 1'b1 && error_age < ERROR_SETTLE) error_age++;
      if (error_age >= ERROR_SETTLE && in_error !== error_expected && !error_reported) begin
        fail($sformatf("in_error is %b where %b is due", in_error, error_expected));
        error_reported = 1'b1;
      end

      if (in_valid && in_ready !== 1'b1) held_cycles++;
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no transfer at either port for %0d cycles since cycle %0d, the last beat taken at cycle %0d (%0d beats taken, %0d received): in_valid %b in_ready %b out_valid %b, %0d beats queued, %0d sets due, next beat %0d",
                       STALL_LIMIT, last_progress, last_input, accepted_beats, received_beats, in_valid, in_ready, out_valid,
                       send_queue.size(), output_queue.size(), output_beat));
        $finish;
      end
    end

    // Take a beat
    if (in_valid && in_ready === 1'b1) begin
      if (rst_n !== 1'b1) begin
        fail("a beat was taken while rst_n was low");
      end else begin
        in_taken = 1'b1;
        accepted_beats++;
        if (log_taken) taken_cycle[accepted_beats] = cycle;
        last_progress = cycle;
        last_input = cycle;
        if (load_first_beat >= 0 && accepted_beats == load_first_beat + 2) begin
          load_hold = cycle - load_first_cycle;
          load_last_out = last_out_cycle;
        end
        parse_beat(in_data);
      end
    end
  end

  // Follow the core reset
  always @(negedge rst_n) begin
    reset_reference();
    reset_wait = 1'b0;
    core_cut = 1'b1;
    core_cut_edges = 0;
    core_cut_beats = 0;
    core_fall_edges = 0;
    core_window = 1'b1;
    reset_fell = 1'b1;
    lose_alignment();
  end

  always @(posedge rst_n) begin
    reset_wait = 1'b1;
    ready_wait = 0;
    core_window_edges = 0;
  end

  // Output side

  typedef struct {
    int percent;
    int cycles;
  } ready_step_t;

  ready_step_t ready_plan [$];
  bit          output_held = 1'b0;

  logic [127:0] previous_data = '0;
  logic         previous_first = 1'b0;
  logic         previous_last = 1'b0;
  logic         previous_valid = 1'b0;
  logic         previous_ready = 1'b0;

  // Set out_ready on the falling edge
  always @(negedge out_clk) begin
    int percent;
    percent = 100;
    if (ready_plan.size() > 0) begin
      percent = ready_plan[0].percent;
      if (ready_plan[0].cycles <= 1) ready_plan.delete(0);
      else ready_plan[0].cycles = ready_plan[0].cycles - 1;
    end
    out_ready = $urandom_range(99) < percent && !output_held;
  end

  function automatic bit peek_expected(int offset, output logic [129:0] beat);
    int position;
    int index;
    position = output_beat + offset;
    index = 0;
    while (position >= SET_BEATS) begin
      position -= SET_BEATS;
      index++;
    end
    beat = '0;
    if (index >= output_queue.size()) return 1'b0;
    beat = expected_beat(output_queue[index], position);
    return 1'b1;
  endfunction

  function automatic void step_output();
    int slot;
    slot = output_queue[0];
    output_beat++;
    output_position++;
    if (output_beat == SET_BEATS) begin
      slot_drained[slot] = 1'b1;
      output_queue.delete(0);
      output_beat = 0;
      retire_if_done(slot);
    end
  endfunction

  // Receiver view

  bit receiver_aligned = 1'b0;
  int receiver_beat = 0;
  int receiver_wrong = 0;
  int receiver_dropped = 0;
  int receiver_sets = 0;
  bit realign_due = 1'b0;
  int realignments = 0;

  // Drop the set in progress, as the receiver does after either reset
  function automatic void lose_alignment();
    if (!checking) return;
    receiver_aligned = 1'b0;
    receiver_dropped = 0;
    realign_due = 1'b1;
  endfunction

  // Count beats from out_first, and check the first whole set after a reset
  function automatic void receive(logic [129:0] beat, bit correct);
    bit first;
    bit last;
    first = beat[129];
    last = beat[128];

    if (first) begin
      if (receiver_aligned && receiver_beat != 0) fail($sformatf("out_first on beat %0d of a set", receiver_beat));
      if (!receiver_aligned && receiver_dropped > 0)
        $display("bench: out_cycle %0d receiver dropped %0d beats of a partial set and took out_first", out_cycle,
                 receiver_dropped);
      receiver_aligned = 1'b1;
      receiver_beat = 0;
      receiver_wrong = 0;
    end else if (!receiver_aligned) begin
      receiver_dropped++;
      return;
    end else if (receiver_beat == 0) begin
      fail("a set began without out_first");
      receiver_aligned = 1'b0;
      return;
    end

    if (!correct) receiver_wrong++;
    if (last != (receiver_beat == SET_BEATS - 1)) begin
      fail($sformatf("out_last is %b on beat %0d of a set", last, receiver_beat));
      receiver_aligned = 1'b0;
      return;
    end

    if (!last) begin
      receiver_beat++;
      return;
    end
    receiver_sets++;
    receiver_beat = 0;
    if (realign_due) begin
      if (receiver_wrong == 0) begin
        realign_due = 1'b0;
        realignments++;
        $display("bench: out_cycle %0d first whole set after the reset matches from out_first to out_last", out_cycle);
      end else begin
        fail($sformatf("the first whole set after a reset has %0d wrong beats", receiver_wrong));
      end
    end
  endfunction

  function automatic void take_beat(logic [129:0] beat);
    logic [129:0] want;
    int slot;
    int skip;
    last_progress = cycle;
    received_beats++;
    if (beat[128]) last_out_cycle = cycle;

    // Find the first beat after an output reset
    if (loss_allowed) begin
      loss_allowed = 1'b0;
      skip = -1;
      for (int m = 0; m <= FIFO_DEPTH; m++) begin
        if (skip < 0 && peek_expected(m, want) && want === beat) skip = m;
      end
      if (skip < 0) begin
        fail("the first beat after the output reset is none of the next nine in order");
      end else begin
        $display("bench: out_cycle %0d output reset lost %0d beats", out_cycle, skip);
        for (int m = 0; m < skip; m++) begin
          slot_lost[output_queue[0]]++;
          step_output();
        end
      end
    end

    if (output_queue.size() == 0) begin
      fail($sformatf("beat %h with no set due", beat[127:0]));
      receive(beat, 1'b0);
      return;
    end
    slot = output_queue[0];
    want = expected_beat(slot, output_beat);
    if (beat !== want) begin
      fail($sformatf("set %0d beat %0d (depth %0d, channels %0d and %0d): out_first %b out_last %b out_data %h, expected %b %b %h",
                     slot_label[slot], output_beat, output_beat >> 3, 2 * (output_beat & 7) + 1,
                     2 * (output_beat & 7), beat[129], beat[128], beat[127:0], want[129], want[128], want[127:0]));
    end
    receive(beat, beat === want);
    received[slot][output_beat] = beat;
    received_valid[slot][output_beat] = 1'b1;
    if (slot_label[slot] < 2) workload_capture[slot_label[slot] * SET_BEATS + output_beat] = beat[127:0];
    step_output();
  endfunction

  // Check the output port on the rising edge
  always @(posedge out_clk) begin
    bit relaxed;
    out_cycle++;
    relaxed = core_window || out_window;
    if (core_cut) core_cut_edges++;
    if (checking) begin
      if ($isunknown(out_valid)) fail("out_valid is unknown");
      if (out_valid === 1'b1 && $isunknown({out_first, out_last, out_data}))
        fail("out_data, out_first or out_last is unknown with out_valid high");

      if (out_rst_n !== 1'b1) begin
        if (out_valid !== 1'b0) fail("out_valid is high while out_rst_n is low");
        if (out_reset_edges >= 1 && (out_data !== '0 || out_first !== 1'b0 || out_last !== 1'b0))
          fail("out_data, out_first or out_last not cleared by the output reset");
      end else if (reset_fell) begin
        // A beat loaded on the last edge may lose its valid to a reset before this sample
      end else if (!relaxed) begin
        if (previous_valid && !previous_ready && (out_valid !== 1'b1 || out_data !== previous_data ||
                                                  out_first !== previous_first || out_last !== previous_last))
          fail("a beat changed or was withdrawn before it was taken");
        if (out_valid !== 1'b1 && (out_data !== previous_data || out_first !== previous_first || out_last !== previous_last))
          fail("out_data, out_first or out_last changed while out_valid was low");
      end else if (out_valid !== 1'b1) begin
        if ((out_data !== previous_data && out_data !== '0) || (out_first !== previous_first && out_first !== 1'b0) ||
            (out_last !== previous_last && out_last !== 1'b0))
          fail("out_data, out_first or out_last changed to a value other than zero around a reset");
      end

      if (out_valid === 1'b1 && out_ready === 1'b1 && out_rst_n === 1'b1) begin
        if (core_cut) core_cut_beats++;
        take_beat({out_first, out_last, out_data});
      end else if (out_valid === 1'b1 && output_queue.size() == 0 && !core_cut) begin
        fail("out_valid is high with no set due");
      end
    end

    previous_data = out_data;
    previous_first = out_first;
    previous_last = out_last;
    previous_valid = out_valid;
    previous_ready = out_ready;
    reset_fell = 1'b0;

    // Drop every set that the core reset ended, once its copy in this domain has reached the port
    if (core_cut && core_cut_edges >= CUT_EDGES) begin
      $display("bench: out_cycle %0d core reset let %0d beats of the cut set leave", out_cycle, core_cut_beats);
      for (int s = 0; s < SLOTS; s++) slot_busy[s] = 1'b0;
      output_queue.delete();
      output_beat = 0;
      loss_allowed = 1'b0;
      core_cut = 1'b0;
    end

    // Reset windows
    if (out_rst_n !== 1'b1) out_reset_edges++;
    // The core reset reaches the read side two edges after it falls, however short it is
    if (core_window) core_fall_edges++;
    if (rst_n === 1'b1 && core_window) begin
      core_window_edges++;
      if (core_window_edges >= 3 && core_fall_edges >= CUT_EDGES + 2) core_window = 1'b0;
    end
    if (out_rst_n === 1'b1 && out_window) begin
      out_window_edges++;
      if (out_window_edges >= 3) out_window = 1'b0;
    end
  end

  // Follow the output reset
  always @(negedge out_rst_n) begin
    out_reset_edges = 0;
    out_window = 1'b1;
    loss_allowed = 1'b1;
    reset_fell = 1'b1;
    lose_alignment();
  end

  always @(posedge out_rst_n) begin
    out_window_edges = 0;
  end

  // Port edges

  function automatic bit just_after(realtime mark);
    return mark >= 0.0 && $realtime - mark <= EDGE_WINDOW_NS + 0.0005;
  endfunction

  function automatic void drive_core_reset(logic level);
    if (level === 1'b0) core_reset_time = $realtime;
    rst_n = level;
  endfunction

  // Count the reset's edges from the fall, ahead of any checker at the same instant
  function automatic void drive_out_reset(logic level);
    if (level === 1'b0) begin
      out_reset_time = $realtime;
      out_reset_edges = 0;
    end
    out_rst_n = level;
  endfunction

  // Let the input port change only at a clk edge or as rst_n falls
  always @(in_ready or in_error) begin
    string changed;
    if (checking && !just_after(core_edge_time) && !just_after(core_reset_time)) begin
      changed = "";
      if (in_ready !== watched_input[1]) changed = {changed, "in_ready "};
      if (in_error !== watched_input[0]) changed = {changed, "in_error "};
      fail($sformatf("%schanged at %.3f ns, %.3f ns after the last clk edge and %.3f ns after the last rst_n fall",
                     changed, $realtime, $realtime - core_edge_time, $realtime - core_reset_time));
    end
    watched_input = {in_ready, in_error};
  end

  // Let the output port change only at an out_clk edge or as out_rst_n falls
  always @(out_valid or out_first or out_last or out_data) begin
    string changed;
    if (checking && !just_after(out_edge_time) && !just_after(out_reset_time)) begin
      changed = "";
      if (out_valid !== watched_output[130]) changed = {changed, "out_valid "};
      if (out_first !== watched_output[129]) changed = {changed, "out_first "};
      if (out_last !== watched_output[128]) changed = {changed, "out_last "};
      if (out_data !== watched_output[127:0]) changed = {changed, "out_data "};
      fail($sformatf("%schanged at %.3f ns, %.3f ns after the last out_clk edge and %.3f ns after the last out_rst_n fall",
                     changed, $realtime, $realtime - out_edge_time, $realtime - out_reset_time));
    end
    watched_output = {out_valid, out_first, out_last, out_data};
  end

  // Off-edge reset times

  // Read the time into a real first, since the simulator otherwise takes it in whole nanoseconds here
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'($rtoi(now * 1000.0 + 0.5));
  endfunction

  function automatic longint rise_after(longint last_rise, longint period, longint moment);
    return last_rise + period * ((moment - last_rise) / period + 1);
  endfunction

  // A moment more than 300 ps after the last rising edge of both clocks and at least 30 ps before the next
  function automatic bit between_edges(longint moment);
    longint core_next;
    longint out_next;
    core_next = rise_after(core_rise_ps, core_period_ps, moment);
    out_next = rise_after(out_rise_ps, out_period_ps, moment);
    return moment - (core_next - core_period_ps) > 300 && core_next - moment >= 30 &&
           moment - (out_next - out_period_ps) > 300 && out_next - moment >= 30;
  endfunction

  // Wait until 30 ps before a rising edge of one clock, off the other clock's edges and at
  // least other_lead ps before its next one
  task automatic wait_before_edge(bit output_clock, longint other_lead = 30);
    longint now;
    longint target;
    longint other_next;
    forever begin
      now = now_ps();
      if (output_clock) begin
        target = rise_after(out_rise_ps, out_period_ps, now) - 30;
        other_next = rise_after(core_rise_ps, core_period_ps, target);
      end else begin
        target = rise_after(core_rise_ps, core_period_ps, now) - 30;
        other_next = rise_after(out_rise_ps, out_period_ps, target);
      end
      if (target > now && between_edges(target) && other_next - target >= other_lead) begin
        #(real'(target - now) / 1000.0);
        return;
      end
      if (output_clock) @(posedge out_clk);
      else @(posedge clk);
    end
  endtask

  function automatic void drive_reset(bit output_domain, logic level);
    if (output_domain) drive_out_reset(level);
    else drive_core_reset(level);
    $display("bench: cycle %0d out_cycle %0d at %.3f ns %s %s", cycle, out_cycle, $realtime,
             output_domain ? string'("out_rst_n") : string'("rst_n"), level ? string'("released") : string'("asserted"));
  endfunction

  // Hold a reset over some edges of its clock, asserting and releasing it between edges
  task automatic pulse_off_edge(bit output_domain, bit before_output_edge, int edges);
    wait_before_edge(before_output_edge);
    drive_reset(output_domain, 1'b0);
    repeat (edges) begin
      if (output_domain) @(posedge out_clk);
      else @(posedge clk);
    end
    wait_before_edge(!before_output_edge);
    drive_reset(output_domain, 1'b1);
  endtask

  // Pulse a reset over exactly one rising edge of its own clock
  // An output reset falls at least 400 ps ahead of a clk edge, so that its copy from the core
  // domain comes back only after the read side's own release, which must wait for it.
  task automatic short_reset(bit output_domain);
    longint own_edge;
    longint release_time;
    longint period;
    wait_before_edge(output_domain, output_domain ? 400 : 30);
    own_edge = now_ps() + 30;
    drive_reset(output_domain, 1'b0);
    period = output_domain ? out_period_ps : core_period_ps;
    release_time = own_edge + 330;
    while (release_time < own_edge + period - 30 && !between_edges(release_time)) release_time += 10;
    if (!between_edges(release_time)) fail("no moment between edges to release a one-edge reset pulse");
    #(real'(release_time - now_ps()) / 1000.0);
    drive_reset(output_domain, 1'b1);
  endtask

  // Stimulus

  logic [6:0] aperture_choice [16];

  function automatic logic [38:0] law_value(int kind, int variant, int channel, int angle);
    real start;
    real slope;
    int paired;
    // Channels 4p+1 repeat each even angle's delay, so two updates meet on one word
    paired = (channel % 4 == 1) ? (angle & ~1) : angle;
    case (kind)
      LAW_DENSE: begin
        start = real'((channel * 7 + angle * 3 + variant) % 16) / 16.0;
        slope = 1.0 + real'((channel + angle) % 4) / 65536.0;
      end
      LAW_FAR: begin
        start = -200.0 + 33.0 * real'(channel) + 0.3 * real'(angle);
        slope = 1.0 + 0.05 * real'(angle % 4);
      end
      LAW_SPREAD: begin
        start = -30.0 + 6.0 * real'(channel) + 0.25 * real'(paired);
        slope = 1.0 + 0.03 * real'(angle % 4);
      end
      // The variant is the angle count here. The last angle ends near the last depth, and on
      // channels 4 to 7 alone the first angle starts there, so that one set's tail meets the
      // next set's first updates in u_part1 while the other partitions let the next set in.
      // The other angles fall with the angle, so the last angle is the lowest.
      LAW_BOUNDARY: begin
        if (angle == variant - 1) begin
          start = -10.7 - 2.0 * real'(channel % 4);
          slope = 1.0;
        end else if (angle == 0 && channel / 4 == 1) begin
          start = 500.3 - 2.0 * real'(channel % 4);
          slope = 1.25;
        end else begin
          start = 60.0 - 5.0 * real'(angle) + real'(channel % 4);
          slope = 1.15;
        end
      end
      // Every law starts at depth 30, so the next set's first samples land where the held set
      // still has undrained words.
      LAW_LEVEL: begin
        start = 30.0;
        slope = 1.0 + 0.012 * real'(angle) + 0.004 * real'(channel);
      end
      // As the level laws, but angle 1 and a few other laws start at depth 300, so that the
      // next set's first beats reach far above the depth of its very first sample.
      LAW_RAISED: begin
        if (angle == 1 || (angle == 6 && channel / 4 == 1) || (angle == 11 && channel == 13) ||
            (angle == 14 && channel % 4 == 2))
          start = 300.0;
        else
          start = 30.0;
        slope = 1.0 + 0.012 * real'(angle) + 0.004 * real'(channel);
      end
      // The variant picks the partition whose channel 2 starts near the last depth, where the next
      // set's first samples meet the broken set's undrained words, while channel 1 of the partition
      // two on starts at the top. The rest start within depth 0 at a slope of 1.0, so that both
      // index 0 and index 511 add on them.
      LAW_TAIL: begin
        if (channel == 4 * (variant % 4) + 2) begin
          start = 497.3 - 0.5 * real'(angle);
          slope = 1.0;
        end else if (channel == 4 * ((variant + 2) % 4) + 1) begin
          start = 0.2;
          slope = 1.0 + real'(angle) / 65536.0;
        end else begin
          start = real'((channel * 7 + angle * 3) % 16) / 16.0;
          slope = 1.0;
        end
      end
      LAW_STEEP: begin
        start = -120.0 + 7.0 * real'(channel) + 0.45 * real'(paired);
        slope = 2.5 + 0.09 * real'(channel) + 0.02 * real'(paired);
      end
      default: begin
        start = 20.0 + (real'(channel) - 7.5) * (real'(paired) - 7.5) * 0.7
              + real'((channel * 37 + paired * 11 + variant * 5) % 64) / 64.0;
        slope = 1.0 + 0.02 * real'(paired % 8) + 0.015 * real'(channel) + 0.01 * real'(variant % 8);
      end
    endcase
    return law_entry(start, slope);
  endfunction

  function automatic void choose_apertures(int variant);
    for (int c = 0; c < 16; c++) begin
      case (variant)
        0: aperture_choice[c] = '0;
        1: aperture_choice[c] = (c % 5 == 0) ? 7'(c / 2 + 1) : '0;
        // Variants 8 and 9 are complements, so every aperture bit is set once on each channel
        8: aperture_choice[c] = 7'(c * 37 + 21);
        9: aperture_choice[c] = ~7'(c * 37 + 21);
        default: aperture_choice[c] = 7'((c * 3 + variant) % 7);
      endcase
    end
  endfunction

  task automatic push_beat(logic [143:0] beat);
    item_t item;
    item.idle = 1'b0;
    item.cycles = 0;
    item.beat = beat;
    send_queue.push_back(item);
  endtask

  task automatic push_idle(int cycles);
    item_t item;
    item.idle = 1'b1;
    item.cycles = cycles;
    item.beat = '0;
    send_queue.push_back(item);
  endtask

  // Write one preset, one to three entries a beat
  task automatic write_laws(int preset, int kind, int variant, int angles);
    logic [38:0] entries [3];
    int count;
    int angle;
    for (int c = 0; c < 16; c++) begin
      angle = 0;
      while (angle < angles) begin
        count = 1 + $urandom_range(2);
        if (angle + count > angles) count = angles - angle;
        for (int k = 0; k < 3; k++) entries[k] = law_value(kind, variant, c, angle + k);
        push_beat(preset_beat(preset * 256 + c * 16 + angle, count, entries));
        angle += count;
      end
    end
  endtask

  task automatic write_apertures(int variant);
    choose_apertures(variant);
    push_beat(aperture_beat(aperture_choice));
  endtask

  task automatic configure(int preset, int kind, int variant, int angles, int aperture_variant);
    write_laws(preset, kind, variant, angles);
    write_apertures(aperture_variant);
    push_beat(angles_beat(angles));
    push_beat(select_beat(preset));
  endtask

  // Queue the data beats of a set, leaving out one beat when asked
  task automatic push_set(int set_number, int angles, int skip_index = -1, int skip_angle = 0, int skip_group = 0);
    for (int s = 0; s < DEPTHS; s++) begin
      for (int a = 0; a < angles; a++) begin
        for (int g = 0; g < 4; g++) begin
          if (!(s == skip_index && a == skip_angle && g == skip_group)) push_beat(data_beat(set_number, s, a, g));
        end
      end
    end
  endtask

  // Give the error flag time to settle before the next change
  task automatic settle_error();
    push_idle(ERROR_SETTLE + 8);
  endtask

  task automatic wait_input_idle();
    while (send_queue.size() > 0 || in_valid) @(posedge clk);
  endtask

  task automatic wait_accepted(longint count);
    while (accepted_beats < count) @(posedge clk);
  endtask

  task automatic wait_received(longint count);
    while (received_beats < count) @(posedge out_clk);
  endtask

  task automatic wait_position(longint count);
    while (output_position < count) @(posedge out_clk);
  endtask

  function automatic int closed_sets_due();
    int due;
    due = 0;
    foreach (output_queue[i]) if (slot_closed[output_queue[i]]) due++;
    return due;
  endfunction

  task automatic wait_output();
    while (closed_sets_due() > 0) @(posedge clk);
    repeat (64) @(posedge out_clk);
  endtask

  task automatic wait_quiet();
    wait_input_idle();
    wait_output();
  endtask

  task automatic pulse_core_reset(int cycles);
    @(negedge clk);
    #(period_ns / 4.0);
    drive_core_reset(1'b0);
    $display("bench: cycle %0d rst_n asserted", cycle);
    repeat (cycles) @(negedge clk);
    drive_core_reset(1'b1);
    $display("bench: cycle %0d rst_n released", cycle);
  endtask

  task automatic pulse_out_reset(int cycles);
    @(negedge out_clk);
    #(out_period_ns / 4.0);
    drive_out_reset(1'b0);
    $display("bench: out_cycle %0d out_rst_n asserted", out_cycle);
    repeat (cycles) @(negedge out_clk);
    #(out_period_ns / 3.0);
    drive_out_reset(1'b1);
    $display("bench: out_cycle %0d out_rst_n released", out_cycle);
  endtask

  // Keep only the beat on the port, as a front end does after its own reset
  task automatic drop_queued(bit keep_presented);
    if (keep_presented && in_valid && send_queue.size() > 0) begin
      while (send_queue.size() > 1) send_queue.delete(1);
    end else begin
      send_queue.delete();
      in_valid = 1'b0;
      in_taken = 1'b0;
    end
  endtask

  function automatic void report_period(string what, int first, int second, longint limit);
    longint period;
    if (second >= set_start_cycle.size()) begin
      fail($sformatf("%s: set %0d never started", what, second));
      return;
    end
    period = set_start_cycle[second] - set_start_cycle[first];
    $display("bench: %s, sets %0d to %0d took %0d cycles", what, first, second, period);
    if (period > limit) fail($sformatf("%s: set period %0d cycles above %0d", what, period, limit));
  endfunction

  // Check period number place of a run of few angles whose first set is first, and return it
  function automatic longint check_period(string what, int angles, int first, int place);
    longint period;
    int from;
    from = first + place - 1;
    if (from + 1 >= set_start_cycle.size()) begin
      fail($sformatf("%s: set %0d never started", what, from + 1));
      return -1;
    end
    period = set_start_cycle[from + 1] - set_start_cycle[from];
    $display("bench: %s, period %0d from set %0d to %0d took %0d cycles%s", what, place, from, from + 1, period,
             place >= STEADY_PLACE ? string'(", steady") : string'(""));

    // Steady state
    if (place >= STEADY_PLACE) begin
      if (period > FEW_ANGLE_CYCLES + STEADY_SLACK || period < FEW_ANGLE_CYCLES - STEADY_SLACK)
        fail($sformatf("%s: steady period %0d of %0d cycles, more than %0d from %0d", what, place, period,
                       STEADY_SLACK, FEW_ANGLE_CYCLES));

    // Settling
    end else if (place >= 3) begin
      if (period < SETTLE_MIN_CYCLES || period > SETTLE_MAX_CYCLES)
        fail($sformatf("%s: period %0d of %0d cycles, outside %0d to %0d", what, place, period, SETTLE_MIN_CYCLES,
                       SETTLE_MAX_CYCLES));

    // Start of the run
    end else if (angles >= 4) begin
      $display("bench: %s, period %0d has no figure with four angles", what, place);
    end else if (place == 1) begin
      if (period != FIRST_PERIOD[angles - 1])
        fail($sformatf("%s: first period of %0d cycles, not %0d", what, period, FIRST_PERIOD[angles - 1]));
    end else if (period >= FEW_ANGLE_CYCLES) begin
      fail($sformatf("%s: second period of %0d cycles, not below %0d", what, period, FEW_ANGLE_CYCLES));
    end
    return period;
  endfunction

  // Hold the output over a whole set of 16 angles and offer the next set at once, so that no
  // credit granted before the set boundary may let the next set onto undrained words
  // The next set closes at a missing beat after its first two indices, which reach every start
  // that the boundary tests, so that the rest of a long set need not be run.
  task automatic hold_over_boundary(int preset, int kind, int set_number);
    longint taken;
    wait_quiet();
    ready_plan.delete();
    output_held = 1'b1;
    configure(preset, kind, 0, 16, 0);
    push_set(set_number, 16);
    push_cut_set(set_number + 1, 16, 2 * 4 * 16);
    while (closed_sets_due() == 0) @(posedge clk);
    taken = accepted_beats;
    $display("bench: cycle %0d set in with the output held, the next set offered", cycle);
    repeat (HOLD_CYCLES) @(posedge clk);
    $display("bench: cycle %0d the next set had %0d beats taken in %0d cycles, output released", cycle,
             accepted_beats - taken, HOLD_CYCLES);
    output_held = 1'b0;
    wait_quiet();
  endtask

  // Tests

  logic [143:0] case_config [CASE_LINES];
  logic [127:0] case_expected [2 * SET_BEATS];

  task automatic load_case(output int lines, output bit found);
    int handle;
    found = 1'b0;
    lines = 0;
    handle = $fopen("tests/cases/workload/config.hex", "r");
    if (handle == 0) return;
    $fclose(handle);
    handle = $fopen("tests/cases/workload/expected.hex", "r");
    if (handle == 0) return;
    $fclose(handle);
    for (int i = 0; i < CASE_LINES; i++) case_config[i] = '0;
    for (int i = 0; i < 2 * SET_BEATS; i++) case_expected[i] = '0;
    $readmemh("tests/cases/workload/config.hex", case_config);
    $readmemh("tests/cases/workload/expected.hex", case_expected);
    while (lines < CASE_LINES && case_config[lines][143] === 1'b1) lines++;
    found = 1'b1;
  endtask

  task automatic run_workload();
    int lines;
    bit found;
    int wrong;

    // Load the reference model's case
    load_case(lines, found);
    if (found) begin
      $display("bench: %0d configuration beats from tests/cases/workload/config.hex", lines);
      for (int i = 0; i < lines; i++) push_beat(case_config[i]);
    end else begin
      fail("tests/cases/workload/config.hex or expected.hex is missing, so the bench's own laws stand in");
      configure(0, LAW_REALISTIC, 0, 16, 1);
    end

    // Run two sets and start a third
    push_set(0, 16);
    push_set(1, 16);
    push_beat(data_beat(2, 0, 0, 0));
    wait_quiet();

    // Throughput
    if (set_start_cycle.size() >= 3) begin
      $display("bench: set 0 took %0d cycles with its preset load", set_start_cycle[1] - set_start_cycle[0]);
      $display("FIGURE set_cycles %0d", set_start_cycle[2] - set_start_cycle[1]);
    end
    report_period("workload", 1, 2, FULL_SET_CYCLES);

    // Cross-check against the reference model
    if (found) begin
      wrong = 0;
      for (int i = 0; i < 2 * SET_BEATS; i++) begin
        if (workload_capture[i] !== case_expected[i]) begin
          if (wrong < 5) fail($sformatf("set %0d beat %0d differs from expected.hex: %h, file %h", i / SET_BEATS,
                                        i % SET_BEATS, workload_capture[i], case_expected[i]));
          wrong++;
        end
      end
      $display("bench: %0d of %0d beats differ from tests/cases/workload/expected.hex", wrong, 2 * SET_BEATS);
    end
  endtask

  task automatic run_core_reset();
    longint start;

    // Configure and start a set
    configure(0, LAW_REALISTIC, 0, 2, 1);
    push_set(10, 2);
    start = accepted_beats;
    wait_accepted(start + 2600);
    wait_received(200);

    // Reset the core alone with a beat on the port
    pulse_core_reset(7);
    drop_queued(1'b0);
    write_apertures(2);

    // Data before any preset, then a select that reset made invalid
    push_beat(data_beat(11, 0, 0, 0));
    settle_error();
    push_beat(clear_beat());
    settle_error();
    push_beat(select_beat(0));
    settle_error();
    push_beat(clear_beat());

    // Configure again and run a set
    write_laws(0, LAW_REALISTIC, 4, 1);
    push_beat(angles_beat(1));
    push_beat(select_beat(0));
    push_set(12, 1);
    wait_quiet();

    // Reset again while the set drains, with backpressure on the output
    push_set(13, 1);
    ready_plan.push_back(ready_step_t'{60, 4000});
    wait_input_idle();
    wait_received(received_beats + 700);
    pulse_core_reset(3);
    write_laws(1, LAW_DENSE, 2, 1);
    write_apertures(0);
    push_beat(angles_beat(1));
    push_beat(select_beat(1));
    push_set(14, 1);
    wait_quiet();

    // Bypass the synchronizers, which must take exactly two cycles off the wait for in_ready
    begin
      int synchronized_delay;
      synchronized_delay = ready_delay;
      @(negedge clk);
      drive_core_reset(1'b0);
      repeat (3) @(negedge clk);
      test_mode = 1'b1;
      repeat (3) @(negedge clk);
      drive_core_reset(1'b1);
      $display("bench: cycle %0d rst_n released with test_mode high", cycle);
      while (in_ready !== 1'b1) @(posedge clk);
      @(posedge clk);
      if (ready_delay != synchronized_delay - 2)
        fail($sformatf("in_ready rose %0d cycles after a reset in test_mode against %0d through the synchronizer",
                       ready_delay, synchronized_delay));
    end

    // Run a set in test_mode with the output held back, so that both FIFO sides must leave reset
    write_laws(0, LAW_REALISTIC, 4, 1);
    push_beat(angles_beat(1));
    push_beat(select_beat(0));
    push_set(15, 1);
    ready_plan.push_back(ready_step_t'{25, 3000});
    wait_quiet();
  endtask

  task automatic run_core_power_up();
    longint base;
    longint start;
    int label;

    // One set of one angle on a realistic law
    configure(0, LAW_REALISTIC, 2, 1, 1);
    label = set_counter;
    base = received_beats;
    push_set(165, 1);
    wait_started(label);
    start = cycle;

    // Wait for every beat of the set to leave
    while (received_beats - base < SET_BEATS && cycle - start < POWER_UP_SET_CYCLES) @(posedge clk);
    if (received_beats - base < SET_BEATS) begin
      fail($sformatf("%0d of %0d beats of the first set left in %0d cycles after a power-up with rst_n alone (in_ready %b, out_valid %b)",
                     received_beats - base, SET_BEATS, POWER_UP_SET_CYCLES, in_ready, out_valid));
      $display("BENCH FAIL %0d failures", failures);
      $finish;
    end
    $display("bench: cycle %0d first set after the power-up left in full, %0d cycles after its first beat", cycle,
             cycle - start);
    wait_quiet();
  endtask

  task automatic run_out_reset();
    longint base;

    configure(2, LAW_DENSE, 0, 1, 0);
    push_set(20, 1);
    push_set(21, 1);
    push_set(22, 1);

    // Output reset alone in mid-set
    wait_received(1000);
    pulse_out_reset(9);

    // Output reset over the end of a set
    wait_position(SET_BEATS - 6);
    pulse_out_reset(4);

    // Output reset with the FIFO full behind a low out_ready
    base = received_beats;
    wait_received(base + 1500);
    ready_plan.push_back(ready_step_t'{0, 300});
    repeat (200) @(posedge out_clk);
    pulse_out_reset(6);
    wait_quiet();
  endtask

  task automatic run_reset_handshake();
    configure(1, LAW_DENSE, 1, 1, 0);
    push_set(30, 1);
    push_set(31, 1);

    // Output reset in the same cycle as a transfer
    wait_received(600);
    do @(negedge out_clk); while (!(out_valid === 1'b1 && out_ready === 1'b1));
    #(out_period_ns / 4.0);
    drive_out_reset(1'b0);
    $display("bench: out_cycle %0d out_rst_n asserted with a beat on the port", out_cycle);
    repeat (5) @(negedge out_clk);
    drive_out_reset(1'b1);

    // Core reset in the same cycle as a transfer
    while (set_counter < 2) @(posedge clk);
    wait_accepted(accepted_beats + 700);
    do @(negedge clk); while (!(in_valid === 1'b1 && in_ready === 1'b1));
    #(period_ns / 4.0);
    drive_core_reset(1'b0);
    $display("bench: cycle %0d rst_n asserted with a beat on the port", cycle);
    repeat (3) @(negedge clk);
    drop_queued(1'b1);
    drive_core_reset(1'b1);

    // The held beat is taken first and dropped for want of a preset
    settle_error();
    push_beat(clear_beat());
    configure(1, LAW_DENSE, 3, 1, 2);
    push_set(32, 1);
    wait_quiet();

    // Output resets over one edge of an out_clk three times as fast as clk, just after a clk edge
    // The core domain retimes each reset for the write side at the second clk edge, while the read
    // side's own synchronizer releases well before that, so only the handshake keeps it waiting.
    // The second reset follows five beats after the first, so that the write pointer is not zero.
    push_set(33, 1);
    wait_input_idle();
    wait_received(received_beats + 300);
    out_period_ns = 0.3 * period_ns;
    repeat (8) @(posedge out_clk);
    for (int pulse = 0; pulse < 2; pulse++) begin
      wait_received(received_beats + 5);
      @(posedge clk);
      #(0.05 * period_ns);

      // Step off an out_clk edge at this instant, where the design and the checker would race
      if ((now_ps() - out_rise_ps) % out_period_ps == 0) #0.02;
      drive_reset(1'b1, 1'b0);
      @(posedge out_clk);
      #(0.1 * period_ns);
      drive_reset(1'b1, 1'b1);
    end
    wait_received(received_beats + 300);
    out_period_ns = 1.333 * period_ns;

    // Both resets together while the set drains
    wait_received(received_beats + 300);
    fork
      pulse_core_reset(4);
      pulse_out_reset(4);
    join
    configure(1, LAW_REALISTIC, 5, 1, 1);
    push_set(34, 1);
    wait_quiet();
  endtask

  task automatic run_backpressure();
    gap_percent = 10;
    configure(0, LAW_REALISTIC, 2, 2, 1);
    ready_plan.push_back(ready_step_t'{100, 3500});
    ready_plan.push_back(ready_step_t'{0, 1500});
    ready_plan.push_back(ready_step_t'{100, 300});
    ready_plan.push_back(ready_step_t'{0, 1000});
    ready_plan.push_back(ready_step_t'{30, 2000});
    ready_plan.push_back(ready_step_t'{0, 600});
    ready_plan.push_back(ready_step_t'{70, 2000});
    push_set(40, 2);
    push_set(41, 2);
    push_set(42, 2);
    wait_quiet();
    $display("bench: beats waited %0d cycles on in_ready", held_cycles);

    // Output held over a whole set of 16 angles that all start at depth 30
    gap_percent = 0;
    hold_over_boundary(1, LAW_LEVEL, 43);
  endtask

  task automatic run_few_angles();
    longint steady;
    int first;

    // One angle, long enough for a steady period
    configure(3, LAW_REALISTIC, 1, 1, 1);
    first = set_counter;
    for (int n = 0; n < STEADY_PLACE + 1; n++) push_set(100 + n, 1);
    wait_input_idle();
    for (int place = 1; place <= STEADY_PLACE; place++) steady = check_period("one angle", 1, first, place);
    if (steady >= 0) $display("FIGURE set_cycles_one_angle %0d", steady);

    // Three angles, reloading the same preset for the count alone
    // The first set's load waits for the one-angle sets to drain, so only the second period is
    // checked, as the second of a run.
    write_laws(3, LAW_REALISTIC, 1, 3);
    push_beat(angles_beat(3));
    first = set_counter;
    for (int n = 0; n < 3; n++) push_set(110 + n, 3);
    wait_input_idle();
    if (first + 1 < set_start_cycle.size())
      $display("bench: three angles, set %0d took %0d cycles with the drain and the load", first,
               set_start_cycle[first + 1] - set_start_cycle[first]);
    void'(check_period("three angles", 3, first, 2));

    // Sixteen angles
    // The set closes at a missing beat after its first two indices, which take the new count and
    // laws. A whole set of 16 angles after sets of three runs in far_starts.
    write_laws(3, LAW_REALISTIC, 1, 16);
    push_beat(angles_beat(16));
    push_beat(select_beat(3));
    push_cut_set(120, 16, 2 * 4 * 16);
    wait_quiet();
  endtask

  // Stretch one out_clk cycle so that the next rising edge of out_clk comes offset_ps after one of clk
  task automatic align_out_clock(longint offset_ps);
    longint stretched_rise;
    longint aligned_rise;
    longint base_ps;
    @(posedge out_clk);
    base_ps = out_period_ps;
    stretched_rise = now_ps() + base_ps;
    aligned_rise = rise_after(core_rise_ps, core_period_ps, stretched_rise + base_ps - offset_ps - 1) + offset_ps;
    out_period_ns = real'(aligned_rise - stretched_rise) / 1000.0;
    @(posedge out_clk);
    out_period_ns = real'(base_ps) / 1000.0;
    @(posedge out_clk);
    if (now_ps() != aligned_rise || now_ps() - core_rise_ps != offset_ps)
      fail($sformatf("out_clk rose at %0d ps, %0d ps after clk, where %0d and %0d were due", now_ps(),
                     now_ps() - core_rise_ps, aligned_rise, offset_ps));
  endtask

  // Write preset 0 with the paced laws, three entries a packet
  task automatic write_paced_laws();
    logic [38:0] entries [3];
    for (int c = 0; c < 16; c++) begin
      for (int k = 0; k < 3; k++) entries[k] = {21'(PACED_START[c] * 2048), 18'(PACED_SLOPE[c])};
      for (int angle = 0; angle < 16; angle += 3) push_beat(preset_beat(c * 16 + angle, angle == 15 ? 1 : 3, entries));
    end
  endtask

  task automatic run_set_period();
    longint steady [$];
    longint period;
    longint total;
    int phase_ps;
    int first;
    string what;

    phase_ps = PACED_PHASE_PS;
    void'($value$plusargs("phase_ps=%d", phase_ps));
    if (phase_ps <= 0 || phase_ps >= core_period_ps) fail($sformatf("+phase_ps=%0d lies outside a clk cycle", phase_ps));

    for (int angles = 1; angles <= 4; angles++) begin
      // Reset both domains at a set phase of out_clk against clk
      // Each count then starts its first set on the same channel slot and runs the same way
      // whatever ran before.
      wait_input_idle();
      align_out_clock(phase_ps);
      fork
        pulse_core_reset(4);
        pulse_out_reset(4);
      join
      drop_queued(1'b0);

      // Load the paced laws
      write_paced_laws();
      write_apertures(0);
      push_beat(angles_beat(angles));
      push_beat(select_beat(0));

      // Run sets back to back with in_valid held high
      // Two idle cycles ahead of the first set put it on the slot phase where a late depth
      // completion once held the merge at 18 cycles a depth.
      push_idle(2);
      first = set_counter;
      for (int n = 0; n < STEADY_PLACE; n++) push_set(150 + 10 * angles + n, angles);
      if (angles < 4) begin
        // Start one more set for the end of the steady period, and let the next reset cut it short
        push_beat(data_beat(150 + 10 * angles + STEADY_PLACE, 0, 0, 0));
        wait_input_idle();
      end else begin
        push_set(150 + 10 * angles + STEADY_PLACE, angles);
        wait_quiet();
      end

      // Check every period of the run, and the mean of the steady ones
      what = $sformatf("%0d angles", angles);
      steady.delete();
      for (int place = 1; place <= STEADY_PLACE; place++) begin
        period = check_period(what, angles, first, place);
        if (period < 0) break;
        if (place >= STEADY_PLACE) steady.push_back(period);
      end
      total = 0;
      foreach (steady[i]) total += steady[i];
      if (steady.size() == 0) begin
        fail($sformatf("%s: no steady period measured", what));
      end else begin
        $display("bench: %s, %0d steady periods average %.1f cycles", what, steady.size(),
                 real'(total) / steady.size());
        if (total > (FEW_ANGLE_CYCLES + STEADY_SLACK) * steady.size() ||
            total < (FEW_ANGLE_CYCLES - STEADY_SLACK) * steady.size())
          fail($sformatf("%s: steady periods average %.1f cycles, more than %0d from %0d", what,
                         real'(total) / steady.size(), STEADY_SLACK, FEW_ANGLE_CYCLES));
      end
    end
  endtask

  // Laws of far_period, an entry a channel and angle
  // The loops over them run through all entries in one, because nested loops of 16 were unrolled
  // in the compiled bench and added 12 MB to its C++.
  localparam int LAW_ENTRIES = 256;
  localparam int LAW_PACKETS = 16 * 6;
  logic [38:0] far_law [16][16];

  function automatic int unsigned next_draw(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Paced laws, or realistic laws drawn from the seed, with channel 0's first two angles far apart
  function automatic void choose_far_laws(bit drawn, int seed);
    int unsigned state;
    int start;
    int slope;
    int start_low;
    int start_high;
    int slope_low;
    int slope_high;

    // Spread neighbouring seeds apart, and keep the xorshift state off zero, where it would stay
    state = 32'(seed) * 32'd2654435761 + 32'd12345;
    if (state == 0) state = 1;
    start_low = REALISTIC_START_MAX * 2048;
    start_high = 0;
    slope_low = 2 * UNIT_SLOPE;
    slope_high = 0;
    for (int n = 0; n < LAW_ENTRIES; n++) begin
      if (drawn) begin
        start = int'(next_draw(state) % (REALISTIC_START_MAX * 2048 + 1));
        slope = UNIT_SLOPE + int'(next_draw(state) % (UNIT_SLOPE + 1));
      end else begin
        start = PACED_START[n / 16] * 2048;
        slope = PACED_SLOPE[n / 16];
      end
      far_law[n / 16][n % 16] = {21'(start), 18'(slope)};
      if (n >= 2) begin
        if (start < start_low) start_low = start;
        if (start > start_high) start_high = start;
        if (slope < slope_low) slope_low = slope;
        if (slope > slope_high) slope_high = slope;
      end
    end
    far_law[0][0] = {21'(FAR_LOW_START * 2048), 18'(UNIT_SLOPE)};
    far_law[0][1] = {21'(FAR_HIGH_START * 2048), 18'(UNIT_SLOPE)};
    if (drawn)
      $display("bench: laws of seed %0d start at %.3f to %.3f words with slopes of %.4f to %.4f", seed,
               real'(start_low) / 2048.0, real'(start_high) / 2048.0, real'(slope_low) / 65536.0,
               real'(slope_high) / 65536.0);
  endfunction

  // Set period that the throughput rule gives for the far_period laws
  // The next set's first beats wait until the drain, starting from the lowest depth that any law
  // reaches at index 511 or from depth 511 if that is lower, has passed every channel's highest
  // start plus the admission margin.
  function automatic longint far_rule_cycles(output longint wait_depths);
    longint channel_high [16];
    longint start;
    longint first_depth;
    longint last_depth;
    longint highest;
    longint lowest;
    highest = -(longint'(1) << 40);
    lowest = longint'(1) << 40;
    for (int n = 0; n < LAW_ENTRIES; n++) begin
      start = longint'(signed'(far_law[n / 16][n % 16][38:18]));
      first_depth = (start * 32) >>> 16;
      last_depth = (start * 32 + longint'(far_law[n / 16][n % 16][17:0]) * (DEPTHS - 1)) >>> 16;
      if (n % 16 == 0 || first_depth > channel_high[n / 16]) channel_high[n / 16] = first_depth;
      if (last_depth < lowest) lowest = last_depth;
      if (n % 16 == 15 && channel_high[n / 16] + ADMISSION_MARGIN > highest)
        highest = channel_high[n / 16] + ADMISSION_MARGIN;
    end
    if (lowest > DEPTHS - 1) lowest = DEPTHS - 1;
    wait_depths = highest > lowest ? highest - lowest : 0;
    $display("bench: highest start plus %0d is depth %0d, and the drain starts from depth %0d as the set closes",
             ADMISSION_MARGIN, highest, lowest);
    return FULL_SET_CYCLES + DEPTH_CYCLES * wait_depths;
  endfunction

  // Write preset 0 with the far_period laws, three entries a packet
  task automatic write_far_laws();
    logic [38:0] entries [3];
    int channel;
    int angle;
    for (int packet = 0; packet < LAW_PACKETS; packet++) begin
      channel = packet / 6;
      angle = 3 * (packet % 6);
      for (int k = 0; k < 3; k++) entries[k] = far_law[channel][(angle + k) % 16];
      push_beat(preset_beat(channel * 16 + angle, angle == 15 ? 1 : 3, entries));
    end
  endtask

  task automatic run_far_period();
    longint rule;
    longint wait_depths;
    longint period;
    longint slack;
    int phase_ps;
    int law_seed;
    bit drawn;
    int first;
    string what;

    phase_ps = PACED_PHASE_PS;
    void'($value$plusargs("phase_ps=%d", phase_ps));
    if (phase_ps <= 0 || phase_ps >= core_period_ps) fail($sformatf("+phase_ps=%0d lies outside a clk cycle", phase_ps));
    law_seed = 0;
    drawn = $value$plusargs("law_seed=%d", law_seed);
    what = drawn ? $sformatf("far starts on laws of seed %0d, phase %0d ps", law_seed, phase_ps)
                 : $sformatf("far starts on the paced laws, phase %0d ps", phase_ps);

    // Expected period
    choose_far_laws(drawn, law_seed);
    rule = far_rule_cycles(wait_depths);
    slack = FAR_SLACK_DEPTHS * DEPTH_CYCLES;
    $display("bench: %s, the rule gives %0d + %0d x %0d = %0d cycles a set, staging depth %0d", what,
             FULL_SET_CYCLES, wait_depths, DEPTH_CYCLES, rule, pse_pkg::STAGING_DEPTH);

    // Reset both domains at a set phase of out_clk against clk
    wait_input_idle();
    align_out_clock(phase_ps);
    fork
      pulse_core_reset(4);
      pulse_out_reset(4);
    join
    drop_queued(1'b0);
    while (in_ready !== 1'b1) @(posedge clk);

    // Load the far-start laws
    write_far_laws();
    write_apertures(0);
    push_beat(angles_beat(16));
    push_beat(select_beat(0));

    // Three sets back to back with in_valid held high
    // The loop runs on set labels, a bound that the compiled bench cannot unroll into three copies
    // of push_set.
    first = set_counter;
    for (int label = first; label < first + 3; label++) push_set(FAR_SET_BASE + label - first, 16);
    wait_quiet();

    // Period of the middle set
    if (first + 2 >= set_start_cycle.size()) begin
      fail($sformatf("%s: set %0d never started", what, first + 2));
      return;
    end
    $display("bench: %s, set %0d took %0d cycles with its preset load", what, first,
             set_start_cycle[first + 1] - set_start_cycle[first]);
    period = set_start_cycle[first + 2] - set_start_cycle[first + 1];
    $display("bench: %s, set %0d took %0d cycles, %0d from the rule", what, first + 1, period, period - rule);
    if (period > rule + slack || period < rule - slack)
      fail($sformatf("%s: set period %0d cycles, more than %0d from the %0d that the rule gives", what, period, slack,
                     rule));
  endtask

  task automatic run_preset_switch();
    gap_percent = 20;

    // Two presets, the first active
    write_laws(0, LAW_REALISTIC, 0, 2);
    write_laws(1, LAW_STEEP, 1, 3);
    write_apertures(1);
    push_beat(angles_beat(2));
    push_beat(select_beat(0));

    // Rewrite the active preset and the apertures in mid-set, which take effect at the next set start
    for (int s = 0; s < DEPTHS; s++) begin
      for (int a = 0; a < 2; a++) begin
        for (int g = 0; g < 4; g++) push_beat(data_beat(60, s, a, g));
      end
      if (s == 200) begin
        write_laws(0, LAW_DENSE, 6, 3);
        write_apertures(8);
      end
    end
    push_set(61, 2);

    // Switch presets and angle count
    push_beat(select_beat(1));
    push_beat(angles_beat(3));

    // Reselect the same preset in mid-set to take up new apertures
    // The load then meets the last beats of the set still in the hub.
    for (int s = 0; s < DEPTHS; s++) begin
      for (int a = 0; a < 3; a++) begin
        for (int g = 0; g < 4; g++) push_beat(data_beat(62, s, a, g));
      end
      if (s == 300) begin
        write_apertures(9);
        push_beat(select_beat(1));
      end
    end
    push_set(63, 3);

    // Back to the rewritten preset, with entries written across the end of the memory
    begin
      logic [38:0] entries [3];
      entries[0] = law_value(LAW_REALISTIC, 9, 0, 15);
      entries[1] = law_value(LAW_REALISTIC, 9, 0, 0);
      entries[2] = law_value(LAW_REALISTIC, 9, 0, 1);
      push_beat(preset_beat(2047, 3, entries));
    end
    push_beat(select_beat(0));
    push_set(64, 3);
    wait_quiet();
  endtask

  task automatic run_config_errors();
    logic [38:0] entries [3];

    // Data before any preset
    push_beat(data_beat(70, 0, 0, 0));
    settle_error();
    push_beat(clear_beat());
    settle_error();

    // Unknown opcodes
    for (int op = 0; op < 8; op++) begin
      if (op == 0 || op == 6 || op == 7) begin
        push_beat(junk_config(3'(op)));
        settle_error();
        push_beat(clear_beat());
        settle_error();
      end
    end

    // A preset, then an entry with a slope below 1.0 between two good ones
    write_laws(5, LAW_REALISTIC, 3, 1);
    entries[0] = law_value(LAW_DENSE, 1, 4, 0);
    entries[1] = law_entry(7.25, 0.5);
    entries[2] = law_value(LAW_DENSE, 1, 6, 0);
    push_beat(preset_beat(5 * 256 + 4 * 16, 1, entries));
    push_beat(preset_beat(5 * 256 + 6 * 16 - 1, 3, entries));
    settle_error();
    push_beat(clear_beat());
    settle_error();

    // Select of a preset that a zero-count write left invalid
    push_beat(preset_beat(6 * 256, 0, entries));
    push_beat(select_beat(6));
    settle_error();
    push_beat(clear_beat());
    settle_error();

    // Clear followed at once by an error, which must stand
    push_beat(clear_beat());
    push_beat(junk_config(3'd7));
    settle_error();
    push_beat(clear_beat());
    settle_error();

    // Errors followed at once by a clear, which must leave the flag low
    push_beat(junk_config(3'd6));
    push_beat(clear_beat());
    settle_error();
    push_beat(preset_beat(5 * 256 + 6 * 16 - 1, 3, entries));
    push_beat(clear_beat());
    settle_error();
    push_beat(select_beat(6));
    push_beat(clear_beat());
    settle_error();

    // Run a set on the surviving entries, loaded into idle partitions with the input kept full
    write_apertures(1);
    push_beat(angles_beat(1));
    push_beat(select_beat(5));
    push_idle(8);
    load_watch = 1'b1;
    push_set(71, 1);
    wait_quiet();
    $display("bench: a preset load into idle partitions held the input for %0d cycles", load_hold);
    if (load_hold != LOAD_HOLD_CYCLES)
      fail($sformatf("the third beat after a preset load came %0d cycles after the first, not %0d", load_hold,
                     LOAD_HOLD_CYCLES));
  endtask

  task automatic run_dropped_beat();
    gap_percent = 5;
    configure(0, LAW_REALISTIC, 7, 2, 1);

    // A beat missing in mid-set closes the set early
    push_set(80, 2, 150, 1, 2);
    settle_error();
    push_beat(clear_beat());
    settle_error();

    // A stray beat where a set must start
    push_beat(data_beat(82, 3, 0, 0));
    settle_error();
    push_beat(clear_beat());
    settle_error();

    // Two beats swapped near the end of the set after the broken one
    for (int s = 0; s < DEPTHS; s++) begin
      for (int a = 0; a < 2; a++) begin
        for (int g = 0; g < 4; g++) begin
          if (s == 500 && a == 0 && g == 1) push_beat(data_beat(82, s, a, 2));
          else if (s == 500 && a == 0 && g == 2) push_beat(data_beat(82, s, a, 1));
          else push_beat(data_beat(82, s, a, g));
        end
      end
    end

    // A stray beat at the set boundary, then an order error right after the next set's first beat
    // The broken set holds u_part0's first beat alone, and the other partitions close it empty.
    push_beat(data_beat(84, 0, 0, 1));
    push_beat(data_beat(85, 0, 0, 0));
    push_beat(data_beat(85, 0, 0, 2));
    push_set(86, 2);
    wait_quiet();
  endtask

  task automatic run_far_starts();
    // Starts six depths apart from channel to channel
    configure(4, LAW_SPREAD, 0, 2, 0);
    push_set(90, 2);
    push_set(91, 2);
    wait_quiet();

    // Starts 33 depths apart, so channel 0 leaves a long tail at each set end
    configure(5, LAW_FAR, 0, 2, 0);
    push_set(92, 2);
    push_set(93, 2);
    wait_quiet();

    // One set's tail and the next set's first updates on the same words, with gaps at the input
    gap_percent = 10;
    configure(6, LAW_BOUNDARY, 3, 3, 0);
    push_set(94, 3);
    push_set(95, 3);
    wait_quiet();

    // Output held over a whole set whose angle 1 and a few other laws start at depth 300
    gap_percent = 0;
    hold_over_boundary(7, LAW_RAISED, 96);
  endtask

  // Make out_valid stay high by taking fewer beats than the merge sends
  task automatic fill_output();
    ready_plan.delete();
    ready_plan.push_back(ready_step_t'{40, 200});
    repeat (120) @(posedge out_clk);
  endtask

  task automatic restart_after_core_reset(int preset, int variant, int set_number);
    drop_queued(1'b0);
    ready_plan.delete();
    configure(preset, LAW_DENSE, variant, 1, 0);
    push_set(set_number, 1);
  endtask

  // Wait until a beat of a numbered set leaves
  task automatic wait_output_at(int label, int beat);
    while (output_queue.size() == 0 || slot_label[output_queue[0]] < label ||
           (slot_label[output_queue[0]] == label && output_beat < beat)) @(posedge out_clk);
  endtask

  task automatic run_realign();
    int first;

    first = set_counter;
    configure(2, LAW_DENSE, 4, 1, 0);
    push_set(140, 1);

    // Core reset 30 ps before a clk edge in mid-drain, held over four clk edges
    wait_output_at(first, 1200);
    fill_output();
    pulse_off_edge(1'b0, 1'b0, 4);
    first = set_counter;
    restart_after_core_reset(2, 5, 141);
    for (int n = 142; n <= 146; n++) push_set(n, 1);

    // Output reset 30 ps before an out_clk edge, held over three out_clk edges
    wait_output_at(first + 1, 1500);
    fill_output();
    pulse_off_edge(1'b1, 1'b1, 3);

    // Output reset over one out_clk edge
    wait_output_at(first + 3, 1500);
    fill_output();
    short_reset(1'b1);

    // Core reset over one clk edge
    wait_output_at(first + 5, 1500);
    fill_output();
    short_reset(1'b0);
    restart_after_core_reset(3, 6, 147);
    wait_quiet();
    if (realignments != 4) fail($sformatf("%0d of 4 resets were followed by a whole set", realignments));
  endtask

  // Queue one configuration beat of a random kind that sets no error
  task automatic push_random_config();
    logic [38:0] entries [3];
    int preset;
    int channel;
    int kind;
    preset = $urandom_range(7);
    channel = $urandom_range(15);
    case ($urandom_range(3))
      0: begin
        kind = ($urandom_range(1) == 0) ? LAW_DENSE : LAW_SPREAD;
        for (int k = 0; k < 3; k++) entries[k] = law_value(kind, $urandom_range(20), channel, k);
        push_beat(preset_beat(preset * 256 + channel * 16 + $urandom_range(15), 1 + $urandom_range(2), entries));
      end
      1: write_apertures(2 + $urandom_range(5));
      2: push_beat(clear_beat());
      default: push_idle(1 + $urandom_range(6));
    endcase
  endtask

  task automatic run_mixed();
    int angles [3] = '{3, 5, 2};
    int presets [3] = '{6, 7, 6};
    int switch_index;

    gap_percent = 15;
    ready_plan.push_back(ready_step_t'{75, 60000});
    write_laws(6, LAW_REALISTIC, 11, 5);
    write_laws(7, LAW_STEEP, 12, 5);
    write_apertures(4);
    push_beat(angles_beat(angles[0]));
    push_beat(select_beat(presets[0]));

    // Three sets with configuration beats in between their data beats
    for (int n = 0; n < 3; n++) begin
      switch_index = 100 + $urandom_range(300);
      for (int s = 0; s < DEPTHS; s++) begin
        for (int a = 0; a < angles[n]; a++) begin
          for (int g = 0; g < 4; g++) begin
            push_beat(data_beat(130 + n, s, a, g));
            if ($urandom_range(299) == 0) push_random_config();
          end
        end
        if (n < 2 && s == switch_index) begin
          push_beat(angles_beat(angles[n + 1]));
          push_beat(select_beat(presets[n + 1]));
        end
      end
    end
    wait_quiet();
  endtask

  // Order breaks

  int only_case = -1;
  int case_number = 0;
  bit clear_owed = 1'b0;

  // Count a case, and tell whether +case=N lets it run
  function automatic bit next_case(string description);
    case_number++;
    if (only_case >= 0 && case_number != only_case) return 1'b0;
    $display("bench: cycle %0d case %0d: %s", cycle, case_number, description);
    return 1'b1;
  endfunction

  // Beat n of a set, in input order
  function automatic logic [143:0] nth_beat(int set_number, int angles, int n);
    return data_beat(set_number, n / (4 * angles), (n / 4) % angles, n % 4);
  endfunction

  function automatic string break_name(bit repeated);
    return repeated ? "repeated" : "missing";
  endfunction

  // Check the error flag of the last break, then clear it
  task automatic end_case();
    settle_error();
    push_beat(clear_beat());
    settle_error();
    clear_owed = 1'b0;
  endtask

  // Queue beat n of a set, and check the last break's error flag once the set has started
  // Check only with a beat queued behind the one that broke the order: the parser handles a break
  // before it takes that beat, and until then the full input buffer keeps in_ready low.
  task automatic push_nth(int set_number, int angles, int n, int check_at = CLEAR_AFTER);
    push_beat(nth_beat(set_number, angles, n));
    if (clear_owed && n == check_at) end_case();
  endtask

  // Queue some beats of a set
  task automatic push_part(int set_number, int angles, int from, int beats);
    for (int m = from; m < from + beats; m++) push_nth(set_number, angles, m);
  endtask

  // Queue a set broken where beat n is due, by leaving that beat out or by sending the one
  // before it twice
  task automatic push_broken_set(int set_number, int angles, int n, bit repeated);
    int check_at;
    check_at = n <= CLEAR_AFTER ? n - 1 : CLEAR_AFTER;
    for (int m = 0; m < 4 * DEPTHS * angles; m++) begin
      if (m == n && repeated) push_beat(nth_beat(set_number, angles, m - 1));
      if (m != n || repeated) push_nth(set_number, angles, m, check_at);
    end
    clear_owed = 1'b1;
  endtask

  // Queue the first beats of a set, then a missing beat and one more beat, so that the set
  // closes early with the beats it has
  task automatic push_cut_set(int set_number, int angles, int beats);
    push_part(set_number, angles, 0, beats);
    push_beat(nth_beat(set_number, angles, beats + 1));
    push_beat(nth_beat(set_number, angles, beats + 2));
    clear_owed = 1'b1;
  endtask

  task automatic run_order_tail();
    // Group due, kind of break (1 for a repeated beat) and angle count of each case
    // The other six breaks of 16 angles cannot differ from one that is here:
    // - A repeated beat where group 1 is due meets the parser as the missing beat there does,
    //   because a dropped beat leaves its trace only in the marker's fields, which no partition reads.
    // - A missing beat where group 2 is due is the same as the repeated one there, for that reason.
    // - A missing beat where group 0 is due sends all four partitions the marker as with one angle,
    //   and each of them ends with angle 14 of index 511 and the marker, as partitions 1 to 3 do in
    //   the missing beat at group 1.
    // - A repeated beat where group 0 is due is the same as the missing one there, for the first reason.
    // - A missing beat where group 3 is due is a restart, held at the head as with one angle, while
    //   partitions 0 to 2 close on their own last beat and partition 3 ends as in the repeated beat
    //   at group 2.
    // - A repeated beat where group 3 is due sends partition 3 the marker as with one angle, and the
    //   partitions end as with the missing beat there.
    // A case's law is LAW_TAIL with the variant (group for a missing beat, group + 3 for a repeated
    // one) naming the partition whose channel 2 starts near the last depth. The cases come in pairs
    // with the same law, so that the second set follows the broken first one with no preset load.
    int groups [10] = '{1, 2, 0, 1, 1, 2, 2, 3, 3, 0};
    int counts [10] = '{16, 16, 1, 1, 1, 1, 1, 1, 1, 1};
    bit kinds [10] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0, 1'b1};
    int angles;
    int group;
    int variant;
    int configured;
    bit repeated;

    configured = -1;
    for (int n = 0; n < 10; n++) begin
      group = groups[n];
      angles = counts[n];
      repeated = kinds[n];
      variant = (repeated ? group + 3 : group) % 4;
      wait_input_idle();
      if (next_case($sformatf("%s beat at group %0d of the last index, %0d angles", break_name(repeated), group,
                              angles))) begin
        if (configured != 16 * variant + angles) configure(0, LAW_TAIL, variant, angles, 0);
        configured = 16 * variant + angles;
        push_broken_set(200 + n, angles, 4 * DEPTHS * angles - 4 + group, repeated);
      end
    end

    // Follow with a whole set of one angle
    if (configured >= 0) begin
      if (configured % 16 != 1) push_beat(angles_beat(1));
      push_part(210, 1, 0, 4 * DEPTHS);
    end
    wait_quiet();
  endtask

  task automatic run_random_break();
    int angles;
    int position;
    int beats;
    int configured;
    bit repeated;

    gap_percent = 5;
    configured = 0;
    for (int n = 0; n < 4; n++) begin
      angles = 1 + $urandom_range(1);
      beats = 4 * DEPTHS * angles;
      // Break the first case where group 1, 2 or 3 of the last index is due
      // A break where group 0 is due is left out, because release 1.0 handles it like one in
      // mid-set, and one case must reach the marker rule whatever the draws.
      if (n == 0) position = beats - 3 + $urandom_range(2);
      else position = 1 + $urandom_range(beats - 2);
      repeated = $urandom_range(1);
      wait_input_idle();
      if (next_case($sformatf("%s beat at index %0d, angle %0d, group %0d of %0d angles", break_name(repeated),
                              position / (4 * angles), (position / 4) % angles, position % 4, angles))) begin
        configure(n % 2, (n % 3 == 0) ? LAW_TAIL : LAW_DENSE, n, angles, 0);
        configured = angles;
        push_broken_set(220 + n, angles, position, repeated);
      end
    end

    // Follow the last case with a whole set under its law
    if (configured > 0) push_part(224, configured, 0, 4 * DEPTHS * configured);
    wait_quiet();
  endtask

  longint restart_hold = -1;

  // Measure how long the parser holds the restart beat, from its arrival in the input buffer to
  // the arrival of the beat two behind it
  task automatic time_restart(longint base, int group);
    longint arrival;
    wait_accepted(base + 1);
    arrival = cycle;
    wait_accepted(base + 3);
    restart_hold = cycle - arrival;
    $display("bench: cycle %0d restart where group %0d is due held the input for %0d cycles", cycle, group,
             restart_hold);
    if (restart_hold < RESTART_HOLD_MIN)
      fail($sformatf("the restart where group %0d is due held the input for %0d cycles, under %0d: it left before the marker's credit could come back",
                     group, restart_hold, RESTART_HOLD_MIN));
  endtask

  // Leave the last set open for the next set's first beat to restart, which the next case or
  // the closing set of the given angle count sends
  int closing_angles = 0;
  int next_angles = 1;

  function automatic void leave_open(int angles);
    clear_owed = 1'b1;
    closing_angles = angles;
  endfunction

  // Set the angle count for the next set start, unless it is already due
  task automatic use_angles(int angles);
    if (next_angles != angles) push_beat(angles_beat(angles));
    next_angles = angles;
  endtask

  task automatic run_restart();
    int label;
    longint base;

    // Preset 0 for the breaks, preset 1 for the switch and the restarts after idle
    write_laws(1, LAW_DENSE, 5, 1);
    write_laws(0, LAW_TAIL, 1, 2);
    write_apertures(0);
    push_beat(angles_beat(1));
    push_beat(select_beat(0));
    closing_angles = 0;
    next_angles = 1;

    // Each case leaves its set open, and the first beat of the next case's set restarts it. So the
    // set that follows one case's restart is the next case's broken set.

    // Set start after the first beat
    wait_input_idle();
    if (next_case("set start after the first beat")) begin
      push_part(240, 1, 0, 1);
      leave_open(1);
    end

    // Set start where group 0 of the last index is due, with gaps on in_valid
    wait_input_idle();
    if (next_case("set start where group 0 of the last index is due, with gaps on in_valid")) begin
      gap_percent = 30;
      push_part(241, 1, 0, 4 * DEPTHS - 4);
      wait_input_idle();
      gap_percent = 0;
      leave_open(1);
    end

    // Set start where group 3 is due
    wait_input_idle();
    if (next_case("set start where group 3 of the last index is due")) begin
      push_part(242, 1, 0, 4 * DEPTHS - 1);
      leave_open(1);
    end

    // Two set starts in a row, the second right after the first
    wait_input_idle();
    if (next_case("two set starts in a row")) begin
      push_part(243, 1, 0, 600);
      leave_open(1);
      push_part(244, 1, 0, 1);
      leave_open(1);
    end

    // Set start where group 2 is due, with an angle count change pending
    wait_input_idle();
    if (next_case("set start where group 2 of the last index is due, with SET_ANGLES pending")) begin
      push_part(245, 1, 0, 1200);
      use_angles(2);
      push_part(245, 1, 1200, 4 * DEPTHS - 2 - 1200);
      leave_open(2);
    end

    // Set start in mid-set
    wait_input_idle();
    if (next_case("set start in mid-set")) begin
      use_angles(2);
      push_part(246, 2, 0, 1500 + $urandom_range(1000));
      leave_open(2);
    end

    // Set start where group 1 is due, with a preset switch pending and the output held
    // Hold the output once the next set has started, while the broken set drains.
    wait_input_idle();
    if (next_case("set start where group 1 of the last index is due, with SELECT_PRESET pending and out_ready low while the broken set drains")) begin
      use_angles(2);
      push_part(247, 2, 0, 700);
      push_beat(select_beat(1));
      push_part(247, 2, 700, 8 * DEPTHS - 3 - 700);
      leave_open(2);
      label = set_counter;
      fork
        begin
          while (set_counter < label + 2) @(posedge clk);
          output_held = 1'b1;
          $display("bench: cycle %0d output held after the set start", cycle);
          repeat (RESTART_HOLD_CYCLES) @(posedge clk);
          output_held = 1'b0;
          $display("bench: cycle %0d output released", cycle);
        end
      join_none
    end

    // Restarts where groups 1, 2 and 3 of the last index are due, each once every staging credit is back
    // The input idles until the output has passed depth CREDIT_DEPTH of the open set. Preset 1's laws
    // all start within depth 0, so every channel has then drained beyond the next set's first
    // positions and the admission margin, every partition has returned all its credits, and only the
    // marker's own credit is still out when the restart comes.
    wait_input_idle();
    if (next_case("restarts where groups 1, 2 and 3 of the last index are due, each after the input idled until every staging credit was back")) begin
      use_angles(1);
      push_beat(select_beat(1));
      push_part(248, 1, 0, 4 * DEPTHS - 3);
      leave_open(1);
      for (int group = 1; group <= 3; group++) begin
        wait_input_idle();
        wait_output_at(set_counter - 1, 8 * CREDIT_DEPTH);
        repeat (CREDIT_IDLE) @(posedge clk);
        base = accepted_beats;
        if (group < 3) begin
          push_part(248 + group, 1, 0, 4 * DEPTHS - 3 + group);
          leave_open(1);
        end else begin
          push_part(251, 1, 0, 4 * DEPTHS);
          closing_angles = 0;
        end
        time_restart(base, group);
      end
    end

    // Close the set that the last case left open
    if (closing_angles > 0) push_part(252, closing_angles, 0, 4 * DEPTHS * closing_angles);
    wait_quiet();
  endtask

  // Reloads armed by writes

  // Watch the next set start that loads, for its hold
  task automatic watch_load();
    load_first_beat = -1;
    load_first_cycle = -1;
    load_hold = -1;
    load_last_out = -1;
    load_watch = 1'b1;
  endtask

  // Check a watched load's hold
  // Into idle partitions the hold is exact, longer by the cycles that the set start waited behind a
  // preset entry. During a run the third beat must come after the previous set's last beat has left, and
  // at most one load after it.
  task automatic check_reload(string what, int entry_hold);
    longint drain;
    while (load_hold < 0 && (send_queue.size() > 0 || in_valid)) @(posedge clk);
    if (load_hold < 0) begin
      fail($sformatf("%s: no set start loaded", what));
      return;
    end
    drain = load_last_out > load_first_cycle ? load_last_out - load_first_cycle : 0;
    if (drain == 0) begin
      $display("bench: %s: third beat %0d cycles after the first, into idle partitions (%0d due)", what, load_hold,
               LOAD_HOLD_CYCLES + entry_hold);
      if (load_hold != LOAD_HOLD_CYCLES + entry_hold)
        fail($sformatf("%s: third beat %0d cycles after the first, not %0d", what, load_hold,
                       LOAD_HOLD_CYCLES + entry_hold));
    end else begin
      $display("bench: %s: third beat %0d cycles after the first, the previous set's last beat left after %0d (%0d to %0d due)",
               what, load_hold, drain, drain, drain + RELOAD_AFTER_IDLE);
      if (load_hold < drain || load_hold > drain + RELOAD_AFTER_IDLE)
        fail($sformatf("%s: third beat %0d cycles after the first, outside the drain of %0d cycles plus one load",
                       what, load_hold, drain));
    end
  endtask

  // Start logging the cycle of every beat taken, and give the number of the next one
  function automatic longint log_from_here();
    taken_cycle.delete();
    log_taken = 1'b1;
    return accepted_beats + 1;
  endfunction

  function automatic longint taken_at(longint number);
    if (!taken_cycle.exists(number)) begin
      fail($sformatf("beat %0d was never taken", number));
      return -1;
    end
    return taken_cycle[number];
  endfunction

  // Check how many cycles the beats behind a packet lost, with the input kept full
  // The packet's own extra cycles and any hold of the beat behind it count, and the input buffer
  // has caught up by the given beat.
  task automatic check_behind(string what, longint packet, int beats, int lost_min, int lost_max);
    longint lost;
    wait_accepted(packet + beats);
    lost = taken_at(packet + beats) - taken_at(packet) - beats;
    $display("bench: %s: beat %0d behind the packet taken %0d cycles after it, %0d cycles lost", what, beats,
             taken_at(packet + beats) - taken_at(packet), lost);
    if (lost < lost_min || lost > lost_max)
      fail($sformatf("%s: %0d cycles lost behind the packet, not %0d to %0d", what, lost, lost_min, lost_max));
  endtask

  // Queue a set of one angle with a packet before the beat at index s, group g
  task automatic push_set_with(int set_number, int index, int group, logic [143:0] packet);
    for (int s = 0; s < DEPTHS; s++) begin
      for (int g = 0; g < 4; g++) begin
        if (s == index && g == group) push_beat(packet);
        push_beat(data_beat(set_number, s, 0, g));
      end
    end
  endtask

  // Wait until a numbered set has started
  task automatic wait_started(int label);
    while (set_counter <= label) @(posedge clk);
  endtask

  function automatic logic [143:0] one_entry(int address, logic [38:0] entry);
    logic [38:0] entries [3];
    entries[0] = entry;
    entries[1] = '0;
    entries[2] = '0;
    return preset_beat(address, 1, entries);
  endfunction

  // Take over the preset that the last test left loaded, or load one behind a short set
  // A chained case starts from the last test's preset where it fits, which saves a set. Run
  // alone, or where the preset does not fit, the case loads its own, and the cut set behind it
  // takes that load, so that the case's own set starts find nothing armed.
  task automatic take_preset(int preset, int kind, int variant, bit one_angle, int set_number);
    if (preset_loaded && !select_pending && !angles_pending && !reload_pending &&
        (preset < 0 || active_preset == preset) && (!one_angle || active_angles == 1)) begin
      $display("bench: cycle %0d case runs on preset %0d with %0d angles, as loaded", cycle, active_preset,
               active_angles);
      return;
    end
    if (preset < 0) preset = 1;
    $display("bench: cycle %0d case loads preset %0d with one angle behind a cut set", cycle, preset);
    configure(preset, kind, variant, 1, 0);
    push_cut_set(set_number, 1, 16);
    end_case();
    wait_quiet();
  endtask

  task automatic run_reload_midset();
    logic [38:0] entries [3];
    int label;

    take_preset(0, LAW_DENSE, 2, 1'b1, 349);
    label = set_counter;

    // Three entries from address 2047 in front of the set start, the second and third wrapping
    // into preset 0
    entries[0] = law_value(LAW_DENSE, 9, 15, 15);
    entries[1] = law_value(LAW_SPREAD, 0, 0, 0);
    entries[2] = law_value(LAW_SPREAD, 0, 0, 1);
    watch_load();
    push_beat(preset_beat(2047, 3, entries));

    // New apertures in mid-set, for the next set
    choose_apertures(3);
    push_set_with(350, 150, 2, aperture_beat(aperture_choice));
    check_reload("entries from address 2047 into preset 0", 2 + PACKET_WAIT);
    wait_started(label);
    watch_load();
    push_set(351, 1);
    check_reload("aperture write in mid-set", 0);
    wait_quiet();
  endtask

  task automatic run_reload_last_beat();
    take_preset(1, LAW_DENSE, 7, 1'b1, 360);

    // Aperture write right in front of the set start, into idle partitions
    write_apertures(5);
    watch_load();
    push_cut_set(361, 1, 64);
    check_reload("aperture write in front of the set start", 0);
    end_case();
    wait_quiet();

    // Entry of the selected preset right in front of the set start
    // The set start waits the two cycles that the entry takes to reach the memory, and then loads.
    watch_load();
    push_beat(one_entry(256 + 9 * 16, law_value(LAW_SPREAD, 0, 9, 0)));
    push_set(362, 1);
    check_reload("preset entry in front of the set start", 2);
    wait_quiet();

    // Entry of the selected preset one beat ahead of the set start, which then waits one cycle
    // Leave the set open, which saves its drain, so the case must end its run.
    watch_load();
    push_beat(one_entry(256 + 10 * 16, law_value(LAW_SPREAD, 0, 10, 0)));
    push_beat(clear_beat());
    push_part(363, 1, 0, 64);
    check_reload("preset entry one beat ahead of the set start", 1);
    wait_input_idle();
  endtask

  task automatic run_reload_crossing();
    logic [38:0] entries [3];
    int label;

    take_preset(2, LAW_DENSE, 1, 1'b1, 370);

    // Three entries from address 511 in front of the set start, the second and third in preset 2
    entries[0] = law_value(LAW_DENSE, 9, 15, 15);
    entries[1] = law_value(LAW_SPREAD, 0, 0, 0);
    entries[2] = law_value(LAW_SPREAD, 0, 0, 1);
    label = set_counter;
    watch_load();
    push_beat(preset_beat(2 * 256 - 1, 3, entries));

    // Three entries from address 510 in mid-set, the third in preset 2, for the next set
    entries[0] = law_value(LAW_DENSE, 9, 15, 14);
    entries[1] = law_value(LAW_DENSE, 9, 15, 15);
    entries[2] = law_value(LAW_FAR, 0, 0, 0);
    push_set_with(371, 300, 1, preset_beat(2 * 256 - 2, 3, entries));
    check_reload("entries from address 511 into preset 2", 2 + PACKET_WAIT);
    wait_started(label);
    watch_load();
    push_set(372, 1);
    check_reload("entries from address 510 into preset 2, in mid-set", 0);
    wait_quiet();
  endtask

  task automatic run_reload_other_preset();
    logic [38:0] entries [3];
    longint first;
    int angles;
    int other;

    take_preset(-1, LAW_DENSE, 4, 1'b0, 339);
    angles = active_angles;
    other = (active_preset + 3) % 8;

    // One entry of another preset in front of the set start, which may cost the two cycles of hold
    first = log_from_here();
    push_beat(one_entry(other * 256 + 5 * 16, law_value(LAW_FAR, 0, 5, 0)));
    push_part(340, angles, 0, 32);

    // Three entries of that preset in mid-set, which hold the input for their own two extra cycles alone
    // Leave the set open, which saves its drain, so the case must end its run.
    entries[0] = law_value(LAW_SPREAD, 1, 0, 0);
    entries[1] = law_value(LAW_SPREAD, 1, 0, 1);
    entries[2] = law_value(LAW_SPREAD, 1, 0, 2);
    push_beat(preset_beat(other * 256, 3, entries));
    push_part(340, angles, 32, 16);
    check_behind("entry of another preset in front of the set start", first, 8, 0, 2);
    check_behind("entries of another preset in mid-set", first + 33, 8, 2, 2);
    log_taken = 1'b0;
    wait_input_idle();
  endtask

  task automatic run_reload_bad_slope();
    longint first;

    take_preset(-1, LAW_DENSE, 6, 1'b0, 390);

    // Entry of the selected preset with a slope below 1.0 in front of the set start
    // Nothing is written, so the set start is neither held nor reloaded.
    // Leave the set open, which saves its drain, so the case must end its run.
    first = log_from_here();
    push_beat(one_entry(active_preset * 256 + 5 * 16, law_entry(12.5, 0.5)));
    push_part(391, active_angles, 0, 32);
    check_behind("rejected entry of the selected preset in front of the set start", first, 8, 0, 0);
    log_taken = 1'b0;
    wait_input_idle();
  endtask

  task automatic run_reload_before_select();
    // Start from reset, when no preset is selected
    wait_quiet();
    pulse_core_reset(4);

    // Entries of preset 0, the reset value of the selection, and apertures, then data
    // Every data beat is dropped with in_error until a select loads.
    write_laws(0, LAW_DENSE, 8, 1);
    write_apertures(6);
    push_beat(one_entry(5 * 16, law_value(LAW_SPREAD, 2, 5, 0)));
    push_part(392, 1, 0, 8);
    settle_error();
    push_beat(clear_beat());
    settle_error();

    // The first select loads what was written
    push_beat(angles_beat(1));
    push_beat(select_beat(0));
    watch_load();
    push_set(393, 1);
    check_reload("first select after the reset", 0);
    wait_quiet();
  endtask

  // Main

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "core_reset": run_core_reset();
      "core_power_up": run_core_power_up();
      "out_reset": run_out_reset();
      "reset_handshake": run_reset_handshake();
      "backpressure": run_backpressure();
      "few_angles": run_few_angles();
      "set_period": run_set_period();
      "far_period": run_far_period();
      "preset_switch": run_preset_switch();
      "config_errors": run_config_errors();
      "dropped_beat": run_dropped_beat();
      "far_starts": run_far_starts();
      "mixed": run_mixed();
      "realign": run_realign();
      "order_tail": run_order_tail();
      "random_break": run_random_break();
      "restart": run_restart();
      "reload_midset": run_reload_midset();
      "reload_last_beat": run_reload_last_beat();
      "reload_crossing": run_reload_crossing();
      "reload_other_preset": run_reload_other_preset();
      "reload_bad_slope": run_reload_bad_slope();
      "reload_before_select": run_reload_before_select();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Close one test's checks and clear what it leaves, so that the next test starts clean
  task automatic close_test();
    wait_quiet();
    repeat (ERROR_SETTLE + 8) @(posedge clk);
    if (closed_sets_due() > 0) fail($sformatf("%0d closed sets never fully sent", closed_sets_due()));
    if (realign_due) fail("no whole set from out_first to out_last after the last reset");
    if (in_set) fail($sformatf("set %0d still open at the end of test %s", slot_label[input_slot], test_name));

    // Check the error flag, then clear it
    while (error_age < ERROR_SETTLE) @(posedge clk);
    @(posedge clk);
    push_beat(clear_beat());
    wait_input_idle();
    while (error_age < ERROR_SETTLE) @(posedge clk);
    @(posedge clk);
    if (in_error !== 1'b0) fail("in_error still set after the clear between tests");

    // Drop the first test's input and output settings
    gap_percent = 0;
    ready_plan.delete();
    output_held = 1'b0;
    load_watch = 1'b0;
    repeat (64) @(posedge out_clk);
    if (out_valid !== 1'b0 || output_queue.size() > 0)
      fail($sformatf("output not drained at the end of test %s: out_valid %b, %0d sets due", test_name, out_valid,
                     output_queue.size()));
  endtask

  initial begin
    string then_list;
    string then_names [$];
    bit chained;

    build_quarter_wave();
    pse_bank_log::enabled = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    chained = $value$plusargs("then=%s", then_list);
    // Split a list of chained tests at its commas
    if (chained) begin
      int from;
      from = 0;
      for (int i = 0; i <= then_list.len(); i++) begin
        if (i == then_list.len() || then_list[i] == ",") begin
          if (i > from) then_names.push_back(then_list.substr(from, i - 1));
          from = i + 1;
        end
      end
    end
    void'($value$plusargs("case=%d", only_case));
    void'($value$plusargs("power_up=%s", power_up));
    // Keep the output domain out of reset from time 0
    if (power_up == "core") out_rst_n = 1'b1;
    reset_reference();
    #0.1;
    $display("bench: test %s%s, clk %.3f ns, out_clk %.3f ns, power-up with %s", test_name,
             chained ? {" then ", then_list} : string'(""), period_ns, out_period_ns,
             power_up == "core" ? string'("rst_n alone") : string'("both resets"));

    if (power_up == "core") begin
      // Power-on reset of the core alone
      // Checks start at the release, because the output port holds its power-up values until
      // the core reset has crossed into the output domain.
      power_up_edges = 6 + $urandom_range(3);
      repeat (power_up_edges) @(posedge clk);
      @(negedge clk);
      drive_core_reset(1'b1);
      checking = 1'b1;
      $display("bench: cycle %0d rst_n released after %0d clk edges, out_rst_n high throughout", cycle,
               power_up_edges);
    end else begin
      // Power-on reset of both domains
      if (power_up != "both") fail($sformatf("unknown +power_up=%s, which takes both or core", power_up));
      repeat (4) @(posedge clk);
      checking = 1'b1;
      repeat (6) @(posedge clk);
      @(negedge out_clk);
      drive_out_reset(1'b1);
      @(negedge clk);
      drive_core_reset(1'b1);
    end
    last_progress = cycle;

    run_test(test_name);

    // Run the chained tests in turn
    foreach (then_names[n]) begin
      close_test();
      $display("bench: cycle %0d test %s done with %0d failures, test %s starts", cycle, test_name, failures,
               then_names[n]);
      test_name = then_names[n];
      run_test(test_name);
    end

    // Close the run
    repeat (ERROR_SETTLE + 8) @(posedge clk);
    if (closed_sets_due() > 0) fail($sformatf("%0d closed sets never fully sent", closed_sets_due()));
    if (realign_due) fail("no whole set from out_first to out_last after the last reset");
    $display("bench: %0d beats taken, %0d beats received, %0d sets checked, %0d preset loads", accepted_beats,
             received_beats, sets_checked, loads);
    $display("bench: receiver took %0d whole sets, %0d of them first after a reset", receiver_sets, realignments);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(2000000.0 * period_ns);
    fail("watchdog: run longer than 2,000,000 cycles");
    $finish;
  end

endmodule
