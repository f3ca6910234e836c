    localparam int CFG_CHECKED_EPOCH = 15;
    localparam int CFG_SAVE = 16;

    // logical blocks with a page taken and its pass status not yet read
    function automatic void find_open_blocks(realtime at, ref bit open[int]);
        bit passed[int];
        open.delete();
        foreach (programs[k])
            if (programs[k].epoch == epoch && programs[k].delivered && programs[k].delivered_at < at
                && programs[k].result == RESULT_PASS)
                passed[programs[k].lpn] = 1;
        foreach (accepts[i])
            if (accepts[i].epoch == epoch && accepts[i].at < at && !passed.exists(accepts[i].lpn))
                open[logical_of(accepts[i].lpn)] = 1;
    endfunction

    // rst_fl_n with many blocks open, each of which must be remapped, refetched and committed
    task automatic pulse_fl_open(int first_page, int pages, int least);
        bit open[int];
        bit remapped[int];
        int value;
        wait (dma_pages >= first_page + pages);
        #(1000.0);
        find_open_blocks($realtime, open);
        $display("FIGURE open_blocks %0d", open.size());
        if (open.size() < least)
            error($sformatf("%0d blocks open at the reset, the save needs %0d", open.size(), least));
        journal_mark.delete();
        fl_release.delete();
        mark_journal();
        pulse_fl_marked(0);

        // a long program time only fills the dies before the reset, and would make the refetch slow
        program_time = config_value[CFG_PROGRAM_TIME];
        recover_fl();
        wait_done();
        check_generic(-1);
        check_reset_order();

        foreach (records[i])
            remapped[records[i].logical] = 1;
        foreach (open[logical])
            if (!remapped.exists(logical))
                error($sformatf("logical block %03h was open at the reset and has no record", logical));
        apb_read(LOST_COUNT, value);
        if (value != 0)
            error($sformatf("LOST_COUNT reads %0d", value));
        apb_read(STATUS, value);
        if ((value & 32'h1F) != 0)
            error($sformatf("STATUS reads %08h", value));
    endtask

    // a save on stripes and spares of its own, after rst_core_n, with its own program time
    task automatic run_record_save();
        int settings;
        int first_stripe;
        int last_stripe;
        int first_page;
        pulse_resets(1, 0, 0);
        first_page = dma_pages;
        settings = config_value[CFG_SAVE + epoch];
        program_time = settings[19:14] != 0 ? 1000 * settings[19:14] : config_value[CFG_PROGRAM_TIME];
        first_stripe = 255;
        last_stripe = 0;
        foreach (stream[epoch][i]) begin
            first_stripe = stream[epoch][i] >> 12 < first_stripe ? stream[epoch][i] >> 12 : first_stripe;
            last_stripe = stream[epoch][i] >> 12 > last_stripe ? stream[epoch][i] >> 12 : last_stripe;
        end
        recover_core(1, first_stripe, last_stripe);
        if (epoch == config_value[CFG_CHECKED_EPOCH]) begin
            start_fail_writes();
            wait_done();
            fail_writes_on = 0;
            check_generic(-1);
            check_expected();
        end
        else
            pulse_fl_open(first_page, settings[6:0], settings[13:7]);
        check_interrupt();
    endtask
