# Hand-off timing read-back

source [file join [file dirname [info script]] .. flow settings.tcl]
set ::clock_tree_built 1
set view $::env(ACQ_VIEW)
set pass $::env(ACQ_PASS)
set corner $::env(ACQ_CORNER)
set handoff_dir $::env(ACQ_HANDOFF)
set result_file $::env(ACQ_RESULT)
set sram_libs [lrange $lib_files 1 end]
if {$view ni {flat model} || $pass ni {ports budgets}} {
  error "handoff_timing: ACQ_VIEW must be flat or model and ACQ_PASS ports or budgets, not $view and $pass"
}
set result [open $result_file w]
proc record {args} {
  puts $::result [join $args " "]
}

# Take the copy of the technology with the overlap layer added, when the check gives one
if {[info exists ::env(ACQ_TECH_LEF)] && $::env(ACQ_TECH_LEF) ne ""} {
  set tech_lef $::env(ACQ_TECH_LEF)
}

# Read the views
# The model is read with the abstract and linked under a wrapper whose ports carry the block's own names, so
# that the constraints find every port they name.
read_lef $tech_lef
if {$view eq "flat"} {
  read_lef $cell_lef
  foreach lef $macro_lefs {
    read_lef $lef
  }
} else {
  read_lef $handoff_dir/acq.lef
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $sram_libs {
  read_liberty $lib
}
if {$view eq "flat"} {
  read_verilog $handoff_dir/acq.v
  link_design acq
  read_spef $handoff_dir/acq_$corner.spef
} else {
  read_liberty $handoff_dir/acq_$corner.lib
  read_verilog $::env(ACQ_WRAPPER)
  link_design acq_wrapper
}
puts "handoff_timing: $view view of [file tail $handoff_dir] read at $corner"

# Record the abstract as the reader took it
if {$view eq "model"} {
  set master [[ord::get_db] findMaster acq]
  if {$master eq "NULL"} {
    error "handoff_timing: the abstract holds no macro acq"
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$master getOrigin] origin_x origin_y
  record master [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
    [expr {double($origin_x) / $units}] [expr {double($origin_y) / $units}]
  foreach box [$master getObstructions] {
    record obstruction [[$box getTechLayer] getName] [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
      [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]
  }
  foreach mterm [$master getMTerms] {
    record pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [llength [$mterm getMPins]]
  }
}

# Keep the port delays aside, to be set again for this pass
set delays {}
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} {
  lappend ::delays [list input $args]
}
proc set_output_delay {args} {
  lappend ::delays [list output $args]
}

# Sort the path exceptions
# The wrapper calls the timer's command through a plain list, because OpenROAD reads the calling frames' text as
# lists to find the constraint file's line, and "{*}$args" is not one.
# In the model view, exceptions on the block's inner pins are left out, because the model does not have them.
# The timer takes an exception with an empty -to list as one that covers every path from its start, so such
# an exception would widen rather than vanish. A latency-free max delay from ports alone is the bound of an
# asynchronous reset port, which is kept aside and set per pass below.
set asynchronous {}
proc is_port_bound {args} {
  set from [lsearch -exact $args -from]
  if {"-ignore_clock_latency" ni $args || $from < 0 || "-to" in $args || "-through" in $args} {
    return 0
  }
  set objects [lindex $args [expr {$from + 1}]]
  if {[llength $objects] == 0} {
    return 0
  }
  foreach object $objects {
    if {[sta::object_type $object] ne "Port"} {
      return 0
    }
  }
  return 1
}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename $command sdc_$command
  proc $command {args} [string map [list COMMAND $command] {
    if {"COMMAND" eq "set_max_delay" && [is_port_bound {*}$args]} {
      set value [lindex $args [lsearch -regexp $args {^[0-9.]+$}]]
      foreach port [lindex $args [expr {[lsearch -exact $args -from] + 1}]] {
        dict set ::asynchronous [get_full_name $port] $value
      }
      return
    }
    if {$::view eq "model"} {
      foreach option {-from -to -through} {
        set at [lsearch -exact $args $option]
        if {$at >= 0 && [llength [lindex $args [expr {$at + 1}]]] == 0} {
          record skipped COMMAND
          return
        }
      }
    }
    set call [linsert $args 0 sdc_COMMAND]
    uplevel 1 $call
  }]
}

# Stand the model's own latency in for the register nearest the mean clock arrival
# That register lies inside the model, so the port budgets that count from it are marked here and counted from
# the latency that the model reports. The procedure is defined when the constraints source it, so it is
# replaced right after.
proc mark_reference {command code result operation} {
  if {[file tail [lindex $command end]] eq "sdc.tcl"} {
    proc ::at_mean_arrival {clock} {
      return [list -clock $clock -reference_pin model_latency]
    }
  }
}
if {$view eq "model"} {
  trace add execution source leave mark_reference
}

# Read the functional constraints from the project's root, as sign-off does
set here [pwd]
cd $project_dir
source $::env(ACQ_SDC)
cd $here
set_propagated_clock [all_clocks]

# Find the latency that the model reports at its clock pins, inner tree included
proc model_latency {clock} {
  with_output_to_variable text [list report_clock_latency -include_internal_latency -clock $clock]
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> early late]} {
      return [list $early $late]
    }
  }
  error "handoff_timing: no latency of $clock in report_clock_latency"
}

