# Scan shift mode

# Clocks
create_clock -name clk -period 20.0 [get_ports clk]
create_clock -name smp_clk -period 20.0 [get_ports smp_clk]

# Scan shift is on in this mode.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on, so resets come straight from the ports and the SRAMs stay deselected.
set_case_analysis 1 [get_ports test_mode]

source constraints/acq_common.sdc

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set sample [at_mean_arrival smp_clk]

# Core domain ports
set core_in [get_ports {hyp_data[*] hyp_last hyp_valid tk_epoch tk_wake_req rsd_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports {hyp_ready tk_wake_ack rsd_data[*] rsd_last rsd_valid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 5.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 5.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# Sample domain ports
set sample_in [get_ports {smp_i[*] smp_q[*] scan_in[8]}]
set_input_delay {*}$sample -max 5.0 $sample_in
set_input_delay {*}$sample -min 0.0 $sample_in
set_output_delay {*}$sample -max 5.0 [get_ports {scan_out[8]}]
set_output_delay {*}$sample -min 0.0 [get_ports {scan_out[8]}]

# Scan and test enables reach both domains
set test_in [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max 5.0 $test_in
set_input_delay {*}$core -min 0.0 $test_in
set_input_delay {*}$sample -max 5.0 -add_delay $test_in
set_input_delay {*}$sample -min 0.0 -add_delay $test_in

source constraints/acq_crossings.sdc
