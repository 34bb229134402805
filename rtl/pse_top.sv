// Pegmatite-PSE top level
module pse_top
  import pse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  // Only the partition chains are connected before stitching
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [36:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [36:0]  scan_out,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [143:0] in_data,
  output logic         in_error,

  input  logic         out_clk,
  input  logic         out_rst_n,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_first,
  output logic         out_last
);

  // Resets in each domain
  logic core_rst_n;
  logic core_out_rst_n;
  logic core_out_retimed_rst_n;
  logic out_own_rst_n;
  logic out_core_rst_n;
  logic out_core_retimed_rst_n;
  logic fifo_write_rst_n;
  logic fifo_read_rst_n;
  logic fifo_read_pin_rst_n;

  // Skid buffer to parser
  logic         head_valid;
  logic [143:0] head_data;
  logic         head_take;

  // Parser to hub
  logic [3:0]   send_ready;
  logic [3:0]   send_valid;
  logic         send_end_set;
  logic [127:0] send_sample;
  logic [3:0]   send_angle;
  logic [8:0]   send_index;
  logic         send_last_angle;

  // Parser to presets
  logic [7:0]   preset_valid;
  logic         presets_busy;
  logic         preset_write_pending;
  logic         preset_write_in_flight;
  logic         preset_write_hit;
  logic         preset_write;
  logic [10:0]  preset_base;
  logic [1:0]   preset_step;
  logic [38:0]  preset_entry;
  logic         aperture_write;
  logic [111:0] aperture_data;
  logic         load_start;
  logic [2:0]   load_preset;

  // Presets to hub
  logic         law_valid;
  logic [3:0]   law_channel;
  logic [3:0]   law_angle;
  logic [45:0]  law_data;
  logic         hub_empty;
  logic         partitions_idle;
  logic         partitions_started;
  logic         credits_home;

  // Hub to partitions
  logic [3:0]          part_in_valid;
  logic [3:0][127:0]   part_in_sample;
  logic [3:0][3:0]     part_in_angle;
  logic [3:0][8:0]     part_in_index;
  logic [3:0]          part_in_last_angle;
  logic [3:0]          part_in_end_set;
  logic [3:0]          part_in_credit;
  logic [3:0]          part_law_write;
  logic [3:0][5:0]     part_law_address;
  logic [3:0][45:0]    part_law_data;
  logic [3:0]          part_idle;
  logic [3:0]          part_drain_valid;
  logic [3:0][63:0]    part_drain_word;
  logic [3:0][1:0]     part_drain_channel;
  logic [3:0][8:0]     part_drain_depth;
  logic [3:0]          part_drain_credit;
  logic [3:0][8:0]     part_drain_base;
  logic [3:0]          part_drain_set;

  // Hub to merge
  logic [3:0]          drain_valid;
  logic [3:0][63:0]    drain_word;
  logic [3:0][1:0]     drain_channel;
  logic [3:0][8:0]     drain_depth;
  logic [3:0]          drain_credit;
  logic [8:0]          drain_base;
  logic                drain_set;

  // Merge to output FIFO
  logic         fifo_write;
  logic [129:0] fifo_data;
  logic [3:0]   fifo_used;
  logic [129:0] fifo_read_data;

  // Synchronize both resets in the core domain
  pse_reset_sync u_core_reset_sync (
    .clk           (clk),
    .test_mode     (test_mode),
    .pin_rst_n     (rst_n),
    .rst_n         (core_rst_n),
    .retimed_rst_n ()
  );

  pse_reset_sync #(
    .RETIME        (2)
  ) u_core_out_reset_sync (
    .clk           (clk),
    .test_mode     (test_mode),
    .pin_rst_n     (out_rst_n),
    .rst_n         (core_out_rst_n),
    .retimed_rst_n (core_out_retimed_rst_n)
  );

  // Synchronize both resets in the output domain
  pse_reset_sync u_out_reset_sync (
    .clk           (out_clk),
    .test_mode     (test_mode),
    .pin_rst_n     (out_rst_n),
    .rst_n         (out_own_rst_n),
    .retimed_rst_n ()
  );

  pse_reset_sync #(
    .RETIME        (2)
  ) u_out_core_reset_sync (
    .clk           (out_clk),
    .test_mode     (test_mode),
    .pin_rst_n     (rst_n),
    .rst_n         (out_core_rst_n),
    .retimed_rst_n (out_core_retimed_rst_n)
  );

  // Reset each FIFO side by either reset, until the other side has seen it
  pse_fifo_reset u_fifo_reset_sync (
    .clk                    (clk),
    .core_rst_n             (core_rst_n),
    .core_out_rst_n         (core_out_rst_n),
    .core_out_retimed_rst_n (core_out_retimed_rst_n),
    .write_rst_n            (fifo_write_rst_n),
    .out_clk                (out_clk),
    .out_own_rst_n          (out_own_rst_n),
    .out_core_rst_n         (out_core_rst_n),
    .out_core_retimed_rst_n (out_core_retimed_rst_n),
    .read_rst_n             (fifo_read_rst_n)
  );

  // Gate out_valid with the own pin only, since a core reset reaches the read side retimed
  assign fifo_read_pin_rst_n = out_rst_n;

  // Input
  pse_input_skid u_skid (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .pin_rst_n     (rst_n),
    .scan_en       (scan_en),
    .accept_enable (partitions_started),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_take     (head_take)
  );

  pse_parser u_parser (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .head_valid           (head_valid),
    .head_data            (head_data),
    .head_take            (head_take),
    .send_ready           (send_ready),
    .credits_home         (credits_home),
    .send_valid           (send_valid),
    .send_end_set         (send_end_set),
    .send_sample          (send_sample),
    .send_angle           (send_angle),
    .send_index           (send_index),
    .send_last_angle      (send_last_angle),
    .preset_valid         (preset_valid),
    .presets_busy         (presets_busy),
    .preset_write_pending (preset_write_pending),
    .preset_write_in_flight (preset_write_in_flight),
    .preset_write_hit     (preset_write_hit),
    .preset_write         (preset_write),
    .preset_base          (preset_base),
    .preset_step          (preset_step),
    .preset_entry         (preset_entry),
    .aperture_write       (aperture_write),
    .aperture_data        (aperture_data),
    .load_start           (load_start),
    .load_preset          (load_preset),
    .in_error             (in_error)
  );

  pse_presets u_presets (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .preset_write    (preset_write),
    .preset_base     (preset_base),
    .preset_step     (preset_step),
    .preset_entry    (preset_entry),
    .preset_valid    (preset_valid),
    .aperture_write  (aperture_write),
    .aperture_data   (aperture_data),
    .load_start      (load_start),
    .load_preset     (load_preset),
    .busy            (presets_busy),
    .write_pending   (preset_write_pending),
    .write_in_flight (preset_write_in_flight),
    .write_hit       (preset_write_hit),
    .hub_empty       (hub_empty),
    .partitions_idle (partitions_idle),
    .law_valid       (law_valid),
    .law_channel     (law_channel),
    .law_angle       (law_angle),
    .law_data        (law_data)
  );

  // Fan-out and fan-in
  pse_hub u_hub (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .send_valid         (send_valid),
    .send_end_set       (send_end_set),
    .send_sample        (send_sample),
    .send_angle         (send_angle),
    .send_index         (send_index),
    .send_last_angle    (send_last_angle),
    .send_ready         (send_ready),
    .law_valid          (law_valid),
    .law_channel        (law_channel),
    .law_angle          (law_angle),
    .law_data           (law_data),
    .hub_empty          (hub_empty),
    .partitions_idle    (partitions_idle),
    .partitions_started (partitions_started),
    .credits_home       (credits_home),
    .part_in_valid      (part_in_valid),
    .part_in_sample     (part_in_sample),
    .part_in_angle      (part_in_angle),
    .part_in_index      (part_in_index),
    .part_in_last_angle (part_in_last_angle),
    .part_in_end_set    (part_in_end_set),
    .part_in_credit     (part_in_credit),
    .part_law_write     (part_law_write),
    .part_law_address   (part_law_address),
    .part_law_data      (part_law_data),
    .part_idle          (part_idle),
    .part_drain_valid   (part_drain_valid),
    .part_drain_word    (part_drain_word),
    .part_drain_channel (part_drain_channel),
    .part_drain_depth   (part_drain_depth),
    .part_drain_credit  (part_drain_credit),
    .part_drain_base    (part_drain_base),
    .part_drain_set     (part_drain_set),
    .drain_valid        (drain_valid),
    .drain_word         (drain_word),
    .drain_channel      (drain_channel),
    .drain_depth        (drain_depth),
    .drain_credit       (drain_credit),
    .drain_base         (drain_base),
    .drain_set          (drain_set)
  );

  // Partitions
  pse_part u_part0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0]),
    .in_valid      (part_in_valid[0]),
    .in_sample     (part_in_sample[0]),
    .in_angle      (part_in_angle[0]),
    .in_index      (part_in_index[0]),
    .in_last_angle (part_in_last_angle[0]),
    .in_end_set    (part_in_end_set[0]),
    .in_credit     (part_in_credit[0]),
    .law_write     (part_law_write[0]),
    .law_address   (part_law_address[0]),
    .law_data      (part_law_data[0]),
    .idle          (part_idle[0]),
    .drain_valid   (part_drain_valid[0]),
    .drain_word    (part_drain_word[0]),
    .drain_channel (part_drain_channel[0]),
    .drain_depth   (part_drain_depth[0]),
    .drain_credit  (part_drain_credit[0]),
    .drain_base    (part_drain_base[0]),
    .drain_set     (part_drain_set[0]),
    .spare_in      (4'b0000),
    .spare_out     ()
  );

  pse_part u_part1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8]),
    .in_valid      (part_in_valid[1]),
    .in_sample     (part_in_sample[1]),
    .in_angle      (part_in_angle[1]),
    .in_index      (part_in_index[1]),
    .in_last_angle (part_in_last_angle[1]),
    .in_end_set    (part_in_end_set[1]),
    .in_credit     (part_in_credit[1]),
    .law_write     (part_law_write[1]),
    .law_address   (part_law_address[1]),
    .law_data      (part_law_data[1]),
    .idle          (part_idle[1]),
    .drain_valid   (part_drain_valid[1]),
    .drain_word    (part_drain_word[1]),
    .drain_channel (part_drain_channel[1]),
    .drain_depth   (part_drain_depth[1]),
    .drain_credit  (part_drain_credit[1]),
    .drain_base    (part_drain_base[1]),
    .drain_set     (part_drain_set[1]),
    .spare_in      (4'b0000),
    .spare_out     ()
  );

  pse_part u_part2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16]),
    .in_valid      (part_in_valid[2]),
    .in_sample     (part_in_sample[2]),
    .in_angle      (part_in_angle[2]),
    .in_index      (part_in_index[2]),
    .in_last_angle (part_in_last_angle[2]),
    .in_end_set    (part_in_end_set[2]),
    .in_credit     (part_in_credit[2]),
    .law_write     (part_law_write[2]),
    .law_address   (part_law_address[2]),
    .law_data      (part_law_data[2]),
    .idle          (part_idle[2]),
    .drain_valid   (part_drain_valid[2]),
    .drain_word    (part_drain_word[2]),
    .drain_channel (part_drain_channel[2]),
    .drain_depth   (part_drain_depth[2]),
    .drain_credit  (part_drain_credit[2]),
    .drain_base    (part_drain_base[2]),
    .drain_set     (part_drain_set[2]),
    .spare_in      (4'b0000),
    .spare_out     ()
  );

  pse_part u_part3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24]),
    .in_valid      (part_in_valid[3]),
    .in_sample     (part_in_sample[3]),
    .in_angle      (part_in_angle[3]),
    .in_index      (part_in_index[3]),
    .in_last_angle (part_in_last_angle[3]),
    .in_end_set    (part_in_end_set[3]),
    .in_credit     (part_in_credit[3]),
    .law_write     (part_law_write[3]),
    .law_address   (part_law_address[3]),
    .law_data      (part_law_data[3]),
    .idle          (part_idle[3]),
    .drain_valid   (part_drain_valid[3]),
    .drain_word    (part_drain_word[3]),
    .drain_channel (part_drain_channel[3]),
    .drain_depth   (part_drain_depth[3]),
    .drain_credit  (part_drain_credit[3]),
    .drain_base    (part_drain_base[3]),
    .drain_set     (part_drain_set[3]),
    .spare_in      (4'b0000),
    .spare_out     ()
  );

  // Top chains are stitched in the layout
  assign scan_out[36:32] = 5'd0;

  // Drain merge and output
  pse_merge u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .drain_valid   (drain_valid),
    .drain_word    (drain_word),
    .drain_channel (drain_channel),
    .drain_depth   (drain_depth),
    .drain_credit  (drain_credit),
    .drain_base    (drain_base),
    .drain_set     (drain_set),
    .fifo_ready    (fifo_write_rst_n),
    .fifo_used     (fifo_used),
    .fifo_write    (fifo_write),
    .fifo_data     (fifo_data)
  );

  pse_async_fifo #(
    .WIDTH          (130)
  ) u_output_fifo (
    .write_clk      (clk),
    .write_rst_n    (fifo_write_rst_n),
    .write          (fifo_write),
    .write_data     (fifo_data),
    .write_used     (fifo_used),
    .read_clk       (out_clk),
    .read_rst_n     (fifo_read_rst_n),
    .read_pin_rst_n (fifo_read_pin_rst_n),
    .read_valid     (out_valid),
    .read_ready     (out_ready),
    .read_data      (fifo_read_data)
  );

  assign out_data = fifo_read_data[127:0];
  assign out_last = fifo_read_data[128];
  assign out_first = fifo_read_data[129];

endmodule
