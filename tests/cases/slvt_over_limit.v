// Two SLVT cells of seven, with physical cells that would hide the share
module slvt_over_limit (clk,
    data_in,
    data_out);
 input clk;
 input data_in;
 output data_out;

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;

 BUFx2_ASAP7_75t_R input1 (.A(data_in),
    .Y(net1));
 INVx1_ASAP7_75t_SL \u_core/invert[0]  (.A(net1),
    .Y(net2));
 NAND2xp5_ASAP7_75t_L \u_core/gate  (.A(net2),
    .B(net1),
    .Y(net3));
 DFFHQNx1_ASAP7_75t_R \u_core/state_reg  (.CLK(clk),
    .D(net3),
    .QN(net4));
 INVx2_ASAP7_75t_SL \u_core/invert[1]  (.A(net4),
    .Y(net5));
 BUFx4_ASAP7_75t_L output2 (.A(net5),
    .Y(data_out));
 TIELOx1_ASAP7_75t_R tie_low (.L(net6));
 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 FILLER_ASAP7_75t_R FILLER_0 ();
 FILLERxp5_ASAP7_75t_L FILLER_1 ();
 FILLERxp5_ASAP7_75t_SL FILLER_2 ();
 DECAPx1_ASAP7_75t_R DECAP_0 ();
endmodule
