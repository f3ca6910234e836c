module sync_gray #(
    parameter int WIDTH = 4,
    parameter int STAGES = 2
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    // one synchronizer a bit, valid only for a Gray-coded source
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
        sync_bit #(
            .STAGES (STAGES)
        ) u_sync (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (d[i]),
            .q     (q[i])
        );
    end

endmodule
