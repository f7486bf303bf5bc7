// Scan netlist with 17 short chains, for the scan shift check. The gate of
// chain 5 takes test_mode through an inverter pair and drives its port
// through a buffer.
module frc (core_clk, core_rst_n, hclk, hresetn, test_mode, scan_en, scan_in, scan_out, vec_valid, vec_ready, vec_data, prev_fill_req_valid, prev_fill_req_ready, prev_fill_req_addr, prev_fill_rsp_valid, prev_fill_rsp_ready, prev_fill_rsp_data, next_fill_req_valid, next_fill_req_ready, next_fill_req_addr, next_fill_rsp_valid, next_fill_rsp_ready, next_fill_rsp_data, pix_valid, pix_ready, pix_data, hsel, haddr, htrans, hwrite, hsize, hburst, hprot, hready, hwdata, hrdata, hreadyout, hresp, irq);
  input core_clk;
  input core_rst_n;
  input hclk;
  input hresetn;
  input test_mode;
  input scan_en;
  input [16:0] scan_in;
  output [16:0] scan_out;
  input vec_valid;
  output vec_ready;
  input [63:0] vec_data;
  output prev_fill_req_valid;
  input prev_fill_req_ready;
  output [20:0] prev_fill_req_addr;
  input prev_fill_rsp_valid;
  output prev_fill_rsp_ready;
  input [255:0] prev_fill_rsp_data;
  output next_fill_req_valid;
  input next_fill_req_ready;
  output [20:0] next_fill_req_addr;
  input next_fill_rsp_valid;
  output next_fill_rsp_ready;
  input [255:0] next_fill_rsp_data;
  output pix_valid;
  input pix_ready;
  output [119:0] pix_data;
  input hsel;
  input [31:0] haddr;
  input [1:0] htrans;
  input hwrite;
  input [2:0] hsize;
  input [2:0] hburst;
  input [3:0] hprot;
  input hready;
  input [31:0] hwdata;
  output [31:0] hrdata;
  output hreadyout;
  output hresp;
  output irq;

  wire gated_clk;
  wire hclk_buffered;

  ICGx2_ASAP7_75t_L clock_gate (.CLK(core_clk), .ENA(scan_en), .SE(test_mode), .GCLK(gated_clk));
  BUFx2_ASAP7_75t_L hclk_buffer (.A(hclk), .Y(hclk_buffered));

  wire chain0_q0;
  SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(core_clk), .D(vec_data[0]), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
  wire chain0_q1;
  SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(core_clk), .D(vec_data[1]), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
  wire chain0_q2;
  SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(core_clk), .D(vec_data[2]), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
  AND2x2_ASAP7_75t_L scan_out_gate0 (.A(chain0_q2), .B(test_mode), .Y(scan_out[0]));

  wire chain1_q0;
  SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(core_clk), .D(vec_data[3]), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  wire chain1_q1;
  SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(core_clk), .D(vec_data[4]), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
  wire chain1_q2;
  SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(core_clk), .D(vec_data[5]), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
  AND2x2_ASAP7_75t_L scan_out_gate1 (.A(chain1_q2), .B(test_mode), .Y(scan_out[1]));

  wire chain2_q0;
  SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(core_clk), .D(vec_data[6]), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
  wire chain2_inverted;
  INVx1_ASAP7_75t_L chain2_inverter (.A(chain2_q0), .Y(chain2_inverted));
  wire chain2_q1;
  SDFHx1_ASAP7_75t_L chain2_flop1 (.CLK(core_clk), .D(vec_data[7]), .SE(scan_en), .SI(chain2_inverted), .QN(chain2_q1));
  wire chain2_q2;
  SDFHx1_ASAP7_75t_L chain2_flop2 (.CLK(core_clk), .D(vec_data[8]), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
  AND2x2_ASAP7_75t_L scan_out_gate2 (.A(chain2_q2), .B(test_mode), .Y(scan_out[2]));

  wire chain3_q0;
  SDFHx1_ASAP7_75t_L chain3_flop0 (.CLK(core_clk), .D(vec_data[9]), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
  wire chain3_q1;
  SDFHx1_ASAP7_75t_L chain3_flop1 (.CLK(core_clk), .D(vec_data[10]), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
  wire chain3_q2;
  SDFHx1_ASAP7_75t_L chain3_flop2 (.CLK(core_clk), .D(vec_data[11]), .SE(scan_en), .SI(chain3_q1), .QN(chain3_q2));
  AND2x2_ASAP7_75t_L scan_out_gate3 (.A(chain3_q2), .B(test_mode), .Y(scan_out[3]));

  wire chain4_q0;
  SDFHx1_ASAP7_75t_L chain4_flop0 (.CLK(gated_clk), .D(vec_data[12]), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
  wire chain4_q1;
  SDFHx1_ASAP7_75t_L chain4_flop1 (.CLK(gated_clk), .D(vec_data[13]), .SE(scan_en), .SI(chain4_q0), .QN(chain4_q1));
  wire chain4_q2;
  SDFHx1_ASAP7_75t_L chain4_flop2 (.CLK(gated_clk), .D(vec_data[14]), .SE(scan_en), .SI(chain4_q1), .QN(chain4_q2));
  AND2x2_ASAP7_75t_L scan_out_gate4 (.A(chain4_q2), .B(test_mode), .Y(scan_out[4]));

  wire chain5_q0;
  SDFHx1_ASAP7_75t_L chain5_flop0 (.CLK(core_clk), .D(vec_data[15]), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
  wire chain5_q1;
  SDFHx1_ASAP7_75t_L chain5_flop1 (.CLK(core_clk), .D(vec_data[16]), .SE(scan_en), .SI(chain5_q0), .QN(chain5_q1));
  wire chain5_q2;
  SDFHx1_ASAP7_75t_L chain5_flop2 (.CLK(core_clk), .D(vec_data[17]), .SE(scan_en), .SI(chain5_q1), .QN(chain5_q2));
  wire mode_inverted5;
  wire mode_repeated5;
  wire mode_buffered5;
  wire scan_out_gated5;
  INVx2_ASAP7_75t_L mode_inverter5a (.A(test_mode), .Y(mode_inverted5));
  INVx2_ASAP7_75t_L mode_inverter5b (.A(mode_inverted5), .Y(mode_repeated5));
  BUFx2_ASAP7_75t_L mode_buffer5 (.A(mode_repeated5), .Y(mode_buffered5));
  AND2x2_ASAP7_75t_L scan_out_gate5 (.A(chain5_q2), .B(mode_buffered5), .Y(scan_out_gated5));
  BUFx4_ASAP7_75t_L scan_out_buffer5 (.A(scan_out_gated5), .Y(scan_out[5]));

  wire chain6_q0;
  SDFHx1_ASAP7_75t_L chain6_flop0 (.CLK(core_clk), .D(vec_data[18]), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
  wire chain6_q1;
  SDFHx1_ASAP7_75t_L chain6_flop1 (.CLK(core_clk), .D(vec_data[19]), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q1));
  wire chain6_q2;
  SDFHx1_ASAP7_75t_L chain6_flop2 (.CLK(core_clk), .D(vec_data[20]), .SE(scan_en), .SI(chain6_q1), .QN(chain6_q2));
  AND2x2_ASAP7_75t_L scan_out_gate6 (.A(chain6_q2), .B(test_mode), .Y(scan_out[6]));

  wire chain7_q0;
  SDFHx1_ASAP7_75t_L chain7_flop0 (.CLK(core_clk), .D(vec_data[21]), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
  wire chain7_q1;
  SDFHx1_ASAP7_75t_L chain7_flop1 (.CLK(core_clk), .D(vec_data[22]), .SE(scan_en), .SI(chain7_q0), .QN(chain7_q1));
  wire chain7_q2;
  SDFHx1_ASAP7_75t_L chain7_flop2 (.CLK(core_clk), .D(vec_data[23]), .SE(scan_en), .SI(chain7_q1), .QN(chain7_q2));
  AND2x2_ASAP7_75t_L scan_out_gate7 (.A(chain7_q2), .B(test_mode), .Y(scan_out[7]));

  wire chain8_q0;
  SDFHx1_ASAP7_75t_L chain8_flop0 (.CLK(core_clk), .D(vec_data[24]), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_q0));
  wire chain8_q1;
  SDFHx1_ASAP7_75t_L chain8_flop1 (.CLK(core_clk), .D(vec_data[25]), .SE(scan_en), .SI(chain8_q0), .QN(chain8_q1));
  wire chain8_q2;
  SDFHx1_ASAP7_75t_L chain8_flop2 (.CLK(core_clk), .D(vec_data[26]), .SE(scan_en), .SI(chain8_q1), .QN(chain8_q2));
  AND2x2_ASAP7_75t_L scan_out_gate8 (.A(chain8_q2), .B(test_mode), .Y(scan_out[8]));

  wire chain9_q0;
  SDFHx1_ASAP7_75t_L chain9_flop0 (.CLK(core_clk), .D(vec_data[27]), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_q0));
  wire chain9_q1;
  SDFHx1_ASAP7_75t_L chain9_flop1 (.CLK(core_clk), .D(vec_data[28]), .SE(scan_en), .SI(chain9_q0), .QN(chain9_q1));
  wire chain9_q2;
  SDFHx1_ASAP7_75t_L chain9_flop2 (.CLK(core_clk), .D(vec_data[29]), .SE(scan_en), .SI(chain9_q1), .QN(chain9_q2));
  AND2x2_ASAP7_75t_L scan_out_gate9 (.A(chain9_q2), .B(test_mode), .Y(scan_out[9]));

  wire chain10_q0;
  SDFHx1_ASAP7_75t_L chain10_flop0 (.CLK(core_clk), .D(vec_data[30]), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_q0));
  wire chain10_q1;
  SDFHx1_ASAP7_75t_L chain10_flop1 (.CLK(core_clk), .D(vec_data[31]), .SE(scan_en), .SI(chain10_q0), .QN(chain10_q1));
  wire chain10_q2;
  SDFHx1_ASAP7_75t_L chain10_flop2 (.CLK(core_clk), .D(vec_data[32]), .SE(scan_en), .SI(chain10_q1), .QN(chain10_q2));
  AND2x2_ASAP7_75t_L scan_out_gate10 (.A(chain10_q2), .B(test_mode), .Y(scan_out[10]));

  wire chain11_q0;
  SDFHx1_ASAP7_75t_L chain11_flop0 (.CLK(core_clk), .D(vec_data[33]), .SE(scan_en), .SI(scan_in[11]), .QN(chain11_q0));
  wire chain11_q1;
  SDFHx1_ASAP7_75t_L chain11_flop1 (.CLK(core_clk), .D(vec_data[34]), .SE(scan_en), .SI(chain11_q0), .QN(chain11_q1));
  wire chain11_q2;
  SDFHx1_ASAP7_75t_L chain11_flop2 (.CLK(core_clk), .D(vec_data[35]), .SE(scan_en), .SI(chain11_q1), .QN(chain11_q2));
  AND2x2_ASAP7_75t_L scan_out_gate11 (.A(chain11_q2), .B(test_mode), .Y(scan_out[11]));

  wire chain12_q0;
  SDFHx1_ASAP7_75t_L chain12_flop0 (.CLK(core_clk), .D(vec_data[36]), .SE(scan_en), .SI(scan_in[12]), .QN(chain12_q0));
  wire chain12_q1;
  SDFHx1_ASAP7_75t_L chain12_flop1 (.CLK(core_clk), .D(vec_data[37]), .SE(scan_en), .SI(chain12_q0), .QN(chain12_q1));
  wire chain12_q2;
  SDFHx1_ASAP7_75t_L chain12_flop2 (.CLK(core_clk), .D(vec_data[38]), .SE(scan_en), .SI(chain12_q1), .QN(chain12_q2));
  AND2x2_ASAP7_75t_L scan_out_gate12 (.A(chain12_q2), .B(test_mode), .Y(scan_out[12]));

  wire chain13_q0;
  SDFHx1_ASAP7_75t_L chain13_flop0 (.CLK(core_clk), .D(vec_data[39]), .SE(scan_en), .SI(scan_in[13]), .QN(chain13_q0));
  wire chain13_q1;
  SDFHx1_ASAP7_75t_L chain13_flop1 (.CLK(core_clk), .D(vec_data[40]), .SE(scan_en), .SI(chain13_q0), .QN(chain13_q1));
  wire chain13_q2;
  SDFHx1_ASAP7_75t_L chain13_flop2 (.CLK(core_clk), .D(vec_data[41]), .SE(scan_en), .SI(chain13_q1), .QN(chain13_q2));
  AND2x2_ASAP7_75t_L scan_out_gate13 (.A(chain13_q2), .B(test_mode), .Y(scan_out[13]));

  wire chain14_q0;
  SDFHx1_ASAP7_75t_L chain14_flop0 (.CLK(core_clk), .D(vec_data[42]), .SE(scan_en), .SI(scan_in[14]), .QN(chain14_q0));
  wire chain14_q1;
  SDFHx1_ASAP7_75t_L chain14_flop1 (.CLK(core_clk), .D(vec_data[43]), .SE(scan_en), .SI(chain14_q0), .QN(chain14_q1));
  wire chain14_q2;
  SDFHx1_ASAP7_75t_L chain14_flop2 (.CLK(core_clk), .D(vec_data[44]), .SE(scan_en), .SI(chain14_q1), .QN(chain14_q2));
  AND2x2_ASAP7_75t_L scan_out_gate14 (.A(chain14_q2), .B(test_mode), .Y(scan_out[14]));

  wire chain15_q0;
  SDFHx1_ASAP7_75t_L chain15_flop0 (.CLK(core_clk), .D(vec_data[45]), .SE(scan_en), .SI(scan_in[15]), .QN(chain15_q0));
  wire chain15_q1;
  SDFHx1_ASAP7_75t_L chain15_flop1 (.CLK(core_clk), .D(vec_data[46]), .SE(scan_en), .SI(chain15_q0), .QN(chain15_q1));
  wire chain15_q2;
  SDFHx1_ASAP7_75t_L chain15_flop2 (.CLK(core_clk), .D(vec_data[47]), .SE(scan_en), .SI(chain15_q1), .QN(chain15_q2));
  AND2x2_ASAP7_75t_L scan_out_gate15 (.A(chain15_q2), .B(test_mode), .Y(scan_out[15]));

  wire chain16_q0;
  SDFHx1_ASAP7_75t_L chain16_flop0 (.CLK(hclk_buffered), .D(vec_data[48]), .SE(scan_en), .SI(scan_in[16]), .QN(chain16_q0));
  wire chain16_q1;
  SDFHx1_ASAP7_75t_L chain16_flop1 (.CLK(hclk_buffered), .D(vec_data[49]), .SE(scan_en), .SI(chain16_q0), .QN(chain16_q1));
  wire chain16_q2;
  SDFHx1_ASAP7_75t_L chain16_flop2 (.CLK(hclk_buffered), .D(vec_data[50]), .SE(scan_en), .SI(chain16_q1), .QN(chain16_q2));
  wire chain16_q3;
  SDFHx1_ASAP7_75t_L chain16_flop3 (.CLK(hclk_buffered), .D(vec_data[51]), .SE(scan_en), .SI(chain16_q2), .QN(chain16_q3));
  AND2x2_ASAP7_75t_L scan_out_gate16 (.A(chain16_q3), .B(test_mode), .Y(scan_out[16]));

endmodule
