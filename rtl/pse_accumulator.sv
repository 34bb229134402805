// Channel accumulator and drain
module pse_accumulator
  import pse_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_enable,

  input  logic                     sweep_active,
  input  logic [6:0]               sweep_address,

  input  logic                     read_data_update,
  input  logic                     read_adds,
  input  logic [DEPTH_W-1:0]       read_depth,
  input  logic signed [12:0]       read_raw,
  input  logic                     read_first_angle,
  input  logic                     read_last_angle,

  input  logic                     select_adds,
  input  logic [DEPTH_W-1:0]       select_depth,
  input  logic                     select_parity,

  input  logic                     add_adds,
  input  logic [DEPTH_W-1:0]       add_depth,
  input  logic                     add_parity,
  input  logic                     add_close,
  input  logic [ROTATED_W-1:0]     rotated_i,
  input  logic [ROTATED_W-1:0]     rotated_q,

  output logic [3:0]               bank_enable,
  output logic                     bank_write,
  output logic [6:0]               bank_address,
  output logic [WORD_W-1:0]        bank_write_data,
  input  logic [WORD_W-1:0]        bank_read_data [4],

  input  logic [DEPTH_W-1:0]       drain_base,
  input  logic                     drain_set,
  input  logic                     drain_credit_ok,
  output logic                     drain_take,
  output logic                     drain_out_valid,
  output logic [WORD_W-1:0]        drain_out_word,
  output logic [DEPTH_W-1:0]       drain_out_depth,
  output logic [9:0]               drain_pointer,
  output logic [1:0]               drain_set_count
);

  // Count the bank phase (update read, update write, drain read, drain clear)
  // The count starts at minus the channel number, so phase 0 falls in the
  // channel's own slot.
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 2'(4 - CHANNEL);
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // Hold the last update, the write and the drain
  logic                   last_wrote;
  logic [DEPTH_W-1:0]     last_depth;
  logic                   last_parity;
  logic                   last_close;
  logic [WORD_W-1:0]      sum;

  logic                   write_valid;
  logic [DEPTH_W-1:0]     write_depth;
  logic [WORD_W-1:0]      write_word;

  logic                   drain_go;
  logic                   drain_word_pending;
  logic [DEPTH_W-1:0]     drain_address;
  logic [DEPTH_W-1:0]     frontier;
  logic [1:0]             write_set_count;

  // Drive the bank pins by phase
  always_comb begin
    bank_enable = '0;
    bank_write = 1'b0;
    bank_address = '0;
    bank_write_data = '0;
    if (sweep_active) begin
      bank_enable = '1;
      bank_write = 1'b1;
      bank_address = sweep_address;
    end else begin
      case (phase)
        2'd0: begin
          bank_address = read_depth[6:0];
          bank_enable[read_depth[8:7]] = read_adds;
        end
        2'd1: begin
          bank_write = 1'b1;
          bank_address = write_depth[6:0];
          bank_write_data = write_word;
          bank_enable[write_depth[8:7]] = write_valid;
        end
        2'd2: begin
          bank_address = drain_address[6:0];
          bank_enable[drain_address[8:7]] = drain_go;
        end
        default: begin
          bank_write = 1'b1;
          bank_address = drain_address[6:0];
          bank_enable[drain_address[8:7]] = drain_go;
        end
      endcase
    end
  end

  // Register each bank's output
  logic [WORD_W-1:0] bank_data [4];

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      bank_data[q] <= bank_read_data[q];
    end
  end

  // Select the update's bank in phase 2, the drain's in phase 0
  logic [1:0]        word_select;
  logic [WORD_W-1:0] word;

  assign word_select = phase == 2'd2 ? select_depth[8:7] : drain_address[8:7];

  always_ff @(posedge clk) begin
    word <= bank_data[word_select];
  end

  // Compare with the update one round earlier
  logic forward;

  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      forward <= select_adds && last_wrote && last_parity == select_parity && last_depth == select_depth;
    end
  end

  // Add I and Q
  logic [WORD_W-1:0] base;
  logic [SUM_W-1:0]  sum_i;
  logic [SUM_W-1:0]  sum_q;
  logic              sum_clk;

  assign base = forward ? sum : word;
  assign sum_i = base[31:0] + {{(SUM_W - ROTATED_W){rotated_i[ROTATED_W-1]}}, rotated_i};
  assign sum_q = base[63:32] + {{(SUM_W - ROTATED_W){rotated_q[ROTATED_W-1]}}, rotated_q};

  pse_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (phase == 2'd3 && add_adds),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum <= {sum_q, sum_i};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_wrote <= 1'b0;
      last_close <= 1'b0;
    end else if (phase == 2'd3) begin
      last_wrote <= add_adds;
      last_close <= add_close;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd3) begin
      last_depth <= add_depth;
      last_parity <= add_parity;
    end
  end

  // Load the write register
  logic write_clk;

  pse_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (phase == 2'd0 && last_wrote),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_depth <= last_depth;
    write_word <= sum;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else if (phase == 2'd0) begin
      write_valid <= last_wrote;
    end
  end

  // Track the lowest position of each index
  logic signed [12:0]   running_min;
  logic signed [12:0]   min_next;
  logic [DEPTH_W-1:0]   candidate;
  logic                 candidate_load;
  logic [DEPTH_W-1:0]   frontier_pending;
  logic                 frontier_load;

  assign min_next = read_first_angle || read_raw < running_min ? read_raw : running_min;

  always_ff @(posedge clk) begin
    if (phase == 2'd0 && read_data_update) begin
      running_min <= min_next;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      if (min_next < 0) begin
        candidate <= '0;
      end else if (min_next > 13'sd511) begin
        candidate <= 9'd511;
      end else begin
        candidate <= min_next[8:0];
      end
    end
    if (phase == 2'd3) begin
      frontier_pending <= candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_load <= 1'b0;
      frontier_load <= 1'b0;
    end else begin
      if (phase == 2'd0) begin
        candidate_load <= read_data_update && read_last_angle;
      end
      if (phase == 2'd3) begin
        frontier_load <= candidate_load;
      end
    end
  end

  // Take the frontier at the write
  always_ff @(posedge clk) begin
    if (reset) begin
      frontier <= '0;
      write_set_count <= '0;
    end else if (phase == 2'd1) begin
      if (last_close) begin
        frontier <= '0;
        write_set_count <= write_set_count + 1'b1;
      end else if (frontier_load) begin
        frontier <= frontier_pending;
      end
    end
  end

  // Decide a drain read
  // A word of the set after the merged one sits at depth + 512 in the window.
  // The pointer is below 512 whenever a read is allowed, so the set bit can
  // stand in for the addition.
  logic [9:0] drain_limit;
  logic       next_set;
  logic [9:0] window_position;
  logic [9:0] window_end;
  logic       in_window;
  logic       eligible;

  assign drain_limit = drain_set_count == write_set_count ? {1'b0, frontier} : 10'd512;
  assign next_set = drain_set_count[0] != drain_set;
  assign window_position = {next_set, drain_pointer[8:0]};
  assign window_end = {1'b0, drain_base} + 10'd16;
  assign in_window = window_position >= {1'b0, drain_base} && window_position < window_end;
  assign eligible = drain_pointer < drain_limit && in_window && drain_credit_ok && !sweep_active;
  assign drain_take = phase == 2'd1 && eligible;

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_pointer <= '0;
      drain_set_count <= '0;
      drain_go <= 1'b0;
      drain_word_pending <= 1'b0;
    end else begin
      if (drain_pointer == 10'd512 && drain_set_count != write_set_count) begin
        drain_pointer <= '0;
        drain_set_count <= drain_set_count + 1'b1;
      end else if (drain_take) begin
        drain_pointer <= drain_pointer + 1'b1;
      end
      if (drain_take) begin
        drain_go <= 1'b1;
      end else if (phase == 2'd3) begin
        drain_go <= 1'b0;
      end
      if (phase == 2'd3) begin
        drain_word_pending <= drain_go;
      end else if (phase == 2'd1) begin
        drain_word_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (drain_take) begin
      drain_address <= drain_pointer[8:0];
    end
  end

  // Offer the drained word
  assign drain_out_valid = phase == 2'd1 && drain_word_pending;
  assign drain_out_word = word;
  assign drain_out_depth = drain_address;

endmodule
