module chan_cfg
    import bbm_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,

    // access from the partition input registers
    input  logic             cfg_valid,
    input  logic             cfg_write,
    input  logic [9:0]       cfg_addr,
    input  logic [23:0]      cfg_wdata,
    output logic             cfg_ready,
    output logic             cfg_error,
    output logic [31:0]      cfg_rdata,

    // status and events
    input  logic             channel_idle,
    input  logic             chan_ready,
    input  logic [DIES-1:0]  die_dead,
    input  logic             pool_empty,
    input  logic             program_pass,
    input  logic             fail_report,

    // settings
    output logic             enable,
    output logic [15:0]      poll_interval,
    output logic [23:0]      timeout,
    output logic [9:0]       pool_len,
    output logic             pool_restart,

    // spare pool port
    output logic             pool_access,
    output logic             pool_write,
    output logic [8:0]       pool_index,
    output logic [13:0]      pool_wdata,
    input  logic             pool_done,
    input  logic [15:0]      pool_rdata,

    output logic             busy
);

    localparam logic [5:0] REG_CTRL = 6'h00;
    localparam logic [5:0] REG_POLL = 6'h01;
    localparam logic [5:0] REG_TIMEOUT = 6'h02;
    localparam logic [5:0] REG_POOL_LEN = 6'h03;
    localparam logic [5:0] REG_STATUS = 6'h04;
    localparam logic [5:0] REG_PROGRAMS = 6'h05;
    localparam logic [5:0] REG_FAILS = 6'h06;

    typedef enum logic [1:0] {
        ACCESS_IDLE,
        ACCESS_POOL,
        ACCESS_CLOSE
    } access_state_t;

    access_state_t  access_state;
    logic           start;
    logic           pool_region;
    logic           register_region;
    logic           reg_write;
    logic           timing_write;
    logic           refuse;
    logic [31:0]    read_data;
    logic [23:0]    programs;
    logic [15:0]    fails;

    assign start = access_state == ACCESS_IDLE && cfg_valid;
    assign pool_region = cfg_addr[9];
    assign register_region = cfg_addr[9:6] == 4'd0;
    assign timing_write = cfg_addr[5:0] == REG_POLL || cfg_addr[5:0] == REG_TIMEOUT;

    // the flash side reads these registers without a synchronizer
    assign refuse = cfg_write && register_region && timing_write && (enable || !channel_idle);
    assign reg_write = start && !pool_region && register_region && cfg_write && !refuse;

    // register read data
    always_comb begin
        read_data = '0;
        if (register_region) begin
            case (cfg_addr[5:0])
                REG_CTRL: read_data[0] = enable;
                REG_POLL: read_data[15:0] = poll_interval;
                REG_TIMEOUT: read_data[23:0] = timeout;
                REG_POOL_LEN: read_data[9:0] = pool_len;
                REG_STATUS: read_data = {23'd0, chan_ready, 3'd0, pool_empty, die_dead};
                REG_PROGRAMS: read_data[23:0] = programs;
                REG_FAILS: read_data[15:0] = fails;
                default: read_data = '0;
            endcase
        end
    end

    // access sequence
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_state <= ACCESS_IDLE;
            cfg_ready <= 1'b0;
            cfg_error <= 1'b0;
            cfg_rdata <= '0;
            pool_access <= 1'b0;
            pool_write <= 1'b0;
            pool_index <= '0;
            pool_wdata <= '0;
        end else begin
            cfg_ready <= 1'b0;
            cfg_error <= 1'b0;
            pool_access <= 1'b0;
            unique case (access_state)
                ACCESS_IDLE: begin
                    if (start && pool_region) begin
                        access_state <= ACCESS_POOL;
                        pool_access <= 1'b1;
                        pool_write <= cfg_write;
                        pool_index <= cfg_addr[8:0];
                        pool_wdata <= cfg_wdata[13:0];
                    end else if (start) begin
                        access_state <= ACCESS_CLOSE;
                        cfg_ready <= 1'b1;
                        cfg_error <= refuse;
                        cfg_rdata <= cfg_write ? '0 : read_data;
                    end
                end
                ACCESS_POOL: begin
                    if (pool_done) begin
                        access_state <= ACCESS_CLOSE;
                        cfg_ready <= 1'b1;
                        cfg_rdata <= pool_write ? '0 : {16'd0, pool_rdata};
                    end
                end
                // the request is held until the top sees cfg_ready, so wait for it to fall
                ACCESS_CLOSE: begin
                    if (!cfg_valid) begin
                        access_state <= ACCESS_IDLE;
                    end
                end
            endcase
        end
    end

    // channel registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 1'b0;
            poll_interval <= 16'd256;
            timeout <= 24'h00FFFF;
            pool_len <= '0;
            pool_restart <= 1'b0;
        end else begin
            pool_restart <= reg_write && cfg_addr[5:0] == REG_POOL_LEN;
            if (reg_write) begin
                case (cfg_addr[5:0])
                    REG_CTRL: enable <= cfg_wdata[0];
                    REG_POLL: poll_interval <= cfg_wdata[15:0];
                    REG_TIMEOUT: timeout <= cfg_wdata[23:0];
                    REG_POOL_LEN: pool_len <= cfg_wdata[9:0];
                    default: begin
                    end
                endcase
            end
        end
    end

    // counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            programs <= '0;
            fails <= '0;
        end else begin
            if (program_pass) begin
                programs <= programs + 1'b1;
            end
            if (fail_report) begin
                fails <= fails + 1'b1;
            end
        end
    end

    assign busy = access_state != ACCESS_IDLE || pool_access;

endmodule
