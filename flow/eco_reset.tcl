# Core reset ECO on release 2.0's routed layout

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
set ::clock_tree_built 1
load_timed_stage
set block [ord::get_db_block]
set cones_file [setting ACQ_ECO_CONES ""]
set chains_in [setting ACQ_SCAN_CHAINS ""]
set prefix eco_reset
set reset_sdc_file [setting ACQ_RESET_SDC ""]
set scan_twins {sky130_fd_sc_hd__dfxtp_1 sky130_fd_sc_hd__sdfxtp_1 sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__sdfrtp_2}
set site_dbu [expr {round($site_width * [$block getDbUnitsPerMicron])}]
set row_dbu [expr {round($row_height * [$block getDbUnitsPerMicron])}]
set dbu [$block getDbUnitsPerMicron]

# Port flops that take the ports' reset, as the strongest twin with a clear
# The clear's path to the port pins is timed against the ports' budgets. The ready flop stood far from its port,
# behind a pair of repeaters, so its twin goes beside the port's driver and the repeaters go.
set flops_at_port {u_link.hyp_ready hyp_ready}
set port_flops {u_link.hyp_ready u_rsd_out.rsd_valid u_seq.u_wake.tk_wake_ack}
set port_twin sky130_fd_sc_hd__sdfrtp_1
set plain_flops {sky130_fd_sc_hd__sdfxtp_1 sky130_fd_sc_hd__sdfxtp_2 sky130_fd_sc_hd__sdfxtp_4}

# Registers whose next state waits for the sample count's warm-up after a reset
set warmup_gated {u_prop.epoch_port u_link.hyp_ready}
set warmup_flag {u_capture.warmup[2]}
set changed_d_nets {}

# New flops hang on the clk leaves of the registers they sit beside, and take their reset
# The reset stage samples the synchronizer, and the sample count's warm-up sits by the count's watchdog.
set clock_anchors {
  u_core_reset.staged {u_core_reset.u_sync.stage*}
  {u_capture.warmup[0]} {u_capture.idle_cycles*}
  {u_capture.warmup[1]} {u_capture.idle_cycles*}
  {u_capture.warmup[2]} {u_capture.idle_cycles*}
}

# Read the cones of the new and changed registers
set eco_registers {}
set eco_changed {}
set eco_leaves {}
set eco_cells {}
source $cones_file
puts "ECO: [llength $eco_registers] new and [llength $eco_changed] changed registers, [llength $eco_cells] cells from $cones_file"

# Names in the database escape the brackets of bus bits, and the netlists and chain lists don't
proc plain_name {name} {
  return [string map {\\\[ \[ \\\] \]} $name]
}

proc db_name {name} {
  return [string map {\[ \\\[ \] \\\]} [plain_name $name]]
}

