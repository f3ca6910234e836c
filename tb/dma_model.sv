`timescale 1ns/1ps

module dma_model
    import bbm_tb_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    output logic        valid,
    input  logic        ready,
    output logic        sop,
    output logic [19:0] lpn,
    output logic [31:0] data,
    input  logic        rf_valid,
    input  logic [19:0] rf_lpn,
    output logic        rf_ready
);

    localparam int IDLE = 0;
    localparam int FIRST = 1;
    localparam int BODY = 2;
    localparam int GAP = 3;

    int state;
    int current;
    bit current_requested;
    int word;
    int offered;
    int gap;
    int reset_cycles;
    longint cycle;
    longint request_cycle;
    longint withdraw_at;
    longint window_cycle;
    longint window_words;
    int trigger_count;
    int idle_cycles;
    longint hold_until;
    bit hold_done;

    initial begin
        state = IDLE;
        current = 0;
        current_requested = 0;
        word = 0;
        offered = 0;
        gap = 0;
        reset_cycles = 0;
        cycle = 0;
        request_cycle = 0;
        withdraw_at = -1;
        window_cycle = 0;
        window_words = 0;
        trigger_count = 0;
        idle_cycles = 0;
        hold_until = 0;
        hold_done = 0;
        valid = 0;
        sop = 0;
        lpn = '0;
        data = '0;
        rf_ready = 0;
    end

    function automatic void take_request(int requested);
        int logical;
        int page;
        bit fresh;
        bit next;
        logical = logical_of(requested);
        page = page_of(requested);
        note($sformatf("request %05h", requested));
        requests.push_back('{lpn: requested, epoch: epoch, at: $realtime});
        if (dma_requested.size() == 0)
            request_cycle = cycle;

        // a slow DMA takes no request for a while after the case's chosen one
        if (config_value[CFG_RF_HOLD_CYCLES] != 0 && !hold_done && requested == config_value[CFG_RF_HOLD_LPN]) begin
            hold_until = cycle + config_value[CFG_RF_HOLD_CYCLES];
            hold_done = 1;
        end
        dma_requested.push_back(requested);
        last_activity = $realtime;
        if (failed_block_of.exists(logical) && !retired_at.exists(failed_block_of[logical]))
            retired_at[failed_block_of[logical]] = $realtime;
        if (!accepted_in_epoch.exists(requested))
            error($sformatf("refetch request for LPN %05h, which was never taken", requested));

        // Pages of one range come in order. A new range needs a fail of the block or a reset since the
        // range before it started, because the older record still sends its outstanding requests first.
        if (!logical_fail_count.exists(logical))
            logical_fail_count[logical] = 0;
        next = last_request_page.exists(logical) && page == last_request_page[logical] + 1;
        fresh = !last_request_page.exists(logical) || logical_fail_count[logical] != fail_count_at_range[logical]
            || reset_count != reset_count_at_range[logical];
        if (!next && !fresh)
            error($sformatf("refetch request for LPN %05h follows page %0d of its block", requested,
                            last_request_page[logical]));
        last_request_page[logical] = page;
        if (!next) begin
            fail_count_at_range[logical] = logical_fail_count[logical];
            reset_count_at_range[logical] = reset_count;
        end
    endfunction

    function automatic void take_first();
        if (current_requested)
            note($sformatf("taken %05h, requested", current));
        else
            note($sformatf("taken %05h", current));
        accepts.push_back('{lpn: current, epoch: epoch, requested: current_requested, at: $realtime});
        accepted_in_epoch[current] = 1;
        dma_pages++;
        dma_words++;
        last_activity = $realtime;
        if (!save_enable_written)
            error($sformatf("first word of LPN %05h taken while CTRL.SAVE_EN is clear", current));
        if (!all_dies_ready())
            error($sformatf("first word of LPN %05h taken before every die was reset and ready", current));
        if (current_requested) begin
            void'(dma_requested.pop_front());
        end
        else begin
            foreach (dma_requested[i])
                if (logical_of(dma_requested[i]) == logical_of(current))
                    error($sformatf("new page %05h taken while LPN %05h of its block is requested", current,
                                    dma_requested[i]));
            void'(dma_new.pop_front());
        end

        // rate window
        if (dma_pages == config_value[CFG_WINDOW_FIRST]) begin
            window_cycle = cycle;
            window_words = dma_words;
        end
        if (dma_pages == config_value[CFG_WINDOW_LAST] && config_value[CFG_WINDOW_LAST] != 0) begin
            rate_pct = 100.0 * real'(dma_words - window_words) / real'(cycle - window_cycle);
            rate_measured = 1;
        end
    endfunction

    // a new page that is released by a fail waits until the fail status is read, then its offset
    function automatic bit held(int candidate);
        if (!trigger_offset.exists(candidate))
            return 0;
        trigger_reached[candidate] = 1;
        if (!trigger_seen.exists(candidate))
            return 1;
        if (trigger_count < trigger_offset[candidate]) begin
            trigger_count++;
            return 1;
        end
        trigger_offset.delete(candidate);
        trigger_count = 0;
        return 0;
    endfunction

    always @(posedge clk) begin
        int bubble_pct;
        int ready_pct;
        bit offer;
        cycle++;
        bubble_pct = config_value[CFG_BUBBLE_PCT];
        ready_pct = config_value[CFG_RF_READY_PCT] == 0 ? 100 : config_value[CFG_RF_READY_PCT];

        // link checks during reset
        reset_cycles = rst_n ? 0 : reset_cycles + 1;
        if (checks_on && reset_cycles > 2) begin
            if (ready)
                error("dma_ready is high while rst_core_n is low");
            if (rf_valid)
                error("dma_rf_valid is high while rst_core_n is low");
        end

        // handshakes of the last cycle
        if (rf_valid && rf_ready && rst_n && checks_on)
            take_request(rf_lpn);
        case (state)
            FIRST: begin
                if (valid && ready) begin
                    if (offered == 0)
                        error($sformatf("first word of LPN %05h taken in the cycle in which it appeared", current));
                    take_first();
                    state = BODY;
                    word = 1;
                end
                else if (valid) begin
                    offered++;
                end
            end
            BODY: begin
                if (!ready && rst_n && checks_on)
                    error($sformatf("dma_ready fell after word %0d of LPN %05h", word, current));
                if (valid && ready) begin
                    word++;
                    dma_words++;
                    if (word == WORDS) begin
                        page_taken_at[current] = $realtime;
                        state = IDLE;
                        dma_pages_done++;
                        idle_cycles = 0;
                    end
                end
            end
            default: ;
        endcase

        if (dma_abort) begin
            state = IDLE;
            dma_requested.delete();
            withdraw_at = -1;
            dma_abort = 0;
        end

        // next offer
        offer = 0;
        idle_cycles++;
        case (state)
            IDLE: begin
                if (dma_requested.size() != 0) begin
                    current = dma_requested[0];
                    current_requested = 1;
                    offer = 1;
                end
                else if (dma_new.size() != 0 && !dma_pause && idle_cycles >= dma_gap_cycles && !held(dma_new[0])) begin
                    current = dma_new[0];
                    current_requested = 0;
                    offer = $urandom_range(99) >= bubble_pct;
                end
                if (offer) begin
                    state = FIRST;
                    offered = 0;
                    withdraw_at = -1;
                end
            end
            FIRST: begin
                offer = 1;
                if (!current_requested && dma_requested.size() != 0) begin
                    if (withdraw_at < 0)
                        withdraw_at = request_cycle + $urandom_range(config_value[CFG_WITHDRAW_MAX]);
                    if (cycle >= withdraw_at) begin
                        offer = 0;
                        state = GAP;
                        gap = $urandom_range(1, 3);
                        dma_withdrawals++;
                        note($sformatf("withdrawn %05h", current));
                    end
                end
            end
            BODY: begin
                offer = $urandom_range(99) >= bubble_pct;
            end
            GAP: begin
                gap--;
                if (gap == 0)
                    state = IDLE;
            end
            default: ;
        endcase

        dma_busy = state != IDLE;
        valid <= offer;
        sop <= offer && state == FIRST;
        lpn <= current[19:0];
        data <= page_word(current, state == BODY ? word : 0);
        rf_ready <= $urandom_range(99) < ready_pct && cycle >= hold_until;
    end

endmodule
