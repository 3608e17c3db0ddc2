# Clear paths to the clock gates and ports, an ECO on release 2.1's routed layout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set ::clock_tree_built 1
load_timed_stage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set clear_sdc_file [setting ACQ_CLEAR_SDC ""]
set chains_in [setting ACQ_SCAN_CHAINS ""]
set prefix eco_clears

# Margins of the clears that move
# A clear whose path to an enable comes within the margin of its setup moves to the branch, and so does any clear
# within the wider margin on a net that is routed again anyway. The layout tool's timer reads these paths about
# 0.15 ns worse than sign-off.
set clear_margin 0.2
set sweep_margin 0.5

# Margin of the port paths through clears
# A path from the reset stage or rst_n through a clear to an output port that comes within this margin at the
# start moves the first clear that it passes. The ports keep 0.5 ns, the moves for the enables slow parts of the
# tree by up to 0.45 ns, and the register that the port budgets count from changes between layouts.
set port_margin 1.0

# Trunk, groups of clears and their drivers
set branch_master sky130_fd_sc_hd__buf_16
set group_span 450.0
set group_loads 48
set driver_masters {8 sky130_fd_sc_hd__inv_4 1000 sky130_fd_sc_hd__inv_8}

# Driver of the port paths' clears
# Its net crosses the die to the last flops of the scan chains, about 0.4 pF. A bufinv_8 drives that with the input
# load of an inv_1, where an inv_8 on the trunk made the enables behind it up to 0.05 ns later.
set port_driver_master sky130_fd_sc_hd__bufinv_8

# How close a net of rst_n's buffer chain must pass to the synchronizer to feed its clear
set sync_reach 50.0

# Earlier nets that may feed a subtree, and the allowance for the new connection to one
set feed_reach 400.0
set feed_delay 0.2
set feed_delay_per_um 0.001

# Weigh each fill cell left to refill as this many um from the aim
set refill_cost_um 15.0

if {$clear_sdc_file eq "" || $chains_in eq ""} {
  error "ACQ_CLEAR_SDC and ACQ_SCAN_CHAINS must name the clear constraints and the chain list"
}

# Names in the database escape the brackets of bus bits, and the reports and chain lists don't
proc plain_name {name} {
  return [string map {\\\[ \[ \\\] \]} $name]
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Time the start with its extracted wires
set start_dir [file dirname $stage_in]
set start_name [file rootname [file tail $stage_in]]
read_corner_spefs $start_dir $start_name

# Time the clear paths in a mode of their own at both corners
# The constraints follow the flops' clear arcs. That switch is global, so it is turned off again before the
# stage's report of the other modes.
read_sdc -mode clears $clear_sdc_file
set clear_scenes {}
foreach corner $corners {
  define_scene clears_$corner -mode clears -liberty [concat sky130_fd_sc_hd__$corner $sram_libs]
  read_spef -corner clears_$corner $start_dir/$start_name.$corner.spef
  lappend clear_scenes clears_$corner
}
set sta_preset_clear_arcs_enabled 1

# Find registers by their RTL names, leaving out the tie cells named after them
set registers {}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {[string first "\$" $name] > 0 && [regexp {__s?df} [[$inst getMaster] getName]]} {
    dict set registers [lindex [split $name "\$"] 0] $inst
  }
}
if {![dict exists $registers u_core_reset.staged]} {
  error "the reset stage u_core_reset.staged is not in the layout"
}
set staged [dict get $registers u_core_reset.staged]

# Find the mux that drives the core reset tree from the reset stage
set reset_mux {}
foreach iterm [[[$staged findITerm Q] getNet] getITerms] {
  if {[regexp {__mux2i?_} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
    set reset_mux [$iterm getInst]
  }
}
if {$reset_mux eq {}} {
  error "no mux between the reset stage and the core reset tree"
}
set tree_root [[output_of $reset_mux] getNet]
puts "ECO: core reset tree driven by [$reset_mux getName] ([[$reset_mux getMaster] getName]) on [$tree_root getName]"

# Trace the tree through buffers and inverters, with each net's and clear's polarity against the mux output
# The patterns of the scan trace name every buffer and inverter that repairs use.
set clear_parity {}
set net_parity [dict create $tree_root 0]
set net_parent [dict create $tree_root {}]
set nets [list $tree_root]
while {[llength $nets] > 0} {
  set nets [lassign $nets net]
  set parity [dict get $net_parity $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin in {RESET_B SET_B}} {
      dict set clear_parity $iterm $parity
    } elseif {[regexp $scan_buffers $master] || [regexp $scan_inverters $master]} {
      set out [[output_of $inst] getNet]
      dict set net_parity $out [expr {[regexp $scan_inverters $master] ? !$parity : $parity}]
      dict set net_parent $out $net
      lappend nets $out
    }
  }
}
puts "ECO: the tree has [expr {[dict size $net_parity] - 1}] buffers and inverters and [dict size $clear_parity] clears"

