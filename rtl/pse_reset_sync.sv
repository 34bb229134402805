// Reset synchronizer
module pse_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic pin_rst_n,
  output logic rst_n
);

  logic [1:0] stages;

  // Assert at once and release after two edges
  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Let the tester drive reset in scan modes
  assign rst_n = test_mode ? pin_rst_n : stages[1];

endmodule
