module timeout_proof
    import bbm_pkg::*;
#(
    // cycles below CH_TIMEOUT at which a poll must already find the die dead
    parameter int MARGIN = 0
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic [1:0]                 half_full,
    input  logic                       half_oldest,
    input  logic [1:0][ENTRY_BITS-1:0] half_entry,
    input  logic [1:0][19:0]           half_lpn,
    input  logic [1:0][1:0]            half_die,
    input  logic [1:0][11:0]           half_block,
    input  logic [1:0]                 half_cancel,
    input  logic [1:0][31:0]           half_crc,
    input  logic [1:0][31:0]           half_word,
    input  logic [ENTRIES-1:0]         cancel,
    input  logic [7:0]                 phy_dq_in,
    input  logic                       phy_dq_valid,
    input  logic                       phy_phase
);

    // state encodings of the sequencer
    localparam logic [3:0] S_IDLE = 4'd0;
    localparam logic [3:0] S_PICK = 4'd1;
    localparam logic [3:0] S_HEAD = 4'd2;
    localparam logic [3:0] S_DATA = 4'd3;
    localparam logic [3:0] S_TAIL = 4'd4;
    localparam logic [3:0] S_READ = 4'd5;
    localparam logic [3:0] S_READ_END = 4'd6;
    localparam logic [3:0] S_WAIT = 4'd7;
    localparam logic [3:0] S_END = 4'd8;
    localparam logic [1:0] OP_PROGRAM = 2'd0;
    localparam logic [1:0] OP_POLL = 2'd1;
    localparam logic [1:0] OP_RESET = 2'd2;

    localparam logic [24:0] WAIT_MAX = '1;

    // the answer window, from the last cycle of phy_re through the 16 cycles after it falls
    localparam logic [4:0] WINDOW = 5'd17;

    // watched die and settings, free but fixed
    logic [1:0]  watch;
    logic [23:0] timeout;
    logic [15:0] poll_interval;

    always_ff @(posedge clk) begin
        watch <= watch;
        timeout <= timeout;
        poll_interval <= poll_interval;
    end

    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    logic [1:0]      half_release;
    logic            read_en;
    logic            read_half;
    logic [8:0]      read_addr;
    logic            status_push;
    logic [ENTRY_BITS-1:0] status_entry;
    logic [1:0]      status_code;
    logic            ready;
    logic            busy;
    logic [DIES-1:0] die_dead;
    logic [DIES-1:0] phy_ce_n;
    logic            phy_cle;
    logic            phy_ale;
    logic            phy_we;
    logic            phy_re;
    logic [7:0]      phy_dq_out;

    sequencer dut (
        .clk           (clk),
        .rst_n         (rst_n),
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
        .cancel        (cancel),
        .poll_interval (poll_interval),
        .timeout       (timeout),
        .status_push   (status_push),
        .status_entry  (status_entry),
        .status_code   (status_code),
        .ready         (ready),
        .busy          (busy),
        .die_dead      (die_dead),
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

    // environment
    logic phase_before;

    always_ff @(posedge clk) begin
        phase_before <= phy_phase;
    end

    always_comb begin
`ifdef FROM_RESET
        reset_first: assume (rst_n == started);
`else
        rst_n_high: assume (rst_n);
`endif
        if (started) begin
            phase_alternates: assume (phy_phase != phase_before);
        end
    end

    // bus events of the watched die, from the ports alone
    logic selected;
    logic bus_command;
    logic reset_command;
    logic program_command;
    logic command;
    logic command_first;
    logic poll_start;

    assign selected = !phy_ce_n[watch];
    assign bus_command = selected && phy_cle && phy_we;
    assign reset_command = bus_command && phy_dq_out == 8'hFF;
    assign program_command = bus_command && phy_dq_out == 8'h15;
    assign command = reset_command || program_command;
    assign command_first = command && !phy_phase;
    assign poll_start = bus_command && phy_dq_out == 8'h78 && !phy_phase;

    // the first byte that the die returns in the window of a status read
    logic       read_last;
    logic [4:0] read_left;
    logic       window;
    logic       answer;
    logic       answer_seen;
    logic [7:0] answer_value;

    assign read_last = selected && phy_re && phy_phase;
    assign window = read_last || read_left != '0;
    assign answer = window && phy_dq_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_left <= '0;
            answer_seen <= 1'b0;
            answer_value <= '0;
        end else begin
            if (answer) begin
                read_left <= '0;
            end else if (read_last) begin
                read_left <= WINDOW;
            end else if (read_left != '0) begin
                read_left <= read_left - 1'b1;
            end
            answer_seen <= answer;
            answer_value <= phy_dq_in;
        end
    end

    // what the die owes: RDY and ARDY after FFh, RDY after 15h, ARDY while it holds a page
    logic       waits_reset;
    logic       waits_ready;
    logic [1:0] pages;
    logic       waits_reset_now;
    logic       waits_ready_now;
    logic [1:0] pages_now;
    logic       outstanding;
    logic       shows_awaited;
    logic       progress;

    assign waits_reset_now = waits_reset || command_first && reset_command;
    assign waits_ready_now = waits_ready || command_first && program_command;
    assign pages_now = command_first && program_command ? (pages == '0 ? 2'd1 : 2'd2) : pages;
    assign outstanding = waits_reset || waits_ready || pages != '0;

    always_comb begin
        if (waits_reset) begin
            shows_awaited = answer_value[6] && answer_value[5];
        end else if (waits_ready) begin
            shows_awaited = answer_value[6];
        end else begin
            shows_awaited = answer_value[5];
        end
    end

    // taken in the cycle after the answer, together with the sequencer
    assign progress = answer_seen && outstanding && shows_awaited;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            waits_reset <= 1'b0;
            waits_ready <= 1'b0;
            pages <= '0;
        end else begin
            waits_reset <= waits_reset_now;
            waits_ready <= waits_ready_now;
            pages <= pages_now;
            if (progress) begin
                if (waits_reset) begin
                    waits_reset <= 1'b0;
                end else if (waits_ready) begin
                    waits_ready <= 1'b0;
                    if (pages == 2'd2) begin
                        pages <= 2'd1;
                    end else if (answer_value[5]) begin
                        pages <= '0;
                    end
                end else begin
                    pages <= '0;
                end
            end
        end
    end

    // cycles since the last command or progress, and a poll past the time-out
    logic        by_answer;
    logic [24:0] since;
    logic [24:0] distance;
    logic        armed;
    logic        dead_before;

    assign distance = command || progress ? '0 : since;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
        end else begin
            if (progress) begin
                armed <= 1'b0;
            end else if (poll_start && outstanding && 26'(distance) + 26'(MARGIN) >= 26'(timeout)) begin
                armed <= 1'b1;
            end else if (!selected) begin
                armed <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (command || progress) begin
            since <= 25'd1;
        end else if (since != WAIT_MAX) begin
            since <= since + 1'b1;
        end

        if (command) begin
            by_answer <= 1'b0;
        end else if (progress) begin
            by_answer <= 1'b1;
        end

        dead_before <= die_dead[watch];
    end

`ifndef POLL_BOUND
    // the rule
    always_comb begin
        if (armed && !selected) begin
            dead_after_late_poll: assert (die_dead[watch]);
        end
        if (started && dead_before) begin
            dead_stays: assert (die_dead[watch]);
        end
    end
`endif

    // sequencer state seen from the watched die
    logic [3:0]  state;
    logic [1:0]  op;
    logic [2:0]  step;
    logic        slot;
    logic [1:0]  cur_die;
    logic        on_watch;
    logic [3:0]  bus_mask;
    logic [23:0] elapsed;
    logic        expired;
    logic        dead;
    logic        showing_command;
    logic [26:0] expected;
    logic        past_timeout;
    logic [3:0]  cycles_to_wait;
    logic [1:0]  dut_pages;

    assign state = dut.state;
    assign op = dut.op;
    assign step = dut.step;
    assign slot = dut.slot;
    assign cur_die = dut.cur_die;
    assign on_watch = cur_die == watch;
    assign bus_mask = ~(4'b0001 << cur_die);
    assign elapsed = dut.elapsed[watch];
    assign expired = dut.expired[watch];
    assign dead = dut.dead[watch];
    assign showing_command = state == S_END && op != OP_POLL && on_watch;
    assign dut_pages = 2'(dut.array_valid[watch]) + 2'(dut.cache_valid[watch]);

    // the die's count restarts one cycle before a command shows on the bus, and one cycle after an answer
    assign expected = by_answer ? 27'(since) - 27'd1 : 27'(since) + 27'd1;
    assign past_timeout = expected > 27'(timeout);

    // cycles from a poll's command cycle to its first S_WAIT cycle
    always_comb begin
        case (state)
            S_HEAD: cycles_to_wait = 4'd12 - 4'(2 * step) - 4'(slot);
            S_READ: cycles_to_wait = slot ? 4'd3 : 4'd4;
            S_READ_END: cycles_to_wait = slot ? 4'd1 : 4'd2;
            default: cycles_to_wait = 4'd0;
        endcase
    end

    // bus outputs by state
    logic bus_idle;
    logic bus_by_state;

    assign bus_idle = phy_ce_n == '1 && !phy_cle && !phy_ale && !phy_we && !phy_re;

    always_comb begin
        case (state)
            S_IDLE, S_PICK: bus_by_state = bus_idle;
            S_HEAD: begin
                if (op == OP_RESET) begin
                    bus_by_state = step == 3'd0 && bus_idle;
                end else if (step == 3'd0) begin
                    bus_by_state = bus_idle;
                end else begin
                    bus_by_state = phy_ce_n == bus_mask && phy_we && !phy_re && phy_cle == (step == 3'd1)
                        && (step != 3'd1 || phy_dq_out == (op == OP_POLL ? 8'h78 : 8'h80))
                        && step <= (op == OP_POLL ? 3'd3 : 3'd5);
                end
            end
            S_DATA, S_TAIL: bus_by_state = op == OP_PROGRAM && phy_ce_n == bus_mask && !phy_cle && phy_we && !phy_re;
            S_READ: bus_by_state = op == OP_POLL && phy_ce_n == bus_mask && !phy_cle && phy_we && !phy_re;
            S_READ_END: bus_by_state = op == OP_POLL && phy_ce_n == bus_mask && !phy_cle && !phy_we && phy_re;
            S_WAIT: bus_by_state = op == OP_POLL && phy_ce_n == bus_mask && !phy_cle && !phy_we && !phy_re
                && dut.answer_count <= WINDOW;
            S_END: begin
                if (op == OP_POLL) begin
                    bus_by_state = phy_ce_n == bus_mask && !phy_cle && !phy_we && !phy_re;
                end else begin
                    bus_by_state = phy_ce_n == bus_mask && phy_cle && phy_we && !phy_re
                        && phy_dq_out == (op == OP_RESET ? 8'hFF : 8'h15);
                end
            end
            default: bus_by_state = 1'b0;
        endcase
    end

    // helper invariants
    logic bus_consistent;
    logic restart_shown;
    logic state_follows;
    logic choices_follow;
    logic window_follows;
    logic count_follows;
    logic armed_in_poll;
    logic armed_margin;
    logic expired_late;
    logic start_before_timeout;

    // the registered phase is aligned from the first cycle after a reset on
    assign bus_consistent = (dut.phase_early != phy_phase || state == S_IDLE) && op != 2'd3 && bus_by_state;

    // the two cycles of FFh or 15h, after the count restarted in the cycle before
    assign restart_shown = !showing_command || dead
        || (slot ? elapsed == 24'd1 && outstanding && since == 25'd1 && !by_answer && expired == (timeout == '0)
                 : elapsed == '0 && !expired);

    // the sequencer's record of the die, a cache page only behind an array page that awaits RDY
    assign state_follows = dead || dut.reset_pending[watch] == waits_reset_now && dut.rdy_wait[watch] == waits_ready_now
        && dut_pages == pages_now && (!dut.cache_valid[watch] || dut.array_valid[watch] && dut.rdy_wait[watch]);

    // a choice registered in S_IDLE still holds in S_PICK
    assign choices_follow = state != S_PICK
        || dut.reset_valid == |dut.reset_needed && (!dut.reset_valid || dut.reset_die == dut.reset_choice)
        && dut.flush_valid == |dut.flush_need && (!dut.flush_valid || dut.flush_die == dut.flush_choice);

    // the sequencer takes the byte that the monitor takes
    assign window_follows = answer_value == dut.answer_byte
        && (state == S_WAIT && on_watch
            ? (dut.answer_valid ? read_left == '0 && answer_seen : read_left == WINDOW - dut.answer_count && !answer_seen)
            : read_left == '0 && !answer_seen);

    assign count_follows = !outstanding || dead || showing_command || past_timeout
        || !expired && 27'(elapsed) == expected;

    assign armed_in_poll = !armed || outstanding && on_watch && op == OP_POLL
        && (state == S_HEAD && (step == 3'd2 || step == 3'd3 || step == 3'd1 && slot)
            || state inside {S_READ, S_READ_END, S_WAIT, S_END} || state == S_IDLE && phy_ce_n == '1);
    assign armed_margin = !armed || dead || expected + 27'(cycles_to_wait) + 27'(MARGIN) >= 27'(timeout) + 27'd9;

    // holds only while the expired flag stays set, so it fails on release 1.2 too
    assign expired_late = !outstanding || dead || showing_command || !past_timeout
        || expired && elapsed == timeout + 1'b1;

    // start before the watched die passes its time-out and before a late poll, so that a counterexample shows
    // the count getting there and the poll, and with a wait for FFh or 15h counted from that command
    assign start_before_timeout = !armed && (!outstanding || dead || !past_timeout)
        && (!by_answer || !waits_reset && !waits_ready);

`ifndef POLL_BOUND
    always_comb begin
`ifndef FROM_RESET
        if (!started) begin
            start_state: assume (bus_consistent && choices_follow && restart_shown && state_follows && window_follows
                && count_follows && armed_in_poll && armed_margin && expired_late && start_before_timeout);
        end
`endif
        bus_follows_state: assert (bus_consistent);
        choices_hold: assert (choices_follow);
        restart_shown_on_bus: assert (restart_shown);
        die_state_follows: assert (state_follows);
        answer_window_follows: assert (window_follows);
        count_follows_wait: assert (count_follows);
        armed_only_in_poll: assert (armed_in_poll);
        armed_keeps_margin: assert (armed_margin);
        expired_after_timeout: assert (expired_late);
    end
`endif

`ifdef FROM_RESET
    // a die marked dead by a late poll, on a run from reset
    always_comb begin
        dead_by_late_poll: cover (armed && !selected && die_dead[watch]);
    end
`endif

`ifdef CASES
`ifndef POLL_BOUND
    // what the die owed at a late poll, and what it answered
    localparam logic [1:0] OWED_RESET = 2'd1;
    localparam logic [1:0] OWED_READY = 2'd2;
    localparam logic [1:0] OWED_ARRAY = 2'd3;

    logic       case_polled = 1'b0;
    logic [1:0] owed;
    logic       case_answered;
    logic [1:0] case_bits;

    // from the poll's first command cycle on, with the die alive then
    always_ff @(posedge clk) begin
        if (poll_start) begin
            case_polled <= !die_dead[watch];
            owed <= waits_reset ? OWED_RESET : waits_ready ? OWED_READY : OWED_ARRAY;
            case_answered <= 1'b0;
        end
        if (answer_seen) begin
            case_answered <= 1'b1;
            case_bits <= answer_value[6:5];
        end
    end

    logic dead_by_poll;

    assign dead_by_poll = case_polled && armed && !selected && die_dead[watch];

    always_comb begin
        ardy_alone_after_program: cover (dead_by_poll && owed == OWED_READY && case_answered && case_bits == 2'b01);
        rdy_alone_after_reset: cover (dead_by_poll && owed == OWED_RESET && case_answered && case_bits == 2'b10);
        rdy_alone_on_array_page: cover (dead_by_poll && owed == OWED_ARRAY && case_answered && case_bits == 2'b10);
        no_answer_after_program: cover (dead_by_poll && owed == OWED_READY && !case_answered);
    end
`endif
`endif

`ifdef POLL_BOUND
    // cycles from one decision in S_PICK to the next, at most
    localparam int PROGRAM_CYCLES = 2074;
    localparam int POLL_CYCLES = 34;
    localparam int RESET_CYCLES = 6;
    localparam int QUIET_CYCLES = 2;
    localparam int TURN_CYCLES = POLL_CYCLES + PROGRAM_CYCLES;

    // the op under way, a program after a poll, then three other dies in turn, each followed by a program
    localparam int DECISION_BOUND = POLL_CYCLES - 1 + PROGRAM_CYCLES + 3 * TURN_CYCLES;

    // a poll of a die that blocks a waiting half, its program, and two more dies in turn
    localparam int SKIP_CYCLES = 3 * TURN_CYCLES;

    localparam logic [23:0] ALLOWANCE_MAX = '1;

    logic        need;
    logic        candidate;
    logic        picked;
    logic        reload;
    logic        skipped;
    logic        in_pool_before;
    logic [1:0]  turns_ahead;
    logic [11:0] to_decision;
    logic [13:0] turns_cycles;
    logic [31:0] to_poll;
    logic [23:0] allowance;
    logic [23:0] extra;
    logic [24:0] due_age;
    logic [24:0] gap;

    assign need = dut.poll_need[watch];
    assign candidate = dut.poll_candidate[watch];
    assign picked = dut.start_poll && dut.poll_die == watch;
    assign reload = picked || on_watch && (dut.reset_sent || dut.program_sent || dut.answer_progress);

    // another die polled first, though the watched one was due in S_IDLE, because it blocks a waiting half
    assign skipped = dut.start_poll && dut.poll_die != watch && due_age != '0 && !in_pool_before;

    // dies strictly between the last one polled and the watched one, in the round robin
    assign turns_ahead = watch - dut.poll_last - 2'd1;

    always_comb begin
        case (state)
            S_PICK: to_decision = 12'd0;
            S_IDLE: to_decision = 12'd1;
            S_HEAD: begin
                case (op)
                    OP_PROGRAM: to_decision = 12'd2073 - 12'(2 * step) - 12'(slot);
                    OP_POLL: to_decision = 12'd33 - 12'(2 * step) - 12'(slot);
                    default: to_decision = slot ? 12'd4 : 12'd5;
                endcase
            end
            S_DATA: to_decision = dut.byte_count == '0 && !slot ? 12'd2061 : 12'd2060 - dut.byte_count;
            S_TAIL: to_decision = slot ? 12'd4 : 12'd5;
            S_READ: to_decision = slot ? 12'd24 : 12'd25;
            S_READ_END: to_decision = slot ? 12'd22 : 12'd23;
            S_WAIT: to_decision = 12'd21 - 12'(dut.answer_count);
            default: to_decision = slot ? 12'd2 : 12'd3;
        endcase
    end

    always_comb begin
        case (turns_ahead)
            2'd0: turns_cycles = '0;
            2'd1: turns_cycles = 14'(TURN_CYCLES);
            2'd2: turns_cycles = 14'(2 * TURN_CYCLES);
            default: turns_cycles = 14'(3 * TURN_CYCLES);
        endcase
    end

    assign to_poll = 32'(to_decision) + (dut.polled_since_program ? 32'(PROGRAM_CYCLES) : '0) + 32'(turns_cycles);

    always_comb begin
        extra = '0;
        if (dut.start_reset) begin
            extra = 24'(RESET_CYCLES);
        end else if (dut.start_flush || dut.start_release) begin
            extra = 24'(QUIET_CYCLES);
        end else if (skipped) begin
            extra = 24'(SKIP_CYCLES);
        end
    end

    always_ff @(posedge clk) begin
        in_pool_before <= dut.poll_pool[watch];

        if (reload || !need) begin
            allowance <= '0;
        end else if (25'(allowance) + 25'(extra) > 25'(ALLOWANCE_MAX)) begin
            allowance <= ALLOWANCE_MAX;
        end else begin
            allowance <= allowance + extra;
        end

        if (!need) begin
            gap <= '0;
        end else if (reload) begin
            gap <= 25'd1;
        end else if (gap != '1) begin
            gap <= gap + 1'b1;
        end

        if (reload || !candidate) begin
            due_age <= '0;
        end else if (due_age != '1) begin
            due_age <= due_age + 1'b1;
        end
    end

    // the bound, where an allowance that reaches FFFFFFh stands for none
    logic unbounded;

    assign unbounded = allowance == ALLOWANCE_MAX;

    always_comb begin
        if (candidate && !unbounded) begin
            poll_decided_in_time: assert (26'(due_age) <= 26'(DECISION_BOUND) + 26'(allowance));
        end
        if (need && !unbounded) begin
            polls_in_time: assert (27'(gap) <= 27'(poll_interval) + 27'(DECISION_BOUND) + 27'd1 + 27'(allowance));
        end
    end

    // helper invariants
    logic flag_follows;
    logic data_aligned;
    logic choice_in_turn;
    logic wait_follows;
    logic turns_cover;

    // a program clears the flag of a poll since the last program, and a poll sets it
    assign flag_follows = state inside {S_IDLE, S_PICK} || op == OP_RESET || dut.polled_since_program == (op == OP_POLL);

    assign data_aligned = state != S_DATA || dut.byte_count <= 12'(4 * WORDS_PER_PAGE + 7)
        && (dut.byte_count[0] == !slot || dut.byte_count == '0 && !slot);

    // a choice from a pool that holds the watched die comes no later than it in the round robin
    assign choice_in_turn = state != S_PICK
        || (due_age == '0 || dut.poll_valid)
        && (!in_pool_before || dut.poll_valid && 2'(dut.poll_die - dut.poll_last - 2'd1) <= turns_ahead);

    // the poll interval counts down with the gap
    assign wait_follows = dut.poll_wait[watch] <= poll_interval
        && (!need || candidate || 27'(gap) + 27'(dut.poll_wait[watch]) <= 27'(poll_interval) + 27'd1)
        && (!candidate || 27'(gap) <= 27'(poll_interval) + 27'd1 + 27'(due_age));

    // the wait so far and the most cycles to the decision stay within the bound
    assign turns_cover = !candidate || unbounded
        || 33'(due_age) + 33'(to_poll) <= 33'(DECISION_BOUND) + 33'(allowance);

    always_comb begin
`ifndef FROM_RESET
        if (!started) begin
            bound_start: assume (bus_consistent && choices_follow && flag_follows && data_aligned && choice_in_turn
                && wait_follows && turns_cover);
        end
`endif
        bound_bus_follows_state: assert (bus_consistent);
        bound_choices_hold: assert (choices_follow);
        flag_follows_op: assert (flag_follows);
        data_in_pairs: assert (data_aligned);
        poll_choice_in_turn: assert (choice_in_turn);
        poll_wait_follows: assert (wait_follows);
        turns_cover_wait: assert (turns_cover);
    end

`ifdef CASES
    // a poll of the watched die after another die was polled first, and after a longer wait, both within the trace
    logic       skip_seen = 1'b0;
    logic [5:0] waited = '0;

    always_ff @(posedge clk) begin
        if (reload || !need) begin
            skip_seen <= 1'b0;
        end else if (skipped) begin
            skip_seen <= 1'b1;
        end

        if (reload || !candidate) begin
            waited <= '0;
        end else if (waited != '1) begin
            waited <= waited + 1'b1;
        end
    end

    always_comb begin
        poll_after_skip: cover (picked && skip_seen);
        poll_after_wait: cover (picked && waited >= 6'd30);
    end
`endif
`endif

endmodule
