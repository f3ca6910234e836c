module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gclk
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (gclk)
    );

endmodule
