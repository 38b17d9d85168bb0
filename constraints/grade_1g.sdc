# 1 GHz grade: the functional core period and the port budgets, in ps
# Each budget keeps the share of the period that it had at 850 MHz. The release budget is the abutting
# frame budget scaled with the period, plus the 110 ps of spine, whose wires do not scale.
set func_period 1000
set frame_budget 451
set return_budget 502
set release_budget [expr {$frame_budget + 110}]
set window_budget 502
set slow_budget 400
