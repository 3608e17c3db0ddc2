# Peak expiry ECO on the revised outline's routed layout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set ::clock_tree_built 1
load_timed_stage
set block [ord::get_db_block]
set cones_file [setting ACQ_ECO_CONES ""]
set chains_in [setting ACQ_SCAN_CHAINS ""]
set trace_selftest [setting ACQ_ECO_TRACE_SELFTEST 0]
set prefix eco_expiry
set scan_twins {sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1 sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2}
set site_dbu [expr {round($site_width * [$block getDbUnitsPerMicron])}]
set row_dbu [expr {round($row_height * [$block getDbUnitsPerMicron])}]
set dbu [$block getDbUnitsPerMicron]

# Flops of the ECO clocked from these registers' leaves, which hang on the ungated clk tree
set clock_anchors {
  u_prop.expired {u_prop.live_start* u_prop.count_sample*}
  u_prop.staged_expired {u_prop.live_start* u_prop.count_sample*}
  u_seq.u_wake.snapshot_expired {u_seq.u_wake.snapshot_start*}
}
# A flop of the propagation pipeline, behind u_pipe_gate, for the trace's selftest
set gated_example u_prop.status0*

# Read the cones of the new registers
set eco_registers {}
set eco_leaves {}
set eco_cells {}
source $cones_file
puts "ECO: [llength $eco_registers] registers and [llength $eco_cells] cells from $cones_file"

# Names in the database escape the brackets of bus bits, and the netlists and chain lists don't
proc plain_name {name} {
  return [string map {\\\[ \[ \\\] \]} $name]
}

proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} [plain_name $name]]
}

# Find registers by their RTL names
set registers {}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {[string first "\$" $name] > 0} {
    dict set registers [lindex [split $name "\$"] 0] $inst
  }
}

proc register_inst {name} {
  if {![dict exists $::registers $name]} {
    error "register $name is not in the layout"
  }
  return [dict get $::registers $name]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Trace a clock net back to the clk port through buffers and inverters only
# A clock gate or any other cell on the way refuses the net, since its flops would miss clk edges.
proc trace_clock {net} {
  set path {}
  set inverted 0
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        if {$inverted} {
          error "clock net [[lindex $path 0] getName] reaches clk inverted"
        }
        return $path
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver and is not the clk port"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(clkinv|inv)_} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {__(clkbuf|buf)_} $master]} {
      error "clock net [$net getName] comes from [$inst getName] ($master), not from the ungated clk tree"
    }
    lappend path $inst
    set net [[$inst findITerm A] getNet]
  }
}

# Worst slack of the paths through the new cells, over both modes and corners
proc report_new_paths {title} {
  set pins {}
  foreach inst $::new_insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins $pins] {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  puts [format "ECO: %s, new paths: setup %.3f ns, hold %.3f ns" $title $setup $hold]
  return [list $setup $hold]
}

# Show that the trace refuses a leaf behind a clock gate
if {$trace_selftest} {
  set gated [lindex [dict filter $registers key $gated_example] 1]
  set net [[$gated findITerm CLK] getNet]
  puts "ECO: selftest, tracing [$net getName], the leaf of [$gated getName]"
  if {[catch {trace_clock $net} message]} {
    puts "ECO: trace refused: $message"
    puts "ECO: selftest passed"
    exit 0
  }
  puts "ECO: selftest FAILED, the gated leaf traced to clk"
  exit 1
}

