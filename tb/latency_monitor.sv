`timescale 1ns/1ps

module latency_monitor
    import bbm_pkg::*;
(
    input  logic                                 clk_core,
    input  logic                                 rst_core_n,
    input  logic                                 rst_fl_n,

    // fail status register of each sequencer, on the gated CLK_FL
    input  logic [CHANNELS-1:0]                  fl_clk,
    input  logic [CHANNELS-1:0]                  fl_push,
    input  logic [CHANNELS-1:0][ENTRY_BITS-1:0]  fl_entry,
    input  logic [CHANNELS-1:0][1:0]             fl_code,

    // each tracker, on its gated CLK_CORE
    input  logic [CHANNELS-1:0]                  chan_clk,
    input  logic [CHANNELS-1:0]                  status_valid,
    input  logic [CHANNELS-1:0][ENTRY_BITS-1:0]  status_entry,
    input  logic [CHANNELS-1:0][1:0]             status_code,
    input  logic [CHANNELS-1:0]                  status_fail,
    input  logic [CHANNELS-1:0]                  report_start,
    input  logic [CHANNELS-1:0]                  wait_any,
    input  logic [CHANNELS-1:0][ENTRY_BITS-1:0]  report_entry,
    input  logic [CHANNELS-1:0][19:0]            report_lpn,
    input  logic [CHANNELS-1:0]                  redir_valid,
    input  logic [CHANNELS-1:0][11:0]            redir_block,
    input  logic [CHANNELS-1:0][7:0]             redir_page,

    // redirect engine, on the map clock
    input  logic                                 map_clk,
    input  logic                                 engine_busy,
    input  logic                                 broadcast_near,
    input  logic [CHANNELS-1:0]                  ready_report,
    input  logic                                 pick_valid,
    input  logic [1:0]                           pick,
    input  logic                                 map_grant,
    input  logic                                 hold,
    input  logic                                 decide,
    input  logic                                 stale,
    input  logic [11:0]                          logical_block,
    input  logic [7:0]                           failed_page
);

    localparam logic [1:0] STATUS_FAIL = 2'd1;

    typedef enum int {
        AT_PARTITION,
        AT_ENGINE,
        IN_SERVICE,
        BROADCAST,
        FINISHED
    } stage_t;

    typedef struct {
        int                channel;
        int                entry;
        realtime           status_time;
        stage_t            stage;
        string             contention;
        logic [19:0]       lpn;
        realtime           decided_time;
        bit [CHANNELS-1:0] applied;
        realtime           applied_time;
    } fail_t;

    // fail statuses between the sequencer and the tracker, in FIFO order
    typedef struct {
        int      entry;
        realtime status_time;
    } pushed_t;

    pushed_t pushed [CHANNELS][$];
    fail_t   fails [$];

    realtime core_period;
    realtime last_core_edge;
    realtime last_fl_edge [CHANNELS];
    int      bar;
    int      worst_uncontended;
    int      worst_any;
    int      count_uncontended;
    int      count_contended;
    int      count_dropped;

    initial begin
        if (!$value$plusargs("latency_bar=%d", bar))
            bar = 14;
        core_period = 0.0;
        last_core_edge = 0.0;
        worst_uncontended = -1;
        worst_any = -1;
        count_uncontended = 0;
        count_contended = 0;
        count_dropped = 0;
        for (int c = 0; c < CHANNELS; c++)
            last_fl_edge[c] = 0.0;
    end

    function automatic logic [11:0] block_of(input logic [19:0] lpn);
        return {lpn[19:12], lpn[3:0]};
    endfunction

    // core period and resets
    // Fails in flight when a reset asserts are dropped, because the reset clears their path.
    always @(posedge clk_core) begin
        if (last_core_edge > 0.0)
            core_period = $realtime - last_core_edge;
        last_core_edge = $realtime;
        if (!rst_core_n || !rst_fl_n) begin
            foreach (fails[i])
                if (fails[i].stage != FINISHED)
                    count_dropped++;
            fails.delete();
            for (int c = 0; c < CHANNELS; c++)
                pushed[c].delete();
        end
    end

    // fail status registered on CLK_FL
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
        always @(posedge fl_clk[c]) begin
            if (rst_core_n && rst_fl_n && fl_push[c] && fl_code[c] == STATUS_FAIL)
                pushed[c].push_back('{entry: int'(fl_entry[c]), status_time: last_fl_edge[c]});
            last_fl_edge[c] = $realtime;
        end

        // status and fail register in the tracker
        always @(posedge chan_clk[c]) begin
            if (rst_core_n && rst_fl_n) begin
                if (status_valid[c] && status_code[c] == STATUS_FAIL) begin
                    if (pushed[c].size() == 0 || pushed[c][0].entry != int'(status_entry[c])) begin
                        $error("latency monitor: channel %0d popped a fail status of entry %0d that it did not see pushed",
                               c, status_entry[c]);
                    end else begin
                        // a later status of the same entry means that an earlier fail left without a report
                        foreach (fails[i])
                            if (fails[i].channel == c && fails[i].entry == int'(status_entry[c]) && fails[i].stage == AT_PARTITION) begin
                                fails[i].stage = FINISHED;
                                count_dropped++;
                            end
                        if (status_fail[c])
                            fails.push_back('{channel: c,
                                              entry: int'(status_entry[c]),
                                              status_time: pushed[c][0].status_time,
                                              stage: AT_PARTITION,
                                              contention: (report_start[c] && !wait_any[c]) ? "" : "partition busy",
                                              lpn: '0,
                                              decided_time: 0.0,
                                              applied: '0,
                                              applied_time: 0.0});
                        else
                            count_dropped++;
                        void'(pushed[c].pop_front());
                    end
                end

                if (report_start[c]) begin
                    foreach (fails[i])
                        if (fails[i].channel == c && fails[i].entry == int'(report_entry[c]) && fails[i].stage == AT_PARTITION) begin
                            fails[i].stage = AT_ENGINE;
                            fails[i].lpn = report_lpn[c];
                        end
                end

                // redirect applied by this tracker
                if (redir_valid[c])
                    foreach (fails[i])
                        if (fails[i].stage == BROADCAST && !fails[i].applied[c]
                            && block_of(fails[i].lpn) == redir_block[c] && fails[i].lpn[11:4] == redir_page[c]) begin
                            fails[i].applied[c] = 1'b1;
                            fails[i].applied_time = $realtime;
                            if (&fails[i].applied)
                                finish_fail(i);
                        end
            end
        end
    end

    // redirect engine
    // A report counts as contended when it is not picked in the first map clock that it is ready,
    // or when the engine holds it for the map port, a record or an open refetch range.
    always @(posedge map_clk) begin
        if (rst_core_n && rst_fl_n) begin
            for (int c = 0; c < CHANNELS; c++)
                if (ready_report[c])
                    foreach (fails[i])
                        if (fails[i].channel == c && fails[i].stage == AT_ENGINE) begin
                            if (!engine_busy && pick_valid && pick == 2'(c) && map_grant)
                                fails[i].stage = IN_SERVICE;
                            else if (fails[i].contention == "")
                                fails[i].contention = !engine_busy && pick == 2'(c) ? "map port busy" : "engine busy";
                        end

            foreach (fails[i])
                if (fails[i].stage == IN_SERVICE) begin
                    // broadcast_near covers the write state too, which a report in service has not reached
                    if (broadcast_near && hold && fails[i].contention == "")
                        fails[i].contention = "engine hold";
                    if (decide) begin
                        if (stale) begin
                            fails[i].stage = FINISHED;
                            count_dropped++;
                        end else if (logical_block != block_of(fails[i].lpn) || failed_page != fails[i].lpn[11:4]) begin
                            $error("latency monitor: engine decided block %03h page %0d, expected lpn %05h",
                                   logical_block, failed_page, fails[i].lpn);
                        end else begin
                            fails[i].stage = BROADCAST;
                            fails[i].decided_time = $realtime;
                        end
                    end
                end
        end
    end

    // CLK_CORE edges after the status register's CLK_FL edge, up to the last tracker's update
    function automatic void finish_fail(int i);
        int cycles;
        cycles = int'($ceil((fails[i].applied_time - fails[i].status_time) / core_period - 1.0e-6));
        fails[i].stage = FINISHED;
        if (fails[i].contention != "") begin
            count_contended++;
        end else begin
            count_uncontended++;
            if (cycles > worst_uncontended)
                worst_uncontended = cycles;
        end
        if (cycles > worst_any)
            worst_any = cycles;
        $display("- redirect latency: channel %0d entry %0d lpn %05h, status at %0.1f ns, applied at %0.1f ns, %0d cycles%s",
                 fails[i].channel, fails[i].entry, fails[i].lpn, fails[i].status_time, fails[i].applied_time, cycles,
                 fails[i].contention == "" ? "" : {", contended: ", fails[i].contention});
        if (fails[i].contention == "" && cycles > bar)
            $error("latency monitor: %0d cycles from status to redirect, over %0d", cycles, bar);
    endfunction

    // a redirect that has not reached every tracker well after its decision is lost on the way
    final begin
        int open;
        open = 0;
        foreach (fails[i]) begin
            if (fails[i].stage != FINISHED) begin
                open++;
                $display("- redirect latency: channel %0d entry %0d lpn %05h still open, %s", fails[i].channel, fails[i].entry,
                         fails[i].lpn, fails[i].stage.name());
            end
            if (fails[i].stage == BROADCAST && last_core_edge - fails[i].decided_time > 20 * core_period)
                $error("latency monitor: the redirect of lpn %05h reached trackers %b only", fails[i].lpn, fails[i].applied);
        end
        $display("- redirect latency: %0d uncontended, %0d contended, %0d without a redirect, %0d still open at the end",
                 count_uncontended, count_contended, count_dropped, open);
        if (worst_any >= 0)
            $display("- redirect latency: %0d cycles at most over every fail", worst_any);
        if (worst_uncontended >= 0)
            $display("FIGURE redirect_latency_cycles %0d", worst_uncontended);
    end

endmodule

bind bbm_top latency_monitor u_latency_monitor (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .rst_fl_n       (rst_fl_n),
    .fl_clk         ({u_chan3.u_channel_flash.clk_fl_gated, u_chan2.u_channel_flash.clk_fl_gated,
                      u_chan1.u_channel_flash.clk_fl_gated, u_chan0.u_channel_flash.clk_fl_gated}),
    .fl_push        ({u_chan3.u_channel_flash.status_push, u_chan2.u_channel_flash.status_push,
                      u_chan1.u_channel_flash.status_push, u_chan0.u_channel_flash.status_push}),
    .fl_entry       ({u_chan3.u_channel_flash.push_entry, u_chan2.u_channel_flash.push_entry,
                      u_chan1.u_channel_flash.push_entry, u_chan0.u_channel_flash.push_entry}),
    .fl_code        ({u_chan3.u_channel_flash.push_code, u_chan2.u_channel_flash.push_code,
                      u_chan1.u_channel_flash.push_code, u_chan0.u_channel_flash.push_code}),
    .chan_clk       (gclk_chan),
    .status_valid   ({u_chan3.u_tracker.status_valid, u_chan2.u_tracker.status_valid,
                      u_chan1.u_tracker.status_valid, u_chan0.u_tracker.status_valid}),
    .status_entry   ({u_chan3.u_tracker.status_entry, u_chan2.u_tracker.status_entry,
                      u_chan1.u_tracker.status_entry, u_chan0.u_tracker.status_entry}),
    .status_code    ({u_chan3.u_tracker.status_code, u_chan2.u_tracker.status_code,
                      u_chan1.u_tracker.status_code, u_chan0.u_tracker.status_code}),
    .status_fail    ({u_chan3.u_tracker.status_fail, u_chan2.u_tracker.status_fail,
                      u_chan1.u_tracker.status_fail, u_chan0.u_tracker.status_fail}),
    .report_start   ({u_chan3.u_tracker.report_start, u_chan2.u_tracker.report_start,
                      u_chan1.u_tracker.report_start, u_chan0.u_tracker.report_start}),
    .wait_any       ({u_chan3.u_tracker.wait_any, u_chan2.u_tracker.wait_any,
                      u_chan1.u_tracker.wait_any, u_chan0.u_tracker.wait_any}),
    .report_entry   ({u_chan3.u_tracker.report_entry, u_chan2.u_tracker.report_entry,
                      u_chan1.u_tracker.report_entry, u_chan0.u_tracker.report_entry}),
    .report_lpn     ({u_chan3.u_tracker.report_lpn, u_chan2.u_tracker.report_lpn,
                      u_chan1.u_tracker.report_lpn, u_chan0.u_tracker.report_lpn}),
    .redir_valid    ({u_chan3.u_tracker.redir_valid, u_chan2.u_tracker.redir_valid,
                      u_chan1.u_tracker.redir_valid, u_chan0.u_tracker.redir_valid}),
    .redir_block    ({u_chan3.u_tracker.redir_block, u_chan2.u_tracker.redir_block,
                      u_chan1.u_tracker.redir_block, u_chan0.u_tracker.redir_block}),
    .redir_page     ({u_chan3.u_tracker.redir_page, u_chan2.u_tracker.redir_page,
                      u_chan1.u_tracker.redir_page, u_chan0.u_tracker.redir_page}),
    .map_clk        (gclk_map),
    .engine_busy    (u_redirect_engine.engine_busy),
    .broadcast_near (u_redirect_engine.broadcast_near),
    .ready_report   (u_redirect_engine.ready_report),
    .pick_valid     (u_redirect_engine.pick_valid),
    .pick           (u_redirect_engine.pick),
    .map_grant      (u_redirect_engine.map_grant),
    .hold           (u_redirect_engine.hold),
    .decide         (u_redirect_engine.decide),
    .stale          (u_redirect_engine.stale),
    .logical_block  (u_redirect_engine.logical_block),
    .failed_page    (u_redirect_engine.failed_page)
);
