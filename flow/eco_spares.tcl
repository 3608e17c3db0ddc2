# Spare cells on release 2.2's routed layout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set ::clock_tree_built 1
load_timed_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plan_file [setting ACQ_SPARE_PLAN ""]
set chains_in [setting ACQ_SCAN_CHAINS ""]
if {$plan_file eq "" || $chains_in eq ""} {
  error "ACQ_SPARE_PLAN and ACQ_SCAN_CHAINS must name the spare plan and the chain list"
}

# Read the plan
set plan {}
set handle [open $plan_file]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] group name function master x y orient
  set orient [dict get {N R0 FS MX S R180 FN MY} $orient]
  lappend plan [list $group $name $function $master [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient]
}
close $handle
if {[llength $plan] == 0} {
  error "the plan $plan_file holds no cell"
}
puts "ECO: [llength $plan] spare cells planned"

# Open the routing for change before the netlist changes
global_route -start_incremental

# Fill cells of each row, which the spares replace
set fill_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    dict lappend fill_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set row_orients {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_orients $y [$row getOrient]
}

# Fill a gap with the widest fill cells that fit
set fill_count 0
set added_fill 0
proc refill {x0 x1 y} {
  while {$x0 < $x1} {
    foreach name $::fill_masters {
      set master [[ord::get_db] findMaster $name]
      if {[$master getWidth] <= $x1 - $x0} {
        break
      }
    }
    set fill [odb::dbInst_create $::block $master "spare_fill_[incr ::fill_count]"]
    $fill setOrient [dict get $::row_orients $y]
    $fill setLocation $x0 $y
    $fill setPlacementStatus PLACED
    incr ::added_fill
    dict lappend ::fill_cells $y [list $x0 [expr {$x0 + [$master getWidth]}] $fill]
    set x0 [expr {$x0 + [$master getWidth]}]
  }
}

# Place each spare on fill, removing only the fill under it
set removed_fill 0
set groups {}
foreach cell $plan {
  lassign $cell group name function master x y orient
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  if {![dict exists $row_orients $y] || [dict get $row_orients $y] ne $orient} {
    error "$name lies off a row at y [expr {$y / double($dbu)}] or in the wrong orientation"
  }
  set width [$lib_master getWidth]
  set span_low $x
  set span_high [expr {$x + $width}]
  set kept {}
  set covered 0
  foreach piece [dict get $fill_cells $y] {
    lassign $piece x0 x1 fill
    if {$x1 <= $x || $x0 >= $x + $width} {
      lappend kept $piece
      continue
    }
    set span_low [expr {min($span_low, $x0)}]
    set span_high [expr {max($span_high, $x1)}]
    incr covered [expr {min($x1, $x + $width) - max($x0, $x)}]
    odb::dbInst_destroy $fill
    incr removed_fill
  }
  if {$covered != $width} {
    error "$name would overlap a cell that is not fill"
  }
  dict set fill_cells $y $kept
  set inst [odb::dbInst_create $block $lib_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  refill $span_low $x $y
  refill [expr {$x + $width}] $span_high $y
  dict lappend groups $group $inst
}
puts "ECO: placed [llength $plan] spares in [dict size $groups] groups, removing $removed_fill fill cells and adding $added_fill"
connect_supplies
check_placement -verbose

# Tie every input of a group to its conb_1's low output
set tie_nets {}
dict for {group insts} $groups {
  set tie {}
  foreach inst $insts {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      set tie $inst
    }
  }
  if {$tie eq {}} {
    error "group $group has no conb_1"
  }
  set net [odb::dbNet_create $block spare_g${group}_lo]
  [$tie findITerm LO] connect $net
  set loads 0
  foreach inst $insts {
    if {$inst eq $tie} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $net
        incr loads
      }
    }
  }
  lappend tie_nets $net
  if {$group == 0} {
    puts "ECO: [$net getName] ties $loads inputs"
  }
}
puts "ECO: [llength $tie_nets] tie nets"

# Route the tie nets
global_route -end_incremental
detailed_route -output_drc $stage_dir/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer $max_signal_layer \
  -verbose 1
connect_supplies
check_placement -verbose
set antennas [check_antennas]
puts "ECO: antenna violations: $antennas"
if {$antennas > 0} {
  error "the tie nets break the antenna rule"
}

# Write the layout, its netlist and the unchanged chain list
save_stage eco_spares
write_verilog -remove_cells [concat $tap_master $fill_masters] $stage_dir/eco_spares.v
file copy -force $chains_in $stage_dir/scan_chains.txt
file mtime $stage_dir/scan_chains.txt [clock seconds]
set handle [open $stage_dir/spares.tsv w]
puts $handle "# Spare cells of the layout, written by flow/eco_spares.tcl from [file tail $plan_file]"
puts $handle "# group\tname\tfunction\tmaster\tx_um\ty_um\torientation"
foreach cell $plan {
  lassign $cell group name function master x y orient
  puts $handle [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%s" $group $name $function $master [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [dict get {R0 N MX FS R180 S MY FN} $orient]]
}
close $handle

# Time the layout with the router's wires
estimate_parasitics -global_routing
report_scenes eco
