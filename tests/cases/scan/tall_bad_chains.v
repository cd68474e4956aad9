// hand-made chains with faults for the scan check at the level pqd_tall, two flops a chain: chain 8, the APB
// chain, is clocked from core_clk, and the second flop of chain 4 takes an inverted scan enable
module pqd (apb_clk,
    apb_irq,
    apb_penable,
    apb_pready,
    apb_psel,
    apb_pslverr,
    apb_pwrite,
    apb_rst_n,
    core_clk,
    core_rst_n,
    m_axis_tlast,
    m_axis_tready,
    m_axis_tvalid,
    s_axis_tlast,
    s_axis_tready,
    s_axis_tvalid,
    scan_en,
    scan_mode,
    apb_paddr,
    apb_prdata,
    apb_pwdata,
    m_axis_tdata,
    m_axis_tkeep,
    m_axis_tuser,
    s_axis_tdata,
    s_axis_tkeep,
    s_axis_tuser,
    scan_in,
    scan_out);
 input apb_clk;
 output apb_irq;
 input apb_penable;
 output apb_pready;
 input apb_psel;
 output apb_pslverr;
 input apb_pwrite;
 input apb_rst_n;
 input core_clk;
 input core_rst_n;
 output m_axis_tlast;
 input m_axis_tready;
 output m_axis_tvalid;
 input s_axis_tlast;
 output s_axis_tready;
 input s_axis_tvalid;
 input scan_en;
 input scan_mode;
 input [11:0] apb_paddr;
 output [31:0] apb_prdata;
 input [31:0] apb_pwdata;
 output [255:0] m_axis_tdata;
 output [31:0] m_axis_tkeep;
 output [63:0] m_axis_tuser;
 input [63:0] s_axis_tdata;
 input [7:0] s_axis_tkeep;
 input [1:0] s_axis_tuser;
 input [8:0] scan_in;
 output [8:0] scan_out;
 wire n0_0, n0_1, n1_0, n1_1, n2_0, n2_1, n3_0, n3_1, n4_0, n4_1, n5_0, n5_1, n6_0, n6_1, n7_0, n7_1, n8_0, n8_1;
 wire scan_en_inverted;

 INVx1_ASAP7_75t_R c4_enable (.A(scan_en), .Y(scan_en_inverted));
 SDFHx1_ASAP7_75t_R c0_f0 (.CLK(core_clk), .QN(n0_0), .D(n0_0), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R c0_f1 (.CLK(core_clk), .QN(n0_1), .D(n0_1), .SE(scan_en), .SI(n0_0));
 SDFHx1_ASAP7_75t_R c1_f0 (.CLK(core_clk), .QN(n1_0), .D(n1_0), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R c1_f1 (.CLK(core_clk), .QN(n1_1), .D(n1_1), .SE(scan_en), .SI(n1_0));
 SDFHx1_ASAP7_75t_R c2_f0 (.CLK(core_clk), .QN(n2_0), .D(n2_0), .SE(scan_en), .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R c2_f1 (.CLK(core_clk), .QN(n2_1), .D(n2_1), .SE(scan_en), .SI(n2_0));
 SDFHx1_ASAP7_75t_R c3_f0 (.CLK(core_clk), .QN(n3_0), .D(n3_0), .SE(scan_en), .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R c3_f1 (.CLK(core_clk), .QN(n3_1), .D(n3_1), .SE(scan_en), .SI(n3_0));
 SDFHx1_ASAP7_75t_R c4_f0 (.CLK(core_clk), .QN(n4_0), .D(n4_0), .SE(scan_en), .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R c4_f1 (.CLK(core_clk), .QN(n4_1), .D(n4_1), .SE(scan_en_inverted), .SI(n4_0));
 SDFHx1_ASAP7_75t_R c5_f0 (.CLK(core_clk), .QN(n5_0), .D(n5_0), .SE(scan_en), .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R c5_f1 (.CLK(core_clk), .QN(n5_1), .D(n5_1), .SE(scan_en), .SI(n5_0));
 SDFHx1_ASAP7_75t_R c6_f0 (.CLK(core_clk), .QN(n6_0), .D(n6_0), .SE(scan_en), .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R c6_f1 (.CLK(core_clk), .QN(n6_1), .D(n6_1), .SE(scan_en), .SI(n6_0));
 SDFHx1_ASAP7_75t_R c7_f0 (.CLK(core_clk), .QN(n7_0), .D(n7_0), .SE(scan_en), .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_R c7_f1 (.CLK(core_clk), .QN(n7_1), .D(n7_1), .SE(scan_en), .SI(n7_0));
 SDFHx1_ASAP7_75t_R c8_f0 (.CLK(core_clk), .QN(n8_0), .D(n8_0), .SE(scan_en), .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_R c8_f1 (.CLK(core_clk), .QN(n8_1), .D(n8_1), .SE(scan_en), .SI(n8_0));

 assign scan_out[0] = n0_1;
 assign scan_out[1] = n1_1;
 assign scan_out[2] = n2_1;
 assign scan_out[3] = n3_1;
 assign scan_out[4] = n4_1;
 assign scan_out[5] = n5_1;
 assign scan_out[6] = n6_1;
 assign scan_out[7] = n7_1;
 assign scan_out[8] = n8_1;
endmodule
