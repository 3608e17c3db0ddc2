# Metal-only ECO on the spare cells of a routed layout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set ::clock_tree_built 1
load_timed_stage
set block [ord::get_db_block]
set plan_file [setting ACQ_ECO_PLAN ""]
set chains_file [setting ACQ_SCAN_CHAINS ""]
if {$plan_file eq "" || $chains_file eq ""} {
  error "ACQ_ECO_PLAN and ACQ_SCAN_CHAINS must name the plan and the new chain list"
}
set eco_new_nets {}
set eco_new_flops {}
set eco_connections {}
source $plan_file
puts "ECO: [llength $eco_connections] connections and [llength $eco_new_nets] new nets from $plan_file"

# Names in the database escape the brackets of bus bits, and the plan and chain lists don't
proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc plain_name {name} {
  return [string map {\\\[ \[ \\\] \]} $name]
}

proc find_inst {name} {
  foreach candidate [list [db_name $name] $name] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no instance $name in the layout"
}

proc find_net {name} {
  foreach candidate [list [db_name $name] $name] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  error "no net $name in the layout"
}

# Note every cell's master, place and orientation
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "ECO: [dict size $cells_before] cells before the change"

# Open the routing for change before the netlist changes
global_route -start_incremental

# Create the new nets
foreach name $eco_new_nets {
  if {[$block findNet [db_name $name]] ne "NULL"} {
    error "net $name is in the layout already"
  }
  odb::dbNet_create $block [db_name $name]
}

# Move each pin onto its net, noting the nets that lose or gain a pin
set touched {}
foreach connection $eco_connections {
  lassign $connection instance pin name
  set net [find_net $name]
  dict set touched [$net getName] $net
  if {$instance eq ""} {
    set bterm [$block findBTerm [db_name $pin]]
    if {$bterm eq "NULL"} {
      error "no port $pin"
    }
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
  } else {
    set iterm [[find_inst $instance] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$instance has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
  }
}
puts "ECO: [dict size $touched] nets lose or gain a pin"

# Check the new spare flops' scan pins and the chains through the layout
set chains {}
set handle [open $chains_file]
foreach line [split [read $handle] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] chain position clock instance
  dict lappend chains $chain $instance
}
close $handle
# The routed layout holds buffers whose outputs stay open, so the trace passes over them
proc routed_successors {net} {
  set found {}
  set nets [list $net 0]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net inverted]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend found [list $inst $inverted]
      } elseif {$pin eq "A" && [regexp $::scan_buffers $master]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend nets $next $inverted
        }
      } elseif {$pin eq "A" && [regexp $::scan_inverters $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next [expr {!$inverted}]
        }
      }
    }
  }
  return $found
}

dict for {chain members} $chains {
  set traced {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set next [routed_successors $net]
    if {[llength $next] != 1} {
      error "chain $chain breaks after [llength $traced] flops: [llength $next] successors"
    }
    lassign [lindex $next 0] next inverted
    if {$inverted} {
      error "chain $chain inverts after [llength $traced] flops"
    }
    if {[string match scan_out* $next]} {
      break
    }
    lappend traced [plain_name [$next getName]]
    set net [[$next findITerm Q] getNet]
  }
  if {$next ne "scan_out\[$chain\]" || $traced ne $members} {
    error "chain $chain in the layout differs from $chains_file"
  }
}
puts "ECO: [dict size $chains] chains traced through the layout as $chains_file gives them"

# Take the wires off every net that lost or gained a pin, and route them again on met1 to met4
# The router bridges antennas with metal alone, since a metal-only change may add no diode.
set destroyed 0
dict for {name net} $touched {
  if {[$net isSpecial]} {
    error "the change touches the supply net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: rerouting [dict size $touched] nets, $destroyed of them routed before"
global_route -end_incremental
set drc_report $stage_dir/eco_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer met1 -top_routing_layer $max_signal_layer \
  -bridge_antennas -verbose 1

# Count what the router left: rule violations, antenna violations, and cells added, removed or moved
set violations 0
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
set antennas [check_antennas]
set changed_cells {}
set cells_after 0
foreach inst [$block getInsts] {
  incr cells_after
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $now} {
    lappend changed_cells $name
  }
}
puts "ECO: router violations $violations, antenna violations $antennas"
puts "ECO: [llength $changed_cells] cells added, moved or changed, [expr {[dict size $cells_before] - $cells_after + [llength $changed_cells]}] removed"

# Write the layout and its netlist without fill and taps
save_stage final
write_verilog -remove_cells [concat $tap_master $fill_masters] $stage_dir/final.v
puts "Wrote $stage_dir/final.v"

# Time the extracted layout at both corners in both modes, without the reset exceptions
extract_corners final
report_scenes eco_metal
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Report the worst setup and hold through the inputs of each used spare
set spare_names [lsort -unique [lmap connection $eco_connections {
  expr {[string match spare_g* [lindex $connection 0]] ? [lindex $connection 0] : [continue]}
}]]
foreach name $spare_names {
  set setup 1e30
  set hold 1e30
  foreach iterm [[find_inst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
  }
  if {$setup < 1e29} {
    puts [format "ECO: %s setup %.3f ns, hold %.3f ns" $name $setup $hold]
  }
}

if {$violations > 0 || $antennas > 0 || [llength $changed_cells] > 0 || $cells_after != [dict size $cells_before]} {
  error "the metal-only change left $violations router violations, $antennas antenna violations and\
    [llength $changed_cells] cells added, moved or changed"
}
puts "ECO: done"
