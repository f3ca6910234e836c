module sequencer
    import bbm_pkg::*;
(
    input  logic                       clk,
    input  logic                       rst_n,

    // staging halves
    input  logic [1:0]                 half_full,
    input  logic                       half_oldest,
    input  logic [1:0][ENTRY_BITS-1:0] half_entry,
    input  logic [1:0][19:0]           half_lpn,
    input  logic [1:0][1:0]            half_die,
    input  logic [1:0][11:0]           half_block,
    input  logic [1:0]                 half_cancel,
    input  logic [1:0][31:0]           half_crc,
    input  logic [1:0][31:0]           half_word,
    output logic [1:0]                 half_release,
    output logic                       read_en,
    output logic                       read_half,
    output logic [8:0]                 read_addr,

    // cancel marks and configuration
    input  logic [ENTRIES-1:0]         cancel,
    input  logic [15:0]                poll_interval,
    input  logic [23:0]                timeout,

    // statuses and die state
    output logic                       status_push,
    output logic [ENTRY_BITS-1:0]      status_entry,
    output logic [1:0]                 status_code,
    output logic                       ready,
    output logic                       busy,
    output logic [DIES-1:0]            die_dead,

    // flash PHY
    output logic [DIES-1:0]            phy_ce_n,
    output logic                       phy_cle,
    output logic                       phy_ale,
    output logic                       phy_we,
    output logic                       phy_re,
    output logic [7:0]                 phy_dq_out,
    input  logic [7:0]                 phy_dq_in,
    input  logic                       phy_dq_valid,
    input  logic                       phy_phase
);

    localparam logic [1:0] STATUS_PASS = 2'd0;
    localparam logic [1:0] STATUS_FAIL = 2'd1;
    localparam logic [1:0] STATUS_DROPPED = 2'd2;

    localparam logic [7:0] CMD_PROGRAM = 8'h80;
    localparam logic [7:0] CMD_CACHE_PROGRAM = 8'h15;
    localparam logic [7:0] CMD_READ_STATUS = 8'h78;
    localparam logic [7:0] CMD_RESET = 8'hFF;

    localparam int BIT_RDY = 6;
    localparam int BIT_ARDY = 5;
    localparam int BIT_FAILC = 1;
    localparam int BIT_FAIL = 0;

    localparam int LAST_BYTE = 4 * WORDS_PER_PAGE + 8 - 1;

    // a byte may come back 16 cycles after phy_re falls, plus the input register
    localparam logic [4:0] ANSWER_LIMIT = 5'd17;

    typedef enum logic [3:0] {
        S_IDLE,
        S_PICK,
        S_HEAD,
        S_DATA,
        S_TAIL,
        S_READ,
        S_READ_END,
        S_WAIT,
        S_END
    } state_t;

    typedef enum logic [1:0] {
        OP_PROGRAM,
        OP_POLL,
        OP_RESET
    } op_t;

    typedef enum logic [1:0] {
        PICK_SEND,
        PICK_DROP,
        PICK_FAIL
    } pick_t;

    state_t                 state;
    op_t                    op;
    logic [2:0]             step;
    logic [11:0]            byte_count;
    logic [4:0]             answer_count;
    logic                   phase_early;
    logic                   slot;
    logic                   answer_valid;
    logic [7:0]             answer_byte;

    // current operation
    logic [1:0]             cur_die;
    logic                   cur_half;
    logic [ENTRY_BITS-1:0]  cur_entry;
    logic [7:0]             cur_page;
    logic [11:0]            cur_block;

    // die state
    logic [DIES-1:0]        reset_needed;
    logic [DIES-1:0]        reset_pending;
    logic [DIES-1:0]        rdy_wait;
    logic [DIES-1:0]        array_valid;
    logic [DIES-1:0]        cache_valid;
    logic [DIES-1:0]        dead;
    logic [ENTRY_BITS-1:0]  array_entry [DIES];
    logic [ENTRY_BITS-1:0]  cache_entry [DIES];
    logic [7:0]             last_page [DIES];
    logic [11:0]            last_block [DIES];
    logic [23:0]            elapsed [DIES];
    logic [DIES-1:0]        expired;
    logic [15:0]            poll_wait [DIES];
    logic [DIES-1:0]        poll_due;

    // registered choices
    logic                   reset_valid;
    logic [1:0]             reset_die;
    logic                   flush_valid;
    logic [1:0]             flush_die;
    logic                   pick_valid;
    logic                   pick_half;
    pick_t                  pick_kind;
    logic                   poll_valid;
    logic [1:0]             poll_die;
    logic [1:0]             poll_last;
    logic                   polled_since_program;
    logic [1:0]             busy_hold;

    // events of this cycle
    logic                   start_program;
    logic                   start_poll;
    logic                   start_reset;
    logic                   start_flush;
    logic                   start_release;
    logic                   reset_sent;
    logic                   program_sent;
    logic                   answered;
    logic                   answer_progress;
    logic                   data_load;
    logic [DIES-1:0]        cur_die_mask;

    // choice signals
    logic [(1<<ENTRY_BITS)-1:0] cancel_wide;
    logic [DIES-1:0]        can_take;
    logic [DIES-1:0]        awaiting;
    logic [DIES-1:0]        waiting;
    logic [DIES-1:0]        poll_need;
    logic [DIES-1:0]        poll_candidate;
    logic [DIES-1:0]        poll_urgent;
    logic [DIES-1:0]        poll_pool;
    logic [1:0]             half_cancelled;
    logic [1:0]             half_dead;
    logic [1:0]             half_go;
    logic                   first_half;
    logic                   take_first;
    logic                   take_second;
    logic                   chosen_half;
    logic                   poll_found;
    logic [1:0]             poll_choice;
    logic [1:0]             reset_choice;
    logic [DIES-1:0]        flush_need;
    logic [1:0]             flush_choice;
    logic [7:0]             head_byte;
    logic                   head_command;
    logic                   head_last;
    logic [31:0]            data_word;
    logic [7:0]             data_byte;

    // bus phase
    // phy_phase alternates every cycle, so its registered copy low means this cycle is the late half
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_early <= 1'b0;
            answer_valid <= 1'b0;
            answer_byte <= '0;
        end else begin
            phase_early <= phy_phase;
            answer_valid <= phy_dq_valid;
            answer_byte <= phy_dq_in;
        end
    end

    assign slot = !phase_early;

    // choice inputs
    assign cancel_wide = (1 << ENTRY_BITS)'(cancel);

    always_comb begin
        for (int d = 0; d < DIES; d++) begin
            can_take[d] = !reset_needed[d] && !reset_pending[d] && !rdy_wait[d] && !dead[d];
            awaiting[d] = !dead[d] && (reset_pending[d] || rdy_wait[d] || array_valid[d]);
            waiting[d] = (half_full[0] && half_die[0] == 2'(d)) || (half_full[1] && half_die[1] == 2'(d));
            poll_need[d] = !dead[d] && !reset_needed[d] && (reset_pending[d] || rdy_wait[d] || (array_valid[d] && !waiting[d]));
            poll_due[d] = poll_wait[d] == '0;
            flush_need[d] = dead[d] && (array_valid[d] || cache_valid[d]);
        end
    end

    // oldest half whose die can take it, keeping each die's order
    for (genvar h = 0; h < 2; h++) begin : g_half_go
        assign half_cancelled[h] = half_cancel[h] || cancel_wide[half_entry[h]];
        assign half_dead[h] = dead[half_die[h]];
        assign half_go[h] = ready && half_full[h] && (half_cancelled[h] || half_dead[h] || can_take[half_die[h]]);
    end

    assign first_half = (&half_full) ? half_oldest : half_full[1];
    assign take_first = half_go[first_half];
    assign take_second = !take_first && half_go[!first_half] && half_die[0] != half_die[1];
    assign chosen_half = take_first ? first_half : !first_half;

    // polls: a die blocking a waiting page first, then round robin
    assign poll_candidate = poll_need & poll_due;
    assign poll_urgent = poll_candidate & waiting;
    assign poll_pool = (|poll_urgent) ? poll_urgent : poll_candidate;

    always_comb begin
        poll_found = 1'b0;
        poll_choice = poll_last;
        for (int i = 1; i <= DIES; i++) begin
            if (!poll_found && poll_pool[2'(poll_last + i)]) begin
                poll_found = 1'b1;
                poll_choice = 2'(poll_last + i);
            end
        end
    end

    always_comb begin
        reset_choice = '0;
        flush_choice = '0;
        for (int d = DIES - 1; d >= 0; d--) begin
            if (reset_needed[d]) begin
                reset_choice = 2'(d);
            end
            if (flush_need[d]) begin
                flush_choice = 2'(d);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_valid <= 1'b0;
            reset_die <= '0;
            flush_valid <= 1'b0;
            flush_die <= '0;
            pick_valid <= 1'b0;
            pick_half <= 1'b0;
            pick_kind <= PICK_SEND;
            poll_valid <= 1'b0;
            poll_die <= '0;
        end else begin
            reset_valid <= |reset_needed;
            reset_die <= reset_choice;
            flush_valid <= |flush_need;
            flush_die <= flush_choice;
            pick_valid <= take_first || take_second;
            pick_half <= chosen_half;
            if (half_cancelled[chosen_half]) begin
                pick_kind <= PICK_DROP;
            end else if (half_dead[chosen_half]) begin
                pick_kind <= PICK_FAIL;
            end else begin
                pick_kind <= PICK_SEND;
            end
            poll_valid <= poll_found;
            poll_die <= poll_choice;
        end
    end

    // actions taken in S_PICK, in priority order
    always_comb begin
        start_reset = 1'b0;
        start_flush = 1'b0;
        start_release = 1'b0;
        start_poll = 1'b0;
        start_program = 1'b0;
        if (state == S_PICK) begin
            if (reset_valid) begin
                start_reset = 1'b1;
            end else if (flush_valid) begin
                start_flush = 1'b1;
            end else if (pick_valid && pick_kind != PICK_SEND) begin
                start_release = 1'b1;
            end else if (poll_valid && (!pick_valid || !polled_since_program)) begin
                start_poll = 1'b1;
            end else if (pick_valid) begin
                start_program = 1'b1;
            end
        end
    end

    // command and address bytes
    always_comb begin
        head_command = 1'b0;
        head_last = 1'b0;
        head_byte = '0;
        case (op)
            OP_PROGRAM: begin
                case (step)
                    3'd0: begin
                        head_command = 1'b1;
                        head_byte = CMD_PROGRAM;
                    end
                    3'd3: head_byte = cur_page;
                    3'd4: head_byte = cur_block[7:0];
                    3'd5: begin
                        head_byte = {4'h0, cur_block[11:8]};
                        head_last = 1'b1;
                    end
                    default: head_byte = 8'h00;
                endcase
            end
            OP_POLL: begin
                case (step)
                    3'd0: begin
                        head_command = 1'b1;
                        head_byte = CMD_READ_STATUS;
                    end
                    3'd1: head_byte = cur_page;
                    3'd2: head_byte = cur_block[7:0];
                    default: begin
                        head_byte = {4'h0, cur_block[11:8]};
                        head_last = 1'b1;
                    end
                endcase
            end
            default: begin
                head_command = 1'b1;
                head_byte = CMD_RESET;
                head_last = 1'b1;
            end
        endcase
    end

    // data and trailer bytes
    always_comb begin
        if (byte_count[11]) begin
            data_word = byte_count[2] ? {12'h000, half_lpn[cur_half]} : half_crc[cur_half];
        end else begin
            data_word = half_word[cur_half];
        end
        data_byte = data_word[8 * byte_count[1:0] +: 8];
    end

    assign data_load = state == S_DATA && (slot || byte_count[0]);
    assign reset_sent = state == S_HEAD && slot && op == OP_RESET;
    assign program_sent = state == S_TAIL && slot;
    assign answered = state == S_WAIT && (answer_valid || answer_count == ANSWER_LIMIT);

    always_comb begin
        for (int d = 0; d < DIES; d++) begin
            cur_die_mask[d] = cur_die == 2'(d);
        end
    end

    // released in the decision cycle because the next choice must already see the half empty
    always_comb begin
        half_release = '0;
        if (start_release) begin
            half_release[pick_half] = 1'b1;
        end
        if (program_sent) begin
            half_release[cur_half] = 1'b1;
        end
    end

    // the awaited ready bit restarts the time-out
    always_comb begin
        answer_progress = 1'b0;
        if (answered && answer_valid) begin
            if (reset_pending[cur_die]) begin
                answer_progress = answer_byte[BIT_RDY] && answer_byte[BIT_ARDY];
            end else if (rdy_wait[cur_die]) begin
                answer_progress = answer_byte[BIT_RDY];
            end else begin
                answer_progress = answer_byte[BIT_ARDY];
            end
        end
    end

    // operation control
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_IDLE;
            op <= OP_RESET;
            step <= '0;
            byte_count <= '0;
            answer_count <= '0;
            cur_die <= '0;
            cur_half <= 1'b0;
            cur_entry <= '0;
            cur_page <= '0;
            cur_block <= '0;
            poll_last <= '0;
            polled_since_program <= 1'b0;
            read_en <= 1'b0;
            read_half <= 1'b0;
            read_addr <= '0;
            phy_ce_n <= '1;
            phy_cle <= 1'b0;
            phy_ale <= 1'b0;
            phy_we <= 1'b0;
            phy_re <= 1'b0;
            phy_dq_out <= '0;
        end else begin
            read_en <= 1'b0;

            case (state)
                S_IDLE: begin
                    state <= S_PICK;
                end

                S_PICK: begin
                    state <= S_IDLE;
                    step <= '0;
                    if (start_reset) begin
                        state <= S_HEAD;
                        op <= OP_RESET;
                        cur_die <= reset_die;
                    end
                    if (start_poll) begin
                        state <= S_HEAD;
                        op <= OP_POLL;
                        cur_die <= poll_die;
                        cur_page <= last_page[poll_die];
                        cur_block <= last_block[poll_die];
                        poll_last <= poll_die;
                        polled_since_program <= 1'b1;
                    end
                    if (start_program) begin
                        state <= S_HEAD;
                        op <= OP_PROGRAM;
                        cur_die <= half_die[pick_half];
                        cur_half <= pick_half;
                        cur_entry <= half_entry[pick_half];
                        cur_page <= half_lpn[pick_half][11:4];
                        cur_block <= half_block[pick_half];
                        polled_since_program <= 1'b0;
                        read_en <= 1'b1;
                        read_half <= pick_half;
                        read_addr <= '0;
                    end
                end

                S_HEAD: begin
                    if (slot) begin
                        phy_ce_n <= ~cur_die_mask;
                        phy_cle <= head_command;
                        phy_ale <= !head_command;
                        phy_we <= 1'b1;
                        phy_dq_out <= head_byte;
                        step <= step + 1'b1;
                        byte_count <= '0;
                        if (head_last) begin
                            case (op)
                                OP_PROGRAM: state <= S_DATA;
                                OP_POLL: state <= S_READ;
                                default: state <= S_END;
                            endcase
                        end
                    end
                end

                S_DATA: begin
                    if (data_load) begin
                        phy_cle <= 1'b0;
                        phy_ale <= 1'b0;
                        phy_we <= 1'b1;
                        phy_dq_out <= data_byte;
                        byte_count <= byte_count + 1'b1;

                        // the next word is read two cycles before its first byte
                        if (byte_count[1:0] == 2'd1 && byte_count[11:2] < 10'(WORDS_PER_PAGE - 1)) begin
                            read_en <= 1'b1;
                            read_addr <= byte_count[10:2] + 1'b1;
                        end

                        if (byte_count == 12'(LAST_BYTE)) begin
                            state <= S_TAIL;
                        end
                    end
                end

                S_TAIL: begin
                    if (slot) begin
                        phy_cle <= 1'b1;
                        phy_dq_out <= CMD_CACHE_PROGRAM;
                        state <= S_END;
                    end
                end

                S_READ: begin
                    if (slot) begin
                        phy_cle <= 1'b0;
                        phy_ale <= 1'b0;
                        phy_we <= 1'b0;
                        phy_re <= 1'b1;
                        state <= S_READ_END;
                    end
                end

                S_READ_END: begin
                    if (slot) begin
                        phy_re <= 1'b0;
                        answer_count <= '0;
                        state <= S_WAIT;
                    end
                end

                S_WAIT: begin
                    answer_count <= answer_count + 1'b1;
                    if (answered) begin
                        state <= S_END;
                    end
                end

                S_END: begin
                    if (slot) begin
                        phy_ce_n <= '1;
                        phy_cle <= 1'b0;
                        phy_ale <= 1'b0;
                        phy_we <= 1'b0;
                        phy_re <= 1'b0;
                        state <= S_IDLE;
                    end
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // die state and statuses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_needed <= '1;
            reset_pending <= '0;
            rdy_wait <= '0;
            array_valid <= '0;
            cache_valid <= '0;
            dead <= '0;
            for (int d = 0; d < DIES; d++) begin
                array_entry[d] <= '0;
                cache_entry[d] <= '0;
                last_page[d] <= '0;
                last_block[d] <= '0;
            end
            status_push <= 1'b0;
            status_entry <= '0;
            status_code <= STATUS_PASS;
        end else begin
            status_push <= 1'b0;

            if (reset_sent) begin
                reset_needed[cur_die] <= 1'b0;
                reset_pending[cur_die] <= 1'b1;
            end

            if (program_sent) begin
                rdy_wait[cur_die] <= 1'b1;
                last_page[cur_die] <= cur_page;
                last_block[cur_die] <= cur_block;
                if (array_valid[cur_die]) begin
                    cache_valid[cur_die] <= 1'b1;
                    cache_entry[cur_die] <= cur_entry;
                end else begin
                    array_valid[cur_die] <= 1'b1;
                    array_entry[cur_die] <= cur_entry;
                end
            end

            if (start_release) begin
                status_push <= 1'b1;
                status_entry <= half_entry[pick_half];
                status_code <= pick_kind == PICK_DROP ? STATUS_DROPPED : STATUS_FAIL;
            end

            // a dead die's pages fail, the array page first
            if (start_flush) begin
                status_push <= 1'b1;
                status_code <= STATUS_FAIL;
                if (array_valid[flush_die]) begin
                    array_valid[flush_die] <= 1'b0;
                    status_entry <= array_entry[flush_die];
                end else begin
                    cache_valid[flush_die] <= 1'b0;
                    status_entry <= cache_entry[flush_die];
                end
            end

            // an unanswered read counts as busy
            if (answered) begin
                if (reset_pending[cur_die]) begin
                    if (answer_valid && answer_byte[BIT_RDY] && answer_byte[BIT_ARDY]) begin
                        reset_pending[cur_die] <= 1'b0;
                    end else if (expired[cur_die]) begin
                        reset_pending[cur_die] <= 1'b0;
                        dead[cur_die] <= 1'b1;
                    end
                end else if (rdy_wait[cur_die]) begin
                    if (answer_valid && answer_byte[BIT_RDY]) begin
                        rdy_wait[cur_die] <= 1'b0;
                        if (cache_valid[cur_die]) begin
                            cache_valid[cur_die] <= 1'b0;
                            array_entry[cur_die] <= cache_entry[cur_die];
                            status_push <= 1'b1;
                            status_entry <= array_entry[cur_die];
                            status_code <= answer_byte[BIT_FAILC] ? STATUS_FAIL : STATUS_PASS;
                        end else if (answer_byte[BIT_ARDY]) begin
                            array_valid[cur_die] <= 1'b0;
                            status_push <= 1'b1;
                            status_entry <= array_entry[cur_die];
                            status_code <= answer_byte[BIT_FAIL] ? STATUS_FAIL : STATUS_PASS;
                        end
                    end else if (expired[cur_die]) begin
                        rdy_wait[cur_die] <= 1'b0;
                        dead[cur_die] <= 1'b1;
                    end
                end else if (array_valid[cur_die]) begin
                    if (answer_valid && answer_byte[BIT_ARDY]) begin
                        array_valid[cur_die] <= 1'b0;
                        status_push <= 1'b1;
                        status_entry <= array_entry[cur_die];
                        status_code <= answer_byte[BIT_FAIL] ? STATUS_FAIL : STATUS_PASS;
                    end else if (expired[cur_die]) begin
                        dead[cur_die] <= 1'b1;
                    end
                end
            end
        end
    end

    // time-out and poll interval of each die
    for (genvar d = 0; d < DIES; d++) begin : g_die_timer
        logic restart;

        assign restart = cur_die == d && (reset_sent || program_sent || answer_progress);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                elapsed[d] <= '0;
                expired[d] <= 1'b0;
                poll_wait[d] <= '0;
            end else begin
                if (restart) begin
                    elapsed[d] <= '0;
                end else if (awaiting[d] && !expired[d]) begin
                    elapsed[d] <= elapsed[d] + 1'b1;
                end
                // held until a restart, since at a time-out of FFFFFFh the count wraps to zero in the
                // cycle after it reaches the time-out
                expired[d] <= !restart && (expired[d] || elapsed[d] >= timeout);

                if (restart || start_poll && poll_die == d) begin
                    poll_wait[d] <= poll_interval;
                end else if (!poll_due[d]) begin
                    poll_wait[d] <= poll_wait[d] - 1'b1;
                end
            end
        end
    end

    // channel state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
            busy <= 1'b1;
            busy_hold <= '0;
        end else begin
            ready <= !(|reset_needed) && !(|reset_pending);
            if (status_push) begin
                busy_hold <= '1;
            end else if (busy_hold != '0) begin
                busy_hold <= busy_hold - 1'b1;
            end
            busy <= |half_full || |array_valid || |cache_valid || |reset_needed || |reset_pending
                || !(state inside {S_IDLE, S_PICK}) || status_push || busy_hold != '0;
        end
    end

    assign die_dead = dead;

endmodule