# Split the words of a port delay into its options and value
proc delay_words {words} {
  set options {}
  set value ""
  set clock ""
  set side ""
  set reference ""
  set targets ""
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    switch -- $word {
      -clock { set clock [lindex $words [incr i]] }
      -reference_pin { set reference [lindex $words [incr i]] }
      -max - -min { set side $word }
      -add_delay - -network_latency_included - -source_latency_included { lappend options $word }
      default {
        if {$value eq "" && [string is double -strict $word]} {
          set value $word
        } elseif {$targets eq ""} {
          set targets $word
        } else {
          error "handoff_timing: port delay with an unknown word $word: $words"
        }
      }
    }
  }
  if {$value eq "" || $clock eq "" || $side eq "" || $targets eq ""} {
    error "handoff_timing: port delay without value, clock, -min or -max, or ports: $words"
  }
  return [list $value $clock $side $reference $targets $options]
}

# Set the port delays of this pass
# In the ports pass every delay is 0 from the clock edge, so that a slack is the latest or earliest arrival that
# the block takes, or an arrival is its clock-to-output delay. In the budgets pass the flat layout counts from
# the register that the constraints name, and the model from the latency that it reports: late for input -max
# and output -min, early for input -min and output -max. An output delay counts back from the clock, so the
# latency comes off it.
set latencies {}
proc known_latency {clock} {
  if {![dict exists $::latencies $clock]} {
    dict set ::latencies $clock [model_latency $clock]
    record latency $clock {*}[dict get $::latencies $clock]
  }
  return [dict get $::latencies $clock]
}
set output_clocks {}
foreach entry $delays {
  lassign $entry direction words
  lassign [delay_words $words] value clock side reference targets options
  set clock_name [get_name [lindex [get_clocks $clock] 0]]
  if {$direction eq "output"} {
    foreach port $targets {
      dict set output_clocks [get_full_name $port] $clock_name
    }
  }
  set extra {}
  if {$pass eq "ports"} {
    set value 0.0
  } elseif {$reference ne "" && $view eq "flat"} {
    set extra [list -reference_pin $reference]
  } elseif {$reference ne ""} {
    lassign [known_latency $clock_name] early late
    set late_side [expr {($direction eq "input") == ($side eq "-max")}]
    set shift [expr {$late_side ? $late : $early}]
    set value [expr {$direction eq "input" ? $value + $shift : $value - $shift}]
  }
  sdc_set_${direction}_delay $value -clock $clock $side {*}$options {*}$extra $targets
}
puts "handoff_timing: [llength $delays] port delays set for the $pass pass"

# Load each output that the block reads back as the model assumes, in the ports pass
# The model writer times a path through such an output's own net with the largest load that the pin's limit
# allows, since it cannot know the chip's. Flat timing with the constraints' 15 fF would see it faster. The flat
# view finds these outputs in the netlist, and the model takes the same loads from the check.
if {$pass eq "ports"} {
  if {$view eq "flat"} {
    set read_back {}
    foreach {name load} [setting ACQ_OUTPUT_LOADS ""] {
      set net [get_nets -of_objects [get_ports $name]]
      if {[llength [get_pins -of_objects $net -filter "direction == input"]] > 0} {
        lappend read_back $name $load
      }
    }
  } else {
    set read_back [setting ACQ_READ_BACK ""]
  }
  foreach {name load} $read_back {
    set_load $load [get_ports $name]
    record readback $name $load
  }
  puts "handoff_timing: [expr {[llength $read_back] / 2}] outputs read back inside the block loaded as the model assumes"
}

