    // STATUS.BUSY is a page in flight or a record not committed, and nothing else

    task automatic expect_not_busy(string when);
        int value;
        apb_read(STATUS, value);
        if (value != 0)
            error($sformatf("STATUS reads %08h %s", value, when));
    endtask

    // a channel still resetting its dies makes the read of STATUS that follows a test of that time
    task automatic expect_not_busy_in_die_reset();
        int value;
        wait_core_cycles(20);
        apb_read(channel_address(0, CH_STATUS), value);
        if (value[8])
            error("channel 0 is ready 20 cycles after rst_core_n, before the STATUS check");
        expect_not_busy("while the channels reset their dies");
    endtask

    function automatic int pages_without_status();
        int count;
        count = 0;
        foreach (accepts[i]) begin
            bit found;
            if (accepts[i].epoch != epoch)
                continue;
            found = 0;
            foreach (programs[k])
                if (programs[k].lpn == accepts[i].lpn && programs[k].epoch == epoch && programs[k].delivered)
                    found = 1;
            if (!found)
                count++;
        end
        return count;
    endfunction

    // the sustained save, with the STATUS.BUSY checks before it, after its last page and after rst_core_n
    task automatic run_workload();
        int value;
        int pool_word;
        int tries;

        #(RESET_LENGTH + 160.0);
        rst_core_n = 1;
        rst_fl_n = 1;
        presetn = 1;
        expect_not_busy_in_die_reset();
        check_poll_refused();
        wait_ready();
        expect_not_busy("with every channel ready after reset");

        // a CH_POOL_LEN write starts a scan of the whole pool, which must not lock the SRAMs
        quiet = 0;
        apb_write(channel_address(1, CH_POOL_LEN), 32'h200);
        expect_not_busy("after a CH_POOL_LEN write");
        apb_write(SPARE_MAP_WORD, SPARE_MAP_VALUE);
        apb_write(JOURNAL + 8 * 127 + 4, 0);
        apb_write(channel_address(1, 16'h800 + 4 * 511), 0);
        expect_not_busy("after a pool word write");

        // every word of every pool is written and checked by configure
        load_map();
        configure(0);
        monitor_on = 1;
        start_fail_writes();
        dma_new = stream[0];

        // pages in the partitions: with SAVE_EN clear, BUSY alone locks the SRAMs and CH_POOL_LEN
        wait (dma_new.size() == 0 && !dma_busy);
        apb_write(CTRL, 0);
        if (pages_without_status() == 0)
            error("every page had its status before SAVE_EN was cleared, so no check ran in flight");
        apb_read(STATUS, value);
        if (!value[4])
            error($sformatf("STATUS reads %08h with %0d pages in flight", value, pages_without_status()));
        pool_word = channel_address(0, 16'h800 + 4 * 100);
        apb_write_refused(pool_word, 32'h3FFF);
        apb_write_refused(channel_address(0, CH_POOL_LEN), pool_die[pool_slice][0].size());
        apb_write_refused(SPARE_MAP_WORD, 0);

        // BUSY falls only after the last status
        tries = 0;
        forever begin
            apb_read(STATUS, value);
            if (!value[4])
                break;
            tries++;
            if (tries == 2000) begin
                error("STATUS.BUSY stays set after the save");
                break;
            end
        end
        if (pages_without_status() != 0)
            error($sformatf("STATUS reads %08h with %0d pages still without status", value, pages_without_status()));
        wait_done();
        check_generic(-1);
        check_expected();
        check_interrupt();
        report_rate();

        // the SRAMs and CH_POOL_LEN take writes again
        quiet = 0;
        apb_write(pool_word, 32'h3FFF);
        apb_read(pool_word, value);
        if (value != 32'h3FFF)
            error($sformatf("pool word 100 of channel 0 reads %08h after its write", value));
        apb_write(channel_address(0, CH_POOL_LEN), pool_die[pool_slice][0].size());
        apb_write(SPARE_MAP_WORD, SPARE_MAP_VALUE);
        expect_not_busy("after the save");

        pulse_resets(1, 0, 0);
        expect_not_busy_in_die_reset();
        wait_ready();
        expect_not_busy("with every channel ready after rst_core_n");
    endtask
