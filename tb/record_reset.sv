    localparam int CFG_RESET_AFTER = 15;
    localparam int CFG_OPEN_LEAST = 16;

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
    task automatic run_record_reset();
        bit open[int];
        bit remapped[int];
        int value;
        start_save();
        dma_new = stream[0];
        wait_pages(config_value[CFG_RESET_AFTER]);
        #(1000.0);
        find_open_blocks($realtime, open);
        $display("FIGURE open_blocks %0d", open.size());
        if (open.size() < config_value[CFG_OPEN_LEAST])
            error($sformatf("%0d blocks open at the reset, the case needs %0d", open.size(),
                            config_value[CFG_OPEN_LEAST]));
        pulse_resets(0, 1, 0, 0);
        recover_fl();
        wait_done();
        check_generic(-1);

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
        check_interrupt();
    endtask
