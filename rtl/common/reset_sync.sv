module reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst_in_n,
    output logic rst_out_n
);

    logic [STAGES-1:0] stage;

    // asserts at once, releases on the clock
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage <= '0;
        end else begin
            stage <= {stage[STAGES-2:0], 1'b1};
        end
    end

    assign rst_out_n = stage[STAGES-1];

endmodule
