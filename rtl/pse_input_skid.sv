// Input skid buffer
module pse_input_skid (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pin_rst_n,
  input  logic         scan_en,
  input  logic         accept_enable,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [143:0] in_data,

  output logic         head_valid,
  output logic [143:0] head_data,
  input  logic         head_take
);

  logic         ready_q;
  logic         push;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic [1:0]   count_kept;
  logic [1:0]   count_taken;
  logic [1:0]   entry_load;
  logic [1:0]   entry_clk;
  logic [143:0] entry0;
  logic [143:0] entry1;

  // Gate ready with the reset pin rather than the synchronizer, whose output also
  // drives every synchronous reset and is too slow to reach the port. The pin
  // asserts together with the synchronizer, and ready_q is cleared at the first edge.
  assign in_ready = ready_q & pin_rst_n;

  // Push on the ready register alone, so that the raw pin reaches no register.
  // A beat pushed at the edge where the reset is asserted is cleared with the count.
  assign push = in_valid & ready_q;

  // Track occupancy, with the late take picking between prepared counts
  assign count_kept = push ? count + 2'd1 : count;
  assign count_taken = push ? count : count - 2'd1;
  assign count_next = head_take ? count_taken : count_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      ready_q <= accept_enable & (count_next != 2'd2);
    end
  end

  // Keep the oldest beat in entry0, so that the parser reads it straight from its
  // registers, and move entry1 down when the head is taken
  assign entry_load[0] = (push & (count == 2'd0 | head_take)) | (head_take & count == 2'd2);
  assign entry_load[1] = push & count == 2'd1 & ~head_take;

  pse_clock_gate u_entry0_gate (
    .clk         (clk),
    .enable      (entry_load[0]),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[0])
  );

  pse_clock_gate u_entry1_gate (
    .clk         (clk),
    .enable      (entry_load[1]),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[1])
  );

  always_ff @(posedge entry_clk[0]) begin
    entry0 <= count == 2'd2 ? entry1 : in_data;
  end

  always_ff @(posedge entry_clk[1]) begin
    entry1 <= in_data;
  end

  assign head_valid = count != 2'd0;
  assign head_data = entry0;

  // Take only what is there, and never push into a full buffer
  a_take_valid : assert property (@(posedge clk) disable iff (!rst_n) head_take |-> head_valid);
  a_push_room : assert property (@(posedge clk) disable iff (!rst_n) push |-> count != 2'd2);

endmodule
