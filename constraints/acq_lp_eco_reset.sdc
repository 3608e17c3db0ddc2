# Release 2.1, core reset assertion

source constraints/acq_func.sdc

# Follow the flops' clear arcs, which the reset's assertion takes to the ports and the SRAM selects
set sta_preset_clear_arcs_enabled 1

# Core reset, from a flop on clk in the chip
# Its assertion is timed as a clocked input to the handshake ports. Its release stays asynchronous: it ends at the
# synchronizer, whose recovery and removal checks are cut.
unset_path_exceptions -from [get_ports rst_n]
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}$core -max 1.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
# The synchronizer takes the release of rst_n at any time.
set_false_path -from [get_ports rst_n] -to [get_pins -of_objects [get_cells {u_core_reset.u_sync.stage*}] -filter "lib_pin_name == RESET_B"]
