`timescale 1ns/1ps

module reset_x_tb;

    localparam realtime RESET_LENGTH = 640.0;
    localparam realtime SETTLE = 3000.0;

    logic clk_core = 1'b0;
    logic clk_fl = 1'b0;
    logic pclk = 1'b0;
    logic rst_core_n = 1'b1;
    logic rst_fl_n = 1'b1;
    logic presetn = 1'b1;

    logic        dma_ready;
    logic        dma_rf_valid;
    logic [19:0] dma_rf_lpn;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic        apb_irq;
    logic [3:0]  phy_ce_n [4];
    logic        phy_cle [4];
    logic        phy_ale [4];
    logic        phy_we [4];
    logic        phy_re [4];
    logic [7:0]  phy_dq_out [4];
    logic [79:0] scan_out;

    bbm_top dut (
        .clk_core      (clk_core),
        .clk_fl        (clk_fl),
        .pclk          (pclk),
        .rst_core_n    (rst_core_n),
        .rst_fl_n      (rst_fl_n),
        .presetn       (presetn),
        .dma_valid     (1'b0),
        .dma_ready     (dma_ready),
        .dma_sop       (1'b0),
        .dma_lpn       (20'd0),
        .dma_data      (32'd0),
        .dma_rf_valid  (dma_rf_valid),
        .dma_rf_lpn    (dma_rf_lpn),
        .dma_rf_ready  (1'b0),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_paddr     (16'd0),
        .apb_pwdata    (32'd0),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .apb_irq       (apb_irq),
        .phy0_ce_n     (phy_ce_n[0]),
        .phy0_cle      (phy_cle[0]),
        .phy0_ale      (phy_ale[0]),
        .phy0_we       (phy_we[0]),
        .phy0_re       (phy_re[0]),
        .phy0_dq_out   (phy_dq_out[0]),
        .phy0_dq_in    (8'd0),
        .phy0_dq_valid (1'b0),
        .phy0_phase    (1'b0),
        .phy1_ce_n     (phy_ce_n[1]),
        .phy1_cle      (phy_cle[1]),
        .phy1_ale      (phy_ale[1]),
        .phy1_we       (phy_we[1]),
        .phy1_re       (phy_re[1]),
        .phy1_dq_out   (phy_dq_out[1]),
        .phy1_dq_in    (8'd0),
        .phy1_dq_valid (1'b0),
        .phy1_phase    (1'b0),
        .phy2_ce_n     (phy_ce_n[2]),
        .phy2_cle      (phy_cle[2]),
        .phy2_ale      (phy_ale[2]),
        .phy2_we       (phy_we[2]),
        .phy2_re       (phy_re[2]),
        .phy2_dq_out   (phy_dq_out[2]),
        .phy2_dq_in    (8'd0),
        .phy2_dq_valid (1'b0),
        .phy2_phase    (1'b0),
        .phy3_ce_n     (phy_ce_n[3]),
        .phy3_cle      (phy_cle[3]),
        .phy3_ale      (phy_ale[3]),
        .phy3_we       (phy_we[3]),
        .phy3_re       (phy_re[3]),
        .phy3_dq_out   (phy_dq_out[3]),
        .phy3_dq_in    (8'd0),
        .phy3_dq_valid (1'b0),
        .phy3_phase    (1'b0),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (80'd0),
        .scan_out      (scan_out)
    );

    // clocks, CLK_FL slightly slow so that its edges walk across CLK_CORE
    always #5.0 clk_core = !clk_core;
    initial #3.7 forever #5.035 clk_fl = !clk_fl;
    initial #1.3 forever #20.0 pclk = !pclk;

    // control outputs
    // dma_rf_lpn, apb_prdata, phyN_dq_out and scan_out are data and are left out.
    localparam int CONTROLS = 37;

    logic [CONTROLS-1:0] controls;
    string               control_name [CONTROLS];

    assign controls[0] = dma_ready;
    assign controls[1] = dma_rf_valid;
    assign controls[2] = apb_pready;
    assign controls[3] = apb_pslverr;
    assign controls[4] = apb_irq;
    for (genvar c = 0; c < 4; c++) begin : g_phy
        assign controls[5 + 8 * c +: 4] = phy_ce_n[c];
        assign controls[9 + 8 * c] = phy_cle[c];
        assign controls[10 + 8 * c] = phy_ale[c];
        assign controls[11 + 8 * c] = phy_we[c];
        assign controls[12 + 8 * c] = phy_re[c];
    end

    initial begin
        control_name[0] = "dma_ready";
        control_name[1] = "dma_rf_valid";
        control_name[2] = "apb_pready";
        control_name[3] = "apb_pslverr";
        control_name[4] = "apb_irq";
        for (int c = 0; c < 4; c++) begin
            for (int b = 0; b < 4; b++)
                control_name[5 + 8 * c + b] = $sformatf("phy%0d_ce_n[%0d]", c, b);
            control_name[9 + 8 * c] = $sformatf("phy%0d_cle", c);
            control_name[10 + 8 * c] = $sformatf("phy%0d_ale", c);
            control_name[11 + 8 * c] = $sformatf("phy%0d_we", c);
            control_name[12 + 8 * c] = $sformatf("phy%0d_re", c);
        end
    end

    // unknown outputs, once the first reset has been held for its length
    bit                  armed = 1'b0;
    bit [CONTROLS-1:0]   seen_unknown = '0;
    int                  errors = 0;
    string               phase = "first reset";

    always #1.0 begin
        if (armed) begin
            for (int i = 0; i < CONTROLS; i++) begin
                if ((controls[i] !== 1'b0 && controls[i] !== 1'b1) && !seen_unknown[i]) begin
                    seen_unknown[i] = 1'b1;
                    errors++;
                    $display("RESET-X ERROR %s is %b at %0.1f ns, %s", control_name[i], controls[i], $realtime, phase);
                end
            end
        end
    end

    // the minimum length of each reset, all together from an unknown state and then each alone
    initial begin
        int unknown;
        #20.0;
        unknown = 0;
        for (int i = 0; i < CONTROLS; i++)
            if (controls[i] !== 1'b0 && controls[i] !== 1'b1)
                unknown++;
        $display("- %0d of %0d control outputs unknown after two clock cycles without reset", unknown, CONTROLS);
        rst_core_n = 1'b0;
        rst_fl_n = 1'b0;
        presetn = 1'b0;
        #(RESET_LENGTH);
        armed = 1'b1;
        phase = "after all resets";
        rst_core_n = 1'b1;
        rst_fl_n = 1'b1;
        presetn = 1'b1;
        #(SETTLE);

        phase = "in rst_core_n alone";
        rst_core_n = 1'b0;
        #(RESET_LENGTH);
        phase = "after rst_core_n alone";
        rst_core_n = 1'b1;
        #(SETTLE);

        phase = "in rst_fl_n alone";
        rst_fl_n = 1'b0;
        #(RESET_LENGTH);
        phase = "after rst_fl_n alone";
        rst_fl_n = 1'b1;
        #(SETTLE);

        phase = "in presetn alone";
        presetn = 1'b0;
        #(RESET_LENGTH);
        phase = "after presetn alone";
        presetn = 1'b1;
        #(SETTLE);

        if (errors == 0)
            $display("RESET-X PASS");
        else
            $display("RESET-X FAIL %0d control outputs unknown", errors);
        $finish;
    end

endmodule
