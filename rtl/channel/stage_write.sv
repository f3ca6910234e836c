module stage_write
    import bbm_pkg::*;
(
    input  logic                   clk,
    input  logic                   rst_n,

    // page word in the partition input register
    input  logic                   word_valid,
    input  logic                   word_sop,
    input  logic [31:0]            word_data,
    input  logic [19:0]            word_lpn,
    input  logic [1:0]             word_die,
    input  logic [11:0]            word_block,
    input  logic [ENTRY_BITS-1:0]  word_entry,

    input  logic                   accept,
    input  logic [1:0]             half_free,
    input  logic                   fl_side_reset,
    input  logic [ENTRIES-1:0]     cancel_vec,
    output logic                   page_half_free,

    // staging write port
    output logic                   wr_en,
    output logic                   wr_half,
    output logic [8:0]             wr_addr,
    output logic [31:0]            wr_data,

    // hand-over to the flash side
    output logic                   hand_valid,
    output logic                   hand_half,
    output logic [ENTRY_BITS-1:0]  hand_entry,
    output logic [19:0]            hand_lpn,
    output logic [1:0]             hand_die,
    output logic [11:0]            hand_block,
    output logic                   hand_cancel,
    output logic [31:0]            hand_crc,

    output logic                   core_work,
    output logic                   busy
);

    typedef enum logic [1:0] {
        HALF_FREE,
        HALF_WRITING,
        HALF_HANDED
    } half_state_t;

    half_state_t [1:0]      half_state;
    half_state_t [1:0]      half_next;
    logic [1:0]             half_usable;
    logic [1:0]             half_claim;
    logic                   claim_any;
    logic                   claim_half;

    logic                   page_writing;
    logic                   page_half;
    logic [8:0]             word_addr;
    logic                   last_word;
    logic                   wr_last;
    logic                   hand_now;
    logic [31:0]            page_crc_value;

    logic [ENTRY_BITS-1:0]  page_entry;
    logic [19:0]            page_lpn;
    logic [1:0]             page_die;
    logic [11:0]            page_block;

    function automatic logic [ENTRIES-1:0] entry_mask(input logic [ENTRY_BITS-1:0] entry);
        logic [ENTRIES-1:0] mask;
        for (int i = 0; i < ENTRIES; i++) begin
            mask[i] = entry == ENTRY_BITS'(i);
        end
        return mask;
    endfunction

    // half selection
    always_comb begin
        for (int h = 0; h < 2; h++) begin
            half_usable[h] = half_state[h] == HALF_FREE && half_free[h];
        end
    end

    assign claim_any = word_valid && word_sop && !fl_side_reset && |half_usable;
    assign claim_half = !half_usable[0];
    assign half_claim = claim_any ? (claim_half ? 2'b10 : 2'b01) : 2'b00;

    assign last_word = word_valid && !word_sop && page_writing && word_addr == 9'd511;
    assign hand_now = wr_en && wr_last && !fl_side_reset;

    // a handed half counts as busy until the flash side shows it taken
    always_comb begin
        for (int h = 0; h < 2; h++) begin
            half_next[h] = half_state[h];
            if (fl_side_reset) begin
                half_next[h] = HALF_FREE;
            end else if (half_claim[h]) begin
                half_next[h] = HALF_WRITING;
            end else if (half_state[h] == HALF_WRITING && hand_now && page_half == 1'(h)) begin
                half_next[h] = HALF_HANDED;
            end else if (half_state[h] == HALF_HANDED && !half_free[h]) begin
                half_next[h] = HALF_FREE;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_state <= {2{HALF_FREE}};
            core_work <= 1'b0;
            page_half_free <= 1'b0;
        end else begin
            half_state <= half_next;
            core_work <= half_next[0] != HALF_FREE || half_next[1] != HALF_FREE;
            page_half_free <= accept && |(half_usable & ~half_claim);
        end
    end

    // page words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            page_writing <= 1'b0;
            page_half <= 1'b0;
            word_addr <= '0;
            wr_en <= 1'b0;
            wr_half <= 1'b0;
            wr_addr <= '0;
            wr_last <= 1'b0;
        end else begin
            wr_en <= 1'b0;
            wr_last <= 1'b0;
            if (fl_side_reset) begin
                page_writing <= 1'b0;
            end else if (word_valid && word_sop) begin
                page_writing <= claim_any;
                page_half <= claim_half;
                word_addr <= 9'd1;
                wr_en <= claim_any;
                wr_half <= claim_half;
                wr_addr <= '0;
            end else if (word_valid && page_writing) begin
                page_writing <= !last_word;
                word_addr <= word_addr + 1'b1;
                wr_en <= 1'b1;
                wr_addr <= word_addr;
                wr_last <= last_word;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (word_valid) begin
            wr_data <= word_data;
        end
        if (word_valid && word_sop) begin
            page_entry <= word_entry;
            page_lpn <= word_lpn;
            page_die <= word_die;
            page_block <= word_block;
        end
    end

    page_crc u_crc (
        .clk        (clk),
        .rst_n      (rst_n),
        .word_valid (word_valid),
        .word_first (word_sop),
        .word_data  (word_data),
        .crc        (page_crc_value)
    );

    // hand-over
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hand_valid <= 1'b0;
            hand_half <= 1'b0;
            hand_entry <= '0;
            hand_lpn <= '0;
            hand_die <= '0;
            hand_block <= '0;
            hand_cancel <= 1'b0;
            hand_crc <= '0;
        end else begin
            hand_valid <= hand_now;
            if (hand_now) begin
                hand_half <= page_half;
                hand_entry <= page_entry;
                hand_lpn <= page_lpn;
                hand_die <= page_die;
                hand_block <= page_block;
                hand_cancel <= |(cancel_vec & entry_mask(page_entry));
                hand_crc <= page_crc_value;
            end
        end
    end

    assign busy = page_writing || wr_en || hand_valid || core_work;

endmodule