# Nets of the tree from a net up to the mux output
proc tree_chain {net} {
  set chain {}
  while {$net ne {}} {
    lappend chain $net
    set net [dict get $::net_parent $net]
  }
  return $chain
}

# Clears that a net of the tree leads to
proc tree_clears {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[dict exists $::clear_parity $iterm]} {
        lappend found $iterm
      } elseif {[$iterm isInputSignal]} {
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp $::scan_buffers $master] || [regexp $::scan_inverters $master]} {
          lappend nets [[output_of [$iterm getInst]] getNet]
        }
      }
    }
  }
  return $found
}

# Collect the flops in the logic cone of a pin, back to registers, macros and ports
proc cone_registers {iterm} {
  set seen {}
  set found {}
  set nets [list [$iterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isSequential]} {
      lappend found $inst
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend nets [$input getNet]
      }
    }
  }
  return [lsort -unique $found]
}

# Find the clock gates' enables that miss setup on a path through a clear
set enables {}
foreach inst [$block getInsts] {
  if {![regexp {__s?dlclkp_} [[$inst getMaster] getName]]} {
    continue
  }
  set gate [$inst findITerm GATE]
  set missing 0
  foreach path [find_timing_paths -to [sta_pin $gate] -path_delay max -scenes $clear_scenes -slack_max 0 \
                  -group_path_count 20 -endpoint_path_count 20 -unique_paths_to_endpoint] {
    foreach point [get_property $path points] {
      if {[regexp {/(RESET_B|SET_B)$} [get_full_name [get_property $point pin]]]} {
        set missing 1
      }
    }
  }
  if {$missing} {
    lappend enables $gate
  }
}
if {[llength $enables] == 0} {
  error "no clock gate enable misses setup through a clear"
}
set enable_pins [lmap gate $enables { sta_pin $gate }]

# Report each enable's worst path over both corners
proc enable_slack {pin} {
  set paths [find_timing_paths -to $pin -path_delay max -scenes $::clear_scenes -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "no timed path ends at [get_full_name $pin]"
  }
  return [get_property [lindex $paths 0] slack]
}

proc report_enables {title} {
  set worst 1e30
  foreach pin $::enable_pins {
    set slack [enable_slack $pin]
    set worst [expr {min($worst, $slack)}]
    puts [format "ECO: %s, %s setup %.3f ns" $title [get_full_name $pin] $slack]
  }
  puts [format "ECO: %s, worst enable setup %.3f ns over [llength $::enable_pins] enables" $title $worst]
  return $worst
}
report_enables start

