// View check case block
module case_top (
  input  logic       clk,
  input  logic [1:0] in_data,
  output logic [1:0] out_data
);

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