# Find the clock that captures a path, or none
# An output under the latency-free bound takes its clock from its delay. The path starts on no clock there, so
# the timer names the clock only through the delay's reference pin, which the model's output delays lack.
proc capture_clock {end} {
  set capture [get_property $end endpoint_clock]
  set endpoint [get_property $end endpoint]
  if {$capture eq "" && [$endpoint is_top_level_port] && [dict exists $::output_clocks [get_full_name $endpoint]]} {
    set capture [get_clocks [dict get $::output_clocks [get_full_name $endpoint]]]
  }
  return $capture
}

# Find a port's worst path that ends in a check, in the ports pass launched and captured by the same clock
# A latency-free bound from a port alone also ends paths at pins that case analysis cuts off, such as a test
# mode multiplexer's input, where no check is made.
proc worst_checked {port side} {
  set worst ""
  foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 50 -endpoint_path_count 4] {
    set capture [capture_clock $end]
    if {$capture eq ""} {
      continue
    }
    if {$::pass eq "ports" && [get_name [get_property $end startpoint_clock]] ne [get_name $capture]} {
      continue
    }
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Bound the asynchronous reset ports for this pass
# The model folds the clock latency of the reset synchronizer into the port's recovery arc, so it cannot carry a
# bound that ignores latency. The ports pass therefore times both views against every clock with the latency
# included, which is the quantity that the model's arc stands for. In the budgets pass the flat layout keeps
# the constraints' bound, and the model gets the bound that the integration notes give: the same bound less the
# late latency that the model reports for the capturing clock.
dict for {port value} $asynchronous {
  set objects [get_ports $port]
  if {$pass eq "ports"} {
    set add {}
    foreach clock [all_clocks] {
      sdc_set_input_delay 0.0 -clock $clock {*}$add $objects
      set add -add_delay
    }
    record asynchronous $port none $value
    continue
  }
  sdc_set_max_delay $value -ignore_clock_latency -from $objects
  if {$view eq "model"} {
    set end [worst_checked $objects max]
    if {$end eq ""} {
      error "handoff_timing: the model has no check for the asynchronous port $port"
    }
    set clock [get_name [capture_clock $end]]
    set value [expr {$value - [lindex [known_latency $clock] 1]}]
    sdc_set_max_delay $value -ignore_clock_latency -from $objects
    record asynchronous $port $clock $value
  } else {
    record asynchronous $port none $value
  }
}
puts "handoff_timing: [dict size $asynchronous] asynchronous ports bounded for the $pass pass"

# Tell whether a path passes an SRAM, whose timing at other corners than typical is an estimate
proc path_cells {end} {
  if {$::view eq "model"} {
    return model
  }
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {![$pin is_top_level_port] && [get_property [get_cells -of_objects $pin] ref_name] in $::sram_masters} {
      return sram
    }
  }
  return cells
}

# Record the worst path of each port and side, and each clock's period at its port
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
    record period [get_full_name $source] [get_property $clock period]
  }
}
set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports || $direction ni {input output}} {
    continue
  }
  incr ports
  foreach side {max min} {
    if {[dict exists $asynchronous $name]} {
      set ends [worst_checked $port $side]
    } elseif {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
    }
    set worst ""
    foreach end $ends {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      record path $name $direction $side none
    } else {
      record path $name $direction $side [get_property $worst slack] [get_property $worst arrival] \
        [get_property $worst required] [path_cells $worst]
    }
  }
}
puts "handoff_timing: $ports ports timed"

# Record the core reset's assertion to each port that the check names
# A path from rst_n ends at such a port only through the flops' clear arcs, so a view without them has none.
set reset_ports [setting ACQ_RESET_PORTS ""]
foreach name $reset_ports {
  foreach side {max min} {
    set worst ""
    set ends [find_timing_paths -from [get_ports rst_n] -to [get_ports $name] -path_delay $side -group_path_count 1]
    foreach end $ends {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      record reset $name $side none
    } else {
      record reset $name $side [get_property $worst slack] [get_property $worst arrival]
    }
  }
}
puts "handoff_timing: [llength $reset_ports] ports timed from rst_n"
record done
close $result
