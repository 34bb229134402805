module pse_top (in_data,
    out_data);
 input in_data;
 output out_data;

 BUFx2_ASAP7_75t_L output0 (.A(in_data),
    .Y(out_data));
endmodule
