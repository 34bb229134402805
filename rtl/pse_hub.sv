// Partition hub
module pse_hub
  import pse_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Beats from the parser
  input  logic [3:0]          send_valid,
  input  logic                send_end_set,
  input  logic [127:0]        send_sample,
  input  logic [3:0]          send_angle,
  input  logic [8:0]          send_index,
  input  logic                send_last_angle,
  output logic [3:0]          send_ready,

  // Law writes from the presets
  input  logic                law_valid,
  input  logic [3:0]          law_channel,
  input  logic [3:0]          law_angle,
  input  logic [45:0]         law_data,

  // State for the parser and presets
  output logic                hub_empty,
  output logic                partitions_idle,
  output logic                partitions_started,
  output logic                credits_home,

  // Partition inputs
  output logic [3:0]          part_in_valid,
  output logic [3:0][127:0]   part_in_sample,
  output logic [3:0][3:0]     part_in_angle,
  output logic [3:0][8:0]     part_in_index,
  output logic [3:0]          part_in_last_angle,
  output logic [3:0]          part_in_end_set,
  input  logic [3:0]          part_in_credit,
  output logic [3:0]          part_law_write,
  output logic [3:0][5:0]     part_law_address,
  output logic [3:0][45:0]    part_law_data,
  input  logic [3:0]          part_idle,

  // Partition drains
  input  logic [3:0]          part_drain_valid,
  input  logic [3:0][63:0]    part_drain_word,
  input  logic [3:0][1:0]     part_drain_channel,
  input  logic [3:0][8:0]     part_drain_depth,
  output logic [3:0]          part_drain_credit,
  output logic [3:0][8:0]     part_drain_base,
  output logic [3:0]          part_drain_set,

  // Drains towards the merge
  output logic [3:0]          drain_valid,
  output logic [3:0][63:0]    drain_word,
  output logic [3:0][1:0]     drain_channel,
  output logic [3:0][8:0]     drain_depth,
  input  logic [3:0]          drain_credit,
  input  logic [8:0]          drain_base,
  input  logic                drain_set
);

  localparam int CREDIT_W = $clog2(STAGING_DEPTH + 1);

  // Hub stage, beats
  logic [3:0]          beat_valid;
  logic                beat_end_set;
  logic [127:0]        beat_sample;
  logic [3:0]          beat_angle;
  logic [8:0]          beat_index;
  logic                beat_last_angle;

  // Hub stage, laws
  logic [3:0]          law_write;
  logic [5:0]          law_address;
  logic [45:0]         law_word;

  // Centre stage for u_part0 and u_part2
  logic [1:0]          centre_valid;
  logic                centre_end_set;
  logic [127:0]        centre_sample;
  logic [3:0]          centre_angle;
  logic [8:0]          centre_index;
  logic                centre_last_angle;
  logic [1:0]          centre_law_write;
  logic [5:0]          centre_law_address;
  logic [45:0]         centre_law_word;
  logic [1:0]          centre_drain_credit;
  logic [8:0]          centre_drain_base;
  logic                centre_drain_set;
  logic [1:0]          centre_in_credit;
  logic [1:0]          centre_idle;
  logic [1:0]          centre_drain_valid;
  logic [1:0][63:0]    centre_drain_word;
  logic [1:0][1:0]     centre_drain_channel;
  logic [1:0][8:0]     centre_drain_depth;

  // Returns at the hub
  logic [3:0]          credit_return;
  logic [3:0]          idle;
  logic [3:0]          outer_drain_credit;
  logic [8:0]          outer_drain_base;
  logic                outer_drain_set;

  // Credit and spacing state
  logic [3:0][CREDIT_W-1:0] credits;
  logic [3:0][1:0]          gap;
  logic [3:0]               ready;
  logic [3:0][CREDIT_W-1:0] credits_kept;
  logic [3:0][CREDIT_W-1:0] credits_spent;

  // Register beats at the hub
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 4'd0;
      law_write <= 4'd0;
    end else begin
      beat_valid <= send_valid;
      law_write <= {4{law_valid}} & (4'd1 << law_channel[3:2]);
    end
  end

  // Load the shared buses every cycle because only the valids carry meaning
  always_ff @(posedge clk) begin
    beat_end_set <= send_end_set;
    beat_sample <= send_sample;
    beat_angle <= send_angle;
    beat_index <= send_index;
    beat_last_angle <= send_last_angle;
    law_address <= {law_channel[1:0], law_angle};
    law_word <= law_data;
  end

  // Repeat towards the centre partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_valid <= 2'd0;
      centre_law_write <= 2'd0;
      centre_drain_credit <= 2'd0;
      centre_in_credit <= 2'd0;
      centre_idle <= 2'd0;
      centre_drain_valid <= 2'd0;
      centre_drain_base <= 9'd0;
      centre_drain_set <= 1'b0;
    end else begin
      centre_valid <= {beat_valid[2], beat_valid[0]};
      centre_law_write <= {law_write[2], law_write[0]};
      centre_drain_credit <= {outer_drain_credit[2], outer_drain_credit[0]};
      centre_in_credit <= {part_in_credit[2], part_in_credit[0]};
      centre_idle <= {part_idle[2], part_idle[0]};
      centre_drain_valid <= {part_drain_valid[2], part_drain_valid[0]};
      centre_drain_base <= outer_drain_base;
      centre_drain_set <= outer_drain_set;
    end
  end

  always_ff @(posedge clk) begin
    centre_end_set <= beat_end_set;
    centre_sample <= beat_sample;
    centre_angle <= beat_angle;
    centre_index <= beat_index;
    centre_last_angle <= beat_last_angle;
    centre_law_address <= law_address;
    centre_law_word <= law_word;
  end

  always_ff @(posedge clk) begin
    if (part_drain_valid[0]) begin
      centre_drain_word[0] <= part_drain_word[0];
      centre_drain_channel[0] <= part_drain_channel[0];
      centre_drain_depth[0] <= part_drain_depth[0];
    end
    if (part_drain_valid[2]) begin
      centre_drain_word[1] <= part_drain_word[2];
      centre_drain_channel[1] <= part_drain_channel[2];
      centre_drain_depth[1] <= part_drain_depth[2];
    end
  end

  // Drive the partition inputs
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (p == 0 || p == 2) begin
        part_in_valid[p] = centre_valid[p / 2];
        part_in_sample[p] = centre_sample;
        part_in_angle[p] = centre_angle;
        part_in_index[p] = centre_index;
        part_in_last_angle[p] = centre_last_angle;
        part_in_end_set[p] = centre_end_set;
        part_law_write[p] = centre_law_write[p / 2];
        part_law_address[p] = centre_law_address;
        part_law_data[p] = centre_law_word;
        part_drain_credit[p] = centre_drain_credit[p / 2];
        part_drain_base[p] = centre_drain_base;
        part_drain_set[p] = centre_drain_set;
      end else begin
        part_in_valid[p] = beat_valid[p];
        part_in_sample[p] = beat_sample;
        part_in_angle[p] = beat_angle;
        part_in_index[p] = beat_index;
        part_in_last_angle[p] = beat_last_angle;
        part_in_end_set[p] = beat_end_set;
        part_law_write[p] = law_write[p];
        part_law_address[p] = law_address;
        part_law_data[p] = law_word;
        part_drain_credit[p] = outer_drain_credit[p];
        part_drain_base[p] = outer_drain_base;
        part_drain_set[p] = outer_drain_set;
      end
    end
  end

  // Register returns at the hub
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 4'd0;
      idle <= 4'd0;
      outer_drain_credit <= 4'd0;
      outer_drain_base <= 9'd0;
      outer_drain_set <= 1'b0;
    end else begin
      credit_return <= {part_in_credit[3], centre_in_credit[1], part_in_credit[1], centre_in_credit[0]};
      idle <= {part_idle[3], centre_idle[1], part_idle[1], centre_idle[0]};
      outer_drain_credit <= drain_credit;
      outer_drain_base <= drain_base;
      outer_drain_set <= drain_set;
    end
  end

  // Hand drained words to the merge, whose queues register them at the hub
  assign drain_valid = {part_drain_valid[3], centre_drain_valid[1], part_drain_valid[1], centre_drain_valid[0]};
  assign drain_word = {part_drain_word[3], centre_drain_word[1], part_drain_word[1], centre_drain_word[0]};
  assign drain_channel = {part_drain_channel[3], centre_drain_channel[1], part_drain_channel[1], centre_drain_channel[0]};
  assign drain_depth = {part_drain_depth[3], centre_drain_depth[1], part_drain_depth[1], centre_drain_depth[0]};

  // Prepare both credit counts so that a send only picks one
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      credits_kept[p] = credit_return[p] ? credits[p] + 1'b1 : credits[p];
      credits_spent[p] = credit_return[p] ? credits[p] : credits[p] - 1'b1;
    end
  end

  // Count staging credits and space beats four cycles apart. The count follows the
  // hub register rather than the parser's send, to keep the send off the adders, so
  // a partition that was just sent to is masked for that one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        credits[p] <= CREDIT_W'(STAGING_DEPTH);
        gap[p] <= 2'd0;
      end
      ready <= 4'd0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        credits[p] <= beat_valid[p] ? credits_spent[p] : credits_kept[p];
        if (beat_valid[p]) begin
          gap[p] <= 2'd2;
          ready[p] <= 1'b0;
        end else begin
          if (gap[p] != 2'd0) begin
            gap[p] <= gap[p] - 2'd1;
          end
          ready[p] <= gap[p] <= 2'd1 && (credits[p] != '0 || credit_return[p]);
        end
      end
    end
  end

  assign send_ready = ready & ~beat_valid;

  // Report when every staging credit is back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_home <= 1'b0;
    end else begin
      credits_home <= send_valid == 4'd0 && beat_valid == 4'd0 && credits == {4{CREDIT_W'(STAGING_DEPTH)}};
    end
  end

  // Summarise for the parser and the preset load
  assign hub_empty = beat_valid == 4'd0 && centre_valid == 2'd0;
  assign partitions_idle = &idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partitions_started <= 1'b0;
    end else if (partitions_idle) begin
      partitions_started <= 1'b1;
    end
  end

  // Check the credit limits
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_check
    a_credit : assert property (@(posedge clk) disable iff (!rst_n) beat_valid[p] |-> credits[p] != '0);
    a_overflow : assert property (@(posedge clk) disable iff (!rst_n) credit_return[p] |-> credits[p] != CREDIT_W'(STAGING_DEPTH));
  end

endmodule
