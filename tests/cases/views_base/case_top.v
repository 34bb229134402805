module case_top (clk,
    in_data,
    out_data);
 input clk;
 input [1:0] in_data;
 output [1:0] out_data;

 wire \out_data_q[0] ;
 wire \out_data_q[1] ;

 DFFHQNx1_ASAP7_75t_L \out_data[0]$_DFF_P_  (.CLK(clk),
    .D(in_data[0]),
    .QN(\out_data_q[0] ));
 DFFHQNx1_ASAP7_75t_L \out_data[1]$_DFF_P_  (.CLK(clk),
    .D(in_data[1]),
    .QN(\out_data_q[1] ));
 INVx1_ASAP7_75t_L output0 (.A(\out_data_q[0] ),
    .Y(out_data[0]));
 INVx1_ASAP7_75t_L output1 (.A(\out_data_q[1] ),
    .Y(out_data[1]));
endmodule
