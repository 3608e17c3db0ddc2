# Clock tree, with the SRAM ports' clock gates

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing.tcl]
load_timed_stage
estimate_parasitics -placement
report_scenes placed

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_max_skew 0.15
set setup_margin 0.1
set hold_margin 0.1
set slew_margin 10

proc is_clock_gate {inst} {
  return [regexp {dlclkp} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find each SRAM port's clock gate and take its clock pin off the clock
# The tree builder would give the gates a branch of their own; they are hung on the register tree after it.
set sram_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set driver [driver_of [[$inst findITerm $pin] getNet]]
    if {$driver eq "" || ![is_clock_gate [$driver getInst]]} {
      error "[$inst getName]/$pin is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set clock_pin [$gate findITerm CLK]
    lappend sram_gates [list $gate $inst $pin [[$clock_pin getNet] getName]]
    $clock_pin disconnect
  }
}
puts "Took [llength $sram_gates] SRAM clock gates off the clock"

# Place each gate just outside its macro, beside the clock pin, so the gated net stays short
set gate_clearance [expr {round(1.5 * $units)}]
foreach entry $sram_gates {
  lassign $entry gate inst pin
  lassign [pin_centre [$inst findITerm $pin]] pin_x pin_y
  set box [$inst getBBox]
  set distances [list \
    [expr {$pin_x - [$box xMin]}] west \
    [expr {[$box xMax] - $pin_x}] east \
    [expr {$pin_y - [$box yMin]}] south \
    [expr {[$box yMax] - $pin_y}] north]
  set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  set width [[$gate getMaster] getWidth]
  set height [[$gate getMaster] getHeight]
  switch -- $side {
    west { set x [expr {[$box xMin] - $gate_clearance - $width}]; set y [expr {$pin_y - $height / 2}] }
    east { set x [expr {[$box xMax] + $gate_clearance}]; set y [expr {$pin_y - $height / 2}] }
    south { set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMin] - $gate_clearance - $height}] }
    north { set x [expr {$pin_x - $width / 2}]; set y [expr {[$box yMax] + $gate_clearance}] }
  }
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
detailed_placement
foreach entry $sram_gates {
  lassign $entry gate inst pin
  lassign [pin_centre [$gate findITerm GCLK]] gate_x gate_y
  lassign [pin_centre [$inst findITerm $pin]] pin_x pin_y
  puts [format "Placed %s %.1f um from %s/%s" [$gate getName] \
    [expr {double(abs($gate_x - $pin_x) + abs($gate_y - $pin_y)) / $units}] [$inst getName] $pin]
}

# Buffer every input port that meets logic directly, so each port sees one buffer, inverter or flop
# Mark the new buffers dont_touch, since timing repair takes out buffers that it did not insert.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$net isSpecial] || [lsearch -exact $clock_ports $name] >= 0} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {__(buf|inv|sdf|df)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  regsub -all {[^A-Za-z0-9_]} $name _ label
  regsub -all {([][])} [$net getName] {\\\1} pattern
  set buffer [insert_buffer -net $pattern -buffer_cell $port_buffer -buffer_name ${label}_port_buffer \
    -net_name ${label}_buffered]
  set_dont_touch $buffer
  incr port_buffers
}
puts "Buffered $port_buffers input ports"

