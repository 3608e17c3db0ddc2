# Core reset that arrives 4 ns after the clock edge, which the ports' budgets cannot take

source constraints/acq_lp_eco_reset.sdc
set_input_delay {*}$core -max 4.0 [get_ports rst_n]
