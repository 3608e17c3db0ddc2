# Routing

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set ::clock_tree_built 1
load_timed_stage
set block [ord::get_db_block]

set layer_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set diode_master sky130_fd_sc_hd__diode_2
set setup_margin 0.05
set hold_margin 0.05
set slew_margin 10
set congestion_iterations 100
set setup_floor -0.1

# Cut the routing capacity of the lower layers, which the pins and rails crowd
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $signal_layers -clock $signal_layers

# Route on the global grid, and count the gcell edges over their adjusted capacity
proc route_globally {name} {
  set report $::stage_dir/$name.congestion.rpt
  file delete $report
  global_route -congestion_iterations $::congestion_iterations -congestion_report_file $report -verbose
  estimate_parasitics -global_routing
  report_scenes $name
  # The router writes no report when no edge is over its capacity
  if {![file exists $report]} {
    set handle [open $report w]
    puts $handle "no gcell edge over its adjusted capacity"
    close $handle
  }
  set handle [open $report]
  set edges [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  puts "Global routing $name: $edges gcell edges over their adjusted capacity"
  return $edges
}

route_globally global

# Repair timing on the global routes, then route again around the moved cells
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
# Repair hold only where an end misses it, since each call also pads every end near the margin
if {[worst_slack_of min] < 0} {
  repair_timing -hold -hold_margin $hold_margin {*}$repair_options
}
without_case_analysis {
  repair_design -slew_margin $slew_margin
}
detailed_placement
connect_supplies
check_placement -verbose
route_globally repaired

# Protect long nets against antennas with diodes
repair_antennas $diode_master -iterations 5 -ratio_margin 30
detailed_placement
connect_supplies
check_placement -verbose
route_globally antennas

# Refuse detailed routing of a design that misses setup or hold by far
if {[worst_slack_of max] < $setup_floor || [worst_slack_of min] < $setup_floor} {
  error "timing is missed on the global routes; repair before detailed routing"
}

# Route in detail
detailed_route -output_drc $stage_dir/route_drc.rpt -bottom_routing_layer met1 -top_routing_layer $max_signal_layer \
  -verbose 1

# Fill the gaps in the rows
filler_placement $fill_masters
connect_supplies
check_placement -verbose
check_antennas

save_stage route

# Time the extracted layout, after it is saved, for the repair stage that follows
extract_corners route
report_scenes route
report_check_types -max_slew -max_capacitance -max_fanout -violators
