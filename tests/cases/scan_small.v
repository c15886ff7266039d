module iqc (clk_core,
    clk_ring,
    rst_core_n,
    rst_ring_n,
    tx0_in_iq,
    tx0_in_stb,
    tx1_in_iq,
    tx1_in_stb,
    lb_iq,
    lb_stb,
    lb_chain,
    ring_in_data,
    ring_in_valid,
    pwr_req,
    scan_en,
    test_mode,
    scan_in,
    tx0_out_iq,
    tx0_out_stb,
    tx1_out_iq,
    tx1_out_stb,
    ring_out_data,
    ring_out_valid,
    pwr_ack,
    scan_out);
 input clk_core;
 input clk_ring;
 input rst_core_n;
 input rst_ring_n;
 input [31:0] tx0_in_iq;
 input tx0_in_stb;
 input [31:0] tx1_in_iq;
 input tx1_in_stb;
 input [31:0] lb_iq;
 input lb_stb;
 input lb_chain;
 input [7:0] ring_in_data;
 input ring_in_valid;
 input pwr_req;
 input scan_en;
 input test_mode;
 input [31:0] scan_in;
 output [31:0] tx0_out_iq;
 output tx0_out_stb;
 output [31:0] tx1_out_iq;
 output tx1_out_stb;
 output [7:0] ring_out_data;
 output ring_out_valid;
 output pwr_ack;
 output [31:0] scan_out;

 wire tie_low;
 wire clk_est;
 wire est_clk_en;
 wire iso_en;
 wire \u_iso/pass ;
 wire \u_ring/clk_buf ;
 wire \u_ring/q0_0 ;
 wire \u_ring/q0_1 ;
 wire \u_ring/q0_2 ;
 wire \u_corr1/q1_0 ;
 wire \u_corr1/q1_1 ;
 wire \u_corr0/q2_0 ;
 wire \u_corr0/q2_1 ;
 wire \u_corr0/q2_2 ;
 wire \u_corr1/q3_0 ;
 wire \u_corr1/q3_1 ;
 wire \u_corr1/q3_2 ;
 wire \u_corr1/q3_3 ;
 wire \u_corr0/q4_0 ;
 wire \u_corr1/q5_0 ;
 wire \u_corr1/q5_1 ;
 wire \u_corr0/q6_0 ;
 wire \u_corr0/q6_1 ;
 wire \u_corr0/q6_2 ;
 wire \u_corr1/q7_0 ;
 wire \u_corr1/q7_1 ;
 wire \u_corr1/q7_2 ;
 wire \u_corr1/q7_3 ;
 wire \u_corr0/q8_0 ;
 wire \u_est/u_qr/q9_0 ;
 wire \u_est/u_qr/q9_1 ;
 wire \u_est/u_qr/q10_0 ;
 wire \u_est/u_qr/q10_1 ;
 wire \u_est/u_qr/q10_2 ;
 wire \u_est/u_qr/q11_0 ;
 wire \u_est/u_qr/q11_1 ;
 wire \u_est/u_qr/q11_2 ;
 wire \u_est/u_qr/q11_3 ;
 wire \u_est/u_qr/q12_0 ;
 wire \u_est/u_qr/q13_0 ;
 wire \u_est/u_qr/q13_1 ;
 wire \u_est/u_qr/q14_0 ;
 wire \u_est/u_qr/q14_1 ;
 wire \u_est/u_qr/q14_2 ;
 wire \u_est/u_qr/q15_0 ;
 wire \u_est/u_qr/q15_1 ;
 wire \u_est/u_qr/q15_2 ;
 wire \u_est/u_qr/q15_3 ;
 wire \u_est/u_qr/q16_0 ;
 wire \u_est/u_qr/q17_0 ;
 wire \u_est/u_qr/q17_1 ;
 wire \u_est/u_qr/q18_0 ;
 wire \u_est/u_qr/q18_1 ;
 wire \u_est/u_qr/q18_2 ;
 wire \u_est/u_qr/q19_0 ;
 wire \u_est/u_qr/q19_1 ;
 wire \u_est/u_qr/q19_2 ;
 wire \u_est/u_qr/q19_3 ;
 wire \u_est/u_qr/q20_0 ;
 wire \u_est/u_qr/q21_0 ;
 wire \u_est/u_qr/q21_1 ;
 wire \u_est/u_qr/q22_0 ;
 wire \u_est/u_qr/q22_1 ;
 wire \u_est/u_qr/q22_2 ;
 wire \u_est/u_qr/q23_0 ;
 wire \u_est/u_qr/q23_1 ;
 wire \u_est/u_qr/q23_2 ;
 wire \u_est/u_qr/q23_3 ;
 wire \u_est/u_qr/q24_0 ;
 wire \u_est/u_qr/q25_0 ;
 wire \u_est/u_qr/q25_1 ;
 wire \u_est/u_qr/q26_0 ;
 wire \u_est/u_qr/q26_1 ;
 wire \u_est/u_qr/q26_2 ;
 wire \u_est/u_qr/q27_0 ;
 wire \u_est/u_qr/q27_1 ;
 wire \u_est/u_qr/q27_2 ;
 wire \u_est/u_qr/q27_3 ;
 wire \u_est/u_qr/q28_0 ;
 wire \u_est/u_qr/q29_0 ;
 wire \u_est/u_qr/q29_1 ;
 wire \u_est/u_qr/q30_0 ;
 wire \u_est/u_qr/q30_1 ;
 wire \u_est/u_qr/q30_2 ;
 wire \u_est/u_qr/q31_0 ;
 wire \u_est/u_qr/q31_1 ;
 wire \u_est/u_qr/q31_2 ;
 wire \u_est/u_qr/q31_3 ;

 TIELOx1_ASAP7_75t_R tie (.L(tie_low));
 BUFx4_ASAP7_75t_R \u_ring/clk_buf_0  (.A(clk_ring),
    .Y(\u_ring/clk_buf ));
 OR2x2_ASAP7_75t_R \u_pwr/clk_en_or  (.A(test_mode),
    .B(tie_low),
    .Y(est_clk_en));
 INVx1_ASAP7_75t_R \u_pwr/iso_inv  (.A(test_mode),
    .Y(iso_en));
 ICGx2_ASAP7_75t_R \u_est_cg/u_icg  (.ENA(est_clk_en),
    .GCLK(clk_est),
    .SE(scan_en),
    .CLK(clk_core));
 INVx1_ASAP7_75t_R \u_iso/_0_  (.A(iso_en),
    .Y(\u_iso/pass ));
 SDFHx1_ASAP7_75t_R \u_ring/s0_0_reg  (.CLK(\u_ring/clk_buf ),
    .QN(\u_ring/q0_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_ring/s0_1_reg  (.CLK(\u_ring/clk_buf ),
    .QN(\u_ring/q0_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_ring/q0_0 ));
 SDFHx1_ASAP7_75t_R \u_ring/s0_2_reg  (.CLK(\u_ring/clk_buf ),
    .QN(\u_ring/q0_2 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_ring/q0_1 ));
 BUFx2_ASAP7_75t_R scan_out_buf_0 (.A(\u_ring/q0_2 ),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_corr1/s1_0_reg  (.CLK(clk_core),
    .QN(\u_corr1/q1_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \u_corr1/s1_1_reg  (.CLK(clk_core),
    .QN(\u_corr1/q1_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_corr1/q1_0 ));
 BUFx2_ASAP7_75t_R scan_out_buf_1 (.A(\u_corr1/q1_1 ),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R \u_corr0/s2_0_reg  (.CLK(clk_core),
    .QN(\u_corr0/q2_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \u_corr0/s2_1_reg  (.CLK(clk_core),
    .QN(\u_corr0/q2_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_corr0/q2_0 ));
 SDFHx1_ASAP7_75t_R \u_corr0/s2_2_reg  (.CLK(clk_core),
    .QN(\u_corr0/q2_2 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_corr0/q2_1 ));
 BUFx2_ASAP7_75t_R scan_out_buf_2 (.A(\u_corr0/q2_2 ),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R \u_corr1/s3_0_reg  (.CLK(clk_core),
    .QN(\u_corr1/q3_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \u_corr1/s3_1_reg  (.CLK(clk_core),
    .QN(\u_corr1/q3_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_corr1/q3_0 ));
 SDFHx1_ASAP7_75t_R \u_corr1/s3_2_reg  (.CLK(clk_core),
    .QN(\u_corr1/q3_2 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_corr1/q3_1 ));
 SDFHx1_ASAP7_75t_R \u_corr1/s3_3_reg  (.CLK(clk_core),
    .QN(\u_corr1/q3_3 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_corr1/q3_2 ));
 BUFx2_ASAP7_75t_R scan_out_buf_3 (.A(\u_corr1/q3_3 ),
    .Y(scan_out[3]));
 SDFHx1_ASAP7_75t_R \u_corr0/s4_0_reg  (.CLK(clk_core),
    .QN(\u_corr0/q4_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[4]));
 BUFx2_ASAP7_75t_R scan_out_buf_4 (.A(\u_corr0/q4_0 ),
    .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_R \u_corr1/s5_0_reg  (.CLK(clk_core),
    .QN(\u_corr1/q5_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R \u_corr1/s5_1_reg  (.CLK(clk_core),
    .QN(\u_corr1/q5_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_corr1/q5_0 ));
 BUFx2_ASAP7_75t_R scan_out_buf_5 (.A(\u_corr1/q5_1 ),
    .Y(scan_out[5]));
 SDFHx1_ASAP7_75t_R \u_corr0/s6_0_reg  (.CLK(clk_core),
    .QN(\u_corr0/q6_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R \u_corr0/s6_1_reg  (.CLK(clk_core),
    .QN(\u_corr0/q6_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_corr0/q6_0 ));
 SDFHx1_ASAP7_75t_R \u_corr0/s6_2_reg  (.CLK(clk_core),
    .QN(\u_corr0/q6_2 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_corr0/q6_1 ));
 BUFx2_ASAP7_75t_R scan_out_buf_6 (.A(\u_corr0/q6_2 ),
    .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_R \u_corr1/s7_0_reg  (.CLK(clk_core),
    .QN(\u_corr1/q7_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R \u_corr1/s7_1_reg  (.CLK(clk_core),
    .QN(\u_corr1/q7_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_corr1/q7_0 ));
 SDFHx1_ASAP7_75t_R \u_corr1/s7_2_reg  (.CLK(clk_core),
    .QN(\u_corr1/q7_2 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_corr1/q7_1 ));
 SDFHx1_ASAP7_75t_R \u_corr1/s7_3_reg  (.CLK(clk_core),
    .QN(\u_corr1/q7_3 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_corr1/q7_2 ));
 BUFx2_ASAP7_75t_R scan_out_buf_7 (.A(\u_corr1/q7_3 ),
    .Y(scan_out[7]));
 SDFHx1_ASAP7_75t_R \u_corr0/s8_0_reg  (.CLK(clk_core),
    .QN(\u_corr0/q8_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[8]));
 BUFx2_ASAP7_75t_R scan_out_buf_8 (.A(\u_corr0/q8_0 ),
    .Y(scan_out[8]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s9_0_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q9_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s9_1_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q9_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q9_0 ));
 AND2x2_ASAP7_75t_R \u_iso/u_scan.g_bit[0].u_clamp  (.A(\u_est/u_qr/q9_1 ),
    .B(\u_iso/pass ),
    .Y(scan_out[9]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s10_0_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q10_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s10_1_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q10_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q10_0 ));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s10_2_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q10_2 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q10_1 ));
 AND2x2_ASAP7_75t_R \u_iso/u_scan.g_bit[1].u_clamp  (.A(\u_est/u_qr/q10_2 ),
    .B(\u_iso/pass ),
    .Y(scan_out[10]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s11_0_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q11_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s11_1_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q11_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q11_0 ));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s11_2_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q11_2 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q11_1 ));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s11_3_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q11_3 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q11_2 ));
 AND2x2_ASAP7_75t_R \u_iso/u_scan.g_bit[2].u_clamp  (.A(\u_est/u_qr/q11_3 ),
    .B(\u_iso/pass ),
    .Y(scan_out[11]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s12_0_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q12_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[12]));
 AND2x2_ASAP7_75t_R \u_iso/u_scan.g_bit[3].u_clamp  (.A(\u_est/u_qr/q12_0 ),
    .B(\u_iso/pass ),
    .Y(scan_out[12]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s13_0_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q13_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s13_1_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q13_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q13_0 ));
 AND2x2_ASAP7_75t_R \u_iso/u_scan.g_bit[4].u_clamp  (.A(\u_est/u_qr/q13_1 ),
    .B(\u_iso/pass ),
    .Y(scan_out[13]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s14_0_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q14_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s14_1_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q14_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q14_0 ));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s14_2_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q14_2 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q14_1 ));
 AND2x2_ASAP7_75t_R \u_iso/u_scan.g_bit[5].u_clamp  (.A(\u_est/u_qr/q14_2 ),
    .B(\u_iso/pass ),
    .Y(scan_out[14]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s15_0_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q15_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[15]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s15_1_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q15_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q15_0 ));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s15_2_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q15_2 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q15_1 ));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s15_3_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q15_3 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q15_2 ));
 AND2x2_ASAP7_75t_R \u_iso/u_scan.g_bit[6].u_clamp  (.A(\u_est/u_qr/q15_3 ),
    .B(\u_iso/pass ),
    .Y(scan_out[15]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s16_0_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q16_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[16]));
 AND2x2_ASAP7_75t_R \u_iso/u_scan.g_bit[7].u_clamp  (.A(\u_est/u_qr/q16_0 ),
    .B(\u_iso/pass ),
    .Y(scan_out[16]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s17_0_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q17_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[17]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s17_1_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q17_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q17_0 ));
 AND2x2_ASAP7_75t_R \u_iso/u_scan.g_bit[8].u_clamp  (.A(\u_est/u_qr/q17_1 ),
    .B(\u_iso/pass ),
    .Y(scan_out[17]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s18_0_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q18_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[18]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s18_1_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q18_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q18_0 ));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s18_2_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q18_2 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q18_1 ));
 AND2x2_ASAP7_75t_R \u_iso/u_scan.g_bit[9].u_clamp  (.A(\u_est/u_qr/q18_2 ),
    .B(\u_iso/pass ),
    .Y(scan_out[18]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s19_0_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q19_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[19]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s19_1_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q19_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q19_0 ));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s19_2_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q19_2 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q19_1 ));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s19_3_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q19_3 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q19_2 ));
 AND2x2_ASAP7_75t_R \u_iso/u_scan.g_bit[10].u_clamp  (.A(\u_est/u_qr/q19_3 ),
    .B(\u_iso/pass ),
    .Y(scan_out[19]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s20_0_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q20_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[20]));
 AND2x2_ASAP7_75t_R \u_iso/u_scan.g_bit[11].u_clamp  (.A(\u_est/u_qr/q20_0 ),
    .B(\u_iso/pass ),
    .Y(scan_out[20]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s21_0_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q21_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[21]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s21_1_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q21_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q21_0 ));
 AND2x2_ASAP7_75t_R \u_iso/u_scan.g_bit[12].u_clamp  (.A(\u_est/u_qr/q21_1 ),
    .B(\u_iso/pass ),
    .Y(scan_out[21]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s22_0_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q22_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[22]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s22_1_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q22_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q22_0 ));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s22_2_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q22_2 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q22_1 ));
 AND2x2_ASAP7_75t_R \u_iso/u_scan.g_bit[13].u_clamp  (.A(\u_est/u_qr/q22_2 ),
    .B(\u_iso/pass ),
    .Y(scan_out[22]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s23_0_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q23_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[23]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s23_1_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q23_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q23_0 ));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s23_2_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q23_2 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q23_1 ));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s23_3_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q23_3 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q23_2 ));
 AND2x2_ASAP7_75t_R \u_iso/u_scan.g_bit[14].u_clamp  (.A(\u_est/u_qr/q23_3 ),
    .B(\u_iso/pass ),
    .Y(scan_out[23]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s24_0_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q24_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[24]));
 AND2x2_ASAP7_75t_R \u_iso/u_scan.g_bit[15].u_clamp  (.A(\u_est/u_qr/q24_0 ),
    .B(\u_iso/pass ),
    .Y(scan_out[24]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s25_0_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q25_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[25]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s25_1_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q25_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q25_0 ));
 AND2x2_ASAP7_75t_R \u_iso/u_scan.g_bit[16].u_clamp  (.A(\u_est/u_qr/q25_1 ),
    .B(\u_iso/pass ),
    .Y(scan_out[25]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s26_0_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q26_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[26]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s26_1_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q26_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q26_0 ));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s26_2_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q26_2 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q26_1 ));
 AND2x2_ASAP7_75t_R \u_iso/u_scan.g_bit[17].u_clamp  (.A(\u_est/u_qr/q26_2 ),
    .B(\u_iso/pass ),
    .Y(scan_out[26]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s27_0_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q27_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[27]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s27_1_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q27_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q27_0 ));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s27_2_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q27_2 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q27_1 ));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s27_3_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q27_3 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q27_2 ));
 AND2x2_ASAP7_75t_R \u_iso/u_scan.g_bit[18].u_clamp  (.A(\u_est/u_qr/q27_3 ),
    .B(\u_iso/pass ),
    .Y(scan_out[27]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s28_0_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q28_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[28]));
 AND2x2_ASAP7_75t_R \u_iso/u_scan.g_bit[19].u_clamp  (.A(\u_est/u_qr/q28_0 ),
    .B(\u_iso/pass ),
    .Y(scan_out[28]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s29_0_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q29_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[29]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s29_1_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q29_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q29_0 ));
 AND2x2_ASAP7_75t_R \u_iso/u_scan.g_bit[20].u_clamp  (.A(\u_est/u_qr/q29_1 ),
    .B(\u_iso/pass ),
    .Y(scan_out[29]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s30_0_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q30_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[30]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s30_1_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q30_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q30_0 ));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s30_2_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q30_2 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q30_1 ));
 AND2x2_ASAP7_75t_R \u_iso/u_scan.g_bit[21].u_clamp  (.A(\u_est/u_qr/q30_2 ),
    .B(\u_iso/pass ),
    .Y(scan_out[30]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s31_0_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q31_0 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(scan_in[31]));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s31_1_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q31_1 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q31_0 ));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s31_2_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q31_2 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q31_1 ));
 SDFHx1_ASAP7_75t_R \u_est/u_qr/s31_3_reg  (.CLK(clk_est),
    .QN(\u_est/u_qr/q31_3 ),
    .D(tie_low),
    .SE(scan_en),
    .SI(\u_est/u_qr/q31_2 ));
 AND2x2_ASAP7_75t_R \u_iso/u_scan.g_bit[22].u_clamp  (.A(\u_est/u_qr/q31_3 ),
    .B(\u_iso/pass ),
    .Y(scan_out[31]));
endmodule
