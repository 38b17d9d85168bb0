# 850 MHz grade: the functional core period and the port budgets, in ps
set func_period 1176
set frame_budget 530
set return_budget 590
set release_budget 640
set window_budget 590
set slow_budget 470