# Time each clear in the enables' cones to them, at either corner
set clear_slack {}
set candidates 0
set cone_flops {}
foreach gate $enables {
  foreach flop [cone_registers $gate] {
    dict set cone_flops $flop 1
  }
}
foreach flop [dict keys $cone_flops] {
  foreach pin {RESET_B SET_B} {
    set iterm [$flop findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![dict exists $clear_parity $iterm]} {
      continue
    }
    incr candidates
    set paths [find_timing_paths -through [sta_pin $iterm] -to $enable_pins -path_delay max -scenes $clear_scenes \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    dict set clear_slack $iterm [get_property [lindex $paths 0] slack]
  }
}

# Move the clears within the margin, then the clears within the wider margin on the nets that they leave
set moved_clears {}
set left_nets {}
dict for {iterm slack} $clear_slack {
  if {$slack < $clear_margin} {
    lappend moved_clears $iterm
    dict set left_nets [$iterm getNet] 1
  }
}
set within_margin [llength $moved_clears]
dict for {iterm slack} $clear_slack {
  if {$slack >= $clear_margin && $slack < $sweep_margin && [dict exists $left_nets [$iterm getNet]]} {
    lappend moved_clears $iterm
  }
}
foreach iterm $moved_clears {
  if {[dict get $clear_parity $iterm] != 1} {
    error "the clear [[$iterm getInst] getName] takes the mux output's own polarity, which the branch does not give"
  }
}
puts "ECO: $within_margin of $candidates clears in the enables' cones come within $clear_margin ns, and\
  [expr {[llength $moved_clears] - $within_margin}] more within $sweep_margin ns share their nets; all move"

# Find the port paths through clears that come within the port margin
# The first clear that such a path passes launches it from a reset tree: a clear of the core reset tree for a path
# from the reset stage, and the synchronizer's last stage for a path from rst_n.
set reset_starts [concat [get_cells [$staged getName]] [get_ports rst_n]]
set port_names {}
set first_clears {}
foreach port [get_ports -filter "direction == output"] {
  foreach path [find_timing_paths -from $reset_starts -to $port -path_delay max -scenes $clear_scenes \
                  -slack_max $port_margin -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set first {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} {
        set first [sta::sta_to_db_pin $pin]
        break
      }
    }
    if {$first eq {}} {
      continue
    }
    set slack [get_property $path slack]
    if {![dict exists $first_clears $first] || $slack < [dict get $first_clears $first]} {
      dict set first_clears $first $slack
    }
    dict set port_names [get_full_name $port] 1
  }
}

# Sort the first clears into those of the core reset tree and the synchronizer's, leaving out those that move anyway
set port_clears {}
set sync_clears {}
dict for {iterm slack} $first_clears {
  set name [plain_name [[$iterm getInst] getName]]
  if {[lsearch -exact $moved_clears $iterm] >= 0} {
    continue
  } elseif {[dict exists $clear_parity $iterm]} {
    if {[dict get $clear_parity $iterm] != 1} {
      error "the port clear $name takes the mux output's own polarity, which the branch does not give"
    }
    dict set port_clears $iterm $slack
  } elseif {[regexp $sync_flop_pattern $name]} {
    dict set sync_clears $iterm $slack
  } else {
    error "a port path starts at the clear of $name, on neither the core reset tree nor the synchronizer"
  }
}
set port_names [lsort [dict keys $port_names]]

# Report each port's worst path from the reset stage and rst_n over both corners
proc report_ports {title} {
  foreach name $::port_names {
    set paths [find_timing_paths -from $::reset_starts -to [get_ports $name] -path_delay max -scenes $::clear_scenes \
      -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      error "no timed path from the resets ends at $name"
    }
    puts [format "ECO: %s, port %s setup %.3f ns" $title $name [get_property [lindex $paths 0] slack]]
  }
}
report_ports start
puts "ECO: [llength $port_names] ports come within $port_margin ns through clears, launched by [dict size $port_clears]\
  clears of the core reset tree and [dict size $sync_clears] of the synchronizer"

# Group the clears that move, merging the nearest groups while their box stays small and their drivers not overloaded
set groups {}
foreach iterm $moved_clears {
  lassign [center_of [$iterm getInst]] x y
  lappend groups [list [list $iterm] $x $y $x $y]
}
proc merged_span {a b} {
  lassign $a members_a ax0 ay0 ax1 ay1
  lassign $b members_b bx0 by0 bx1 by1
  return [expr {(max($ax1, $bx1) - min($ax0, $bx0) + max($ay1, $by1) - min($ay0, $by0)) / double($::dbu)}]
}
while 1 {
  set best {}
  set best_span 1e30
  for {set i 0} {$i < [llength $groups]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $groups]} {incr j} {
      set a [lindex $groups $i]
      set b [lindex $groups $j]
      if {[llength [lindex $a 0]] + [llength [lindex $b 0]] > $group_loads} {
        continue
      }
      set span [merged_span $a $b]
      if {$span <= $group_span && $span < $best_span} {
        set best_span $span
        set best [list $i $j]
      }
    }
  }
  if {$best eq {}} {
    break
  }
  lassign $best i j
  lassign [lindex $groups $i] members_a ax0 ay0 ax1 ay1
  lassign [lindex $groups $j] members_b bx0 by0 bx1 by1
  set merged [list [concat $members_a $members_b] [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] \
    [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}]]
  set groups [lreplace [lreplace $groups $j $j] $i $i $merged]
}
puts "ECO: [llength $groups] groups of clears"

