tb/bbm_tb_pkg.sv
tb/channel/chan_bench_pkg.sv
tb/phy_model.sv
tb/busy_check.sv
tb/channel/chan_check.sv
tb/channel/chan_tb.sv