# Build one tree for each clock, with the skew bounded
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Find the registers that take an SRAM's read data, a few cells of logic on
proc capture_registers {inst} {
  set found {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match dout* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen {}
  for {set depth 0} {$depth < 4 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set load [$iterm getInst]
        if {[dict exists $seen $load] || [[$load getMaster] isBlock]} {
          continue
        }
        dict set seen $load 1
        set clock [$load findITerm CLK]
        if {$clock ne "NULL" && ![is_clock_gate $load]} {
          lappend found $load
          continue
        }
        foreach out [$load getITerms] {
          if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Name the clock port of a leaf net that only clock buffers join to it, or return nothing behind a gate
proc ungated_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "" || [is_clock_gate [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Follow a clock net up through clock gates to the ungated net that feeds them
proc ungated_leaf {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_clock_gate [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return $net
}

proc is_clock_buffer {iterm} {
  return [expr {$iterm ne "" && [regexp {clkbuf} [[[$iterm getInst] getMaster] getName]]}]
}

# Hang each SRAM gate on the register tree through a new buffer at the parent of the nearest ungated leaf, which
# prefers a leaf that clocks the macro's own capture registers. The new buffer takes the parent's input, so that the
# gate's delay falls where the parent and leaf buffers lie on the registers' path.
set hung {}
foreach entry $sram_gates {
  lassign $entry gate inst pin clock_name
  set leaf_nets {}
  foreach register [capture_registers $inst] {
    set net [ungated_leaf [[$register findITerm CLK] getNet]]
    if {[ungated_port $net] eq $clock_name} {
      dict incr leaf_nets [$net getName]
    }
  }
  lassign [pin_centre [$gate findITerm CLK]] pin_x pin_y
  set best ""
  set best_cost 1e30
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {![is_clock_buffer $driver]} {
      continue
    }
    set has_register 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && ![is_clock_gate [$iterm getInst]]} {
        set has_register 1
        break
      }
    }
    if {!$has_register || [ungated_port $net] ne $clock_name} {
      continue
    }
    lassign [pin_centre $driver] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    set cost $distance
    if {[dict exists $leaf_nets [$net getName]]} {
      set cost [expr {$distance - 200 * $units}]
    }
    if {$cost < $best_cost} {
      set best $driver
      set best_cost $cost
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated leaf of $clock_name for [$gate getName]"
  }
  set tap [driver_of [[[$best getInst] findITerm A] getNet]]
  if {![is_clock_buffer $tap]} {
    set tap $best
  }
  regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} [$inst getName]] _ name
  append name _$pin
  set master [[$tap getInst] getMaster]
  if {$best_distance > 300 * $units} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  }
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[[$tap getInst] findITerm A] getNet]
  [$buffer findITerm X] connect $net
  [$gate findITerm CLK] connect $net
  lassign [[$tap getInst] getLocation] tap_x tap_y
  $buffer setLocation $tap_x $tap_y
  $buffer setPlacementStatus PLACED
  lappend hung [list $gate $inst $pin $buffer]
  puts [format "Hung %s on %s through %s at %s, leaf %s %.0f um away, %d capture registers on that leaf" \
    [$gate getName] [[[[$tap getInst] findITerm A] getNet] getName] [$buffer getName] [[$tap getInst] getName] \
    [[$best getInst] getName] [expr {double($best_distance) / $units}] \
    [expr {[dict exists $leaf_nets [[$best getNet] getName]] ? [dict get $leaf_nets [[$best getNet] getName]] : 0}]]
}
connect_supplies
detailed_placement
check_placement -verbose

# Repair the scan and test enable trees too
estimate_parasitics -placement
without_case_analysis {
  repair_design -slew_margin $slew_margin
}

# Time the ports from the tree's mean arrival, as sign-off does
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
estimate_parasitics -placement
report_scenes tree

# Clock arrival at a pin, midway between early and late, or nothing where clk does not reach it in the scene
proc clock_arrival {scene pin} {
  set text [with_output_to_variable report {report_arrival -scene $scene -digits 6 $pin}]
  set at [string first "(clk ^) r " $report]
  if {$at < 0 || [scan [string range $report [expr {$at + 10}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Arrival of an SRAM clock pin minus the mean of its capture registers, or nothing for a port that is never clocked
proc sram_lead {scene inst pin} {
  set macro_arrival [clock_arrival $scene [get_pins [$inst getName]/$pin]]
  set registers [capture_registers $inst]
  if {$macro_arrival eq "" || [llength $registers] == 0} {
    return ""
  }
  set total 0.0
  foreach register $registers {
    set arrival [clock_arrival $scene [get_pins [$register getName]/CLK]]
    if {$arrival eq ""} {
      error "no clk arrival at [$register getName]/CLK in $scene"
    }
    set total [expr {$total + $arrival}]
  }
  return [list $macro_arrival [llength $registers] [expr {$total / [llength $registers]}]]
}

proc report_sram_arrivals {} {
  foreach entry $::sram_gates {
    lassign $entry gate inst pin
    foreach scene {func_ss_100C_1v60 func_ff_n40C_1v95} {
      set lead [sram_lead $scene $inst $pin]
      if {$lead eq ""} {
        puts "SRAM clock [$inst getName]/$pin $scene: not clocked in this mode"
        continue
      }
      lassign $lead macro_arrival count mean
      puts [format "SRAM clock %s/%s %s: pin %.3f ns, %d capture registers at %.3f ns on average, pin minus registers %+.3f ns" \
        [$inst getName] $pin $scene $macro_arrival $count $mean [expr {$macro_arrival - $mean}]]
    }
  }
}

# Move the buffer of each late macro pin up the tree, one level a round, until the pin is no later than its registers
set sram_lead_limit 0.0
for {set round 1} {$round <= 3} {incr round} {
  set moved 0
  foreach entry $hung {
    lassign $entry gate inst pin buffer
    set lead [sram_lead func_ss_100C_1v60 $inst $pin]
    if {$lead eq ""} {
      continue
    }
    lassign $lead macro_arrival count mean
    if {$macro_arrival - $mean <= $sram_lead_limit} {
      continue
    }
    set input [[$buffer findITerm A] getNet]
    set parent [driver_of $input]
    if {![is_clock_buffer $parent]} {
      puts [format "SRAM clock %s/%s stays %+.3f ns after its registers, at the top of the tree" [$inst getName] $pin \
        [expr {$macro_arrival - $mean}]]
      continue
    }
    [$buffer findITerm A] connect [[[$parent getInst] findITerm A] getNet]
    lassign [[$parent getInst] getLocation] parent_x parent_y
    $buffer setLocation $parent_x $parent_y
    incr moved
    puts [format "Round %d: %s/%s was %+.3f ns after its registers, its buffer moves up to %s" $round [$inst getName] $pin \
      [expr {$macro_arrival - $mean}] [[[$buffer findITerm A] getNet] getName]]
  }
  if {$moved == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
report_sram_arrivals
report_clock_latency -scene func_ss_100C_1v60
report_clock_latency -scene func_ff_n40C_1v95

# Repair setup, then hold at both corners and in both modes
repair_design
repair_timing -setup -setup_margin $setup_margin {*}$repair_options
report_scenes setup
repair_timing -hold -hold_margin $hold_margin {*}$repair_options
without_case_analysis {
  repair_design -slew_margin $slew_margin
}
report_scenes hold

# Legalize
detailed_placement
connect_supplies
check_placement -verbose
estimate_parasitics -placement
report_scenes cts
report_sram_arrivals
report_design_area
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage cts
