# Clock tree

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

# Take the SRAM clock pins off the clock, since the tree builder would give the macros a branch of their own
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_pins [list $inst $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "Took [llength $sram_clock_pins] SRAM clock pins off the clock"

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

# Hang each SRAM clock pin on the register tree: a new buffer beside the nearest ungated leaf buffer, fed from that
# buffer's own input, drives the pin. The long wire to a far macro then lies after the new buffer, and the registers
# on the feeding net keep their arrival.
set hung 0
foreach entry $sram_clock_pins {
  lassign $entry inst pin clock_name
  set leaf_nets {}
  foreach register [capture_registers $inst] {
    set net [[$register findITerm CLK] getNet]
    if {[ungated_port $net] eq $clock_name} {
      dict incr leaf_nets [$net getName]
    }
  }
  lassign [pin_centre [$inst findITerm $pin]] pin_x pin_y
  set best ""
  set best_cost 1e30
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {clkbuf} [[[$driver getInst] getMaster] getName]]} {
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
    # Prefer a leaf that clocks the macro's own capture registers, within 200 um of the pin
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
    error "no ungated leaf of $clock_name for [$inst getName]/$pin"
  }
  set leaf [$best getInst]
  set feed [[$leaf findITerm A] getNet]
  regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} [$inst getName]] _ name
  append name _$pin
  set master [$leaf getMaster]
  if {$best_distance > 300 * $units} {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  }
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  [$inst findITerm $pin] connect $net
  lassign [$leaf getLocation] leaf_x leaf_y
  $buffer setLocation $leaf_x $leaf_y
  $buffer setPlacementStatus PLACED
  incr hung
  puts [format "Hung %s/%s on %s beside %s, %.0f um away, %d capture registers on that leaf" \
    [$inst getName] $pin [$feed getName] [$leaf getName] [expr {double($best_distance) / $units}] \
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

# Report the SRAMs' clock arrival against the registers
foreach entry $sram_clock_pins {
  lassign $entry inst pin
  report_arrival -scene func_ss_100C_1v60 [get_pins [$inst getName]/$pin]
}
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
report_design_area
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage cts
