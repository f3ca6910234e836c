module channel_flash
    import bbm_pkg::*;
(
    // clocks, resets and test
    input  logic                  clk_core,
    input  logic                  clk_fl,
    input  logic                  rst_core_n,
    input  logic                  rst_fl_n,
    input  logic                  core_rst_n,
    input  logic                  scan_en,
    input  logic                  test_mode,

    // channel state on clk_core
    output logic                  chan_ready,
    output logic                  fl_side_reset,
    output logic [1:0]            half_free,
    output logic                  status_valid,
    output logic [ENTRY_BITS-1:0] status_entry,
    output logic [1:0]            status_code,
    output logic [DIES-1:0]       die_dead,
    output logic                  fl_busy,

    // staging writes
    input  logic                  wr_en,
    input  logic                  wr_half,
    input  logic [8:0]            wr_addr,
    input  logic [31:0]           wr_data,

    // hand-over of a written half
    input  logic                  hand_valid,
    input  logic                  hand_half,
    input  logic [ENTRY_BITS-1:0] hand_entry,
    input  logic [19:0]           hand_lpn,
    input  logic [1:0]            hand_die,
    input  logic [11:0]           hand_block,
    input  logic                  hand_cancel,
    input  logic [31:0]           hand_crc,

    // cancel marks, configuration and gate request
    input  logic [ENTRIES-1:0]    cancel_vec,
    input  logic [15:0]           poll_interval,
    input  logic [23:0]           timeout,
    input  logic                  core_work,

    // flash PHY, on clk_fl
    output logic [DIES-1:0]       phy_ce_n,
    output logic                  phy_cle,
    output logic                  phy_ale,
    output logic                  phy_we,
    output logic                  phy_re,
    output logic [7:0]            phy_dq_out,
    input  logic [7:0]            phy_dq_in,
    input  logic                  phy_dq_valid,
    input  logic                  phy_phase
);

    localparam int STATUS_DEPTH = 1 << $clog2(ENTRIES);

    logic                      either_rst_n;
    logic                      core_fl_sync_n;
    logic                      fl_reset_now;
    logic                      fl_either_sync_n;
    logic                      fl_rst_n;
    logic                      clk_fl_gated;
    logic                      work_flag;
    logic                      work_seen;
    logic                      gate_enable;
    logic [1:0]                half_out;
    logic                      fifo_nonempty;
    logic                      busy_seen;

    logic [1:0]                half_full;
    logic                      half_oldest;
    logic [1:0][ENTRY_BITS-1:0] half_entry;
    logic [1:0][19:0]          half_lpn;
    logic [1:0][1:0]           half_die;
    logic [1:0][11:0]          half_block;
    logic [1:0]                half_cancel;
    logic [1:0][31:0]          half_crc;
    logic [1:0][31:0]          half_word;
    logic [1:0]                half_release;
    logic                      read_en;
    logic                      read_half;
    logic [8:0]                read_addr;
    logic [ENTRIES-1:0]        cancel_seen;
    logic                      status_push;
    logic [ENTRY_BITS-1:0]     push_entry;
    logic [1:0]                push_code;
    logic                      sequencer_ready;
    logic                      sequencer_busy;
    logic [DIES-1:0]           sequencer_dead;

    // resets
    // either reset clears the CLK_FL side at once. The CLK_CORE side is cleared by rst_fl_n only
    // synchronously, through fl_side_reset, because its outputs feed core logic that rst_fl_n must not
    // reach asynchronously.
    assign either_rst_n = rst_core_n & rst_fl_n;

    reset_sync u_core_fl_reset (
        .clk       (clk_core),
        .rst_in_n  (rst_fl_n),
        .rst_out_n (core_fl_sync_n)
    );

    reset_sync u_fl_reset (
        .clk       (clk_fl),
        .rst_in_n  (either_rst_n),
        .rst_out_n (fl_either_sync_n)
    );

    assign fl_rst_n = test_mode ? either_rst_n : fl_either_sync_n;
    assign fl_reset_now = test_mode ? !rst_fl_n : !core_fl_sync_n;

    sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_fl_reset_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (fl_reset_now),
        .q     (fl_side_reset)
    );

    // flash clock gate
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            work_flag <= 1'b0;
        end else if (fl_side_reset) begin
            work_flag <= 1'b0;
        end else begin
            work_flag <= core_work || |half_out;
        end
    end

    sync_bit u_work_sync (
        .clk   (clk_fl),
        .rst_n (fl_rst_n),
        .d     (work_flag),
        .q     (work_seen)
    );

    // open through reset so that the gated side sees the release
    always_ff @(posedge clk_fl or negedge fl_rst_n) begin
        if (!fl_rst_n) begin
            gate_enable <= 1'b1;
        end else begin
            gate_enable <= work_seen || sequencer_busy;
        end
    end

    clock_gate u_fl_gate (
        .clk         (clk_fl),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gclk        (clk_fl_gated)
    );

    // staging halves
    stage_fifo u_stage_fifo (
        .clk_core     (clk_core),
        .core_rst_n   (core_rst_n),
        .core_clear   (fl_side_reset),
        .clk_fl       (clk_fl_gated),
        .fl_rst_n     (fl_rst_n),
        .wr_en        (wr_en),
        .wr_half      (wr_half),
        .wr_addr      (wr_addr),
        .wr_data      (wr_data),
        .hand_valid   (hand_valid),
        .hand_half    (hand_half),
        .hand_entry   (hand_entry),
        .hand_lpn     (hand_lpn),
        .hand_die     (hand_die),
        .hand_block   (hand_block),
        .hand_cancel  (hand_cancel),
        .hand_crc     (hand_crc),
        .half_free    (half_free),
        .half_out     (half_out),
        .half_full    (half_full),
        .half_oldest  (half_oldest),
        .half_entry   (half_entry),
        .half_lpn     (half_lpn),
        .half_die     (half_die),
        .half_block   (half_block),
        .half_cancel  (half_cancel),
        .half_crc     (half_crc),
        .half_release (half_release),
        .read_en      (read_en),
        .read_half    (read_half),
        .read_addr    (read_addr),
        .half_word    (half_word)
    );

    // cancel marks
    for (genvar e = 0; e < ENTRIES; e++) begin : g_cancel
        sync_bit u_cancel_sync (
            .clk   (clk_fl_gated),
            .rst_n (fl_rst_n),
            .d     (cancel_vec[e]),
            .q     (cancel_seen[e])
        );
    end

    // program and poll sequencer
    // poll_interval and timeout are used without synchronizers because they only change while the channel is idle
    sequencer u_sequencer (
        .clk           (clk_fl_gated),
        .rst_n         (fl_rst_n),
        .half_full     (half_full),
        .half_oldest   (half_oldest),
        .half_entry    (half_entry),
        .half_lpn      (half_lpn),
        .half_die      (half_die),
        .half_block    (half_block),
        .half_cancel   (half_cancel),
        .half_crc      (half_crc),
        .half_word     (half_word),
        .half_release  (half_release),
        .read_en       (read_en),
        .read_half     (read_half),
        .read_addr     (read_addr),
        .cancel        (cancel_seen),
        .poll_interval (poll_interval),
        .timeout       (timeout),
        .status_push   (status_push),
        .status_entry  (push_entry),
        .status_code   (push_code),
        .ready         (sequencer_ready),
        .busy          (sequencer_busy),
        .die_dead      (sequencer_dead),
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

    // status return
    status_fifo #(
        .WIDTH (ENTRY_BITS + 2),
        .DEPTH (STATUS_DEPTH)
    ) u_status_fifo (
        .clk_fl     (clk_fl_gated),
        .fl_rst_n   (fl_rst_n),
        .push       (status_push),
        .push_data  ({push_entry, push_code}),
        .clk_core   (clk_core),
        .core_rst_n (core_rst_n),
        .core_clear (fl_side_reset),
        .pop_valid  (status_valid),
        .pop_data   ({status_entry, status_code}),
        .nonempty   (fifo_nonempty)
    );

    // flash side state
    sync_bit u_ready_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (sequencer_ready),
        .q     (chan_ready)
    );

    // the core side takes the flash side as busy from reset on, as the sequencer
    // does, so that no reset release opens a window for a timing register write
    sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_busy_sync (
        .clk   (clk_core),
        .rst_n (core_rst_n),
        .d     (sequencer_busy),
        .q     (busy_seen)
    );

    for (genvar d = 0; d < DIES; d++) begin : g_dead
        sync_bit u_dead_sync (
            .clk   (clk_core),
            .rst_n (core_rst_n),
            .d     (sequencer_dead[d]),
            .q     (die_dead[d])
        );
    end

    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fl_busy <= 1'b1;
        end else begin
            fl_busy <= fl_side_reset || busy_seen || |half_out || fifo_nonempty;
        end
    end

endmodule
