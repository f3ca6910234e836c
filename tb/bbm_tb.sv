`timescale 1ns/1ps

module bbm_tb;
    import bbm_tb_pkg::*;

    localparam int CTRL = 16'h0000;
    localparam int STATUS = 16'h0004;
    localparam int IRQ_STATUS = 16'h0008;
    localparam int IRQ_MASK = 16'h000C;
    localparam int JOURNAL_COUNT = 16'h0010;
    localparam int LOST_COUNT = 16'h0014;
    localparam int JOURNAL = 16'h0800;
    localparam int MAP = 16'h2000;
    localparam int CH_CTRL = 16'h00;
    localparam int CH_POLL = 16'h04;
    localparam int CH_TIMEOUT = 16'h08;
    localparam int CH_POOL_LEN = 16'h0C;
    localparam int CH_STATUS = 16'h10;
    localparam int CH_PROGRAMS = 16'h14;
    localparam int COMMIT_IRQ = 32'h10;
    localparam int SPARE_MAP_WORD = 16'h3FFC;
    localparam int SPARE_MAP_VALUE = 32'h1234_0567;
    localparam realtime RESET_LENGTH = 640.0;

    // clocks and resets
    logic clk_core;
    logic clk_fl;
    logic pclk;
    logic rst_core_n;
    logic rst_fl_n;
    logic presetn;
    real core_period;
    real fl_period;
    real fl_offset;
    real pclk_period;

    // save DMA
    logic        dma_valid;
    logic        dma_ready;
    logic        dma_sop;
    logic [19:0] dma_lpn;
    logic [31:0] dma_data;
    logic        dma_rf_valid;
    logic [19:0] dma_rf_lpn;
    logic        dma_rf_ready;

    // configuration
    logic        apb_psel;
    logic        apb_penable;
    logic        apb_pwrite;
    logic [15:0] apb_paddr;
    logic [31:0] apb_pwdata;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        apb_irq;

    // flash
    logic [3:0] phy_ce_n [CHANNELS];
    logic       phy_cle [CHANNELS];
    logic       phy_ale [CHANNELS];
    logic       phy_we [CHANNELS];
    logic       phy_re [CHANNELS];
    logic [7:0] phy_dq_out [CHANNELS];
    logic [7:0] phy_dq_in [CHANNELS];
    logic       phy_dq_valid [CHANNELS];
    logic       phy_phase [CHANNELS];

    logic [79:0] scan_out;

    bbm_top dut (
        .clk_core      (clk_core),
        .clk_fl        (clk_fl),
        .pclk          (pclk),
        .rst_core_n    (rst_core_n),
        .rst_fl_n      (rst_fl_n),
        .presetn       (presetn),
        .dma_valid     (dma_valid),
        .dma_ready     (dma_ready),
        .dma_sop       (dma_sop),
        .dma_lpn       (dma_lpn),
        .dma_data      (dma_data),
        .dma_rf_valid  (dma_rf_valid),
        .dma_rf_lpn    (dma_rf_lpn),
        .dma_rf_ready  (dma_rf_ready),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .apb_irq       (apb_irq),
        .phy0_ce_n     (phy_ce_n[0]),
        .phy0_cle      (phy_cle[0]),
        .phy0_ale      (phy_ale[0]),
        .phy0_we       (phy_we[0]),
        .phy0_re       (phy_re[0]),
        .phy0_dq_out   (phy_dq_out[0]),
        .phy0_dq_in    (phy_dq_in[0]),
        .phy0_dq_valid (phy_dq_valid[0]),
        .phy0_phase    (phy_phase[0]),
        .phy1_ce_n     (phy_ce_n[1]),
        .phy1_cle      (phy_cle[1]),
        .phy1_ale      (phy_ale[1]),
        .phy1_we       (phy_we[1]),
        .phy1_re       (phy_re[1]),
        .phy1_dq_out   (phy_dq_out[1]),
        .phy1_dq_in    (phy_dq_in[1]),
        .phy1_dq_valid (phy_dq_valid[1]),
        .phy1_phase    (phy_phase[1]),
        .phy2_ce_n     (phy_ce_n[2]),
        .phy2_cle      (phy_cle[2]),
        .phy2_ale      (phy_ale[2]),
        .phy2_we       (phy_we[2]),
        .phy2_re       (phy_re[2]),
        .phy2_dq_out   (phy_dq_out[2]),
        .phy2_dq_in    (phy_dq_in[2]),
        .phy2_dq_valid (phy_dq_valid[2]),
        .phy2_phase    (phy_phase[2]),
        .phy3_ce_n     (phy_ce_n[3]),
        .phy3_cle      (phy_cle[3]),
        .phy3_ale      (phy_ale[3]),
        .phy3_we       (phy_we[3]),
        .phy3_re       (phy_re[3]),
        .phy3_dq_out   (phy_dq_out[3]),
        .phy3_dq_in    (phy_dq_in[3]),
        .phy3_dq_valid (phy_dq_valid[3]),
        .phy3_phase    (phy_phase[3]),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (80'h0),
        .scan_out      (scan_out)
    );

    dma_model u_dma (
        .clk      (clk_core),
        .rst_n    (rst_core_n),
        .valid    (dma_valid),
        .ready    (dma_ready),
        .sop      (dma_sop),
        .lpn      (dma_lpn),
        .data     (dma_data),
        .rf_valid (dma_rf_valid),
        .rf_lpn   (dma_rf_lpn),
        .rf_ready (dma_rf_ready)
    );

    for (genvar c = 0; c < CHANNELS; c++) begin : g_phy
        phy_model #(.CHANNEL(c)) u_phy (
            .clk        (clk_fl),
            .rst_core_n (rst_core_n),
            .rst_fl_n   (rst_fl_n),
            .ce_n       (phy_ce_n[c]),
            .cle        (phy_cle[c]),
            .ale        (phy_ale[c]),
            .we         (phy_we[c]),
            .re         (phy_re[c]),
            .dq_out     (phy_dq_out[c]),
            .dq_in      (phy_dq_in[c]),
            .dq_valid   (phy_dq_valid[c]),
            .phase      (phy_phase[c])
        );
    end

    // clocks
    initial begin
        int fl_ps;
        clk_core = 0;
        clk_fl = 0;
        pclk = 0;
        fl_offset = 3.7;
        pclk_period = 40.0;
        if (!$value$plusargs("period_ns=%f", core_period))
            core_period = 10.0;
        fl_period = 10.0;
        if ($value$plusargs("fl_ps=%d", fl_ps))
            fl_period = fl_ps / 1000.0;
        fork
            forever #(core_period / 2) clk_core = !clk_core;
            begin
                #(fl_offset);
                forever #(fl_period / 2) clk_fl = !clk_fl;
            end
            begin
                #(1.3);
                forever #(pclk_period / 2) pclk = !pclk;
            end
        join_none
    end

    // APB master
    bit apb_lock;
    int apb_presetn_cycles;

    always @(posedge pclk) begin
        apb_presetn_cycles = presetn ? 0 : apb_presetn_cycles + 1;
        if (checks_on && apb_presetn_cycles > 2 && (apb_pready || apb_irq))
            error("apb_pready or apb_irq is high while presetn is low");
    end

    task automatic apb_access(input bit write, input int address, input int value, output int rdata,
                              output bit slverr, output bit abandoned);
        int waited;
        while (apb_lock)
            @(posedge pclk);
        apb_lock = 1;
        apb_target = apb_region(address);
        apb_busy = 1;
        if (write && address == CTRL)
            ctrl_writing = 1;
        @(posedge pclk);
        apb_psel <= 1;
        apb_penable <= 0;
        apb_pwrite <= write;
        apb_paddr <= address[15:0];
        apb_pwdata <= value;
        @(posedge pclk);
        apb_penable <= 1;
        waited = 0;
        abandoned = 0;
        slverr = 0;
        rdata = 0;
        forever begin
            @(posedge pclk);
            if (!presetn) begin
                abandoned = 1;
                break;
            end
            if (apb_pready) begin
                rdata = apb_prdata;
                slverr = apb_pslverr;
                break;
            end
            waited++;
            if (waited == 400) begin
                error($sformatf("APB access to %04h not answered in 400 PCLK cycles", address));
                abandoned = 1;
                break;
            end
        end
        apb_psel <= 0;
        apb_penable <= 0;
        apb_lock = 0;
        apb_busy = 0;
        if (apb_target >= 0)
            apb_done_at[apb_target] = $realtime;
        if (write && address == CTRL) begin
            if (!slverr && !abandoned)
                ctrl_value = value & 32'h1F1;
            ctrl_writing = 0;
            ctrl_done_at = $realtime;
        end

        // the interval that the channel's next poll waits
        if (write && !slverr && !abandoned && address[15:14] == 2'b01 && address[11:0] == CH_POLL)
            poll_interval[address[13:12]] = value & 16'hFFFF;
    endtask

    task automatic apb_write(input int address, input int value);
        int rdata;
        bit slverr;
        bit abandoned;
        if (address == CTRL && value[0])
            save_enable_written = 1;
        apb_access(1, address, value, rdata, slverr, abandoned);
        if (slverr)
            error($sformatf("APB write of %08h to %04h refused", value, address));
        if (address == CTRL && !value[0])
            save_enable_written = 0;
    endtask

    task automatic apb_write_refused(input int address, input int value);
        int rdata;
        bit slverr;
        bit abandoned;
        apb_access(1, address, value, rdata, slverr, abandoned);
        if (!slverr)
            error($sformatf("APB write of %08h to %04h was not refused", value, address));
    endtask

    task automatic apb_read(input int address, output int value);
        bit slverr;
        bit abandoned;
        apb_access(0, address, 0, value, slverr, abandoned);
        if (slverr)
            error($sformatf("APB read of %04h refused", address));
    endtask

    function automatic int channel_address(int channel, int offset);
        return 16'h4000 + 16'h1000 * channel + offset;
    endfunction

    // journal records as read back
    record_t records[$];
    bit record_checked[int];
    bit monitor_on;
    bit monitor_active;
    int commits_checked;

    task automatic read_record(input int index, output record_t r);
        int first;
        int second;
        apb_read(JOURNAL + 8 * index + 4, second);
        apb_read(JOURNAL + 8 * index, first);
        r.logical = first & 12'hFFF;
        r.old_die = (first >> 12) & 2'h3;
        r.old_block = (first >> 14) & 12'hFFF;
        r.new_block = second & 12'hFFF;
        r.new_die = (second >> 12) & 2'h3;
        r.page = (second >> 14) & 8'hFF;
        r.committed = second[30];
        r.valid = second[31];
    endtask

    function automatic int find_program(int lpn, int die, int block);
        for (int i = programs.size() - 1; i >= 0; i--)
            if (programs[i].channel == (lpn & 3) && programs[i].die == die && programs[i].block == block
                && programs[i].page == page_of(lpn) && programs[i].lpn == lpn)
                return i;
        return -1;
    endfunction

    // a committed record needs every requested page of its range programmed with pass status in its spare
    function automatic void check_commit(int index);
        record_t r;
        int next_page;
        int lpn;
        int found;
        r = records[index];
        note($sformatf("record %0d committed: logical block %03h from page %0d", index, r.logical, r.page));
        next_page = 256;
        for (int i = index + 1; i < records.size(); i++)
            if (records[i].valid && records[i].logical == r.logical && records[i].page < next_page) begin
                next_page = records[i].page;
                break;
            end
        for (int p = r.page; p < next_page; p++) begin
            lpn = lpn_of(r.logical, p);
            foreach (dma_requested[i])
                if (dma_requested[i] == lpn)
                    error($sformatf("record %0d committed while LPN %05h is still requested", index, lpn));
            if (!requested_in_epoch(lpn))
                continue;
            found = find_program(lpn, r.new_die, r.new_block);
            if (found < 0 || programs[found].result != RESULT_PASS || !programs[found].delivered)
                error($sformatf("record %0d committed before LPN %05h was programmed in die %0d block %03h", index, lpn,
                                r.new_die, r.new_block));
        end
    endfunction

    function automatic bit requested_in_epoch(int lpn);
        foreach (requests[i])
            if (requests[i].lpn == lpn && requests[i].epoch == epoch)
                return 1;
        return 0;
    endfunction

    task automatic check_commits();
        int count;
        int written;
        record_t r;
        apb_read(JOURNAL_COUNT, count);
        written = count & 8'hFF;
        for (int i = 0; i < written; i++) begin
            if (i < records.size() && records[i].committed)
                continue;
            read_record(i, r);
            if (i >= records.size())
                records.push_back(r);
            else
                records[i] = r;
        end
        for (int i = 0; i < records.size(); i++)
            if (records[i].valid && records[i].committed && !record_checked.exists(i)) begin
                record_checked[i] = 1;
                commits_checked++;
                check_commit(i);
            end
    endtask

    task automatic commit_monitor();
        int value;
        forever begin
            @(posedge pclk);
            if (!monitor_on || !apb_irq || !presetn)
                continue;
            monitor_active = 1;
            apb_read(IRQ_STATUS, value);
            if (value & COMMIT_IRQ) begin
                apb_write(IRQ_STATUS, COMMIT_IRQ);
                check_commits();
            end
            monitor_active = 0;
        end
    endtask

    task automatic stop_monitor();
        monitor_on = 0;
        while (monitor_active)
            @(posedge pclk);
    endtask

    // configuration
    task automatic wait_ready();
        int value;
        for (int c = 0; c < CHANNELS; c++) begin
            int tries;
            tries = 0;
            forever begin
                apb_read(channel_address(c, CH_STATUS), value);
                if (value[8])
                    break;
                tries++;
                if (tries == 1000) begin
                    error($sformatf("channel %0d not ready", c));
                    $finish;
                end
                #(500.0);
            end
        end
        begin_quiet();
    endtask

    // the block has no work until the next page, reset or pool load, so every gate must close
    task automatic begin_quiet();
        quiet = 1;
        quiet_from = $realtime + 200.0;
    endtask

    task automatic check_reset_values(bit mask_written);
        int value;
        apb_read(CTRL, value);
        if (value != 0)
            error($sformatf("CTRL reads %08h after reset", value));
        if (!mask_written) begin
            apb_read(IRQ_MASK, value);
            if (value != 0)
                error($sformatf("IRQ_MASK reads %08h after reset", value));
        end
        apb_read(JOURNAL_COUNT, value);
        if (value != 0)
            error($sformatf("JOURNAL_COUNT reads %08h after reset", value));
        for (int c = 0; c < CHANNELS; c++) begin
            apb_read(channel_address(c, CH_CTRL), value);
            if (value != 0)
                error($sformatf("CH_CTRL of channel %0d reads %08h after reset", c, value));
            apb_read(channel_address(c, CH_POLL), value);
            if (value != 256)
                error($sformatf("CH_POLL of channel %0d reads %08h after reset", c, value));
            apb_read(channel_address(c, CH_TIMEOUT), value);
            if (value != 32'h00FFFF)
                error($sformatf("CH_TIMEOUT of channel %0d reads %08h after reset", c, value));
        end
    endtask

    // the entries of a range of stripes, or of every stripe
    task automatic load_map(int stripe = -1, int last_stripe = stripe);
        int done[int];
        foreach (map_logical[i]) begin
            int word;
            int low;
            int high;
            word = map_logical[i] >> 1;
            if (done.exists(word) || (stripe >= 0 && (map_logical[i] >> 4 < stripe || map_logical[i] >> 4 > last_stripe)))
                continue;
            done[word] = 1;
            low = initial_entry.exists(2 * word) ? initial_entry[2 * word] : 0;
            high = initial_entry.exists(2 * word + 1) ? initial_entry[2 * word + 1] : 0;
            apb_write(MAP + 4 * word, (high << 16) | low);
        end

        // the last word of the second map SRAM, which no page of a case reads
        apb_write(SPARE_MAP_WORD, SPARE_MAP_VALUE);
    endtask

    // a word at each power of two above a pool's list, which an address bit stuck in the pool SRAM
    // makes read as a word of the list
    function automatic int pool_marker(int channel, int bit_index);
        return ((bit_index & 3) << 12) | 12'hA00 | (channel << 4) | bit_index;
    endfunction

    task automatic configure(bit mask_written);
        check_reset_values(mask_written);
        quiet = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            if (test_name == "double_fail")
                for (int b = 0; b < 9; b++)
                    if ((1 << b) >= pool_die[pool_slice][c].size())
                        apb_write(channel_address(c, 16'h800 + 4 * (1 << b)), pool_marker(c, b));
            foreach (pool_die[pool_slice][c][i])
                apb_write(channel_address(c, 16'h800 + 4 * i), (pool_die[pool_slice][c][i] << 12)
                          | pool_block[pool_slice][c][i]);
            apb_write(channel_address(c, CH_POOL_LEN), pool_die[pool_slice][c].size());
            apb_write(channel_address(c, CH_POLL), config_value[CFG_POLL]);
            apb_write(channel_address(c, CH_TIMEOUT), config_value[CFG_TIMEOUT]);
            apb_write(channel_address(c, CH_CTRL), 1);
        end
        apb_write(IRQ_MASK, COMMIT_IRQ);
        apb_write(CTRL, 1);
    endtask

    // resets
    int pass_base[CHANNELS];

    task automatic assert_resets(bit core, bit fl, bit apb);
        stop_monitor();
        #(1.0);
        note($sformatf("reset core %0d flash %0d apb %0d", core, fl, apb));
        if (core || fl)
            reset_count++;
        if (core) begin
            rst_core_n = 0;
            save_enable_written = 0;
            ctrl_value = 0;
            for (int c = 0; c < CHANNELS; c++)
                poll_interval[c] = 256;
            epoch++;
            pool_slice = epoch;
            dma_new = stream[epoch];
            dma_abort = 1;
            accepted_in_epoch.delete();
            for (int c = 0; c < CHANNELS; c++)
                pass_base[c] = pass_count[c];
            records.delete();
            record_checked.delete();
            commits_checked = 0;
        end
        if (fl)
            rst_fl_n = 0;
        if (apb)
            presetn = 0;
    endtask

    task automatic release_on_phase(int phase_wanted);
        if (phase_wanted >= 0) begin
            @(posedge clk_fl iff phy_phase[0] == phase_wanted);
            #(1.0);
        end
    endtask

    task automatic pulse_resets(bit core, bit fl, bit apb, int phase_wanted = -1);
        assert_resets(core, fl, apb);
        #(RESET_LENGTH);
        release_on_phase(phase_wanted);
        if (core)
            rst_core_n = 1;
        if (fl)
            rst_fl_n = 1;
        if (apb)
            presetn = 1;
    endtask

    // a channel that still resets its dies is not idle, so a CH_POLL write is refused until it is ready
    task automatic check_poll_refused();
        int rdata;
        int value;
        bit slverr;
        bit abandoned;
        for (int c = 0; c < CHANNELS; c++) begin
            apb_access(1, channel_address(c, CH_POLL), 256, rdata, slverr, abandoned);
            if (slverr || abandoned)
                continue;
            apb_read(channel_address(c, CH_STATUS), value);
            if (!value[8])
                error($sformatf("CH_POLL write of channel %0d taken while the channel resets its dies", c));
        end
    endtask

    // an access in the first PCLK cycle after rst_core_n ends either takes effect or is refused
    task automatic recover_core(bit first_access = 1, int map_stripe = -1, int map_last = map_stripe);
        int rdata;
        int value;
        bit slverr;
        bit abandoned;
        slverr = 1;
        if (first_access)
            apb_access(1, IRQ_MASK, COMMIT_IRQ, rdata, slverr, abandoned);
        check_poll_refused();
        wait_ready();
        apb_read(IRQ_MASK, value);
        if (value != (slverr ? 0 : COMMIT_IRQ))
            error($sformatf("IRQ_MASK reads %08h after a first write with pslverr %0d", value, slverr));
        if (value != 0)
            apb_write(IRQ_MASK, 0);
        if (map_stripe >= 0)
            load_map(map_stripe, map_last);
        configure(0);
        monitor_on = 1;
    endtask

    task automatic recover_fl();
        int value;
        apb_read(channel_address(0, CH_STATUS), value);
        monitor_on = 1;
    endtask

    task automatic wait_pages(int count);
        int start;
        start = dma_pages;
        wait (dma_pages >= start + count);
    endtask

    task automatic wait_core_cycles(int count);
        repeat (count) @(posedge clk_core);
    endtask

    task automatic wait_fl_cycles(int count);
        repeat (count) @(posedge clk_fl);
    endtask

    task automatic wait_result(int lpn);
        forever begin
            foreach (programs[i])
                if (programs[i].lpn == lpn && programs[i].epoch == epoch && programs[i].delivered)
                    return;
            @(posedge clk_core);
        end
    endtask

    // journal records that follow a CLK_FL reset alone
    int journal_mark[$];
    realtime fl_release[$];

    task automatic mark_journal();
        int value;
        apb_read(JOURNAL_COUNT, value);
        journal_mark.push_back(value & 8'hFF);
    endtask

    task automatic pulse_fl_marked(int phase_wanted);
        pulse_resets(0, 1, 0, phase_wanted);
        fl_release.push_back($realtime);
    endtask

    // a reset fails its open pages at once and they are reported oldest first, so within a channel
    // the records written after a reset's mark follow the order in which the link took their pages
    function automatic void check_reset_order();
        for (int n = 0; n < fl_release.size() && n < journal_mark.size(); n++) begin
            realtime last_taken[CHANNELS];
            int last_lpn[CHANNELS];
            int last_record;
            for (int c = 0; c < CHANNELS; c++) begin
                last_taken[c] = -1.0;
                last_lpn[c] = 0;
            end
            last_record = n + 1 < journal_mark.size() ? journal_mark[n + 1] : records.size();
            for (int i = journal_mark[n]; i < last_record && i < records.size(); i++) begin
                int c;
                int lpn;
                realtime taken;
                c = records[i].logical & 3;
                lpn = lpn_of(records[i].logical, records[i].page);
                // the page as taken before the release, since a requested page returns after its record
                taken = -1.0;
                foreach (accepts[k])
                    if (accepts[k].lpn == lpn && accepts[k].epoch == epoch && accepts[k].at < fl_release[n])
                        taken = accepts[k].at;
                if (taken < 0.0)
                    error($sformatf("record %0d after the CLK_FL reset at %0.0f ns is for LPN %05h, which was not taken before it",
                                    i, fl_release[n], lpn));
                else if (taken < last_taken[c])
                    error($sformatf("record %0d for LPN %05h follows the record for LPN %05h of channel %0d, which the link took later",
                                    i, lpn, last_lpn[c], c));
                else begin
                    last_taken[c] = taken;
                    last_lpn[c] = lpn;
                end
            end
        end
    endfunction

    // end of a save
    task automatic wait_done();
        int value;
        forever begin
            wait (dma_new.size() == 0 && dma_requested.size() == 0 && !dma_busy);
            #(2000.0);
            apb_read(STATUS, value);
            if (!value[4] && dma_new.size() == 0 && dma_requested.size() == 0 && !dma_busy)
                break;
        end
        begin_quiet();
        #(5000.0);
        stop_monitor();
        check_commits();
    endtask

    // checks against the journal, the map and the programs, for the last epoch
    int chain_die[int];
    int chain_block[int];

    task automatic check_generic(int expected_records);
        int count;
        int value;
        int dead[CHANNELS];
        bit used[CHANNELS][$];
        bit lost_allowed;
        bit seen[int];
        int map_words[int];
        record_t r;

        apb_read(JOURNAL_COUNT, count);
        if ((count & 8'hFF) != ((count >> 8) & 8'hFF))
            error($sformatf("JOURNAL_COUNT %04h: not every record committed", count & 16'hFFFF));
        if (expected_records >= 0 && (count & 8'hFF) != expected_records)
            error($sformatf("%0d records written, %0d expected", count & 8'hFF, expected_records));
        if (commits_checked != (count & 8'hFF))
            error($sformatf("%0d records written, %0d seen committed through the commit interrupt", count & 8'hFF,
                            commits_checked));
        records.delete();
        for (int i = 0; i < (count & 8'hFF); i++) begin
            read_record(i, r);
            records.push_back(r);
            if (!r.valid || !r.committed)
                error($sformatf("record %0d reads V %0d C %0d", i, r.valid, r.committed));
        end
        apb_read(STATUS, value);
        lost_allowed = value[1:0] != 0;
        for (int c = 0; c < CHANNELS; c++) begin
            apb_read(channel_address(c, CH_STATUS), value);
            dead[c] = value & 4'hF;
            for (int i = 0; i < pool_die[pool_slice][c].size(); i++)
                used[c].push_back(0);
        end

        // each record takes the least-worn live spare of the failing die, else of another die
        chain_die.delete();
        chain_block.delete();
        foreach (records[i]) begin
            int c;
            int logical;
            int choice;
            logical = records[i].logical;
            c = logical & 3;
            if (!chain_die.exists(logical)) begin
                chain_die[logical] = initial_entry.exists(logical) ? (initial_entry[logical] >> 12) & 3 : -1;
                chain_block[logical] = initial_entry.exists(logical) ? initial_entry[logical] & 12'hFFF : -1;
            end
            if (records[i].old_die != chain_die[logical] || records[i].old_block != chain_block[logical])
                error($sformatf("record %0d: logical block %03h was in die %0d block %03h, the record says die %0d block %03h",
                                i, logical, chain_die[logical], chain_block[logical], records[i].old_die,
                                records[i].old_block));
            choice = -1;
            foreach (used[c][k])
                if (!used[c][k] && !dead[c][pool_die[pool_slice][c][k]] && pool_die[pool_slice][c][k] == records[i].old_die) begin
                    choice = k;
                    break;
                end
            if (choice < 0)
                foreach (used[c][k])
                    if (!used[c][k] && !dead[c][pool_die[pool_slice][c][k]]) begin
                        choice = k;
                        break;
                    end
            if (choice < 0)
                error($sformatf("record %0d has a spare where the pool holds none", i));
            else begin
                used[c][choice] = 1;
                if (records[i].new_die != pool_die[pool_slice][c][choice]
                    || records[i].new_block != pool_block[pool_slice][c][choice])
                    error($sformatf("record %0d takes die %0d block %03h, the pool gives die %0d block %03h", i,
                                    records[i].new_die, records[i].new_block, pool_die[pool_slice][c][choice],
                                    pool_block[pool_slice][c][choice]));
            end
            chain_die[logical] = records[i].new_die;
            chain_block[logical] = records[i].new_block;
        end

        // the map holds the end of each chain, and every page taken sits in its segment's block
        foreach (accepts[i]) begin
            int lpn;
            int logical;
            int die;
            int block;
            int entry;
            int found;
            if (accepts[i].epoch != epoch || seen.exists(accepts[i].lpn))
                continue;
            lpn = accepts[i].lpn;
            seen[lpn] = 1;
            logical = logical_of(lpn);
            if (!map_words.exists(logical >> 1)) begin
                apb_read(MAP + 4 * (logical >> 1), value);
                map_words[logical >> 1] = value;
            end
            value = map_words[logical >> 1];
            entry = logical[0] ? (value >> 16) & 16'hFFFF : value & 16'hFFFF;
            if (!entry[15]) begin
                if (!(entry[14] && lost_allowed) && deterministic == 0)
                    error($sformatf("map entry of logical block %03h reads %04h", logical, entry));
                continue;
            end
            die = initial_entry[logical] >> 12 & 3;
            block = initial_entry[logical] & 12'hFFF;
            foreach (records[k])
                if (records[k].logical == logical && records[k].page <= page_of(lpn)) begin
                    die = records[k].new_die;
                    block = records[k].new_block;
                end
            if (chain_die.exists(logical)
                && (entry[13:12] != chain_die[logical] || entry[11:0] != chain_block[logical] || !entry[14]))
                error($sformatf("map entry of logical block %03h reads %04h after its records", logical, entry));
            if (!chain_die.exists(logical) && entry != initial_entry[logical])
                error($sformatf("map entry of logical block %03h reads %04h without a record", logical, entry));
            found = find_program(lpn, die, block);
            if (found < 0)
                error($sformatf("LPN %05h never programmed into die %0d block %03h", lpn, die, block));
            else if (programs[found].result != RESULT_PASS || !programs[found].delivered || !programs[found].data_ok)
                error($sformatf("LPN %05h in die %0d block %03h has result %0d, read %0d", lpn, die, block,
                                programs[found].result, programs[found].delivered));
        end
    endtask

    // pages that a lost redirect cancels inside a partition are not counted, so the model's count of
    // every later page is a ceiling, and the pages taken well after the fail was read are a floor.
    task automatic check_lost_count(int ceiling);
        int value;
        int floor;
        floor = 0;
        foreach (expect_map[logical]) begin
            int entry;
            int key;
            entry = expect_map[logical];
            if (entry[15] || !entry[14])
                continue;
            key = block_key(logical & 3, entry[13:12], entry[11:0]);
            if (!block_fail_time.exists(key)) begin
                error($sformatf("logical block %03h is lost but its block never failed", logical));
                continue;
            end
            floor++;
            foreach (accepts[i])
                if (logical_of(accepts[i].lpn) == logical && accepts[i].at > block_fail_time[key] + 1000.0)
                    floor++;
        end
        apb_read(LOST_COUNT, value);
        if (value < floor || value > ceiling)
            error($sformatf("LOST_COUNT reads %0d, expected %0d to %0d", value, floor, ceiling));
    endtask

    // checks against the reference model's expected results
    task automatic check_expected();
        int value;
        int expected_by_die[CHANNELS * DIES][$];
        int read_by_die[CHANNELS * DIES][$];
        int done[int];

        foreach (expect_map[logical]) begin
            int entry;
            int expected;
            apb_read(MAP + 4 * (logical >> 1), value);
            entry = logical[0] ? (value >> 16) & 16'hFFFF : value & 16'hFFFF;
            expected = expect_map[logical];
            if (entry != expected)
                error($sformatf("map entry of logical block %03h reads %04h, the model gives %04h", logical, entry,
                                expected));
        end

        // records of different dies may be written in either order
        foreach (expect_journal_index[i])
            expected_by_die[((expect_journal_word0[i] & 3) << 2) | ((expect_journal_word0[i] >> 12) & 3)].push_back(i);
        foreach (records[i])
            read_by_die[((records[i].logical & 3) << 2) | records[i].old_die].push_back(i);
        for (int c = 0; c < CHANNELS * DIES; c++) begin
            if (expected_by_die[c].size() != read_by_die[c].size())
                error($sformatf("channel %0d die %0d has %0d records, the model gives %0d", c >> 2, c & 3,
                                read_by_die[c].size(), expected_by_die[c].size()));
            else
                foreach (expected_by_die[c][k]) begin
                    int e;
                    int first;
                    int second;
                    record_t r;
                    e = expected_by_die[c][k];
                    r = records[read_by_die[c][k]];
                    first = (r.old_block << 14) | (r.old_die << 12) | r.logical;
                    second = (r.valid << 31) | (r.committed << 30) | (r.page << 14) | (r.new_die << 12) | r.new_block;
                    if (first != expect_journal_word0[e] || second != expect_journal_word1[e])
                        error($sformatf("record %0d reads %08h %08h, the model gives %08h %08h", read_by_die[c][k],
                                        first, second, expect_journal_word0[e], expect_journal_word1[e]));
                end
        end

        // the monitor clears the commit interrupt during the save
        foreach (expect_regs[i]) begin
            int mask;
            mask = expect_regs[i].mask;
            if (expect_regs[i].address == IRQ_STATUS)
                mask = mask & ~COMMIT_IRQ;
            if (expect_regs[i].address == LOST_COUNT) begin
                check_lost_count(expect_regs[i].value);
                continue;
            end
            apb_read(expect_regs[i].address, value);
            if ((value & mask) != (expect_regs[i].value & mask))
                error($sformatf("register %04h reads %08h, the model gives %08h under mask %08h",
                                expect_regs[i].address, value, expect_regs[i].value, mask));
        end

        foreach (expect_places[i]) begin
            int lpn;
            int found;
            lpn = expect_places[i].lpn;
            if (done.exists(lpn))
                continue;
            done[lpn] = 1;
            if (expect_places[i].kind == PLACED) begin
                found = find_program(lpn, expect_places[i].die, expect_places[i].block);
                if (found < 0 || programs[found].result != RESULT_PASS || !programs[found].delivered)
                    error($sformatf("LPN %05h is not programmed with pass status in die %0d block %03h", lpn,
                                    expect_places[i].die, expect_places[i].block));
            end
            if (expect_places[i].kind == UNMAPPED)
                foreach (programs[k])
                    if (programs[k].lpn == lpn)
                        error($sformatf("unmapped LPN %05h programmed into die %0d block %03h", lpn, programs[k].die,
                                        programs[k].block));
        end

        for (int c = 0; c < CHANNELS; c++) begin
            apb_read(channel_address(c, CH_PROGRAMS), value);
            if ((value & 24'hFFFFFF) != pass_count[c] - pass_base[c])
                error($sformatf("CH_PROGRAMS of channel %0d reads %0d, %0d passes were read from its dies", c,
                                value & 24'hFFFFFF, pass_count[c] - pass_base[c]));
        end
    endtask

    // the interrupt line follows IRQ_STATUS under IRQ_MASK, and a write of ones clears it
    task automatic check_interrupt();
        int value;
        apb_write(IRQ_MASK, 32'h1F);
        wait_core_cycles(40);
        apb_read(IRQ_STATUS, value);
        wait_core_cycles(40);
        if (apb_irq != ((value & 32'h1F) != 0))
            error($sformatf("apb_irq is %0d with IRQ_STATUS %02h", apb_irq, value));
        apb_write(IRQ_STATUS, value);
        apb_read(IRQ_STATUS, value);
        if ((value & 32'h1F) != 0)
            error($sformatf("IRQ_STATUS reads %02h after it was cleared", value));
        wait_core_cycles(40);
        if (apb_irq)
            error("apb_irq stays high after IRQ_STATUS was cleared");
    endtask

    // register access rules during a save
    task automatic check_register_rules();
        int value;
        int old_word;
        bit slverr;
        bit abandoned;
        apb_access(0, 16'h0400, 0, value, slverr, abandoned);
        if (!slverr)
            error("a read of 0400h, outside the register map, was not refused");
        apb_read(MAP, old_word);
        apb_write_refused(MAP, ~old_word);
        apb_read(MAP, value);
        if (value != old_word)
            error("a refused map write changed the map");
        apb_write_refused(JOURNAL, 0);
        apb_write_refused(channel_address(1, 16'h800), 0);
        apb_write_refused(channel_address(2, CH_POLL), 17);
        apb_read(channel_address(2, CH_POLL), value);
        if (value != config_value[CFG_POLL])
            error("a refused CH_POLL write changed it");
        apb_write(CTRL, 32'hFFFFFFFF);
        apb_read(CTRL, value);
        if (value != 32'h1F1)
            error($sformatf("CTRL reads %08h after a write of ones", value));
        apb_write(CTRL, 1);

        // reads are served during a save
        apb_read(SPARE_MAP_WORD, value);
        if (value != SPARE_MAP_VALUE)
            error($sformatf("map word %04h reads %08h, %08h was loaded", SPARE_MAP_WORD, value, SPARE_MAP_VALUE));
        for (int c = 0; c < CHANNELS; c++)
            foreach (pool_die[pool_slice][c][i]) begin
                apb_read(channel_address(c, 16'h800 + 4 * i), value);
                if (value != ((pool_die[pool_slice][c][i] << 12) | pool_block[pool_slice][c][i]))
                    error($sformatf("spare pool word %0d of channel %0d reads %08h", i, c, value));
            end
        for (int c = 0; c < CHANNELS; c++)
            for (int b = 0; b < 9; b++)
                if ((1 << b) >= pool_die[pool_slice][c].size()) begin
                    apb_read(channel_address(c, 16'h800 + 4 * (1 << b)), value);
                    if (value != pool_marker(c, b))
                        error($sformatf("spare pool word %0d of channel %0d reads %08h, %08h was loaded", 1 << b, c,
                                        value, pool_marker(c, b)));
                end

        // unlisted channel offsets read zero and ignore writes, and read-only registers ignore writes
        apb_write(channel_address(3, 16'h1C), 32'hFFFFFFFF);
        apb_write(channel_address(3, 16'hFC), 32'hFFFFFFFF);
        apb_write(channel_address(3, CH_STATUS), 32'hFFFFFFFF);
        apb_read(channel_address(3, 16'h1C), value);
        if (value != 0)
            error($sformatf("unlisted channel offset 1Ch reads %08h", value));
        apb_read(channel_address(3, 16'hFC), value);
        if (value != 0)
            error($sformatf("unlisted channel offset FCh reads %08h", value));
        apb_read(channel_address(3, CH_CTRL), value);
        if (value != 1)
            error($sformatf("CH_CTRL of channel 3 reads %08h after writes to other offsets", value));
    endtask

    // rate
    task automatic report_rate();
        case (config_value[CFG_RATE_CHECK])
            RATE_SAVE: begin
                if (!rate_measured)
                    error("the steady window was never completed");
                else
                    $display("FIGURE save_rate_pct %0.1f", rate_pct);
            end
            RATE_BELOW: begin
                $display("FIGURE nocache_rate_pct %0.1f", rate_pct);
                if (!rate_measured || rate_pct >= 95.0)
                    error("one page a die reaches the full rate, so the die model does not need two");
            end
            RATE_REMAP: begin
                $display("FIGURE remap_rate_pct %0.1f", rate_pct);
                if (!rate_measured || rate_pct < 90.0)
                    error("the rate after a remap to the failing die is below 90%");
            end
            default: ;
        endcase
    endtask

    // tests
    task automatic start_save(int map_stripe = -1);
        #(RESET_LENGTH + 160.0);
        rst_core_n = 1;
        rst_fl_n = 1;
        presetn = 1;
        check_poll_refused();
        wait_ready();
        load_map(map_stripe);
        configure(0);
        if (config_value[CFG_SILENT] != 0 || test_name == "silent_die") begin
            silent_channel = config_value[CFG_SILENT] >> 2;
            silent_die = config_value[CFG_SILENT] & 3;
            silent_active = 1;
        end
        monitor_on = 1;
    endtask

    // After each fail, a write to the read-only CH_STATUS and, in double_fail, a CH_POOL_LEN write of its
    // own value must leave the pool's order as it was, so the journal checks see any spare offered twice.
    bit fail_writes_on;

    task automatic fail_writes();
        forever begin
            while (fail_writes_on && failed_channels.size() != 0) begin
                int channel;
                int length;
                int value;
                channel = failed_channels.pop_front();
                apb_write(channel_address(channel, CH_STATUS), 32'hFFFFFFFF);
                if (test_name != "double_fail")
                    continue;
                apb_read(channel_address(channel, CH_POOL_LEN), length);
                apb_write_refused(channel_address(channel, CH_POOL_LEN), length);
                apb_read(channel_address(channel, CH_POOL_LEN), value);
                if (value != length)
                    error($sformatf("CH_POOL_LEN of channel %0d reads %0d after a refused write of %0d", channel,
                                    value, length));
            end
            @(channel_failed);
        end
    endtask

    task automatic start_fail_writes();
        failed_channels.delete();
        fail_writes_on = 1;
    endtask

    // blocks remapped and lost by the save, from the journal and the map
    task automatic report_remaps();
        int value;
        int lost;
        int map_words[int];
        apb_read(JOURNAL_COUNT, value);
        $display("FIGURE remaps %0d", value & 8'hFF);
        lost = 0;
        foreach (initial_entry[logical]) begin
            int entry;
            if (!map_words.exists(logical >> 1)) begin
                apb_read(MAP + 4 * (logical >> 1), value);
                map_words[logical >> 1] = value;
            end
            entry = logical[0] ? (map_words[logical >> 1] >> 16) & 16'hFFFF : map_words[logical >> 1] & 16'hFFFF;
            if (!entry[15] && entry[14])
                lost++;
        end
        $display("FIGURE lost_blocks %0d", lost);
    endtask

    // A case with a save limit fails a save that has not ended by then. The limit replaces the
    // watchdog's 400 us without progress, so that a hung save is judged by the case's own bound.
    bit save_ended;

    task automatic limit_save();
        int limit_us;
        limit_us = config_value[CFG_SAVE_LIMIT_US];
        save_ended = 0;
        if (limit_us == 0)
            return;
        fork
            begin
                #(limit_us * 1000.0);
                if (!save_ended) begin
                    error($sformatf("the save did not end within %0d us of CTRL.SAVE_EN", limit_us));
                    stop_monitor();
                    report_remaps();
                    dump_state();
                    $finish;
                end
            end
        join_none
    endtask

    task automatic run_model_case();
        start_save();
        limit_save();
        start_fail_writes();
        if (test_name == "double_fail")
            check_register_rules();
        dma_new = stream[0];
        wait_done();
        save_ended = 1;
        check_generic(-1);
        check_expected();
        check_interrupt();
        report_rate();
        if (config_value[CFG_SAVE_LIMIT_US] != 0)
            report_remaps();
    endtask

    task automatic run_reset_core();
        start_save();
        dma_new = stream[0];

        // rst_core_n in each cycle after a page's last word, while its half crosses to CLK_FL
        for (int k = 0; k < 8; k++) begin
            wait_pages(3 + k % 3);
            wait (dma_pages_done > 0);
            begin
                int done;
                done = dma_pages_done;
                wait (dma_pages_done != done);
            end
            @(posedge clk_core);
            wait_core_cycles(k);
            pulse_resets(1, 0, 0);
            recover_core();
        end

        // mid-traffic at a random moment
        wait_pages(6);
        #($urandom_range(3000));
        pulse_resets(1, 0, 0);
        recover_core();

        // while a die is programming a page whose status would be a fail
        wait (slow_in_array);
        #(2000.0);
        pulse_resets(1, 0, 0);
        recover_core();

        while (dma_new.size() > 24)
            void'(dma_new.pop_back());
        wait_done();
        check_generic(0);
        check_interrupt();

        // A last save sends one page to each of dies 0 and 1 of channel 2, and both fail at about the
        // same time. The first spare taken leaves the pool scanning a long list, so the second fail waits
        // for its report while the flash side is idle, and with ENABLE clear a CH_POLL write must still be
        // refused.
        pulse_resets(1, 0, 0);
        recover_core();
        wait (dma_new.size() == 0);
        apb_write(channel_address(2, CH_CTRL), 0);
        while (channel_fails(2) < 2)
            @(channel_failed);
        check_poll_held(2);
        apb_write(channel_address(2, CH_CTRL), 1);
        wait_done();
        check_generic(2);
    endtask

    function automatic int channel_fails(int channel);
        int count;
        count = 0;
        foreach (programs[i])
            if (programs[i].channel == channel && programs[i].epoch == epoch && programs[i].delivered
                && programs[i].result == RESULT_FAIL)
                count++;
        return count;
    endfunction

    // a channel with a fail that still waits for its report is not idle
    task automatic check_poll_held(int channel);
        int rdata;
        int value;
        bit slverr;
        bit abandoned;
        apb_access(1, channel_address(channel, CH_POLL), 512, rdata, slverr, abandoned);
        apb_read(channel_address(channel, CH_POLL), value);
        if (!slverr || value != config_value[CFG_POLL])
            error($sformatf("CH_POLL write of channel %0d taken while a fail waits for its report", channel));
    endtask

    task automatic run_reset_fl();
        int delivered;
        start_save(0);
        dma_new = stream[0];

        // the case opens with three pages on each of dies 1 and 2, so once page 1 of die 1 has passed
        // on channel 1, page 2 of die 1 is older than page 1 of die 2 and was taken with more pages open
        wait_result(lpn_of(12'h005, 1));
        #(1000.0);
        mark_journal();
        pulse_fl_marked(0);
        recover_fl();

        // mid-traffic, released with phy_phase low
        wait_pages(40);
        #($urandom_range(3000));
        mark_journal();
        pulse_fl_marked(0);
        recover_fl();

        // in each cycle after a status byte, while it crosses to CLK_CORE, released in both phases
        dma_gap_cycles = 2500;
        for (int k = 0; k < 8; k++) begin
            wait_pages(2);
            mark_journal();
            delivered = results_delivered;
            wait (results_delivered != delivered);
            @(posedge clk_fl);
            wait_fl_cycles(k);
            pulse_fl_marked(k % 2);
            recover_fl();
        end
        dma_gap_cycles = 0;
        while (dma_new.size() > 24)
            void'(dma_new.pop_back());
        wait_done();
        check_generic(-1);
        check_reset_order();
        check_interrupt();

        // A second save on stripe 1 opens channel 0 with three pages of die 2 and four of die 3, so that
        // the fourth of die 3 takes the last entry of its group. Once the second page of die 2 has passed
        // and its entry is released, rst_fl_n fails the third of die 2 together with the younger fourth
        // of die 3.
        pulse_resets(1, 0, 0);
        recover_core(1, 1);
        journal_mark.delete();
        fl_release.delete();
        wait_result(lpn_of(12'h018, 1));
        #(1000.0);
        mark_journal();
        pulse_fl_marked(0);
        recover_fl();
        wait_done();
        check_generic(-1);
        check_reset_order();

        for (int save = 2; save < config_value[CFG_EPOCHS]; save++)
            run_record_save();
    endtask

    task automatic run_reset_mix();
        int value;
        start_save();
        dma_new = stream[0];

        // presetn in each PCLK cycle of an access, with an access in the first cycle after it
        for (int k = 0; k < 8; k++) begin
            int rdata;
            bit slverr;
            bit abandoned;
            int written;
            wait_pages(1);
            stop_monitor();
            written = k % 2 ? COMMIT_IRQ | 1 : COMMIT_IRQ;
            fork
                apb_access(1, IRQ_MASK, written, rdata, slverr, abandoned);
                begin
                    @(posedge pclk iff apb_psel);
                    repeat (k) @(posedge pclk);
                    pulse_resets(0, 0, 1);
                end
            join
            apb_read(IRQ_MASK, value);
            if (value != written && value != COMMIT_IRQ && value != (COMMIT_IRQ | 1))
                error($sformatf("IRQ_MASK reads %08h after presetn cut its write", value));
            apb_write(IRQ_MASK, COMMIT_IRQ);
            monitor_on = 1;
        end

        // rst_core_n and rst_fl_n together
        wait_pages(10);
        #($urandom_range(5000));
        pulse_resets(1, 1, 0, 1);
        recover_core();

        // all three together
        wait_pages(10);
        #($urandom_range(5000));
        pulse_resets(1, 1, 1, 0);
        recover_core();

        // rst_fl_n alone, released with phy_phase high
        wait_pages(10);
        #($urandom_range(5000));
        pulse_resets(0, 1, 0, 1);
        recover_fl();

        // rst_core_n alone
        wait_pages(10);
        #($urandom_range(5000));
        pulse_resets(1, 0, 0);
        recover_core();

        while (dma_new.size() > 32)
            void'(dma_new.pop_back());
        wait_done();
        check_generic(1);
        check_interrupt();
    endtask

    `include "tb/test_status_busy.sv"

    // register dump for a run that stopped
    task automatic dump_state();
        int value;
        stop_monitor();
        $display("link: %0d pages taken, %0d new and %0d requested waiting, first %05h", dma_pages, dma_new.size(),
                 dma_requested.size(), dma_requested.size() != 0 ? dma_requested[0] : dma_new.size() != 0 ? dma_new[0] : 0);
        apb_read(STATUS, value);
        $display("STATUS %08h", value);
        apb_read(JOURNAL_COUNT, value);
        $display("JOURNAL_COUNT %08h", value);
        for (int i = 0; i < (value & 8'hFF) && i < 16; i++) begin
            record_t r;
            read_record(i, r);
            $display("record %0d: logical block %03h die %0d block %03h to die %0d block %03h from page %0d, V %0d C %0d",
                     i, r.logical, r.old_die, r.old_block, r.new_die, r.new_block, r.page, r.valid, r.committed);
        end
        for (int c = 0; c < CHANNELS; c++) begin
            apb_read(channel_address(c, CH_STATUS), value);
            $display("channel %0d CH_STATUS %08h", c, value);
            apb_read(channel_address(c, CH_PROGRAMS), value);
            $display("channel %0d CH_PROGRAMS %0d, %0d passes read", c, value, pass_count[c]);
            apb_read(channel_address(c, 16'h18), value);
            $display("channel %0d CH_FAILS %0d", c, value);
        end
    endtask

    // watchdog
    initial begin
        int limit_us;
        if (!$value$plusargs("watchdog_us=%d", limit_us))
            limit_us = 6000;
        fork
            begin
                #(limit_us * 1000.0);
                error($sformatf("watchdog: the run did not end in %0d us", limit_us));
                dump_state();
                $finish;
            end
            forever begin
                #(50000.0);
                if (checks_on && config_value[CFG_SAVE_LIMIT_US] == 0 && $realtime - last_activity > 400000.0) begin
                    error("watchdog: no page taken, requested or programmed for 400 us");
                    dump_state();
                    $finish;
                end
            end
        join_none
    end

    initial begin
        clear_state();
        rst_core_n = 0;
        rst_fl_n = 0;
        presetn = 0;
        apb_psel = 0;
        apb_penable = 0;
        apb_pwrite = 0;
        apb_paddr = 0;
        apb_pwdata = 0;
        apb_lock = 0;
        apb_presetn_cycles = 0;
        monitor_on = 0;
        monitor_active = 0;
        commits_checked = 0;
        for (int c = 0; c < CHANNELS; c++)
            pass_base[c] = 0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        trace = $test$plusargs("trace");
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        void'($urandom(seed));
        crc_init();
        load_case({"tests/cases/", test_name, ".hex"});
        program_time = config_value[CFG_PROGRAM_TIME];
        fast_fail_time = config_value[CFG_FAST_FAIL_TIME];
        nocache = config_value[CFG_NOCACHE] != 0;
        config_value[CFG_WITHDRAW_MAX] = config_value[CFG_WITHDRAW_MAX] == 0 ? 15 : config_value[CFG_WITHDRAW_MAX];
        #(100.0);
        checks_on = 1;
        fail_writes_on = 0;
        fork
            commit_monitor();
            fail_writes();
        join_none
        case (test_name)
            "workload": run_workload();
            "reset_core": run_reset_core();
            "reset_fl": run_reset_fl();
            "reset_mix": run_reset_mix();
            default: run_model_case();
        endcase
        $display("%0d pages taken, %0d requested, %0d withdrawals, %0d programs, %0d records", dma_pages,
                 requests.size(), dma_withdrawals, programs.size(), records.size());
        if (test_name == "withdraw" && dma_withdrawals < 4)
            error($sformatf("only %0d withdrawals in the run", dma_withdrawals));
        if (errors == 0)
            $display("BENCH PASS");
        $finish;
    end

    `include "tb/record_reset.sv"
endmodule
