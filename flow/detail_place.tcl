# Detailed placement

source [file join [file dirname [info script]] settings.tcl]
load_stage
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Repair slew, load and fanout, the scan enable tree included
estimate_parasitics -placement
repair_design

# Pad tie cells, since a tie cell beside some cells breaks a poly spacing rule
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Legalize
detailed_placement
improve_placement
connect_supplies
check_placement -verbose

# Report area and timing at placement
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage detail_place
write_verilog $stage_dir/detail_place.v
