module map_lookup
    import bbm_pkg::*;
#(
    parameter int RECORDS = 8,
    localparam int RECORD_BITS = $clog2(RECORDS)
) (
    input  logic                           clk,
    input  logic                           rst_n,

    // stage I1
    input  logic                           i1_valid,
    input  logic                           i1_sop,
    input  logic [31:0]                    i1_data,
    input  logic [19:0]                    i1_lpn,
    input  logic                           i1_requested,
    input  logic [RECORD_BITS-1:0]         i1_record,
    input  logic                           load_requested,
    input  logic [RECORD_BITS-1:0]         load_record,

    // refetch records
    input  logic [RECORDS-1:0][11:0]       record_block,
    input  logic [RECORDS-1:0][7:0]        record_failed_page,
    input  logic [RECORDS-1:0]             record_taking,
    input  logic [RECORDS-1:0]             record_stopped,
    output logic [RECORDS-1:0]             record_in_pipe,

    // redirect broadcast
    input  logic                           redir_valid,
    input  logic                           redir_lost,

    // redirect engine
    input  logic                           engine_request,
    input  logic                           engine_write,
    input  logic [11:0]                    engine_block,
    input  logic [15:0]                    engine_entry,
    output logic                           engine_grant,
    output logic [15:0]                    read_entry,
    input  logic                           engine_lost,
    input  logic [19:0]                    engine_lost_lpn,

    // configuration access
    input  logic                           mem_valid,
    input  logic                           mem_journal,
    input  logic                           mem_write,
    input  logic [10:0]                    mem_addr,
    input  logic [31:0]                    mem_wdata,
    output logic                           mem_ready,
    output logic [31:0]                    mem_rdata,

    // channels with a word in the map region
    output logic [CHANNELS-1:0]            active_channels,

    // stage L2
    output logic                           l2_valid,
    output logic                           l2_sop,
    output logic [31:0]                    l2_data,
    output logic [19:0]                    l2_lpn,
    output logic [1:0]                     l2_die,
    output logic [11:0]                    l2_block,
    output logic                           l2_cancel,
    output logic                           l2_requested,
    output logic [RECORD_BITS-1:0]         l2_record,
    output logic [CHANNELS-1:0]            l2_channel,
    output logic                           l2_redirected,

    // events
    output logic                           unmapped_event,
    output logic                           lost_event,
    output logic [19:0]                    lost_lpn,

    output logic                           access_busy
);

    // port arbitration: lookup, then engine, then configuration
    logic         lookup_access;
    logic         config_access;
    logic         config_idle;
    logic [11:0]  lookup_block;
    logic         bank;
    logic [9:0]   word;
    logic         half;
    logic         write;
    logic [31:0]  wdata;
    logic [31:0]  wmask;

    assign lookup_block = {i1_lpn[19:12], i1_lpn[3:0]};
    assign lookup_access = i1_valid && i1_sop;
    assign engine_grant = engine_request && !lookup_access;
    assign config_access = mem_valid && !mem_journal && config_idle && !lookup_access && !engine_request;

    always_comb begin
        if (lookup_access) begin
            bank = lookup_block[11];
            word = lookup_block[10:1];
            half = lookup_block[0];
            write = 1'b0;
            wdata = mem_wdata;
            wmask = '1;
        end else if (engine_request) begin
            bank = engine_block[11];
            word = engine_block[10:1];
            half = engine_block[0];
            write = engine_write;
            wdata = {engine_entry, engine_entry};
            wmask = engine_block[0] ? 32'hffff_0000 : 32'h0000_ffff;
        end else begin
            bank = mem_addr[10];
            word = mem_addr[9:0];
            half = 1'b0;
            write = mem_write;
            wdata = mem_wdata;
            wmask = '1;
        end
    end

    logic         access;
    logic [31:0]  rdata0;
    logic [31:0]  rdata1;

    assign access = lookup_access || engine_request || config_access;

    sram_1p_1024x32 u_map0 (
        .clk   (clk),
        .en    (access && !bank),
        .write (write),
        .addr  (word),
        .wdata (wdata),
        .wmask (wmask),
        .rdata (rdata0)
    );

    sram_1p_1024x32 u_map1 (
        .clk   (clk),
        .en    (access && bank),
        .write (write),
        .addr  (word),
        .wdata (wdata),
        .wmask (wmask),
        .rdata (rdata1)
    );

    // select of each read, aligned with the SRAM output register
    logic         access_bank;
    logic         access_half;
    logic         out_bank;
    logic         out_half;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_bank <= 1'b0;
            access_half <= 1'b0;
            out_bank <= 1'b0;
            out_half <= 1'b0;
        end else begin
            if (access && !write) begin
                access_bank <= bank;
                access_half <= half;
            end
            out_bank <= access_bank;
            out_half <= access_half;
        end
    end

    // SRAM outputs registered as they come
    logic [31:0]  map_out0;
    logic [31:0]  map_out1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_out0 <= '0;
            map_out1 <= '0;
        end else begin
            map_out0 <= rdata0;
            map_out1 <= rdata1;
        end
    end

    logic [31:0]  out_word;

    assign out_word = out_bank ? map_out1 : map_out0;
    assign read_entry = out_half ? out_word[31:16] : out_word[15:0];

    // new pages of a block that is taking requested pages, and pages of a stopped record
    logic [11:0]  i1_block;
    logic [7:0]   i1_page;
    logic [RECORDS-1:0]  taken_hit;

    assign i1_block = lookup_block;
    assign i1_page = i1_lpn[11:4];

    always_comb begin
        for (int r = 0; r < RECORDS; r++) begin
            taken_hit[r] = record_taking[r] && record_block[r] == i1_block && i1_page >= record_failed_page[r];
        end
    end

    logic         read_hit;
    logic         l1_hit;
    logic         l2_hit;

    // descriptor while the SRAM reads
    logic                     read_valid;
    logic                     read_sop;
    logic [31:0]              read_data;
    logic [19:0]              read_lpn;
    logic                     read_cancel;
    logic                     read_stopped;
    logic [RECORDS-1:0]       read_taken;
    logic                     read_requested;
    logic [RECORD_BITS-1:0]   read_record;
    logic                     read_first;
    logic                     read_redirected;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_sop <= 1'b0;
            read_data <= '0;
            read_lpn <= '0;
            read_stopped <= 1'b0;
            read_taken <= '0;
            read_requested <= 1'b0;
            read_record <= '0;
        end else begin
            read_valid <= i1_valid;
            read_sop <= lookup_access;
            if (i1_valid) begin
                read_data <= i1_data;
            end
            if (lookup_access) begin
                read_lpn <= i1_lpn;
                read_stopped <= record_stopped[i1_record];
                read_taken <= taken_hit;
                read_requested <= i1_requested;
                read_record <= i1_record;
            end
        end
    end

    // the record check of I1, registered by record and joined here
    assign read_cancel = read_requested ? read_stopped : |read_taken;

    assign read_first = read_valid && read_sop;
    assign read_redirected = redir_valid && read_hit;

    // stage L1
    logic                     l1_valid;
    logic                     l1_sop;
    logic [31:0]              l1_data;
    logic [19:0]              l1_lpn;
    logic                     l1_cancel;
    logic                     l1_requested;
    logic [RECORD_BITS-1:0]   l1_record;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l1_valid <= 1'b0;
            l1_sop <= 1'b0;
            l1_data <= '0;
            l1_lpn <= '0;
            l1_cancel <= 1'b0;
            l1_requested <= 1'b0;
            l1_record <= '0;
        end else begin
            l1_valid <= read_valid;
            l1_sop <= read_first;
            if (read_valid) begin
                l1_data <= read_data;
            end
            if (read_first) begin
                l1_lpn <= read_lpn;
                l1_cancel <= read_cancel || read_redirected;
                l1_requested <= read_requested;
                l1_record <= read_record;
            end
        end
    end


    // stage L2
    logic         entry_valid;
    logic         entry_remapped;
    logic         redirected;
    logic         first;

    assign entry_valid = read_entry[15];
    assign entry_remapped = read_entry[14];
    assign redirected = redir_valid && l1_hit;
    assign first = l1_valid && l1_sop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            l2_valid <= 1'b0;
            l2_sop <= 1'b0;
            l2_data <= '0;
            l2_lpn <= '0;
            l2_die <= '0;
            l2_block <= '0;
            l2_cancel <= 1'b0;
            l2_requested <= 1'b0;
            l2_record <= '0;
            l2_channel <= '0;
        end else begin
            l2_valid <= l1_valid;
            for (int c = 0; c < CHANNELS; c++) begin
                l2_channel[c] <= l1_valid && l1_lpn[1:0] == 2'(c);
            end
            l2_sop <= first;
            if (l1_valid) begin
                l2_data <= l1_data;
            end
            if (first) begin
                l2_lpn <= l1_lpn;
                l2_die <= read_entry[13:12];
                l2_block <= read_entry[11:0];
                l2_cancel <= l1_cancel || redirected || !entry_valid;
                l2_requested <= l1_requested;
                l2_record <= l1_record;
            end
        end
    end

    // Redirect compares, made a cycle ahead with the engine's report. A redirect is broadcast
    // in the cycle after its decision with the block and page of that report, so a stage whose
    // hit is set holds a page that the redirect cancels.
    logic [19:0]  read_next;
    logic [19:0]  l1_next;
    logic [19:0]  l2_next;

    function automatic logic redirect_hit(input logic [19:0] lpn, input logic [19:0] report);
        return {lpn[19:12], lpn[3:0]} == {report[19:12], report[3:0]} && lpn[11:4] >= report[11:4];
    endfunction

    assign read_next = lookup_access ? i1_lpn : read_lpn;
    assign l1_next = read_first ? read_lpn : l1_lpn;
    assign l2_next = first ? l1_lpn : l2_lpn;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_hit <= 1'b0;
            l1_hit <= 1'b0;
            l2_hit <= 1'b0;
        end else begin
            read_hit <= redirect_hit(read_next, engine_lost_lpn);
            l1_hit <= redirect_hit(l1_next, engine_lost_lpn);
            l2_hit <= redirect_hit(l2_next, engine_lost_lpn);
        end
    end

    // pages that a lost redirect cancels here, unless an earlier redirect had cancelled them
    logic         stage_lost;
    logic [19:0]  stage_lost_lpn;

    assign l2_redirected = redir_valid && l2_hit;

    always_comb begin
        stage_lost = redir_lost;
        stage_lost_lpn = l2_lpn;
        if (read_first && read_redirected && !read_cancel) begin
            stage_lost_lpn = read_lpn;
        end else if (first && redirected && !l1_cancel) begin
            stage_lost_lpn = l1_lpn;
        end else if (l2_valid && l2_sop && l2_redirected && !l2_cancel) begin
            stage_lost_lpn = l2_lpn;
        end else begin
            stage_lost = 1'b0;
        end
    end

    // lost and unmapped pages
    // An engine loss that meets a page lost here is sent one cycle later, which is enough because
    // engine losses are at least four cycles apart and first words a page apart.
    logic         lookup_lost;
    logic         page_lost;
    logic [19:0]  page_lost_lpn;
    logic         lost_waiting;
    logic [19:0]  waiting_lpn;

    assign lookup_lost = first && !entry_valid && entry_remapped;
    assign page_lost = lookup_lost || stage_lost;
    assign page_lost_lpn = lookup_lost ? l1_lpn : stage_lost_lpn;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            unmapped_event <= 1'b0;
            lost_event <= 1'b0;
            lost_lpn <= '0;
            lost_waiting <= 1'b0;
            waiting_lpn <= '0;
        end else begin
            unmapped_event <= first && !entry_valid && !entry_remapped;
            lost_event <= page_lost || engine_lost || lost_waiting;
            lost_waiting <= page_lost && engine_lost;
            if (engine_lost) begin
                waiting_lpn <= engine_lost_lpn;
            end
            if (page_lost) begin
                lost_lpn <= page_lost_lpn;
            end else if (lost_waiting) begin
                lost_lpn <= waiting_lpn;
            end else if (engine_lost) begin
                lost_lpn <= engine_lost_lpn;
            end
        end
    end

    // configuration reads and writes
    logic         config_read;
    logic         config_out;

    assign config_idle = !config_read && !config_out && !mem_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_read <= 1'b0;
            config_out <= 1'b0;
            mem_ready <= 1'b0;
            mem_rdata <= '0;
        end else begin
            config_read <= config_access && !mem_write;
            config_out <= config_read;
            mem_ready <= (config_access && mem_write) || config_out;
            if (config_out) begin
                mem_rdata <= out_word;
            end
        end
    end

    // tagged pages between I1 and L2
    // Each flag is registered from the inputs of the stages, so that it matches their contents
    // and the record selection reads no compare behind the long wire from I1.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_in_pipe <= '0;
        end else begin
            for (int r = 0; r < RECORDS; r++) begin
                record_in_pipe[r] <= (load_requested && load_record == RECORD_BITS'(r))
                    || (lookup_access && i1_requested && i1_record == RECORD_BITS'(r))
                    || (read_first && read_requested && read_record == RECORD_BITS'(r))
                    || (first && l1_requested && l1_record == RECORD_BITS'(r));
            end
        end
    end

    always_comb begin
        for (int c = 0; c < CHANNELS; c++) begin
            active_channels[c] = (read_valid && read_lpn[1:0] == 2'(c))
                || (l1_valid && l1_lpn[1:0] == 2'(c))
                || (l2_valid && l2_lpn[1:0] == 2'(c));
        end
    end

    assign access_busy = config_read || config_out || mem_ready;

endmodule
