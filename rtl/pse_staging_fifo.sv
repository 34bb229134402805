// Staging FIFO
module pse_staging_fifo #(
  parameter int WIDTH = 49,
  parameter int DEPTH = pse_pkg::STAGING_DEPTH
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       test_enable,
  input  logic                       write,
  input  logic [WIDTH-1:0]           write_data,
  input  logic                       read,
  output logic [WIDTH-1:0]           read_data,
  output logic                       empty,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [WIDTH-1:0]     entry [DEPTH];

  // Gate each entry's clock
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    pse_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer == POINTER_W'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[e] = value;
  end

  assign read_data = entry[read_pointer];
  assign empty = count == '0;

  // Advance the pointers and the count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer == POINTER_W'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer == POINTER_W'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      if (write && !read) begin
        count <= count + 1'b1;
      end else if (read && !write) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
