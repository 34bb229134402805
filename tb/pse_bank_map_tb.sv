// Depth-bank map bench
module pse_bank_map_tb;

  localparam int CHANNELS = 16;
  localparam int DEPTHS = 512;
  localparam int GROUPS = 4;
  localparam int SET_BEATS = 4096;
  localparam int READY_LIMIT = 400;
  localparam int STALL_CYCLES = 2000;

  // Start 0 and slope 1.0 put sample index s of every channel at depth s with phase 0
  localparam logic [38:0] LAW_ENTRY = 39'h10000;

  // Clocks and ports
  logic         clk = 1'b0;
  logic         out_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         out_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [143:0] in_data = '0;
  wire          in_ready;
  wire          in_error;
  wire          out_valid;
  logic         out_ready = 1'b0;
  wire  [127:0] out_data;
  wire          out_first;
  wire          out_last;
  wire  [36:0]  scan_out;

  pse_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (37'd0),
    .scan_out  (scan_out),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_error  (in_error),
    .out_clk   (out_clk),
    .out_rst_n (out_rst_n),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_first (out_first),
    .out_last  (out_last)
  );

  always #0.5 clk = ~clk;

  // Write the bank log to a file, one write a line (time in ns, row, data, instance), and
  // return the number of writes, or -1 if the file cannot be opened. The shared log model
  // writes no file, because the sign-off benches include it.
  function automatic int dump_writes(string path);
    int handle;
    handle = $fopen(path, "w");
    if (handle == 0) return -1;
    foreach (pse_bank_log::writes[k]) begin
      $fdisplay(handle, "%0.3f %0d %h %s", pse_bank_log::writes[k].at, pse_bank_log::writes[k].address,
                pse_bank_log::writes[k].data, pse_bank_log::writes[k].where);
    end
    $fclose(handle);
    return pse_bank_log::writes.size();
  endfunction

  // Start the output clock off the core clock's edges
  initial begin
    #0.377;
    forever begin
      out_clk = 1'b1;
      #0.666;
      out_clk = 1'b0;
      #0.667;
    end
  end

  // Run state
  string  beats_path = "beats.hex";
  string  output_path = "output.txt";
  string  record_path = "bank_writes.txt";
  int     beats_file;
  int     output_file;
  longint cycle = 0;
  longint last_progress = 0;
  int     failures = 0;
  int     sent = 0;
  int     received = 0;
  int     firsts = 0;
  int     lasts = 0;
  bit     set_done = 1'b0;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  always @(posedge clk) cycle++;

  // Flag unknown handshakes once the resets are released
  bit checking = 1'b0;
  bit reported = 1'b0;

  always @(posedge clk) begin
    if (checking && !reported && $isunknown({in_ready, in_error, out_valid})) begin
      fail($sformatf("in_ready %b, in_error %b, out_valid %b", in_ready, in_error, out_valid));
      reported = 1'b1;
    end
  end

  // Input beats
  function automatic logic [143:0] config_beat(logic [2:0] opcode, logic [139:0] payload);
    return {1'b1, opcode, payload};
  endfunction

  function automatic logic [143:0] preset_beat(int address, int count, logic [38:0] entry);
    logic [139:0] payload;
    payload = '0;
    payload[138:128] = 11'(address);
    payload[121:120] = 2'(count);
    for (int k = 0; k < count; k++) payload[39 * k +: 39] = entry;
    return config_beat(3'd1, payload);
  endfunction

  // Tag t = 512 c + s + 1 for global channel c at sample index s, sent as I = t and Q = -t
  function automatic logic [31:0] tagged_sample(int channel, int index);
    logic [15:0] tag;
    tag = 16'(DEPTHS * channel + index + 1);
    return {16'(-tag), tag};
  endfunction

  function automatic logic [143:0] data_beat(int group, int index);
    logic [143:0] beat;
    beat = '0;
    beat[142:141] = 2'(group);
    beat[140:137] = 4'd0;
    beat[136:128] = 9'(index);
    for (int k = 0; k < 4; k++) beat[32 * k +: 32] = tagged_sample(4 * group + k, index);
    return beat;
  endfunction

  // Present one beat until it is taken, and log it for the reference model
  task automatic send(logic [143:0] beat);
    @(negedge clk);
    in_valid = 1'b1;
    in_data = beat;
    do @(posedge clk); while (in_ready !== 1'b1);
    $fdisplay(beats_file, "%036h", beat);
    sent++;
    last_progress = cycle;
  endtask

  // Take every output beat
  always @(posedge out_clk) begin
    if (out_rst_n === 1'b1 && out_valid === 1'b1 && out_ready === 1'b1) begin
      if ($isunknown({out_first, out_last, out_data})) fail($sformatf("output beat %0d is unknown", received));
      if (out_first === 1'b1) begin
        firsts++;
        if (received != 0) fail($sformatf("out_first with beat %0d", received));
      end
      if (out_last === 1'b1) begin
        lasts++;
        if (received != SET_BEATS - 1) fail($sformatf("out_last with beat %0d", received));
        set_done = 1'b1;
      end
      $fdisplay(output_file, "%0d %b %b %032h", received, out_first, out_last, out_data);
      received++;
      last_progress = cycle;
    end
  end

  // Main
  initial begin
    int written;
    int ready_wait;

    void'($value$plusargs("beats=%s", beats_path));
    void'($value$plusargs("output=%s", output_path));
    void'($value$plusargs("record=%s", record_path));
    beats_file = $fopen(beats_path, "w");
    output_file = $fopen(output_path, "w");
    if (beats_file == 0 || output_file == 0) begin
      $display("BENCH FAIL cannot open %s or %s", beats_path, output_path);
      $finish;
    end
    $display("bench: bank map run, beats to %s, output to %s, write record to %s", beats_path, output_path,
             record_path);

    // Reset both domains
    repeat (8) @(posedge clk);
    @(negedge out_clk);
    out_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    out_ready = 1'b1;
    @(posedge clk);
    checking = 1'b1;

    // Record every bank write from the reset sweep on
    pse_bank_log::enabled = 1'b1;

    ready_wait = 0;
    while (in_ready !== 1'b1 && ready_wait < READY_LIMIT) begin
      @(posedge clk);
      ready_wait++;
    end
    if (in_ready !== 1'b1) fail($sformatf("in_ready still low %0d cycles after reset", READY_LIMIT));
    $display("bench: cycle %0d in_ready after the reset sweep", cycle);

    // Write the same law into all 16 angles of every channel of preset 0, and use one angle a set.
    // A load copies every angle and the partitions take the highest start among them, so an entry
    // left unwritten would load unknown starts.
    for (int c = 0; c < CHANNELS; c++) begin
      for (int a = 0; a < 16; a += 3) send(preset_beat(16 * c + a, (a + 3 > 16) ? 16 - a : 3, LAW_ENTRY));
    end
    send(config_beat(3'd3, 140'd0));
    send(config_beat(3'd4, 140'd0));
    $display("bench: cycle %0d preset 0 written and selected", cycle);

    // Send one set, each beat carrying four tagged samples
    for (int s = 0; s < DEPTHS; s++) begin
      for (int g = 0; g < GROUPS; g++) send(data_beat(g, s));
      if (s % 128 == 127) $display("bench: cycle %0d sample index %0d sent", cycle, s);
    end
    @(negedge clk);
    in_valid = 1'b0;

    // Wait for the whole set at the output
    while (!set_done) @(posedge clk);
    repeat (32) @(posedge clk);
    $display("bench: cycle %0d %0d beats sent, %0d output beats received", cycle, sent, received);
    if (received != SET_BEATS) fail($sformatf("%0d output beats, expected %0d", received, SET_BEATS));
    if (firsts != 1 || lasts != 1) fail($sformatf("%0d out_first and %0d out_last beats", firsts, lasts));
    if (in_error !== 1'b0) fail($sformatf("in_error is %b", in_error));

    // Dump the write record
    written = dump_writes(record_path);
    if (written < 0) fail($sformatf("cannot write %s", record_path));
    else $display("bench: %0d bank writes recorded in %s", written, record_path);
    $fclose(beats_file);
    $fclose(output_file);

    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  // Stop a run in which neither port moves, and keep its write record
  always @(posedge clk) begin
    if (cycle - last_progress > STALL_CYCLES) begin
      fail($sformatf("no transfer at either port for %0d cycles: %0d beats sent, %0d received, in_ready %b, out_valid %b",
                     STALL_CYCLES, sent, received, in_ready, out_valid));
      $display("bench: %0d bank writes recorded in %s", dump_writes(record_path), record_path);
      $display("BENCH FAIL %0d failures", failures);
      $finish;
    end
  end

endmodule
