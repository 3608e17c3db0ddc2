# Crossings and asynchronous inputs
#
# The two clocks are asynchronous. Every path between them ends at a synchronizer's first stage or carries data
# that is held still while it crosses, so each gets a bound of one core period with the clock latencies ignored,
# and no hold check.

# Resets

# The core reset port asserts asynchronously and is released through its own synchronizer.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports rst_n]
# The core reset port has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]
# The sample reset port asserts asynchronously and is released through its own synchronizer.
set_max_delay 13.333 -ignore_clock_latency -from [get_ports smp_rst_n]
# The sample reset port has no hold relation to any clock.
set_false_path -hold -from [get_ports smp_rst_n]

# Sample domain to core

# Gray sample count into the first synchronizer stage
set count_sync [get_pins {u_capture.u_count_sync.stage[0]*/D}]
# The Gray count changes one bit a sample, so skew between bits costs at most one count.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks smp_clk] -to $count_sync
# The Gray count crosses asynchronously and has no hold relation.
set_false_path -hold -from [get_clocks smp_clk] -to $count_sync

# Word toggle, packer idle report and sample reset flag into their first synchronizer stages
set level_sync [get_pins {u_capture.u_toggle_sync.stage[0]*/D u_capture.u_busy_sync.stage[0]*/D u_capture.u_alive_sync.stage[0]*/D}]
# Single levels into two-stage synchronizers.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks smp_clk] -to $level_sync
# Single levels cross asynchronously and have no hold relation.
set_false_path -hold -from [get_clocks smp_clk] -to $level_sync

# Packed word and start count, held for eight sample periods before the toggle announces them
set held_data [get_pins {u_capture.wr_data[*]*/D u_capture.cap_start_count[*]*/D}]
# Held data is stable long before the synchronized toggle enables its capture.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks smp_clk] -to $held_data
# Held data has no hold relation, since it does not change while it is taken.
set_false_path -hold -from [get_clocks smp_clk] -to $held_data

# Core to sample domain

# Capture request of the four-phase handshake into its first synchronizer stage
set request_sync [get_pins {u_capture.u_packer.u_request_sync.stage[0]*/D}]
# A single level into a two-stage synchronizer.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk] -to $request_sync
# The request crosses asynchronously and has no hold relation.
set_false_path -hold -from [get_clocks clk] -to $request_sync
