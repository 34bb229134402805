// Pre-sum partition
module pse_part
  import pse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out,

  input  logic                   in_valid,
  input  logic [127:0]           in_sample,
  input  logic [ANGLE_W-1:0]     in_angle,
  input  logic [INDEX_W-1:0]     in_index,
  input  logic                   in_last_angle,
  input  logic                   in_end_set,
  output logic                   in_credit,

  input  logic                   law_write,
  input  logic [5:0]             law_address,
  input  logic [LAW_W-1:0]       law_data,
  output logic                   idle,

  output logic                   drain_valid,
  output logic [WORD_W-1:0]      drain_word,
  output logic [1:0]             drain_channel,
  output logic [DEPTH_W-1:0]     drain_depth,
  input  logic                   drain_credit,
  input  logic [DEPTH_W-1:0]     drain_base,
  input  logic                   drain_set,

  // Spare ports for a metal-only fix: the inputs are unread, the outputs driven low
  input  logic [3:0]             spare_in,
  output logic [3:0]             spare_out
);

  typedef struct packed {
    logic               parity;
    logic               marker;
    logic               last_angle;
    logic [ANGLE_W-1:0] angle;
    logic [INDEX_W-1:0] index;
    logic [31:0]        sample;
  } staging_entry_t;

  localparam int FIFO_W = $bits(staging_entry_t);
  localparam int COUNT_W = $clog2(STAGING_DEPTH + 1);
  localparam int DRAIN_CREDIT_W = $clog2(DRAIN_CREDITS + 1);

  // Tie off the scan outputs
  assign scan_out = '0;

  logic unused_test;
  assign unused_test = ^{test_mode, scan_in};

  // Tie off the spare ports until a metal-only fix connects them
  assign spare_out = '0;

  logic unused_spare;
  assign unused_spare = ^spare_in;

  // Register the reset, then distribute it
  logic rst_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign reset = !rst_n_q;

  // Keep the checks off until the registered reset has acted, since a netlist
  // simulation starts from random register values
  logic checks_off;

  assign checks_off = reset | !rst_n;

  // Register every input at its pin
  logic                   in_valid_q;
  logic [127:0]           in_sample_q;
  logic [ANGLE_W-1:0]     in_angle_q;
  logic [INDEX_W-1:0]     in_index_q;
  logic                   in_last_angle_q;
  logic                   in_end_set_q;
  logic                   law_write_q;
  logic [5:0]             law_address_q;
  logic [LAW_W-1:0]       law_data_q;
  logic                   drain_credit_q;
  logic [DEPTH_W-1:0]     drain_base_q;
  logic                   drain_set_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid_q <= 1'b0;
      law_write_q <= 1'b0;
      drain_credit_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      law_write_q <= law_write;
      drain_credit_q <= drain_credit;
    end
  end

  always_ff @(posedge clk) begin
    in_sample_q <= in_sample;
    in_angle_q <= in_angle;
    in_index_q <= in_index;
    in_last_angle_q <= in_last_angle;
    in_end_set_q <= in_end_set;
    law_address_q <= law_address;
    law_data_q <= law_data;
    drain_base_q <= drain_base;
    drain_set_q <= drain_set;
  end

  // Count channel slots
  logic [1:0] slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= '0;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  // Sweep every bank to zero after reset
  logic       sweep_active;
  logic [6:0] sweep_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == 7'd127) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // Build each channel's FIFO, accumulator and banks
  logic                   entry_parity;
  logic [FIFO_W-1:0]      fifo_head [CHANNELS];
  logic [CHANNELS-1:0]    fifo_empty;
  logic [COUNT_W-1:0]     fifo_count [CHANNELS];
  logic [CHANNELS-1:0]    fifo_read;

  logic                   position_valid;
  logic [1:0]             position_channel;
  logic                   position_marker;
  logic                   position_close;
  logic                   position_first_angle;
  logic                   position_last_angle;
  logic                   position_parity;
  logic [31:0]            position_sample;
  logic                   position_adds;
  logic [DEPTH_W-1:0]     position_depth;
  logic signed [12:0]     position_raw;
  logic [PHASE_W-1:0]     position_phase;

  logic                   select_adds;
  logic [DEPTH_W-1:0]     select_depth;
  logic                   select_parity;
  logic                   add_adds;
  logic [DEPTH_W-1:0]     add_depth;
  logic                   add_parity;
  logic                   add_close;
  logic [ROTATED_W-1:0]   rotated_i;
  logic [ROTATED_W-1:0]   rotated_q;

  logic                   drain_credit_ok;
  logic [CHANNELS-1:0]    drain_take;
  logic [CHANNELS-1:0]    drain_out_valid;
  logic [WORD_W-1:0]      drain_out_word [CHANNELS];
  logic [DEPTH_W-1:0]     drain_out_depth [CHANNELS];
  logic [9:0]             drain_pointer [CHANNELS];
  logic [1:0]             drain_set_count [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    staging_entry_t entry;

    assign entry = '{
      parity: entry_parity,
      marker: in_end_set_q,
      last_angle: in_last_angle_q,
      angle: in_angle_q,
      index: in_index_q,
      sample: in_sample_q[32*c+:32]
    };
    assign fifo_read[c] = slot == 2'(c) && !fifo_empty[c];

    pse_staging_fifo #(
      .WIDTH (FIFO_W),
      .DEPTH (STAGING_DEPTH)
    ) u_fifo (
      .clk         (clk),
      .reset       (reset),
      .test_enable (scan_en),
      .write       (in_valid_q),
      .write_data  (entry),
      .read        (fifo_read[c]),
      .read_data   (fifo_head[c]),
      .empty       (fifo_empty[c]),
      .count       (fifo_count[c])
    );

    // Check that credits never overfill the FIFO
    assert property (@(posedge clk) disable iff (checks_off) in_valid_q |-> fifo_count[c] != COUNT_W'(STAGING_DEPTH) || fifo_read[c]);

    logic [3:0]        bank_enable;
    logic              bank_write;
    logic [6:0]        bank_address;
    logic [WORD_W-1:0] bank_write_data;
    logic [WORD_W-1:0] bank_read_data [4];

    pse_accumulator #(
      .CHANNEL (c)
    ) u_accumulator (
      .clk              (clk),
      .reset            (reset),
      .test_enable      (scan_en),
      .sweep_active     (sweep_active),
      .sweep_address    (sweep_address),
      .read_data_update (position_valid && !position_marker),
      .read_adds        (position_valid && position_adds),
      .read_depth       (position_depth),
      .read_raw         (position_raw),
      .read_first_angle (position_first_angle),
      .read_last_angle  (position_last_angle),
      .select_adds      (select_adds),
      .select_depth     (select_depth),
      .select_parity    (select_parity),
      .add_adds         (add_adds),
      .add_depth        (add_depth),
      .add_parity       (add_parity),
      .add_close        (add_close),
      .rotated_i        (rotated_i),
      .rotated_q        (rotated_q),
      .bank_enable      (bank_enable),
      .bank_write       (bank_write),
      .bank_address     (bank_address),
      .bank_write_data  (bank_write_data),
      .bank_read_data   (bank_read_data),
      .drain_base       (drain_base_q),
      .drain_set        (drain_set_q),
      .drain_credit_ok  (drain_credit_ok),
      .drain_take       (drain_take[c]),
      .drain_out_valid  (drain_out_valid[c]),
      .drain_out_word   (drain_out_word[c]),
      .drain_out_depth  (drain_out_depth[c]),
      .drain_pointer    (drain_pointer[c]),
      .drain_set_count  (drain_set_count[c])
    );

    for (genvar q = 0; q < 4; q++) begin : g_quarter
      pse_sram_128x64 u_bank (
        .clk        (clk),
        .enable     (bank_enable[q]),
        .write      (bank_write),
        .address    (bank_address),
        .write_data (bank_write_data),
        .read_data  (bank_read_data[q])
      );
    end
  end

  // Pop the head of the slot's channel
  logic              pop_valid;
  staging_entry_t    pop_entry;
  logic              pop_close;

  assign pop_valid = |fifo_read;
  assign pop_entry = fifo_head[slot];
  assign pop_close = pop_entry.marker || (pop_entry.index == 9'd511 && pop_entry.last_angle);

  // Free an entry at its last pop
  logic entry_freed;

  always_comb begin
    entry_freed = pop_valid;
    for (int k = 0; k < CHANNELS; k++) begin
      if (2'(k) != slot && fifo_count[k] >= fifo_count[slot]) begin
        entry_freed = 1'b0;
      end
    end
  end

  // Read the law and place the sample
  logic law_read_busy;

  pse_delay_unit u_delay (
    .clk                  (clk),
    .reset                (reset),
    .test_enable          (scan_en),
    .law_write            (law_write_q),
    .law_address          (law_address_q),
    .law_data             (law_data_q),
    .pop_valid            (pop_valid),
    .pop_channel          (slot),
    .pop_angle            (pop_entry.angle),
    .pop_index            (pop_entry.index),
    .pop_marker           (pop_entry.marker),
    .pop_close            (pop_close),
    .pop_last_angle       (pop_entry.last_angle),
    .pop_parity           (pop_entry.parity),
    .pop_sample           (pop_entry.sample),
    .read_busy            (law_read_busy),
    .position_valid       (position_valid),
    .position_channel     (position_channel),
    .position_marker      (position_marker),
    .position_close       (position_close),
    .position_first_angle (position_first_angle),
    .position_last_angle  (position_last_angle),
    .position_parity      (position_parity),
    .position_sample      (position_sample),
    .position_adds        (position_adds),
    .position_depth       (position_depth),
    .position_raw         (position_raw),
    .position_phase       (position_phase)
  );

  // Rotate by the fine delay
  logic [13:0] sine_magnitude;
  logic [13:0] cosine_magnitude;

  pse_sincos u_sincos (
    .clk              (clk),
    .odd_quadrant     (position_phase[8]),
    .offset           (position_phase[7:0]),
    .sine_magnitude   (sine_magnitude),
    .cosine_magnitude (cosine_magnitude)
  );

  pse_rotator u_rotator (
    .clk              (clk),
    .sample           (position_sample),
    .quadrant         (position_phase[9:8]),
    .sine_magnitude   (sine_magnitude),
    .cosine_magnitude (cosine_magnitude),
    .rotated_i        (rotated_i),
    .rotated_q        (rotated_q)
  );

  // Carry the update beside the rotator
  logic                 bank_stage_adds;
  logic [DEPTH_W-1:0]   bank_stage_depth;
  logic                 bank_stage_parity;
  logic                 bank_stage_close;
  logic                 select_close;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_stage_adds <= 1'b0;
      bank_stage_close <= 1'b0;
      select_adds <= 1'b0;
      select_close <= 1'b0;
      add_adds <= 1'b0;
      add_close <= 1'b0;
    end else begin
      bank_stage_adds <= position_valid && position_adds;
      bank_stage_close <= position_valid && position_close;
      select_adds <= bank_stage_adds;
      select_close <= bank_stage_close;
      add_adds <= select_adds;
      add_close <= select_close;
    end
  end

  always_ff @(posedge clk) begin
    bank_stage_depth <= position_depth;
    bank_stage_parity <= position_parity;
    select_depth <= bank_stage_depth;
    select_parity <= bank_stage_parity;
    add_depth <= select_depth;
    add_parity <= select_parity;
  end

  // Return staging credits while admission allows
  logic sets_drained;

  pse_part_admission u_admission (
    .clk                  (clk),
    .reset                (reset),
    .sweep_active         (sweep_active),
    .entry_valid          (in_valid_q),
    .entry_marker         (in_end_set_q),
    .entry_last_angle     (in_last_angle_q),
    .entry_angle          (in_angle_q),
    .entry_index          (in_index_q),
    .entry_parity         (entry_parity),
    .entry_freed          (entry_freed),
    .position_data        (position_valid && !position_marker),
    .position_channel     (position_channel),
    .law_write            (law_write_q),
    .law_address          (law_address_q),
    .law_start            (law_data_q[38:29]),
    .position_parity      (position_parity),
    .position_raw         (position_raw),
    .drain_pointer        (drain_pointer),
    .drain_set_count      (drain_set_count),
    .in_credit            (in_credit),
    .sets_drained         (sets_drained)
  );

  // Count drain credits
  logic [DRAIN_CREDIT_W-1:0] drain_credits;

  assign drain_credit_ok = drain_credits != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_credits <= DRAIN_CREDIT_W'(DRAIN_CREDITS);
    end else begin
      drain_credits <= drain_credits + DRAIN_CREDIT_W'(drain_credit_q) - DRAIN_CREDIT_W'(|drain_take);
    end
  end

  // Register the drained word at the pins
  logic drain_output_clk;

  pse_clock_gate u_gate_drain (
    .clk         (clk),
    .enable      (reset || |drain_out_valid),
    .test_enable (scan_en),
    .gated_clk   (drain_output_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= |drain_out_valid;
    end
  end

  always_ff @(posedge drain_output_clk) begin
    if (reset) begin
      drain_word <= '0;
      drain_channel <= '0;
      drain_depth <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (drain_out_valid[c]) begin
          drain_word <= drain_out_word[c];
          drain_channel <= 2'(c);
          drain_depth <= drain_out_depth[c];
        end
      end
    end
  end

  // Report idle
  // A preset load must wait for the drain as well, because admission bounds the
  // next set's first positions by the law that the older set was added with.
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= !sweep_active && !in_valid_q && &fifo_empty && !law_read_busy && sets_drained;
    end
  end

  // Check that updates find drained words
  logic [9:0] position_drain_pointer;
  logic       position_older_live;

  assign position_drain_pointer = drain_pointer[position_channel];
  assign position_older_live = position_parity != drain_set_count[position_channel][0];

  assert property (@(posedge clk) disable iff (checks_off) position_valid && position_adds && position_older_live |-> {1'b0, position_depth} < position_drain_pointer);

  assert property (@(posedge clk) disable iff (checks_off) position_valid |-> position_channel == slot);

endmodule
