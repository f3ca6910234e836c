module spare_pool
    import bbm_pkg::*;
(
    input  logic             clk,
    input  logic             rst_n,

    input  logic [9:0]       pool_len,
    input  logic             restart,
    input  logic [DIES-1:0]  die_dead,

    // configuration access
    input  logic             access_valid,
    input  logic             access_write,
    input  logic [8:0]       access_index,
    input  logic [13:0]      access_wdata,
    output logic             access_done,
    output logic [15:0]      access_rdata,

    // offer with the fail report
    input  logic [1:0]       report_die,
    input  logic             spare_take,
    output logic             spare_valid,
    output logic [1:0]       spare_die,
    output logic [11:0]      spare_block,

    output logic             ready,
    output logic             empty,
    output logic             busy
);

    logic                    mem_en;
    logic                    mem_write;
    logic [8:0]              mem_addr;
    logic [15:0]             mem_wdata;
    logic [15:0]             mem_rdata;
    logic [15:0]             mem_rdata_q;

    logic [DIES-1:0][9:0]    scan_pointer;
    logic [DIES-1:0]         found;
    logic [DIES-1:0][11:0]   found_block;
    logic [DIES-1:0]         live;
    logic [DIES-1:0]         exhausted;
    logic [DIES-1:0]         settled;
    logic [DIES-1:0]         in_flight;
    logic [DIES-1:0]         need;

    logic [1:0]              scan_turn;
    logic                    scan_issue;
    logic [1:0]              scan_die;

    logic                    read_valid;
    logic                    read_access;
    logic [1:0]              read_die;
    logic                    check_valid;
    logic                    check_access;
    logic [1:0]              check_die;
    logic                    check_found;

    logic                    clear;
    logic                    take;
    logic [DIES-1:0]         best_vec;
    logic                    best_any;
    logic [DIES-1:0]         dead_seen;
    logic [1:0]              best_die;
    logic [1:0]              offer_die;

    sram_1p_512x16 u_pool (
        .clk   (clk),
        .en    (mem_en),
        .write (mem_write),
        .addr  (mem_addr),
        .wdata (mem_wdata),
        .wmask ('1),
        .rdata (mem_rdata)
    );

    always_ff @(posedge clk) begin
        mem_rdata_q <= mem_rdata;
    end

    // per-die scan state
    always_comb begin
        for (int d = 0; d < DIES; d++) begin
            live[d] = found[d] && !die_dead[d];
            exhausted[d] = scan_pointer[d] >= pool_len || scan_pointer[d] >= 10'd512;
            settled[d] = found[d] || die_dead[d] || exhausted[d];
            in_flight[d] = (read_valid && !read_access && read_die == 2'(d)) || (check_valid && !check_access && check_die == 2'(d));
            need[d] = !settled[d] && !in_flight[d];
        end
    end

    // round robin from the die after the last one served
    always_comb begin
        scan_issue = 1'b0;
        scan_die = scan_turn;
        for (int k = DIES - 1; k >= 0; k--) begin
            if (need[2'(scan_turn + 2'(k))]) begin
                scan_issue = 1'b1;
                scan_die = 2'(scan_turn + 2'(k));
            end
        end
    end

    // configuration access takes the port first
    always_comb begin
        mem_en = access_valid || (scan_issue && !restart);
        mem_write = access_valid && access_write;
        mem_addr = access_valid ? access_index : 9'(scan_pointer[scan_die]);
        mem_wdata = {2'b00, access_wdata};
    end

    assign clear = restart || (access_valid && access_write);
    assign take = spare_take && spare_valid;
    assign check_found = mem_rdata_q[13:12] == check_die;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
            read_access <= 1'b0;
            read_die <= '0;
            check_valid <= 1'b0;
            check_access <= 1'b0;
            check_die <= '0;
            scan_turn <= '0;
        end else begin
            read_valid <= mem_en && !mem_write;
            read_access <= access_valid;
            read_die <= scan_die;
            check_valid <= read_valid && !(clear && !read_access);
            check_access <= read_access;
            check_die <= read_die;
            if (scan_issue && !access_valid) begin
                scan_turn <= scan_die + 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_pointer <= '0;
            found <= '0;
            found_block <= '0;
        end else if (clear) begin
            scan_pointer <= '0;
            found <= '0;
        end else begin
            if (check_valid && !check_access) begin
                if (check_found) begin
                    found[check_die] <= 1'b1;
                    found_block[check_die] <= mem_rdata_q[11:0];
                end else begin
                    scan_pointer[check_die] <= scan_pointer[check_die] + 1'b1;
                end
            end
            if (take) begin
                found[spare_die] <= 1'b0;
                scan_pointer[spare_die] <= scan_pointer[spare_die] + 1'b1;
            end
        end
    end

    // least-worn live die, the one whose next spare comes first in the list
    always_comb begin
        for (int d = 0; d < DIES; d++) begin
            best_vec[d] = live[d];
            for (int e = 0; e < DIES; e++) begin
                if (e != d && live[e] && scan_pointer[e] < scan_pointer[d]) begin
                    best_vec[d] = 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_any <= 1'b0;
            best_die <= '0;
            dead_seen <= '0;
        end else begin
            best_any <= |live;
            best_die <= '0;
            for (int d = 0; d < DIES; d++) begin
                if (best_vec[d]) begin
                    best_die <= 2'(d);
                end
            end
            dead_seen <= die_dead;
        end
    end

    assign offer_die = live[report_die] ? report_die : best_die;

    // outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spare_valid <= 1'b0;
            spare_die <= '0;
            spare_block <= '0;
            ready <= 1'b0;
            empty <= 1'b0;
            access_done <= 1'b0;
            access_rdata <= '0;
        end else begin
            spare_valid <= live[report_die] || best_any;
            spare_die <= offer_die;
            spare_block <= found_block[offer_die];
            // the offer registers lag a take, a clear or a new dead die by one cycle
            ready <= &settled && !take && !clear && dead_seen == die_dead;
            empty <= &settled && !(|live) && !clear;
            access_done <= (access_valid && access_write) || (check_valid && check_access);
            if (check_valid && check_access) begin
                access_rdata <= mem_rdata_q;
            end
        end
    end

    assign busy = !(&settled) || read_valid || check_valid;

endmodule
