# the clock ports keep the driving cell that the block's constraints give them
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
