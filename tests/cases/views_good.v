module ibcref (clk_core,
    req_ready,
    req_valid,
    ref_data);
 input clk_core;
 output req_ready;
 input req_valid;
 output [1:0] ref_data;

 wire _0_;

 DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(clk_core),
    .D(req_valid),
    .QN(_0_));
 INVx2_ASAP7_75t_R ready_out (.A(_0_),
    .Y(req_ready));
 TIELOx1_ASAP7_75t_R data_low (.L(ref_data[0]));
 TIELOx1_ASAP7_75t_R data_high (.L(ref_data[1]));
endmodule
