module scan_tiny (clk_a, clk_b, rst_n, d, scan_en, test_mode, scan_in, scan_out);
  input clk_a;
  input clk_b;
  input rst_n;
  input d;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [1:0] a;
  wire [1:0] b;
  wire c;

  sg13g2_sdfrbpq_1 a0_reg (.CLK(clk_a), .D(d), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(a[0]));
  sg13g2_sdfrbpq_1 a1_reg (.CLK(clk_a), .D(a[0]), .RESET_B(rst_n), .SCD(a[0]), .SCE(scan_en), .Q(a[1]));

  // first synchronizer stage that takes D in shift, where D and the chain carry the same value
  sg13g2_sdfrbpq_1 b0_reg (.CLK(clk_b), .D(a[1]), .RESET_B(rst_n), .SCD(a[1]), .SCE(1'b0), .Q(b[0]));
  sg13g2_sdfrbpq_1 b1_reg (.CLK(clk_b), .D(b[0]), .RESET_B(rst_n), .SCD(b[0]), .SCE(scan_en), .Q(b[1]));

  sg13g2_sdfrbpq_1 c0_reg (.CLK(clk_b), .D(d), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(c));

  sg13g2_buf_1 out_0 (.A(b[1]), .X(scan_out[0]));
  sg13g2_buf_1 out_1 (.A(c), .X(scan_out[1]));
endmodule
