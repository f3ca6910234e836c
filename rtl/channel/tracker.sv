module tracker
    import bbm_pkg::*;
(
    input  logic                      clk,
    input  logic                      rst_n,

    // first word in the partition input register
    input  logic                      first_valid,
    input  logic [19:0]               first_lpn,
    input  logic [1:0]                first_die,
    input  logic [11:0]               first_block,
    input  logic [SEQ_BITS-1:0]       first_seq,
    input  logic                      first_cancel,
    output logic [ENTRY_BITS-1:0]     first_entry,

    // redirect in the partition input register
    input  logic                      redir_valid,
    input  logic [11:0]               redir_block,
    input  logic [7:0]                redir_page,
    input  logic                      redir_lost,

    // flash side
    input  logic                      status_valid,
    input  logic [ENTRY_BITS-1:0]     status_entry,
    input  logic [1:0]                status_code,
    input  logic                      fl_side_reset,
    output logic [ENTRIES-1:0]        cancel_vec,

    // admission
    input  logic                      accept,
    output logic [DIES-1:0]           page_entry_free,

    // fail report
    input  logic                      pool_ready,
    output logic                      report_start,
    output logic [1:0]                report_die,
    output logic                      fail_valid,
    output logic [ENTRY_BITS-1:0]     fail_entry,
    output logic [19:0]               fail_lpn,
    output logic [1:0]                fail_die,
    output logic [11:0]               fail_block,
    output logic                      fail_blocking,
    input  logic                      fail_done,

    // refetch range
    output logic                      rf_valid,
    output logic [19:0]               rf_lpn,
    output logic [7:0]                rf_last_page,
    input  logic                      rf_ready,

    output logic [SEQ_BITS-1:0]       cmt_count,
    output logic                      open,
    output logic                      busy
);

    localparam logic [1:0] STATUS_FAIL = 2'd1;
    localparam int WINDOW_CYCLES = 16;

    typedef enum logic [2:0] {
        ENTRY_FREE,
        ENTRY_OPEN,
        ENTRY_FAILED,
        ENTRY_REPORTED,
        ENTRY_DONE
    } entry_state_t;

    typedef enum logic [1:0] {
        WINDOW_IDLE,
        WINDOW_COLLECT,
        WINDOW_DRAIN,
        WINDOW_RANGE
    } window_state_t;

    entry_state_t [ENTRIES-1:0]        entry_state;
    logic [ENTRIES-1:0]                entry_cancel;
    logic [ENTRIES-1:0]                entry_collect;
    logic [ENTRIES-1:0][19:0]          entry_lpn;
    logic [ENTRIES-1:0][1:0]           entry_die;
    logic [ENTRIES-1:0][11:0]          entry_block;
    logic [ENTRIES-1:0][SEQ_BITS-1:0]  entry_seq;

    logic [ENTRIES-1:0]                entry_free;
    logic [DIES-1:0]                   group_found;
    logic [DIES-1:0][ENTRY_BITS-1:0]   group_pick;
    logic                              alloc;
    logic [ENTRIES-1:0]                alloc_vec;

    logic                              first_hit;
    logic [ENTRIES-1:0]                entry_hit;
    logic                              owned;
    logic                              report_seen;
    logic                              window_match;
    logic                              first_collect;

    logic [ENTRIES-1:0]                status_vec;
    logic                              status_fail;
    logic [ENTRIES-1:0]                waiting;
    logic                              wait_any;
    logic [ENTRIES-1:0][ENTRIES-1:0]   entry_before;
    logic [ENTRIES-1:0]                older_waits;
    logic [ENTRIES-1:0]                wait_vec;
    logic [ENTRIES-1:0]                report_vec;
    logic [ENTRY_BITS-1:0]             report_entry;
    logic [19:0]                       report_lpn;
    logic [1:0]                        report_entry_die;
    logic [11:0]                       report_block;
    logic [ENTRIES-1:0]                done_vec;

    logic [ENTRIES-1:0]                count_vec;
    logic                              count_any;

    logic [ENTRIES-1:0]                scan_vec;
    logic                              scan_any;
    logic [7:0]                        scan_page;
    logic                              scan_valid;
    logic [7:0]                        scan_page_q;

    window_state_t                     window_state;
    logic [3:0]                        window_left;
    logic [11:0]                       window_block;
    logic [7:0]                        window_page;
    logic [7:0]                        window_last;

    function automatic logic redirect_hit(input logic [19:0] lpn, input logic [11:0] block, input logic [7:0] page);
        return {lpn[19:12], lpn[3:0]} == block && lpn[11:4] >= page;
    endfunction

    // allocation within the die group
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            entry_free[i] = entry_state[i] == ENTRY_FREE && !entry_collect[i];
        end
        for (int g = 0; g < DIES; g++) begin
            group_found[g] = 1'b0;
            group_pick[g] = '0;
            for (int k = PAGES_PER_DIE - 1; k >= 0; k--) begin
                if (entry_free[g * PAGES_PER_DIE + k]) begin
                    group_found[g] = 1'b1;
                    group_pick[g] = ENTRY_BITS'(g * PAGES_PER_DIE + k);
                end
            end
        end
    end

    assign first_entry = group_pick[first_lpn[3:2]];
    assign alloc = first_valid && group_found[first_lpn[3:2]];

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            alloc_vec[i] = alloc && first_entry == ENTRY_BITS'(i);
        end
    end

    // redirect compare
    always_comb begin
        first_hit = redir_valid && redirect_hit(first_lpn, redir_block, redir_page);
        for (int i = 0; i < ENTRIES; i++) begin
            entry_hit[i] = redir_valid && entry_state[i] != ENTRY_FREE && redirect_hit(entry_lpn[i], redir_block, redir_page);
        end
    end

    // a block's pages live on one channel only, so the block of the last report decides ownership
    assign owned = redir_valid && !redir_lost && report_seen && {fail_lpn[19:12], fail_lpn[3:0]} == redir_block;

    assign window_match = window_state == WINDOW_COLLECT && first_cancel && redirect_hit(first_lpn, window_block, window_page);
    assign first_collect = (owned && first_hit) || window_match;

    // allocation order, bit j of row i set when entry i was allocated before entry j
    // Entries are allocated in issue order, so the order of two open entries is that of their
    // sequence numbers. Only the bits above the diagonal are kept.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_before <= '0;
        end else begin
            for (int i = 0; i < ENTRIES; i++) begin
                for (int j = i + 1; j < ENTRIES; j++) begin
                    if (alloc_vec[j]) begin
                        entry_before[i][j] <= 1'b1;
                    end else if (alloc_vec[i]) begin
                        entry_before[i][j] <= 1'b0;
                    end
                end
            end
        end
    end

    // fail report selection, oldest waiting fail first
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            status_vec[i] = status_valid && status_entry == ENTRY_BITS'(i) && entry_state[i] == ENTRY_OPEN;
            waiting[i] = entry_state[i] == ENTRY_FAILED && !entry_cancel[i];
        end

        for (int i = 0; i < ENTRIES; i++) begin
            older_waits[i] = 1'b0;
            for (int j = 0; j < ENTRIES; j++) begin
                if (j < i && waiting[j] && entry_before[j][i]) begin
                    older_waits[i] = 1'b1;
                end
                if (j > i && waiting[j] && !entry_before[i][j]) begin
                    older_waits[i] = 1'b1;
                end
            end
            wait_vec[i] = waiting[i] && !older_waits[i];
        end

        wait_any = |waiting;
    end

    assign status_fail = status_code == STATUS_FAIL && |(status_vec & ~entry_cancel);
    assign report_start = !fail_valid && window_state == WINDOW_IDLE && pool_ready && (wait_any || status_fail);
    assign report_vec = wait_any ? wait_vec : status_vec;

    always_comb begin
        report_entry = '0;
        report_lpn = '0;
        report_entry_die = '0;
        report_block = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (report_vec[i]) begin
                report_entry = report_entry | ENTRY_BITS'(i);
                report_lpn = report_lpn | entry_lpn[i];
                report_entry_die = report_entry_die | entry_die[i];
                report_block = report_block | entry_block[i];
            end
        end
    end

    assign report_die = report_start ? report_entry_die : fail_die;

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            done_vec[i] = fail_valid && fail_done && fail_entry == ENTRY_BITS'(i);
        end
    end

    // in-order commit
    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            count_vec[i] = entry_state[i] == ENTRY_DONE && !entry_collect[i] && entry_seq[i] == cmt_count;
        end
    end

    assign count_any = |count_vec;

    // the oldest page waits for a fail report to be answered
    logic                              head_failed;

    always_comb begin
        head_failed = 1'b0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (entry_seq[i] == cmt_count && (waiting[i] || entry_state[i] == ENTRY_REPORTED)) begin
                head_failed = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_blocking <= 1'b0;
        end else begin
            fail_blocking <= head_failed;
        end
    end

    // range collection scan
    always_comb begin
        scan_any = 1'b0;
        scan_vec = '0;
        for (int i = ENTRIES - 1; i >= 0; i--) begin
            if (entry_collect[i]) begin
                scan_any = 1'b1;
                scan_vec = '0;
                scan_vec[i] = 1'b1;
            end
        end
        scan_page = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            if (scan_vec[i]) begin
                scan_page = scan_page | 8'(entry_lpn[i] >> 4);
            end
        end
    end

    // entry states
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_state <= {ENTRIES{ENTRY_FREE}};
            entry_cancel <= '0;
            entry_collect <= '0;
        end else begin
            for (int i = 0; i < ENTRIES; i++) begin
                if (alloc_vec[i]) begin
                    entry_state[i] <= fl_side_reset ? ENTRY_FAILED : ENTRY_OPEN;
                    entry_cancel[i] <= first_cancel || first_hit;
                    entry_collect[i] <= first_collect;
                end else begin
                    unique case (entry_state[i])
                        ENTRY_OPEN: begin
                            if (status_vec[i]) begin
                                if (status_code != STATUS_FAIL) begin
                                    entry_state[i] <= ENTRY_DONE;
                                end else if (report_start && report_vec[i]) begin
                                    entry_state[i] <= ENTRY_REPORTED;
                                end else begin
                                    entry_state[i] <= ENTRY_FAILED;
                                end
                            end else if (fl_side_reset) begin
                                entry_state[i] <= ENTRY_FAILED;
                            end
                        end
                        ENTRY_FAILED: begin
                            if (report_start && report_vec[i]) begin
                                entry_state[i] <= ENTRY_REPORTED;
                            end else if (entry_cancel[i]) begin
                                entry_state[i] <= ENTRY_DONE;
                            end
                        end
                        ENTRY_REPORTED: begin
                            if (done_vec[i]) begin
                                entry_state[i] <= ENTRY_DONE;
                            end
                        end
                        ENTRY_DONE: begin
                            if (count_vec[i]) begin
                                entry_state[i] <= ENTRY_FREE;
                                entry_cancel[i] <= 1'b0;
                            end
                        end
                        default: begin
                        end
                    endcase
                    if (entry_hit[i]) begin
                        entry_cancel[i] <= 1'b1;
                    end
                    if (entry_hit[i] && owned) begin
                        entry_collect[i] <= 1'b1;
                    end else if (scan_vec[i]) begin
                        entry_collect[i] <= 1'b0;
                    end
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (alloc_vec[i]) begin
                entry_lpn[i] <= first_lpn;
                entry_die[i] <= first_die;
                entry_block[i] <= first_block;
                entry_seq[i] <= first_seq;
            end
        end
    end

    // admission flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            page_entry_free <= '0;
        end else begin
            for (int g = 0; g < DIES; g++) begin
                page_entry_free[g] <= accept && |(entry_free[g * PAGES_PER_DIE +: PAGES_PER_DIE] & ~alloc_vec[g * PAGES_PER_DIE +: PAGES_PER_DIE]);
            end
        end
    end

    // commit count
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmt_count <= '0;
        end else if (count_any) begin
            cmt_count <= cmt_count + 1'b1;
        end
    end

    // fail report register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_valid <= 1'b0;
            report_seen <= 1'b0;
            fail_entry <= '0;
            fail_lpn <= '0;
            fail_die <= '0;
            fail_block <= '0;
        end else if (report_start) begin
            fail_valid <= 1'b1;
            report_seen <= 1'b1;
            fail_entry <= report_entry;
            fail_lpn <= report_lpn;
            fail_die <= report_entry_die;
            fail_block <= report_block;
        end else if (fail_done) begin
            fail_valid <= 1'b0;
        end
    end

    // scan pipeline
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_valid <= 1'b0;
            scan_page_q <= '0;
        end else begin
            scan_valid <= scan_any;
            scan_page_q <= scan_page;
        end
    end

    // collection window and range
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_state <= WINDOW_IDLE;
            window_left <= '0;
            window_block <= '0;
            window_page <= '0;
            window_last <= '0;
            rf_valid <= 1'b0;
            rf_lpn <= '0;
            rf_last_page <= '0;
        end else begin
            case (window_state)
                WINDOW_IDLE: begin
                    if (owned) begin
                        window_state <= WINDOW_COLLECT;
                        // the update cycle is the first of the window
                        window_left <= 4'(WINDOW_CYCLES - 2);
                        window_block <= redir_block;
                        window_page <= redir_page;
                        window_last <= redir_page;
                    end
                end
                WINDOW_COLLECT: begin
                    if (window_left == '0) begin
                        window_state <= WINDOW_DRAIN;
                    end else begin
                        window_left <= window_left - 1'b1;
                    end
                end
                WINDOW_DRAIN: begin
                    if (!scan_any && !scan_valid) begin
                        window_state <= WINDOW_RANGE;
                        rf_valid <= 1'b1;
                        rf_lpn <= {window_block[11:4], window_page, window_block[3:0]};
                        rf_last_page <= window_last;
                    end
                end
                WINDOW_RANGE: begin
                    if (rf_ready) begin
                        window_state <= WINDOW_IDLE;
                        rf_valid <= 1'b0;
                    end
                end
            endcase
            if (scan_valid && scan_page_q > window_last) begin
                window_last <= scan_page_q;
            end
        end
    end

    assign cancel_vec = entry_cancel;

    always_comb begin
        open = 1'b0;
        for (int i = 0; i < ENTRIES; i++) begin
            open = open || entry_state[i] != ENTRY_FREE;
        end
    end

    assign busy = open || |entry_collect || fail_valid || window_state != WINDOW_IDLE;

endmodule
