module journal (
    input  logic         clk,
    input  logic         rst_n,

    // record writes from the redirect engine
    input  logic         record_write,
    input  logic         record_word,
    input  logic [31:0]  record_data,
    output logic         full,
    output logic [6:0]   pointer,

    // commits
    input  logic         commit_request,
    input  logic [6:0]   commit_index,
    output logic         commit_grant,

    // logical block of a record, read for a chain commit
    input  logic         probe_request,
    input  logic [6:0]   probe_index,
    output logic         probe_grant,
    output logic [11:0]  probe_block,

    // configuration access
    input  logic         mem_valid,
    input  logic         mem_journal,
    input  logic         mem_write,
    input  logic [7:0]   mem_addr,
    input  logic [31:0]  mem_wdata,
    output logic         mem_ready,
    output logic [31:0]  mem_rdata,

    output logic [7:0]   written,
    output logic [7:0]   committed,
    output logic         committed_event,
    output logic         access_busy
);

    // port arbitration: record, then commit, then chain read, then configuration
    logic         config_access;
    logic         config_idle;
    logic         access;
    logic         write;
    logic [7:0]   addr;
    logic [31:0]  wdata;
    logic [31:0]  wmask;

    assign commit_grant = commit_request && !record_write;
    assign probe_grant = probe_request && !record_write && !commit_request;
    assign config_access = mem_valid && mem_journal && config_idle && !record_write && !commit_request && !probe_request;
    assign access = record_write || commit_request || probe_request || config_access;

    always_comb begin
        if (record_write) begin
            write = 1'b1;
            addr = {written[6:0], record_word};
            wdata = record_data;
            wmask = '1;
        end else if (commit_request) begin
            write = 1'b1;
            addr = {commit_index, 1'b1};
            wdata = 32'h4000_0000;
            wmask = 32'h4000_0000;
        end else if (probe_request) begin
            write = 1'b0;
            addr = {probe_index, 1'b0};
            wdata = '0;
            wmask = '0;
        end else begin
            write = mem_write;
            addr = mem_addr;
            wdata = mem_wdata;
            wmask = '1;
        end
    end

    logic [31:0]  rdata;

    sram_1p_256x32 u_journal (
        .clk   (clk),
        .en    (access),
        .write (write),
        .addr  (addr),
        .wdata (wdata),
        .wmask (wmask),
        .rdata (rdata)
    );

    // SRAM output register
    logic [31:0]  journal_out;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            journal_out <= '0;
        end else begin
            journal_out <= rdata;
        end
    end

    // record counts
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            written <= '0;
            committed <= '0;
            committed_event <= 1'b0;
        end else begin
            if (record_write && record_word) begin
                written <= written + 8'd1;
            end
            if (commit_grant) begin
                committed <= committed + 8'd1;
            end
            committed_event <= commit_grant;
        end
    end

    assign probe_block = journal_out[11:0];
    assign full = written[7];
    assign pointer = written[6:0];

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
                mem_rdata <= journal_out;
            end
        end
    end

    assign access_busy = config_read || config_out || mem_ready;

endmodule