# Mark the clears of the enables' cones that stay where they are
set staying {}
dict for {iterm slack} $clear_slack {
  dict set staying $iterm 1
}
foreach iterm $moved_clears {
  dict unset staying $iterm
}

# Find an earlier net of the tree close by that can feed a group's subtree in place of a driver on the trunk
# The subtree's cell is the lowest that holds all the group's clears and whose input net keeps other loads. The
# earlier net must win the group's margin with the allowance for the new connection, and must lead to no clear of
# the enables' cones that stays, since its new load slows the rest of its subtree.
proc early_source {members} {
  set common [tree_chain [[lindex $members 0] getNet]]
  foreach iterm [lrange $members 1 end] {
    set chain [tree_chain [$iterm getNet]]
    set common [lmap net $common { expr {[lsearch -exact $chain $net] >= 0 ? $net : [continue]} }]
  }

  # Climb to a cell whose input takes the mux output's polarity and keeps other loads
  set net [lindex $common 0]
  while 1 {
    set above [dict get $::net_parent $net]
    if {$above eq {} || $above eq $::tree_root} {
      return {}
    }
    set cell [[$net getFirstOutput] getInst]
    if {[dict get $::net_parity $above] == 0 && [llength [$above getITerms]] > 2} {
      break
    }
    set net $above
  }
  set needed [tcl::mathfunc::max {*}[lmap iterm $members { expr {$::clear_margin - [dict get $::clear_slack $iterm]} }]]
  set input [$cell findITerm A]
  set late [get_property [sta_pin $input] arrival_max]
  lassign [center_of $cell] cx cy
  set below {}
  foreach iterm [tree_clears $net] {
    dict set below $iterm 1
  }
  set best {}
  set best_arrival 1e30
  foreach source [lrange [tree_chain $above] 1 end-1] {
    set driver [[$source getFirstOutput] getInst]
    lassign [center_of $driver] x y
    set distance [expr {(abs($x - $cx) + abs($y - $cy)) / double($::dbu)}]
    if {$distance > $::feed_reach || [dict get $::net_parity $source] != 0} {
      continue
    }
    set arrival [expr {[get_property [sta_pin [output_of $driver]] arrival_max] + $::feed_delay
                       + $::feed_delay_per_um * $distance}]
    if {$late - $arrival < $needed || $arrival >= $best_arrival} {
      continue
    }
    set slowed 0
    foreach iterm [tree_clears $source] {
      if {[dict exists $::staying $iterm] && ![dict exists $below $iterm]} {
        set slowed 1
        break
      }
    }
    if {!$slowed} {
      set best_arrival $arrival
      set best [list $cell $source [expr {$late - $arrival}]]
    }
  }
  return $best
}

# Open the routing for change before the netlist changes
global_route -start_incremental

