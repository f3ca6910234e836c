module apb_regs (
    input  logic        pclk,
    input  logic        presetn,
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        test_mode,

    input  logic        apb_psel,
    // the slave starts an access on psel alone, in whichever phase it first sees it
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        apb_penable,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        apb_pwrite,
    // byte lanes are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    output logic        apb_irq,

    output logic        reg_valid,
    output logic        reg_write,
    output logic [15:0] reg_addr,
    output logic [31:0] reg_wdata,
    input  logic        reg_ready,
    input  logic        reg_error,
    input  logic [31:0] reg_rdata,
    input  logic        irq_core
);

    // reset synchronizers
    logic rst_pclk_sync_n;
    logic rst_core_in_pclk_sync_n;
    logic rst_core_sync_n;
    logic rst_pclk_in_core_sync_n;
    logic rst_pclk_n;
    logic core_up_now;
    logic core_alive;
    logic rst_core_local_n;
    logic rst_pclk_in_core_n;
    logic pclk_reset_now;
    logic pclk_side_reset;

    reset_sync u_reset_pclk (
        .clk       (pclk),
        .rst_in_n  (presetn),
        .rst_out_n (rst_pclk_sync_n)
    );

    reset_sync u_reset_core_in_pclk (
        .clk       (pclk),
        .rst_in_n  (rst_core_n),
        .rst_out_n (rst_core_in_pclk_sync_n)
    );

    reset_sync u_reset_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .rst_out_n (rst_core_sync_n)
    );

    reset_sync u_reset_pclk_in_core (
        .clk       (clk_core),
        .rst_in_n  (presetn),
        .rst_out_n (rst_pclk_in_core_sync_n)
    );

    assign rst_pclk_n = test_mode ? presetn : rst_pclk_sync_n;
    assign core_up_now = test_mode ? rst_core_n : rst_core_in_pclk_sync_n;
    assign rst_core_local_n = test_mode ? rst_core_n : rst_core_sync_n;
    assign rst_pclk_in_core_n = test_mode ? presetn : rst_pclk_in_core_sync_n;
    assign pclk_reset_now = !rst_pclk_in_core_n;

    // The core state is synchronized without a reset. A reset value would stand in for it for two
    // cycles after presetn, and a wrong one could send out a request that the core takes once refused.
    sync_bit u_core_alive_sync (
        .clk   (pclk),
        .rst_n (1'b1),
        .d     (core_up_now),
        .q     (core_alive)
    );

    // The CLK_CORE side is reset by rst_core_n only. presetn clears it synchronously, through
    // pclk_side_reset, because its outputs feed top_regs, which presetn must not reach asynchronously.
    sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_pclk_reset_sync (
        .clk   (clk_core),
        .rst_n (rst_core_local_n),
        .d     (pclk_reset_now),
        .q     (pclk_side_reset)
    );

    // pclk side synchronizers
    logic req_toggle;
    logic ack_toggle;
    logic ack_seen;

    sync_bit u_sync_ack (
        .clk   (pclk),
        .rst_n (rst_pclk_n),
        .d     (ack_toggle),
        .q     (ack_seen)
    );

    sync_bit u_sync_irq (
        .clk   (pclk),
        .rst_n (rst_pclk_n),
        .d     (irq_core),
        .q     (apb_irq)
    );

    // address decode
    logic in_map;

    always_comb begin
        in_map = 1'b0;
        if (apb_paddr[15:8] == 8'h00) begin
            in_map = 1'b1;
        end
        if (apb_paddr[15:10] == 6'b0000_10) begin
            in_map = 1'b1;
        end
        if (apb_paddr[15:13] == 3'b001) begin
            in_map = 1'b1;
        end
        if (apb_paddr[15:14] == 2'b01 && (apb_paddr[11] || apb_paddr[10:8] == 3'b000)) begin
            in_map = 1'b1;
        end
    end

    // apb slave
    logic        start;
    logic        busy;
    logic        response_ok_core;
    logic [31:0] response_data_core;
    logic        request_write;
    logic [15:2] request_addr;
    logic [31:0] request_wdata;

    // An access is also started in its access phase, because the setup phase of an access that
    // follows presetn at once falls inside the reset synchronizer's delay.
    assign start = apb_psel && !busy && !apb_pready;

    always_ff @(posedge pclk or negedge rst_pclk_n) begin
        if (!rst_pclk_n) begin
            busy <= 1'b0;
            req_toggle <= 1'b0;
            request_write <= 1'b0;
            request_addr <= '0;
            request_wdata <= '0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= '0;
        end else begin
            apb_pready <= 1'b0;

            if (start && in_map) begin
                busy <= 1'b1;
                req_toggle <= !req_toggle;
                request_write <= apb_pwrite;
                request_addr <= apb_paddr[15:2];
                request_wdata <= apb_pwdata;
            end

            if (start && !in_map) begin
                apb_pready <= 1'b1;
                apb_pslverr <= 1'b1;
            end

            if (busy && !core_alive) begin
                busy <= 1'b0;
                apb_pready <= 1'b1;
                apb_pslverr <= 1'b1;
            end else if (busy && req_toggle == ack_seen) begin
                busy <= 1'b0;
                apb_pready <= 1'b1;
                apb_pslverr <= !response_ok_core;
                apb_prdata <= response_data_core;
            end

            // keep the toggle at the core's reset value
            if (!core_alive) begin
                req_toggle <= 1'b0;
            end
        end
    end

    // core side: request synchronizer
    logic req_seen;
    logic take;

    // one stage more than pclk_side_reset, so that a toggle cleared by presetn arrives only once the clear holds
    sync_bit #(
        .STAGES (3)
    ) u_sync_req (
        .clk   (clk_core),
        .rst_n (rst_core_local_n),
        .d     (req_toggle),
        .q     (req_seen)
    );

    assign take = !reg_valid && req_seen != ack_toggle && !pclk_side_reset;

    assign reg_addr[1:0] = 2'b00;

    // core side: request and response
    always_ff @(posedge clk_core or negedge rst_core_local_n) begin
        if (!rst_core_local_n) begin
            reg_valid <= 1'b0;
            ack_toggle <= 1'b0;
            response_ok_core <= 1'b0;
            response_data_core <= '0;
        end else if (pclk_side_reset) begin
            reg_valid <= 1'b0;
            ack_toggle <= 1'b0;
            response_ok_core <= 1'b0;
            response_data_core <= '0;
        end else begin
            if (take) begin
                reg_valid <= 1'b1;
            end

            if (reg_valid && reg_ready) begin
                reg_valid <= 1'b0;
                ack_toggle <= !ack_toggle;
                response_ok_core <= !reg_error;
                response_data_core <= reg_rdata;
            end
        end
    end

    // Hold the captured request through presetn, so that an access that top_regs has already
    // taken sees stable address and data until it completes.
    always_ff @(posedge clk_core or negedge rst_core_local_n) begin
        if (!rst_core_local_n) begin
            reg_write <= 1'b0;
            reg_addr[15:2] <= '0;
            reg_wdata <= '0;
        end else if (take) begin
            reg_write <= request_write;
            reg_addr[15:2] <= request_addr;
            reg_wdata <= request_wdata;
        end
    end

endmodule
