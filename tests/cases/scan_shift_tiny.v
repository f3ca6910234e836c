module scan_tiny (clk_a, clk_b, rst_n, enable, d, q, scan_en, test_mode, scan_in, scan_out);
  input clk_a;
  input clk_b;
  input rst_n;
  input enable;
  input d;
  output q;
  input scan_en;
  input test_mode;
  input [2:0] scan_in;
  output [2:0] scan_out;
  wire clk_a_0;
  wire clk_a_1;
  wire clk_b_gated;
  wire [2:0] a;
  wire [1:0] b;
  wire c;
  wire q_next;

  sg13g2_buf_4 clkbuf_0 (.A(clk_a), .X(clk_a_0));
  sg13g2_buf_4 clkbuf_1 (.A(clk_a_0), .X(clk_a_1));
  sg13g2_slgcp_1 gate_b (.CLK(clk_b), .GATE(enable), .SCE(scan_en), .GCLK(clk_b_gated));

  sg13g2_sdfrbpq_1 a0_reg (.CLK(clk_a), .D(d), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(a[0]));
  sg13g2_sdfrbpq_1 a1_reg (.CLK(clk_a_0), .D(a[0]), .RESET_B(rst_n), .SCD(a[0]), .SCE(scan_en), .Q(a[1]));
  sg13g2_sdfrbpq_1 a2_reg (.CLK(clk_a_1), .D(q_next), .RESET_B(rst_n), .SCD(a[1]), .SCE(scan_en), .Q(a[2]));
  sg13g2_xor2_1 mix (.A(a[1]), .B(b[1]), .X(q_next));

  sg13g2_sdfrbpq_1 b0_reg (.CLK(clk_b_gated), .D(a[2]), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(b[0]));
  sg13g2_sdfrbpq_1 b1_reg (.CLK(clk_b_gated), .D(b[0]), .RESET_B(rst_n), .SCD(b[0]), .SCE(scan_en), .Q(b[1]));

  sg13g2_sdfrbpq_1 c0_reg (.CLK(clk_a_1), .D(b[1]), .RESET_B(rst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(c));

  sg13g2_buf_1 out_0 (.A(a[2]), .X(scan_out[0]));
  sg13g2_buf_1 out_1 (.A(b[1]), .X(scan_out[1]));
  sg13g2_buf_2 out_2 (.A(c), .X(scan_out[2]));
  sg13g2_buf_1 out_q (.A(c), .X(q));
endmodule
