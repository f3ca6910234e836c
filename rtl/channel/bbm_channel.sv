module bbm_channel
    import bbm_pkg::*;
(
    // clocks and resets
    input  logic                           clk_core,
    input  logic                           clk_fl,
    input  logic                           rst_core_n,
    input  logic                           rst_fl_n,

    // page words from stripe_issue
    input  logic                           page_valid,
    input  logic                           page_sop,
    input  logic [31:0]                    page_data,
    input  logic [19:0]                    page_lpn,
    input  logic [1:0]                     page_die,
    input  logic [11:0]                    page_block,
    input  logic [SEQ_BITS-1:0]            page_seq,
    input  logic                           page_cancel,
    output logic                           page_half_free,
    output logic [DIES-1:0]                page_entry_free,

    // fail reports to the redirect engine
    output logic                           fail_valid,
    output logic [ENTRY_BITS-1:0]          fail_entry,
    output logic [19:0]                    fail_lpn,
    output logic [1:0]                     fail_die,
    output logic [11:0]                    fail_block,
    input  logic                           fail_done,

    // spare offered with the fail report
    output logic                           spare_valid,
    output logic [1:0]                     spare_die,
    output logic [11:0]                    spare_block,
    input  logic                           spare_take,

    // redirect broadcast
    input  logic                           redir_valid,
    input  logic [11:0]                    redir_block,
    input  logic [7:0]                     redir_page,
    input  logic                           redir_lost,

    // refetch ranges
    output logic                           rf_valid,
    output logic [19:0]                    rf_lpn,
    output logic [7:0]                     rf_last_page,
    input  logic                           rf_ready,

    // commit count
    output logic [SEQ_BITS-1:0]            cmt_count,

    // configuration access
    input  logic                           cfg_valid,
    input  logic                           cfg_write,
    input  logic [9:0]                     cfg_addr,
    input  logic [31:0]                    cfg_wdata,
    output logic                           cfg_ready,
    output logic                           cfg_error,
    output logic [31:0]                    cfg_rdata,

    output logic                           busy,

    // flash PHY, on clk_fl
    output logic [DIES-1:0]                phy_ce_n,
    output logic                           phy_cle,
    output logic                           phy_ale,
    output logic                           phy_we,
    output logic                           phy_re,
    output logic [7:0]                     phy_dq_out,
    input  logic [7:0]                     phy_dq_in,
    input  logic                           phy_dq_valid,
    input  logic                           phy_phase,

    // test
    input  logic                           scan_en,
    input  logic                           test_mode,
    input  logic [CHANNEL_SCAN_CHAINS-1:0] scan_in,
    output logic [CHANNEL_SCAN_CHAINS-1:0] scan_out
);

endmodule
