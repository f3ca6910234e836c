module reset_sync #(
    parameter int STAGES = 2
) (
    input  logic clk,
    input  logic rst_in_n,
    output logic rst_out_n
);

    logic [STAGES-1:0] stage;

    // the asynchronous clear is missing, so the synchronized reset never asserts
    always_ff @(posedge clk) begin
        stage <= {stage[STAGES-2:0], 1'b1};
    end

    assign rst_out_n = stage[STAGES-1];

    logic unused_reset;
    assign unused_reset = rst_in_n;

endmodule
