module commit_order
    import bbm_pkg::*;
#(
    parameter int RECORDS = 8,
    localparam int RECORD_BITS = $clog2(RECORDS)
) (
    input  logic                               clk_core,
    input  logic                               clk_map,
    input  logic                               rst_n,

    // refetch ranges and commit counts from the partitions
    input  logic [CHANNELS-1:0]                rf_valid,
    input  logic [CHANNELS-1:0][19:0]          rf_lpn,
    input  logic [CHANNELS-1:0][7:0]           rf_last_page,
    output logic [CHANNELS-1:0]                rf_ready,
    input  logic [CHANNELS-1:0][SEQ_BITS-1:0]  cmt_count,
    input  logic [CHANNELS-1:0]                fail_blocking,

    // refetch requests to the DMA
    output logic                               dma_rf_valid,
    output logic [19:0]                        dma_rf_lpn,
    input  logic                               dma_rf_ready,

    // records from the redirect engine
    input  logic                               record_create,
    input  logic                               record_stop,
    input  logic [11:0]                        remap_block,
    input  logic [7:0]                         remap_page,
    input  logic [6:0]                         remap_index,
    input  logic [CHANNELS-1:0][SEQ_BITS-1:0]  next_seq,

    // pages accepted and issued for a record
    input  logic                               accept_valid,
    input  logic [RECORD_BITS-1:0]             accept_record,
    input  logic                               stamp_valid,
    input  logic [RECORD_BITS-1:0]             stamp_record,
    input  logic [SEQ_BITS-1:0]                stamp_seq,
    input  logic [RECORDS-1:0]                 record_in_pipe,

    // journal commit and the read of a replaced record's block
    output logic                               commit_request,
    output logic [6:0]                         commit_index,
    input  logic                               commit_grant,
    output logic                               probe_request,
    output logic [6:0]                         probe_index,
    input  logic                               probe_grant,
    input  logic [11:0]                        probe_block,
    input  logic                               engine_busy,

    // record state for the intake, the lookup and the engine
    output logic                               record_free,
    output logic                               record_live,
    output logic [RECORDS-1:0][11:0]           record_block,
    output logic [RECORDS-1:0][7:0]            record_failed_page,
    output logic [RECORDS-1:0]                 record_range_wait,
    output logic [RECORDS-1:0]                 record_taking,
    output logic [RECORDS-1:0]                 record_admitting,
    output logic [RECORDS-1:0][7:0]            record_next_page,
    output logic [RECORDS-1:0]                 record_stopped,
    output logic                               refetch_pending,

    output logic                               records_busy
);

    typedef enum logic [1:0] {
        EMPTY,
        RANGE,
        REQUEST,
        DONE
    } record_state_t;

    // partition port registers
    logic [CHANNELS-1:0]                range_valid;
    logic [CHANNELS-1:0][11:0]          range_block;
    logic [CHANNELS-1:0][7:0]           range_last;
    logic [CHANNELS-1:0][SEQ_BITS-1:0]  committed;
    logic [CHANNELS-1:0]                blocked;
    logic [CHANNELS-1:0][1:0]           settle;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            range_valid <= '0;
            range_block <= '0;
            range_last <= '0;
            committed <= '0;
            blocked <= '0;
        end else begin
            range_valid <= rf_valid;
            committed <= cmt_count;
            blocked <= fail_blocking;
            for (int c = 0; c < CHANNELS; c++) begin
                if (rf_valid[c]) begin
                    range_block[c] <= {rf_lpn[c][19:12], rf_lpn[c][3:0]};
                    range_last[c] <= rf_last_page[c];
                end
            end
        end
    end

    // a range stays visible for four cycles after rf_ready, as a fail report does
    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            settle <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                if (rf_ready[c]) begin
                    settle[c] <= 2'd3;
                end else if (settle[c] != 2'd0) begin
                    settle[c] <= settle[c] - 2'd1;
                end
            end
        end
    end

    // records
    record_state_t [RECORDS-1:0]          state;
    logic [RECORDS-1:0]                   has_older;
    logic [RECORDS-1:0][RECORD_BITS-1:0]  older_slot;
    logic [RECORDS-1:0]                   retired;
    logic [RECORDS-1:0][7:0]              last_page;
    logic [RECORDS-1:0][8:0]              next_request;
    logic [RECORDS-1:0][8:0]              next_accept;
    logic [RECORDS-1:0][SEQ_BITS-1:0]     stamp;
    logic [RECORDS-1:0][6:0]              journal_index;
    logic [RECORDS-1:0][6:0]              chain_first;

    // one range a cycle, lowest channel first
    logic                     range_take;
    logic [1:0]               range_channel;

    always_comb begin
        range_take = 1'b0;
        range_channel = 2'd0;
        for (int c = CHANNELS - 1; c >= 0; c--) begin
            if (range_valid[c] && !rf_ready[c] && settle[c] == 2'd0) begin
                range_take = 1'b1;
                range_channel = 2'(c);
            end
        end
    end

    // The taken range is applied to the records a cycle after its pick, so that the channel
    // select and the record compare fall in different cycles.
    logic                     range_taken;
    logic [11:0]              range_taken_block;
    logic [7:0]               range_taken_last;

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            rf_ready <= '0;
            range_taken <= 1'b0;
            range_taken_block <= '0;
            range_taken_last <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                rf_ready[c] <= range_take && range_channel == 2'(c);
            end
            range_taken <= range_take;
            range_taken_block <= range_block[range_channel];
            range_taken_last <= range_last[range_channel];
        end
    end

    // A remapped block's new record requests its pages only after the record it replaced has
    // sent all of its own, which are still requested and then dropped on arrival. The wait is
    // registered, which can only hold a request back by a cycle.
    logic [RECORDS-1:0]       issuing;
    logic [RECORDS-1:0]       older_issuing;

    always_ff @(posedge clk_map or negedge rst_n) begin
        if (!rst_n) begin
            older_issuing <= '0;
        end else begin
            for (int r = 0; r < RECORDS; r++) begin
                older_issuing[r] <= has_older[r] && issuing[older_slot[r]];
            end
        end
    end

    // The remapped block is held by the engine from its map read to the record write, two
    // cycles at least, so the range carried over from the block's older record is formed ahead.
    logic                     older_seen;
    logic [7:0]               older_seen_last;
    logic [RECORD_BITS-1:0]   older_seen_index;
    logic [7:0]               carry_last;
    logic [RECORDS-1:0]       older_here;
    logic [RECORDS-1:0]       held;

    // Keep the served block's record from committing while the engine is busy, because the
    // engine may write its new record into that slot. The hold is registered with the older
    // record's pick, so it starts at the check, where that pick first holds the served block, and
    // ends a cycle after the engine.

    // free slot, older record of the remapped block, next request, next commit
    logic [RECORDS-1:0]                free_request;
    logic [RECORDS-1:0]                older_request;
    logic [RECORDS-1:0]                issue_request;
    logic [RECORDS-1:0]                commit_ready;
    logic [RECORDS-1:0]                record_done;
    logic [RECORDS-1:0][SEQ_BITS-1:0]  distance;
    logic [RECORDS-1:0]                reached;
    logic [RECORDS-1:0][13:0]          journal_indices;
    logic [RECORDS-1:0]                reached_seen;
    logic [RECORDS-1:0]                stamp_fresh;
    logic [RECORDS-1:0]                create_select;

    always_comb begin
        for (int r = 0; r < RECORDS; r++) begin
            // the count has reached the stamp while their difference modulo 256 is below 128
            distance[r] = committed[record_block[r][1:0]] - stamp[r];
            reached[r] = !distance[r][SEQ_BITS-1];
            free_request[r] = state[r] == EMPTY;
            older_request[r] = state[r] != EMPTY && !record_stopped[r] && record_block[r] == remap_block;
            issue_request[r] = issuing[r] && !older_issuing[r];
            record_done[r] = state[r] == DONE && !record_in_pipe[r];
            commit_ready[r] = record_done[r] && !retired[r] && reached_seen[r] && !stamp_fresh[r] && !held[r];
            journal_indices[r] = {chain_first[r], journal_index[r]};
        end
    end

    // The commit pick reads the stamp compare from a register. The count it saw is a cycle old and
    // counts only rise, so it can only be late, and a stamp written in that cycle is not trusted
    // until its own compare has been registered.

    always_ff @(posedge clk_map or negedge rst_n) begin
        if (!rst_n) begin
            reached_seen <= '0;
            stamp_fresh <= '0;
        end else begin
            for (int r = 0; r < RECORDS; r++) begin
                reached_seen[r] <= reached[r];
                stamp_fresh[r] <= (stamp_valid && stamp_record == RECORD_BITS'(r)) || (record_create && create_select[r]);
            end
        end
    end

    // lowest record first
    logic                     free_found;
    logic [RECORD_BITS-1:0]   free_slot;
    logic [RECORDS-1:0]       free_first;
    logic                     older_found;
    logic [7:0]               older_last;
    logic [RECORD_BITS-1:0]   older_index;
    logic [RECORDS-1:0]       older_first;
    logic                     issue_found;
    logic [RECORD_BITS-1:0]   issue_slot;
    logic [RECORDS-1:0]       issue_first;
    logic                     commit_found;
    logic [RECORDS-1:0]       commit_first_slot;
    logic [13:0]              commit_indices;

    first_set #(
        .WIDTH (RECORDS)
    ) u_free_pick (
        .request  (free_request),
        .data     ('0),
        .found    (free_found),
        .index    (free_slot),
        .selected (),
        .first    (free_first)
    );

    first_set #(
        .WIDTH     (RECORDS),
        .DATA_BITS (8)
    ) u_older_pick (
        .request  (older_request),
        .data     (last_page),
        .found    (older_found),
        .index    (older_index),
        .selected (older_last),
        .first    (older_first)
    );

    first_set #(
        .WIDTH (RECORDS)
    ) u_issue_pick (
        .request  (issue_request),
        .data     ('0),
        .found    (issue_found),
        .index    (issue_slot),
        .selected (),
        .first    (issue_first)
    );

    first_set #(
        .WIDTH     (RECORDS),
        .DATA_BITS (14)
    ) u_commit_pick (
        .request  (commit_ready),
        .data     (journal_indices),
        .found    (commit_found),
        .index    (),
        .selected (commit_indices),
        .first    (commit_first_slot)
    );

    always_ff @(posedge clk_map or negedge rst_n) begin
        if (!rst_n) begin
            older_seen <= 1'b0;
            older_seen_last <= '0;
            older_seen_index <= '0;
            older_here <= '0;
            held <= '0;
            carry_last <= '0;
        end else begin
            older_seen <= older_found;
            older_seen_last <= older_last;
            older_seen_index <= older_index;
            older_here <= older_first;
            held <= engine_busy ? older_first : '0;
            if (older_seen && older_seen_last > remap_page) begin
                carry_last <= older_seen_last;
            end else begin
                carry_last <= remap_page;
            end
        end
    end

    // A new record takes the slot of the block's older record once that record has taken all of
    // its pages and none is left in the pipeline, so a block that fails again at every CLK_FL
    // reset keeps one slot.
    logic                     commit_walk;
    logic [RECORDS-1:0]       commit_select;
    logic [6:0]               commit_first;
    logic                     reuse;
    logic                     older_committing;
    logic                     older_live;

    // an older record whose own commit is already requested leaves the chain
    assign older_committing = commit_request && !commit_walk && |(commit_select & older_here);

    // the older record's state through its decoded slot
    assign older_live = |(older_here & ~free_request) && !older_committing;
    assign reuse = older_live && |(older_here & record_done);

    // The slot is chosen in the engine's decision cycle and registered for the record write in
    // the next one. A slot free then stays free, and a reused record takes no page meanwhile.
    logic                     create_live;
    logic                     create_reuse;
    logic [RECORD_BITS-1:0]   create_older;
    logic [RECORD_BITS-1:0]   create_slot;
    logic [6:0]               create_first;

    always_ff @(posedge clk_map or negedge rst_n) begin
        if (!rst_n) begin
            create_live <= 1'b0;
            create_reuse <= 1'b0;
            create_older <= '0;
            create_slot <= '0;
            create_select <= '0;
            create_first <= '0;
        end else begin
            create_live <= older_live;
            create_reuse <= reuse;
            create_older <= older_seen_index;
            create_slot <= reuse ? older_seen_index : free_slot;
            create_select <= reuse ? older_here : free_first;
            create_first <= chain_first[older_seen_index];
        end
    end

    // A request passes a register beside the records before the output register at the port, so
    // neither the record selection nor dma_rf_ready drives the long wire between them. The buffer
    // is loaded only while empty, one request in two cycles at most.
    logic                     request_valid;
    logic [19:0]              request_lpn;
    logic                     request_load;

    // The pick is registered, and the buffer loads only while empty, so a pick never misses the
    // count of a request loaded in the cycle before it.
    logic                     issue_ready;
    logic [RECORD_BITS-1:0]   issue_record;
    logic [RECORDS-1:0]       issue_select;

    always_ff @(posedge clk_map or negedge rst_n) begin
        if (!rst_n) begin
            issue_ready <= 1'b0;
            issue_record <= '0;
            issue_select <= '0;
        end else begin
            issue_ready <= issue_found;
            issue_record <= issue_slot;
            issue_select <= issue_first;
        end
    end

    assign request_load = issue_ready && !request_valid;

    always_ff @(posedge clk_map or negedge rst_n) begin
        if (!rst_n) begin
            state <= {RECORDS{EMPTY}};
            record_block <= '0;
            record_failed_page <= '0;
            record_stopped <= '0;
            has_older <= '0;
            older_slot <= '0;
            retired <= '0;
            last_page <= '0;
            next_request <= '0;
            next_accept <= '0;
            stamp <= '0;
            journal_index <= '0;
            chain_first <= '0;
        end else begin
            for (int r = 0; r < RECORDS; r++) begin
                // A remapped or lost block's older records are freed without a commit once their
                // requested pages have been taken and dropped. A remap commits them later through
                // its chain, a loss never does.
                if (record_stop && state[r] != EMPTY && record_block[r] == remap_block) begin
                    record_stopped[r] <= 1'b1;
                    retired[r] <= 1'b1;
                end

                if (state[r] == DONE && retired[r] && !record_in_pipe[r]) begin
                    state[r] <= EMPTY;
                end

                // range from the owning channel
                if (range_taken && state[r] == RANGE && record_block[r] == range_taken_block) begin
                    state[r] <= REQUEST;
                    if (range_taken_last > last_page[r]) begin
                        last_page[r] <= range_taken_last;
                    end
                end

                if (request_load && issue_select[r]) begin
                    next_request[r] <= next_request[r] + 9'd1;
                end

                if (accept_valid && accept_record == RECORD_BITS'(r)) begin
                    next_accept[r] <= next_accept[r] + 9'd1;
                end

                if (stamp_valid && stamp_record == RECORD_BITS'(r)) begin
                    stamp[r] <= stamp_seq + 1'b1;
                end

                // every requested page taken
                if (state[r] == REQUEST && next_accept[r] > {1'b0, last_page[r]}) begin
                    state[r] <= DONE;
                end

                if (commit_grant && !commit_walk && commit_select[r]) begin
                    state[r] <= EMPTY;
                end

                // a record whose older slot is taken by another block no longer waits for it
                if (record_create && older_slot[r] == create_slot) begin
                    has_older[r] <= 1'b0;
                end

                // new record; its range is at least the failed page and the older record's range
                if (record_create && create_select[r]) begin
                    state[r] <= RANGE;
                    record_block[r] <= remap_block;
                    record_failed_page[r] <= remap_page;
                    record_stopped[r] <= 1'b0;
                    has_older[r] <= create_live && !create_reuse;
                    older_slot[r] <= create_older;
                    retired[r] <= 1'b0;
                    last_page[r] <= carry_last;
                    next_request[r] <= {1'b0, remap_page};
                    next_accept[r] <= {1'b0, remap_page};
                    stamp[r] <= next_seq[remap_block[1:0]];
                    journal_index[r] <= remap_index;
                    if (create_live) begin
                        chain_first[r] <= create_first;
                    end else begin
                        chain_first[r] <= remap_index;
                    end
                end
            end
        end
    end

    // Requests outstanding, registered from the records' next state so that the request pick
    // and the wait for an older record start from a register. Both outcomes of the request step
    // are compared, and the step picks one of them last, so the request register's load reaches
    // the records as a select alone.
    logic [RECORDS-1:0]       request_step;
    logic [RECORDS-1:0]       range_enter;
    logic [RECORDS-1:0]       request_stay;
    logic [RECORDS-1:0]       slot_written;
    logic [RECORDS-1:0]       wants_same;
    logic [RECORDS-1:0]       wants_step;
    logic [RECORDS-1:0]       issuing_next;

    // a page at or below the range's end is still to be requested; the larger of the two ends is
    // compared as two compares
    function automatic logic pages_left(input logic [8:0] request, input logic enter, input logic stay,
            input logic [7:0] taken_last, input logic [7:0] own_last);
        pages_left = (enter && (request <= {1'b0, taken_last} || request <= {1'b0, own_last}))
            || (stay && request <= {1'b0, own_last});
    endfunction

    always_comb begin
        for (int r = 0; r < RECORDS; r++) begin
            request_step[r] = request_load && issue_select[r];
            range_enter[r] = range_taken && state[r] == RANGE && record_block[r] == range_taken_block;
            request_stay[r] = state[r] == REQUEST && !(next_accept[r] > {1'b0, last_page[r]});
            slot_written[r] = (record_create && create_select[r])
                || (commit_grant && !commit_walk && commit_select[r]);
            wants_same[r] = pages_left(next_request[r], range_enter[r], request_stay[r], range_taken_last,
                last_page[r]);
            wants_step[r] = pages_left(next_request[r] + 9'd1, range_enter[r], request_stay[r],
                range_taken_last, last_page[r]);
            issuing_next[r] = !slot_written[r] && (request_step[r] ? wants_step[r] : wants_same[r]);
        end
    end

    always_ff @(posedge clk_map or negedge rst_n) begin
        if (!rst_n) begin
            issuing <= '0;
        end else begin
            issuing <= issuing_next;
        end
    end

    // refetch request buffer and output register
    always_ff @(posedge clk_map or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_lpn <= '0;
        end else if (request_load) begin
            request_valid <= 1'b1;
            request_lpn <= {record_block[issue_record][11:4], next_request[issue_record][7:0],
                record_block[issue_record][3:0]};
        end else if (!dma_rf_valid || dma_rf_ready) begin
            request_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk_map or negedge rst_n) begin
        if (!rst_n) begin
            dma_rf_valid <= 1'b0;
            dma_rf_lpn <= '0;
        end else if (!dma_rf_valid || dma_rf_ready) begin
            dma_rf_valid <= request_valid;
            if (request_valid) begin
                dma_rf_lpn <= request_lpn;
            end
        end
    end

    // chain commit
    // After its own commit, a record that replaced older ones reads its logical block back from
    // the journal, then reads every journal record below it down to the first of its chain and
    // commits those of its block. Each of them was replaced before it committed, so none is
    // committed twice.
    typedef enum logic [1:0] {
        WALK_IDLE,
        WALK_READ,
        WALK_WAIT,
        WALK_CHECK
    } walk_state_t;

    walk_state_t              walk_state;
    logic                     walk_head;
    logic [11:0]              walk_block;
    logic [6:0]               walk_first;
    logic                     walk_match;

    assign probe_request = walk_state == WALK_READ && !commit_request;
    assign walk_match = walk_state == WALK_CHECK && !walk_head && probe_block == walk_block;

    always_ff @(posedge clk_map or negedge rst_n) begin
        if (!rst_n) begin
            walk_state <= WALK_IDLE;
            walk_head <= 1'b0;
            walk_block <= '0;
            walk_first <= '0;
            probe_index <= '0;
        end else begin
            case (walk_state)
                WALK_IDLE: begin
                    if (commit_grant && !commit_walk && commit_first != commit_index) begin
                        walk_state <= WALK_READ;
                        walk_head <= 1'b1;
                        walk_first <= commit_first;
                        probe_index <= commit_index;
                    end
                end
                WALK_READ: begin
                    if (probe_grant) begin
                        walk_state <= WALK_WAIT;
                    end
                end
                WALK_WAIT: begin
                    walk_state <= WALK_CHECK;
                end
                WALK_CHECK: begin
                    walk_head <= 1'b0;
                    if (walk_head) begin
                        walk_block <= probe_block;
                    end
                    if (!walk_head && probe_index == walk_first) begin
                        walk_state <= WALK_IDLE;
                    end else begin
                        walk_state <= WALK_READ;
                        probe_index <= probe_index - 7'd1;
                    end
                end
                default: begin
                    walk_state <= WALK_IDLE;
                end
            endcase
        end
    end

    // commit request register, loaded again only after a grant has freed its record
    always_ff @(posedge clk_map or negedge rst_n) begin
        if (!rst_n) begin
            commit_request <= 1'b0;
            commit_walk <= 1'b0;
            commit_select <= '0;
            commit_first <= '0;
            commit_index <= '0;
        end else if (commit_grant) begin
            commit_request <= 1'b0;
        end else if (walk_match) begin
            commit_request <= 1'b1;
            commit_walk <= 1'b1;
            commit_index <= probe_index;
        end else if (!commit_request && commit_found && walk_state == WALK_IDLE) begin
            commit_request <= 1'b1;
            commit_walk <= 1'b0;
            commit_select <= commit_first_slot;
            commit_first <= commit_indices[13:7];
            commit_index <= commit_indices[6:0];
        end
    end

    always_comb begin
        for (int r = 0; r < RECORDS; r++) begin
            record_range_wait[r] = state[r] == RANGE;
            record_taking[r] = state[r] == RANGE || state[r] == REQUEST;
            record_admitting[r] = state[r] == REQUEST && next_accept[r] != next_request[r];
            record_next_page[r] = next_accept[r][7:0];
        end
    end

    logic         any_record;

    always_comb begin
        any_record = 1'b0;
        for (int r = 0; r < RECORDS; r++) begin
            if (state[r] != EMPTY) begin
                any_record = 1'b1;
            end
        end
    end

    assign record_free = free_found || reuse;

    // A record whose channel count waits for a fail report frees only once the engine answers
    // that report. When no record is free and every record waits like this, the engine loses
    // the block instead of holding, which would never end.
    logic [RECORDS-1:0]       waits_for_engine;

    always_comb begin
        for (int r = 0; r < RECORDS; r++) begin
            waits_for_engine[r] = blocked[record_block[r][1:0]]
                && !(state[r] == DONE && (retired[r] || reached[r]));
        end
    end

    // joined in groups of eight ahead of the register, and the groups after it
    localparam int GROUPS = (RECORDS + 7) / 8;

    logic [GROUPS-1:0]        live_group;

    always_ff @(posedge clk_map or negedge rst_n) begin
        if (!rst_n) begin
            live_group <= '0;
        end else begin
            live_group <= '0;
            for (int r = 0; r < RECORDS; r++) begin
                if (!waits_for_engine[r]) begin
                    live_group[r / 8] <= 1'b1;
                end
            end
        end
    end

    assign record_live = |live_group;

    // A fail answer frees the failed page's entry before the DMA has taken the record's first
    // request, and the DMA may still offer a new first word for 16 cycles after it takes a request.
    // A new page taken meanwhile would hold the entry that the refetch needs, so the intake takes
    // only requested pages from a record's write until every record has taken its pages. The flag
    // is joined like record_live and registered again at the intake.
    logic [GROUPS-1:0]        pending_group;
    logic                     request_pending;

    always_ff @(posedge clk_map or negedge rst_n) begin
        if (!rst_n) begin
            pending_group <= '0;
            request_pending <= 1'b0;
        end else begin
            pending_group <= '0;
            for (int r = 0; r < RECORDS; r++) begin
                if (record_taking[r]) begin
                    pending_group[r / 8] <= 1'b1;
                end
            end
            request_pending <= record_create;
        end
    end

    assign refetch_pending = |pending_group || request_pending;

    assign records_busy = any_record || request_valid || dma_rf_valid || (|range_valid) || range_taken
        || commit_request || walk_state != WALK_IDLE;

endmodule
