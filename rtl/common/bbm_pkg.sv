package bbm_pkg;

    // sizing
    localparam int PAGES_PER_DIE = 4;
    localparam int DIES = 4;
    localparam int CHANNELS = 4;
    localparam int ENTRIES = DIES * PAGES_PER_DIE;
    localparam int ENTRY_BITS = 4;
    localparam int SEQ_BITS = 8;
    localparam int WORDS_PER_PAGE = 512;
    localparam int RECORDS = CHANNELS * ENTRIES;

    // scan chains
    localparam int CHANNEL_SCAN_CHAINS = 16;
    localparam int TOP_SCAN_CHAINS = 16;
    localparam int ALL_SCAN_CHAINS = TOP_SCAN_CHAINS + CHANNELS * CHANNEL_SCAN_CHAINS;

endpackage
