`timescale 1ns/1ps

module gate_check
    import bbm_tb_pkg::*;
(
    input logic        clk_core,
    input logic        clk_fl,
    input logic        rst_core_n,
    input logic        rst_fl_n,
    input logic        dma_valid,
    input logic        dma_ready,
    input logic        dma_sop,
    input logic [19:0] dma_lpn
);

    localparam realtime ACCESS_TAIL_NS = 300.0;

    // the link as the intake takes it
    bit in_page;
    int page_words;
    int page_channel;
    bit [CHANNELS-1:0] link_seen [3];
    bit core_low [3];
    bit fl_low [5];
    int core_high_cycles;
    bit fl_core_low [3];
    bit fl_fl_low [3];
    int fl_high_cycles;
    bit [CHANNELS-1:0] page_seen [2];
    bit reported [GATES][2];
    int needed [GATES][2];

    initial begin
        in_page = 0;
        page_words = 0;
        page_channel = 0;
        for (int i = 0; i < 3; i++) begin
            link_seen[i] = '0;
            core_low[i] = 1;
            fl_core_low[i] = 1;
            fl_fl_low[i] = 1;
        end
        for (int i = 0; i < 5; i++)
            fl_low[i] = 1;
        core_high_cycles = 0;
        fl_high_cycles = 0;
        page_seen[0] = '0;
        page_seen[1] = '0;
        for (int g = 0; g < GATES; g++) begin
            reported[g][0] = 0;
            reported[g][1] = 0;
            needed[g][0] = 0;
            needed[g][1] = 0;
        end
    end

    function automatic string gate_name(int gate);
        if (gate < MAP_GATE)
            return $sformatf("CLK_CORE gate of channel %0d", gate);
        if (gate == MAP_GATE)
            return "map gate";
        return $sformatf("CLK_FL gate of channel %0d", gate - FLASH_GATE);
    endfunction

    function automatic bit access_near(int gate);
        return (apb_busy && apb_target == gate) || $realtime - apb_done_at[gate] < ACCESS_TAIL_NS;
    endfunction

    function automatic bit ctrl_settled();
        return !ctrl_writing && $realtime - ctrl_done_at >= ACCESS_TAIL_NS;
    endfunction

    localparam int NONE = 0;
    localparam int LINK = 1;
    localparam int CORE_RESET = 2;
    localparam int FLASH_RESET = 3;
    localparam int FORCE = 4;
    localparam int SAVE = 5;
    localparam int RESET = 6;
    localparam int PAGE = 7;

    function automatic string cause_text(int cause);
        case (cause)
            LINK: return "two edges after a page of its channel was on the link";
            CORE_RESET: return "in a CLK_CORE reset";
            FLASH_RESET: return "in a CLK_FL reset";
            FORCE: return "with GATE_FORCE set";
            SAVE: return "with SAVE_EN set";
            RESET: return "in a reset";
            default: return "while a die holds a page whose status has not been read";
        endcase
    endfunction

    // each gate and rule is reported once
    function automatic void judge(int gate, bit closed_needed, int cause);
        needed[gate][0] += cause != NONE;
        needed[gate][1] += closed_needed;
        if (cause != NONE && !gate_on[gate] && !reported[gate][0]) begin
            reported[gate][0] = 1;
            error($sformatf("%s closed, %s", gate_name(gate), cause_text(cause)));
        end
        if (closed_needed && gate_on[gate] && !reported[gate][1]) begin
            reported[gate][1] = 1;
            error($sformatf("%s open while the block is idle", gate_name(gate)));
        end
    endfunction

    // every probe in place
    initial begin
        #200.0;
        for (int g = 0; g < GATES; g++)
            if (gate_probes[g] != 1)
                error($sformatf("%s has %0d probes", gate_name(g), gate_probes[g]));
        if (gate_strays != 0)
            error($sformatf("%0d gate cells are not known", gate_strays));
    end

    // CLK_CORE gates, sampled at the edge before it updates anything, so that the link reads as the
    // intake takes it and each enable as the gate latched it for this edge
    always @(posedge clk_core) begin
        bit [CHANNELS-1:0] holds;
        bit idle;
        int cause;

        for (int c = 0; c < CHANNELS; c++)
            holds[c] = (!in_page && dma_valid && dma_sop && dma_lpn[1:0] == 2'(c)) || (in_page && page_channel == c);
        if (!rst_core_n) begin
            in_page = 0;
        end
        else if (dma_valid && dma_ready) begin
            if (!in_page) begin
                in_page = 1;
                page_words = 1;
                page_channel = dma_lpn[1:0];
            end
            else begin
                page_words++;
                in_page = page_words != WORDS;
            end
        end
        if (!rst_core_n || !rst_fl_n || (dma_valid && dma_sop))
            quiet = 0;

        link_seen[2] = link_seen[1];
        link_seen[1] = link_seen[0];
        link_seen[0] = holds;
        core_low[2] = core_low[1];
        core_low[1] = core_low[0];
        core_low[0] = !rst_core_n;
        for (int i = 4; i > 0; i--)
            fl_low[i] = fl_low[i - 1];
        fl_low[0] = !rst_fl_n;
        core_high_cycles = rst_core_n && rst_fl_n ? core_high_cycles + 1 : 0;

        if (checks_on) begin
            idle = quiet && $realtime >= quiet_from && core_high_cycles > 6 && ctrl_settled();
            for (int g = 0; g < MAP_GATE; g++) begin
                cause = NONE;
                if (link_seen[2][g])
                    cause = LINK;
                else if (core_low[0] || core_low[1] || core_low[2])
                    cause = CORE_RESET;
                else if (fl_low[0] && fl_low[1] && fl_low[2] && fl_low[3] && fl_low[4])
                    cause = FLASH_RESET;
                else if (ctrl_value[4 + g] && ctrl_settled())
                    cause = FORCE;
                judge(g, idle && !ctrl_value[4 + g] && !access_near(g) && holds == 0 && link_seen[1] == 0
                      && link_seen[2] == 0, cause);
            end
            cause = NONE;
            if (ctrl_value[0] && ctrl_settled())
                cause = SAVE;
            else if (core_low[0] || core_low[1] || core_low[2])
                cause = CORE_RESET;
            else if (ctrl_value[8] && ctrl_settled())
                cause = FORCE;
            judge(MAP_GATE, idle && !ctrl_value[0] && !ctrl_value[8] && !access_near(MAP_GATE), cause);
        end
    end

    // CLK_FL gates
    always @(posedge clk_fl) begin
        bit [CHANNELS-1:0] pages;
        bit idle;
        int cause;

        for (int c = 0; c < CHANNELS; c++) begin
            pages[c] = 0;
            for (int d = 0; d < DIES; d++)
                pages[c] |= die_holds_page[c][d];
        end
        fl_core_low[2] = fl_core_low[1];
        fl_core_low[1] = fl_core_low[0];
        fl_core_low[0] = !rst_core_n;
        fl_fl_low[2] = fl_fl_low[1];
        fl_fl_low[1] = fl_fl_low[0];
        fl_fl_low[0] = !rst_fl_n;
        fl_high_cycles = rst_core_n && rst_fl_n ? fl_high_cycles + 1 : 0;

        if (checks_on) begin
            idle = quiet && $realtime >= quiet_from && fl_high_cycles > 6;
            for (int c = 0; c < CHANNELS; c++) begin
                cause = NONE;
                if (fl_core_low[0] || fl_core_low[1] || fl_core_low[2] || fl_fl_low[0] || fl_fl_low[1] || fl_fl_low[2])
                    cause = RESET;
                else if (page_seen[0][c] && page_seen[1][c])
                    cause = PAGE;
                judge(FLASH_GATE + c, idle, cause);
            end
        end
        page_seen[1] = page_seen[0];
        page_seen[0] = pages;
    end

    // edges judged, which the run script requires of every gate over the runs
    final
        for (int g = 0; g < GATES; g++)
            $display("- gate rules: %s had to pass %0d edges and to stop at %0d", gate_name(g), needed[g][0],
                     needed[g][1]);

endmodule

bind bbm_tb gate_check u_gate_check (
    .clk_core   (clk_core),
    .clk_fl     (clk_fl),
    .rst_core_n (rst_core_n),
    .rst_fl_n   (rst_fl_n),
    .dma_valid  (dma_valid),
    .dma_ready  (dma_ready),
    .dma_sop    (dma_sop),
    .dma_lpn    (dma_lpn)
);
