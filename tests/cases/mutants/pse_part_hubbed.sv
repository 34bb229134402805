// Partition behind the hub's rules
module pse_part_hubbed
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

  input  logic [3:0]             spare_in,
  output logic [3:0]             spare_out
);

  localparam int CREDIT_W = $clog2(STAGING_DEPTH + 1);

  // Follow the reset as the partition registers it
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Note each channel's angle 0 law write since the reset
  // A write counts only once the partition's registered reset has released, since
  // the partition drops writes before that.
  logic [CHANNELS-1:0] law_loaded;

  always_ff @(posedge clk) begin
    if (!rst_n || !rst_n_q) begin
      law_loaded <= '0;
    end else if (law_write && law_address[3:0] == '0) begin
      law_loaded[law_address[5:4]] <= 1'b1;
    end
  end

  // Count staging credits and space beats four cycles apart
  // A returned credit counts at once, which allows more than the hub, whose
  // credits arrive through registers.
  logic [CREDIT_W-1:0] credits;
  logic [2:0]          recent;
  logic                beat;

  assign beat = in_valid && &law_loaded && recent == '0 && (credits != '0 || in_credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_W'(STAGING_DEPTH);
      recent <= '0;
    end else begin
      credits <= credits + CREDIT_W'(in_credit) - CREDIT_W'(beat);
      recent <= {recent[1:0], beat};
    end
  end

  pse_part u_part (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (beat),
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

endmodule
