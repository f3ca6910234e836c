module top_regs
    import bbm_pkg::*;
(
    input  logic                    clk_core,
    input  logic                    rst_n,

    input  logic                    reg_valid,
    input  logic                    reg_write,
    // byte lanes are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]             reg_addr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]             reg_wdata,
    output logic                    reg_ready,
    output logic                    reg_error,
    output logic [31:0]             reg_rdata,
    output logic                    irq_core,

    output logic                    mem_valid,
    output logic                    mem_journal,
    output logic                    mem_write,
    output logic [10:0]             mem_addr,
    output logic [31:0]             mem_wdata,
    input  logic                    mem_ready,
    input  logic [31:0]             mem_rdata,

    output logic [CHANNELS-1:0]     cfg_valid,
    output logic                    cfg_write,
    output logic [9:0]              cfg_addr,
    output logic [31:0]             cfg_wdata,
    input  logic [CHANNELS-1:0]     cfg_ready,
    input  logic [CHANNELS-1:0]     cfg_error,
    input  logic [32*CHANNELS-1:0]  cfg_rdata,

    input  logic                    status_busy,
    input  logic                    pool_empty_event,
    input  logic                    journal_full_event,
    input  logic                    unmapped_event,
    input  logic                    lost_event,
    input  logic [19:0]             lost_lpn,
    input  logic                    record_committed_event,
    input  logic [7:0]              journal_written,
    input  logic [7:0]              journal_committed,

    output logic                    save_en,
    output logic [CHANNELS:0]       gate_force
);

    // register offsets
    localparam logic [2:0] CTRL = 3'd0;
    localparam logic [2:0] STATUS = 3'd1;
    localparam logic [2:0] IRQ_STATUS = 3'd2;
    localparam logic [2:0] IRQ_MASK = 3'd3;
    localparam logic [2:0] JOURNAL_COUNT = 3'd4;
    localparam logic [2:0] LOST_COUNT = 3'd5;
    localparam logic [2:0] LOST_LPN = 3'd6;
    localparam logic [2:0] UNMAPPED_COUNT = 3'd7;

    // region decode
    logic                        in_top;
    logic                        in_journal;
    logic                        in_map;
    logic                        in_channel;
    logic                        in_pool;
    logic                        in_pool_len;
    logic [1:0]                  channel;
    logic [2:0]                  offset;

    assign in_top = reg_addr[15:5] == 11'd0;
    assign in_journal = reg_addr[15:10] == 6'b0000_10;
    assign in_map = reg_addr[15:13] == 3'b001;
    assign in_pool = reg_addr[15:14] == 2'b01 && reg_addr[11];
    assign in_channel = reg_addr[15:14] == 2'b01 && (reg_addr[11] || reg_addr[10:8] == 3'b000);
    assign in_pool_len = reg_addr[15:14] == 2'b01 && reg_addr[11:2] == 10'h003;
    assign channel = reg_addr[13:12];
    assign offset = reg_addr[4:2];

    // memory and channel requests
    assign mem_journal = !reg_addr[13];
    assign mem_write = reg_write;
    assign mem_addr = {reg_addr[12:10] & {3{reg_addr[13]}}, reg_addr[9:2]};
    assign mem_wdata = reg_wdata;
    assign cfg_write = reg_write;
    assign cfg_addr = reg_addr[11:2];
    assign cfg_wdata = reg_wdata;

    // access control
    logic                        busy;
    logic                        take;
    logic                        locked;
    logic                        refused;
    logic                        top_write;
    logic                        cfg_done;

    assign take = reg_valid && !busy;
    assign locked = save_en || status_busy;
    // a CH_POOL_LEN write restarts the pool pointers, so it is locked like a pool write, or a spare
    // already given out would be offered again
    assign refused = !(in_top || in_journal || in_map || in_channel)
                  || (reg_write && (in_journal || in_map || in_pool || in_pool_len) && locked);
    assign top_write = take && !refused && in_top && reg_write;
    assign cfg_done = |(cfg_valid & cfg_ready);

    // top register state
    logic [3:0]                  status_sticky;
    logic [4:0]                  irq_status;
    logic [4:0]                  irq_mask;
    logic [4:0]                  irq_events;
    logic [15:0]                 lost_count;
    logic [19:0]                 lost_lpn_last;
    logic [15:0]                 unmapped_count;
    logic [31:0]                 top_rdata;

    assign irq_events = {record_committed_event, lost_event, unmapped_event, journal_full_event, pool_empty_event};

    always_comb begin
        top_rdata = '0;
        case (offset)
            CTRL: top_rdata = {23'd0, gate_force, 3'd0, save_en};
            STATUS: top_rdata = {27'd0, status_busy, status_sticky};
            IRQ_STATUS: top_rdata = {27'd0, irq_status};
            IRQ_MASK: top_rdata = {27'd0, irq_mask};
            JOURNAL_COUNT: top_rdata = {16'd0, journal_committed, journal_written};
            LOST_COUNT: top_rdata = {16'd0, lost_count};
            LOST_LPN: top_rdata = {12'd0, lost_lpn_last};
            UNMAPPED_COUNT: top_rdata = {16'd0, unmapped_count};
            default: top_rdata = '0;
        endcase
    end

    // access sequence
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            mem_valid <= 1'b0;
            cfg_valid <= '0;
            reg_ready <= 1'b0;
            reg_error <= 1'b0;
            reg_rdata <= '0;
        end else begin
            reg_ready <= 1'b0;

            if (reg_ready) begin
                busy <= 1'b0;
            end

            if (take) begin
                busy <= 1'b1;
                if (refused) begin
                    reg_ready <= 1'b1;
                    reg_error <= 1'b1;
                end else if (in_top) begin
                    reg_ready <= 1'b1;
                    reg_error <= 1'b0;
                    reg_rdata <= top_rdata;
                end else if (in_channel) begin
                    cfg_valid[channel] <= 1'b1;
                end else begin
                    mem_valid <= 1'b1;
                end
            end

            if (mem_valid && mem_ready) begin
                mem_valid <= 1'b0;
                reg_ready <= 1'b1;
                reg_error <= 1'b0;
                reg_rdata <= mem_rdata;
            end

            if (cfg_done) begin
                cfg_valid <= '0;
                reg_ready <= 1'b1;
                reg_error <= cfg_error[channel];
                reg_rdata <= cfg_rdata[32*channel +: 32];
            end
        end
    end

    // control register
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            save_en <= 1'b0;
            gate_force <= '0;
        end else if (top_write && offset == CTRL) begin
            save_en <= reg_wdata[0];
            gate_force <= reg_wdata[8:4];
        end
    end

    // status and interrupts
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            status_sticky <= '0;
            irq_status <= '0;
            irq_mask <= '0;
            irq_core <= 1'b0;
        end else begin
            status_sticky <= status_sticky | irq_events[3:0];
            irq_core <= |(irq_status & irq_mask);

            // an event in the cycle of its clearing write stays set
            if (top_write && offset == IRQ_STATUS) begin
                irq_status <= (irq_status & ~reg_wdata[4:0]) | irq_events;
            end else begin
                irq_status <= irq_status | irq_events;
            end

            if (top_write && offset == IRQ_MASK) begin
                irq_mask <= reg_wdata[4:0];
            end
        end
    end

    // lost and unmapped pages
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            lost_count <= '0;
            lost_lpn_last <= '0;
            unmapped_count <= '0;
        end else begin
            if (lost_event) begin
                lost_count <= lost_count + 16'd1;
                lost_lpn_last <= lost_lpn;
            end

            if (unmapped_event) begin
                unmapped_count <= unmapped_count + 16'd1;
            end
        end
    end

endmodule
