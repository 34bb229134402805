// Drain merge
module pse_merge
  import pse_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // Drained words from the hub
  input  logic [3:0]         drain_valid,
  input  logic [3:0][63:0]   drain_word,
  input  logic [3:0][1:0]    drain_channel,
  input  logic [3:0][8:0]    drain_depth,
  output logic [3:0]         drain_credit,
  output logic [8:0]         drain_base,
  output logic               drain_set,

  // Output FIFO write side
  input  logic               fifo_ready,
  input  logic [3:0]         fifo_used,
  output logic               fifo_write,
  output logic [129:0]       fifo_data
);

  // Queue outputs
  logic [3:0]        even_valid;
  logic [3:0][68:0]  even_data;
  logic [3:0]        odd_valid;
  logic [3:0][68:0]  odd_data;

  // Buffer choice
  logic [1:0]        turn;
  logic [3:0]        pick_even;
  logic [3:0]        pick_odd;
  logic [63:0]       even_word;
  logic [63:0]       odd_word;
  logic [6:0]        even_address;
  logic [6:0]        odd_address;

  // Buffer port registers
  logic              even_enable;
  logic              even_write;
  logic [6:0]        even_port_address;
  logic [63:0]       even_port_data;
  logic              odd_enable;
  logic              odd_write;
  logic [6:0]        odd_port_address;
  logic [63:0]       odd_port_data;
  logic [63:0]       even_read_data;
  logic [63:0]       odd_read_data;

  // Window state
  logic [8:0]        commit_depth;
  logic              commit_set;
  logic [15:0][15:0] present;
  logic              depth_complete;
  logic [3:0]        base_slot;
  logic [8:0]        issue_depth;
  logic [2:0]        issue_beat;
  logic [2:0]        commit_beat;
  logic [4:0]        fifo_claim;
  logic              fifo_room;
  logic              read_go;
  logic              read_last;
  logic              pair_waiting;
  logic              read_cmd;
  logic              read_cmd_first;
  logic              read_cmd_last;
  logic              read_data_valid;
  logic              read_data_first;
  logic              read_data_last;
  logic              commit;
  logic              commit_last;
  logic              drop;

  // Queue each partition's words
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_queue
    pse_drain_queue #(
      .DEPTH (DRAIN_CREDITS),
      .WIDTH (69)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (drain_valid[p]),
      .push_odd   (drain_channel[p][0]),
      .push_data  ({drain_word[p], drain_channel[p][1], drain_depth[p][3:0]}),
      .credit     (drain_credit[p]),
      .even_valid (even_valid[p]),
      .even_data  (even_data[p]),
      .even_pop   (pick_even[p]),
      .odd_valid  (odd_valid[p]),
      .odd_data   (odd_data[p]),
      .odd_pop    (pick_odd[p])
    );
  end

  // Pick the first requester from the turn on
  function automatic logic [3:0] first_from(input logic [3:0] want, input logic [1:0] start);
    logic [3:0] pick;
    logic [1:0] position;
    pick = 4'd0;
    for (int offset = 3; offset >= 0; offset--) begin
      position = start + 2'(offset);
      if (want[position]) begin
        pick = 4'd0;
        pick[position] = 1'b1;
      end
    end
    return pick;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  assign pick_even = read_go ? 4'd0 : first_from(even_valid, turn);
  assign pick_odd = read_go ? 4'd0 : first_from(odd_valid, turn);

  // Select the picked words and their slots
  always_comb begin
    even_word = 64'd0;
    odd_word = 64'd0;
    even_address = 7'd0;
    odd_address = 7'd0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (pick_even[p]) begin
        even_word = even_word | even_data[p][68:5];
        even_address = even_address | {even_data[p][3:0], 2'(p), even_data[p][4]};
      end
      if (pick_odd[p]) begin
        odd_word = odd_word | odd_data[p][68:5];
        odd_address = odd_address | {odd_data[p][3:0], 2'(p), odd_data[p][4]};
      end
    end
  end

  // Read out a depth once all 16 channels are in
  assign base_slot = commit_depth[3:0];
  assign fifo_claim = {1'b0, fifo_used} + {4'd0, read_cmd} + {4'd0, read_data_valid};
  assign fifo_room = fifo_claim < 5'd8;
  assign depth_complete = &present[issue_depth[3:0]];
  assign pair_waiting = (|even_valid) & (|odd_valid);

  // Give a waiting pair of words every other cycle while a depth is read out
  // Eight reads in a row would hold the picks off, so the partitions' credits would return in
  // bursts and their words arrive one parity at a time, each taking a write cycle alone.
  assign read_go = fifo_ready & depth_complete & fifo_room & ~(read_last & pair_waiting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= read_go;
    end
  end

  // Register the buffer ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_enable <= 1'b0;
      even_write <= 1'b0;
      odd_enable <= 1'b0;
      odd_write <= 1'b0;
    end else begin
      even_enable <= read_go | (|pick_even);
      even_write <= |pick_even;
      odd_enable <= read_go | (|pick_odd);
      odd_write <= |pick_odd;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      even_port_address <= {issue_depth[3:0], issue_beat};
      odd_port_address <= {issue_depth[3:0], issue_beat};
    end else begin
      even_port_address <= even_address;
      odd_port_address <= odd_address;
    end
    even_port_data <= even_word;
    odd_port_data <= odd_word;
  end

  pse_sram_128x64 u_even_buffer (
    .clk        (clk),
    .enable     (even_enable),
    .write      (even_write),
    .address    (even_port_address),
    .write_data (even_port_data),
    .read_data  (even_read_data)
  );

  pse_sram_128x64 u_odd_buffer (
    .clk        (clk),
    .enable     (odd_enable),
    .write      (odd_write),
    .address    (odd_port_address),
    .write_data (odd_port_data),
    .read_data  (odd_read_data)
  );

  // Mark each word as it is picked, so that a depth can be read in the cycle after its
  // last pick. Its write reaches the buffer one edge ahead of the read address.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present <= '0;
    end else begin
      if (commit_last) begin
        present[base_slot] <= 16'd0;
      end
      if (|pick_even) begin
        present[even_address[6:3]][{even_address[2:0], 1'b0}] <= 1'b1;
      end
      if (|pick_odd) begin
        present[odd_address[6:3]][{odd_address[2:0], 1'b1}] <= 1'b1;
      end
    end
  end

  // Follow reads into the output FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_cmd <= 1'b0;
      read_cmd_first <= 1'b0;
      read_cmd_last <= 1'b0;
      read_data_valid <= 1'b0;
      read_data_first <= 1'b0;
      read_data_last <= 1'b0;
    end else begin
      read_cmd <= read_go;
      read_cmd_first <= issue_depth == 9'd0 && issue_beat == 3'd0;
      read_cmd_last <= issue_depth == 9'd511 && issue_beat == 3'd7;
      read_data_valid <= read_cmd && !drop;
      read_data_first <= read_cmd_first;
      read_data_last <= read_cmd_last;
    end
  end

  // Write the FIFO and rewind beats that its reset refused
  assign fifo_write = read_data_valid;
  assign fifo_data = {read_data_first, read_data_last, odd_read_data, even_read_data};
  assign commit = read_data_valid & fifo_ready;
  assign drop = read_data_valid & ~fifo_ready;
  assign commit_last = commit && commit_beat == 3'd7;

  // Start the next depth before the last beat lands, so the buffers see no gap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_depth <= 9'd0;
      issue_beat <= 3'd0;
    end else if (drop) begin
      issue_depth <= commit_depth;
      issue_beat <= commit_beat;
    end else if (read_go) begin
      issue_beat <= issue_beat + 3'd1;
      if (issue_beat == 3'd7) begin
        issue_depth <= issue_depth + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_beat <= 3'd0;
      commit_depth <= 9'd0;
      commit_set <= 1'b0;
    end else begin
      if (commit) begin
        commit_beat <= commit_beat + 3'd1;
      end
      if (commit_last) begin
        commit_depth <= commit_depth + 9'd1;
        if (commit_depth == 9'd511) begin
          commit_set <= ~commit_set;
        end
      end
    end
  end

  // Hand the partitions a window base 12 depths below the oldest depth not yet read out
  // The partitions drain from their window base up to 16 depths, so each channel stays at
  // most four depths ahead. With the full 16 a partition's leading channels spent its shared
  // drain credits on deep words while the merge waited for a lagging channel's word of the
  // oldest depth. Every channel's pointer is at or above the oldest depth, so the lower
  // bound never binds, and below depth 12 the base lies in the previous set.
  assign drain_base = commit_depth - 9'd12;
  assign drain_set = commit_set ^ (commit_depth < 9'd12);

  // Check that every word finds a free slot
  a_even_slot : assert property (@(posedge clk) disable iff (!rst_n)
    |pick_even |-> !present[even_address[6:3]][{even_address[2:0], 1'b0}]);
  a_odd_slot : assert property (@(posedge clk) disable iff (!rst_n)
    |pick_odd |-> !present[odd_address[6:3]][{odd_address[2:0], 1'b1}]);

endmodule
