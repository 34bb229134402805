// Two-flop bit synchronizer
module pse_sync_bit (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic first;

  // Sample twice on the receiving clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 1'b0;
      data_out <= 1'b0;
    end else begin
      first <= data_in;
      data_out <= first;
    end
  end

endmodule
