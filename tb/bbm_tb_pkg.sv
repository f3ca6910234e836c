`timescale 1ns/1ps

package bbm_tb_pkg;

    localparam int CHANNELS = 4;
    localparam int DIES = 4;
    localparam int WORDS = 512;
    localparam int PAGE_BYTES = 2056;
    localparam int MAX_EPOCHS = 16;
    localparam int CASE_WORDS = 16384;

    // case file keys, as written by model/reference.py
    localparam int CFG_POLL = 1;
    localparam int CFG_TIMEOUT = 2;
    localparam int CFG_SILENT = 3;
    localparam int CFG_NOCACHE = 4;
    localparam int CFG_PROGRAM_TIME = 5;
    localparam int CFG_BUBBLE_PCT = 6;
    localparam int CFG_RF_READY_PCT = 7;
    localparam int CFG_WITHDRAW_MAX = 8;
    localparam int CFG_WINDOW_FIRST = 9;
    localparam int CFG_WINDOW_LAST = 10;
    localparam int CFG_RATE_CHECK = 11;
    localparam int CFG_FAST_FAIL_TIME = 12;
    localparam int CFG_GENERIC = 13;
    localparam int CFG_EPOCHS = 14;
    localparam int CFG_RF_HOLD_LPN = 32;
    localparam int CFG_RF_HOLD_CYCLES = 33;
    localparam int CFG_SHORTEST_PROGRAM = 34;
    localparam int CFG_SAVE_LIMIT_US = 35;

    localparam int RATE_SAVE = 1;
    localparam int RATE_BELOW = 2;
    localparam int RATE_REMAP = 3;

    localparam int FAIL_PLAIN = 0;
    localparam int FAIL_SLOW = 1;
    localparam int FAIL_TRIGGER = 2;
    localparam int FAIL_SYNC = 3;

    localparam int PLACED = 0;
    localparam int LOST = 1;
    localparam int UNMAPPED = 2;

    localparam int RESULT_PENDING = 0;
    localparam int RESULT_PASS = 1;
    localparam int RESULT_FAIL = 2;
    localparam int RESULT_ABORTED = 3;

    // die reset time in CLK_FL cycles
    localparam int RESET_TIME = 200;

    // a page's half is full on CLK_FL within this time after its last word is taken, since the pipeline
    // never stalls (about nine CLK_CORE cycles to the hand-over and three CLK_FL cycles for its flag)
    localparam realtime HAND_OVER_NS = 400.0;

    // a program into a failed block that starts later than this after the first request of its
    // redirect is an error, since the cancel marks reached the sequencer before the request
    localparam realtime FAIL_GRACE_NS = 600.0;

    typedef struct {
        int lpn;
        int epoch;
        bit requested;
        realtime at;
    } accept_t;

    typedef struct {
        int lpn;
        int epoch;
        realtime at;
    } request_t;

    typedef struct {
        int channel;
        int die;
        int block;
        int page;
        int lpn;
        int epoch;
        bit data_ok;
        int result;
        bit delivered;
        realtime started;
        realtime confirmed;
        realtime delivered_at;
        int mode;
        int argument;
    } program_t;

    typedef struct {
        int logical;
        int old_die;
        int old_block;
        int new_die;
        int new_block;
        int page;
        bit committed;
        bit valid;
    } record_t;

    typedef struct {
        int address;
        int value;
        int mask;
    } expect_reg_t;

    typedef struct {
        int lpn;
        int kind;
        int die;
        int block;
    } expect_place_t;

    // run
    string test_name;
    int seed;
    int errors;
    bit checks_on;
    bit trace;
    int config_value[0:63];

    // scenario from the case file
    int map_logical[$];
    int map_entry[$];
    int initial_entry[int];
    int pool_die[MAX_EPOCHS][CHANNELS][$];
    int pool_block[MAX_EPOCHS][CHANNELS][$];
    int stream[MAX_EPOCHS][$];
    int fail_mode[int];
    int fail_parameter[int];
    int expect_map[int];
    int expect_journal_index[$];
    int expect_journal_word0[$];
    int expect_journal_word1[$];
    expect_reg_t expect_regs[$];
    expect_place_t expect_places[$];
    bit deterministic;

    // shared state of the models
    int epoch;
    int pool_slice;
    bit save_enable_written;
    accept_t accepts[$];
    request_t requests[$];
    program_t programs[$];
    realtime block_fail_time[int];
    int failed_block_of[int];
    realtime retired_at[int];
    int logical_fail_count[int];
    int last_request_page[int];
    int fail_count_at_range[int];
    int reset_count;
    int reset_count_at_range[int];
    bit die_ready[CHANNELS][DIES];
    bit die_needs_reset[CHANNELS][DIES];
    bit nocache;
    int program_time;
    int fast_fail_time;
    bit silent_active;
    int silent_channel;
    int silent_die;
    realtime silent_first_program;
    int trigger_offset[int];
    bit trigger_reached[int];
    bit trigger_seen[int];
    int sync_in_array[int];
    int sync_size[int];
    realtime last_activity;
    int pass_count[CHANNELS];
    int poll_interval[CHANNELS];
    int failed_channels[$];
    event channel_failed;
    int dma_withdrawals;
    longint dma_words;
    int dma_pages;
    int results_delivered;
    bit slow_in_array;
    int dma_new[$];
    int dma_requested[$];
    bit dma_abort;
    bit dma_pause;
    bit dma_busy;
    int dma_gap_cycles;
    int dma_pages_done;
    bit accepted_in_epoch[int];
    realtime page_taken_at[int];
    real rate_pct;
    bit rate_measured;

    // clock gates, as the probes in the kit's gate cells see them: 0 to 3 the channels' CLK_CORE
    // gates, 4 the map gate, 5 to 8 the channels' CLK_FL gates
    localparam int GATES = 9;
    localparam int MAP_GATE = 4;
    localparam int FLASH_GATE = 5;
    bit gate_on[GATES];
    int gate_probes[GATES];
    int gate_strays;

    // what the gate rules read from the bench
    bit die_holds_page[CHANNELS][DIES];
    bit quiet;
    realtime quiet_from;
    int apb_target;
    bit apb_busy;
    realtime apb_done_at[GATES];
    int ctrl_value;
    bit ctrl_writing;
    realtime ctrl_done_at;

    // data and checks
    int unsigned crc_table[256];

    // every shared variable is set here, because a gate-level run starts the bench from random values
    function automatic void clear_state();
        errors = 0;
        checks_on = 0;
        trace = 0;
        deterministic = 1;
        for (int i = 0; i < 64; i++)
            config_value[i] = 0;
        epoch = 0;
        pool_slice = 0;
        save_enable_written = 0;
        reset_count = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            pass_count[c] = 0;
            poll_interval[c] = 256;
            for (int d = 0; d < DIES; d++) begin
                die_ready[c][d] = 0;
                die_needs_reset[c][d] = 1;
            end
        end
        nocache = 0;
        program_time = 0;
        fast_fail_time = 0;
        silent_active = 0;
        silent_channel = 0;
        silent_die = 0;
        silent_first_program = 0;
        last_activity = 0;
        dma_withdrawals = 0;
        dma_words = 0;
        dma_pages = 0;
        results_delivered = 0;
        slow_in_array = 0;
        dma_abort = 0;
        dma_pause = 0;
        dma_busy = 0;
        dma_gap_cycles = 0;
        dma_pages_done = 0;
        rate_pct = 0.0;
        rate_measured = 0;
        for (int g = 0; g < GATES; g++) begin
            gate_on[g] = 0;
            gate_probes[g] = 0;
        end
        gate_strays = 0;
        for (int c = 0; c < CHANNELS; c++)
            for (int d = 0; d < DIES; d++)
                die_holds_page[c][d] = 0;
        quiet = 0;
        quiet_from = 0;
        apb_target = -1;
        apb_busy = 0;
        for (int g = 0; g < GATES; g++)
            apb_done_at[g] = -1000.0;
        ctrl_value = 0;
        ctrl_writing = 0;
        ctrl_done_at = 0;
    endfunction

    function automatic int find_text(string text, string key);
        for (int i = 0; i + key.len() <= text.len(); i++)
            if (text.substr(i, i + key.len() - 1) == key)
                return i;
        return -1;
    endfunction

    // gate of a probe from its instance path, in the RTL or in a flattened netlist
    function automatic int gate_index(string path);
        int at;
        at = find_text(path, "g_gate[");
        if (at >= 0 && find_text(path, "u_clock_ctrl") >= 0 && at + 7 < path.len()
            && path[at + 7] >= "0" && path[at + 7] <= "4")
            return path[at + 7] - "0";
        at = find_text(path, "u_chan");
        if (at >= 0 && find_text(path, "u_fl_gate") >= 0 && at + 6 < path.len()
            && path[at + 6] >= "0" && path[at + 6] <= "3")
            return FLASH_GATE + path[at + 6] - "0";
        return -1;
    endfunction

    // the gate that an APB access opens: 0 to 3 for a channel, 4 for the map or the journal, none (-1)
    // for a top register
    function automatic int apb_region(int address);
        if (address[15:14] == 2'b01)
            return address[13:12];
        if ((address >= 16'h0800 && address < 16'h0C00) || (address >= 16'h2000 && address < 16'h4000))
            return MAP_GATE;
        return -1;
    endfunction

    function automatic void error(string message);
        errors++;
        $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
        if (errors >= 12) begin
            $display("BENCH FAIL too many errors");
            $finish;
        end
    endfunction

    function automatic void note(string message);
        if (trace)
            $display("%0.1f ns: %s", $realtime, message);
    endfunction

    function automatic int unsigned page_word(int lpn, int index);
        int unsigned x;
        x = (int'(lpn) << 9) | index;
        x = x * 32'h9E3779B1;
        x = x ^ (x >> 15);
        x = x * 32'h85EBCA77;
        x = x ^ (x >> 13);
        return x;
    endfunction

    function automatic void crc_init();
        for (int i = 0; i < 256; i++) begin
            int unsigned c;
            c = i;
            for (int k = 0; k < 8; k++)
                c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
            crc_table[i] = c;
        end
    endfunction

    function automatic int unsigned crc_byte(int unsigned crc, byte unsigned value);
        return crc_table[(crc ^ value) & 8'hFF] ^ (crc >> 8);
    endfunction

    function automatic int logical_of(int lpn);
        return ((lpn >> 8) & 12'hFF0) | (lpn & 4'hF);
    endfunction

    function automatic int page_of(int lpn);
        return (lpn >> 4) & 8'hFF;
    endfunction

    function automatic int lpn_of(int logical, int page);
        return ((logical & 12'hFF0) << 8) | (page << 4) | (logical & 4'hF);
    endfunction

    function automatic int physical_key(int channel, int die, int block, int page);
        return (channel << 22) | (die << 20) | (block << 8) | page;
    endfunction

    function automatic int block_key(int channel, int die, int block);
        return (channel << 14) | (die << 12) | block;
    endfunction

    function automatic bit all_dies_ready();
        for (int c = 0; c < CHANNELS; c++)
            for (int d = 0; d < DIES; d++)
                if (!die_ready[c][d] && !(silent_active && c == silent_channel && d == silent_die))
                    return 0;
        return 1;
    endfunction

    function automatic bit pool_has(int channel, int die, int block);
        for (int s = 0; s < MAX_EPOCHS; s++)
            for (int i = 0; i < pool_die[s][channel].size(); i++)
                if (pool_die[s][channel][i] == die && pool_block[s][channel][i] == block)
                    return 1;
        return 0;
    endfunction

    // a program is expected only into the logical block's loaded block or into a spare of its channel
    function automatic bit known_block(int lpn, int die, int block);
        int logical;
        int entry;
        logical = logical_of(lpn);
        if (initial_entry.exists(logical)) begin
            entry = initial_entry[logical];
            if (entry[15] && entry[13:12] == die && entry[11:0] == block)
                return 1;
        end
        return pool_has(lpn & 3, die, block);
    endfunction

    function automatic void load_case(string path);
        int unsigned words[0:CASE_WORDS-1];
        int i;
        int unsigned tag;
        for (int k = 0; k < CASE_WORDS; k++)
            words[k] = 32'hF0000000;
        $readmemh(path, words);
        deterministic = 1;
        i = 0;
        while (i < CASE_WORDS) begin
            tag = words[i] >> 28;
            case (tag)
                4'h1: begin
                    map_logical.push_back((words[i] >> 16) & 12'hFFF);
                    map_entry.push_back(words[i] & 16'hFFFF);
                    initial_entry[(words[i] >> 16) & 12'hFFF] = words[i] & 16'hFFFF;
                    i++;
                end
                4'h2: begin
                    pool_die[(words[i] >> 24) & 4'hF][(words[i] >> 16) & 2'h3].push_back((words[i] >> 12) & 2'h3);
                    pool_block[(words[i] >> 24) & 4'hF][(words[i] >> 16) & 2'h3].push_back(words[i] & 12'hFFF);
                    i++;
                end
                4'h3: begin
                    stream[(words[i] >> 24) & 4'hF].push_back(words[i] & 20'hFFFFF);
                    i++;
                end
                4'h4: begin
                    int key;
                    key = physical_key((words[i] >> 26) & 2'h3, (words[i] >> 24) & 2'h3, (words[i] >> 12) & 12'hFFF,
                                       (words[i] >> 4) & 8'hFF);
                    fail_mode[key] = words[i] & 4'hF;
                    fail_parameter[key] = words[i + 1];
                    if ((words[i] & 4'hF) == FAIL_TRIGGER)
                        trigger_offset[words[i + 1] & 20'hFFFFF] = (words[i + 1] >> 20) & 8'hFF;
                    if ((words[i] & 4'hF) == FAIL_SYNC) begin
                        if (!sync_size.exists(words[i + 1]))
                            sync_size[words[i + 1]] = 0;
                        sync_size[words[i + 1]]++;
                    end
                    i += 2;
                end
                4'h5: begin
                    config_value[(words[i] >> 20) & 8'hFF] = words[i] & 20'hFFFFF;
                    i++;
                end
                4'h6: begin
                    expect_map[(words[i] >> 16) & 12'hFFF] = words[i] & 16'hFFFF;
                    i++;
                end
                4'h7: begin
                    expect_journal_index.push_back(words[i] & 8'hFF);
                    expect_journal_word0.push_back(words[i + 1]);
                    expect_journal_word1.push_back(words[i + 2]);
                    i += 3;
                end
                4'h8: begin
                    expect_reg_t r;
                    r.address = words[i] & 16'hFFFF;
                    r.value = words[i + 1];
                    r.mask = words[i + 2];
                    expect_regs.push_back(r);
                    i += 3;
                end
                4'h9: begin
                    expect_place_t p;
                    p.lpn = words[i] & 20'hFFFFF;
                    p.kind = words[i + 1] >> 30;
                    p.die = (words[i + 1] >> 12) & 2'h3;
                    p.block = words[i + 1] & 12'hFFF;
                    expect_places.push_back(p);
                    i += 2;
                end
                4'hF: break;
                default: begin
                    error($sformatf("case file %s has an unknown word %08h at %0d", path, words[i], i));
                    break;
                end
            endcase
        end
        if (stream[0].size() == 0)
            error($sformatf("case file %s holds no pages", path));
        deterministic = config_value[CFG_GENERIC] == 0;
    endfunction

endpackage
