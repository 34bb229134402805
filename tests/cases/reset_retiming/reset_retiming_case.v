// Core reset straight into the output FIFO's read side
module reset_retiming_case (clk, rst_n, out_clk, out_rst_n, test_mode, scan_en, scan_in, write_enable, read_enable,
    out_valid);
  input clk;
  input rst_n;
  input out_clk;
  input out_rst_n;
  input test_mode;
  input scan_en;
  input scan_in;
  input write_enable;
  input read_enable;
  output out_valid;
  wire one;
  wire func_mode;
  wire write_clk;
  wire read_clk;
  wire rst_n_buffered;
  wire core_stage0_n;
  wire core_stage0;
  wire core_stage1_n;
  wire core_stage1;
  wire core_rst_n;
  wire core_out_stage0_n;
  wire core_out_stage0;
  wire core_out_stage1_n;
  wire core_out_stage1;
  wire core_out_retime0_n;
  wire core_out_retime0;
  wire core_out_retime1_n;
  wire core_out_retime1;
  wire core_out_rst_n;
  wire write_rst_n;
  wire write_next;
  wire write_pointer_n;
  wire out_stage0_n;
  wire out_stage0;
  wire out_stage1_n;
  wire out_stage1;
  wire out_own_rst_n;
  wire out_core_stage0_n;
  wire out_core_stage0;
  wire out_core_stage1_n;
  wire out_core_stage1;
  wire out_core_rst_n;
  wire read_rst_n;
  wire read_next;
  wire read_pointer_n;
  wire valid_next;
  wire valid_n;

  TIEHIx1_ASAP7_75t_L u_tie (.H(one));
  INVx1_ASAP7_75t_L u_mode_inverter (.A(test_mode), .Y(func_mode));
  ICGx1_ASAP7_75t_L u_write_gate (.CLK(clk), .ENA(write_enable), .SE(scan_en), .GCLK(write_clk));
  BUFx2_ASAP7_75t_L u_read_clock_buffer (.A(out_clk), .Y(read_clk));
  BUFx2_ASAP7_75t_L u_reset_buffer (.A(rst_n), .Y(rst_n_buffered));

  // Core reset in the core domain
  DFFASRHQNx1_ASAP7_75t_L \u_core_reset_sync.stages[0] (.CLK(clk), .D(one), .RESETN(rst_n_buffered), .SETN(one),
    .QN(core_stage0_n));
  INVx1_ASAP7_75t_L \u_core_reset_sync.u_stage0_inverter (.A(core_stage0_n), .Y(core_stage0));
  DFFASRHQNx1_ASAP7_75t_L \u_core_reset_sync.stages[1] (.CLK(clk), .D(core_stage0), .RESETN(rst_n_buffered),
    .SETN(one), .QN(core_stage1_n));
  INVx1_ASAP7_75t_L \u_core_reset_sync.u_stage1_inverter (.A(core_stage1_n), .Y(core_stage1));
  AO22x1_ASAP7_75t_L \u_core_reset_sync.u_bypass (.A1(test_mode), .A2(rst_n), .B1(func_mode), .B2(core_stage1),
    .Y(core_rst_n));

  // Output reset in the core domain, retimed by two flops
  DFFASRHQNx1_ASAP7_75t_L \u_core_out_reset_sync.stages[0] (.CLK(clk), .D(one), .RESETN(out_rst_n), .SETN(one),
    .QN(core_out_stage0_n));
  INVx1_ASAP7_75t_L \u_core_out_reset_sync.u_stage0_inverter (.A(core_out_stage0_n), .Y(core_out_stage0));
  DFFASRHQNx1_ASAP7_75t_L \u_core_out_reset_sync.stages[1] (.CLK(clk), .D(core_out_stage0), .RESETN(out_rst_n),
    .SETN(one), .QN(core_out_stage1_n));
  INVx1_ASAP7_75t_L \u_core_out_reset_sync.u_stage1_inverter (.A(core_out_stage1_n), .Y(core_out_stage1));
  DFFHQNx1_ASAP7_75t_L \u_core_out_reset_sync.retime[0] (.CLK(clk), .D(core_out_stage1), .QN(core_out_retime0_n));
  INVx1_ASAP7_75t_L \u_core_out_reset_sync.u_retime0_inverter (.A(core_out_retime0_n), .Y(core_out_retime0));
  DFFHQNx1_ASAP7_75t_L \u_core_out_reset_sync.retime[1] (.CLK(clk), .D(core_out_retime0), .QN(core_out_retime1_n));
  INVx1_ASAP7_75t_L \u_core_out_reset_sync.u_retime1_inverter (.A(core_out_retime1_n), .Y(core_out_retime1));
  AO22x1_ASAP7_75t_L \u_core_out_reset_sync.u_bypass (.A1(test_mode), .A2(out_rst_n), .B1(func_mode),
    .B2(core_out_retime1), .Y(core_out_rst_n));

  // Write side on the gated core clock, its scan input after the first retiming flop
  AND2x2_ASAP7_75t_L \u_fifo.u_write_reset (.A(core_rst_n), .B(core_out_rst_n), .Y(write_rst_n));
  AND2x2_ASAP7_75t_L \u_fifo.u_write_next (.A(write_rst_n), .B(write_pointer_n), .Y(write_next));
  SDFHx1_ASAP7_75t_L \u_fifo.write_pointer (.CLK(write_clk), .D(write_next), .SE(scan_en), .SI(core_out_retime0_n),
    .QN(write_pointer_n));

  // Output reset in the output domain
  DFFASRHQNx1_ASAP7_75t_L \u_out_reset_sync.stages[0] (.CLK(out_clk), .D(one), .RESETN(out_rst_n), .SETN(one),
    .QN(out_stage0_n));
  INVx1_ASAP7_75t_L \u_out_reset_sync.u_stage0_inverter (.A(out_stage0_n), .Y(out_stage0));
  DFFASRHQNx1_ASAP7_75t_L \u_out_reset_sync.stages[1] (.CLK(out_clk), .D(out_stage0), .RESETN(out_rst_n),
    .SETN(one), .QN(out_stage1_n));
  INVx1_ASAP7_75t_L \u_out_reset_sync.u_stage1_inverter (.A(out_stage1_n), .Y(out_stage1));
  AO22x1_ASAP7_75t_L \u_out_reset_sync.u_bypass (.A1(test_mode), .A2(out_rst_n), .B1(func_mode), .B2(out_stage1),
    .Y(out_own_rst_n));

  // Core reset in the output domain, not retimed
  DFFASRHQNx1_ASAP7_75t_L \u_out_core_reset_sync.stages[0] (.CLK(out_clk), .D(one), .RESETN(rst_n), .SETN(one),
    .QN(out_core_stage0_n));
  INVx1_ASAP7_75t_L \u_out_core_reset_sync.u_stage0_inverter (.A(out_core_stage0_n), .Y(out_core_stage0));
  DFFASRHQNx1_ASAP7_75t_L \u_out_core_reset_sync.stages[1] (.CLK(out_clk), .D(out_core_stage0), .RESETN(rst_n),
    .SETN(one), .QN(out_core_stage1_n));
  INVx1_ASAP7_75t_L \u_out_core_reset_sync.u_stage1_inverter (.A(out_core_stage1_n), .Y(out_core_stage1));
  AO22x1_ASAP7_75t_L \u_out_core_reset_sync.u_bypass (.A1(test_mode), .A2(rst_n), .B1(func_mode),
    .B2(out_core_stage1), .Y(out_core_rst_n));

  // Read side on the buffered output clock
  AND2x2_ASAP7_75t_L \u_fifo.u_read_reset (.A(out_own_rst_n), .B(out_core_rst_n), .Y(read_rst_n));
  AND3x1_ASAP7_75t_L \u_fifo.u_read_next (.A(read_rst_n), .B(read_enable), .C(read_pointer_n), .Y(read_next));
  DFFHQNx1_ASAP7_75t_L \u_fifo.read_pointer (.CLK(read_clk), .D(read_next), .QN(read_pointer_n));
  AND2x2_ASAP7_75t_L \u_fifo.u_valid_next (.A(read_rst_n), .B(read_enable), .Y(valid_next));
  DFFHQNx1_ASAP7_75t_L \u_fifo.out_valid (.CLK(read_clk), .D(valid_next), .QN(valid_n));
  INVx1_ASAP7_75t_L u_valid_inverter (.A(valid_n), .Y(out_valid));

endmodule