# Map each leaf of the cones to its net in the layout
set leaf_nets {}
set new_q_nets {}
foreach entry $eco_registers {
  lassign $entry name instance master d_net
  if {[dict exists $registers $name]} {
    error "register $name is already in the layout"
  }
  dict set new_q_nets $name [odb::dbNet_create $block $name]
}
foreach entry $eco_leaves {
  lassign $entry net kind owner pin
  switch -- $kind {
    register {
      if {[dict exists $new_q_nets $owner]} {
        dict set leaf_nets $net [dict get $new_q_nets $owner]
      } else {
        set iterm [[register_inst $owner] findITerm $pin]
        dict set leaf_nets $net [$iterm getNet]
      }
    }
    gate {
      set inst [$block findInst $owner]
      if {$inst eq "NULL"} {
        error "clock gate $owner is not in the layout"
      }
      dict set leaf_nets $net [[$inst findITerm $pin] getNet]
    }
    default {
      error "leaf $net is a $kind, which the ECO does not connect"
    }
  }
}

# Open the routing for change before the netlist changes
global_route -start_incremental
set old_insts {}
foreach inst [$block getInsts] {
  dict set old_insts $inst 1
}

# Create the cones' cells and nets, unplaced
set new_insts {}
set new_nets {}
proc eco_net {name} {
  if {[dict exists $::leaf_nets $name]} {
    return [dict get $::leaf_nets $name]
  }
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create $::block $name]
  }
  return [dict get $::new_nets $name]
}

proc eco_inst {master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  lappend ::new_insts $inst
  return $inst
}

foreach entry $eco_cells {
  lassign $entry name master connections
  set inst [eco_inst $master $name]
  foreach {pin net} $connections {
    if {$net ne ""} {
      [$inst findITerm $pin] connect [eco_net $net]
    }
  }
}

# Create the new flops as scan flops, clocked and reset like the registers they sit beside
set new_flops {}
foreach entry $eco_registers {
  lassign $entry name instance master d_net
  if {![dict exists $scan_twins $master]} {
    error "register $name is a $master, which has no scan twin here"
  }
  set flop [eco_inst [dict get $scan_twins $master] $instance]
  [$flop findITerm D] connect [eco_net $d_net]
  [$flop findITerm Q] connect [dict get $new_q_nets $name]
  set anchor [lindex [dict filter $registers key [lindex [dict get $clock_anchors $name] 0]] 1]
  [$flop findITerm RESET_B] connect [[$anchor findITerm RESET_B] getNet]
  dict set new_flops $name $flop
}

# Force bit 24 of the job's elapsed count while the peaks are expired
# The old next state already holds the strobe's mux, so an OR with strobe and the flag gives the new one.
set delta24 [register_inst {u_prop.delta[24]}]
set old_d [[$delta24 findITerm D] getNet]
set strobe_force [eco_inst sky130_fd_sc_hd__and3b_1 ${prefix}_force]
[$strobe_force findITerm A_N] connect [[[register_inst u_prop.epoch_previous] findITerm Q] getNet]
[$strobe_force findITerm B] connect [[[register_inst u_prop.epoch_port] findITerm Q] getNet]
[$strobe_force findITerm C] connect [dict get $new_q_nets u_prop.expired]
[$strobe_force findITerm X] connect [eco_net ${prefix}_force_net]
set delta_or [eco_inst sky130_fd_sc_hd__or2_1 ${prefix}_delta24]
[$delta_or findITerm A] connect $old_d
[$delta_or findITerm B] connect [eco_net ${prefix}_force_net]
[$delta24 findITerm D] disconnect
[$delta_or findITerm X] connect [eco_net ${prefix}_delta24_net]
[$delta24 findITerm D] connect [eco_net ${prefix}_delta24_net]
puts "ECO: [llength $new_insts] cells and [dict size $new_nets] nets created"

# Aim each new cell at the middle of what it connects to, fixed pins first
set fixed_pins {}
set targets {}
foreach inst $new_insts {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {[lsearch -exact $new_insts $owner] < 0 && [$owner isPlaced]} {
        lappend points [center_of $owner]
      }
    }
  }
  dict set fixed_pins $inst $points
}

