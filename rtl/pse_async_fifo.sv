// Output clock-crossing FIFO
module pse_async_fifo #(
  parameter int WIDTH = 130
) (
  // Write side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic [3:0]       write_used,

  // Read side
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_pin_rst_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] entries [8];

  // Write pointers and the synchronized read pointer
  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] used_kept;
  logic [3:0] used_written;
  logic [3:0] write_gray;
  logic [3:0] read_gray_at_write;
  logic [3:0] read_binary_at_write;

  // Read pointers and the synchronized write pointer
  logic [2:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] after_binary;
  logic [3:0] after_gray;
  logic [3:0] write_gray_at_read;
  logic       valid_q;
  logic       take;
  logic       head_ready;
  logic       after_ready;

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] to_binary(input logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Store beats and advance the write pointer, with both counts prepared ahead of the write
  assign write_binary_next = write_binary + 4'd1;
  assign used_kept = write_binary - read_binary_at_write;
  assign used_written = write_binary_next - read_binary_at_write;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= 4'd0;
      write_gray <= 4'd0;
      write_used <= 4'd0;
    end else if (write) begin
      write_binary <= write_binary_next;
      write_gray <= to_gray(write_binary_next);
      write_used <= used_written;
    end else begin
      write_used <= used_kept;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write) begin
      entries[write_binary[2:0]] <= write_data;
    end
  end

  // Cross the pointers in Gray code
  for (genvar i = 0; i < 4; i++) begin : g_cross
    pse_sync_bit u_read_pointer_sync (
      .clk      (write_clk),
      .rst_n    (write_rst_n),
      .data_in  (read_gray[i]),
      .data_out (read_gray_at_write[i])
    );

    pse_sync_bit u_write_pointer_sync (
      .clk      (read_clk),
      .rst_n    (read_rst_n),
      .data_in  (write_gray[i]),
      .data_out (write_gray_at_read[i])
    );
  end

  assign read_binary_at_write = to_binary(read_gray_at_write);

  // Keep the head beat in the output register until it is taken
  assign take = valid_q & read_ready;
  assign head_ready = read_gray != write_gray_at_read;
  assign after_ready = after_gray != write_gray_at_read;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_binary <= 3'd0;
      read_gray <= 4'd0;
      after_binary <= 4'd1;
      after_gray <= 4'd1;
      valid_q <= 1'b0;
      read_data <= '0;
    end else if (take) begin
      read_binary <= after_binary[2:0];
      read_gray <= after_gray;
      after_binary <= after_binary + 4'd1;
      after_gray <= to_gray(after_binary + 4'd1);
      valid_q <= after_ready;
      if (after_ready) begin
        read_data <= entries[after_binary[2:0]];
      end
    end else if (!valid_q && head_ready) begin
      valid_q <= 1'b1;
      read_data <= entries[read_binary];
    end
  end

  // Gate the valid with the reset pins, as they assert
  assign read_valid = valid_q & read_pin_rst_n;

  // Never write into a full FIFO
  a_full : assert property (@(posedge write_clk) disable iff (!write_rst_n) write |-> write_used != 4'd8);

endmodule
