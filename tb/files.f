tb/bbm_tb_pkg.sv
tb/dma_model.sv
tb/phy_model.sv
tb/bbm_tb.sv
