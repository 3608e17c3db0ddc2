# Global placement

source [file join [file dirname [info script]] settings.tcl]
load_stage
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Spread the cells for wire length, timing and routes, with the pins and macros fixed
# The placer swells cells until its estimate of routing demand meets capacity, which left gcell edges one track
# over in global routing; aiming below capacity leaves that track free.
global_placement -timing_driven -routability_driven -routability_target_rc_metric $place_route_target -density $place_density
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max

save_stage place
