# Repair of the routed layout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set ::clock_tree_built 1
load_timed_stage
set block [ord::get_db_block]
set diode_master sky130_fd_sc_hd__diode_2
set setup_margin 0.02
set hold_margin 0.03
set antenna_rounds 3

# Time the routed layout with the parasitics that the routing stage extracted
read_corner_spefs [file dirname $stage_in] route
report_scenes routed
set violations [count_violations]
set antennas [check_antennas]
puts "Routed layout: $violations timing and limit violations, $antennas antenna violations"

# Repair with the routes open for change, and route the touched nets again
proc repair_routed {} {
  # Note each cell's master and place, to find the nets that the repair touches
  set before {}
  foreach inst [$::block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # Repair timing and limits
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $::setup_margin {*}$::repair_options
  repair_timing -hold -hold_margin $::hold_margin {*}$::repair_options
  without_case_analysis {
    repair_design
  }
    detailed_placement
  connect_supplies
  check_placement -verbose

  # Take the wires off every net whose pins changed or moved
  set touched {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "Rerouting [dict size $touched] touched nets, $destroyed of them routed before"
  global_route -end_incremental

  # Route the changes, and repeat while long nets break the antenna rule
  detailed_route -output_drc $::stage_dir/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer $::max_signal_layer \
    -verbose 1
  for {set round 1} {$round <= $::antenna_rounds && [check_antennas] > 0} {incr round} {
    puts "Antenna repair, round $round"
    repair_antennas $::diode_master -ratio_margin 30
    detailed_placement
    connect_supplies
    detailed_route -output_drc $::stage_dir/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer $::max_signal_layer \
      -verbose 1
  }

  # Fill the rows again
  filler_placement $::fill_masters
  connect_supplies
  check_placement -verbose
  puts "Antenna violations: [check_antennas]"
}

if {$violations == 0 && $antennas == 0} {
  puts "Nothing to repair"
} else {
  repair_routed
}
save_stage eco
