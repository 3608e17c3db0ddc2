# Scan chain stitching

source [file join [file dirname [info script]] settings.tcl]
load_stage
read_sdc $sdc_file

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc clock_pin {inst} {
  foreach pin {CLK CLK_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock pin"
}

# Trace a clock net back to its port through buffers, inverters and clock gates
proc clock_port {net} {
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists ::clock_of($net)]} {
      return $::clock_of($net)
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set ::clock_of($start) [[lindex $bterms 0] getName]
      return $::clock_of($start)
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {dlclkp} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "cannot trace clock net [$net getName] through $master"
    }
  }
  error "clock net [$start getName] is too deep to trace"
}

# Collect the scan flops by clock
set flops {}
set core_flops {}
set sample_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port [[clock_pin $inst] getNet]]
  set domain($inst) $port
  set flop [concat $inst [centre $inst]]
  lappend flops $flop
  switch -- $port {
    clk { lappend core_flops $flop }
    smp_clk { lappend sample_flops $flop }
    default { error "[$inst getName] is clocked from $port, which has no scan chain" }
  }
}
puts "Found [llength $core_flops] clk flops and [llength $sample_flops] smp_clk flops"

# Write the chain file, one line for each flop in shift order
proc write_chains {chains} {
  set handle [open $::stage_dir/scan_chains.txt w]
  puts $handle "# Scan chains of acq, in shift order from scan_in to scan_out"
  puts $handle "# chain\tposition\tclock\tinstance"
  for {set c 0} {$c < [llength $chains]} {incr c} {
    set position 0
    foreach inst [lindex $chains $c] {
      puts $handle "$c\t$position\t$::domain($inst)\t[string map {\\ {}} [$inst getName]]"
      incr position
    }
    puts [format "Chain %d: %5d flops on %s" $c [llength [lindex $chains $c]] $::domain([lindex $chains $c 0])]
  }
  close $handle
}

# Order a band of flops as a snake of an even number of strips, so it starts and ends in the west
proc snake {band} {
  set ys [lmap flop $band { lindex $flop 2 }]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set strips [expr {max(2, 2 * int(round(($high - $low) / (2 * $::scan_row_height))))}]
  set step [expr {max(1e-3, ($high - $low) / $strips)}]
  set rows [lrepeat $strips {}]
  foreach flop $band {
    set s [expr {min($strips - 1, int(([lindex $flop 2] - $low) / $step))}]
    lset rows $s [linsert [lindex $rows $s] end $flop]
  }
  set order {}
  for {set s 0} {$s < $strips} {incr s} {
    set direction [expr {$s % 2 == 0 ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -real $direction -index 1 [lindex $rows $s]]
  }

  # Close the snake into a loop and open it where both ends lie furthest west
  set count [llength $order]
  set best 0
  set best_cost Inf
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $order $i] - ax ay
    lassign [lindex $order [expr {($i + 1) % $count}]] - bx by
    set cost [expr {$ax + $bx - abs($ax - $bx) - abs($ay - $by)}]
    if {$cost < $best_cost} {
      set best $i
      set best_cost $cost
    }
  }
  return [concat [lrange $order $best+1 end] [lrange $order 0 $best]]
}

# Tell synchronizer flops, whose first stage sees the other clock
proc synchronizer {inst} {
  if {[regexp $::sync_flop_pattern [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0
  }
  set source [$driver getInst]
  return [expr {[info exists ::domain($source)] && $::domain($source) ne $::domain($inst)}]
}
# Add a placed cell, and a buffer from one net to a new one
proc add_cell {name master location} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_buffer {name master location input output_name} {
  set inst [add_cell $name $master $location]
  set output [odb::dbNet_create $::block $output_name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the design has no port $name"
  }
  return [$bterm getNet]
}

proc pin_location {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {[$box xMin] / double($::units)}] [expr {[$box yMin] / double($::units)}]]
}

