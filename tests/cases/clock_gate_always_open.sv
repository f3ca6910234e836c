module clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gclk
);

    // the enable is ignored, so that every gate passes every edge
    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (1'b1),
        .SCE  (test_enable),
        .GCLK (gclk)
    );

    logic unused;
    assign unused = enable;

endmodule
