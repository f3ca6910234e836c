module dma_intake
    import bbm_pkg::*;
#(
    parameter int RECORDS = 8,
    localparam int RECORD_BITS = $clog2(RECORDS)
) (
    input  logic                               clk,
    input  logic                               rst_n,

    // save DMA
    input  logic                               dma_valid,
    output logic                               dma_ready,
    input  logic                               dma_sop,
    input  logic [19:0]                        dma_lpn,
    input  logic [31:0]                        dma_data,

    input  logic                               save_en,

    // room flags of the partitions
    input  logic [CHANNELS-1:0]                half_free,
    input  logic [CHANNELS-1:0][DIES-1:0]      entry_free,

    // refetch records
    input  logic [RECORDS-1:0][11:0]           record_block,
    input  logic [RECORDS-1:0]                 record_taking,
    input  logic [RECORDS-1:0]                 record_admitting,
    input  logic [RECORDS-1:0][7:0]            record_next_page,
    input  logic                               record_create,
    input  logic                               refetch_pending,
    output logic                               accept_valid,
    output logic [RECORD_BITS-1:0]             accept_record,

    // stage I1
    output logic                               i1_valid,
    output logic                               i1_sop,
    output logic [31:0]                        i1_data,
    output logic [19:0]                        i1_lpn,
    output logic                               i1_requested,
    output logic [RECORD_BITS-1:0]             i1_record,
    output logic                               load_requested,
    output logic [RECORD_BITS-1:0]             load_record,

    // activity
    output logic                               offer_valid,
    output logic [1:0]                         offer_channel,
    output logic                               page_open,
    output logic                               lookup_next
);

    // partition port registers
    logic [CHANNELS-1:0]            half_free_q;
    logic [CHANNELS-1:0][DIES-1:0]  entry_free_q;
    logic [CHANNELS-1:0]            channel_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_free_q <= '0;
            entry_free_q <= '0;
            channel_seen <= '0;
        end else begin
            half_free_q <= half_free;
            entry_free_q <= entry_free;
            channel_seen <= channel_seen | half_free_q;
        end
    end

    // stage I0
    logic [19:0]              first_lpn;
    logic                     first_requested;
    logic [RECORD_BITS-1:0]   first_record;

    // admission of the first word held in I0
    // The offered LPN is compared with the record blocks and next pages in the cycle in which it
    // is loaded into I0, and the decision reads the matches and record flags registered in that
    // cycle, because the records sit far from the intake. Until a record is written, a flag that
    // lags can only refuse a page, so the cycle after a record write admits nothing.
    logic                     offer_load;
    logic [RECORDS-1:0]       block_match;
    logic [RECORDS-1:0]       page_match;
    logic [RECORDS-1:0]       taking;
    logic [RECORDS-1:0]       admitting;
    logic                     record_written;
    logic                     refetch_wait;
    logic                     room;
    logic                     block_taken;
    logic                     requested;
    logic [RECORD_BITS-1:0]   requested_record;
    logic                     admit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_match <= '0;
            page_match <= '0;
            taking <= '0;
            admitting <= '0;
            record_written <= 1'b0;
            refetch_wait <= 1'b0;
        end else begin
            taking <= record_taking;
            refetch_wait <= refetch_pending;
            admitting <= record_admitting;
            record_written <= record_create;
            for (int r = 0; r < RECORDS; r++) begin
                block_match[r] <= record_block[r] == {dma_lpn[19:12], dma_lpn[3:0]};
                page_match[r] <= record_next_page[r] == dma_lpn[11:4];
            end
        end
    end

    assign room = half_free_q[first_lpn[1:0]] && entry_free_q[first_lpn[1:0]][first_lpn[3:2]];

    // the lowest record that requested the page
    logic [RECORDS-1:0]       request_match;

    assign block_taken = |(block_match & taking);
    assign request_match = block_match & admitting & page_match;

    first_set #(
        .WIDTH (RECORDS)
    ) u_record_pick (
        .request  (request_match),
        .data     ('0),
        .found    (requested),
        .index    (requested_record),
        .selected (),
        .first    ()
    );

    assign admit = save_en && (&channel_seen) && room && !record_written && (requested || (!block_taken && !refetch_wait));

    // link state
    logic         in_page;
    logic [8:0]   word_count;
    logic         take;
    logic         first_take;
    logic         last_take;

    assign take = dma_ready && dma_valid;
    assign offer_load = !in_page && !first_take && dma_valid && dma_sop;
    assign first_take = take && !in_page;
    assign last_take = take && in_page && word_count == 9'(WORDS_PER_PAGE - 1);

    // the decision reads the LPN registered in I0, so no dma_ input path reaches dma_ready, and dma_ready
    // falls with dma_valid, so a withdrawn first word is decided again when it returns
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dma_ready <= 1'b0;
            in_page <= 1'b0;
            word_count <= '0;
        end else begin
            if (in_page) begin
                dma_ready <= !last_take;
            end else if (first_take) begin
                dma_ready <= 1'b1;
            end else begin
                dma_ready <= dma_valid && dma_sop && offer_valid && admit;
            end

            if (first_take) begin
                in_page <= 1'b1;
                word_count <= 9'd1;
            end else if (last_take) begin
                in_page <= 1'b0;
                word_count <= '0;
            end else if (take) begin
                word_count <= word_count + 9'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offer_valid <= 1'b0;
            first_lpn <= '0;
            first_requested <= 1'b0;
            first_record <= '0;
        end else begin
            offer_valid <= offer_load;
            if (offer_load) begin
                first_lpn <= dma_lpn;
            end
            // read only with first_take, which takes the value of the cycle before
            if (!in_page) begin
                first_requested <= requested;
                first_record <= requested_record;
            end
        end
    end

    // stage I1
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            i1_valid <= 1'b0;
            i1_sop <= 1'b0;
            i1_data <= '0;
            i1_lpn <= '0;
            i1_requested <= 1'b0;
            i1_record <= '0;
        end else begin
            i1_valid <= take;
            i1_sop <= first_take;
            if (take) begin
                i1_data <= dma_data;
            end
            if (first_take) begin
                i1_lpn <= first_lpn;
                i1_requested <= first_requested;
                i1_record <= first_record;
            end
        end
    end

    assign accept_valid = i1_valid && i1_sop && i1_requested;
    // A requested page's record is in Request and not Done, so the flag may stand a cycle early
    // for a word that is withdrawn instead of taken. No dma_ input then reaches the records.
    assign load_requested = dma_ready && !in_page && first_requested;
    assign load_record = first_record;
    assign accept_record = i1_record;

    assign offer_channel = first_lpn[1:0];
    assign page_open = in_page;
    assign lookup_next = dma_ready && !in_page;

endmodule
