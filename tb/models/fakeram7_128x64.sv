// Depth bank model
module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:127];
  string where;

  initial where = $sformatf("%m");

  // Read old data on a write, like the kit's macros. A plain always block is
  // used because the log queue is also emptied by the bench.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        pse_bank_log::record(where, int'(addr_in), wd_in);
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
