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
  logic         write_pointer;
  logic         read_pointer;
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
  assign push = in_valid & in_ready;

  // Track occupancy, with the late take picking between prepared counts
  assign count_kept = push ? count + 2'd1 : count;
  assign count_taken = push ? count : count - 2'd1;
  assign count_next = head_take ? count_taken : count_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ head_take;
      ready_q <= accept_enable & (count_next != 2'd2);
    end
  end

  // Clock each entry only when it is written
  assign entry_load[0] = push & ~write_pointer;
  assign entry_load[1] = push & write_pointer;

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
    entry0 <= in_data;
  end

  always_ff @(posedge entry_clk[1]) begin
    entry1 <= in_data;
  end

  // Present the oldest entry
  assign head_valid = count != 2'd0;
  assign head_data = read_pointer ? entry1 : entry0;

  // Take only what is there
  a_take_valid : assert property (@(posedge clk) disable iff (!rst_n) head_take |-> head_valid);

endmodule
