module bbm_channel
    import bbm_pkg::*;
(
    // clocks and resets
    input  logic                           clk_core,
    input  logic                           clk_fl,
    input  logic                           rst_core_n,
    input  logic                           rst_fl_n,

    // page words from stripe_issue
    input  logic                           page_valid,
    input  logic                           page_sop,
    input  logic [31:0]                    page_data,
    input  logic [19:0]                    page_lpn,
    input  logic [1:0]                     page_die,
    input  logic [11:0]                    page_block,
    input  logic [SEQ_BITS-1:0]            page_seq,
    input  logic                           page_cancel,
    output logic                           page_half_free,
    output logic [DIES-1:0]                page_entry_free,

    // fail reports to the redirect engine
    output logic                           fail_valid,
    output logic [ENTRY_BITS-1:0]          fail_entry,
    output logic [19:0]                    fail_lpn,
    output logic [1:0]                     fail_die,
    output logic [11:0]                    fail_block,
    output logic                           fail_blocking,
    input  logic                           fail_done,

    // spare offered with the fail report
    output logic                           spare_valid,
    output logic [1:0]                     spare_die,
    output logic [11:0]                    spare_block,
    input  logic                           spare_take,

    // redirect broadcast
    input  logic                           redir_valid,
    input  logic [11:0]                    redir_block,
    input  logic [7:0]                     redir_page,
    input  logic                           redir_lost,

    // refetch ranges
    output logic                           rf_valid,
    output logic [19:0]                    rf_lpn,
    output logic [7:0]                     rf_last_page,
    input  logic                           rf_ready,

    // commit count
    output logic [SEQ_BITS-1:0]            cmt_count,

    // configuration access
    input  logic                           cfg_valid,
    input  logic                           cfg_write,
    input  logic [9:0]                     cfg_addr,
    input  logic [31:0]                    cfg_wdata,
    output logic                           cfg_ready,
    output logic                           cfg_error,
    output logic [31:0]                    cfg_rdata,

    output logic                           busy,

    // flash PHY, on clk_fl
    output logic [DIES-1:0]                phy_ce_n,
    output logic                           phy_cle,
    output logic                           phy_ale,
    output logic                           phy_we,
    output logic                           phy_re,
    output logic [7:0]                     phy_dq_out,
    input  logic [7:0]                     phy_dq_in,
    input  logic                           phy_dq_valid,
    input  logic                           phy_phase,

    // test
    input  logic                           scan_en,
    input  logic                           test_mode,
    input  logic [CHANNEL_SCAN_CHAINS-1:0] scan_in,
    output logic [CHANNEL_SCAN_CHAINS-1:0] scan_out
);

    logic                   core_reset_sync_n;
    logic                   core_rst_n;

    logic                   page_valid_q;
    logic                   page_sop_q;
    logic [31:0]            page_data_q;
    logic [19:0]            page_lpn_q;
    logic [1:0]             page_die_q;
    logic [11:0]            page_block_q;
    logic [SEQ_BITS-1:0]    page_seq_q;
    logic                   page_cancel_q;
    logic                   redir_valid_q;
    logic [11:0]            redir_block_q;
    logic [7:0]             redir_page_q;
    logic                   redir_lost_q;
    logic                   fail_done_q;
    logic                   spare_take_q;
    logic                   rf_ready_q;
    logic                   cfg_valid_q;
    logic                   cfg_write_q;
    logic [9:0]             cfg_addr_q;
    logic [23:0]            cfg_wdata_q;

    logic                   first_valid;
    logic [ENTRY_BITS-1:0]  first_entry;
    logic                   accept;

    logic                   enable;
    logic [15:0]            poll_interval;
    logic [23:0]            timeout;
    logic [9:0]             pool_len;
    logic                   pool_restart;
    logic                   pool_access;
    logic                   pool_write;
    logic [8:0]             pool_index;
    logic [13:0]            pool_wdata;
    logic                   pool_done;
    logic [15:0]            pool_rdata;
    logic                   pool_ready;
    logic                   pool_empty;
    logic                   pool_busy;
    logic                   cfg_busy;

    logic                   report_start;
    logic [1:0]             report_die;
    logic                   tracker_open;
    logic                   tracker_busy;
    logic [ENTRIES-1:0]     cancel_vec;

    logic                   wr_en;
    logic                   wr_half;
    logic [8:0]             wr_addr;
    logic [31:0]            wr_data;
    logic                   hand_valid;
    logic                   hand_half;
    logic [ENTRY_BITS-1:0]  hand_entry;
    logic [19:0]            hand_lpn;
    logic [1:0]             hand_die;
    logic [11:0]            hand_block;
    logic                   hand_cancel;
    logic [31:0]            hand_crc;
    logic                   core_work;
    logic                   stage_busy;

    logic                   chan_ready;
    logic                   fl_reset_seen;
    logic [1:0]             half_free;
    logic                   status_valid;
    logic [ENTRY_BITS-1:0]  status_entry;
    logic [1:0]             status_code;
    logic [DIES-1:0]        die_dead;
    logic                   fl_busy;

    // core reset
    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .rst_out_n (core_reset_sync_n)
    );

    // in test mode the port drives the reset directly so that scan controls it
    assign core_rst_n = test_mode ? rst_core_n : core_reset_sync_n;

    // partition input registers
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            page_valid_q <= 1'b0;
            redir_valid_q <= 1'b0;
            fail_done_q <= 1'b0;
            spare_take_q <= 1'b0;
            rf_ready_q <= 1'b0;
            cfg_valid_q <= 1'b0;
        end else begin
            page_valid_q <= page_valid;
            redir_valid_q <= redir_valid;
            fail_done_q <= fail_done;
            spare_take_q <= spare_take;
            rf_ready_q <= rf_ready;
            cfg_valid_q <= cfg_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        page_sop_q <= page_sop;
        page_data_q <= page_data;
        page_lpn_q <= page_lpn;
        page_die_q <= page_die;
        page_block_q <= page_block;
        page_seq_q <= page_seq;
        page_cancel_q <= page_cancel;
        redir_block_q <= redir_block;
        redir_page_q <= redir_page;
        redir_lost_q <= redir_lost;
        cfg_write_q <= cfg_write;
        cfg_addr_q <= cfg_addr;
        cfg_wdata_q <= cfg_wdata[23:0];
    end

    assign first_valid = page_valid_q && page_sop_q;
    assign accept = enable && chan_ready && !fl_reset_seen;

    tracker u_tracker (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .first_valid     (first_valid),
        .first_lpn       (page_lpn_q),
        .first_die       (page_die_q),
        .first_block     (page_block_q),
        .first_seq       (page_seq_q),
        .first_cancel    (page_cancel_q),
        .first_entry     (first_entry),
        .redir_valid     (redir_valid_q),
        .redir_block     (redir_block_q),
        .redir_page      (redir_page_q),
        .redir_lost      (redir_lost_q),
        .status_valid    (status_valid),
        .status_entry    (status_entry),
        .status_code     (status_code),
        .fl_side_reset   (fl_reset_seen),
        .cancel_vec      (cancel_vec),
        .accept          (accept),
        .page_entry_free (page_entry_free),
        .pool_ready      (pool_ready),
        .report_start    (report_start),
        .report_die      (report_die),
        .fail_valid      (fail_valid),
        .fail_entry      (fail_entry),
        .fail_lpn        (fail_lpn),
        .fail_die        (fail_die),
        .fail_block      (fail_block),
        .fail_blocking   (fail_blocking),
        .fail_done       (fail_done_q),
        .rf_valid        (rf_valid),
        .rf_lpn          (rf_lpn),
        .rf_last_page    (rf_last_page),
        .rf_ready        (rf_ready_q),
        .cmt_count       (cmt_count),
        .open            (tracker_open),
        .busy            (tracker_busy)
    );

    stage_write u_stage_write (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .word_valid     (page_valid_q),
        .word_sop       (page_sop_q),
        .word_data      (page_data_q),
        .word_lpn       (page_lpn_q),
        .word_die       (page_die_q),
        .word_block     (page_block_q),
        .word_entry     (first_entry),
        .accept         (accept),
        .half_free      (half_free),
        .fl_side_reset  (fl_reset_seen),
        .cancel_vec     (cancel_vec),
        .page_half_free (page_half_free),
        .wr_en          (wr_en),
        .wr_half        (wr_half),
        .wr_addr        (wr_addr),
        .wr_data        (wr_data),
        .hand_valid     (hand_valid),
        .hand_half      (hand_half),
        .hand_entry     (hand_entry),
        .hand_lpn       (hand_lpn),
        .hand_die       (hand_die),
        .hand_block     (hand_block),
        .hand_cancel    (hand_cancel),
        .hand_crc       (hand_crc),
        .core_work      (core_work),
        .busy           (stage_busy)
    );

    spare_pool u_spare_pool (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .pool_len     (pool_len),
        .restart      (pool_restart),
        .die_dead     (die_dead),
        .access_valid (pool_access),
        .access_write (pool_write),
        .access_index (pool_index),
        .access_wdata (pool_wdata),
        .access_done  (pool_done),
        .access_rdata (pool_rdata),
        .report_die   (report_die),
        .spare_take   (spare_take_q),
        .spare_valid  (spare_valid),
        .spare_die    (spare_die),
        .spare_block  (spare_block),
        .ready        (pool_ready),
        .empty        (pool_empty),
        .busy         (pool_busy)
    );

    chan_cfg u_chan_cfg (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .cfg_valid     (cfg_valid_q),
        .cfg_write     (cfg_write_q),
        .cfg_addr      (cfg_addr_q),
        .cfg_wdata     (cfg_wdata_q),
        .cfg_ready     (cfg_ready),
        .cfg_error     (cfg_error),
        .cfg_rdata     (cfg_rdata),
        .channel_idle  (!tracker_open && !stage_busy && !fl_busy),
        .chan_ready    (chan_ready),
        .die_dead      (die_dead),
        .pool_empty    (pool_empty),
        .program_pass  (status_valid && status_code == 2'd0),
        .fail_report   (report_start),
        .enable        (enable),
        .poll_interval (poll_interval),
        .timeout       (timeout),
        .pool_len      (pool_len),
        .pool_restart  (pool_restart),
        .pool_access   (pool_access),
        .pool_write    (pool_write),
        .pool_index    (pool_index),
        .pool_wdata    (pool_wdata),
        .pool_done     (pool_done),
        .pool_rdata    (pool_rdata),
        .busy          (cfg_busy)
    );

    channel_flash u_channel_flash (
        .clk_core      (clk_core),
        .clk_fl        (clk_fl),
        .rst_core_n    (rst_core_n),
        .rst_fl_n      (rst_fl_n),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .wr_en         (wr_en),
        .wr_half       (wr_half),
        .wr_addr       (wr_addr),
        .wr_data       (wr_data),
        .hand_valid    (hand_valid),
        .hand_half     (hand_half),
        .hand_entry    (hand_entry),
        .hand_lpn      (hand_lpn),
        .hand_die      (hand_die),
        .hand_block    (hand_block),
        .hand_cancel   (hand_cancel),
        .hand_crc      (hand_crc),
        .cancel_vec    (cancel_vec),
        .poll_interval (poll_interval),
        .timeout       (timeout),
        .core_work     (core_work),
        .chan_ready    (chan_ready),
        .fl_side_reset (fl_reset_seen),
        .half_free     (half_free),
        .status_valid  (status_valid),
        .status_entry  (status_entry),
        .status_code   (status_code),
        .die_dead      (die_dead),
        .fl_busy       (fl_busy),
        .phy_ce_n      (phy_ce_n),
        .phy_cle       (phy_cle),
        .phy_ale       (phy_ale),
        .phy_we        (phy_we),
        .phy_re        (phy_re),
        .phy_dq_out    (phy_dq_out),
        .phy_dq_in     (phy_dq_in),
        .phy_dq_valid  (phy_dq_valid),
        .phy_phase     (phy_phase)
    );

    // busy toward the regional gate
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            busy <= 1'b1;
        end else begin
            busy <= tracker_busy
                 || stage_busy
                 || pool_busy
                 || cfg_busy
                 || fl_busy
                 || fl_reset_seen
                 || (enable && !chan_ready)
                 || page_valid_q
                 || redir_valid_q
                 || fail_done_q
                 || spare_take_q
                 || rf_ready_q
                 || cfg_valid_q;
        end
    end

    // chains are stitched after placement
    assign scan_out = '0;

    logic unused_inputs;
    assign unused_inputs = ^{scan_in, cfg_wdata[31:24]};

endmodule
