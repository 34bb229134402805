module pse_top (in_data,
    out_data,
    VDD,
    VSS);
 input in_data;
 output out_data;
 inout VDD;
 inout VSS;

 BUFx2_ASAP7_75t_L output0 (.A(in_data),
    .Y(out_data),
    .VDD(VDD),
    .VSS(VSS));
 TAPCELL_ASAP7_75t_L tap0 (.VDD(VDD),
    .VSS(VSS));
endmodule
