module status_fifo #(
    parameter int WIDTH = 6,
    parameter int DEPTH = 8
) (
    // write side
    input  logic             clk_fl,
    input  logic             fl_rst_n,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,

    // read side
    input  logic             clk_core,
    input  logic             core_rst_n,
    input  logic             core_clear,
    output logic             pop_valid,
    output logic [WIDTH-1:0] pop_data,
    output logic             nonempty
);

    localparam int ADDR_BITS = $clog2(DEPTH);
    localparam int PTR_BITS = ADDR_BITS + 1;

    logic [WIDTH-1:0]    slot [DEPTH];
    logic [PTR_BITS-1:0] write_bin;
    logic [PTR_BITS-1:0] write_gray;
    logic [PTR_BITS-1:0] write_bin_next;
    logic [PTR_BITS-1:0] write_gray_seen;
    logic [PTR_BITS-1:0] read_bin;
    logic [PTR_BITS-1:0] read_gray;
    logic [PTR_BITS-1:0] read_bin_next;

    // write side
    assign write_bin_next = write_bin + 1'b1;

    always_ff @(posedge clk_fl) begin
        if (push) begin
            slot[write_bin[ADDR_BITS-1:0]] <= push_data;
        end
    end

    always_ff @(posedge clk_fl or negedge fl_rst_n) begin
        if (!fl_rst_n) begin
            write_bin <= '0;
            write_gray <= '0;
        end else if (push) begin
            write_bin <= write_bin_next;
            write_gray <= write_bin_next ^ (write_bin_next >> 1);
        end
    end

    // read side
    // one stage more than core_clear, so that a pointer cleared by rst_fl_n arrives only once the clear holds
    sync_gray #(
        .WIDTH  (PTR_BITS),
        .STAGES (3)
    ) u_write_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (write_gray),
        .q     (write_gray_seen)
    );

    assign nonempty = write_gray_seen != read_gray;
    assign read_bin_next = read_bin + 1'b1;

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_bin <= '0;
            read_gray <= '0;
            pop_valid <= 1'b0;
            pop_data <= '0;
        end else if (core_clear) begin
            read_bin <= '0;
            read_gray <= '0;
            pop_valid <= 1'b0;
            pop_data <= '0;
        end else begin
            pop_valid <= nonempty;
            if (nonempty) begin
                pop_data <= slot[read_bin[ADDR_BITS-1:0]];
                read_bin <= read_bin_next;
                read_gray <= read_bin_next ^ (read_bin_next >> 1);
            end
        end
    end

endmodule
