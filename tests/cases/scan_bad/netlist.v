// ----------------------------------------------------------------
// netlist.v
// Scan netlist with one cut and one swapped chain
// ----------------------------------------------------------------
module scan_bad (clk,
    d,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input d;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire gated_clk;
 wire tie_low;
 wire buffered_0_1;
 wire q0_1;
 wire q0_2;
 wire q0_3;
 wire q0_4;
 wire q0_5;
 wire q1_1;
 wire q1_2;
 wire q1_3;
 wire q1_4;
 wire q1_5;
 wire q2_1;
 wire q2_2;
 wire q2_3;
 wire q2_4;
 wire q2_5;

 TAPCELL_ASAP7_75t_R PHY_0 ();
 FILLERxp5_ASAP7_75t_L PHY_1 ();
 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 ICGx1_ASAP7_75t_R u_icg (.ENA(tie_low),
    .GCLK(gated_clk),
    .SE(scan_en),
    .CLK(clk));
 BUFx2_ASAP7_75t_R scan_buffer (.A(q0_1),
    .Y(buffered_0_1));
 SDFHx1_ASAP7_75t_R \c0_q[1]$_DFF_P_  (.CLK(clk),
    .QN(q0_1),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \c0_q[2]$_DFF_P_  (.CLK(clk),
    .QN(q0_2),
    .D(d),
    .SE(scan_en),
    .SI(buffered_0_1));
 SDFHx1_ASAP7_75t_L \c0_q[3]$_DFF_P_  (.CLK(gated_clk),
    .QN(q0_3),
    .D(d),
    .SE(scan_en),
    .SI(q0_2));
 SDFHx1_ASAP7_75t_R \c0_q[4]$_DFF_P_  (.CLK(clk),
    .QN(q0_4),
    .D(d),
    .SE(scan_en),
    .SI(q0_3));
 SDFHx1_ASAP7_75t_R \c0_q[5]$_DFF_P_  (.CLK(clk),
    .QN(q0_5),
    .D(d),
    .SE(scan_en),
    .SI(q0_4));
 SDFHx1_ASAP7_75t_R \c1_q[1]$_DFF_P_  (.CLK(clk),
    .QN(q1_1),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \c1_q[2]$_DFF_P_  (.CLK(clk),
    .QN(q1_2),
    .D(d),
    .SE(scan_en),
    .SI(q1_1));
 SDFHx1_ASAP7_75t_R \c1_q[3]$_DFF_P_  (.CLK(clk),
    .QN(q1_3),
    .D(d),
    .SE(scan_en),
    .SI(tie_low));
 SDFHx1_ASAP7_75t_R \c1_q[4]$_DFF_P_  (.CLK(clk),
    .QN(q1_4),
    .D(d),
    .SE(scan_en),
    .SI(q1_3));
 SDFHx1_ASAP7_75t_R \c1_q[5]$_DFF_P_  (.CLK(clk),
    .QN(q1_5),
    .D(d),
    .SE(scan_en),
    .SI(q1_4));
 SDFHx1_ASAP7_75t_R \c2_q[1]$_DFF_P_  (.CLK(clk),
    .QN(q2_1),
    .D(d),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \c2_q[2]$_DFF_P_  (.CLK(clk),
    .QN(q2_2),
    .D(d),
    .SE(scan_en),
    .SI(q2_3));
 SDFHx1_ASAP7_75t_R \c2_q[3]$_DFF_P_  (.CLK(clk),
    .QN(q2_3),
    .D(d),
    .SE(scan_en),
    .SI(q2_1));
 SDFHx1_ASAP7_75t_R \c2_q[4]$_DFF_P_  (.CLK(clk),
    .QN(q2_4),
    .D(d),
    .SE(scan_en),
    .SI(q2_2));
 SDFHx1_ASAP7_75t_R \c2_q[5]$_DFF_P_  (.CLK(clk),
    .QN(q2_5),
    .D(d),
    .SE(scan_en),
    .SI(q2_4));
 assign scan_out[0] = q0_5;
 assign scan_out[1] = q1_5;
 assign scan_out[2] = q2_5;
endmodule
