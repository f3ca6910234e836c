`timescale 1ns/1ps

module phy_model
    import bbm_tb_pkg::*;
#(
    parameter int CHANNEL = 0
) (
    input  logic       clk,
    input  logic       rst_core_n,
    input  logic       rst_fl_n,
    input  logic [3:0] ce_n,
    input  logic       cle,
    input  logic       ale,
    input  logic       we,
    input  logic       re,
    input  logic [7:0] dq_out,
    output logic [7:0] dq_in,
    output logic       dq_valid,
    output logic       phase
);

    localparam int IDLE = 0;
    localparam int COMMAND = 1;
    localparam int ADDRESS = 2;
    localparam int DATA = 3;
    localparam int READ = 4;
    localparam int ILLEGAL = 5;

    localparam int NONE = 0;
    localparam int PROGRAM_ADDRESS = 1;
    localparam int PROGRAM_DATA = 2;
    localparam int PROGRAM_CONFIRM = 3;
    localparam int POLL_ADDRESS = 4;
    localparam int POLL_READ = 5;

    longint cycle;
    int fl_reset_cycles;
    int core_reset_cycles;
    int since_reset;
    bit any_reset_last;

    // half of a bus clock waiting for its second cycle
    bit pending;
    int pending_type;
    byte unsigned pending_byte;

    // operation on the bus
    int operation;
    int operation_die;
    int address_count;
    byte unsigned address[5];
    int data_count;
    byte unsigned buffer[PAGE_BYTES];
    realtime operation_start;

    // dies
    int array_program[DIES];
    int cache_program[DIES];
    longint array_done[DIES];
    bit rdy[DIES];
    bit ardy[DIES];
    bit fail_bit[DIES];
    bit failc_bit[DIES];
    int fail_program[DIES];
    int failc_program[DIES];
    bit resetting[DIES];
    longint reset_done[DIES];
    bit has_last[DIES];
    byte unsigned last_address[DIES][3];
    int last_page_in_block[int];

    // last status poll of each die
    bit poll_seen[DIES];
    longint poll_cycle[DIES];
    int poll_gap[DIES];

    // each die as the sequencer sees it, for the order of polls
    typedef struct {
        int blocked;
        int polled;
        longint late;
        realtime at;
    } skipped_poll_t;

    bit reset_awaited[DIES];
    bit rdy_awaited[DIES];
    longint interval_start[DIES];
    skipped_poll_t skipped_polls[$];
    int answer_die;

    // status answer
    bit answer_pending;
    longint answer_at;
    byte unsigned answer_byte;
    int answer_fail;
    int answer_failc;

    initial begin
        cycle = 0;
        fl_reset_cycles = 0;
        core_reset_cycles = 0;
        since_reset = 100;
        any_reset_last = 0;
        pending = 0;
        pending_type = IDLE;
        pending_byte = 0;
        operation = NONE;
        operation_die = 0;
        address_count = 0;
        data_count = 0;
        operation_start = 0;
        answer_pending = 0;
        answer_at = 0;
        answer_byte = 0;
        answer_fail = -1;
        answer_failc = -1;
        phase = 0;
        dq_in = 0;
        dq_valid = 0;
        for (int d = 0; d < DIES; d++) begin
            array_program[d] = -1;
            cache_program[d] = -1;
            array_done[d] = 0;
            rdy[d] = 1;
            ardy[d] = 1;
            fail_bit[d] = 0;
            failc_bit[d] = 0;
            fail_program[d] = -1;
            failc_program[d] = -1;
            resetting[d] = 0;
            reset_done[d] = 0;
            has_last[d] = 0;
            poll_seen[d] = 0;
            poll_cycle[d] = 0;
            poll_gap[d] = 0;
            reset_awaited[d] = 0;
            rdy_awaited[d] = 0;
            interval_start[d] = 0;
        end
        answer_die = 0;
    end

    function automatic int selected_die();
        int die;
        die = -1;
        for (int d = 0; d < DIES; d++)
            if (!ce_n[d])
                die = d;
        return die;
    endfunction

    function automatic bit silent(int die);
        return silent_active && silent_channel == CHANNEL && silent_die == die;
    endfunction

    function automatic int duration(int index);
        case (programs[index].mode)
            FAIL_TRIGGER: return fast_fail_time;
            FAIL_SLOW: return program_time + programs[index].argument;
            default: begin
                // a failing program runs all of its loops, so it takes the longest time
                if (config_value[CFG_SHORTEST_PROGRAM] == 0 || programs[index].mode != -1)
                    return program_time;
                return $urandom_range(program_time, config_value[CFG_SHORTEST_PROGRAM]);
            end
        endcase
    endfunction

    function automatic bit held(int index);
        if (programs[index].mode == FAIL_TRIGGER)
            return !trigger_reached.exists(programs[index].argument & 20'hFFFFF);
        if (programs[index].mode == FAIL_SYNC)
            return sync_in_array[programs[index].argument] < sync_size[programs[index].argument];
        return 0;
    endfunction

    function automatic void enter_array(int die, int index);
        array_program[die] = index;
        array_done[die] = cycle + duration(index);
        if (programs[index].mode == FAIL_SYNC) begin
            if (!sync_in_array.exists(programs[index].argument))
                sync_in_array[programs[index].argument] = 0;
            sync_in_array[programs[index].argument]++;
        end
        if (programs[index].mode == FAIL_SLOW)
            slow_in_array = 1;
    endfunction

    function automatic void complete(int die);
        int index;
        int result;
        index = array_program[die];
        result = programs[index].mode == -1 ? RESULT_PASS : RESULT_FAIL;
        programs[index].result = result;
        if (programs[index].mode == FAIL_SLOW)
            slow_in_array = 0;
        if (cache_program[die] >= 0) begin
            failc_bit[die] = result == RESULT_FAIL;
            failc_program[die] = index;
            fail_bit[die] = 0;
            fail_program[die] = -1;
            enter_array(die, cache_program[die]);
            cache_program[die] = -1;
            rdy[die] = 1;
            ardy[die] = 0;
        end
        else begin
            fail_bit[die] = result == RESULT_FAIL;
            fail_program[die] = index;
            array_program[die] = -1;
            rdy[die] = 1;
            ardy[die] = 1;
        end
    endfunction

    function automatic void deliver(int index);
        int key;
        if (index < 0 || programs[index].delivered)
            return;
        programs[index].delivered = 1;
        programs[index].delivered_at = $realtime;
        results_delivered++;
        note($sformatf("status of program %0d read: %s", index, programs[index].result == RESULT_PASS ? "pass" : "fail"));
        if (programs[index].result == RESULT_PASS)
            pass_count[CHANNEL]++;
        if (programs[index].result == RESULT_FAIL) begin
            key = block_key(CHANNEL, programs[index].die, programs[index].block);
            if (!block_fail_time.exists(key))
                block_fail_time[key] = $realtime;
            failed_block_of[logical_of(programs[index].lpn)] = key;
            if (!logical_fail_count.exists(logical_of(programs[index].lpn)))
                logical_fail_count[logical_of(programs[index].lpn)] = 0;
            logical_fail_count[logical_of(programs[index].lpn)]++;
            if (programs[index].mode == FAIL_TRIGGER)
                trigger_seen[programs[index].argument & 20'hFFFFF] = 1;
            failed_channels.push_back(CHANNEL);
            -> channel_failed;
        end
    endfunction

    function automatic void die_reset(int die);
        note($sformatf("channel %0d die %0d reset", CHANNEL, die));
        if (array_program[die] >= 0 && programs[array_program[die]].result == RESULT_PENDING)
            programs[array_program[die]].result = RESULT_ABORTED;
        if (cache_program[die] >= 0)
            programs[cache_program[die]].result = RESULT_ABORTED;
        if (array_program[die] >= 0 && programs[array_program[die]].mode == FAIL_SLOW)
            slow_in_array = 0;
        array_program[die] = -1;
        cache_program[die] = -1;
        rdy[die] = 0;
        ardy[die] = 0;
        fail_bit[die] = 0;
        failc_bit[die] = 0;
        fail_program[die] = -1;
        failc_program[die] = -1;
        resetting[die] = 1;
        reset_done[die] = cycle + RESET_TIME;
        has_last[die] = 0;
        die_needs_reset[CHANNEL][die] = 0;
        last_activity = $realtime;
    endfunction

    function automatic void confirm(int die);
        program_t p;
        int unsigned crc;
        int unsigned trailer_crc;
        int unsigned trailer_lpn;
        int key;
        int block;
        int index;
        block = {address[4][3:0], address[3]};
        trailer_crc = {buffer[2051], buffer[2050], buffer[2049], buffer[2048]};
        trailer_lpn = {buffer[2055], buffer[2054], buffer[2053], buffer[2052]};
        crc = 32'hFFFFFFFF;
        for (int i = 0; i < 2048; i++)
            crc = crc_byte(crc, buffer[i]);
        crc = ~crc;

        p.channel = CHANNEL;
        p.die = die;
        p.block = block;
        p.page = address[2];
        p.lpn = trailer_lpn & 20'hFFFFF;
        p.epoch = epoch;
        p.data_ok = 1;
        p.result = RESULT_PENDING;
        p.delivered = 0;
        p.started = operation_start;
        p.confirmed = $realtime;
        p.delivered_at = 0;
        key = physical_key(CHANNEL, die, block, address[2]);
        p.mode = fail_mode.exists(key) ? fail_mode[key] : -1;
        p.argument = fail_parameter.exists(key) ? fail_parameter[key] : 0;

        // trailer and data
        if (trailer_lpn[31:20] != 0 || (trailer_lpn & 3) != CHANNEL) begin
            error($sformatf("channel %0d die %0d block %03h page %0d: trailer LPN word %08h", CHANNEL, die, block,
                            address[2], trailer_lpn));
            p.data_ok = 0;
        end
        if (crc != trailer_crc) begin
            error($sformatf("channel %0d die %0d block %03h page %0d: CRC %08h in the trailer, %08h over the data",
                            CHANNEL, die, block, address[2], trailer_crc, crc));
            p.data_ok = 0;
        end
        for (int i = 0; i < WORDS && p.data_ok; i++)
            if ({buffer[4 * i + 3], buffer[4 * i + 2], buffer[4 * i + 1], buffer[4 * i]} != page_word(p.lpn, i)) begin
                error($sformatf("channel %0d die %0d block %03h page %0d: word %0d is not that of LPN %05h", CHANNEL,
                                die, block, address[2], i, p.lpn));
                p.data_ok = 0;
            end
        if (page_of(p.lpn) != address[2])
            error($sformatf("LPN %05h programmed at page %0d", p.lpn, address[2]));
        if (!known_block(p.lpn, die, block))
            error($sformatf("LPN %05h programmed into die %0d block %03h of channel %0d, which is neither its block nor a spare",
                            p.lpn, die, block, CHANNEL));

        // order within the block, and no program after the block failed
        key = block_key(CHANNEL, die, block);
        if (last_page_in_block.exists(key) && address[2] <= last_page_in_block[key])
            error($sformatf("channel %0d die %0d block %03h: page %0d programmed after page %0d", CHANNEL, die, block,
                            address[2], last_page_in_block[key]));
        last_page_in_block[key] = address[2];
        if (retired_at.exists(key) && operation_start > retired_at[key] + FAIL_GRACE_NS)
            error($sformatf("LPN %05h programmed into channel %0d die %0d block %03h %0.0f ns after its redirect was requested",
                            p.lpn, CHANNEL, die, block, operation_start - retired_at[key]));
        if (silent(die)) begin
            if (silent_first_program == 0)
                silent_first_program = operation_start;
            else if (operation_start > silent_first_program
                     + 10.1 * (config_value[CFG_TIMEOUT] + config_value[CFG_POLL]) + 2000.0)
                error($sformatf("LPN %05h programmed into the silent die after its time-out", p.lpn));
        end

        judge_polls(die, p.lpn);
        rdy_awaited[die] = 1;
        interval_start[die] = cycle;

        programs.push_back(p);
        index = programs.size() - 1;
        last_activity = $realtime;
        note($sformatf("program %0d: LPN %05h into channel %0d die %0d block %03h page %0d", index, p.lpn, CHANNEL,
                       die, block, p.page));
        if (array_program[die] < 0) begin
            failc_bit[die] = fail_bit[die];
            failc_program[die] = fail_program[die];
            fail_bit[die] = 0;
            fail_program[die] = -1;
            enter_array(die, index);
            rdy[die] = !nocache;
            ardy[die] = 0;
        end
        else begin
            cache_program[die] = index;
            rdy[die] = 0;
        end
    endfunction

    // A die whose half waits is polled first once due. The bench cannot see the halves, so a poll of
    // another die is only noted here, and judged at the blocked die's next program: that page waited in
    // a full half if its last word was taken well before the poll. A polled die that itself waits for
    // FFh or RDY may be blocking a half too, so it is never judged.
    function automatic void poll_order(int polled);
        if (reset_awaited[polled] || rdy_awaited[polled])
            return;
        for (int d = 0; d < DIES; d++)
            if (d != polled && !silent(d) && (reset_awaited[d] || rdy_awaited[d])
                && cycle - interval_start[d] >= poll_interval[CHANNEL] + 12)
                skipped_polls.push_back('{blocked: d, polled: polled, late: cycle - interval_start[d] - poll_interval[CHANNEL],
                                          at: $realtime});
    endfunction

    function automatic void judge_polls(int die, int lpn);
        for (int i = skipped_polls.size() - 1; i >= 0; i--)
            if (skipped_polls[i].blocked == die) begin
                if (page_taken_at.exists(lpn) && page_taken_at[lpn] < skipped_polls[i].at - HAND_OVER_NS)
                    error($sformatf("channel %0d: die %0d polled while die %0d, due for %0d cycles, blocked LPN %05h taken %0.0f ns before",
                                    CHANNEL, skipped_polls[i].polled, die, skipped_polls[i].late, lpn,
                                    skipped_polls[i].at - page_taken_at[lpn]));
                else
                    note($sformatf("channel %0d: die %0d polled before die %0d, whose next LPN %05h was taken %0.0f ns after",
                                   CHANNEL, skipped_polls[i].polled, die, lpn,
                                   page_taken_at.exists(lpn) ? page_taken_at[lpn] - skipped_polls[i].at : 0.0));
                skipped_polls.delete(i);
            end
    endfunction

    // the awaited bit restarts the die's poll interval
    function automatic void answer_read(int die, byte unsigned value);
        bit progress;
        if (reset_awaited[die]) begin
            progress = value[6] && value[5];
            reset_awaited[die] = !progress;
        end
        else if (rdy_awaited[die]) begin
            progress = value[6];
            rdy_awaited[die] = !progress;
        end
        else begin
            progress = value[5];
        end
        if (progress)
            interval_start[die] = cycle;
    endfunction

    function automatic void bus_cycle(int kind, byte unsigned first, byte unsigned second, int die);
        case (kind)
            COMMAND: begin
                if (operation == PROGRAM_CONFIRM && first == 8'h15) begin
                    confirm(operation_die);
                    operation = NONE;
                end
                else if (operation != NONE) begin
                    error($sformatf("channel %0d: command %02h in the middle of an operation", CHANNEL, first));
                    operation = NONE;
                end
                else begin
                    operation_die = die;
                    operation_start = $realtime;
                    address_count = 0;
                    case (first)
                        8'h80: begin
                            if (die_needs_reset[CHANNEL][die])
                                error($sformatf("channel %0d die %0d: program without a die reset after a reset", CHANNEL,
                                                die));
                            else if (!rdy[die])
                                error($sformatf("channel %0d die %0d: program while the die is busy", CHANNEL, die));
                            operation = PROGRAM_ADDRESS;
                        end
                        8'h78: begin
                            poll_order(die);
                            interval_start[die] = cycle;
                            if (poll_seen[die] && cycle - poll_cycle[die] < poll_gap[die])
                                error($sformatf("channel %0d die %0d: status polls %0d CLK_FL cycles apart, CH_POLL was %0d",
                                                CHANNEL, die, cycle - poll_cycle[die], poll_gap[die]));
                            poll_seen[die] = 1;
                            poll_cycle[die] = cycle;
                            poll_gap[die] = poll_interval[CHANNEL];
                            operation = POLL_ADDRESS;
                        end
                        8'hFF: begin
                            die_reset(die);
                            reset_awaited[die] = 1;
                            interval_start[die] = cycle;
                        end
                        default: error($sformatf("channel %0d: unexpected command %02h", CHANNEL, first));
                    endcase
                end
            end
            ADDRESS: begin
                if (operation == PROGRAM_ADDRESS) begin
                    address[address_count] = first;
                    address_count++;
                    if (address_count == 5) begin
                        if (address[0] != 0 || address[1] != 0 || address[4][7:4] != 0)
                            error($sformatf("channel %0d: program address %02h %02h %02h %02h %02h", CHANNEL, address[0],
                                            address[1], address[2], address[3], address[4]));
                        operation = PROGRAM_DATA;
                        data_count = 0;
                    end
                end
                else if (operation == POLL_ADDRESS) begin
                    if (has_last[operation_die] && first != last_address[operation_die][address_count])
                        error($sformatf("channel %0d die %0d: status poll address cycle %0d is %02h, the last program's is %02h",
                                        CHANNEL, operation_die, address_count, first,
                                        last_address[operation_die][address_count]));
                    address_count++;
                    if (address_count == 3)
                        operation = POLL_READ;
                end
                else begin
                    error($sformatf("channel %0d: unexpected address cycle %02h", CHANNEL, first));
                end
            end
            DATA: begin
                if (operation == PROGRAM_DATA) begin
                    buffer[data_count] = first;
                    buffer[data_count + 1] = second;
                    data_count += 2;
                    if (data_count == PAGE_BYTES) begin
                        operation = PROGRAM_CONFIRM;
                        has_last[operation_die] = 1;
                        last_address[operation_die][0] = address[2];
                        last_address[operation_die][1] = address[3];
                        last_address[operation_die][2] = address[4];
                    end
                end
                else begin
                    error($sformatf("channel %0d: unexpected data cycle", CHANNEL));
                end
            end
            READ: begin
                if (operation != POLL_READ) begin
                    error($sformatf("channel %0d: unexpected status read", CHANNEL));
                end
                else if (answer_pending) begin
                    error($sformatf("channel %0d: status read before the last one was answered", CHANNEL));
                end
                else if (!silent(operation_die)) begin
                    answer_pending = 1;
                    answer_at = cycle + $urandom_range(2, 8);
                    answer_byte = {1'b0, rdy[operation_die], ardy[operation_die], 3'b000, failc_bit[operation_die],
                                   fail_bit[operation_die]};
                    answer_fail = ardy[operation_die] ? fail_program[operation_die] : -1;
                    answer_failc = rdy[operation_die] ? failc_program[operation_die] : -1;
                    answer_die = operation_die;
                end
                operation = NONE;
            end
            default: ;
        endcase
    endfunction

    always @(posedge clk) begin
        int kind;
        int die;
        int count;
        bit in_reset;
        bit abort_allowed;
        bit answer;
        cycle++;

        // resets as seen on this clock
        fl_reset_cycles = rst_fl_n ? 0 : fl_reset_cycles + 1;
        core_reset_cycles = rst_core_n ? 0 : core_reset_cycles + 1;
        in_reset = !rst_fl_n || !rst_core_n;
        since_reset = in_reset ? 0 : since_reset + 1;
        abort_allowed = since_reset <= 4;
        if (in_reset && !any_reset_last)
            for (int d = 0; d < DIES; d++) begin
                die_needs_reset[CHANNEL][d] = 1;
                die_ready[CHANNEL][d] = 0;
            end
        if (in_reset) begin
            for (int d = 0; d < DIES; d++) begin
                poll_seen[d] = 0;
                reset_awaited[d] = 0;
                rdy_awaited[d] = 0;
                interval_start[d] = cycle;
            end
            skipped_polls.delete();
        end
        any_reset_last = in_reset;

        // die timers
        for (int d = 0; d < DIES; d++) begin
            if (resetting[d] && cycle >= reset_done[d]) begin
                resetting[d] = 0;
                rdy[d] = 1;
                ardy[d] = 1;
                if (!die_needs_reset[CHANNEL][d])
                    die_ready[CHANNEL][d] = 1;
            end
            if (array_program[d] >= 0 && cycle >= array_done[d] && !held(array_program[d]))
                complete(d);
        end

        // sampled bus cycle
        count = 0;
        die = selected_die();
        for (int d = 0; d < DIES; d++)
            count += !ce_n[d];
        if (cle && !ale && we && !re)
            kind = COMMAND;
        else if (ale && !cle && we && !re)
            kind = ADDRESS;
        else if (we && !cle && !ale && !re)
            kind = DATA;
        else if (re && !we && !cle && !ale)
            kind = READ;
        else if (!cle && !ale && !we && !re)
            kind = IDLE;
        else
            kind = ILLEGAL;

        if (checks_on) begin
            if ((fl_reset_cycles > 4 || core_reset_cycles > 6) && (ce_n != 4'hF || kind != IDLE))
                error($sformatf("channel %0d: bus active during reset (ce_n %b)", CHANNEL, ce_n));
            if (count > 1)
                error($sformatf("channel %0d: ce_n %b selects more than one die", CHANNEL, ce_n));
            if (kind == ILLEGAL)
                error($sformatf("channel %0d: cle %b ale %b we %b re %b together", CHANNEL, cle, ale, we, re));
            if (count == 0 && kind != IDLE && kind != ILLEGAL)
                error($sformatf("channel %0d: bus cycle with no die selected", CHANNEL));
        end

        // an operation keeps its die selected
        if (operation != NONE && (count != 1 || die != operation_die)) begin
            if (!abort_allowed && checks_on)
                error($sformatf("channel %0d: die %0d deselected in the middle of an operation", CHANNEL, operation_die));
            operation = NONE;
            pending = 0;
        end

        // bus clock pairs
        if (checks_on && count == 1 && kind != IDLE && kind != ILLEGAL) begin
            if (pending) begin
                if (kind != pending_type || phase != 1 || (kind != DATA && dq_out != pending_byte)) begin
                    if (!abort_allowed)
                        error($sformatf("channel %0d: bus cycle not held for a whole bus clock", CHANNEL));
                    operation = NONE;
                end
                else begin
                    bus_cycle(kind, pending_byte, dq_out, die);
                end
                pending = 0;
            end
            else if (phase == 0) begin
                pending = 1;
                pending_type = kind;
                pending_byte = dq_out;
            end
            else if (!abort_allowed) begin
                error($sformatf("channel %0d: bus cycle starts with phy_phase high", CHANNEL));
            end
        end
        else if (pending) begin
            if (!abort_allowed && checks_on)
                error($sformatf("channel %0d: bus cycle lasts one CLK_FL cycle", CHANNEL));
            pending = 0;
        end

        // status answer
        answer = 0;
        if (answer_pending && cycle >= answer_at) begin
            answer = 1;
            answer_pending = 0;
            deliver(answer_fail);
            deliver(answer_failc);
            answer_read(answer_die, answer_byte);
        end
        if (fl_reset_cycles > 0)
            answer_pending = 0;

        dq_valid <= answer;
        dq_in <= answer ? answer_byte : 8'h00;
        phase <= !phase;

        // pages whose result the sequencer has still to read
        for (int d = 0; d < DIES; d++)
            die_holds_page[CHANNEL][d] = !silent(d) && (array_program[d] >= 0 || cache_program[d] >= 0
                || (fail_program[d] >= 0 && !programs[fail_program[d]].delivered)
                || (failc_program[d] >= 0 && !programs[failc_program[d]].delivered));
    end

endmodule
