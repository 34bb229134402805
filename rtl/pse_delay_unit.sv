// Delay law unit
module pse_delay_unit
  import pse_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_enable,

  input  logic                     law_write,
  input  logic [5:0]               law_address,
  input  logic [LAW_W-1:0]         law_data,

  input  logic                     pop_valid,
  input  logic [1:0]               pop_channel,
  input  logic [ANGLE_W-1:0]       pop_angle,
  input  logic [INDEX_W-1:0]       pop_index,
  input  logic                     pop_marker,
  input  logic                     pop_close,
  input  logic                     pop_last_angle,
  input  logic                     pop_parity,
  input  logic [31:0]              pop_sample,

  output logic                     read_busy,

  output logic                     position_valid,
  output logic [1:0]               position_channel,
  output logic                     position_marker,
  output logic                     position_close,
  output logic                     position_first_angle,
  output logic                     position_last_angle,
  output logic                     position_parity,
  output logic [31:0]              position_sample,
  output logic                     position_adds,
  output logic [DEPTH_W-1:0]       position_depth,
  output logic signed [12:0]       position_raw,
  output logic [PHASE_W-1:0]       position_phase
);

  // Share the law memories by channel pairs
  logic [1:0]       law_enable;
  logic [4:0]       law_macro_address;
  logic [LAW_W-1:0] law_read_data [2];

  assign law_macro_address = law_write ? law_address[4:0] : {pop_channel[0], pop_angle};
  assign law_enable[0] = law_write ? !law_address[5] : pop_valid && !pop_channel[1];
  assign law_enable[1] = law_write ? law_address[5] : pop_valid && pop_channel[1];

  for (genvar m = 0; m < 2; m++) begin : g_law
    pse_sram_32x46 u_law (
      .clk        (clk),
      .enable     (law_enable[m]),
      .write      (law_write),
      .address    (law_macro_address),
      .write_data (law_data),
      .read_data  (law_read_data[m])
    );
  end

  // Register the popped beat
  logic                   pop_stage_clk;
  logic                   read_valid;
  logic [1:0]             read_channel;
  logic [INDEX_W-1:0]     read_index;
  logic                   read_marker;
  logic                   read_close;
  logic                   read_first_angle;
  logic                   read_last_angle;
  logic                   read_parity;
  logic [31:0]            read_sample;

  pse_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (pop_valid),
    .test_enable (test_enable),
    .gated_clk   (pop_stage_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pop_valid;
    end
  end

  always_ff @(posedge pop_stage_clk) begin
    read_channel <= pop_channel;
    read_index <= pop_index;
    read_marker <= pop_marker;
    read_close <= pop_close;
    read_first_angle <= pop_angle == '0;
    read_last_angle <= pop_last_angle;
    read_parity <= pop_parity;
    read_sample <= pop_sample;
  end

  // Register the law entry
  logic                   law_stage_clk;
  logic                   law_valid;
  logic [1:0]             law_channel;
  logic [INDEX_W-1:0]     law_index;
  logic                   law_marker;
  logic                   law_close;
  logic                   law_first_angle;
  logic                   law_last_angle;
  logic                   law_parity;
  logic [31:0]            law_sample;
  logic [LAW_W-1:0]       law_entry;

  pse_clock_gate u_gate_law (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gated_clk   (law_stage_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      law_valid <= 1'b0;
    end else begin
      law_valid <= read_valid;
    end
  end

  always_ff @(posedge law_stage_clk) begin
    law_channel <= read_channel;
    law_index <= read_index;
    law_marker <= read_marker;
    law_close <= read_close;
    law_first_angle <= read_first_angle;
    law_last_angle <= read_last_angle;
    law_parity <= read_parity;
    law_sample <= read_sample;
    law_entry <= read_channel[1] ? law_read_data[1] : law_read_data[0];
  end

  // Multiply slope by index in halves
  logic [APERTURE_W-1:0]  law_aperture;
  logic signed [START_W-1:0] law_start;
  logic [SLOPE_W-1:0]     law_slope;

  assign law_aperture = law_entry[LAW_W-1:ENTRY_W];
  assign law_start = law_entry[ENTRY_W-1:SLOPE_W];
  assign law_slope = law_entry[SLOPE_W-1:0];

  logic                   product_stage_clk;
  logic                   product_valid;
  logic [1:0]             product_channel;
  logic                   product_marker;
  logic                   product_close;
  logic                   product_first_angle;
  logic                   product_last_angle;
  logic                   product_parity;
  logic [31:0]            product_sample;
  logic                   product_aperture_ok;
  logic signed [START_W-1:0] product_start;
  logic [22:0]            product_low;
  logic [21:0]            product_high;

  pse_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (law_valid),
    .test_enable (test_enable),
    .gated_clk   (product_stage_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= law_valid;
    end
  end

  always_ff @(posedge product_stage_clk) begin
    product_channel <= law_channel;
    product_marker <= law_marker;
    product_close <= law_close;
    product_first_angle <= law_first_angle;
    product_last_angle <= law_last_angle;
    product_parity <= law_parity;
    product_sample <= law_sample;
    product_aperture_ok <= law_index >= {law_aperture, 2'b00};
    product_start <= law_start;
    product_low <= law_slope * law_index[4:0];
    product_high <= law_slope * law_index[8:5];
  end

  // Add the start and check range and aperture
  logic signed [28:6]     position;
  logic [5:0]             unused_position_fraction;
  logic                   position_stage_clk;

  assign {position, unused_position_fraction} = 29'(product_start) * 29'sd32 + 29'(product_low) + (29'(product_high) << 5);

  pse_clock_gate u_gate_position (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_enable),
    .gated_clk   (position_stage_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      position_valid <= 1'b0;
    end else begin
      position_valid <= product_valid;
    end
  end

  always_ff @(posedge position_stage_clk) begin
    position_channel <= product_channel;
    position_marker <= product_marker;
    position_close <= product_close;
    position_first_angle <= product_first_angle;
    position_last_angle <= product_last_angle;
    position_parity <= product_parity;
    position_sample <= product_sample;
    position_adds <= !product_marker && product_aperture_ok && position[28:25] == '0;
    position_depth <= position[24:16];
    position_raw <= position[28:16];
    position_phase <= position[15:6];
  end

  // Keep law writes out while a read is pending
  assign read_busy = read_valid;

endmodule