# Start from the fixed pins' middle, then let connected new cells pull each other
proc mean_of {points} {
  set sx 0.0
  set sy 0.0
  foreach point $points {
    lassign $point x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $points]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

set all_fixed {}
dict for {inst points} $fixed_pins {
  lappend all_fixed {*}$points
}
set middle [mean_of $all_fixed]
foreach inst $new_insts {
  set points [dict get $fixed_pins $inst]
  dict set targets $inst [expr {[llength $points] > 0 ? [mean_of $points] : $middle}]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set points [dict get $fixed_pins $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner ne $inst && [dict exists $targets $owner]} {
          lappend points [dict get $targets $owner]
        }
      }
    }
    dict set targets $inst [mean_of $points]
  }
}

# Put the new cells at their aims for now
foreach inst $new_insts {
  lassign [dict get $targets $inst] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Hang each new flop on the nearest leaf of the ungated clk tree among its anchors' leaves
set clock_paths {}
dict for {name flop} $new_flops {
  lassign [center_of $flop] fx fy
  set best {}
  set best_distance 1e30
  foreach pattern [dict get $clock_anchors $name] {
    dict for {register inst} [dict filter $registers key $pattern] {
      set net [[$inst findITerm CLK] getNet]
      set driver [[$net getFirstOutput] getInst]
      lassign [center_of $driver] x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  if {$best eq {}} {
    error "no clock leaf found for $name"
  }
  set path [trace_clock $best]
  [$flop findITerm CLK] connect $best
  dict set clock_paths $name [list [$best getName] [llength $path]]
  puts [format "ECO: %s clocked by %s, %d buffers from clk, leaf %.0f um away" $name [$best getName] [llength $path] \
    [expr {$best_distance / double($dbu)}]]
}

# Repair the new paths at their aims, with every cell that was there before held as it is
dict for {inst flag} $old_insts {
  $inst setDoNotTouch 1
}
estimate_parasitics -placement
report_new_paths aimed
repair_timing -setup -setup_margin 0.3 -remap -skip_placing_again
dict for {inst flag} $old_insts {
  $inst setDoNotTouch 0
}

# Aim every new cell where the repair left it, cells that it added too, and unplace them for legal placement
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $old_insts $inst]} {
    lappend new_insts $inst
  }
}
foreach inst $new_insts {
  dict set targets $inst [center_of $inst]
  $inst setPlacementStatus NONE
}
report_new_paths repaired
puts "ECO: [llength $new_insts] cells after the repair of the new paths"

# Fill cells of each row, which the new cells may take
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

