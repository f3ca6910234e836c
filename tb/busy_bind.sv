`timescale 1ns/1ps

bind bbm_channel busy_check u_busy_check (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .rst_fl_n    (rst_fl_n),
    .test_mode   (test_mode),
    .page_valid  (page_valid),
    .page_sop    (page_sop),
    .redir_valid (redir_valid),
    .fail_done   (fail_done),
    .spare_take  (spare_take),
    .rf_ready    (rf_ready),
    .cfg_valid   (cfg_valid),
    .fail_valid  (fail_valid),
    .rf_valid    (rf_valid),
    .cmt_count   (cmt_count),
    .busy        (busy)
);
