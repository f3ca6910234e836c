module redirect_engine
    import bbm_pkg::*;
#(
    parameter int RECORDS = 8
) (
    input  logic                           clk_core,
    input  logic                           clk_map,
    input  logic                           rst_n,

    // fail reports and spares from the partitions
    input  logic [CHANNELS-1:0]            fail_valid,
    input  logic [CHANNELS-1:0][19:0]      fail_lpn,
    input  logic [CHANNELS-1:0][1:0]       fail_die,
    input  logic [CHANNELS-1:0][11:0]      fail_block,
    input  logic [CHANNELS-1:0]            spare_valid,
    input  logic [CHANNELS-1:0][1:0]       spare_die,
    input  logic [CHANNELS-1:0][11:0]      spare_block,
    output logic [CHANNELS-1:0]            fail_done,
    output logic [CHANNELS-1:0]            spare_take,

    // redirect broadcast
    output logic                           redir_valid,
    output logic [11:0]                    redir_block,
    output logic [7:0]                     redir_page,
    output logic                           redir_lost,

    // map port
    output logic                           map_request,
    output logic                           map_write,
    output logic [11:0]                    map_block,
    output logic [15:0]                    map_wentry,
    input  logic                           map_grant,
    input  logic [15:0]                    map_entry,
    input  logic                           lookup_next,

    // journal
    input  logic                           journal_full,
    input  logic [6:0]                     journal_pointer,
    output logic                           journal_write,
    output logic                           journal_word,
    output logic [31:0]                    journal_data,

    // refetch records
    input  logic                           record_free,
    input  logic                           record_live,
    input  logic [RECORDS-1:0][11:0]       record_block,
    input  logic [RECORDS-1:0]             record_range_wait,
    output logic                           record_create,
    output logic                           record_stop,
    output logic [11:0]                    remap_block,
    output logic [7:0]                     remap_page,
    output logic [6:0]                     remap_index,

    // events
    output logic                           pool_empty_event,
    output logic                           journal_full_event,
    output logic                           lost_event,
    output logic [19:0]                    lost_lpn,

    // activity
    output logic                           report_pending,
    output logic                           engine_busy,
    output logic                           broadcast_near
);

    typedef enum logic [2:0] {
        IDLE,
        WAIT,
        CHECK,
        HOLD,
        WRITE,
        RECORD
    } state_t;

    // partition port registers
    logic [CHANNELS-1:0]            report_valid;
    logic [CHANNELS-1:0][19:0]      report_lpn;
    logic [CHANNELS-1:0][1:0]       report_die;
    logic [CHANNELS-1:0][11:0]      report_block;
    logic [CHANNELS-1:0]            offer_valid;
    logic [CHANNELS-1:0][1:0]       offer_die;
    logic [CHANNELS-1:0][11:0]      offer_block;
    logic [CHANNELS-1:0][1:0]       settle;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            report_valid <= '0;
            report_lpn <= '0;
            report_die <= '0;
            report_block <= '0;
            offer_valid <= '0;
            offer_die <= '0;
            offer_block <= '0;
        end else begin
            report_valid <= fail_valid;
            for (int c = 0; c < CHANNELS; c++) begin
                if (fail_valid[c]) begin
                    report_lpn[c] <= fail_lpn[c];
                    report_die[c] <= fail_die[c];
                    report_block[c] <= fail_block[c];
                    offer_valid[c] <= spare_valid[c];
                    offer_die[c] <= spare_die[c];
                    offer_block[c] <= spare_block[c];
                end
            end
        end
    end

    // answered reports
    // A report stays visible here for four cycles after fail_done leaves, the round trip
    // through the partition's input and output registers, so the channel is skipped meanwhile.
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            settle <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                if (fail_done[c]) begin
                    settle[c] <= 2'd3;
                end else if (settle[c] != 2'd0) begin
                    settle[c] <= settle[c] - 2'd1;
                end
            end
        end
    end

    logic [CHANNELS-1:0] ready_report;

    always_comb begin
        for (int c = 0; c < CHANNELS; c++) begin
            ready_report[c] = report_valid[c] && !fail_done[c] && settle[c] == 2'd0;
        end
    end

    // round robin from the channel after the last served
    state_t       state;
    logic [1:0]   last_served;
    logic         pick_valid;
    logic [1:0]   pick;

    always_comb begin
        pick_valid = 1'b0;
        pick = last_served;
        for (int i = CHANNELS; i >= 1; i--) begin
            if (ready_report[2'(last_served + 2'(i))]) begin
                pick_valid = 1'b1;
                pick = 2'(last_served + 2'(i));
            end
        end
    end

    // report in service
    logic [1:0]   channel;
    logic [19:0]  lpn;
    logic [1:0]   old_die;
    logic [11:0]  old_block;
    logic         spare_ok;
    logic [1:0]   new_die;
    logic [11:0]  new_block;
    logic [15:0]  held_entry;

    logic [11:0]  logical_block;
    logic [7:0]   failed_page;

    assign logical_block = {lpn[19:12], lpn[3:0]};
    assign failed_page = lpn[11:4];

    // stale check against the map entry
    logic [15:0]  entry;
    logic         stale;
    logic         no_record;
    logic [2:0]   answer_age;
    logic         no_space;
    logic         lost;
    logic         range_wait;
    logic         hold;
    logic         decide;

    // The served block is loaded a cycle before the check, so its range wait is registered from
    // the records in that cycle. A range taken meanwhile holds the redirect one cycle longer.
    logic         range_match;

    always_comb begin
        range_match = 1'b0;
        for (int r = 0; r < RECORDS; r++) begin
            if (record_range_wait[r] && record_block[r] == logical_block) begin
                range_match = 1'b1;
            end
        end
    end

    always_ff @(posedge clk_map or negedge rst_n) begin
        if (!rst_n) begin
            range_wait <= 1'b0;
        end else begin
            range_wait <= range_match;
        end
    end

    assign entry = (state == CHECK) ? map_entry : held_entry;
    assign stale = !(entry[15] && entry[13:12] == old_die && entry[11:0] == old_block);
    assign no_record = !record_free && !record_live && answer_age == 3'd7;
    assign no_space = !spare_ok || journal_full || no_record;
    assign lost = !stale && no_space;

    // a redirect waits for a free map port, a record that will free, and the block's open range
    assign hold = !stale && (lookup_next || range_wait || (!no_space && !record_free));
    assign decide = (state == CHECK || state == HOLD) && !hold;

    // record_live follows an answer through the partition's count and two register stages, so it
    // is trusted to find no record only seven cycles after the last answer.
    always_ff @(posedge clk_map or negedge rst_n) begin
        if (!rst_n) begin
            answer_age <= 3'd7;
        end else if (decide) begin
            answer_age <= 3'd0;
        end else if (answer_age != 3'd7) begin
            answer_age <= answer_age + 3'd1;
        end
    end

    always_ff @(posedge clk_map or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            last_served <= 2'd0;
            channel <= 2'd0;
            lpn <= '0;
            old_die <= '0;
            old_block <= '0;
            spare_ok <= 1'b0;
            new_die <= '0;
            new_block <= '0;
            held_entry <= '0;
            map_wentry <= '0;
            record_create <= 1'b0;
            record_stop <= 1'b0;
            pool_empty_event <= 1'b0;
            journal_full_event <= 1'b0;
            lost_event <= 1'b0;
        end else begin
            record_create <= 1'b0;
            record_stop <= 1'b0;
            pool_empty_event <= 1'b0;
            journal_full_event <= 1'b0;
            lost_event <= 1'b0;

            case (state)
                // The report is loaded in every idle cycle and read only from the check on, so
                // its registers do not wait for the map grant.
                IDLE: begin
                    channel <= pick;
                    lpn <= report_lpn[pick];
                    old_die <= report_die[pick];
                    old_block <= report_block[pick];
                    spare_ok <= offer_valid[pick];
                    new_die <= offer_die[pick];
                    new_block <= offer_block[pick];
                    if (pick_valid && map_grant) begin
                        state <= WAIT;
                        last_served <= pick;
                    end
                end

                WAIT: begin
                    state <= CHECK;
                end

                CHECK, HOLD: begin
                    held_entry <= entry;
                    if (hold) begin
                        state <= HOLD;
                    end else if (stale) begin
                        state <= IDLE;
                    end else begin
                        state <= WRITE;
                        record_create <= !no_space;
                        record_stop <= 1'b1;
                        pool_empty_event <= !spare_ok;
                        journal_full_event <= journal_full;
                        lost_event <= no_space;
                        if (no_space) begin
                            map_wentry <= {1'b0, 1'b1, old_die, old_block};
                        end else begin
                            map_wentry <= {1'b1, 1'b1, new_die, new_block};
                        end
                    end
                end

                WRITE: begin
                    if (record_create) begin
                        state <= RECORD;
                    end else begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // map access
    // The picked report addresses the SRAM straight from the port registers, which saves the
    // address register cycle in the redirect loop.
    logic [11:0]  picked_block;

    assign picked_block = {report_lpn[pick][19:12], report_lpn[pick][3:0]};
    assign map_request = (state == IDLE && pick_valid) || state == WRITE;
    assign map_write = state == WRITE;
    assign map_block = (state == IDLE) ? picked_block : logical_block;

    // journal record, word 2R then word 2R+1 with V
    assign journal_write = (state == WRITE && record_create) || state == RECORD;
    assign journal_word = state == RECORD;

    always_comb begin
        if (state == RECORD) begin
            journal_data = {1'b1, 1'b0, 8'd0, failed_page, new_die, new_block};
        end else begin
            journal_data = {6'd0, old_block, old_die, logical_block};
        end
    end

    assign remap_block = logical_block;
    assign remap_page = failed_page;
    assign remap_index = journal_pointer;
    assign lost_lpn = lpn;

    // broadcast and answers, partition port registers
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            fail_done <= '0;
            spare_take <= '0;
            redir_valid <= 1'b0;
            redir_block <= '0;
            redir_page <= '0;
            redir_lost <= 1'b0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                fail_done[c] <= decide && channel == 2'(c);
                spare_take[c] <= decide && !stale && !no_space && channel == 2'(c);
            end
            redir_valid <= decide && !stale;
            if (decide && !stale) begin
                redir_block <= logical_block;
                redir_page <= failed_page;
                redir_lost <= lost;
            end
        end
    end

    assign report_pending = |report_valid;
    assign engine_busy = state != IDLE;
    assign broadcast_near = state == CHECK || state == HOLD || state == WRITE;

endmodule