# Join abutting fill cells into runs
set runs {}
dict for {y cells} $fill_cells {
  set merged {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1
    if {[llength $merged] > 0 && [lindex $merged end 1] == $x0} {
      lset merged end 1 $x1
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  dict set runs $y $merged
}

# Take the nearest run that leaves a fill site free on each side of the cell
# The free site keeps every new cell off its neighbours' poly, which rule npc.2 needs for some masters.
proc find_site {inst} {
  lassign [dict get $::targets $inst] tx ty
  set width [[$inst getMaster] getWidth]
  set master [[$inst getMaster] getName]
  lassign [expr {[dict exists $::padding $master] ? [dict get $::padding $master] : {0 0}}] pad_left pad_right
  set best {}
  set best_cost 1e30
  dict for {y pieces} $::runs {
    set dy [expr {abs($y + $::row_dbu / 2 - $ty)}]
    if {$dy >= $best_cost} {
      continue
    }
    foreach piece $pieces {
      lassign $piece x0 x1
      set low [expr {$x0 + (1 + $pad_left) * $::site_dbu}]
      set high [expr {$x1 - (1 + $pad_right) * $::site_dbu - $width}]
      if {$high < $low} {
        continue
      }
      set x [expr {round($tx) - $width / 2}]
      set x [expr {min(max($x, $low), $high)}]
      set x [expr {$low + (($x - $low) / $::site_dbu) * $::site_dbu}]
      set cost [expr {$dy + abs($x + $width / 2 - $tx)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $x $y]
      }
    }
  }
  if {$best eq {}} {
    error "no free run of fill for [$inst getName]"
  }
  return $best
}

# Fill a gap with the widest fill cells that fit
proc refill {x0 x1 y} {
  while {$x0 < $x1} {
    foreach name $::fill_masters {
      set master [[ord::get_db] findMaster $name]
      if {[$master getWidth] <= $x1 - $x0} {
        break
      }
    }
    set fill [odb::dbInst_create $::block $master "${::prefix}_fill_[incr ::fill_count]"]
    $fill setOrient [dict get $::row_orients $y]
    $fill setLocation $x0 $y
    $fill setPlacementStatus PLACED
    lappend ::added_fill [$fill getName]
    dict lappend ::fill_cells $y [list $x0 [expr {$x0 + [$master getWidth]}] $fill]
    set x0 [expr {$x0 + [$master getWidth]}]
  }
}

# Place each new cell on fill, removing only the fill cells under it
set fill_count 0
set removed_fill {}
set added_fill {}
# A padded master's padding may hold fill, but no other cell or padding
set padding {}
foreach {master left right} $spaced_masters {
  dict set padding $master [list $left $right]
}
foreach inst $new_insts {
  lassign [find_site $inst] x y
  set width [[$inst getMaster] getWidth]
  lassign [expr {[dict exists $padding [[$inst getMaster] getName]] ? [dict get $padding [[$inst getMaster] getName]] : {0 0}}] pad_left pad_right
  set free_low [expr {$x - $pad_left * $site_dbu}]
  set free_high [expr {$x + $width + $pad_right * $site_dbu}]
  set span_low $free_low
  set span_high $free_high
  set kept {}
  foreach cell [dict get $fill_cells $y] {
    lassign $cell x0 x1 fill
    if {$x1 <= $free_low || $x0 >= $free_high} {
      lappend kept $cell
      continue
    }
    set span_low [expr {min($span_low, $x0)}]
    set span_high [expr {max($span_high, $x1)}]
    lappend removed_fill [$fill getName]
    odb::dbInst_destroy $fill
  }
  dict set fill_cells $y $kept
  $inst setOrient [dict get $row_orients $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  refill $span_low $x $y
  refill [expr {$x + $width}] $span_high $y

  # Split the run around the new cell and its padding
  set pieces {}
  foreach piece [dict get $runs $y] {
    lassign $piece x0 x1
    if {$x1 <= $free_low || $x0 >= $free_high} {
      lappend pieces $piece
      continue
    }
    if {$x0 < $free_low} {
      lappend pieces [list $x0 $free_low]
    }
    if {$x1 > $free_high} {
      lappend pieces [list $free_high $x1]
    }
  }
  dict set runs $y $pieces
}
puts "ECO: placed [llength $new_insts] cells on fill, removing [llength $removed_fill] fill cells and adding [llength $added_fill]"

# Report how far legal placement moved the cells from their aims
set moved_sum 0.0
set moved_max 0.0
foreach inst $new_insts {
  lassign [dict get $targets $inst] tx ty
  lassign [center_of $inst] x y
  set moved [expr {(abs($x - $tx) + abs($y - $ty)) / double($dbu)}]
  set moved_sum [expr {$moved_sum + $moved}]
  set moved_max [expr {max($moved_max, $moved)}]
}
puts [format "ECO: cells placed %.1f um from their aims on average, %.1f um at most" \
  [expr {$moved_sum / [llength $new_insts]}] $moved_max]

# Read the scan chains of the revised outline
set chains {}
set handle [open $chains_in]
foreach line [split [read $handle] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] chain position clock instance
  dict lappend chains $chain [list $clock $instance]
}
close $handle

# Insert each new flop between the two consecutive flops of a clk chain that gain the least wire
# The chain's ends and its scan output register stay as they were.
set eco_flop_names {}
dict for {name flop} $new_flops {
  dict set eco_flop_names [plain_name [$flop getName]] 1
}
dict for {name flop} $new_flops {
  lassign [center_of $flop] fx fy
  set best {}
  set best_cost 1e30
  dict for {chain members} $chains {
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      lassign [lindex $members $index] clock_a a
      lassign [lindex $members [expr {$index + 1}]] clock_b b
      if {$clock_a ne "clk" || $clock_b ne "clk" || [dict exists $eco_flop_names $a] || [dict exists $eco_flop_names $b]} {
        continue
      }
      set inst_a [$block findInst [db_name $a]]
      set inst_b [$block findInst [db_name $b]]
      lassign [center_of $inst_a] ax ay
      lassign [center_of $inst_b] bx by
      set cost [expr {abs($ax - $fx) + abs($ay - $fy) + abs($bx - $fx) + abs($by - $fy)
                      - abs($ax - $bx) - abs($ay - $by)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $chain $index $inst_a $inst_b]
      }
    }
  }
  lassign $best chain index inst_a inst_b
  set scan_net [[$inst_b findITerm SCD] getNet]
  [$inst_b findITerm SCD] disconnect
  [$flop findITerm SCD] connect $scan_net
  [$inst_b findITerm SCD] connect [dict get $new_q_nets $name]
  [$flop findITerm SCE] connect [[$inst_b findITerm SCE] getNet]
  set members [dict get $chains $chain]
  dict set chains $chain [linsert $members [expr {$index + 1}] [list clk [plain_name [$flop getName]]]]
  puts [format "ECO: %s goes into chain %s between %s and %s, %.0f um more wire" $name $chain [$inst_a getName] \
    [$inst_b getName] [expr {$best_cost / double($dbu)}]]
}

# Write the updated chain list
set handle [open $stage_dir/scan_chains.txt w]
puts $handle "# Scan chains of acq, in shift order from scan_in to scan_out"
puts $handle "# chain\tposition\tclock\tinstance"
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    lassign $member clock instance
    puts $handle "$chain\t$position\t$clock\t$instance"
    incr position
  }
}
close $handle

