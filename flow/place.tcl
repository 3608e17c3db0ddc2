# Global placement

source [file join [file dirname [info script]] settings.tcl]
load_stage
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Spread the cells for wire length and timing, with the pins and macros fixed
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max

save_stage place
