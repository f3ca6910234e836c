`timescale 1ns/1ps

module busy_check
    import bbm_tb_pkg::*;
(
    input logic       clk_core,
    input logic       rst_core_n,
    input logic       rst_fl_n,
    input logic       test_mode,
    input logic       page_valid,
    input logic       page_sop,
    input logic       redir_valid,
    input logic       fail_done,
    input logic       spare_take,
    input logic       rf_ready,
    input logic       cfg_valid,
    input logic       fail_valid,
    input logic       rf_valid,
    input logic [7:0] cmt_count,
    input logic       busy
);

    localparam int DEPTH = 4;

    // samples at the partition's own edges, index 0 the latest
    bit pulse_in [DEPTH];
    bit cfg_in [DEPTH];
    bit report_out [DEPTH];
    bit fl_low [DEPTH];
    bit [7:0] taken [DEPTH];
    bit [7:0] released [DEPTH];
    bit [7:0] first_words;
    int since_release;
    bit reported [6];
    int needed;
    string where;

    initial begin
        for (int i = 0; i < DEPTH; i++) begin
            pulse_in[i] = 0;
            cfg_in[i] = 0;
            report_out[i] = 0;
            fl_low[i] = 0;
            taken[i] = 0;
            released[i] = 0;
        end
        first_words = 0;
        since_release = 0;
        where = $sformatf("%m");
        needed = 0;
        for (int i = 0; i < 6; i++)
            reported[i] = 0;
    end

    function automatic void fault(int rule, string message);
        if (!reported[rule]) begin
            reported[rule] = 1;
            error($sformatf("busy of %s: %s", where, message));
        end
    endfunction

    // inputs and outputs as the partition's registers sample them
    always @(posedge clk_core) begin
        for (int i = DEPTH - 1; i > 0; i--) begin
            pulse_in[i] = pulse_in[i - 1];
            cfg_in[i] = cfg_in[i - 1];
            report_out[i] = report_out[i - 1];
            fl_low[i] = fl_low[i - 1];
            taken[i] = taken[i - 1];
            released[i] = released[i - 1];
        end
        if (!rst_core_n) begin
            since_release = 0;
            first_words = 0;
            for (int i = 0; i < DEPTH; i++) begin
                pulse_in[i] = 0;
                cfg_in[i] = 0;
                report_out[i] = 0;
                taken[i] = 0;
                released[i] = 0;
            end
        end
        else begin
            since_release++;
            if (page_valid && page_sop)
                first_words++;
        end
        pulse_in[0] = rst_core_n && (page_valid || redir_valid || fail_done || spare_take || rf_ready || cfg_valid);
        cfg_in[0] = rst_core_n && cfg_valid;
        report_out[0] = rst_core_n && (fail_valid || rf_valid);
        fl_low[0] = !rst_fl_n;
        taken[0] = first_words;
        released[0] = cmt_count;

        if (checks_on && rst_core_n && since_release > (test_mode ? 0 : 2) && (pulse_in[2] || cfg_in[2] || cfg_in[3]
                || report_out[1] || taken[3] != released[1]))
            needed++;
        if (checks_on && !busy) begin
            if (!rst_core_n || since_release <= (test_mode ? 0 : 2))
                fault(0, "low while the partition's core reset has not released");
            else if (pulse_in[2])
                fault(1, "low one edge after an input word or pulse was taken");
            else if (cfg_in[2] || cfg_in[3])
                fault(2, "low while a configuration access is in progress");
            else if (report_out[1])
                fault(3, "low while a fail report or a range is presented");
            else if (taken[3] != released[1])
                fault(4, "low while a tracker entry is open");
            else if (fl_low[1] && fl_low[2] && fl_low[3])
                fault(5, "low in a CLK_FL reset");
        end
    end

    final
        $display("- busy rules: %s had to be busy at %0d edges", where, needed);

endmodule
