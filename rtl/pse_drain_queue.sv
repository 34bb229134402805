// Drain word queue
module pse_drain_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 69
) (
  input  logic             clk,
  input  logic             rst_n,

  // Words from the partition
  input  logic             push,
  input  logic             push_odd,
  input  logic [WIDTH-1:0] push_data,
  output logic             credit,

  // First waiting word for each merge buffer
  output logic             even_valid,
  output logic [WIDTH-1:0] even_data,
  input  logic             even_pop,
  output logic             odd_valid,
  output logic [WIDTH-1:0] odd_data,
  input  logic             odd_pop
);

  localparam int INDEX_W = $clog2(DEPTH);

  logic [WIDTH-1:0]   entries [DEPTH];
  logic [DEPTH-1:0]   full;
  logic [DEPTH-1:0]   odd;
  logic [INDEX_W-1:0] even_index;
  logic [INDEX_W-1:0] odd_index;
  logic [INDEX_W-1:0] free_index;
  logic               even_stored;
  logic               odd_stored;
  logic               even_through;
  logic               odd_through;
  logic               store;
  logic [1:0]         owed;
  logic [2:0]         returns;

  // Find the first entry of each parity and the first free entry
  always_comb begin
    even_stored = 1'b0;
    odd_stored = 1'b0;
    even_index = '0;
    odd_index = '0;
    free_index = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (full[i] && !odd[i]) begin
        even_stored = 1'b1;
        even_index = INDEX_W'(i);
      end
      if (full[i] && odd[i]) begin
        odd_stored = 1'b1;
        odd_index = INDEX_W'(i);
      end
      if (!full[i]) begin
        free_index = INDEX_W'(i);
      end
    end
  end

  // Offer a stored word first, else pass the arriving one straight through.
  // Words may leave out of order because each has its own merge slot.
  assign even_through = push & ~push_odd & ~even_stored;
  assign odd_through = push & push_odd & ~odd_stored;
  assign even_valid = even_stored | even_through;
  assign odd_valid = odd_stored | odd_through;
  assign even_data = even_stored ? entries[even_index] : push_data;
  assign odd_data = odd_stored ? entries[odd_index] : push_data;

  assign store = push & ~(even_through & even_pop) & ~(odd_through & odd_pop);

  // Keep the words
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (store && free_index == INDEX_W'(i)) begin
          full[i] <= 1'b1;
        end else if ((even_pop && even_stored && even_index == INDEX_W'(i)) || (odd_pop && odd_stored && odd_index == INDEX_W'(i))) begin
          full[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      entries[free_index] <= push_data;
      odd[free_index] <= push_odd;
    end
  end

  // Return one credit a cycle, owing any second one
  assign returns = {1'b0, owed} + {2'd0, even_pop} + {2'd0, odd_pop};
  assign credit = returns != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 2'd0;
    end else begin
      owed <= 2'(returns - {2'd0, credit});
    end
  end

  // Catch a partition that overruns its drain credits
  a_overrun : assert property (@(posedge clk) disable iff (!rst_n) store |-> !full[free_index]);
  a_even_pop : assert property (@(posedge clk) disable iff (!rst_n) even_pop |-> even_valid);
  a_odd_pop : assert property (@(posedge clk) disable iff (!rst_n) odd_pop |-> odd_valid);

endmodule
