# Functional mode

# Clocks
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name smp_clk -period 244.379 [get_ports smp_clk]

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset synchronizers and SRAM selects work normally.
set_case_analysis 0 [get_ports test_mode]

source constraints/acq_common.sdc

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set sample [at_mean_arrival smp_clk]

# North edge, hypothesis link
set link_in [get_ports {hyp_data[*] hyp_last hyp_valid}]
set_input_delay {*}$core -max 6.7 $link_in
set_input_delay {*}$core -min 0.0 $link_in
set_output_delay {*}$core -max 6.7 [get_ports hyp_ready]
set_output_delay {*}$core -min 0.0 [get_ports hyp_ready]

# Notch edges, timekeeper
set timekeeper_in [get_ports {tk_epoch tk_wake_req}]
set_input_delay {*}$core -max 4.7 $timekeeper_in
set_input_delay {*}$core -min 0.0 $timekeeper_in
set_output_delay {*}$core -max 4.7 [get_ports tk_wake_ack]
set_output_delay {*}$core -min 0.0 [get_ports tk_wake_ack]

# South edge, reseed link
set reseed_out [get_ports {rsd_data[*] rsd_last rsd_valid}]
set_input_delay {*}$core -max 5.3 [get_ports rsd_ready]
set_input_delay {*}$core -min 0.0 [get_ports rsd_ready]
set_output_delay {*}$core -max 5.3 $reseed_out
set_output_delay {*}$core -min 0.0 $reseed_out

# West edge, sample bus timed from the sample clock pin
set sample_in [get_ports {smp_i[*] smp_q[*]}]
set_input_delay -clock smp_clk -max 110.0 $sample_in
set_input_delay -clock smp_clk -min 0.0 $sample_in

# West edge, scan ports of the core chains
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 5.0 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 5.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# West edge, scan ports of the sample chain
set_input_delay {*}$sample -max 5.0 [get_ports {scan_in[8]}]
set_input_delay {*}$sample -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$sample -max 5.0 [get_ports {scan_out[8]}]
set_output_delay {*}$sample -min 0.0 [get_ports {scan_out[8]}]

# West edge, scan and test enables reach both domains
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 5.0 $test_in
set_input_delay {*}$core -min 0.0 $test_in
set_input_delay {*}$sample -max 5.0 -add_delay $test_in
set_input_delay {*}$sample -min 0.0 -add_delay $test_in

source constraints/acq_crossings.sdc