# Find registers by their RTL names, leaving out the tie cells named after them
set registers {}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {[string first "\$" $name] > 0 && [regexp {__s?df} [[$inst getMaster] getName]]} {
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


# Find the synchronizer's output and the mux that drives the core reset tree from it
# The mux selects rst_n in test mode and the synchronizer's output otherwise; its output becomes the logic's reset.
set released_inst [register_inst {u_core_reset.u_sync.stage[1]}]
set released_net [[$released_inst findITerm Q] getNet]
set reset_mux {}
set nets [list $released_net]
while {[llength $nets] > 0 && $reset_mux eq {}} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {__mux2i?_} $master] && $pin eq "A0"} {
      set reset_mux $inst
      set released_tap $net
    } elseif {$pin eq "A" && [regexp {__(buf|clkbuf)_} $master]} {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
if {$reset_mux eq {}} {
  error "no mux between the core reset synchronizer and its tree"
}
set reset_port_net [[$reset_mux findITerm A1] getNet]
set test_mode_net [[$reset_mux findITerm S] getNet]
puts "ECO: core reset tree driven by [$reset_mux getName] ([[$reset_mux getMaster] getName]) from [$released_tap getName]"

# Take an input port's signal where its input buffer gives it to the logic, antenna diodes aside
proc port_input_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {![regexp {__diode_} [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "port $name does not drive exactly one buffer"
  }
  return [[[[lindex $loads 0] getInst] findITerm X] getNet]
}

# Map each leaf of the cones to its net in the layout
# The cones' own copy of the reset mux reads rst_n and test_mode where the tree's mux reads them, behind their buffers.
set leaf_nets {}
set new_q_nets {}
foreach entry $eco_registers {
  lassign $entry name instance master d_net
  if {[dict exists $registers $name]} {
    error "register $name is already in the layout"
  }
  dict set new_q_nets $name [odb::dbNet_create $block [db_name $name]]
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
    port {
      switch -- $owner {
        rst_n { dict set leaf_nets $net $reset_port_net }
        test_mode { dict set leaf_nets $net $test_mode_net }
        default { dict set leaf_nets $net [port_input_net $owner] }
      }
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

# Create the new flops as scan flops
set new_flops {}
foreach entry $eco_registers {
  lassign $entry name instance master d_net
  if {![dict exists $scan_twins $master]} {
    error "register $name is a $master, which has no scan twin here"
  }
  set flop [eco_inst [dict get $scan_twins $master] [db_name $instance]]
  [$flop findITerm D] connect [eco_net $d_net]
  [$flop findITerm Q] connect [dict get $new_q_nets $name]
  if {[$flop findITerm RESET_B] ne "NULL"} {
    set anchor [lindex [dict filter $registers key [lindex [dict get $clock_anchors $name] 0]] 1]
    [$flop findITerm RESET_B] connect [[$anchor findITerm RESET_B] getNet]
  }
  dict set new_flops $name $flop
}

# Give the changed registers their new next state
foreach entry $eco_changed {
  lassign $entry name instance master d_net
  set register [register_inst $name]
  [$register findITerm D] disconnect
  [$register findITerm D] connect [eco_net $d_net]
  puts "ECO: $name takes its next state from [[eco_net $d_net] getName]"
}

# Hold the strobe's register and the ready flop low until the sample count has come through
# Their next states are the old ones ANDed with the warm-up's flag, so the rest of their cones stays.
foreach name $warmup_gated {
  set register [register_inst $name]
  set old_d [[$register findITerm D] getNet]
  set gate [eco_inst sky130_fd_sc_hd__and2_1 ${prefix}_warm_[string map {. _} $name]]
  [$gate findITerm A] connect $old_d
  [$gate findITerm B] connect [dict get $new_q_nets $warmup_flag]
  set gated_net [odb::dbNet_create $block ${prefix}_warm_[string map {. _} $name]_d]
  [$gate findITerm X] connect $gated_net
  [$register findITerm D] disconnect
  [$register findITerm D] connect $gated_net
  lappend changed_d_nets $gated_net
  puts "ECO: $name takes its next state through [$gate getName], gated by $warmup_flag"
}

# Feed the tree's mux from the reset stage, so the tree carries the logic's reset one edge later
[$reset_mux findITerm A0] disconnect
[$reset_mux findITerm A0] connect [dict get $new_q_nets u_core_reset.staged]

# Derive the ports' reset from the synchronizer's flop itself, ahead of its buffer, since the ports' clear is timed
# A small mux beside the synchronizer's flop loads it little; a strong buffer drives the long wire to a branch
# buffer beside each port flop.
set port_mux [eco_inst sky130_fd_sc_hd__mux2_4 ${prefix}_port_mux]
[$port_mux findITerm A0] connect $released_net
[$port_mux findITerm A1] connect $reset_port_net
[$port_mux findITerm S] connect $test_mode_net
set port_mux_net [odb::dbNet_create $block ${prefix}_port_mux_out]
[$port_mux findITerm X] connect $port_mux_net
set port_drive [eco_inst sky130_fd_sc_hd__buf_16 ${prefix}_port_drive]
[$port_drive findITerm A] connect $port_mux_net
set port_trunk_net [odb::dbNet_create $block ${prefix}_port_trunk]
[$port_drive findITerm X] connect $port_trunk_net
set port_reset_cells [list $port_mux $port_drive]
set port_reset_nets [list $port_mux_net $port_trunk_net]

# Replace each port flop by the twin with a clear, on the same nets, and free its site
# The replaced flops keep their nets and scan order, and the chain list takes the new names.
set removed {}
set renamed {}
set freed {}
set targets_of_removed {}
set port_branches {}
set replaced_names {}
set flops_moved {}
foreach name $port_flops {
  set old [register_inst $name]
  set old_master [[$old getMaster] getName]
  if {[lsearch -exact $plain_flops $old_master] < 0} {
    error "port flop $name is a $old_master, which has no twin with a clear here"
  }
  set twin $port_twin
  set old_name [$old getName]
  dict set replaced_names $name $old_name
  set new_name "[lindex [split [plain_name $old_name] "\$"] 0]\$_DFF_PP0_"
  set pins {}
  foreach pin {D Q SCD SCE CLK} {
    dict set pins $pin [[$old findITerm $pin] getNet]
  }
  set box [$old getBBox]
  dict unset old_insts $old
  lappend freed [list [$box xMin] [$box xMax] [$box yMin]]
  dict set targets_of_removed $new_name [center_of $old]
  odb::dbInst_destroy $old
  lappend removed [list [plain_name $old_name] $old_master]
  set flop [eco_inst $twin [db_name $new_name]]
  dict for {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  set branch [eco_inst sky130_fd_sc_hd__buf_4 ${prefix}_port_branch_[llength $port_reset_nets]]
  [$branch findITerm A] connect $port_trunk_net
  set branch_net [odb::dbNet_create $block ${prefix}_port_rst_n_[llength $port_reset_nets]]
  [$branch findITerm X] connect $branch_net
  [$flop findITerm RESET_B] connect $branch_net
  dict set port_branches $flop $branch
  lappend port_reset_cells $flop $branch
  lappend port_reset_nets $branch_net
  dict set renamed [plain_name $old_name] [plain_name [$flop getName]]
  puts "ECO: $name is now [$flop getName] ($twin), cleared by the ports' reset"
}

# Move a port flop beside its port's driver, and take out the repeaters that carried its output there
# The flop's old output net keeps its other loads behind a buffer.
foreach {name port} $flops_at_port {
  set flop [$block findInst [db_name [dict get $renamed [plain_name [dict get $replaced_names $name]]]]]
  set driver [[[$block findBTerm $port] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "port $port has no driver"
  }
  set driver_inst [$driver getInst]
  set far_net [[$driver_inst findITerm A] getNet]
  set q_net [[$flop findITerm Q] getNet]

  # Walk the repeaters back from the driver to the flop's output
  set chain {}
  set inverted 0
  set net $far_net
  set downstream $driver_inst
  while {$net ne $q_net} {
    set source [$net getFirstOutput]
    if {$source eq "NULL"} {
      error "the wire to $port's driver does not come from $name"
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(inv|clkinv)_} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {__(buf|clkbuf)_} $master]} {
      error "the wire to $port's driver passes $master, not a repeater"
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load ne $inst && $load ne $downstream && ![regexp {__diode_} [[$load getMaster] getName]]} {
        error "a repeater net to $port's driver has another load, [$load getName]"
      }
    }
    lappend chain $inst
    set downstream $inst
    set net [[$inst findITerm A] getNet]
  }
  if {$inverted} {
    error "the repeaters to $port's driver invert"
  }

  # Drive the port's driver straight from the flop, and the old output net through a buffer
  set near_net [odb::dbNet_create $block ${prefix}_[string map {. _} $name]_q]
  [$flop findITerm Q] disconnect
  [$flop findITerm Q] connect $near_net
  [$driver_inst findITerm A] disconnect
  [$driver_inst findITerm A] connect $near_net
  set back [eco_inst sky130_fd_sc_hd__buf_2 ${prefix}_[string map {. _} $name]_back]
  [$back findITerm A] connect $near_net
  [$back findITerm X] connect $q_net

  # Take out the repeaters and the antenna diodes on their wires
  set chain_nets {}
  foreach inst $chain {
    lappend chain_nets [[$inst findITerm Y] getNet]
  }
  foreach net $chain_nets {
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[regexp {__diode_} [[$load getMaster] getName]]} {
        lappend chain $load
      }
    }
  }
  foreach inst $chain {
    set box [$inst getBBox]
    lappend freed [list [$box xMin] [$box xMax] [$box yMin]]
    dict unset old_insts $inst
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  foreach net $chain_nets {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  lassign [center_of $driver_inst] x y
  dict set targets_of_removed [$flop getName] [list $x $y]
  dict set targets_of_removed [$back getName] [list $x $y]
  dict set flops_moved $flop $driver_inst
  puts "ECO: $name goes beside [$driver_inst getName], the driver of $port, and [llength $chain] repeater and diode cells go"
}
puts "ECO: [llength $new_insts] cells and [dict size $new_nets] nets created, [llength $removed] cells removed"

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


# Keep each replacing port flop where the flop it replaces stood
foreach inst $new_insts {
  set name [$inst getName]
  if {[dict exists $targets_of_removed $name]} {
    dict set targets $inst [dict get $targets_of_removed $name]
    $inst setLocation {*}[dict get $targets_of_removed $name]
  }
}

# Keep the ports' reset mux and its driver beside the synchronizer's flop, and the branch among the port flops
foreach inst [list $port_mux $port_drive] {
  dict set targets $inst [center_of $released_inst]
  $inst setLocation {*}[center_of $released_inst]
}
dict for {flop branch} $port_branches {
  lassign [dict get $targets $flop] x y
  dict set targets $branch [list $x $y]
  $branch setLocation [expr {round($x)}] [expr {round($y)}]
}

# Hang the reset stage on the nearest leaf of the ungated clk tree among its anchors' leaves
set clock_paths {}
dict for {name flop} $new_flops {
  lassign [center_of $flop] fx fy
  set best {}
  set best_distance 1e30
  foreach pattern [dict get $clock_anchors $name] {
    dict for {register inst} [dict filter $registers key $pattern] {
      set net [[$inst findITerm CLK] getNet]
      set output [$net getFirstOutput]
      if {$output eq "NULL"} {
        error "clock net [$net getName] of $register has no driver"
      }
      lassign [center_of [$output getInst]] x y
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

# Hang each moved port flop on the nearest leaf of the ungated clk tree at its new place, and take its scan enable
# from the register that owns that leaf
dict for {flop driver_inst} $flops_moved {
  lassign [dict get $targets $flop] fx fy
  set best {}
  set best_register {}
  set best_distance 1e30
  dict for {register inst} $registers {
    if {[lsearch -exact $port_flops $register] >= 0 || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    lassign [center_of [[$net getFirstOutput] getInst]] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$distance < $best_distance && [$inst findITerm SCE] ne "NULL" && ![catch {trace_clock $net}]} {
      set best_distance $distance
      set best $net
      set best_register $inst
    }
  }
  if {$best eq {}} {
    error "no clock leaf found for [$flop getName]"
  }
  set path [trace_clock $best]
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $best
  [$flop findITerm SCE] disconnect
  [$flop findITerm SCE] connect [[$best_register findITerm SCE] getNet]
  dict set clock_paths [plain_name [$flop getName]] [list [$best getName] [llength $path]]
  puts [format "ECO: %s clocked by %s, %d buffers from clk, leaf %.0f um away" [$flop getName] [$best getName] \
    [llength $path] [expr {$best_distance / double($dbu)}]]
}

# Repair the new nets' slew and load and the new paths at their aims, with every cell that was there before held as it is
# Locking them keeps the repair's legalization from moving them, and untouchable old nets keep its hold buffers
# off paths that the ECO does not change. Nets that a new cell reads or drives stay open to buffering.
set old_status {}
dict for {inst flag} $old_insts {
  $inst setDoNotTouch 1
  dict set old_status $inst [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set new_net_names {}
foreach net [dict values $new_nets] {
  dict set new_net_names [$net getName] 1
}
foreach net [dict values $new_q_nets] {
  dict set new_net_names [$net getName] 1
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set new_net_names [$net getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $new_net_names [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# Hold the ports' reset buffers as built, since the repair does not see the clear paths that they serve
foreach inst $port_reset_cells {
  $inst setDoNotTouch 1
}
foreach net $port_reset_nets {
  $net setDoNotTouch 1
  lappend held_nets $net
}
estimate_parasitics -placement
report_new_paths aimed
repair_design
repair_timing -setup -setup_margin 0.3 -hold_margin -1 -skip_placing_again -skip_cell_moves

# Time the reset's assertion to the handshake ports as the reset constraints give it
# Only the synchronizer's and the port flops' clears lead there, so the logic's own clears stay out of this report.
set_mode func
set other_resets {}
set other_sets {}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {[regexp {^(u_core_reset\.u_sync\.|u_link\.hyp_ready|u_rsd_out\.rsd_valid|u_seq\.u_wake\.tk_wake_ack)} $name]} {
    continue
  }
  if {[$inst findITerm RESET_B] ne "NULL"} {
    lappend other_resets [$inst getName]
  } elseif {[$inst findITerm SET_B] ne "NULL"} {
    lappend other_sets [$inst getName]
  }
}
set_disable_timing -from RESET_B [get_cells $other_resets]
set_disable_timing -from SET_B [get_cells $other_sets]
read_sdc -mode func $reset_sdc_file
foreach port {hyp_ready rsd_valid tk_wake_ack} {
  puts [format "ECO: rst_n to %s on estimated wires: %.3f ns" $port [get_property [get_ports $port] slack_max]]
}
set sta_preset_clear_arcs_enabled 0
dict for {inst flag} $old_insts {
  $inst setDoNotTouch 0
  $inst setPlacementStatus [dict get $old_status $inst]
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $port_reset_cells {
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

# Fill the sites of the removed flops, which the new cells may then take
set fill_count 0
set added_fill {}
set row_orients {}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  dict set row_orients $y [$row getOrient]
}
set fill_cells {}
foreach site $freed {
  lassign $site x0 x1 y
  refill $x0 $x1 $y
}

# Fill cells of each row, which the new cells may take
set fill_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    set box [$inst getBBox]
    dict lappend fill_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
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

# Place each new cell on fill, removing only the fill cells under it
set removed_fill {}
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


# Read the scan chains of release 2.0, with the replacing port flops under their new names
set chains {}
set handle [open $chains_in]
foreach line [split [read $handle] "\n"] {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign [split $line "\t"] chain position clock instance
  if {[dict exists $renamed $instance]} {
    set instance [dict get $renamed $instance]
  }
  dict lappend chains $chain [list $clock $instance]
}
close $handle

# Insert each new flop between the two consecutive flops of a clk chain that gain the least wire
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
foreach entry $eco_changed {
  set net [eco_net [lindex $entry 3]]
  dict set touched [$net getName] $net
}
foreach net $changed_d_nets {
  dict set touched [$net getName] $net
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
save_stage eco_reset
write_verilog -remove_cells [concat $tap_master $fill_masters] $stage_dir/eco_reset.v
set handle [open $stage_dir/eco_cells.txt w]
puts $handle "# Cells that the ECO added, removed and placed"
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts $handle [format "added\t%s\t%s\t%.2f\t%.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach entry $removed {
  puts $handle "removed\t[lindex $entry 0]\t[lindex $entry 1]"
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
puts $handle "rerouted\t[dict size $touched]"
close $handle
puts "ECO: [llength $new_insts] cells added, [llength $removed] removed, [dict size $touched] nets rerouted"

# Time the routed change with the router's wires
estimate_parasitics -global_routing
report_new_paths routed
report_checks -through [get_pins eco_reset*/*] -path_delay max -format full -fields {cap fanout} -digits 3
report_scenes eco
