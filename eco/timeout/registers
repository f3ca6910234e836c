u_channel_flash.u_sequencer.expired[*]
