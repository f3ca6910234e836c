module bbm_top
    import bbm_pkg::*;
(
    // clocks and resets
    input  logic                           clk_core,
    input  logic                           clk_fl,
    input  logic                           pclk,
    input  logic                           rst_core_n,
    input  logic                           rst_fl_n,
    input  logic                           presetn,

    // save DMA
    input  logic                           dma_valid,
    output logic                           dma_ready,
    input  logic                           dma_sop,
    input  logic [19:0]                    dma_lpn,
    input  logic [31:0]                    dma_data,
    output logic                           dma_rf_valid,
    output logic [19:0]                    dma_rf_lpn,
    input  logic                           dma_rf_ready,

    // configuration
    input  logic                           apb_psel,
    input  logic                           apb_penable,
    input  logic                           apb_pwrite,
    input  logic [15:0]                    apb_paddr,
    input  logic [31:0]                    apb_pwdata,
    output logic [31:0]                    apb_prdata,
    output logic                           apb_pready,
    output logic                           apb_pslverr,
    output logic                           apb_irq,

    // flash PHY of channel 0, on clk_fl
    output logic [DIES-1:0]                phy0_ce_n,
    output logic                           phy0_cle,
    output logic                           phy0_ale,
    output logic                           phy0_we,
    output logic                           phy0_re,
    output logic [7:0]                     phy0_dq_out,
    input  logic [7:0]                     phy0_dq_in,
    input  logic                           phy0_dq_valid,
    input  logic                           phy0_phase,

    // flash PHY of channel 1, on clk_fl
    output logic [DIES-1:0]                phy1_ce_n,
    output logic                           phy1_cle,
    output logic                           phy1_ale,
    output logic                           phy1_we,
    output logic                           phy1_re,
    output logic [7:0]                     phy1_dq_out,
    input  logic [7:0]                     phy1_dq_in,
    input  logic                           phy1_dq_valid,
    input  logic                           phy1_phase,

    // flash PHY of channel 2, on clk_fl
    output logic [DIES-1:0]                phy2_ce_n,
    output logic                           phy2_cle,
    output logic                           phy2_ale,
    output logic                           phy2_we,
    output logic                           phy2_re,
    output logic [7:0]                     phy2_dq_out,
    input  logic [7:0]                     phy2_dq_in,
    input  logic                           phy2_dq_valid,
    input  logic                           phy2_phase,

    // flash PHY of channel 3, on clk_fl
    output logic [DIES-1:0]                phy3_ce_n,
    output logic                           phy3_cle,
    output logic                           phy3_ale,
    output logic                           phy3_we,
    output logic                           phy3_re,
    output logic [7:0]                     phy3_dq_out,
    input  logic [7:0]                     phy3_dq_in,
    input  logic                           phy3_dq_valid,
    input  logic                           phy3_phase,

    // test
    input  logic                           scan_en,
    input  logic                           test_mode,
    // the top's own chains are stitched after placement
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [ALL_SCAN_CHAINS-1:0]     scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [ALL_SCAN_CHAINS-1:0]     scan_out
);

    localparam int RECORD_BITS = $clog2(RECORDS);

    // core reset, bypassed in test mode
    logic core_sync_n;
    logic rst_n;

    reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .rst_out_n (core_sync_n)
    );

    assign rst_n = test_mode ? rst_core_n : core_sync_n;

    // flash reset seen on the core side, to hold the channel gates open
    logic flash_up;

    sync_bit u_flash_up (
        .clk   (clk_core),
        .rst_n (rst_n),
        .d     (rst_fl_n),
        .q     (flash_up)
    );

    // partition ports
    logic [CHANNELS-1:0]                page_valid;
    logic [CHANNELS-1:0]                page_sop;
    logic [CHANNELS-1:0][31:0]          page_data;
    logic [CHANNELS-1:0][19:0]          page_lpn;
    logic [CHANNELS-1:0][1:0]           page_die;
    logic [CHANNELS-1:0][11:0]          page_block;
    logic [CHANNELS-1:0][SEQ_BITS-1:0]  page_seq;
    logic [CHANNELS-1:0]                page_cancel;
    logic [CHANNELS-1:0]                half_free;
    logic [CHANNELS-1:0][DIES-1:0]      entry_free;
    logic [CHANNELS-1:0]                fail_valid;
    // a channel has one report open at a time, so its entry index stays in the partition
    /* verilator lint_off UNUSEDSIGNAL */
    logic [CHANNELS-1:0][ENTRY_BITS-1:0] fail_entry;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [CHANNELS-1:0][19:0]          fail_lpn;
    logic [CHANNELS-1:0][1:0]           fail_die;
    logic [CHANNELS-1:0][11:0]          fail_block;
    logic [CHANNELS-1:0]                fail_blocking;
    logic [CHANNELS-1:0]                fail_done;
    logic [CHANNELS-1:0]                spare_valid;
    logic [CHANNELS-1:0][1:0]           spare_die;
    logic [CHANNELS-1:0][11:0]          spare_block;
    logic [CHANNELS-1:0]                spare_take;
    logic                               redir_valid;
    logic [11:0]                        redir_block;
    logic [7:0]                         redir_page;
    logic                               redir_lost;
    logic [CHANNELS-1:0]                rf_valid;
    logic [CHANNELS-1:0][19:0]          rf_lpn;
    logic [CHANNELS-1:0][7:0]           rf_last_page;
    logic [CHANNELS-1:0]                rf_ready;
    logic [CHANNELS-1:0][SEQ_BITS-1:0]  cmt_count;
    logic [CHANNELS-1:0]                chan_cfg_valid;
    logic                               chan_cfg_write;
    logic [9:0]                         chan_cfg_addr;
    logic [31:0]                        chan_cfg_wdata;
    logic [CHANNELS-1:0]                chan_cfg_ready;
    logic [CHANNELS-1:0]                chan_cfg_error;
    logic [CHANNELS-1:0][31:0]          chan_cfg_rdata;
    logic [CHANNELS-1:0]                chan_busy;

    // configuration and status
    logic                       reg_valid;
    logic                       reg_write;
    logic [15:0]                reg_addr;
    logic [31:0]                reg_wdata;
    logic                       reg_ready;
    logic                       reg_error;
    logic [31:0]                reg_rdata;
    logic                       irq_core;
    logic                       mem_valid;
    logic                       mem_journal;
    logic                       mem_write;
    logic [10:0]                mem_addr;
    logic [31:0]                mem_wdata;
    logic                       mem_ready;
    logic [31:0]                mem_rdata;
    logic [CHANNELS-1:0]        cfg_valid;
    logic                       cfg_write;
    logic [9:0]                 cfg_addr;
    logic [31:0]                cfg_wdata;
    logic [CHANNELS-1:0]        cfg_ready;
    logic [CHANNELS-1:0]        cfg_error;
    logic [32*CHANNELS-1:0]     cfg_rdata;
    logic                       status_busy;
    logic                       save_en;
    logic [CHANNELS:0]          gate_force;

    // clocks
    logic [CHANNELS:0]          wake;
    logic [CHANNELS-1:0]        gclk_chan;
    logic                       gclk_map;

    // intake
    logic                       offer_valid;
    logic [1:0]                 offer_channel;
    logic                       page_open;
    logic                       lookup_next;
    logic                       i1_valid;
    logic                       i1_sop;
    logic [31:0]                i1_data;
    logic [19:0]                i1_lpn;
    logic                       i1_requested;
    logic [RECORD_BITS-1:0]     i1_record;
    logic                       load_requested;
    logic [RECORD_BITS-1:0]     load_record;
    logic                       accept_valid;
    logic [RECORD_BITS-1:0]     accept_record;

    // lookup
    logic [CHANNELS-1:0]        active_channels;
    logic                       l2_valid;
    logic                       l2_sop;
    logic [31:0]                l2_data;
    logic [19:0]                l2_lpn;
    logic [1:0]                 l2_die;
    logic [11:0]                l2_block;
    logic                       l2_cancel;
    logic                       l2_requested;
    logic [RECORD_BITS-1:0]     l2_record;
    logic [CHANNELS-1:0]        l2_channel;
    logic                       l2_redirected;
    logic                       map_mem_ready;
    logic [31:0]                map_mem_rdata;
    logic                       map_busy;
    logic                       unmapped_event;
    logic                       lost_event;
    logic [19:0]                lost_lpn;

    // engine
    logic                       map_request;
    logic                       map_write;
    logic [11:0]                map_block;
    logic [15:0]                map_wentry;
    logic                       map_grant;
    logic [15:0]                map_entry;
    logic                       engine_lost;
    logic [19:0]                engine_lost_lpn;
    logic                       pool_empty_event;
    logic                       journal_full_event;
    logic                       report_pending;
    logic                       engine_busy;
    logic                       broadcast_near;

    // records
    logic                                   record_create;
    logic                                   record_stop;
    logic [11:0]                            remap_block;
    logic [7:0]                             remap_page;
    logic [6:0]                             remap_index;
    logic [CHANNELS-1:0][SEQ_BITS-1:0]      next_seq;
    logic                                   stamp_valid;
    logic [RECORD_BITS-1:0]                 stamp_record;
    logic [SEQ_BITS-1:0]                    stamp_seq;
    logic [RECORDS-1:0]                     record_in_pipe;
    logic                                   record_free;
    logic                                   record_live;
    logic [RECORDS-1:0][11:0]               record_block;
    logic [RECORDS-1:0][7:0]                record_failed_page;
    logic [RECORDS-1:0]                     record_range_wait;
    logic [RECORDS-1:0]                     record_taking;
    logic [RECORDS-1:0]                     record_admitting;
    logic [RECORDS-1:0][7:0]                record_next_page;
    logic [RECORDS-1:0]                     record_stopped;
    logic                                   records_busy;
    logic                                   refetch_pending;

    // journal
    logic                       journal_write;
    logic                       journal_word;
    logic [31:0]                journal_data;
    logic                       journal_full;
    logic [6:0]                 journal_pointer;
    logic                       commit_request;
    logic [6:0]                 commit_index;
    logic                       commit_grant;
    logic                       probe_request;
    logic [6:0]                 probe_index;
    logic                       probe_grant;
    logic [11:0]                probe_block;
    logic                       journal_mem_ready;
    logic [31:0]                journal_mem_rdata;
    logic [7:0]                 journal_written;
    logic [7:0]                 journal_committed;
    logic                       record_committed_event;
    logic                       journal_busy;

    apb_regs u_apb_regs (
        .pclk        (pclk),
        .presetn     (presetn),
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .test_mode   (test_mode),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .apb_irq     (apb_irq),
        .reg_valid   (reg_valid),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ready   (reg_ready),
        .reg_error   (reg_error),
        .reg_rdata   (reg_rdata),
        .irq_core    (irq_core)
    );

    top_regs u_top_regs (
        .clk_core               (clk_core),
        .rst_n                  (rst_n),
        .reg_valid              (reg_valid),
        .reg_write              (reg_write),
        .reg_addr               (reg_addr),
        .reg_wdata              (reg_wdata),
        .reg_ready              (reg_ready),
        .reg_error              (reg_error),
        .reg_rdata              (reg_rdata),
        .irq_core               (irq_core),
        .mem_valid              (mem_valid),
        .mem_journal            (mem_journal),
        .mem_write              (mem_write),
        .mem_addr               (mem_addr),
        .mem_wdata              (mem_wdata),
        .mem_ready              (mem_ready),
        .mem_rdata              (mem_rdata),
        .cfg_valid              (cfg_valid),
        .cfg_write              (cfg_write),
        .cfg_addr               (cfg_addr),
        .cfg_wdata              (cfg_wdata),
        .cfg_ready              (cfg_ready),
        .cfg_error              (cfg_error),
        .cfg_rdata              (cfg_rdata),
        .status_busy            (status_busy),
        .pool_empty_event       (pool_empty_event),
        .journal_full_event     (journal_full_event),
        .unmapped_event         (unmapped_event),
        .lost_event             (lost_event),
        .lost_lpn               (lost_lpn),
        .record_committed_event (record_committed_event),
        .journal_written        (journal_written),
        .journal_committed      (journal_committed),
        .save_en                (save_en),
        .gate_force             (gate_force)
    );

    clock_ctrl u_clock_ctrl (
        .clk_core  (clk_core),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .wake      (wake),
        .force_on  (gate_force),
        .gclk_chan (gclk_chan),
        .gclk_map  (gclk_map)
    );

    dma_intake #(
        .RECORDS (RECORDS)
    ) u_dma_intake (
        .clk              (clk_core),
        .rst_n            (rst_n),
        .dma_valid        (dma_valid),
        .dma_ready        (dma_ready),
        .dma_sop          (dma_sop),
        .dma_lpn          (dma_lpn),
        .dma_data         (dma_data),
        .save_en          (save_en),
        .half_free        (half_free),
        .entry_free       (entry_free),
        .record_block     (record_block),
        .record_taking    (record_taking),
        .record_admitting (record_admitting),
        .record_next_page (record_next_page),
        .record_create    (record_create),
        .refetch_pending  (refetch_pending),
        .accept_valid     (accept_valid),
        .accept_record    (accept_record),
        .i1_valid         (i1_valid),
        .i1_sop           (i1_sop),
        .i1_data          (i1_data),
        .i1_lpn           (i1_lpn),
        .i1_requested     (i1_requested),
        .i1_record        (i1_record),
        .load_requested   (load_requested),
        .load_record      (load_record),
        .offer_valid      (offer_valid),
        .offer_channel    (offer_channel),
        .page_open        (page_open),
        .lookup_next      (lookup_next)
    );

    map_lookup #(
        .RECORDS (RECORDS)
    ) u_map_lookup (
        .clk                (gclk_map),
        .rst_n              (rst_n),
        .i1_valid           (i1_valid),
        .i1_sop             (i1_sop),
        .i1_data            (i1_data),
        .i1_lpn             (i1_lpn),
        .i1_requested       (i1_requested),
        .i1_record          (i1_record),
        .load_requested     (load_requested),
        .load_record        (load_record),
        .record_block       (record_block),
        .record_failed_page (record_failed_page),
        .record_taking      (record_taking),
        .record_stopped     (record_stopped),
        .record_in_pipe     (record_in_pipe),
        .redir_valid        (redir_valid),
        .redir_lost         (redir_lost),
        .engine_request     (map_request),
        .engine_write       (map_write),
        .engine_block       (map_block),
        .engine_entry       (map_wentry),
        .engine_grant       (map_grant),
        .read_entry         (map_entry),
        .engine_lost        (engine_lost),
        .engine_lost_lpn    (engine_lost_lpn),
        .mem_valid          (mem_valid),
        .mem_journal        (mem_journal),
        .mem_write          (mem_write),
        .mem_addr           (mem_addr),
        .mem_wdata          (mem_wdata),
        .mem_ready          (map_mem_ready),
        .mem_rdata          (map_mem_rdata),
        .active_channels    (active_channels),
        .l2_valid           (l2_valid),
        .l2_sop             (l2_sop),
        .l2_data            (l2_data),
        .l2_lpn             (l2_lpn),
        .l2_die             (l2_die),
        .l2_block           (l2_block),
        .l2_cancel          (l2_cancel),
        .l2_requested       (l2_requested),
        .l2_record          (l2_record),
        .l2_channel         (l2_channel),
        .l2_redirected      (l2_redirected),
        .unmapped_event     (unmapped_event),
        .lost_event         (lost_event),
        .lost_lpn           (lost_lpn),
        .access_busy        (map_busy)
    );

    stripe_issue #(
        .RECORDS (RECORDS)
    ) u_stripe_issue (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .l2_valid      (l2_valid),
        .l2_sop        (l2_sop),
        .l2_data       (l2_data),
        .l2_lpn        (l2_lpn),
        .l2_die        (l2_die),
        .l2_block      (l2_block),
        .l2_cancel     (l2_cancel),
        .l2_requested  (l2_requested),
        .l2_record     (l2_record),
        .l2_channel    (l2_channel),
        .l2_redirected (l2_redirected),
        .page_valid    (page_valid),
        .page_sop      (page_sop),
        .page_data     (page_data),
        .page_lpn      (page_lpn),
        .page_die      (page_die),
        .page_block    (page_block),
        .page_seq      (page_seq),
        .page_cancel   (page_cancel),
        .next_seq      (next_seq),
        .stamp_valid   (stamp_valid),
        .stamp_record  (stamp_record),
        .stamp_seq     (stamp_seq)
    );

    redirect_engine #(
        .RECORDS (RECORDS)
    ) u_redirect_engine (
        .clk_core           (clk_core),
        .clk_map            (gclk_map),
        .rst_n              (rst_n),
        .fail_valid         (fail_valid),
        .fail_lpn           (fail_lpn),
        .fail_die           (fail_die),
        .fail_block         (fail_block),
        .spare_valid        (spare_valid),
        .spare_die          (spare_die),
        .spare_block        (spare_block),
        .fail_done          (fail_done),
        .spare_take         (spare_take),
        .redir_valid        (redir_valid),
        .redir_block        (redir_block),
        .redir_page         (redir_page),
        .redir_lost         (redir_lost),
        .map_request        (map_request),
        .map_write          (map_write),
        .map_block          (map_block),
        .map_wentry         (map_wentry),
        .map_grant          (map_grant),
        .map_entry          (map_entry),
        .lookup_next        (lookup_next),
        .journal_full       (journal_full),
        .journal_pointer    (journal_pointer),
        .journal_write      (journal_write),
        .journal_word       (journal_word),
        .journal_data       (journal_data),
        .record_free        (record_free),
        .record_live        (record_live),
        .record_block       (record_block),
        .record_range_wait  (record_range_wait),
        .record_create      (record_create),
        .record_stop        (record_stop),
        .remap_block        (remap_block),
        .remap_page         (remap_page),
        .remap_index        (remap_index),
        .pool_empty_event   (pool_empty_event),
        .journal_full_event (journal_full_event),
        .lost_event         (engine_lost),
        .lost_lpn           (engine_lost_lpn),
        .report_pending     (report_pending),
        .engine_busy        (engine_busy),
        .broadcast_near     (broadcast_near)
    );

    commit_order #(
        .RECORDS (RECORDS)
    ) u_commit_order (
        .clk_core           (clk_core),
        .clk_map            (gclk_map),
        .rst_n              (rst_n),
        .rf_valid           (rf_valid),
        .rf_lpn             (rf_lpn),
        .rf_last_page       (rf_last_page),
        .rf_ready           (rf_ready),
        .cmt_count          (cmt_count),
        .fail_blocking      (fail_blocking),
        .dma_rf_valid       (dma_rf_valid),
        .dma_rf_lpn         (dma_rf_lpn),
        .dma_rf_ready       (dma_rf_ready),
        .record_create      (record_create),
        .record_stop        (record_stop),
        .remap_block        (remap_block),
        .remap_page         (remap_page),
        .remap_index        (remap_index),
        .next_seq           (next_seq),
        .accept_valid       (accept_valid),
        .accept_record      (accept_record),
        .stamp_valid        (stamp_valid),
        .stamp_record       (stamp_record),
        .stamp_seq          (stamp_seq),
        .record_in_pipe     (record_in_pipe),
        .commit_request     (commit_request),
        .commit_index       (commit_index),
        .commit_grant       (commit_grant),
        .probe_request      (probe_request),
        .probe_index        (probe_index),
        .probe_grant        (probe_grant),
        .probe_block        (probe_block),
        .engine_busy        (engine_busy),
        .record_free        (record_free),
        .record_live        (record_live),
        .record_block       (record_block),
        .record_failed_page (record_failed_page),
        .record_range_wait  (record_range_wait),
        .record_taking      (record_taking),
        .record_admitting   (record_admitting),
        .record_next_page   (record_next_page),
        .record_stopped     (record_stopped),
        .refetch_pending    (refetch_pending),
        .records_busy       (records_busy)
    );

    journal u_journal (
        .clk             (gclk_map),
        .rst_n           (rst_n),
        .record_write    (journal_write),
        .record_word     (journal_word),
        .record_data     (journal_data),
        .full            (journal_full),
        .pointer         (journal_pointer),
        .commit_request  (commit_request),
        .commit_index    (commit_index),
        .commit_grant    (commit_grant),
        .probe_request   (probe_request),
        .probe_index     (probe_index),
        .probe_grant     (probe_grant),
        .probe_block     (probe_block),
        .mem_valid       (mem_valid),
        .mem_journal     (mem_journal),
        .mem_write       (mem_write),
        .mem_addr        (mem_addr[7:0]),
        .mem_wdata       (mem_wdata),
        .mem_ready       (journal_mem_ready),
        .mem_rdata       (journal_mem_rdata),
        .written         (journal_written),
        .committed       (journal_committed),
        .committed_event (record_committed_event),
        .access_busy     (journal_busy)
    );

    assign mem_ready = map_mem_ready || journal_mem_ready;
    assign mem_rdata = map_mem_ready ? map_mem_rdata : journal_mem_rdata;

    // configuration port registers
    // The request is dropped at the partition as soon as its answer arrives, and it is not
    // raised again until top_regs has let go of it, so one access never runs twice.
    logic [CHANNELS-1:0]        cfg_answered;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            chan_cfg_valid <= '0;
            chan_cfg_write <= 1'b0;
            chan_cfg_addr <= '0;
            chan_cfg_wdata <= '0;
            cfg_ready <= '0;
            cfg_error <= '0;
            cfg_rdata <= '0;
            cfg_answered <= '0;
        end else begin
            chan_cfg_valid <= cfg_valid & ~cfg_answered & ~cfg_ready;
            chan_cfg_write <= cfg_write;
            chan_cfg_addr <= cfg_addr;
            chan_cfg_wdata <= cfg_wdata;
            cfg_ready <= chan_cfg_ready;
            cfg_error <= chan_cfg_error;
            cfg_answered <= (cfg_answered | cfg_ready) & cfg_valid;
            for (int c = 0; c < CHANNELS; c++) begin
                if (chan_cfg_ready[c]) begin
                    cfg_rdata[32*c +: 32] <= chan_cfg_rdata[c];
                end
            end
        end
    end

    // busy port registers, set in reset until each partition says otherwise
    logic [CHANNELS-1:0]        busy_seen;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            busy_seen <= '1;
        end else begin
            busy_seen <= chan_busy;
        end
    end

    // gate wake-up, one cycle ahead of the clock edge that needs it
    logic [CHANNELS-1:0]        page_channels;
    logic                       page_flow;

    always_comb begin
        for (int c = 0; c < CHANNELS; c++) begin
            page_channels[c] = (offer_valid && offer_channel == 2'(c))
                || ((page_open || i1_valid) && i1_lpn[1:0] == 2'(c))
                || active_channels[c];
        end
    end

    assign page_flow = offer_valid || page_open || i1_valid || (|active_channels);

    always_comb begin
        for (int c = 0; c < CHANNELS; c++) begin
            wake[c] = busy_seen[c] || !flash_up || page_channels[c] || broadcast_near
                || cfg_valid[c] || chan_cfg_valid[c];
        end
        wake[CHANNELS] = save_en || page_flow || report_pending || engine_busy || records_busy
            || mem_valid || map_busy || journal_busy;
    end

    // pages issued to each partition and not yet released in its cmt_count
    // The partitions' busy outputs stay out of BUSY, because they also cover pool scans, configuration
    // accesses and die resets, and BUSY refuses the SRAM writes that load a pool.
    logic [CHANNELS-1:0]        unreleased;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            unreleased <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                unreleased[c] <= next_seq[c] != cmt_count[c];
            end
        end
    end

    // a page in flight or a record not committed
    assign status_busy = page_open || i1_valid || (|active_channels) || (|page_valid) || (|unreleased)
        || report_pending || engine_busy || records_busy;

    assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

    // partitions, channel 0 at the west
    bbm_channel u_chan0 (
        .clk_core        (gclk_chan[0]),
        .clk_fl          (clk_fl),
        .rst_core_n      (rst_core_n),
        .rst_fl_n        (rst_fl_n),
        .page_valid      (page_valid[0]),
        .page_sop        (page_sop[0]),
        .page_data       (page_data[0]),
        .page_lpn        (page_lpn[0]),
        .page_die        (page_die[0]),
        .page_block      (page_block[0]),
        .page_seq        (page_seq[0]),
        .page_cancel     (page_cancel[0]),
        .page_half_free  (half_free[0]),
        .page_entry_free (entry_free[0]),
        .fail_valid      (fail_valid[0]),
        .fail_entry      (fail_entry[0]),
        .fail_lpn        (fail_lpn[0]),
        .fail_die        (fail_die[0]),
        .fail_block      (fail_block[0]),
        .fail_blocking   (fail_blocking[0]),
        .fail_done       (fail_done[0]),
        .spare_valid     (spare_valid[0]),
        .spare_die       (spare_die[0]),
        .spare_block     (spare_block[0]),
        .spare_take      (spare_take[0]),
        .redir_valid     (redir_valid),
        .redir_block     (redir_block),
        .redir_page      (redir_page),
        .redir_lost      (redir_lost),
        .rf_valid        (rf_valid[0]),
        .rf_lpn          (rf_lpn[0]),
        .rf_last_page    (rf_last_page[0]),
        .rf_ready        (rf_ready[0]),
        .cmt_count       (cmt_count[0]),
        .cfg_valid       (chan_cfg_valid[0]),
        .cfg_write       (chan_cfg_write),
        .cfg_addr        (chan_cfg_addr),
        .cfg_wdata       (chan_cfg_wdata),
        .cfg_ready       (chan_cfg_ready[0]),
        .cfg_error       (chan_cfg_error[0]),
        .cfg_rdata       (chan_cfg_rdata[0]),
        .busy            (chan_busy[0]),
        .phy_ce_n        (phy0_ce_n),
        .phy_cle         (phy0_cle),
        .phy_ale         (phy0_ale),
        .phy_we          (phy0_we),
        .phy_re          (phy0_re),
        .phy_dq_out      (phy0_dq_out),
        .phy_dq_in       (phy0_dq_in),
        .phy_dq_valid    (phy0_dq_valid),
        .phy_phase       (phy0_phase),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[31:16]),
        .scan_out        (scan_out[31:16])
    );

    bbm_channel u_chan1 (
        .clk_core        (gclk_chan[1]),
        .clk_fl          (clk_fl),
        .rst_core_n      (rst_core_n),
        .rst_fl_n        (rst_fl_n),
        .page_valid      (page_valid[1]),
        .page_sop        (page_sop[1]),
        .page_data       (page_data[1]),
        .page_lpn        (page_lpn[1]),
        .page_die        (page_die[1]),
        .page_block      (page_block[1]),
        .page_seq        (page_seq[1]),
        .page_cancel     (page_cancel[1]),
        .page_half_free  (half_free[1]),
        .page_entry_free (entry_free[1]),
        .fail_valid      (fail_valid[1]),
        .fail_entry      (fail_entry[1]),
        .fail_lpn        (fail_lpn[1]),
        .fail_die        (fail_die[1]),
        .fail_block      (fail_block[1]),
        .fail_blocking   (fail_blocking[1]),
        .fail_done       (fail_done[1]),
        .spare_valid     (spare_valid[1]),
        .spare_die       (spare_die[1]),
        .spare_block     (spare_block[1]),
        .spare_take      (spare_take[1]),
        .redir_valid     (redir_valid),
        .redir_block     (redir_block),
        .redir_page      (redir_page),
        .redir_lost      (redir_lost),
        .rf_valid        (rf_valid[1]),
        .rf_lpn          (rf_lpn[1]),
        .rf_last_page    (rf_last_page[1]),
        .rf_ready        (rf_ready[1]),
        .cmt_count       (cmt_count[1]),
        .cfg_valid       (chan_cfg_valid[1]),
        .cfg_write       (chan_cfg_write),
        .cfg_addr        (chan_cfg_addr),
        .cfg_wdata       (chan_cfg_wdata),
        .cfg_ready       (chan_cfg_ready[1]),
        .cfg_error       (chan_cfg_error[1]),
        .cfg_rdata       (chan_cfg_rdata[1]),
        .busy            (chan_busy[1]),
        .phy_ce_n        (phy1_ce_n),
        .phy_cle         (phy1_cle),
        .phy_ale         (phy1_ale),
        .phy_we          (phy1_we),
        .phy_re          (phy1_re),
        .phy_dq_out      (phy1_dq_out),
        .phy_dq_in       (phy1_dq_in),
        .phy_dq_valid    (phy1_dq_valid),
        .phy_phase       (phy1_phase),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[47:32]),
        .scan_out        (scan_out[47:32])
    );

    bbm_channel u_chan2 (
        .clk_core        (gclk_chan[2]),
        .clk_fl          (clk_fl),
        .rst_core_n      (rst_core_n),
        .rst_fl_n        (rst_fl_n),
        .page_valid      (page_valid[2]),
        .page_sop        (page_sop[2]),
        .page_data       (page_data[2]),
        .page_lpn        (page_lpn[2]),
        .page_die        (page_die[2]),
        .page_block      (page_block[2]),
        .page_seq        (page_seq[2]),
        .page_cancel     (page_cancel[2]),
        .page_half_free  (half_free[2]),
        .page_entry_free (entry_free[2]),
        .fail_valid      (fail_valid[2]),
        .fail_entry      (fail_entry[2]),
        .fail_lpn        (fail_lpn[2]),
        .fail_die        (fail_die[2]),
        .fail_block      (fail_block[2]),
        .fail_blocking   (fail_blocking[2]),
        .fail_done       (fail_done[2]),
        .spare_valid     (spare_valid[2]),
        .spare_die       (spare_die[2]),
        .spare_block     (spare_block[2]),
        .spare_take      (spare_take[2]),
        .redir_valid     (redir_valid),
        .redir_block     (redir_block),
        .redir_page      (redir_page),
        .redir_lost      (redir_lost),
        .rf_valid        (rf_valid[2]),
        .rf_lpn          (rf_lpn[2]),
        .rf_last_page    (rf_last_page[2]),
        .rf_ready        (rf_ready[2]),
        .cmt_count       (cmt_count[2]),
        .cfg_valid       (chan_cfg_valid[2]),
        .cfg_write       (chan_cfg_write),
        .cfg_addr        (chan_cfg_addr),
        .cfg_wdata       (chan_cfg_wdata),
        .cfg_ready       (chan_cfg_ready[2]),
        .cfg_error       (chan_cfg_error[2]),
        .cfg_rdata       (chan_cfg_rdata[2]),
        .busy            (chan_busy[2]),
        .phy_ce_n        (phy2_ce_n),
        .phy_cle         (phy2_cle),
        .phy_ale         (phy2_ale),
        .phy_we          (phy2_we),
        .phy_re          (phy2_re),
        .phy_dq_out      (phy2_dq_out),
        .phy_dq_in       (phy2_dq_in),
        .phy_dq_valid    (phy2_dq_valid),
        .phy_phase       (phy2_phase),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[63:48]),
        .scan_out        (scan_out[63:48])
    );

    bbm_channel u_chan3 (
        .clk_core        (gclk_chan[3]),
        .clk_fl          (clk_fl),
        .rst_core_n      (rst_core_n),
        .rst_fl_n        (rst_fl_n),
        .page_valid      (page_valid[3]),
        .page_sop        (page_sop[3]),
        .page_data       (page_data[3]),
        .page_lpn        (page_lpn[3]),
        .page_die        (page_die[3]),
        .page_block      (page_block[3]),
        .page_seq        (page_seq[3]),
        .page_cancel     (page_cancel[3]),
        .page_half_free  (half_free[3]),
        .page_entry_free (entry_free[3]),
        .fail_valid      (fail_valid[3]),
        .fail_entry      (fail_entry[3]),
        .fail_lpn        (fail_lpn[3]),
        .fail_die        (fail_die[3]),
        .fail_block      (fail_block[3]),
        .fail_blocking   (fail_blocking[3]),
        .fail_done       (fail_done[3]),
        .spare_valid     (spare_valid[3]),
        .spare_die       (spare_die[3]),
        .spare_block     (spare_block[3]),
        .spare_take      (spare_take[3]),
        .redir_valid     (redir_valid),
        .redir_block     (redir_block),
        .redir_page      (redir_page),
        .redir_lost      (redir_lost),
        .rf_valid        (rf_valid[3]),
        .rf_lpn          (rf_lpn[3]),
        .rf_last_page    (rf_last_page[3]),
        .rf_ready        (rf_ready[3]),
        .cmt_count       (cmt_count[3]),
        .cfg_valid       (chan_cfg_valid[3]),
        .cfg_write       (chan_cfg_write),
        .cfg_addr        (chan_cfg_addr),
        .cfg_wdata       (chan_cfg_wdata),
        .cfg_ready       (chan_cfg_ready[3]),
        .cfg_error       (chan_cfg_error[3]),
        .cfg_rdata       (chan_cfg_rdata[3]),
        .busy            (chan_busy[3]),
        .phy_ce_n        (phy3_ce_n),
        .phy_cle         (phy3_cle),
        .phy_ale         (phy3_ale),
        .phy_we          (phy3_we),
        .phy_re          (phy3_re),
        .phy_dq_out      (phy3_dq_out),
        .phy_dq_in       (phy3_dq_in),
        .phy_dq_valid    (phy3_dq_valid),
        .phy_phase       (phy3_phase),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[79:64]),
        .scan_out        (scan_out[79:64])
    );

endmodule
