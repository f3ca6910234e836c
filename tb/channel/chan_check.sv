`timescale 1ns/1ps

module chan_check
    import bbm_tb_pkg::*;
    import chan_bench_pkg::*;
(
    input logic        clk_core,
    input logic        rst_core_n,
    input logic        rst_fl_n,
    input logic        test_mode,
    input logic [3:0]  dies_awaiting_reset,

    input logic        page_valid,
    input logic        page_sop,
    input logic [31:0] page_data,
    input logic [19:0] page_lpn,
    input logic [1:0]  page_die,
    input logic [11:0] page_block,
    input logic [7:0]  page_seq,
    input logic        page_cancel,
    input logic        page_half_free,
    input logic [3:0]  page_entry_free,

    input logic        fail_valid,
    input logic [3:0]  fail_entry,
    input logic [19:0] fail_lpn,
    input logic [1:0]  fail_die,
    input logic [11:0] fail_block,
    input logic        fail_blocking,
    input logic        fail_done,

    input logic        spare_valid,
    input logic [1:0]  spare_die,
    input logic [11:0] spare_block,
    input logic        spare_take,

    input logic        redir_valid,
    input logic [11:0] redir_block,
    input logic [7:0]  redir_page,
    input logic        redir_lost,

    input logic        rf_valid,
    input logic [19:0] rf_lpn,
    input logic [7:0]  rf_last_page,
    input logic        rf_ready,

    input logic [7:0]  cmt_count,

    input logic        cfg_valid,
    input logic        cfg_write,
    input logic [9:0]  cfg_addr,
    input logic [31:0] cfg_wdata,
    input logic        cfg_ready,
    input logic        cfg_error,
    input logic [31:0] cfg_rdata,

    input logic        busy,

    input logic [3:0]  phy_ce_n,
    input logic        phy_cle,
    input logic        phy_ale,
    input logic        phy_we,
    input logic        phy_re
);

    localparam int X = 2;

    int since_release;
    bit core_active;
    int programs_seen;
    int words_left;
    realtime ready_since;
    bit all_ready_last;

    // previous cycle
    bit fail_valid_last;
    bit fail_done_last;
    bit spare_take_last;
    bit redir_valid_last;
    bit rf_valid_last;
    bit rf_ready_last;
    bit cfg_valid_last;
    bit cfg_ready_last;
    bit cfg_pending;
    bit cfg_write_held;
    bit [9:0] cfg_addr_held;
    bit [31:0] cfg_wdata_held;
    bit first_word_waiting;
    longint first_word_edge;
    bit redirect_waiting;
    redirect_t redirect_next;

    // the report on the ports
    int report_page;
    longint report_edge;
    longint report_answer_edge;
    bit report_taken;
    longint report_take_edge;
    bit [19:0] report_lpn;
    bit [3:0] report_entry;
    bit [1:0] report_die;
    bit [11:0] report_block;
    int report_offer_sure;
    int report_offer_maybe;

    // the range on the ports
    longint range_take_edge;
    bit range_taken;
    bit [19:0] range_lpn;
    bit [7:0] range_last;
    longint range_low_edge;

    // the collection window that is open
    bit window_open;
    redirect_t window;
    int window_range;

    // counts as they stood a little earlier, for reads that cross from the status return
    realtime pass_times [$];
    int pass_counts [$];
    int passes_lagged;
    int reports_history [4];
    realtime last_release_at;
    realtime last_first_word_at;
    realtime dies_busy_at;
    int pass_count_last;

    // expectations of the previous two cycles
    int blocking_expected;
    int entry_expected [2][4];
    int half_expected [2];

    initial begin
        since_release = 0;
        core_active = 0;
        programs_seen = 0;
        words_left = 0;
        ready_since = -1;
        all_ready_last = 0;
        fail_valid_last = 0;
        fail_done_last = 0;
        spare_take_last = 0;
        redir_valid_last = 0;
        rf_valid_last = 0;
        rf_ready_last = 0;
        cfg_valid_last = 0;
        cfg_ready_last = 0;
        cfg_pending = 0;
        first_word_waiting = 0;
        redirect_waiting = 0;
        report_page = -1;
        report_answer_edge = -1;
        report_taken = 0;
        range_take_edge = -1;
        range_taken = 0;
        window_open = 0;
        blocking_expected = X;
        for (int i = 0; i < 2; i++) begin
            half_expected[i] = X;
            for (int g = 0; g < 4; g++)
                entry_expected[i][g] = X;
        end
        passes_lagged = 0;
        for (int i = 0; i < 4; i++)
            reports_history[i] = 0;
        last_release_at = 0;
        last_first_word_at = 0;
        dies_busy_at = 0;
        pass_count_last = 0;
    end

    function automatic bit cancelled(int index, longint until_edge);
        return pages[index].cancel || (pages[index].redirected && pages[index].redirect_edge < until_edge);
    endfunction

    function automatic bit releasable(int index);
        page_t p;
        bit delivered;
        bit passed;
        p = pages[index];
        delivered = p.program_index >= 0 && programs[p.program_index].delivered;
        passed = delivered && programs[p.program_index].result == RESULT_PASS;
        if (p.answered && p.answer_edge < edge_count)
            return 1;
        if (p.reported)
            return 0;
        if (cancelled(index, edge_count))
            return p.program_index < 0 || delivered || p.fail != NO_FAIL;
        return p.fail != SURE_FAIL && passed;
    endfunction

    // the channel takes pages: 1, 0 or X while the flags may still follow a change
    function automatic int takes_pages();
        if (!core_active)
            return 0;
        // rst_fl_n reaches the flags through a two-stage synchronizer and the flag registers
        if (fl_in_reset)
            return $realtime - fl_reset_at > 50.0 ? 0 : X;
        if (cfg_pending && cfg_write_held && cfg_addr_held == CH_CTRL)
            return X;
        if (!enable)
            return $realtime - enable_changed_at > 30.0 ? 0 : X;
        if (!all_ready_last)
            return dies_awaiting_reset != 0 && $realtime - fl_release_at > 100.0
                   && $realtime - core_release_at > 100.0 ? 0 : X;
        if ($realtime - enable_changed_at < 30.0 || $realtime - ready_since < 100.0
            || $realtime - fl_release_at < 100.0 || $realtime - core_release_at < 100.0)
            return X;
        return 1;
    endfunction

    // the channel is idle for a CH_POLL or CH_TIMEOUT write: 1, 0 or X near a change
    function automatic int idle_view();
        if (!rst_fl_n || $realtime - fl_release_at < 300.0 || $realtime - core_release_at < 300.0)
            return X;
        if (released < pages.size() || fail_valid || rf_valid || words_left != 0 || !all_ready_last)
            return 0;
        for (int d = 0; d < 4; d++)
            if (die_holds_page[0][d])
                return 0;
        if ($realtime - last_release_at > 300.0 && $realtime - ready_since > 300.0
            && $realtime - dies_busy_at > 300.0 && $realtime - last_first_word_at > 300.0)
            return 1;
        return X;
    endfunction

    function automatic int ready_view();
        if (!rst_fl_n || !rst_core_n)
            return 0;
        if (all_ready_last)
            return $realtime - ready_since > 100.0 ? 1 : X;
        return dies_awaiting_reset != 0 && $realtime - fl_release_at > 100.0 && $realtime - core_release_at > 100.0 ? 0 : X;
    endfunction

    function automatic int half_expectation();
        int takes;
        int sure;
        int possible;
        takes = takes_pages();
        if (takes == 0)
            return 0;
        sure = 0;
        possible = 0;
        for (int i = (released > 4 ? released - 4 : 0); i < pages.size(); i++) begin
            page_t p;
            bit maybe_free;
            bit surely_free;
            p = pages[i];
            if (p.program_index >= 0) begin
                maybe_free = $realtime > p.confirmed_at - HALF_EARLY_NS;
                surely_free = $realtime > p.confirmed_at + HALF_LATE_NS;
            end
            else begin
                maybe_free = cancelled(i, edge_count + 1) || p.fl_reset_open || (dead_die == p.die)
                             || i < released;
                surely_free = i < released && $realtime - p.at > 0.0 && i < released - 2;
            end
            if (!maybe_free)
                sure++;
            if (!surely_free)
                possible++;
        end
        if (sure >= 2)
            return 0;
        if (takes == 1 && possible <= 1)
            return 1;
        return X;
    endfunction

    function automatic int blocking_expectation();
        page_t p;
        if (released >= pages.size())
            return 0;
        p = pages[released];
        if (fail_valid && fail_lpn == p.lpn && report_page == released)
            return 1;
        if (p.answered)
            return 0;
        if (p.fail == NO_FAIL)
            return 0;
        if (p.cancel || (p.redirected && p.redirect_edge < edge_count - 2))
            return 0;
        if (p.redirected)
            return X;
        if (p.fail == SURE_FAIL && $realtime - p.fail_at > STATUS_SEEN_NS)
            return 1;
        return X;
    endfunction

    function automatic realtime status_seen_at(int index);
        return learned_at.exists(index) ? learned_at[index] : 1.0e16;
    endfunction

    function automatic bit allowed(int value, int now, int earlier);
        if (now == X || earlier == X)
            return 1;
        return value == now || value == earlier;
    endfunction

    // every CLK_CORE output is cleared at once by rst_core_n
    always @(negedge rst_core_n) begin
        core_in_reset = 1;
        core_reset_at = $realtime;
        core_active = 0;
        resets_core++;
        pages.delete();
        released = 0;
        reports = 0;
        redirects.delete();
        ranges.delete();
        window_open = 0;
        report_page = -1;
        first_word_waiting = 0;
        redirect_waiting = 0;
        cfg_pending = 0;
        enable = 0;
        enable_changed_at = $realtime;
        poll_value = 256;
        timeout_value = 24'h00FFFF;
        poll_interval[0] = 256;
        pool_length = 0;
        pool_length_written = 0;
        pool_changed_at = $realtime;
        for (int i = 0; i < pool_list_used.size(); i++)
            pool_list_used[i] = 0;
        passes_at_core_reset = pass_count[0];
        passes_lost_max = 0;
        last_report_block = -1;
        words_left = 0;
        blocking_expected = X;
        for (int i = 0; i < 2; i++) begin
            half_expected[i] = X;
            for (int g = 0; g < 4; g++)
                entry_expected[i][g] = X;
        end
        #1;
        if (!rst_core_n && checks_on) begin
            if (page_half_free || page_entry_free != 0 || fail_valid || fail_entry != 0 || fail_lpn != 0
                || fail_die != 0 || fail_block != 0 || fail_blocking || spare_valid || spare_die != 0
                || spare_block != 0 || rf_valid || rf_lpn != 0 || rf_last_page != 0 || cmt_count != 0
                || cfg_ready || cfg_error || cfg_rdata != 0 || !busy)
                error($sformatf("core outputs not cleared 1 ns after rst_core_n fell: half %b entries %b fail %b/%h/%05h/%0d/%03h blocking %b spare %b/%0d/%03h rf %b/%05h/%0d cmt %0d cfg %b/%b/%h busy %b",
                                page_half_free, page_entry_free, fail_valid, fail_entry, fail_lpn, fail_die,
                                fail_block, fail_blocking, spare_valid, spare_die, spare_block, rf_valid, rf_lpn,
                                rf_last_page, cmt_count, cfg_ready, cfg_error, cfg_rdata, busy));
            if (phy_ce_n != 4'hF || phy_cle || phy_ale || phy_we || phy_re)
                error($sformatf("PHY controls not idle 1 ns after rst_core_n fell: ce_n %b cle %b ale %b we %b re %b",
                                phy_ce_n, phy_cle, phy_ale, phy_we, phy_re));
        end
    end

    always @(posedge rst_core_n) begin
        core_in_reset = 0;
        core_release_at = $realtime;
    end

    // rst_fl_n ends every page that has no status on the core side yet
    always @(negedge rst_fl_n) begin
        fl_in_reset = 1;
        fl_reset_at = $realtime;
        resets_fl++;
        for (int i = released; i < pages.size(); i++) begin
            page_t p;
            p = pages[i];
            if (p.program_index >= 0 && programs[p.program_index].delivered
                && status_seen_at(p.program_index) < $realtime - STATUS_SEEN_NS)
                continue;
            pages[i].fl_reset_open = 1;
            if (p.program_index >= 0 && programs[p.program_index].delivered
                && programs[p.program_index].result == RESULT_PASS)
                passes_lost_max++;
            if (p.fail == SURE_FAIL)
                continue;
            if (p.program_index >= 0 && learned_at.exists(p.program_index))
                pages[i].fail = MAYBE_FAIL;
            else begin
                pages[i].fail = SURE_FAIL;
                pages[i].fail_at = $realtime;
            end
        end
        #1;
        if (!rst_fl_n && checks_on && (phy_ce_n != 4'hF || phy_cle || phy_ale || phy_we || phy_re))
            error($sformatf("PHY controls not idle 1 ns after rst_fl_n fell: ce_n %b cle %b ale %b we %b re %b",
                            phy_ce_n, phy_cle, phy_ale, phy_we, phy_re));
    end

    always @(posedge rst_fl_n) begin
        fl_in_reset = 0;
        fl_release_at = $realtime;
    end

    always @(posedge clk_core) begin
        bit all_ready;
        edge_count++;
        since_release = rst_core_n ? since_release + 1 : 0;
        core_active = rst_core_n && since_release >= (test_mode ? 1 : 3);
        all_ready = dies_awaiting_reset == 0 && rst_fl_n && rst_core_n;
        for (int d = 0; d < 4; d++)
            if (!die_ready[0][d] && !(silent_active && silent_die == d))
                all_ready = 0;
        if (all_ready && !all_ready_last)
            ready_since = $realtime;
        all_ready_last = all_ready;

        if (checks_on && core_active)
            check_edge();
        else if (checks_on && rst_core_n && !core_active) begin
            if (page_valid || fail_done || spare_take || redir_valid || rf_ready || cfg_valid)
                error("driver: input word or pulse while the partition's core reset has not released");
        end
        if (checks_on && !core_active && (page_half_free || page_entry_free != 0 || fail_valid || fail_blocking
            || spare_valid || rf_valid || cmt_count != 0 || cfg_ready || !busy))
            error($sformatf("core outputs not cleared while the partition's core reset holds (%0d edges after release)",
                            since_release));

        // a pass that the die model gives while the flash side is reset never reaches the channel
        if (!rst_fl_n || $realtime - fl_reset_at < STATUS_SEEN_NS)
            passes_lost_max += pass_count[0] - pass_count_last;
        pass_count_last = pass_count[0];

        // earlier counts
        pass_times.push_back($realtime);
        pass_counts.push_back(pass_count[0]);
        while (pass_times.size() > 1 && pass_times[0] < $realtime - STATUS_SEEN_NS) begin
            passes_lagged = pass_counts[0];
            void'(pass_times.pop_front());
            void'(pass_counts.pop_front());
        end
        for (int d = 0; d < 4; d++)
            if (die_holds_page[0][d])
                dies_busy_at = $realtime;

        fail_valid_last = core_active && fail_valid;
        fail_done_last = core_active && fail_done;
        spare_take_last = core_active && spare_take;
        redir_valid_last = core_active && redir_valid;
        rf_valid_last = core_active && rf_valid;
        rf_ready_last = core_active && rf_ready;
        cfg_valid_last = core_active && cfg_valid;
        cfg_ready_last = core_active && cfg_ready;
    end

    task automatic check_edge();
        int diff;
        int key;
        int e;
        int takes;

        // new programs seen by the die models
        while (programs_seen < programs.size()) begin
            int found;
            found = -1;
            for (int i = pages.size() - 1; i >= 0; i--)
                if (pages[i].lpn == programs[programs_seen].lpn && pages[i].die == programs[programs_seen].die
                    && pages[i].block == programs[programs_seen].block && pages[i].program_index < 0) begin
                    found = i;
                    break;
                end
            if (found >= 0) begin
                pages[found].program_index = programs_seen;
                pages[found].confirmed_at = programs[programs_seen].confirmed;
                if (pages[found].cancel)
                    error($sformatf("LPN %05h programmed although it was issued with page_cancel", pages[found].lpn));

                // The allowance covers one CLK_CORE cycle to apply the redirect to the entries, one CLK_FL cycle
                // to the first capture of the cancel marks, their two synchronizer stages, the sequencer's next
                // decision and the command cycle that the die model samples.
                key = block_key(0, pages[found].die, pages[found].block);
                if (cancel_sampled_at.exists(key) && page_index(pages[found].lpn) >= cancel_first_page[key]
                    && programs[programs_seen].started > cancel_sampled_at[key] + core_period + 5.0 * fl_period)
                    error($sformatf("LPN %05h programmed into die %0d block %03h %0.1f ns after a redirect from page %0d was sampled",
                                    pages[found].lpn, pages[found].die, pages[found].block,
                                    programs[programs_seen].started - cancel_sampled_at[key], cancel_first_page[key]));
            end
            else if ($realtime - core_reset_at > 200.0)
                error($sformatf("program of LPN %05h into die %0d block %03h, which was not issued since rst_core_n",
                                programs[programs_seen].lpn, programs[programs_seen].die,
                                programs[programs_seen].block));
            programs_seen++;
        end

        // fail status of each page that the channel holds
        for (int i = released; i < pages.size(); i++) begin
            if (pages[i].fail == SURE_FAIL && pages[i].fail_at < 1.0e15)
                continue;
            if (pages[i].program_index >= 0 && programs[pages[i].program_index].delivered
                && programs[pages[i].program_index].result == RESULT_FAIL) begin
                pages[i].fail = SURE_FAIL;
                pages[i].fail_at = status_seen_at(pages[i].program_index);
            end
            else if (dead_die == pages[i].die && silent_from >= 0
                     && !(pages[i].program_index >= 0 && programs[pages[i].program_index].delivered))
                pages[i].fail = MAYBE_FAIL;
        end

        // cmt_count, one released page a cycle in issue order
        diff = (int'(cmt_count) - int'(released[7:0])) & 8'hFF;
        if (diff > 1 || (diff == 1 && released >= pages.size()))
            error($sformatf("cmt_count %0d, but %0d pages were released and %0d issued", cmt_count, released,
                            pages.size()));
        else if (diff == 1) begin
            if (!releasable(int'(released)))
                error($sformatf("cmt_count passed LPN %05h (sequence %0d), which has %s", pages[released].lpn,
                                released & 8'hFF,
                                pages[released].reported ? "a report not answered" :
                                pages[released].fail == SURE_FAIL ? "failed and was not reported" :
                                pages[released].program_index >= 0 ? "no status from its die" : "not been programmed"));
            released++;
            last_release_at = $realtime;
        end

        // the first word of the previous edge takes the lowest free entry of its group
        if (first_word_waiting) begin
            int index;
            int group;
            bit used [ENTRIES];
            first_word_waiting = 0;
            index = pages.size() - 1;
            group = group_of(pages[index].lpn);
            for (int i = 0; i < ENTRIES; i++)
                used[i] = 0;
            for (int i = released; i < index; i++)
                if (pages[i].entry >= 0)
                    used[pages[i].entry] = 1;
            for (int i = group * GROUP_ENTRIES; i < group * GROUP_ENTRIES + GROUP_ENTRIES; i++)
                if (!used[i]) begin
                    pages[index].entry = i;
                    break;
                end
            if (pages[index].entry < 0)
                error($sformatf("LPN %05h taken with every entry of group %0d in use", pages[index].lpn, group));
        end

        // the redirect of the previous edge is compared with P1 and every entry
        if (redirect_waiting) begin
            bit opens;
            redirect_waiting = 0;
            opens = !redirect_next.lost && redirect_next.block == last_report_block;
            if (opens) begin
                range_t r;
                window_open = 1;
                window = redirect_next;
                r.lpn = lpn_of(redirect_next.block, redirect_next.page);
                r.low = redirect_next.page;
                r.high = redirect_next.page;
                r.earliest = redirect_next.sampled + WINDOW_CYCLES + 1;
                r.deadline = redirect_next.sampled + WINDOW_CYCLES + ENTRIES + 8;
                ranges.push_back(r);
                window_range = ranges.size() - 1;
                windows_opened++;
            end
            for (int i = released; i < pages.size(); i++)
                if (logical_of(pages[i].lpn) == redirect_next.block && page_index(pages[i].lpn) >= redirect_next.page) begin
                    if (!pages[i].redirected) begin
                        pages[i].redirected = 1;
                        pages[i].redirect_edge = redirect_next.sampled;
                    end
                    if (opens) begin
                        pages[i].collected = 1;
                        if (page_index(pages[i].lpn) > ranges[window_range].low)
                            ranges[window_range].low = page_index(pages[i].lpn);
                        if (page_index(pages[i].lpn) > ranges[window_range].high)
                            ranges[window_range].high = page_index(pages[i].lpn);
                    end
                end
        end
        if (window_open && edge_count > window.sampled + WINDOW_CYCLES + 1)
            window_open = 0;

        // expectations formed from the last cycle's state
        takes = takes_pages();
        if (!allowed(fail_blocking, blocking_expected, blocking_expected))
        begin
            error($sformatf("fail_blocking %b, expected %0d (head sequence %0d)", fail_blocking, blocking_expected,
                            released & 8'hFF));
            if (released < pages.size())
                note($sformatf("  head LPN %05h fail %0d at %0.1f reported %b answered %b cancel %b/%b fl %b program %0d",
                               pages[released].lpn, pages[released].fail, pages[released].fail_at,
                               pages[released].reported, pages[released].answered, pages[released].cancel,
                               pages[released].redirected, pages[released].fl_reset_open,
                               pages[released].program_index));
        end
        for (int g = 0; g < 4; g++)
            if (!allowed(page_entry_free[g], entry_expected[0][g], entry_expected[1][g]))
                error($sformatf("page_entry_free[%0d] %b, expected %0d from %0d entries of the group in use (enabled %0.1f ns, dies ready %0.1f ns, CLK_FL up %0.1f ns)",
                                g, page_entry_free[g], entry_expected[0][g], group_in_use(g),
                                $realtime - enable_changed_at, $realtime - ready_since, $realtime - fl_release_at));
        if (!allowed(page_half_free, half_expected[0], half_expected[1]))
        begin
            error($sformatf("page_half_free %b, expected %0d", page_half_free, half_expected[0]));
            for (int i = (released > 4 ? released - 4 : 0); i < pages.size(); i++)
                note($sformatf("  page %0d LPN %05h program %0d confirmed %0.1f cancel %b/%b fl %b last word %b",
                               i, pages[i].lpn, pages[i].program_index, pages[i].confirmed_at, pages[i].cancel,
                               pages[i].redirected, pages[i].fl_reset_open, pages[i].last_word));
        end

        check_report();
        check_range();
        check_inputs();
        check_cfg();
        for (int i = 3; i > 0; i--)
            reports_history[i] = reports_history[i - 1];
        reports_history[0] = reports;

        // expectations for the next cycle
        blocking_expected = blocking_expectation();
        for (int g = 0; g < 4; g++) begin
            entry_expected[1][g] = entry_expected[0][g];
            entry_expected[0][g] = takes == 0 ? 0 : takes == 1 ? int'(group_in_use(g) < GROUP_ENTRIES) : X;
        end
        half_expected[1] = half_expected[0];
        half_expected[0] = half_expectation();
    endtask

    // the driver's rules, which are the top's
    task automatic check_inputs();
        if (page_valid) begin
            if (page_sop) begin
                page_t p;
                if (words_left != 0)
                    error($sformatf("driver: first word of LPN %05h with %0d words of the last page left", page_lpn,
                                    words_left));
                if (!page_half_free || !page_entry_free[group_of(page_lpn)])
                    error($sformatf("driver: first word of LPN %05h without a free half and entry", page_lpn));
                if (page_seq != pages.size() % 256)
                    error($sformatf("driver: page_seq %0d for the page after %0d since rst_core_n", page_seq,
                                    pages.size()));
                if (page_data != page_word(page_lpn, 0))
                    error("driver: word 0 of the page is not its own");
                p.lpn = page_lpn;
                p.die = page_die;
                p.block = page_block;
                p.cancel = page_cancel;
                p.refetch = 0;
                p.sampled = edge_count;
                p.at = $realtime;
                p.entry = -1;
                p.redirected = 0;
                p.redirect_edge = 0;
                p.fail = fl_in_reset ? SURE_FAIL : NO_FAIL;
                p.fail_at = $realtime;
                p.reported = 0;
                p.report_edge = 0;
                p.answered = 0;
                p.answer_edge = 0;
                p.program_index = -1;
                p.confirmed_at = 0;
                p.last_word = 0;
                p.last_word_at = 0;
                p.collected = 0;
                p.fl_reset_open = fl_in_reset || $realtime - fl_reset_at < 40.0;
                if ($realtime - fl_reset_at < 40.0 && !fl_in_reset)
                    p.fail = MAYBE_FAIL;
                if (window_open && logical_of(page_lpn) == window.block && page_index(page_lpn) >= window.page
                    && page_cancel) begin
                    p.collected = 1;
                    window_arrivals++;
                    if (edge_count < window.sampled + WINDOW_CYCLES - 1 && page_index(page_lpn) > ranges[window_range].low)
                        ranges[window_range].low = page_index(page_lpn);
                    if (page_index(page_lpn) > ranges[window_range].high)
                        ranges[window_range].high = page_index(page_lpn);
                end
                pages.push_back(p);
                last_first_word_at = $realtime;
                first_word_waiting = 1;
                words_left = WORDS - 1;
            end
            else if (words_left == 0)
                error("driver: page word without a first word");
            else begin
                if (page_data != page_word(pages[pages.size() - 1].lpn, WORDS - words_left))
                    error("driver: page word out of order");
                words_left--;
                if (words_left == 0) begin
                    pages[pages.size() - 1].last_word = 1;
                    pages[pages.size() - 1].last_word_at = $realtime;
                    page_taken_at[pages[pages.size() - 1].lpn] = $realtime;
                end
            end
        end

        if (fail_done) begin
            if (!fail_valid || fail_done_last || report_page < 0 || report_answer_edge >= 0)
                error("driver: fail_done without a report, twice or longer than a cycle");
            else begin
                report_answer_edge = edge_count;
                pages[report_page].answered = 1;
                pages[report_page].answer_edge = edge_count;
                reports_answered++;
            end
        end
        if (spare_take) begin
            if (!fail_valid || !spare_valid || report_taken || report_answer_edge >= 0 && report_answer_edge < edge_count)
                error("driver: spare_take without an offer, twice or after fail_done");
            else begin
                int index;
                index = -1;
                for (int i = 0; i < pool_length && i < pool_list_die.size(); i++)
                    if (!pool_list_used[i] && pool_list_die[i] == spare_die && pool_list_block[i] == spare_block) begin
                        index = i;
                        break;
                    end
                if (index >= 0)
                    pool_list_used[index] = 1;
                report_taken = 1;
                report_take_edge = edge_count;
                pool_changed_at = $realtime;
                spares_taken++;
            end
        end
        if (redir_valid) begin
            if (redir_valid_last)
                error("driver: redir_valid longer than a cycle");
            redirect_next.block = redir_block;
            redirect_next.page = redir_page;
            redirect_next.lost = redir_lost;
            redirect_next.sampled = edge_count;
            redirects.push_back(redirect_next);
            redirect_waiting = 1;
        end
        if (rf_ready) begin
            if (!rf_valid || rf_ready_last || range_taken)
                error("driver: rf_ready without a range or longer than a cycle");
            else begin
                range_taken = 1;
                range_take_edge = edge_count;
                ranges_taken++;
            end
        end
        if (cfg_valid_last && !cfg_ready_last && cfg_pending) begin
            if (!cfg_valid || cfg_write != cfg_write_held || cfg_addr != cfg_addr_held || cfg_wdata != cfg_wdata_held)
                error("driver: configuration access dropped or changed before cfg_ready");
        end
        if (cfg_valid && cfg_ready_last)
            error("driver: cfg_valid held in the cycle after cfg_ready");
        if (cfg_valid && !cfg_pending && !cfg_ready_last) begin
            cfg_pending = 1;
            cfg_write_held = cfg_write;
            cfg_addr_held = cfg_addr;
            cfg_wdata_held = cfg_wdata;
        end
    endtask

    task automatic check_report();
        bit dead_sure [4];
        bit dead_maybe [4];
        int offer_sure;
        int offer_maybe;

        if (fail_valid && !fail_valid_last) begin
            int index;
            index = find_page(fail_lpn);
            reports++;
            reports_seen_total++;
            report_answer_edge = -1;
            report_taken = 0;
            report_page = index;
            report_edge = edge_count;
            report_lpn = fail_lpn;
            report_entry = fail_entry;
            report_die = fail_die;
            report_block = fail_block;
            last_report_block = logical_of(fail_lpn);
            for (int d = 0; d < 4; d++) begin
                dead_sure[d] = dead[d];
                dead_maybe[d] = dead[d] || (dead_die == d && silent_from >= 0);
            end
            report_offer_sure = offer_for(fail_die, dead_sure);
            report_offer_maybe = offer_for(fail_die, dead_maybe);
            if (index < 0)
                error($sformatf("fail report of LPN %05h, which the channel does not hold", fail_lpn));
            else begin
                page_t p;
                p = pages[index];
                pages[index].reported = 1;
                pages[index].report_edge = edge_count;
                if (fail_die != p.die || fail_block != p.block || fail_entry != p.entry)
                    error($sformatf("fail report of LPN %05h gives entry %0d die %0d block %03h, issued as entry %0d die %0d block %03h",
                                    fail_lpn, fail_entry, fail_die, fail_block, p.entry, p.die, p.block));
                if (p.fail == NO_FAIL)
                    error($sformatf("fail report of LPN %05h, whose program has not failed", fail_lpn));
                if (cancelled(index, edge_count - 2))
                    error($sformatf("fail report of LPN %05h, which was cancelled", fail_lpn));
                for (int i = released; i < index; i++)
                    if (pages[i].fail == SURE_FAIL && !pages[i].reported && !cancelled(i, edge_count)
                        && $realtime - pages[i].fail_at > STATUS_SEEN_NS)
                        error($sformatf("fail report of LPN %05h ahead of the older failed LPN %05h", fail_lpn,
                                        pages[i].lpn));
            end
        end
        if (fail_valid && fail_valid_last && (fail_lpn != report_lpn || fail_entry != report_entry
            || fail_die != report_die || fail_block != report_block))
            error("fail_ fields changed while fail_valid was high");
        if (fail_valid && report_answer_edge >= 0 && edge_count >= report_answer_edge + 2)
            error($sformatf("fail_valid still high %0d cycles after fail_done", edge_count - report_answer_edge));
        if (!fail_valid && fail_valid_last && (report_answer_edge < 0 || edge_count != report_answer_edge + 2))
            error("fail_valid fell other than in the second cycle after fail_done");
        if (!fail_valid && report_page >= 0 && report_answer_edge >= 0)
            report_page = -1;

        // the spare offered with the report
        if (fail_valid && report_page >= 0 && (!report_taken || edge_count <= report_take_edge + 1)) begin
            offer_sure = report_offer_sure;
            offer_maybe = report_offer_maybe;
            if (!(offer_matches(offer_sure) || offer_matches(offer_maybe)))
                error($sformatf("spare offer %b die %0d block %03h for a fail on die %0d, expected %s", spare_valid,
                                spare_die, spare_block, fail_die,
                                offer_sure < 0 ? "none" : $sformatf("die %0d block %03h", pool_list_die[offer_sure],
                                                                  pool_list_block[offer_sure])));
        end
    endtask

    function automatic bit offer_matches(int index);
        if (index < 0)
            return !spare_valid;
        return spare_valid && spare_die == pool_list_die[index] && spare_block == pool_list_block[index];
    endfunction

    task automatic check_range();
        if (rf_valid && !rf_valid_last) begin
            range_taken = 0;
            range_lpn = rf_lpn;
            range_last = rf_last_page;
            if (ranges.size() == 0)
                error($sformatf("range of LPN %05h to page %0d offered without a redirect that opens one", rf_lpn,
                                rf_last_page));
            else begin
                range_t r;
                r = ranges.pop_front();
                if (window_open && window_range == 0)
                    window_open = 0;
                window_range--;
                if (rf_lpn != r.lpn || rf_last_page < r.low || rf_last_page > r.high)
                    error($sformatf("range LPN %05h to page %0d, expected LPN %05h to page %0d%s", rf_lpn,
                                    rf_last_page, r.lpn, r.low, r.high != r.low ? $sformatf(" or up to %0d", r.high) : ""));
                if (edge_count < r.earliest)
                    error($sformatf("range offered %0d cycles after its redirect, inside the collection window",
                                    edge_count - (r.earliest - WINDOW_CYCLES - 1)));
            end
        end
        if (ranges.size() > 0 && edge_count == ranges[0].deadline)
            error($sformatf("no range offered %0d cycles after the redirect of LPN %05h", ranges[0].deadline
                            - ranges[0].earliest + WINDOW_CYCLES + 1, ranges[0].lpn));
        if (rf_valid && rf_valid_last && (rf_lpn != range_lpn || rf_last_page != range_last))
            error("rf_ fields changed while rf_valid was high");
        if (rf_valid && range_taken && edge_count >= range_take_edge + 2)
            error("rf_valid still high in the second cycle after rf_ready");
        if (!rf_valid && rf_valid_last && (!range_taken || edge_count != range_take_edge + 2))
            error("rf_valid fell other than in the second cycle after rf_ready");
    endtask

    task automatic check_cfg();
        if (cfg_ready) begin
            if (!cfg_pending)
                error("cfg_ready without an access");
            else
                check_answer();
            cfg_pending = 0;
        end
    endtask

    // each answer against the registers as the bench wrote them and the pages it saw
    task automatic check_answer();
        int expected;
        int mask;
        int refuse;
        string what;
        what = $sformatf("%s of %03h", cfg_write_held ? "write" : "read", cfg_addr_held);
        if (cfg_write_held) begin
            refuse = 0;
            if (cfg_addr_held == CH_POLL || cfg_addr_held == CH_TIMEOUT) begin
                int idle;
                idle = idle_view();
                refuse = enable ? 1 : idle == X ? X : !idle;
                if ($realtime - enable_changed_at < 30.0)
                    refuse = X;
            end
            if (refuse != X && cfg_error != refuse)
                error($sformatf("%s answered with cfg_error %b, expected %0d (enabled %b, %0d of %0d pages released)",
                                what, cfg_error, refuse, enable, released, pages.size()));
            return;
        end
        if (cfg_error)
            error($sformatf("%s refused", what));
        mask = 32'hFFFFFFFF;
        expected = 0;
        if (cfg_addr_held >= POOL) begin
            if (cfg_addr_held - POOL >= pool_list_die.size())
                return;
            expected = (pool_list_die[cfg_addr_held - POOL] << 12) | pool_list_block[cfg_addr_held - POOL];
        end
        else
            case (cfg_addr_held)
                CH_CTRL: expected = enable;
                CH_POLL: expected = poll_value;
                CH_TIMEOUT: expected = timeout_value;
                CH_POOL_LEN: expected = pool_length_written;
                CH_STATUS: begin
                    int ready;
                    bit dead_view [4];
                    ready = ready_view();
                    for (int d = 0; d < 4; d++) begin
                        dead_view[d] = dead[d];
                        if (dead[d])
                            expected |= 1 << d;
                        if (dead_die == d && silent_from >= 0 && !dead[d])
                            mask &= ~(1 << d);
                    end
                    if (ready == X)
                        mask &= ~32'h100;
                    else if (ready)
                        expected |= 32'h100;
                    if (dead_die >= 0 && !dead[dead_die] && silent_from >= 0 || $realtime - pool_changed_at < 300.0)
                        mask &= ~32'h10;
                    else if (pool_empty_view(dead_view))
                        expected |= 32'h10;
                end
                CH_PROGRAMS: begin
                    int passes;
                    passes = pass_count[0] - passes_at_core_reset;
                    if (cfg_rdata > passes || released == pages.size() && $realtime - last_release_at > 300.0
                        && cfg_rdata < passes_lagged - passes_at_core_reset - passes_lost_max)
                        error($sformatf("CH_PROGRAMS reads %0d, the dies passed %0d pages since rst_core_n (%0d of them %0.0f ns before)",
                                        cfg_rdata, passes, passes_lagged - passes_at_core_reset, STATUS_SEEN_NS));
                    return;
                end
                CH_FAILS: begin
                    if (cfg_rdata < (reports_history[3] & 16'hFFFF) || cfg_rdata > (reports & 16'hFFFF))
                        error($sformatf("CH_FAILS reads %0d, %0d reports were presented since rst_core_n", cfg_rdata,
                                        reports));
                    return;
                end
                default: expected = 0;
            endcase
        if ((cfg_rdata & mask) != (expected & mask))
            error($sformatf("%s reads %08h, expected %08h (mask %08h)", what, cfg_rdata, expected, mask));
    endtask

endmodule
