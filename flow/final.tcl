# Final layout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set ::clock_tree_built 1
load_timed_stage
set block [ord::get_db_block]

# Write the layout before extraction, which drops the router's patches
save_stage final
write_verilog -remove_cells [concat $tap_master $fill_masters] $stage_dir/final.v
puts "Wrote $stage_dir/final.v"

# Time the extracted layout at both corners in both modes
extract_corners final
report_scenes final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area
puts "Antenna violations: [check_antennas]"
puts "Padded cell sides that touch a neighbour: [count_abutments]"

# Count cells without fill and taps
set counted 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock] && $master ne $tap_master && [lsearch -exact $fill_masters $master] < 0} {
    incr counted
  }
}
puts "Cells without taps and fill: $counted"
