// Output FIFO reset handshake
module pse_fifo_reset (
  // Core domain
  input  logic clk,
  input  logic core_rst_n,
  input  logic core_out_rst_n,
  input  logic core_out_retimed_rst_n,
  output logic write_rst_n,

  // Output domain
  input  logic out_clk,
  input  logic out_own_rst_n,
  input  logic out_core_rst_n,
  input  logic out_core_retimed_rst_n,
  output logic read_rst_n
);

  logic core_at_read_n;
  logic out_at_write_n;
  logic core_seen_at_read;
  logic out_seen_at_write;
  logic write_hold;
  logic write_acknowledged;
  logic read_hold;
  logic read_acknowledged;

  // Cross each domain's copy of the other's reset back
  // These flops have no reset, so that a pulse shorter than the own reset is never lost.
  pse_sync_bit u_core_ack_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (out_core_retimed_rst_n),
    .data_out (core_at_read_n)
  );

  pse_sync_bit u_out_ack_sync (
    .clk      (out_clk),
    .rst_n    (1'b1),
    .data_in  (core_out_retimed_rst_n),
    .data_out (out_at_write_n)
  );

  assign core_seen_at_read = !core_at_read_n;
  assign out_seen_at_write = !out_at_write_n;

  // Hold the write side after a core reset until the read side has been through it
  // The read side's copy of the core reset always falls after the core domain's own
  // release, so the rise and the fall are both seen once the own reset has ended.
  // The core domain's copy of the output reset clears the hold: the write side is then in
  // reset by that copy, and the read side is held by the output reset until the copy has
  // risen. Without it, a hold that no core reset set (a power-up state, or a pulse of the
  // synchronizer powering up low) would never be acknowledged.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_hold <= 1'b1;
      write_acknowledged <= 1'b0;
    end else if (!core_out_rst_n) begin
      write_hold <= 1'b0;
      write_acknowledged <= 1'b0;
    end else if (write_hold) begin
      if (core_seen_at_read) begin
        write_acknowledged <= 1'b1;
      end else if (write_acknowledged) begin
        write_hold <= 1'b0;
        write_acknowledged <= 1'b0;
      end
    end
  end

  // Hold the read side after an output reset until the write side has been through it
  // The output domain's copy of the core reset clears the hold, as above.
  always_ff @(posedge out_clk) begin
    if (!out_own_rst_n) begin
      read_hold <= 1'b1;
      read_acknowledged <= 1'b0;
    end else if (!out_core_rst_n) begin
      read_hold <= 1'b0;
      read_acknowledged <= 1'b0;
    end else if (read_hold) begin
      if (out_seen_at_write) begin
        read_acknowledged <= 1'b1;
      end else if (read_acknowledged) begin
        read_hold <= 1'b0;
        read_acknowledged <= 1'b0;
      end
    end
  end

  assign write_rst_n = core_rst_n & core_out_rst_n & !write_hold;
  assign read_rst_n = out_own_rst_n & out_core_rst_n & !read_hold;

endmodule
