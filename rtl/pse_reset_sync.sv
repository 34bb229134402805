// Reset synchronizer
module pse_reset_sync #(
  parameter int RETIME = 0
) (
  input  logic clk,
  input  logic test_mode,
  input  logic pin_rst_n,
  output logic rst_n,
  output logic retimed_rst_n
);

  logic [1:0] stages;
  logic       func_mode;

  // Assert at once and release after two edges
  always_ff @(posedge clk or negedge pin_rst_n) begin
    if (!pin_rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // Retime a reset that reaches running logic of this domain
  // The other domain's reset must assert at this clock's edges too, because the logic that
  // it stalls keeps running. Plain flops, so the assertion lands one or two edges late.
  if (RETIME > 0) begin : g_retime
    logic [RETIME-1:0] retime;

    always_ff @(posedge clk) begin
      retime <= RETIME'({retime, stages[1]});
    end

    assign retimed_rst_n = retime[RETIME-1];
  end else begin : g_direct
    assign retimed_rst_n = stages[1];
  end

  // Let the tester drive reset in scan modes
  // The bypass mux is built from kit cells and kept as written. Mapped freely, it became
  // an OA222 whose redundant term passed the raw pin on in functional mode as well.
  (* dont_touch = "true" *)
  INVx1_ASAP7_75t_L u_mode_inverter (
    .A (test_mode),
    .Y (func_mode)
  );

  (* dont_touch = "true" *)
  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (pin_rst_n),
    .B1 (func_mode),
    .B2 (retimed_rst_n),
    .Y  (rst_n)
  );

endmodule
