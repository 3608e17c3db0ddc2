# Clock insertion delay, skew and port register arrivals
#
# Environment: ACQ_IN (routed database), ACQ_SPEF_DIR and ACQ_SPEF_NAME (parasitics named NAME.CORNER.spef),
# ACQ_SRAM_LIB, ACQ_SRAM_LEF, ACQ_OUT (report folder), and ACQ_SELFTEST=1 to delay one port register's clock.

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] .. flow timing.tcl]
set ::clock_tree_built 1

# Port registers may lie at most this far from their clock's mean arrival.
# The block has macros, so the sign-off window is 3% of the period or 500 ps; the smaller of the two is used here.
set window_percent 3.0
set window_ns 0.5

# Load the layout, both modes and both corners' parasitics
read_corner_views
read_db $::env(ACQ_IN)
read_modes
read_corner_spefs $::env(ACQ_SPEF_DIR) $::env(ACQ_SPEF_NAME)
set report_file [open $::env(ACQ_OUT)/clock_report.txt w]

proc say {text} {
  puts $text
  puts $::report_file $text
}

# Find the clock arrival of a register pin, midway between early and late, for a rising edge of one clock
proc pin_latency {scene clock pin} {
  set text [with_output_to_variable report {report_arrival -scene $scene -digits 6 $pin}]
  set head "($clock ^) r "
  set at [string first $head $report]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  set rise [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
  return [expr {($early + $late) / 2.0 - $rise}]
}

# Leave out macros and clock gates, which are no sinks of the tree
proc is_sink {pin} {
  set cell [get_property [$pin instance] ref_name]
  return [expr {![string match *sky130_sram_* $cell] && ![string match *dlclkp* $cell]}]
}

# Collect the registers at the ports, from the inputs that carry data and towards every output
proc port_registers {mode} {
  set skipped {clk smp_clk rst_n smp_rst_n scan_en test_mode}
  set registers {}
  foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[lsearch -exact $skipped $name] >= 0} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock == 1"] {
        dict set registers [get_full_name $clock_pin] $name
      }
    }
  }
  return $registers
}

# Delay the clock of one port register by 1 ns, which the check must find
set ports [port_registers func]
if {[setting ACQ_SELFTEST 0]} {
  set pin [get_pins [lindex [dict keys $ports] 0]]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  say "clock_report: selftest, 1 ns more on the clock wire from [get_full_name $driver] to [get_full_name $pin]"
  foreach scene [sta::scenes] {
    set_assigned_delay -net -scene [$scene name] -from $driver -to $pin 1.0
  }
}

set failures 0
foreach mode $::modes {
  set ports [port_registers $mode]
  say "clock_report: mode $mode, [dict size $ports] registers at the ports"
  foreach corner $::corners {
    set scene ${mode}_$corner
    foreach clock [lmap clock [all_clocks] { get_full_name $clock }] {
      set period [get_property [lindex [get_clocks $clock] 0] period]
      set window [expr {min($window_ns, $window_percent / 100.0 * $period)}]

      # Measure every sink of the clock
      set latencies {}
      foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        if {![is_sink $pin]} {
          continue
        }
        set latency [pin_latency $scene $clock $pin]
        if {$latency ne ""} {
          dict set latencies [get_full_name $pin] $latency
        }
      }
      if {[dict size $latencies] == 0} {
        say "clock_report: $scene $clock has no propagated sinks"
        incr failures
        continue
      }
      set values [dict values $latencies]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      say [format "clock_report: %-20s %-8s %5d sinks  insertion mean %.3f min %.3f max %.3f ns  spread %.3f ns" \
        $scene $clock [llength $values] $mean $low $high [expr {$high - $low}]]

      # Hold the port registers of this clock to the window around the mean
      set worst 0.0
      set worst_pin ""
      set counted 0
      set outside 0
      dict for {pin port} $ports {
        if {![dict exists $latencies $pin]} {
          continue
        }
        incr counted
        set offset [expr {[dict get $latencies $pin] - $mean}]
        if {abs($offset) > abs($worst)} {
          set worst $offset
          set worst_pin "$pin ($port)"
        }
        if {abs($offset) > $window} {
          incr outside
          if {$outside <= 5} {
            say [format "clock_report:   outside the window: %s at %+.3f ns" "$pin ($port)" $offset]
          }
        }
      }
      say [format "clock_report: %-20s %-8s %5d port registers, worst %+.3f ns at %s, window %.3f ns, %d outside" \
        $scene $clock $counted $worst $worst_pin $window $outside]
      incr failures $outside
    }
  }
}

# Skew between related registers, as the timer reports it
foreach mode $::modes {
  foreach corner $::corners {
    say "clock_report: skew of ${mode}_$corner"
    with_output_to_variable skew {report_clock_skew -scenes ${mode}_$corner -digits 3}
    say $skew
  }
}

close $report_file
if {$failures > 0} {
  error "clock_report: $failures port registers or clocks outside the sign-off window"
}
puts "clock_report: every port register lies within its window"