# Create a new cell, refusing padded masters, since the placement on fill keeps only one free site beside it
proc eco_inst {master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  foreach {spaced left right} $::spaced_masters {
    if {$spaced eq $master} {
      error "$master needs padding, which the placement on fill does not keep"
    }
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  lappend ::new_insts $inst
  return $inst
}

# Feed each group that an earlier net can serve, and leave the others to the trunk
set new_insts {}
set touched {}
set targets {}
set moves {}
set fed_cells {}
set trunk_groups {}
foreach group $groups {
  set members [lindex $group 0]
  set early [early_source $members]
  if {$early eq {}} {
    lappend trunk_groups $members
    continue
  }
  lassign $early cell source gain
  set input [$cell findITerm A]
  set old [$input getNet]
  dict set touched [$old getName] $old
  dict set touched [$source getName] $source
  $input disconnect
  $input connect $source
  lappend fed_cells [list [$cell getName] [$old getName] [$source getName] [llength $members]]
  puts [format "ECO: %s takes %s in place of %s, about %.2f ns earlier for %d clears, worst %.3f ns" [$cell getName] \
    [$source getName] [$old getName] $gain [llength $members] \
    [tcl::mathfunc::min {*}[lmap iterm $members { dict get $clear_slack $iterm }]]]
}

# Take the trunk from a buffer on the mux output, since the mux is slow to drive more load
# The trunk's load slows that buffer's part of the tree, so the buffer is the one whose clears that stay in the
# enables' cones have the most slack.
if {[llength $trunk_groups] > 0 || [dict size $port_clears] > 0} {
  set first {}
  set first_slack -1e30
  foreach iterm [$tree_root getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp $scan_buffers [[$inst getMaster] getName]]} {
      continue
    }
    set slack 1e30
    foreach clear [tree_clears [[output_of $inst] getNet]] {
      if {[dict exists $staying $clear]} {
        set slack [expr {min($slack, [dict get $clear_slack $clear])}]
      }
    }
    if {$slack > $first_slack} {
      set first_slack $slack
      set first $inst
    }
  }
  if {$first eq {}} {
    error "the mux output drives no buffer"
  }
  set tap [[output_of $first] getNet]
  set branch [eco_inst $branch_master ${prefix}_branch]
  set trunk [odb::dbNet_create $block ${prefix}_trunk]
  [$branch findITerm A] connect $tap
  [$branch findITerm X] connect $trunk
  dict set touched [$tap getName] $tap
  dict set touched [$trunk getName] $trunk
  dict set targets $branch [center_of $first]
  puts "ECO: the trunk takes [$tap getName] from [$first getName], [expr {$first_slack < 1e29 ? \
    [format {whose clears that stay have %.3f ns} $first_slack] : {which leads to no clear that stays}}]"
}

# Drive each other group from an inverter on the trunk, placed among its clears
set index 0
foreach members $trunk_groups {
  incr index
  foreach {limit master} $driver_masters {
    if {[llength $members] <= $limit} {
      break
    }
  }
  set driver [eco_inst $master ${prefix}_driver_$index]
  set net [odb::dbNet_create $block ${prefix}_clear_$index]
  [$driver findITerm A] connect $trunk
  [$driver findITerm Y] connect $net
  dict set touched [$net getName] $net
  set sx 0
  set sy 0
  foreach iterm $members {
    set old [$iterm getNet]
    dict set touched [$old getName] $old
    lappend moves [list [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] [$old getName] [$net getName] \
      [dict get $clear_slack $iterm]]
    $iterm disconnect
    $iterm connect $net
    lassign [center_of [$iterm getInst]] x y
    incr sx $x
    incr sy $y
  }
  dict set targets $driver [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
  puts [format "ECO: %s (%s) drives %d clears, worst %.3f ns, around (%.0f, %.0f) um" [$driver getName] $master \
    [llength $members] [tcl::mathfunc::min {*}[lmap iterm $members { dict get $clear_slack $iterm }]] \
    [expr {$sx / [llength $members] / double($dbu)}] [expr {$sy / [llength $members] / double($dbu)}]]
}

# Drive the port paths' clears from an inverting buffer beside the trunk's buffer
# Those clears lie far apart and need far less time than the enables' clears, so the driver's own net reaches them
# and the trunk keeps its length.
if {[dict size $port_clears] > 0} {
  set driver [eco_inst $port_driver_master ${prefix}_port_driver]
  set net [odb::dbNet_create $block ${prefix}_port_clear]
  [$driver findITerm A] connect $trunk
  [$driver findITerm Y] connect $net
  dict set touched [$net getName] $net
  dict for {iterm slack} $port_clears {
    set old [$iterm getNet]
    dict set touched [$old getName] $old
    lappend moves [list [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] [$old getName] \
      [$net getName] $slack]
    $iterm disconnect
    $iterm connect $net
  }
  dict set targets $driver [dict get $targets $branch]
  puts [format "ECO: %s (%s) drives %d port clears, worst %.3f ns" [$driver getName] $port_driver_master \
    [dict size $port_clears] [tcl::mathfunc::min {*}[dict values $port_clears]]]
}

# Distance in um from a cell to the nearest other cell on a net
proc net_distance {net inst} {
  lassign [center_of $inst] cx cy
  set nearest 1e30
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lassign [center_of [$iterm getInst]] x y
      set nearest [expr {min($nearest, (abs($x - $cx) + abs($y - $cy)) / double($::dbu))}]
    }
  }
  return $nearest
}