# Take over each scan output's buffer from the constant that the netlist gives it
proc drop_if_unused {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

proc output_buffer {name} {
  set label [string map {[ _ ] {}} $name]
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  set driver [driver_of $net]
  set loads [expr {[llength [$net getITerms]] - ($driver eq "" ? 0 : 1)}]
  if {$loads > 0 || [llength [$net getBTerms]] > 1} {
    $bterm disconnect
    set net [odb::dbNet_create $::block ${label}_port]
    $bterm connect $net
    set driver ""
  }
  if {$driver ne "" && [regexp {__buf_} [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set input [$buffer findITerm A]
    set constant [$input getNet]
    $input disconnect
    if {$constant ne "NULL" && [llength [$constant getITerms]] == 1} {
      set tie [[lindex [$constant getITerms] 0] getInst]
      [lindex [$constant getITerms] 0] disconnect
      odb::dbNet_destroy $constant
      drop_if_unused $tie
    }
    return $buffer
  }
  if {$driver ne ""} {
    set tie [$driver getInst]
    $driver disconnect
    drop_if_unused $tie
  }
  set buffer [add_cell ${label}_buffer $::port_buffer [pin_location $name]]
  [$buffer findITerm X] connect $net
  return $buffer
}

# Cluster pins by cutting along the longer side, in shares that fill each buffer
proc clusters {pins {groups 0}} {
  if {$groups == 0} {
    set groups [expr {([llength $pins] + $::scan_fanout - 1) / $::scan_fanout}]
  }
  if {$groups <= 1} {
    return [list $pins]
  }
  set xs [lmap pin $pins { lindex $pin 1 }]
  set ys [lmap pin $pins { lindex $pin 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $pins]
  set left [expr {$groups / 2}]
  set cut [expr {round(double([llength $sorted]) * $left / $groups)}]
  return [concat [clusters [lrange $sorted 0 $cut-1] $left] [clusters [lrange $sorted $cut end] [expr {$groups - $left}]]]
}

# Order the clk flops in bands of equal count from south to north, and the smp_clk flops in the last chain
proc order_chains {} {
  set chains {}
  set by_height [lsort -real -index 2 $::core_flops]
  set total [llength $by_height]
  set first 0
  for {set c 0} {$c < $::scan_chains} {incr c} {
    set size [expr {$total / $::scan_chains + ($c < $total % $::scan_chains ? 1 : 0)}]
    lappend chains [snake [lrange $by_height $first [expr {$first + $size - 1}]]]
    incr first $size
  }
  lappend chains [snake $::sample_flops]

  # End no chain on a synchronizer flop
  set synchronizers 0
  foreach flop $::flops {
    incr synchronizers [synchronizer [lindex $flop 0]]
  }
  if {$synchronizers == 0} {
    error "no synchronizer flop matches $::sync_flop_pattern"
  }
  puts "Found $synchronizers synchronizer flops"
  for {set c 0} {$c < [llength $chains]} {incr c} {
    set chain [lindex $chains $c]
    for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
      if {![synchronizer [lindex $chain $i 0]]} {
        break
      }
    }
    if {$i < 0} {
      error "chain $c holds only synchronizer flops"
    }
    lset chains $c [concat [lreplace $chain $i $i] [list [lindex $chain $i]]]
  }

  # Balance the clk chains within 2 percent
  set lengths [lmap chain [lrange $chains 0 end-1] { llength $chain }]
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  if {$longest > 1.02 * $shortest} {
    error "clk chains range from $shortest to $longest flops"
  }
  return [lmap chain $chains { lmap flop $chain { lindex $flop 0 } }]
}

# Stitch each chain from its scan input through the flops' scan data pins to its scan output
proc connect_chains {chains} {
  set spare_outputs 0
  for {set c 0} {$c < [llength $chains]} {incr c} {
    set input_net [port_net "scan_in\[$c\]"]
    if {[llength [$input_net getITerms]] > 0} {
      error "scan_in\[$c\] already drives logic"
    }
    set previous [add_buffer scan_in_buffer_$c $::port_buffer [pin_location "scan_in\[$c\]"] $input_net scan_in_${c}_buffered]
    foreach inst [lindex $chains $c] {
      [$inst findITerm SCD] connect $previous
      set q [$inst findITerm Q]
      if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $::block scan_q_[incr spare_outputs]]
      }
      set previous [$q getNet]
    }
    set buffer [output_buffer "scan_out\[$c\]"]
    [$buffer findITerm A] connect $previous
  }
}

# Drive every scan enable pin, the clock gates' test enables included, from a tree built level by level from the leaves
proc build_enable_tree {} {
  set enable_net [port_net scan_en]
  set loads {}
  foreach iterm [$enable_net getITerms] {
    lappend loads [concat $iterm [centre [$iterm getInst]]]
    $iterm disconnect
  }
  foreach flop $::flops {
    lappend loads [concat [[lindex $flop 0] findITerm SCE] [lrange $flop 1 2]]
  }
  set level 0
  while {[llength $loads] > $::scan_fanout} {
    set next {}
    set index 0
    foreach group [clusters $loads] {
      set x [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap pin $group { lindex $pin 2 }]] / [llength $group]}]
      set inst [add_cell scan_en_buffer_${level}_$index $::scan_buffer [list $x $y]]
      set net [odb::dbNet_create $::block scan_en_${level}_$index]
      foreach pin $group {
        [lindex $pin 0] connect $net
      }
      [$inst findITerm X] connect $net
      lappend next [list [$inst findITerm A] $x $y]
      incr index
    }
    puts "Scan enable level $level: $index buffers"
    set loads $next
    incr level
  }
  set root_net [add_buffer scan_en_buffer_port $::scan_buffer [pin_location scan_en] $enable_net scan_en_buffered]
  foreach pin $loads {
    [lindex $pin 0] connect $root_net
  }
}

# Stitch new chains, or keep those of a netlist that is stitched already, as the revised outline takes the base's
set stitched 0
foreach flop $flops {
  if {[[[lindex $flop 0] findITerm SCE] getNet] ne "NULL"} {
    incr stitched
  }
}
if {$stitched == [llength $flops]} {
  puts "The netlist is stitched already, so its chains are kept"
  set chains {}
  for {set c 0} {$c <= $scan_chains} {incr c} {
    lappend chains [trace_chain $c]
  }
} elseif {$stitched > 0} {
  error "$stitched of [llength $flops] flops have a scan enable already"
} else {
  set chains [order_chains]
  connect_chains $chains
  build_enable_tree
}
write_chains $chains

connect_supplies
save_stage scan_stitch
write_verilog -remove_cells [list $tap_master] $stage_dir/scan_stitch.v
