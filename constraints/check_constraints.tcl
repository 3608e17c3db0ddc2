# Constraint and supply check on a layout
#
# Environment: ACQ_IN (database), ACQ_SDC (constraints of one mode), ACQ_SRAM_LIB (run-time SRAM views).

read_db $::env(ACQ_IN)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach master {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  read_liberty $::env(ACQ_SRAM_LIB)/$master.lib
}

# Make every pattern that finds nothing an error
# A name that matches nothing only warns in the timer, and the constraint behind it is silently lost.
proc check_patterns {query arguments} {
  set options {}
  set patterns {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-of_objects -filter -hsc}} {
      lappend options $word [lindex $arguments [incr i]]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend patterns {*}$word
    }
  }
  if {"-quiet" in $options || "-of_objects" in $options} {
    return
  }
  foreach pattern $patterns {
    if {[llength [::unchecked_$query {*}$options $pattern]] == 0} {
      error "$query matched nothing: $pattern"
    }
  }
}

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::unchecked_$query
  proc $query {args} [string map [list QUERY $query] {
    check_patterns QUERY $args
    return [::unchecked_QUERY {*}$args]
  }]
}

# Read the constraints
puts "check: reading $::env(ACQ_SDC)"
source $::env(ACQ_SDC)

# Check clocks, loops and endpoints
puts "check: clocks, loops and unconstrained endpoints"
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  error "check_setup found unconstrained endpoints, unclocked registers, loops or clock faults"
}
report_checks -unconstrained -path_delay max -group_path_count 1

# Check that every supply pin is connected
puts "check: supply pins"
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}
puts "check: $::env(ACQ_SDC) is clean on $::env(ACQ_IN)"
