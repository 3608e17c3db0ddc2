# Global placement of release 2.0

source [file join [file dirname [info script]] settings.tcl]
load_stage
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Thin the cells at the notch's inner corner, where the routes between the two arms of the L turn
# Global routing of the first layout left eight of its ten gcell edges over capacity within 70 um of the corner.
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set corner_reach 120.0
set corner_density 50
set blockages_before [llength [[ord::get_db_block] getBlockages]]
create_blockage -region [list [expr {$notch_x - $corner_reach}] [expr {$notch_y - $corner_reach}] \
  [expr {$notch_x + $corner_reach}] $notch_y] -max_density $corner_density
create_blockage -region [list [expr {$notch_x - $corner_reach}] $notch_y $notch_x [expr {$notch_y + $corner_reach}]] \
  -max_density $corner_density

# Spread the cells for wire length, timing and routes, with the pins and macros fixed
# Aim the placer's estimate of routing demand at 75% of capacity rather than the flow's 85%, since the gated netlist
# placed at 85% left seven gcell edges over capacity in global routing and ten after repair.
set place_route_target 0.75
global_placement -timing_driven -routability_driven -routability_target_rc_metric $place_route_target -density $place_density

# Take the corner's blockages out again, since the legalizer would treat them as hard over the fixed taps
foreach blockage [lrange [[ord::get_db_block] getBlockages] $blockages_before end] {
  odb::dbBlockage_destroy $blockage
}
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max

save_stage place