# Feed the synchronizer's clear from the earliest net of rst_n's buffer chain that passes beside it
# The chain's buffers keep their loads, and the buffer before the clear keeps the synchronizer's other clears. The
# earlier clear also shortens rst_n's path through the synchronizer to the reset stage, whose hold is reported at
# the end.
dict for {iterm slack} $sync_clears {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  if {[llength [$old getITerms]] < 3} {
    error "the synchronizer's clear [plain_name [$inst getName]] is the only load of its net"
  }
  set source $old
  set passed {}
  while 1 {
    set driver [$source getFirstOutput]
    if {$driver eq "NULL" || ![regexp $scan_buffers [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set above [[[$driver getInst] findITerm A] getNet]
    if {[$above getFirstOutput] eq "NULL" || [net_distance $above $inst] > $sync_reach} {
      break
    }
    lappend passed [[$driver getInst] getName]
    set source $above
  }
  if {$source eq $old} {
    error "no earlier net of rst_n's buffer chain passes within $sync_reach um of [plain_name [$inst getName]]"
  }
  dict set touched [$old getName] $old
  dict set touched [$source getName] $source
  lappend moves [list [plain_name [$inst getName]]/[[$iterm getMTerm] getName] [$old getName] [$source getName] \
    $slack]
  $iterm disconnect
  $iterm connect $source
  puts [format "ECO: %s takes %s in place of %s, passing %s, worst %.3f ns" \
    [plain_name [$inst getName]]/[[$iterm getMTerm] getName] [$source getName] [$old getName] [join $passed {, }] $slack]
}

# Fill cells of each row, which the new cells may take
set fill_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    dict lappend fill_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {y cells} $fill_cells {
  dict set fill_cells $y [lsort -integer -index 0 $cells]
}
set row_orients {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_orients $y [$row getOrient]
}

# Count the fill cells that would fill a gap
proc refill_count {gap} {
  set count 0
  while {$gap > 0} {
    foreach name $::fill_masters {
      set width [[[ord::get_db] findMaster $name] getWidth]
      if {$width <= $gap} {
        break
      }
    }
    set gap [expr {$gap - $width}]
    incr count
  }
  return $count
}

# Find the place on fill nearest the cell's aim, with a fill site left on each side of it
# The free site keeps the new cell off its neighbours' poly, which rule npc.2 needs for some masters. Edges that fall
# on the edges of fill cells leave nothing to refill, so they cost less.
proc find_site {inst} {
  lassign [dict get $::targets $inst] tx ty
  set width [[$inst getMaster] getWidth]
  set refill_cost [expr {$::refill_cost_um * $::dbu}]
  set best {}
  set best_cost 1e30
  set rows [lsort -real -index 1 [lmap y [dict keys $::fill_cells] { list $y [expr {abs($y + $::row_dbu / 2 - $ty)}] }]]
  foreach row $rows {
    lassign $row y dy
    if {$dy >= $best_cost} {
      break
    }
    set cells [dict get $::fill_cells $y]
    set run_start -1
    set run_end -1
    set run {}
    foreach cell [concat $cells {{-1 -1 {}}}] {
      lassign $cell x0 x1
      if {$x0 == $run_end} {
        set run_end $x1
        lappend run $cell
        continue
      }

      # Try the aim and each place where an edge of the new cell meets an edge of a fill cell
      if {[llength $run] > 0} {
        set low [expr {$run_start + $::site_dbu}]
        set high [expr {$run_end - $::site_dbu - $width}]
        if {$high >= $low} {
          set aimed [expr {round($tx) - $width / 2}]
          set aimed [expr {min(max($aimed, $low), $high)}]
          set lefts [list [expr {$low + (($aimed - $low) / $::site_dbu) * $::site_dbu}]]
          foreach piece $run {
            lassign $piece p0 p1
            foreach edge [list $p0 [expr {$p1 - $width}]] {
              if {$edge >= $low && $edge <= $high && abs($edge - $aimed) < 40 * $::dbu} {
                lappend lefts $edge
              }
            }
          }
          foreach left $lefts {
            set right [expr {$left + $width}]
            set refills 0
            foreach piece $run {
              lassign $piece p0 p1
              if {$p0 < $left && $p1 > $left} {
                incr refills [refill_count [expr {$left - $p0}]]
              }
              if {$p0 < $right && $p1 > $right} {
                incr refills [refill_count [expr {$p1 - $right}]]
              }
            }
            set cost [expr {$dy + abs($left + $width / 2 - $tx) + $refills * $refill_cost}]
            if {$cost < $best_cost} {
              set best_cost $cost
              set best [list $left $y]
            }
          }
        }
      }
      set run_start $x0
      set run_end $x1
      set run [list $cell]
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
    set cells [dict get $::fill_cells $y]
    lappend cells [list $x0 [expr {$x0 + [$master getWidth]}] $fill]
    dict set ::fill_cells $y [lsort -integer -index 0 $cells]
    set x0 [expr {$x0 + [$master getWidth]}]
  }
}

# Place each new cell on fill, removing only the fill cells under it
set fill_count 0
set removed_fill {}
set added_fill {}
foreach inst $new_insts {
  lassign [find_site $inst] x y
  set width [[$inst getMaster] getWidth]
  set span_low $x
  set span_high [expr {$x + $width}]
  set kept {}
  foreach cell [dict get $fill_cells $y] {
    lassign $cell x0 x1 fill
    if {$x1 <= $x || $x0 >= $x + $width} {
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
  lassign [dict get $targets $inst] tx ty
  puts [format "ECO: %s placed at (%.2f, %.2f) um, %.1f um from its aim" [$inst getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [expr {(abs($x + $width / 2 - $tx) + abs($y + $row_dbu / 2 - $ty)) / double($dbu)}]]
}
puts "ECO: placed [llength $new_insts] cells on fill, removing [llength $removed_fill] fill cells and adding [llength $added_fill]"
connect_supplies
check_placement -verbose

# Carry the chain list over, since no scan net is touched
dict for {name net} $touched {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {SCD SCE}} {
      error "the ECO touches scan net $name"
    }
  }
}
file copy -force $chains_in $stage_dir/scan_chains.txt
file mtime $stage_dir/scan_chains.txt [clock seconds]

# Time the change on estimated wires
estimate_parasitics -placement
report_enables placed
report_ports placed

# Take the wires off every net that the ECO touched, and route them again
set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: rerouting [dict size $touched] touched nets, $destroyed of them routed before"
set before_route {}
foreach inst [$block getInsts] {
  dict set before_route [$inst getName] 1
}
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

# Count the cells that the router added for antennas with the ECO's own
set router_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before_route [$inst getName]]} {
    lappend router_cells $inst
  }
}
puts "ECO: the router added [llength $router_cells] cells for antennas"
lappend new_insts {*}$router_cells

# Write the layout and its netlist
save_stage eco_clears
write_verilog -remove_cells [concat $tap_master $fill_masters] $stage_dir/eco_clears.v
set handle [open $stage_dir/eco_cells.txt w]
puts $handle "# Cells that the ECO added and placed, fill that gave way, clears that moved and cells fed earlier"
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
foreach move $moves {
  puts $handle [format "moved\t%s\t%s\t%s\t%.3f" {*}$move]
}
foreach fed $fed_cells {
  puts $handle [format "fed\t%s\t%s\t%s\t%d" {*}$fed]
}
puts $handle "rerouted\t[dict size $touched]"
close $handle
puts "ECO: [llength $new_insts] cells added, [llength $moves] clears moved, [llength $fed_cells] cells fed earlier,\
  [dict size $touched] nets rerouted"

# Time the routed change with the router's wires
estimate_parasitics -global_routing
report_enables routed
report_ports routed

# Report the hold of rst_n's path through the synchronizer to the reset stage at both corners
foreach scene $clear_scenes {
  set paths [find_timing_paths -from [get_ports rst_n] -to [get_pins [$staged getName]/D] -path_delay min -scenes $scene \
    -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no timed path from rst_n reaches the reset stage in $scene"
  }
  puts [format "ECO: routed, %s hold from rst_n to the reset stage %.3f ns" $scene [get_property [lindex $paths 0] slack]]
}
set sta_preset_clear_arcs_enabled 0
foreach corner $corners {
  set checks {}
  foreach side {max min} {
    set paths [find_timing_paths -path_group asynchronous -path_delay $side -scenes func_$corner -group_path_count 1]
    lappend checks [expr {[llength $paths] > 0 ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
  }
  puts "ECO: routed, func_$corner recovery [lindex $checks 0] ns, removal [lindex $checks 1] ns"
}
report_scenes eco
