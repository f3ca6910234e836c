`timescale 1ns/1ps

module chan_tb;
    import bbm_tb_pkg::*;
    import chan_bench_pkg::*;

    localparam int NORMAL = 0;
    localparam int WAITING = 1;
    localparam int LOST_BLOCK = 2;

    logic clk_core;
    logic clk_fl;
    logic rst_core_n;
    logic rst_fl_n;
    logic rst_core_drive;
    logic rst_fl_drive;
    logic scan_en;
    logic test_mode;

    logic        page_valid;
    logic        page_sop;
    logic [31:0] page_data;
    logic [19:0] page_lpn;
    logic [1:0]  page_die;
    logic [11:0] page_block;
    logic [7:0]  page_seq;
    logic        page_cancel;
    logic        page_half_free;
    logic [3:0]  page_entry_free;
    logic        fail_valid;
    logic [3:0]  fail_entry;
    logic [19:0] fail_lpn;
    logic [1:0]  fail_die;
    logic [11:0] fail_block;
    logic        fail_blocking;
    logic        fail_done;
    logic        spare_valid;
    logic [1:0]  spare_die;
    logic [11:0] spare_block;
    logic        spare_take;
    logic        redir_valid;
    logic [11:0] redir_block;
    logic [7:0]  redir_page;
    logic        redir_lost;
    logic        rf_valid;
    logic [19:0] rf_lpn;
    logic [7:0]  rf_last_page;
    logic        rf_ready;
    logic [7:0]  cmt_count;
    logic        cfg_valid;
    logic        cfg_write;
    logic [9:0]  cfg_addr;
    logic [31:0] cfg_wdata;
    logic        cfg_ready;
    logic        cfg_error;
    logic [31:0] cfg_rdata;
    logic        busy;
    logic [3:0]  phy_ce_n;
    logic        phy_cle;
    logic        phy_ale;
    logic        phy_we;
    logic        phy_re;
    logic [7:0]  phy_dq_out;
    logic [7:0]  phy_dq_in;
    logic        phy_dq_valid;
    logic        phy_phase;
    logic [15:0] scan_out;
    logic [3:0]  dies_awaiting_reset;

    bbm_channel dut (
        .clk_core        (clk_core),
        .clk_fl          (clk_fl),
        .rst_core_n      (rst_core_n),
        .rst_fl_n        (rst_fl_n),
        .page_valid      (page_valid),
        .page_sop        (page_sop),
        .page_data       (page_data),
        .page_lpn        (page_lpn),
        .page_die        (page_die),
        .page_block      (page_block),
        .page_seq        (page_seq),
        .page_cancel     (page_cancel),
        .page_half_free  (page_half_free),
        .page_entry_free (page_entry_free),
        .fail_valid      (fail_valid),
        .fail_entry      (fail_entry),
        .fail_lpn        (fail_lpn),
        .fail_die        (fail_die),
        .fail_block      (fail_block),
        .fail_blocking   (fail_blocking),
        .fail_done       (fail_done),
        .spare_valid     (spare_valid),
        .spare_die       (spare_die),
        .spare_block     (spare_block),
        .spare_take      (spare_take),
        .redir_valid     (redir_valid),
        .redir_block     (redir_block),
        .redir_page      (redir_page),
        .redir_lost      (redir_lost),
        .rf_valid        (rf_valid),
        .rf_lpn          (rf_lpn),
        .rf_last_page    (rf_last_page),
        .rf_ready        (rf_ready),
        .cmt_count       (cmt_count),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_ready       (cfg_ready),
        .cfg_error       (cfg_error),
        .cfg_rdata       (cfg_rdata),
        .busy            (busy),
        .phy_ce_n        (phy_ce_n),
        .phy_cle         (phy_cle),
        .phy_ale         (phy_ale),
        .phy_we          (phy_we),
        .phy_re          (phy_re),
        .phy_dq_out      (phy_dq_out),
        .phy_dq_in       (phy_dq_in),
        .phy_dq_valid    (phy_dq_valid),
        .phy_phase       (phy_phase),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (16'h0),
        .scan_out        (scan_out)
    );

    phy_model u_phy (
        .clk        (clk_fl),
        .rst_core_n (rst_core_n),
        .rst_fl_n   (rst_fl_n),
        .ce_n       (phy_ce_n),
        .cle        (phy_cle),
        .ale        (phy_ale),
        .we         (phy_we),
        .re         (phy_re),
        .dq_out     (phy_dq_out),
        .dq_in      (phy_dq_in),
        .dq_valid   (phy_dq_valid),
        .phase      (phy_phase)
    );

    for (genvar d = 0; d < 4; d++) begin : g_awaiting
        assign dies_awaiting_reset[d] = u_phy.reset_awaited[d] || u_phy.resetting[d];
    end

    busy_check u_busy_check (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .rst_fl_n    (rst_fl_n),
        .test_mode   (test_mode),
        .page_valid  (page_valid),
        .page_sop    (page_sop),
        .redir_valid (redir_valid),
        .fail_done   (fail_done),
        .spare_take  (spare_take),
        .rf_ready    (rf_ready),
        .cfg_valid   (cfg_valid),
        .fail_valid  (fail_valid),
        .rf_valid    (rf_valid),
        .cmt_count   (cmt_count),
        .busy        (busy)
    );

    chan_check u_check (.*);

    assign rst_core_n = rst_core_drive;
    assign rst_fl_n = rst_fl_drive;

    // status answers, by the die selected while phy_dq_valid is high
    always @(posedge clk_fl) begin
        while (programs_listed < programs.size()) begin
            unlearned[programs[programs_listed].die].push_back(programs_listed);
            programs_listed++;
        end
        if (!rst_fl_n || !rst_core_n)
            for (int d = 0; d < 4; d++)
                unlearned[d].delete();
        else if (phy_dq_valid)
            for (int d = 0; d < 4; d++)
                if (phy_ce_n == ~(4'b1 << d) && unlearned[d].size() > 0 && programs[unlearned[d][0]].delivered) begin
                    learned_at[unlearned[d][0]] = $realtime;
                    void'(unlearned[d].pop_front());
                end
    end

    // clocks
    initial begin
        clk_core = 0;
        clk_fl = 0;
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 10.0;
        if (!$value$plusargs("fl_ps=%d", fl_ps))
            fl_ps = 10000;
        fl_period = fl_ps / 1000.0;
        fl_offset = 3.7;
        fork
            forever #(core_period / 2) clk_core = !clk_core;
            begin
                #(fl_offset);
                forever #(fl_period / 2) clk_fl = !clk_fl;
            end
        join_none
    end

    // resets and test_mode change at least 1 ns from every clock edge
    function automatic real edge_distance(real t, real offset, real period);
        real half;
        real phase;
        half = period / 2.0;
        if (t < offset)
            return offset - t;
        phase = (t - offset) - $floor((t - offset) / half) * half;
        return phase < half - phase ? phase : half - phase;
    endfunction

    task automatic clear_of_edges();
        while (edge_distance($realtime, 0.0, core_period) < 1.05 || edge_distance($realtime, fl_offset, fl_period) < 1.05)
            #0.1;
    endtask

    function automatic realtime reset_length();
        return 16.0 * (core_period > fl_period ? core_period : fl_period);
    endfunction

    task automatic pulse_reset(input bit core, input bit fl, input realtime length);
        realtime start;

        // a first word after the release needs the driver between pages and a page to send
        if (first_word_wanted) begin
            stop_issue = 1;
            while (in_page)
                @(posedge clk_core);
            if (todo.size() == 0)
                make_stream(1, 2, 0);
        end
        clear_of_edges();
        start = $realtime;
        if (core)
            rst_core_drive = 0;
        if (fl)
            rst_fl_drive = 0;

        // The simulator (Verilator 5.046) recomputes the partition's AND of the two reset ports only when a
        // delay resumes or a clock edge comes, so a delay of 1 ps follows to let the reset assert at once.
        #0.001;
        note($sformatf("reset core %b fl %b for %0.1f ns", core, fl, length));
        #(length);
        clear_of_edges();
        if (core)
            rst_core_drive = 1;
        if (fl)
            rst_fl_drive = 1;
        #0.001;
        if (first_word_wanted) begin
            stop_issue = 0;
            first_word_pending = 1;
            first_words_wanted++;
        end

        // with the core side up, a register read in the first cycle after the release
        if (fl && !core && first_access_wanted)
            fork
                begin
                    cfg_at_once = 1;
                    expect_read(CH_POLL, poll_value, "CH_POLL in the first cycle after rst_fl_n");
                end
            join_none
    endtask

    // driver state
    int seq;
    int since_release;
    bit in_page;
    int word;
    int current_lpn;
    int current_die;
    int current_block;
    bit current_cancel;
    bit cancel_lpn [int];
    int report_delay;
    bit report_seen;
    bit report_answered;
    bit early_take;
    int early_die;
    int early_block;
    int range_delay;
    bit range_seen;
    bit cfg_lock;
    bit cfg_at_once;
    bit first_access_wanted;
    bit first_word_wanted;
    bit first_word_pending;
    int first_words_wanted;
    int first_words_sent;
    int first_accesses;
    int redirect_edge_of [int];
    int blocks_made;
    bit stop_issue;
    bit redirect_last;
    bit redirect_own;
    int redirect_key;
    bit mid_write;
    bit mid_write_next;
    bit mid_write_full;
    int stall_wait;
    bit window_next;
    int hold_wait;
    int mid_wait;
    bit hold_for_window;
    bit half_free_last;
    bit markers;
    int one_group;

    function automatic bit core_up_next();
        return rst_core_n && since_release + 1 >= (test_mode ? 1 : 3);
    endfunction

    function automatic void clear_inputs();
        page_valid = 0;
        page_sop = 0;
        page_data = 0;
        page_lpn = 0;
        page_die = 0;
        page_block = 0;
        page_seq = 0;
        page_cancel = 0;
        fail_done = 0;
        spare_take = 0;
        redir_valid = 0;
        redir_block = 0;
        redir_page = 0;
        redir_lost = 0;
        rf_ready = 0;
        cfg_valid = 0;
        cfg_write = 0;
        cfg_addr = 0;
        cfg_wdata = 0;
    endfunction

    // a new logical block of die group G, mapped to a fresh block of a die
    function automatic int new_block(int group, bit other_die);
        int logical;
        int die;
        blocks_made++;
        logical = ((blocks_made & 8'hFF) << 4) | (group << 2);
        die = other_die ? $urandom_range(0, 3) : group;
        map_die[logical] = die;
        map_block[logical] = next_block[die];
        block_state[logical] = NORMAL;
        initial_entry[logical] = {1'b1, 1'b0, 2'(die), 12'(next_block[die])};
        next_block[die]++;
        return logical;
    endfunction

    // pages of several blocks, each in page order, interleaved
    task automatic make_stream(input int blocks, input int pages_per_block, input int other_pct);
        int logical [$];
        int next_page [$];
        int left;
        for (int b = 0; b < blocks; b++) begin
            logical.push_back(new_block(one_group >= 0 ? one_group : b < 4 ? b : $urandom_range(0, 3),
                                        $urandom_range(0, 99) < other_pct));
            next_page.push_back(0);
        end
        left = blocks * pages_per_block;
        while (left > 0) begin
            int b;
            b = $urandom_range(0, blocks - 1);
            if (next_page[b] >= pages_per_block)
                continue;
            todo.push_back(lpn_of(logical[b], next_page[b]));
            next_page[b]++;
            left--;
            if ($urandom_range(0, 99) < cancel_pct) begin
                int unmapped;
                unmapped = lpn_of(12'hF00 | ($urandom_range(0, 3) << 2), $urandom_range(0, 255));
                cancel_lpn[unmapped] = 1;
                todo.push_back(unmapped);
            end
        end
    endtask

    // the next page to send: a requested page first, else the first new page whose block takes pages
    function automatic int pick_page(output bit cancel_it);
        cancel_it = 0;
        if (todo_refetch.size() > 0)
            return 0;
        if (hold_for_window && fail_valid && !first_word_pending)
            return -1;
        for (int i = 0; i < todo.size() && i < 8; i++) begin
            int logical;
            logical = logical_of(todo[i]);
            if (cancel_lpn.exists(todo[i]))
                return i + 1;
            if (block_state[logical] == LOST_BLOCK) begin
                todo.delete(i);
                return -1;
            end
            if (block_state[logical] == WAITING) begin
                // a page that meets its block's collection window is sent cancelled, as the top would
                if (redirect_edge_of.exists(logical) && edge_count - redirect_edge_of[logical] < WINDOW_CYCLES - 4) begin
                    cancel_it = 1;
                    return i + 1;
                end
                continue;
            end
            return i + 1;
        end
        return -1;
    endfunction

    task automatic drive_pages();
        if (!in_page) begin
            int pick;
            int lpn;
            bit cancel_it;
            if (!issue_on || stop_issue)
                return;
            pick = pick_page(cancel_it);
            if (pick < 0)
                return;
            lpn = pick == 0 ? todo_refetch[0] : todo[pick - 1];
            if (!page_half_free || !page_entry_free[group_of(lpn)])
                return;
            if (pick == 0)
                void'(todo_refetch.pop_front());
            else
                todo.delete(pick - 1);
            current_lpn = lpn;
            current_cancel = cancel_lpn.exists(lpn) || cancel_it;
            if (cancel_lpn.exists(lpn)) begin
                current_die = group_of(lpn);
                current_block = 12'hFFF;
            end
            else begin
                current_die = map_die[logical_of(lpn)];
                current_block = map_block[logical_of(lpn)];
                if (cancel_it)
                    todo_refetch.push_back(lpn);
                else if ($urandom_range(0, 99) < fail_pct)
                    fail_mode[physical_key(0, current_die, current_block, page_index(lpn))] = FAIL_PLAIN;
            end
            in_page = 1;
            word = 0;
            pages_issued++;
            if (!half_free_last)
                first_cycle_pages++;
            if (first_word_pending && !half_free_last)
                first_words_sent++;
            first_word_pending = 0;
            if (pick == 0)
                pages_refetched++;
        end
        else if (mid_write_full && word == WORDS / 2 && group_in_use(group_of(current_lpn)) == GROUP_ENTRIES
                 && stall_wait < 5000) begin
            // the page that took the last free entry of its group waits halfway for its block's redirect
            stall_wait++;
            return;
        end
        else if ($urandom_range(0, 99) < bubble_pct)
            return;
        page_valid = 1;
        page_sop = word == 0;
        page_data = page_word(current_lpn, word);
        page_lpn = current_lpn;
        page_die = current_die;
        page_block = current_block;
        page_seq = seq;
        page_cancel = current_cancel;
        word++;
        if (word == 1)
            seq = (seq + 1) % 256;
        if (word == WORDS)
            in_page = 0;
    endtask

    // answers a report as the redirect engine does: fail_done, spare_take and the redirect together
    task automatic drive_answer();
        int logical;
        int page;
        if (!fail_valid) begin
            report_seen = 0;
            return;
        end
        if (report_answered)
            return;
        if (!report_seen) begin
            report_seen = 1;
            report_delay = $urandom_range(1, answer_delay_max);
            early_take = 0;

            // now and then the next page of the failing block waits for the redirect, so that it meets the
            // collection window
            hold_for_window = 0;
            hold_wait = 0;
            if (($urandom_range(0, 1) == 0 || window_next) && !mid_write_next)
                foreach (todo[i])
                    if (logical_of(todo[i]) == logical_of(fail_lpn) && !cancel_lpn.exists(todo[i]))
                        hold_for_window = 1;

            // otherwise, now and then the redirect waits until a later page of the block is half written
            mid_write = 0;
            mid_wait = 0;
            if (!hold_for_window && ($urandom_range(0, 1) == 0 || mid_write_next))
                foreach (todo[i])
                    if (logical_of(todo[i]) == logical_of(fail_lpn) && !cancel_lpn.exists(todo[i]))
                        mid_write = 1;
            if (mid_write)
                mid_write_next = 0;
            if (hold_for_window)
                window_next = 0;
        end
        if (answer_hold || !answer_on)
            return;
        if (report_delay > 0) begin
            // sometimes the spare is taken ahead of the answer
            if (report_delay == 1 && !early_take && spare_valid && $urandom_range(0, 4) == 0) begin
                spare_take = 1;
                early_take = 1;
                early_die = spare_die;
                early_block = spare_block;
            end
            report_delay--;
            return;
        end
        logical = logical_of(fail_lpn);
        page = page_index(fail_lpn);
        if (mid_write) begin
            // the page's first word was sampled well before the redirect, and many words are still to come
            if (in_page && word >= 16 && word < WORDS - 16 && !current_cancel && current_die == fail_die
                && current_block == fail_block
                && page_index(current_lpn) >= page
                && (!mid_write_full || group_in_use(group_of(current_lpn)) == GROUP_ENTRIES)) begin
                mid_write = 0;
                mid_write_redirects++;
                if (mid_write_full)
                    full_group_redirects[group_of(current_lpn)]++;
                mid_write_full = 0;
            end
            else if (mid_wait < 5000) begin
                mid_wait++;
                return;
            end
        end

        // a held page meets the window only if a half and an entry of its group are free at the redirect
        if (hold_for_window && !(page_half_free && page_entry_free[group_of(fail_lpn)] && !in_page)
            && hold_wait < 5000) begin
            hold_wait++;
            return;
        end
        report_answered = 1;
        fail_done = 1;
        if (!map_die.exists(logical) || block_state[logical] == LOST_BLOCK || map_die[logical] != fail_die
            || map_block[logical] != fail_block)
            return;
        retired_at[block_key(0, fail_die, fail_block)] = $realtime;
        redir_valid = 1;
        redirect_own = 1;
        redirect_key = block_key(0, fail_die, fail_block);
        redir_block = logical;
        redir_page = page;
        if (early_take || spare_valid) begin
            if (!early_take)
                spare_take = 1;
            map_die[logical] = early_take ? early_die : spare_die;
            map_block[logical] = early_take ? early_block : spare_block;
            block_state[logical] = WAITING;
            redirect_edge_of[logical] = edge_count;
            redir_lost = 0;
        end
        else begin
            block_state[logical] = LOST_BLOCK;
            redir_lost = 1;
            lost_blocks++;
        end
    endtask

    task automatic drive_range();
        if (!rf_valid) begin
            range_seen = 0;
            return;
        end
        if (!range_seen) begin
            range_seen = 1;
            range_delay = $urandom_range(0, rf_delay_max);
        end
        if (range_delay > 0) begin
            range_delay--;
            return;
        end
        if (range_delay < 0)
            return;
        range_delay = -1;
        rf_ready = 1;
        if (block_state.exists(logical_of(rf_lpn)) && block_state[logical_of(rf_lpn)] == WAITING) begin
            int logical;
            int waiting [$];
            logical = logical_of(rf_lpn);
            // requested pages go first, in page order, ahead of those sent cancelled in the window
            foreach (todo_refetch[i])
                if (logical_of(todo_refetch[i]) == logical)
                    waiting.push_back(todo_refetch[i]);
            todo_refetch = todo_refetch.find(x) with (logical_of(x) != logical);
            for (int p = page_index(rf_lpn); p <= rf_last_page; p++)
                todo_refetch.push_back(lpn_of(logical, p));
            foreach (waiting[i])
                if (page_index(waiting[i]) > rf_last_page)
                    todo_refetch.push_back(waiting[i]);
            block_state[logical] = NORMAL;
        end
    endtask

    // redirects of the other channels' blocks, which every channel sees
    task automatic drive_foreign();
        if (redir_valid || redirect_last || foreign_pct == 0 || $urandom_range(0, 999) >= foreign_pct)
            return;
        redir_valid = 1;
        redir_lost = $urandom_range(0, 1);

        // mostly a block in flight here with bits 1:0 changed, from page 0 or a page at or below the one in flight
        if (pages.size() > released && $urandom_range(0, 3) != 0) begin
            int lpn;
            lpn = pages[$urandom_range(released, pages.size() - 1)].lpn;
            redir_block = logical_of(lpn) ^ $urandom_range(1, 3);
            redir_page = $urandom_range(0, 1) ? 0 : $urandom_range(0, page_index(lpn));
        end
        else begin
            redir_block = ($urandom_range(0, 255) << 4) | ($urandom_range(0, 3) << 2) | $urandom_range(1, 3);
            redir_page = $urandom_range(0, 255);
        end
    endtask

    always @(posedge clk_core) begin
        since_release = rst_core_n ? since_release + 1 : 0;
        if (rst_core_n && redir_valid && redirect_own) begin
            cancel_sampled_at[redirect_key] = $realtime;
            cancel_first_page[redirect_key] = redir_page;
        end
        #1;
        redirect_last = redir_valid;
        redirect_own = 0;
        fail_done = 0;
        spare_take = 0;
        redir_valid = 0;
        redir_lost = 0;
        rf_ready = 0;
        page_valid = 0;
        page_sop = 0;
        if (!fail_valid)
            report_answered = 0;
        if (!rst_core_n || !core_up_next()) begin
            half_free_last = 0;
            in_page = 0;
            report_seen = 0;
            report_answered = 0;
            range_seen = 0;
        end
        else begin
            drive_pages();
            half_free_last = page_half_free && !in_page;
            drive_answer();
            drive_range();
            drive_foreign();
        end
    end

    // a save abandoned by rst_core_n starts again from sequence 0
    always @(negedge rst_core_n) begin
        clear_inputs();
        seq = 0;
        in_page = 0;
        todo.delete();
        todo_refetch.delete();
        cfg_lock = 0;
        foreach (block_state[b])
            if (block_state[b] == WAITING)
                block_state[b] = LOST_BLOCK;
    end

    // configuration access, held until cfg_ready
    task automatic cfg_access(input bit write, input int address, input int value, output int rdata,
                              output bit refused, output bit abandoned);
        int waited;
        bit at_once;
        at_once = cfg_at_once;
        cfg_at_once = 0;
        if (at_once && cfg_lock)
            error($sformatf("the first access after a release, to %03h, waits for another access", address));
        while (cfg_lock)
            @(posedge clk_core);
        cfg_lock = 1;
        abandoned = 0;
        refused = 0;
        rdata = 0;

        // the first access after a release is sampled at the first edge at which the core side is up
        if (!at_once) begin
            @(posedge clk_core);
            #1;
        end
        while (!core_up_next()) begin
            @(posedge clk_core);
            #1;
        end
        if (at_once)
            first_accesses++;
        cfg_valid = 1;
        cfg_write = write;
        cfg_addr = address;
        cfg_wdata = value;
        waited = 0;
        forever begin
            @(posedge clk_core);
            if (!rst_core_n) begin
                abandoned = 1;
                break;
            end
            if (cfg_ready) begin
                rdata = cfg_rdata;
                refused = cfg_error;
                break;
            end
            waited++;
            if (waited == 64) begin
                error($sformatf("configuration access to %03h not answered in 64 cycles", address));
                abandoned = 1;
                break;
            end
        end
        #1;
        cfg_valid = 0;
        cfg_write = 0;
        cfg_addr = 0;
        cfg_wdata = 0;
        cfg_accesses++;
        if (refused)
            cfg_refused++;
        if (write && !refused && !abandoned) begin
            if (address == CH_CTRL) begin
                enable = value[0];
                enable_changed_at = $realtime;
            end
            if (address == CH_POLL) begin
                poll_value = value & 16'hFFFF;
                poll_interval[0] = poll_value;
            end
            if (address == CH_TIMEOUT)
                timeout_value = value & 24'hFFFFFF;
            if (address == CH_POOL_LEN) begin
                pool_length = value & 10'h3FF;
                pool_length_written = pool_length;
                pool_changed_at = $realtime;
                if (pool_length > 512)
                    pool_length = 512;
                foreach (pool_list_used[i])
                    pool_list_used[i] = 0;
            end
            if (address >= POOL) begin
                while (pool_list_die.size() <= address - POOL) begin
                    pool_list_die.push_back(0);
                    pool_list_block.push_back(0);
                    pool_list_used.push_back(0);
                end
                pool_list_die[address - POOL] = (value >> 12) & 3;
                pool_list_block[address - POOL] = value & 12'hFFF;
                pool_changed_at = $realtime;
                foreach (pool_list_used[i])
                    pool_list_used[i] = 0;
            end
        end
        cfg_lock = 0;
    endtask

    task automatic cfg_write_ok(input int address, input int value);
        int rdata;
        bit refused;
        bit abandoned;
        cfg_access(1, address, value, rdata, refused, abandoned);
        if (refused)
            error($sformatf("write of %08h to %03h refused", value, address));
    endtask

    task automatic cfg_write_refused(input int address, input int value);
        int rdata;
        bit refused;
        bit abandoned;
        cfg_access(1, address, value, rdata, refused, abandoned);
        if (!refused && !abandoned)
            error($sformatf("write of %08h to %03h taken while the channel is enabled or busy", value, address));
    endtask

    task automatic cfg_read(input int address, output int value);
        bit refused;
        bit abandoned;
        cfg_access(0, address, 0, value, refused, abandoned);
        if (refused)
            error($sformatf("read of %03h refused", address));
    endtask

    task automatic expect_read(input int address, input int expected, input string what);
        int value;
        cfg_read(address, value);
        if (value != expected)
            error($sformatf("%s reads %08h, expected %08h", what, value, expected));
    endtask

    // registers
    function automatic int status_expected();
        bit dead_view [4];
        int value;
        value = 32'h100;
        for (int d = 0; d < 4; d++) begin
            dead_view[d] = dead[d];
            if (dead[d])
                value |= 1 << d;
        end
        if (pool_empty_view(dead_view))
            value |= 32'h10;
        return value;
    endfunction

    task automatic wait_ready();
        int value;
        int tries;
        value = 0;
        tries = 0;
        while (!value[8]) begin
            repeat (20) @(posedge clk_core);
            cfg_read(CH_STATUS, value);
            tries++;
            if (tries == 400) begin
                error("channel not ready 8,000 cycles after a reset");
                return;
            end
        end
    endtask

    // spares of every die, interleaved in ascending erase count
    task automatic load_pool(input int per_die [4], input int order);
        int list_die [$];
        int list_block [$];
        int start;
        for (int d = 0; d < 4; d++)
            for (int i = 0; i < per_die[d]; i++) begin
                list_die.push_back(d);
                list_block.push_back(12'h800 | (next_block[d] & 12'h7FF));
                next_block[d]++;
            end
        if (order == 1)
            list_die.shuffle();
        if (order == 2) begin
            list_die.sort() with (3 - item);
        end
        for (int word = 16; word <= 256; word *= 2)
            if (word >= list_die.size() && markers)
                cfg_write_ok(POOL + word, 16'h3A5A ^ word);
        for (int i = 0; i < list_die.size(); i++) begin
            if (order != 0)
                list_block[i] = 12'h800 | (next_block[list_die[i]]++ & 12'h7FF);
            bbm_tb_pkg::pool_die[0][0].push_back(list_die[i]);
            bbm_tb_pkg::pool_block[0][0].push_back(list_block[i]);
            cfg_write_ok(POOL + i, (list_die[i] << 12) | list_block[i]);
        end
        cfg_write_ok(CH_POOL_LEN, list_die.size());
    endtask

    task automatic check_pool_readback();
        for (int i = 0; i < pool_list_die.size(); i++)
            if (i < pool_length || !markers)
                expect_read(POOL + i, (pool_list_die[i] << 12) | pool_list_block[i], $sformatf("pool word %0d", i));
        for (int word = 16; word <= 256; word *= 2)
            if (word >= pool_length && markers)
                expect_read(POOL + word, 16'h3A5A ^ word, $sformatf("pool marker at word %0d", word));
    endtask

    task automatic setup(input int poll, input int timeout, input int per_die [4], input int order);
        wait_ready();
        expect_read(CH_POLL, poll_value, "CH_POLL");
        expect_read(CH_TIMEOUT, timeout_value, "CH_TIMEOUT");
        cfg_write_ok(CH_POLL, poll);
        cfg_write_ok(CH_TIMEOUT, timeout);
        config_value[CFG_POLL] = poll;
        config_value[CFG_TIMEOUT] = timeout;
        expect_read(CH_POLL, poll, "CH_POLL");
        expect_read(CH_TIMEOUT, timeout, "CH_TIMEOUT");
        load_pool(per_die, order);
        cfg_write_ok(CH_CTRL, 1);
        expect_read(CH_CTRL, 1, "CH_CTRL");
        issue_on = 1;
    endtask

    function automatic bit settled();
        if (todo.size() != 0 || todo_refetch.size() != 0 || in_page || fail_valid || rf_valid)
            return 0;
        if (released != pages.size())
            return 0;
        foreach (block_state[b])
            if (block_state[b] == WAITING)
                return 0;
        return 1;
    endfunction

    task automatic drain(input int limit_us);
        realtime start;
        start = $realtime;
        while (!settled()) begin
            repeat (50) @(posedge clk_core);
            if ($realtime - start > limit_us * 1000.0) begin
                error($sformatf("save not finished %0d us after its last page was queued (%0d released of %0d, %0d queued)",
                                limit_us, released, pages.size(), todo.size() + todo_refetch.size()));
                return;
            end
        end
        repeat (20) @(posedge clk_core);
    endtask

    task automatic check_counters();
        int programmed;
        int fails;
        int passes;
        cfg_read(CH_PROGRAMS, programmed);
        cfg_read(CH_FAILS, fails);
        passes = pass_count[0] - passes_at_core_reset;
        if (programmed > passes || programmed < passes - passes_lost_max)
            error($sformatf("CH_PROGRAMS %0d, the dies passed %0d pages since rst_core_n%s", programmed, passes,
                            passes_lost_max > 0 ? $sformatf(" of which up to %0d passed in a CLK_FL reset", passes_lost_max) : ""));
        if (fails != (reports & 16'hFFFF))
            error($sformatf("CH_FAILS %0d, %0d reports were presented since rst_core_n", fails, reports));
        expect_read(CH_STATUS, status_expected(), "CH_STATUS");
    endtask

    task automatic finish_save();
        drain(3000);
        wait_ready();
        check_counters();
        issue_on = 0;
        cfg_write_ok(CH_CTRL, 0);
        repeat (40) @(posedge clk_core);
        cfg_write_ok(CH_POLL, poll_value);
        expect_read(CH_CTRL, 0, "CH_CTRL");
    endtask

    // after rst_core_n the first access enables the channel
    task automatic enable_after_core_reset();
        while (rst_core_n !== 1)
            #1;
        cfg_at_once = 1;
        cfg_write_ok(CH_CTRL, 1);
    endtask

    // tests
    // A failing page whose later pages are held until the collection window opens. Whether the held page
    // meets the window depends on the halves and entries free at the redirect, so the case is repeated on
    // new blocks until one does.
    task automatic window_case();
        int logical;
        for (int attempt = 0; attempt < 4 && window_arrivals == 0; attempt++) begin
            window_next = 1;
            logical = new_block(1, 0);
            fail_mode[physical_key(0, map_die[logical], map_block[logical], 0)] = FAIL_PLAIN;
            for (int page = 0; page < 12; page++)
                todo.push_back(lpn_of(logical, page));
            drain(3000);
        end
    endtask

    task automatic test_workload(input int blocks, input int pages_per_block, input int per_die [4], input int order,
                                 input bit window_first);
        int seen;
        int logical;
        fail_pct = 12;
        cancel_pct = 5;
        bubble_pct = 3;
        foreign_pct = 3;
        markers = 1;
        setup(48, 20000, per_die, order);
        check_pool_readback();

        // a small pool has no spare left for the window case after the random fails, so it comes first
        if (window_first) begin
            fail_pct = 0;
            window_case();
            fail_pct = 12;
        end
        make_stream(blocks, pages_per_block, 20);
        repeat (20000) @(posedge clk_core);
        cfg_write_refused(CH_POLL, 100);
        expect_read(CH_POLL, 48, "CH_POLL after a refused write");
        cfg_write_ok(10'h020, 32'hFFFFFFFF);
        expect_read(10'h020, 0, "an unlisted offset");

        // writes of ones to CH_STATUS and an unlisted offset after each answer leave the next spare as it was
        seen = reports_answered;
        while (!settled()) begin
            @(posedge clk_core);
            if (reports_answered != seen) begin
                seen = reports_answered;
                cfg_write_ok($urandom_range(0, 1) ? CH_STATUS : 10'h011, 32'hFFFFFFFF);
            end
        end

        // page 0 of a long block fails, and its redirect waits for a later page being written
        fail_pct = 0;
        mid_write_next = 1;
        logical = new_block(0, 0);
        fail_mode[physical_key(0, map_die[logical], map_block[logical], 0)] = FAIL_PLAIN;
        for (int page = 0; page < 12; page++)
            todo.push_back(lpn_of(logical, page));
        drain(3000);

        // and again, unless the small pool's run has had it first
        if (!window_first)
            window_case();
        // In each die group, page 0 fails and its redirect is sampled while page 3, which holds the last free
        // entry of the group, is half written. Random traffic seldom fills a group, so without these cases the
        // highest entry of a group is rarely hit by a redirect while it is open.
        for (int group = 0; group < 4; group++) begin
            mid_write_next = 1;
            mid_write_full = 1;
            stall_wait = 0;
            logical = new_block(group, 0);
            fail_mode[physical_key(0, map_die[logical], map_block[logical], 0)] = FAIL_PLAIN;
            for (int page = 0; page < 5; page++)
                todo.push_back(lpn_of(logical, page));
            drain(3000);
            mid_write_full = 0;
        end
        finish_save();
        check_pool_readback();
        if (mid_write_redirects == 0)
            error("no redirect was sampled while a later page of its block was being written");
        if (window_arrivals == 0)
            error("no cancelled page reached the partition in its block's collection window");
        for (int group = 0; group < 4; group++)
            if (full_group_redirects[group] == 0)
                error($sformatf("no redirect was sampled while a later page of its block took the last free entry of group %0d",
                                group));
    endtask

    task automatic test_reset_core();
        int per_die [4] = '{3, 3, 3, 3};
        fail_pct = 10;
        bubble_pct = 2;
        setup(40, 20000, per_die, 1);
        for (int round = 0; round < 3; round++) begin
            make_stream(6, 6, 10);
            repeat ($urandom_range(8000, 40000)) @(posedge clk_core);
            issue_on = 0;
            fork
                pulse_reset(1, 0, reset_length() + $urandom_range(0, 400));
            join
            issue_on = 0;
            enable_after_core_reset();
            expect_read(CH_CTRL, 1, "CH_CTRL after the first access");
            check_pool_readback();
            expect_read(CH_POLL, 256, "CH_POLL after rst_core_n");
            expect_read(CH_TIMEOUT, 24'h00FFFF, "CH_TIMEOUT after rst_core_n");
            expect_read(CH_PROGRAMS, 0, "CH_PROGRAMS after rst_core_n");
            expect_read(CH_FAILS, 0, "CH_FAILS after rst_core_n");
            cfg_write_refused(CH_POLL, 40);
            load_pool(per_die, 0);
            issue_on = 1;
        end
        make_stream(6, 6, 10);
        finish_save();
    endtask

    task automatic test_reset_fl();
        int per_die [4] = '{6, 6, 6, 6};
        fail_pct = 8;
        bubble_pct = 2;
        setup(40, 20000, per_die, 1);
        make_stream(10, 10, 10);
        first_access_wanted = 1;
        first_word_wanted = 1;
        for (int round = 0; round < 4; round++) begin
            repeat ($urandom_range(6000, 30000)) @(posedge clk_core);
            pulse_reset(0, 1, reset_length() + $urandom_range(0, 300));
        end
        first_access_wanted = 0;
        first_word_wanted = 0;
        finish_save();
    endtask

    task automatic test_reset_min();
        int per_die [4] = '{8, 8, 8, 8};
        fail_pct = 8;
        setup(40, 20000, per_die, 1);
        first_access_wanted = 1;
        first_word_wanted = 1;
        for (int round = 0; round < 12; round++) begin
            int kind;
            make_stream(2, 3, 10);
            repeat ($urandom_range(10, 12000)) @(posedge clk_core);
            kind = round % 3;
            pulse_reset(kind != 1, kind != 0, reset_length());

            // after rst_core_n, CH_CTRL is read first, and pages wait for the enable
            if (kind != 1) begin
                issue_on = 0;
                while (rst_core_n !== 1)
                    #1;
                cfg_at_once = 1;
                expect_read(CH_CTRL, 0, "CH_CTRL in the first cycle after rst_core_n");
                load_pool(per_die, 1);
                make_stream(2, 3, 10);
                issue_on = 1;
                cfg_write_ok(CH_CTRL, 1);
            end
        end
        first_access_wanted = 0;
        first_word_wanted = 0;
        make_stream(2, 3, 10);
        finish_save();
    endtask

    // the page that is being written or was written last
    task automatic wait_last_word();
        int index;
        index = -1;
        while (index < 0 || !pages[index].last_word) begin
            @(posedge clk_core);
            if (pages.size() > 0 && (index < 0 || index >= pages.size()))
                index = pages.size() - 1;
        end
    endtask

    task automatic recover(input int kind, input int per_die [4]);
        if (kind != 1) begin
            issue_on = 0;
            enable_after_core_reset();
            load_pool(per_die, 1);
            issue_on = 1;
        end
    endtask

    // resets swept over the cycles of a hand-over after a page's last word
    task automatic test_sweep_hand();
        int per_die [4] = '{8, 8, 8, 8};
        fail_pct = 0;
        program_time = 300;
        setup(24, 20000, per_die, 1);
        for (int offset = 0; offset < 13; offset++)
            for (int kind = 0; kind < 3; kind++) begin
                make_stream(1, 1, 0);
                wait_last_word();
                repeat (offset) @(posedge clk_core);
                #($urandom_range(0, 9));
                pulse_reset(kind != 1, kind != 0, reset_length());
                recover(kind, per_die);
                drain(400);
            end
        finish_save();
    endtask

    // resets swept over the cycles of a status return after the die's answer
    task automatic test_sweep_status();
        int per_die [4] = '{8, 8, 8, 8};
        int delivered;
        fail_pct = 30;
        program_time = 300;
        setup(24, 20000, per_die, 1);
        for (int offset = 0; offset < 14; offset++)
            for (int kind = 0; kind < 3; kind++) begin
                make_stream(1, 1, 0);
                delivered = results_delivered;
                while (results_delivered == delivered)
                    @(posedge clk_fl);
                repeat (offset) @(posedge clk_fl);
                #($urandom_range(0, 9));
                pulse_reset(kind != 1, kind != 0, reset_length());
                recover(kind, per_die);
                drain(400);
            end
        finish_save();
    endtask

    // resets while the oldest page waits for the answer to its report
    task automatic test_reset_blocking();
        int per_die [4] = '{8, 8, 8, 8};
        fail_pct = 35;
        setup(32, 20000, per_die, 1);
        for (int round = 0; round < 6; round++) begin
            int kind;
            kind = round % 3;
            // the CLK_FL rounds fill the entries of one die group
            if (kind == 1) begin
                one_group = round % 4;
                make_stream(4, 2, 10);
                one_group = -1;
                make_stream(4, 2, 10);
            end
            else
                make_stream(4, 3, 10);
            answer_hold = 1;
            while (!(fail_blocking === 1))
                @(posedge clk_core);
            if (kind == 1)
                for (int wait_cycles = 0; wait_cycles < 30000 && pages.size() - released < 12; wait_cycles++)
                    @(posedge clk_core);
            repeat ($urandom_range(0, 30)) @(posedge clk_core);
            pulse_reset(kind != 1, kind != 0, reset_length() + $urandom_range(0, 200));
            answer_hold = 0;
            recover(kind, per_die);
            drain(2000);
        end
        finish_save();
    endtask

    // every reset released in test mode, with scan_en low
    task automatic test_test_mode();
        int per_die [4] = '{4, 4, 4, 4};
        fail_pct = 12;
        bubble_pct = 3;
        setup(40, 20000, per_die, 1);
        make_stream(8, 4, 10);
        repeat (30000) @(posedge clk_core);
        pulse_reset(0, 1, reset_length() + $urandom_range(0, 100));
        repeat (20000) @(posedge clk_core);
        pulse_reset(1, 0, reset_length() + $urandom_range(0, 100));
        recover(0, per_die);
        make_stream(6, 4, 10);
        finish_save();
    endtask

    // die 3 answers no status read after its reset, for the rest of the run
    task automatic test_silent_die();
        int per_die [4] = '{3, 3, 3, 3};
        int value;
        fail_pct = 5;
        setup(48, 3000, per_die, 2);
        silent_channel = 0;
        silent_die = 3;
        silent_active = 1;
        dead_die = 3;
        silent_from = $realtime;
        make_stream(12, 4, 0);
        for (int i = 0; i < 30; i++) begin
            repeat (2000) @(posedge clk_core);
            cfg_read(CH_STATUS, value);
            if ((value & 4'hF & ~(1 << dead_die)) != 0)
                error($sformatf("CH_STATUS %08h marks a die dead that answers", value));
            if (value[dead_die])
                dead[dead_die] = 1;
        end
        if (!dead[dead_die])
            error("the silent die is not marked dead");
        finish_save();
    endtask

    // die 0 silent with a time-out near the top of its 24 bits
    task automatic test_silent_wrap();
        int per_die [4] = '{3, 3, 3, 3};
        int value;
        int poll;
        int timeout;
        realtime start;
        if (!$value$plusargs("wrap_poll=%d", poll))
            poll = 4096;
        if (!$value$plusargs("wrap_timeout=%h", timeout))
            timeout = 24'hFFFFFE;
        fail_pct = 0;
        setup(poll, timeout, per_die, 2);
        silent_channel = 0;
        silent_die = 0;
        silent_active = 1;
        dead_die = 0;
        silent_from = $realtime;
        make_stream(1, 1, 0);
        start = $realtime;
        while (!dead[0] && $realtime - start < 16800000.0 * fl_period / 10.0 * 10.5) begin
            #(100000.0);
            cfg_read(CH_STATUS, value);
            if (value[0]) begin
                dead[0] = 1;
                $display("die 0 marked dead %0.1f us after its page was queued", ($realtime - start) / 1000.0);
            end
        end
        if (!dead[0])
            error($sformatf("die 0 is not marked dead with CH_TIMEOUT %06h", timeout));
        finish_save();
    endtask

    task automatic main();
        int per_die_full [4] = '{4, 4, 4, 4};
        int per_die_small [4] = '{1, 0, 2, 1};
        case (test_name)
            "workload": begin
                if (seed == 1)
                    test_workload(12, 4, per_die_full, 1, 0);
                else
                    test_workload(10, 4, per_die_small, 1, 1);
            end
            "reset_core": test_reset_core();
            "reset_fl": test_reset_fl();
            "reset_min": test_reset_min();
            "sweep_hand": test_sweep_hand();
            "sweep_status": test_sweep_status();
            "reset_blocking": test_reset_blocking();
            "test_mode": test_test_mode();
            "silent_die": test_silent_die();
            "silent_wrap": test_silent_wrap();
            default: error($sformatf("unknown test %s", test_name));
        endcase
    endtask

    // watchdog
    initial begin
        int limit_us;
        if (!$value$plusargs("watchdog_us=%d", limit_us))
            limit_us = 4000;
        #(limit_us * 1000.0);
        error($sformatf("watchdog: the run did not end in %0d us (%0d pages released of %0d, %0d queued)", limit_us,
                        released, pages.size(), todo.size() + todo_refetch.size()));
        $finish;
    end

    initial begin
        clear_state();
        clear_bench();
        clear_inputs();
        seq = 0;
        since_release = 0;
        in_page = 0;
        report_seen = 0;
        report_answered = 0;
        range_seen = 0;
        cfg_lock = 0;
        blocks_made = 0;
        stop_issue = 0;
        redirect_last = 0;
        hold_for_window = 0;
        mid_write_full = 0;
        stall_wait = 0;
        half_free_last = 0;
        markers = 0;
        one_group = -1;
        scan_en = 0;
        rst_core_drive = 0;
        rst_fl_drive = 0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        trace = $test$plusargs("trace");
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        test_mode = test_name == "test_mode";
        test_mode_on = test_mode;
        crc_init();
        program_time = 2500;
        fast_fail_time = 300;
        nocache = 0;
        #(100.0);
        checks_on = 1;
        #(reset_length() + 50.0);
        clear_of_edges();
        rst_fl_drive = 1;
        rst_core_drive = 1;
        main();
        $display("%0d pages issued, %0d requested again, %0d reports, %0d spares taken, %0d lost blocks, %0d ranges, %0d windows, %0d configuration accesses (%0d refused), %0d core and %0d CLK_FL resets, %0d programs",
                 pages_issued, pages_refetched, reports_seen_total, spares_taken, lost_blocks, ranges_taken,
                 windows_opened, cfg_accesses, cfg_refused, resets_core, resets_fl, programs.size());
        $display("%0d first words in the collection window, %0d first words in the first cycle of a free half",
                 window_arrivals, first_cycle_pages);
        $display("%0d first accesses and %0d of %0d first words at the first edge after a release", first_accesses,
                 first_words_sent, first_words_wanted);
        $display("%0d redirects sampled while a later page of the block was being written, %0d of them with the page in the last free entry of its group",
                 mid_write_redirects, full_group_redirects.sum());
        if (first_words_sent != first_words_wanted)
            error($sformatf("%0d releases without a first word at the first edge that the flags allow",
                            first_words_wanted - first_words_sent));
        if (errors == 0)
            $display("BENCH PASS");
        $finish;
    end

endmodule
