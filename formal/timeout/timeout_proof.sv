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
    logic command;
    logic poll_start;
    logic progress;

    assign selected = !phy_ce_n[watch];
    assign command = selected && phy_cle && phy_we && (phy_dq_out == 8'hFF || phy_dq_out == 8'h15);
    assign poll_start = selected && phy_cle && phy_we && phy_dq_out == 8'h78;
    assign progress = selected && phy_dq_valid && (phy_dq_in[6] || phy_dq_in[5]);

    // command outstanding, cycles since the last command or progress, and a poll past the time-out
    logic        outstanding;
    logic [24:0] since;
    logic [24:0] distance;
    logic        armed;
    logic        dead_before;

    assign distance = command || progress ? '0 : since;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 1'b0;
            armed <= 1'b0;
        end else begin
            if (command) begin
                outstanding <= 1'b1;
            end else if (progress) begin
                outstanding <= 1'b0;
            end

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

        dead_before <= die_dead[watch];
    end

    // the rule
    always_comb begin
        if (armed && !selected) begin
            dead_after_late_poll: assert (die_dead[watch]);
        end
        if (started && dead_before) begin
            dead_stays: assert (die_dead[watch]);
        end
    end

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
    logic        waiting_ready;
    logic        showing_command;
    logic        past_timeout;
    logic [3:0]  cycles_to_wait;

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
    assign waiting_ready = dut.reset_pending[watch] || dut.rdy_wait[watch];
    assign showing_command = state == S_END && op != OP_POLL && on_watch;
    assign past_timeout = 25'(since) >= 25'(timeout);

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
            S_WAIT: bus_by_state = op == OP_POLL && phy_ce_n == bus_mask && !phy_cle && !phy_we && !phy_re;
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
    logic awaiting_ready;
    logic count_follows;
    logic progress_seen;
    logic armed_in_poll;
    logic armed_margin;
    logic expired_late;
    logic start_before_timeout;

    // the registered phase is aligned from the first cycle after a reset on
    assign bus_consistent = (dut.phase_early != phy_phase || state == S_IDLE) && op != 2'd3 && bus_by_state;

    // the two cycles of FFh or 15h, after the count restarted in the cycle before
    assign restart_shown = !showing_command || dead || waiting_ready
        && (slot ? elapsed == 24'd1 && outstanding && since == 25'd1 && expired == (timeout == '0)
                 : elapsed == '0 && !expired);

    assign awaiting_ready = !outstanding || dead || waiting_ready;
    assign count_follows = !outstanding || dead || showing_command || past_timeout
        || !expired && 25'(elapsed) == since + 1'b1;

    // an answer with RDY or ARDY has already closed the command at the ports
    assign progress_seen = !(state == S_WAIT && on_watch && dut.answer_valid && (dut.answer_byte[6] || dut.answer_byte[5]))
        || !outstanding && !armed;

    assign armed_in_poll = !armed || outstanding && on_watch && op == OP_POLL
        && (state == S_HEAD && (step == 3'd2 || step == 3'd3 || step == 3'd1 && slot)
            || state inside {S_READ, S_READ_END, S_WAIT, S_END} || state == S_IDLE && phy_ce_n == '1);
    assign armed_margin = !armed || dead || 27'(since) + 27'(cycles_to_wait) + 27'(MARGIN) >= 27'(timeout) + 27'd9;

    // holds only while the expired flag stays set, so it fails on the unpatched sequencer too
    assign expired_late = !outstanding || dead || showing_command || !past_timeout
        || expired && elapsed == timeout + 1'b1;

    // start before the watched die passes its time-out, so that a counterexample shows the count getting there
    assign start_before_timeout = !outstanding || dead || !past_timeout;

    always_comb begin
`ifndef FROM_RESET
        if (!started) begin
            start_state: assume (bus_consistent && restart_shown && awaiting_ready && count_follows && progress_seen
                && armed_in_poll && armed_margin && expired_late && start_before_timeout);
        end
`endif
        bus_follows_state: assert (bus_consistent);
        restart_shown_on_bus: assert (restart_shown);
        command_awaits_ready: assert (awaiting_ready);
        count_follows_wait: assert (count_follows);
        progress_closes_command: assert (progress_seen);
        armed_only_in_poll: assert (armed_in_poll);
        armed_keeps_margin: assert (armed_margin);
        expired_after_timeout: assert (expired_late);
    end

`ifdef FROM_RESET
    // a die marked dead by a late poll, on a run from reset
    always_comb begin
        dead_by_late_poll: cover (armed && !selected && die_dead[watch]);
    end
`endif

endmodule
