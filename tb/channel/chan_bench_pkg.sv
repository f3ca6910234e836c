`timescale 1ns/1ps

package chan_bench_pkg;
    import bbm_tb_pkg::*;

    localparam int ENTRIES = 16;
    localparam int GROUP_ENTRIES = 4;
    localparam int WINDOW_CYCLES = 16;

    // word addresses of the channel registers and the pool
    localparam int CH_CTRL = 10'h000;
    localparam int CH_POLL = 10'h001;
    localparam int CH_TIMEOUT = 10'h002;
    localparam int CH_POOL_LEN = 10'h003;
    localparam int CH_STATUS = 10'h004;
    localparam int CH_PROGRAMS = 10'h005;
    localparam int CH_FAILS = 10'h006;
    localparam int POOL = 10'h200;

    localparam int NO_FAIL = 0;
    localparam int SURE_FAIL = 1;
    localparam int MAYBE_FAIL = 2;

    // A fail status reaches the tracker within about 5 CLK_FL and 5 CLK_CORE cycles of the PHY's answer
    // (status register, FIFO write, pointer synchronizer, compare, entry). The checks that need a status
    // to have arrived wait this long, and treat the time before as open.
    localparam realtime STATUS_SEEN_NS = 300.0;

    // a freed half shows within 4 to 5 CLK_CORE cycles of the return, which is loaded with the 15h that
    // the PHY sees two CLK_FL cycles later
    localparam realtime HALF_EARLY_NS = 25.0;
    localparam realtime HALF_LATE_NS = 80.0;

    typedef struct {
        int lpn;
        int die;
        int block;
        bit cancel;
        bit refetch;
        longint sampled;
        realtime at;
        int entry;
        bit redirected;
        longint redirect_edge;
        int fail;
        realtime fail_at;
        bit reported;
        longint report_edge;
        bit answered;
        longint answer_edge;
        int program_index;
        realtime confirmed_at;
        bit last_word;
        realtime last_word_at;
        bit collected;
        bit fl_reset_open;
    } page_t;

    typedef struct {
        int block;
        int page;
        bit lost;
        longint sampled;
    } redirect_t;

    typedef struct {
        int lpn;
        int low;
        int high;
        longint earliest;
        longint deadline;
    } range_t;

    // run
    int fl_ps;
    real core_period;
    real fl_period;
    real fl_offset;
    longint edge_count;
    bit test_mode_on;

    // pages since the last release of rst_core_n, in issue order
    page_t pages[$];
    longint released;
    int reports;
    int reports_answered;

    // pool as loaded, in ascending erase count
    int pool_list_die[$];
    int pool_list_block[$];
    bit pool_list_used[$];
    int pool_length;
    int pool_length_written;
    realtime pool_changed_at;

    // what the channel holds and shows
    bit enable;
    realtime enable_changed_at;
    int poll_value;
    int timeout_value;
    bit dead[4];
    realtime silent_from;
    int dead_die;
    realtime core_reset_at;
    realtime core_release_at;
    realtime fl_reset_at;
    realtime fl_release_at;
    bit core_in_reset;
    bit fl_in_reset;
    int passes_at_core_reset;
    int passes_lost_max;
    int last_report_block;

    // The sequencer learns one page of a die from each answer, oldest first, so a page whose result the
    // die model gave early is learned at a later answer.
    int unlearned [4][$];
    int programs_listed;
    realtime learned_at [int];

    // redirects and ranges
    redirect_t redirects[$];
    range_t ranges[$];

    // what the driver does
    int map_die[int];
    int map_block[int];
    int block_state[int];
    int next_block[4];
    int todo[$];
    int todo_refetch[$];
    bit issue_on;
    bit answer_on;
    int answer_delay_max;
    bit answer_hold;
    int fail_pct;
    int cancel_pct;
    int bubble_pct;
    int rf_delay_max;
    int foreign_pct;
    int pages_issued;
    int pages_refetched;
    int lost_blocks;
    int spares_taken;
    int cfg_accesses;
    int cfg_refused;
    int resets_core;
    int resets_fl;
    int windows_opened;
    int window_arrivals;
    int mid_write_redirects;
    int full_group_redirects [4];
    realtime cancel_sampled_at [int];
    int cancel_first_page [int];
    int first_cycle_pages;
    int ranges_taken;
    int reports_seen_total;
    longint first_word_edges[$];

    function automatic int group_of(int lpn);
        return (lpn >> 2) & 3;
    endfunction

    function automatic int page_index(int lpn);
        return (lpn >> 4) & 8'hFF;
    endfunction

    // entries in use by pages that cmt_count has not passed
    function automatic int group_in_use(int group);
        int count;
        count = 0;
        for (longint i = released; i < pages.size(); i++)
            if (group_of(pages[i].lpn) == group)
                count++;
        return count;
    endfunction

    function automatic int find_page(int lpn);
        for (int i = pages.size() - 1; i >= released && i >= 0; i--)
            if (pages[i].lpn == lpn && !pages[i].answered)
                return i;
        return -1;
    endfunction

    // next spare of a die, or -1
    function automatic int next_spare(int die);
        for (int i = 0; i < pool_length && i < pool_list_die.size(); i++)
            if (pool_list_die[i] == die && !pool_list_used[i])
                return i;
        return -1;
    endfunction

    // the offer for a fail on a die: its own next spare, else the earliest next spare of another live die
    function automatic int offer_for(int die, bit dead_view[4]);
        int best;
        int index;
        if (!dead_view[die]) begin
            index = next_spare(die);
            if (index >= 0)
                return index;
        end
        best = -1;
        for (int d = 0; d < 4; d++)
            if (d != die && !dead_view[d]) begin
                index = next_spare(d);
                if (index >= 0 && (best < 0 || index < best))
                    best = index;
            end
        return best;
    endfunction

    function automatic bit pool_empty_view(bit dead_view[4]);
        for (int d = 0; d < 4; d++)
            if (!dead_view[d] && next_spare(d) >= 0)
                return 0;
        return 1;
    endfunction

    function automatic void clear_bench();
        fl_ps = 10000;
        edge_count = 0;
        test_mode_on = 0;
        pages.delete();
        released = 0;
        reports = 0;
        reports_answered = 0;
        pool_list_die.delete();
        pool_list_block.delete();
        pool_list_used.delete();
        pool_length = 0;
        pool_length_written = 0;
        pool_changed_at = 0;
        enable = 0;
        enable_changed_at = 0;
        poll_value = 256;
        timeout_value = 24'h00FFFF;
        for (int d = 0; d < 4; d++)
            dead[d] = 0;
        silent_from = -1;
        dead_die = -1;
        core_reset_at = 0;
        core_release_at = 0;
        fl_reset_at = 0;
        fl_release_at = 0;
        core_in_reset = 1;
        fl_in_reset = 1;
        passes_at_core_reset = 0;
        passes_lost_max = 0;
        last_report_block = -1;
        redirects.delete();
        ranges.delete();
        for (int d = 0; d < 4; d++)
            next_block[d] = 16'h010;
        todo.delete();
        todo_refetch.delete();
        issue_on = 0;
        answer_on = 1;
        answer_delay_max = 6;
        answer_hold = 0;
        fail_pct = 0;
        cancel_pct = 0;
        bubble_pct = 0;
        rf_delay_max = 4;
        foreign_pct = 0;
        pages_issued = 0;
        pages_refetched = 0;
        lost_blocks = 0;
        spares_taken = 0;
        cfg_accesses = 0;
        cfg_refused = 0;
        resets_core = 0;
        resets_fl = 0;
        windows_opened = 0;
        window_arrivals = 0;
        mid_write_redirects = 0;
        for (int g = 0; g < 4; g++)
            full_group_redirects[g] = 0;
        first_cycle_pages = 0;
        ranges_taken = 0;
        reports_seen_total = 0;
        programs_listed = 0;
    endfunction

endpackage
