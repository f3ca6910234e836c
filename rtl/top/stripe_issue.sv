module stripe_issue
    import bbm_pkg::*;
#(
    parameter int RECORDS = 8,
    localparam int RECORD_BITS = $clog2(RECORDS)
) (
    input  logic                               clk,
    input  logic                               rst_n,

    // stage L2
    input  logic                               l2_valid,
    input  logic                               l2_sop,
    input  logic [31:0]                        l2_data,
    input  logic [19:0]                        l2_lpn,
    input  logic [1:0]                         l2_die,
    input  logic [11:0]                        l2_block,
    input  logic                               l2_cancel,
    input  logic                               l2_requested,
    input  logic [RECORD_BITS-1:0]             l2_record,
    input  logic [CHANNELS-1:0]                l2_channel,
    input  logic                               l2_redirected,

    // stage S1, page ports of each channel
    output logic [CHANNELS-1:0]                page_valid,
    output logic [CHANNELS-1:0]                page_sop,
    output logic [CHANNELS-1:0][31:0]          page_data,
    output logic [CHANNELS-1:0][19:0]          page_lpn,
    output logic [CHANNELS-1:0][1:0]           page_die,
    output logic [CHANNELS-1:0][11:0]          page_block,
    output logic [CHANNELS-1:0][SEQ_BITS-1:0]  page_seq,
    output logic [CHANNELS-1:0]                page_cancel,

    // sequence numbers for the refetch records
    output logic [CHANNELS-1:0][SEQ_BITS-1:0]  next_seq,
    output logic                               stamp_valid,
    output logic [RECORD_BITS-1:0]             stamp_record,
    output logic [SEQ_BITS-1:0]                stamp_seq
);

    logic [1:0]   channel;
    logic         first;

    // l2_channel decodes the channel of l2_lpn for each valid word
    assign channel = l2_lpn[1:0];
    assign first = l2_valid && l2_sop;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            page_valid <= '0;
            page_sop <= '0;
            page_data <= '0;
            page_lpn <= '0;
            page_die <= '0;
            page_block <= '0;
            page_seq <= '0;
            page_cancel <= '0;
            next_seq <= '0;
        end else begin
            for (int c = 0; c < CHANNELS; c++) begin
                page_valid[c] <= l2_channel[c];
                page_sop[c] <= l2_sop && l2_channel[c];
                if (l2_channel[c]) begin
                    page_data[c] <= l2_data;
                end
                if (l2_sop && l2_channel[c]) begin
                    page_lpn[c] <= l2_lpn;
                    page_die[c] <= l2_die;
                    page_block[c] <= l2_block;
                    page_seq[c] <= next_seq[c];
                    page_cancel[c] <= l2_cancel || l2_redirected;
                    next_seq[c] <= next_seq[c] + 1'b1;
                end
            end
        end
    end

    // requested pages give their record its stamp as they leave L2
    assign stamp_valid = first && l2_requested;
    assign stamp_record = l2_record;
    assign stamp_seq = next_seq[channel];

endmodule