# Check the chains through the layout itself
# The routed layout holds antenna load buffers whose outputs stay open, so the trace passes over them.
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
  if {$next ne "scan_out\[$chain\]"} {
    error "chain $chain ends at $next"
  }
  if {$traced ne [lmap member $members { lindex $member 1 }]} {
    error "chain $chain in the layout differs from the chain list"
  }
}
puts "ECO: [dict size $chains] chains traced through the layout"

connect_supplies
check_placement -verbose

# Time the new paths on estimated wires
estimate_parasitics -placement
report_new_paths placed

# Take the wires off every net that the ECO touched, and route them again
set touched {}
foreach inst $new_insts {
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
puts "ECO: rerouting [dict size $touched] touched nets, $destroyed of them routed before"
global_route -end_incremental
detailed_route -output_drc $stage_dir/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer $max_signal_layer \
  -verbose 1
connect_supplies
check_placement -verbose
set antennas [check_antennas]
puts "ECO: antenna violations: $antennas"
if {$antennas > 0} {
  error "the rerouted nets break the antenna rule"
}

# Write the layout and its netlist
save_stage eco_expiry
write_verilog -remove_cells [concat $tap_master $fill_masters] $stage_dir/eco_expiry.v
set handle [open $stage_dir/eco_cells.txt w]
puts $handle "# Cells that the ECO added, removed and placed"
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $handle [format "added\t%s\t%s\t%.2f\t%.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach name [lsort $removed_fill] {
  puts $handle "removed_fill\t$name"
}
foreach name $added_fill {
  puts $handle "added_fill\t$name"
}
dict for {name path} $clock_paths {
  puts $handle "clock\t$name\t[lindex $path 0]\t[lindex $path 1]"
}
close $handle

# Time the routed change with the router's wires
estimate_parasitics -global_routing
report_new_paths routed
report_checks -through [get_pins eco_expiry*/*] -path_delay max -format full -fields {cap fanout} -digits 3
report_scenes eco
