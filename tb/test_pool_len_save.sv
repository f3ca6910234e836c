    // a CH_POOL_LEN write during a save, with its own value, after each fail that a channel reports
    // It must be refused and leave the pool pointers, so the journal checks see any spare given twice.
    task automatic pool_len_writes();
        forever begin
            while (failed_channels.size() != 0) begin
                int channel;
                int length;
                int value;
                channel = failed_channels.pop_front();
                apb_read(channel_address(channel, CH_POOL_LEN), length);
                apb_write_refused(channel_address(channel, CH_POOL_LEN), length);
                apb_read(channel_address(channel, CH_POOL_LEN), value);
                if (value != length)
                    error($sformatf("CH_POOL_LEN of channel %0d reads %0d after a refused write of %0d", channel, value,
                                    length));
            end
            @(channel_failed);
        end
    endtask

    task automatic run_pool_len_save();
        start_save();
        fork
            pool_len_writes();
        join_none
        dma_new = stream[0];
        wait_done();
        check_generic(-1);
        check_expected();
    endtask
