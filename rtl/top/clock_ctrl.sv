module clock_ctrl
    import bbm_pkg::*;
(
    input  logic                clk_core,
    input  logic                rst_n,
    input  logic                scan_en,
    input  logic [CHANNELS:0]   wake,
    input  logic [CHANNELS:0]   force_on,
    output logic [CHANNELS-1:0] gclk_chan,
    output logic                gclk_map
);

    // enable registers
    logic [CHANNELS:0] enable_off;
    logic [CHANNELS:0] gclk;

    // Store the enables inverted, because the kit's flops only reset to 0 and every gate must be
    // open during reset.
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            enable_off <= '0;
        end else begin
            enable_off <= ~(wake | force_on);
        end
    end

    // regional gates, channels then map
    for (genvar i = 0; i <= CHANNELS; i++) begin : g_gate
        clock_gate u_gate (
            .clk         (clk_core),
            .enable      (!enable_off[i]),
            .test_enable (scan_en),
            .gclk        (gclk[i])
        );
    end

    assign gclk_chan = gclk[CHANNELS-1:0];
    assign gclk_map = gclk[CHANNELS];

endmodule
