module reset_crossing (
    input  logic clk,
    input  logic rst_a_n,
    input  logic rst_b_n,
    input  logic d,
    output logic q,
    output logic echo
);

    logic both_rst_n;
    logic both_sync_n;
    logic a_sync_n;
    logic launch;

    assign both_rst_n = rst_a_n & rst_b_n;

    reset_sync u_both_reset (
        .clk       (clk),
        .rst_in_n  (both_rst_n),
        .rst_out_n (both_sync_n)
    );

    reset_sync u_a_reset (
        .clk       (clk),
        .rst_in_n  (rst_a_n),
        .rst_out_n (a_sync_n)
    );

    // rst_b_n alone clears launch while q samples it
    always_ff @(posedge clk or negedge both_sync_n) begin
        if (!both_sync_n) begin
            launch <= 1'b0;
        end else begin
            launch <= d;
        end
    end

    always_ff @(posedge clk or negedge a_sync_n) begin
        if (!a_sync_n) begin
            q <= 1'b0;
        end else begin
            q <= launch;
        end
    end

    // every reset of q also clears echo
    always_ff @(posedge clk or negedge both_sync_n) begin
        if (!both_sync_n) begin
            echo <= 1'b0;
        end else begin
            echo <= q;
        end
    end

endmodule
