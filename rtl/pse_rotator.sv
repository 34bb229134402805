// Complex rotator
module pse_rotator
  import pse_pkg::*;
(
  input  logic        clk,
  input  logic [31:0] sample,
  input  logic [1:0]  quadrant,
  input  logic [13:0] sine_magnitude,
  input  logic [13:0] cosine_magnitude,
  output logic [ROTATED_W-1:0] rotated_i,
  output logic [ROTATED_W-1:0] rotated_q
);

  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic               sine_negative;
  logic               cosine_negative;

  assign sample_i = sample[15:0];
  assign sample_q = sample[31:16];
  assign sine_negative = quadrant[1];
  assign cosine_negative = quadrant[1] ^ quadrant[0];

  // Fold the coefficient signs into the samples
  // Negating I and Q here keeps the negation off the table path, which is the
  // longer of the two.
  logic signed [16:0] operand_ic;
  logic signed [16:0] operand_qs;
  logic signed [16:0] operand_is;
  logic signed [16:0] operand_qc;

  always_ff @(posedge clk) begin
    operand_ic <= cosine_negative ? -17'(sample_i) : 17'(sample_i);
    operand_qs <= sine_negative ? 17'(sample_q) : -17'(sample_q);
    operand_is <= sine_negative ? -17'(sample_i) : 17'(sample_i);
    operand_qc <= cosine_negative ? -17'(sample_q) : 17'(sample_q);
  end

  // Multiply by the upper and lower seven coefficient bits
  logic signed [7:0]  cosine_high;
  logic signed [7:0]  cosine_low;
  logic signed [7:0]  sine_high;
  logic signed [7:0]  sine_low;

  assign cosine_high = {1'b0, cosine_magnitude[13:7]};
  assign cosine_low = {1'b0, cosine_magnitude[6:0]};
  assign sine_high = {1'b0, sine_magnitude[13:7]};
  assign sine_low = {1'b0, sine_magnitude[6:0]};

  logic signed [23:0] product_ic_high;
  logic signed [23:0] product_ic_low;
  logic signed [23:0] product_qs_high;
  logic signed [23:0] product_qs_low;
  logic signed [23:0] product_is_high;
  logic signed [23:0] product_is_low;
  logic signed [23:0] product_qc_high;
  logic signed [23:0] product_qc_low;

  always_ff @(posedge clk) begin
    product_ic_high <= 24'(operand_ic * cosine_high);
    product_ic_low <= 24'(operand_ic * cosine_low);
    product_qs_high <= 24'(operand_qs * sine_high);
    product_qs_low <= 24'(operand_qs * sine_low);
    product_is_high <= 24'(operand_is * sine_high);
    product_is_low <= 24'(operand_is * sine_low);
    product_qc_high <= 24'(operand_qc * cosine_high);
    product_qc_low <= 24'(operand_qc * cosine_low);
  end

  // Sum the partial products, round and shift
  logic [2:0] unused_rounding_i;
  logic [2:0] unused_rounding_q;
  logic [ROTATED_W-1:0] rotated_i_next;
  logic [ROTATED_W-1:0] rotated_q_next;

  assign {rotated_i_next, unused_rounding_i} = (31'(product_ic_high) <<< 7) + 31'(product_ic_low) + (31'(product_qs_high) <<< 7) + 31'(product_qs_low) + 31'sd4;
  assign {rotated_q_next, unused_rounding_q} = (31'(product_is_high) <<< 7) + 31'(product_is_low) + (31'(product_qc_high) <<< 7) + 31'(product_qc_low) + 31'sd4;

  always_ff @(posedge clk) begin
    rotated_i <= rotated_i_next;
    rotated_q <= rotated_q_next;
  end

endmodule
