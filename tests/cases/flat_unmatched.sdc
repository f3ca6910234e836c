# the functional constraints with a misspelt DMA port, which matches nothing
source constraints/bbm_top.func.sdc
set_input_delay -clock CLK_CORE -max 4.0 [get_ports dma_lpm*]
