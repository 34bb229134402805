// Drain word queue
module pse_drain_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 70
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_W = $clog2(DEPTH);

  logic [WIDTH-1:0]     entries [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W:0]   count;

  // Move the pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer == POINTER_W'(DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_W'(DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (!push && pop) begin
        count <= count - 1'b1;
      end
    end
  end

  // Store the words
  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  assign head_valid = count != '0;
  assign head_data = entries[read_pointer];

  // Catch a partition that overruns its drain credits
  a_overrun : assert property (@(posedge clk) disable iff (!rst_n) push |-> (count != (POINTER_W + 1)'(DEPTH) || pop));
  a_underrun : assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);

endmodule
