module stage_fifo
    import bbm_pkg::*;
(
    input  logic                       clk_core,
    input  logic                       core_rst_n,
    input  logic                       core_clear,
    input  logic                       clk_fl,
    input  logic                       fl_rst_n,

    // staging writes
    input  logic                       wr_en,
    input  logic                       wr_half,
    input  logic [8:0]                 wr_addr,
    input  logic [31:0]                wr_data,

    // hand-over from the core side
    input  logic                       hand_valid,
    input  logic                       hand_half,
    input  logic [ENTRY_BITS-1:0]      hand_entry,
    input  logic [19:0]                hand_lpn,
    input  logic [1:0]                 hand_die,
    input  logic [11:0]                hand_block,
    input  logic                       hand_cancel,
    input  logic [31:0]                hand_crc,
    output logic [1:0]                 half_free,
    output logic [1:0]                 half_out,

    // halves seen on the flash side
    output logic [1:0]                 half_full,
    output logic                       half_oldest,
    output logic [1:0][ENTRY_BITS-1:0] half_entry,
    output logic [1:0][19:0]           half_lpn,
    output logic [1:0][1:0]            half_die,
    output logic [1:0][11:0]           half_block,
    output logic [1:0]                 half_cancel,
    output logic [1:0][31:0]           half_crc,
    input  logic [1:0]                 half_release,

    // half reads
    input  logic                       read_en,
    input  logic                       read_half,
    input  logic [8:0]                 read_addr,
    output logic [1:0][31:0]           half_word
);

    logic [1:0]                 hand_now;
    logic [1:0]                 hand_toggle;
    logic [1:0]                 return_seen;
    logic [1:0][ENTRY_BITS-1:0] core_entry;
    logic [1:0][19:0]           core_lpn;
    logic [1:0][1:0]            core_die;
    logic [1:0][11:0]           core_block;
    logic [1:0]                 core_cancel;
    logic [1:0][31:0]           core_crc;
    logic [1:0]                 hand_seen;
    logic [1:0]                 hand_taken;
    logic [1:0]                 capture;
    logic [1:0]                 return_toggle;
    logic [1:0][31:0]           read_data;

    for (genvar h = 0; h < 2; h++) begin : g_half

        // core side
        assign hand_now[h] = hand_valid && hand_half == h;
        assign half_out[h] = hand_toggle[h] != return_seen[h];

        always_ff @(posedge clk_core or negedge core_rst_n) begin
            if (!core_rst_n) begin
                hand_toggle[h] <= 1'b0;
                half_free[h] <= 1'b0;
            end else if (core_clear) begin
                hand_toggle[h] <= 1'b0;
                half_free[h] <= 1'b0;
            end else begin
                hand_toggle[h] <= hand_toggle[h] ^ hand_now[h];
                half_free[h] <= !hand_now[h] && !half_out[h];
            end
        end

        // held until the half returns and copied on the flash side only after the toggle has crossed
        always_ff @(posedge clk_core) begin
            if (hand_now[h]) begin
                core_entry[h] <= hand_entry;
                core_lpn[h] <= hand_lpn;
                core_die[h] <= hand_die;
                core_block[h] <= hand_block;
                core_cancel[h] <= hand_cancel;
                core_crc[h] <= hand_crc;
            end
        end

        // one stage more than core_clear, so that a toggle cleared by rst_fl_n arrives only once the clear holds
        sync_bit #(
            .STAGES (3)
        ) u_return_sync (
            .clk   (clk_core),
            .rst_n (core_rst_n),
            .d     (return_toggle[h]),
            .q     (return_seen[h])
        );

        // flash side
        sync_bit u_hand_sync (
            .clk   (clk_fl),
            .rst_n (fl_rst_n),
            .d     (hand_toggle[h]),
            .q     (hand_seen[h])
        );

        assign capture[h] = hand_seen[h] != hand_taken[h];
        assign half_full[h] = hand_taken[h] != return_toggle[h];

        always_ff @(posedge clk_fl or negedge fl_rst_n) begin
            if (!fl_rst_n) begin
                hand_taken[h] <= 1'b0;
                return_toggle[h] <= 1'b0;
            end else begin
                hand_taken[h] <= hand_seen[h];
                return_toggle[h] <= return_toggle[h] ^ half_release[h];
            end
        end

        always_ff @(posedge clk_fl) begin
            if (capture[h]) begin
                half_entry[h] <= core_entry[h];
                half_lpn[h] <= core_lpn[h];
                half_die[h] <= core_die[h];
                half_block[h] <= core_block[h];
                half_cancel[h] <= core_cancel[h];
                half_crc[h] <= core_crc[h];
            end
        end

        // staging SRAM
        sram_2p_512x32 u_sram (
            .wr_clk  (clk_core),
            .wr_en   (wr_en && wr_half == h),
            .wr_addr (wr_addr),
            .wr_data (wr_data),
            .rd_clk  (clk_fl),
            .rd_en   (read_en && read_half == h),
            .rd_addr (read_addr),
            .rd_data (read_data[h])
        );

        // registered every cycle without an enable because the macro holds its output between reads
        always_ff @(posedge clk_fl) begin
            half_word[h] <= read_data[h];
        end

    end

    // age of the two halves
    always_ff @(posedge clk_fl or negedge fl_rst_n) begin
        if (!fl_rst_n) begin
            half_oldest <= 1'b0;
        end else if (capture[0]) begin
            half_oldest <= half_full[1];
        end else if (capture[1]) begin
            half_oldest <= !half_full[0];
        end
    end

endmodule
