// Staging credit admission
module pse_part_admission
  import pse_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   sweep_active,

  input  logic                   entry_valid,
  input  logic                   entry_marker,
  input  logic                   entry_last_angle,
  input  logic [ANGLE_W-1:0]     entry_angle,
  input  logic [INDEX_W-1:0]     entry_index,
  output logic                   entry_parity,
  input  logic                   entry_freed,

  input  logic                   law_write,
  input  logic [5:0]             law_address,
  input  logic signed [9:0]      law_start,

  input  logic                   position_data,
  input  logic [1:0]             position_channel,
  input  logic                   position_parity,
  input  logic signed [12:0]     position_raw,

  input  logic [9:0]             drain_pointer [CHANNELS],
  input  logic [1:0]             drain_set_count [CHANNELS],

  output logic                   in_credit,
  output logic                   sets_drained
);

  localparam int MARGIN = 4 * (STAGING_DEPTH + 2);
  localparam int REMAINING_W = $clog2(STAGING_DEPTH + 2);
  localparam int OUTSTANDING_W = $clog2(STAGING_DEPTH + 2);
  localparam logic [REMAINING_W-1:0] REMAINING_MAX = '1;

  // Count sets at entry
  logic       entry_close;
  logic       close_entered;
  logic [1:0] entry_set;

  assign entry_parity = entry_set[0];
  assign entry_close = entry_marker || (entry_index == 9'd511 && entry_last_angle);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_set <= '0;
      close_entered <= 1'b0;
    end else begin
      close_entered <= entry_valid && entry_close;
      if (entry_valid) begin
        entry_set <= entry_set + 2'(entry_close);
      end
    end
  end

  // Count the beats left in the newest set
  // The angle count is learnt from the last angle of each sample index. The
  // count saturates, because only the last few beats of a set matter. It lags
  // the entry by two cycles to keep the multiply off the pin registers, and the
  // outstanding credits below are taken back at the same point.
  logic                   count_valid;
  logic                   count_marker;
  logic                   count_close;
  logic                   count_last_angle;
  logic [ANGLE_W-1:0]     count_angle;
  logic [INDEX_W-1:0]     count_rows_left;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      count_marker <= entry_marker;
      count_close <= entry_close;
      count_last_angle <= entry_last_angle;
      count_angle <= entry_angle;
      count_rows_left <= 9'd511 - entry_index;
    end
  end

  // Multiply the rows left by the angle count
  logic [4:0]             angle_count;
  logic [4:0]             beat_angle_count;
  logic [4:0]             angles_left;
  logic                   left_valid;
  logic                   left_far;
  logic [9:0]             left_rows;
  logic [4:0]             left_angles;

  assign beat_angle_count = count_last_angle ? 5'(count_angle) + 5'd1 : angle_count;
  assign angles_left = 5'(count_angle) < beat_angle_count ? beat_angle_count - 5'(count_angle) - 5'd1 : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      angle_count <= 5'd16;
      left_valid <= 1'b0;
    end else begin
      left_valid <= count_valid;
      if (count_valid && !count_marker) begin
        angle_count <= beat_angle_count;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid) begin
      left_far <= count_close || count_rows_left[8:5] != '0;
      left_rows <= 10'(count_rows_left[4:0]) * 10'(beat_angle_count);
      left_angles <= angles_left;
    end
  end

  // Add the angles left and saturate
  logic [9:0]             beats_left;
  logic [REMAINING_W-1:0] remaining;

  assign beats_left = left_rows + 10'(left_angles);

  always_ff @(posedge clk) begin
    if (reset) begin
      remaining <= REMAINING_MAX;
    end else if (left_valid) begin
      if (left_far || beats_left > 10'(REMAINING_MAX)) begin
        remaining <= REMAINING_MAX;
      end else begin
        remaining <= REMAINING_W'(beats_left);
      end
    end
  end

  // Clamp the position to the depth range
  logic [DEPTH_W-1:0] position_clamped;

  always_comb begin
    if (position_raw < 0) begin
      position_clamped = '0;
    end else if (position_raw > 13'sd511) begin
      position_clamped = 9'd511;
    end else begin
      position_clamped = position_raw[8:0];
    end
  end

  // Take each channel's highest start from its loaded law
  // start_high is the deepest word that any angle reaches at sample index 0, so it
  // bounds the first beats of the next set, because the law stays the same between
  // loads. A load writes each channel's angles in order from angle 0, and it covers
  // all 16 entries, used or not, so the bound never misses an angle that no beat
  // of the last set reached.
  logic [DEPTH_W-1:0] law_start_clamped;
  logic [DEPTH_W-1:0] start_high [CHANNELS];

  assign law_start_clamped = law_start < 0 ? '0 : law_start[8:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int c = 0; c < CHANNELS; c++) begin
        start_high[c] <= '0;
      end
    end else if (law_write) begin
      if (law_address[3:0] == '0 || law_start_clamped > start_high[law_address[5:4]]) begin
        start_high[law_address[5:4]] <= law_start_clamped;
      end
    end
  end

  // Track each channel's reach
  // The newest set takes start_high as its reach one cycle after a set end, before
  // any of its own updates can reach the position stage.
  logic [DEPTH_W-1:0] newest_high [CHANNELS];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int c = 0; c < CHANNELS; c++) begin
        newest_high[c] <= '0;
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (close_entered) begin
          newest_high[c] <= start_high[c];
        end else if (position_data && position_channel == 2'(c) && position_parity == entry_set[0]) begin
          if (position_clamped > newest_high[c]) begin
            newest_high[c] <= position_clamped;
          end
        end
      end
    end
  end

  // Compare each channel's reach with its drain
  // A channel is free when even the next set's first beats would land on
  // drained words. Otherwise a credit is returned only for a beat that must
  // still belong to the newest set, so that a set end never lets the next set
  // in behind the drain.
  logic [CHANNELS-1:0] channel_free;
  logic [CHANNELS-1:0] channel_blocked;
  logic                all_free;
  logic                any_blocked;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_free[c] = 1'b0;
      channel_blocked[c] = 1'b0;
      case (2'(entry_set - drain_set_count[c]))
        2'd0: channel_free[c] = 10'(start_high[c]) + 10'(MARGIN) < drain_pointer[c];
        2'd1: channel_blocked[c] = 10'(newest_high[c]) + 10'(MARGIN) >= drain_pointer[c];
        default: channel_blocked[c] = 1'b1;
      endcase
    end
  end

  // Register the flags
  always_ff @(posedge clk) begin
    if (reset) begin
      all_free <= 1'b0;
      any_blocked <= 1'b1;
    end else begin
      all_free <= &channel_free;
      any_blocked <= |channel_blocked || sweep_active;
    end
  end

  // Report when every closed set has drained
  always_comb begin
    sets_drained = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      if (drain_set_count[c] != entry_set) begin
        sets_drained = 1'b0;
      end
    end
  end

  // Return owed credits one a cycle
  // No credit leaves in the cycle after a set end, because the registered
  // flags have not yet seen the new set count.
  logic [OUTSTANDING_W-1:0] outstanding;
  logic [OUTSTANDING_W-1:0] owed;
  logic                     within_set;
  logic                     credit_return;

  assign within_set = REMAINING_W'(outstanding) < remaining;
  assign credit_return = owed != '0 && !close_entered && !any_blocked && (all_free || within_set);

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= OUTSTANDING_W'(STAGING_DEPTH);
      owed <= '0;
      in_credit <= 1'b0;
    end else begin
      outstanding <= outstanding + OUTSTANDING_W'(credit_return) - OUTSTANDING_W'(left_valid);
      owed <= owed + OUTSTANDING_W'(entry_freed) - OUTSTANDING_W'(credit_return);
      in_credit <= credit_return;
    end
  end

endmodule
