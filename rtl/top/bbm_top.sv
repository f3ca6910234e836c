module bbm_top
    import bbm_pkg::*;
(
    // clocks and resets
    input  logic                           clk_core,
    input  logic                           clk_fl,
    input  logic                           pclk,
    input  logic                           rst_core_n,
    input  logic                           rst_fl_n,
    input  logic                           presetn,

    // save DMA
    input  logic                           dma_valid,
    output logic                           dma_ready,
    input  logic                           dma_sop,
    input  logic [19:0]                    dma_lpn,
    input  logic [31:0]                    dma_data,
    output logic                           dma_rf_valid,
    output logic [19:0]                    dma_rf_lpn,
    input  logic                           dma_rf_ready,

    // configuration
    input  logic                           apb_psel,
    input  logic                           apb_penable,
    input  logic                           apb_pwrite,
    input  logic [15:0]                    apb_paddr,
    input  logic [31:0]                    apb_pwdata,
    output logic [31:0]                    apb_prdata,
    output logic                           apb_pready,
    output logic                           apb_pslverr,
    output logic                           apb_irq,

    // flash PHY of channel 0, on clk_fl
    output logic [DIES-1:0]                phy0_ce_n,
    output logic                           phy0_cle,
    output logic                           phy0_ale,
    output logic                           phy0_we,
    output logic                           phy0_re,
    output logic [7:0]                     phy0_dq_out,
    input  logic [7:0]                     phy0_dq_in,
    input  logic                           phy0_dq_valid,
    input  logic                           phy0_phase,

    // flash PHY of channel 1, on clk_fl
    output logic [DIES-1:0]                phy1_ce_n,
    output logic                           phy1_cle,
    output logic                           phy1_ale,
    output logic                           phy1_we,
    output logic                           phy1_re,
    output logic [7:0]                     phy1_dq_out,
    input  logic [7:0]                     phy1_dq_in,
    input  logic                           phy1_dq_valid,
    input  logic                           phy1_phase,

    // flash PHY of channel 2, on clk_fl
    output logic [DIES-1:0]                phy2_ce_n,
    output logic                           phy2_cle,
    output logic                           phy2_ale,
    output logic                           phy2_we,
    output logic                           phy2_re,
    output logic [7:0]                     phy2_dq_out,
    input  logic [7:0]                     phy2_dq_in,
    input  logic                           phy2_dq_valid,
    input  logic                           phy2_phase,

    // flash PHY of channel 3, on clk_fl
    output logic [DIES-1:0]                phy3_ce_n,
    output logic                           phy3_cle,
    output logic                           phy3_ale,
    output logic                           phy3_we,
    output logic                           phy3_re,
    output logic [7:0]                     phy3_dq_out,
    input  logic [7:0]                     phy3_dq_in,
    input  logic                           phy3_dq_valid,
    input  logic                           phy3_phase,

    // test
    input  logic                           scan_en,
    input  logic                           test_mode,
    input  logic [ALL_SCAN_CHAINS-1:0]     scan_in,
    output logic [ALL_SCAN_CHAINS-1:0]     scan_out
);

endmodule
