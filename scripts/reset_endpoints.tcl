# Reset assertion endpoints through the clears

set corner $::env(ACQ_CORNER)
set margin $::env(ACQ_MARGIN)
set out $::env(ACQ_OUT)
set path_cap 400

# Read the corner's views, the netlist and its parasitics
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $::env(ACQ_SRAM_LIB)/*.lib]] {
  read_liberty $lib
}
read_verilog $::env(ACQ_NETLIST)
link_design acq
read_spef $::env(ACQ_SPEF)
set ::clock_tree_built 1

# Read the constraints without exceptions
read_sdc $::env(ACQ_SDC)
if {![info exists ::sta_preset_clear_arcs_enabled] || !$::sta_preset_clear_arcs_enabled} {
  puts "reset_endpoints: FAILED, the constraints do not let the analysis follow clear arcs"
  exit 1
}

# Find the reset stage, the sample reset port and every clear pin
set stage [get_pins -quiet -of_objects [get_cells -quiet u_core_reset.staged*] -filter "lib_pin_name == CLK"]
set sample_port [get_ports -quiet smp_rst_n]
set clears [get_pins -quiet -of_objects [all_registers] -filter "lib_pin_name == RESET_B || lib_pin_name == SET_B"]
if {[llength $stage] != 1 || [llength $sample_port] != 1 || [llength $clears] == 0} {
  puts "reset_endpoints: FAILED, found [llength $stage] reset stages, [llength $sample_port] sample reset ports and\
    [llength $clears] clear pins"
  exit 1
}
set sources [list $stage $sample_port]
puts "reset_endpoints: $corner, [llength $clears] clear pins, endpoints with slack below $margin ns"

# Clear pins that a path passes, in path order
proc path_clears {path} {
  set found {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

# Collect the paths of one check
# Paths to an endpoint are listed up to the cap. An endpoint that reaches the cap may have more clear pins behind
# it, so the worst path through the clear pins not yet seen is asked for again until there is none.
proc endpoint_paths {side check} {
  upvar #0 worst worst found found objects objects
  set paths [find_timing_paths -from $::sources -through $::clears -path_delay $side -group_path_count 100000000 \
    -endpoint_path_count $::path_cap -unique_paths_to_endpoint -slack_max $::margin]
  array set count {}
  foreach path $paths {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set key [list $check [get_full_name $end] [get_full_name $start]]
    incr count($key)
    set slack [get_property $path slack]
    if {![info exists worst($key)] || $slack < $worst($key)} {
      set worst($key) $slack
    }
    set objects($key) [list $end $start]
    foreach pin [path_clears $path] {
      dict set found($key) [get_full_name $pin] 1
    }
  }

  # Search again past the cap
  set searched 0
  foreach key [array names count] {
    if {$count($key) < $::path_cap} {
      continue
    }
    incr searched
    lassign $objects($key) end start
    while 1 {
      set rest {}
      foreach pin $::clears {
        if {![dict exists $found($key) [get_full_name $pin]]} {
          lappend rest $pin
        }
      }
      set more [find_timing_paths -from $start -through $rest -to $end -path_delay $side -endpoint_path_count 1 \
        -slack_max $::margin]
      if {[llength $more] == 0} {
        break
      }
      set new ""
      foreach pin [path_clears [lindex $more 0]] {
        if {![dict exists $found($key) [get_full_name $pin]]} {
          set new [get_full_name $pin]
          break
        }
      }
      if {$new eq ""} {
        puts "reset_endpoints: FAILED, a path to [get_full_name $end] names no clear pin left to exclude"
        exit 1
      }
      dict set found($key) $new 1
    }
  }
  puts "reset_endpoints: $::corner $check, [llength $paths] paths to [array size count] endpoints,\
    $searched searched again past $::path_cap paths"
}

# Report the worst path of each check, which must exist
foreach {side check} {max setup min hold} {
  set paths [find_timing_paths -from $sources -through $clears -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "reset_endpoints: FAILED, no $check path from the resets through a clear pin at $corner"
    exit 1
  }

  # Take the worst over the path groups, one path each
  set path [lindex $paths 0]
  foreach other $paths {
    if {[get_property $other slack] < [get_property $path slack]} {
      set path $other
    }
  }
  puts [format "reset_endpoints: %s, worst %s slack %.4f ns, from %s to %s" $corner $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# List the endpoints of both checks
array set worst {}
array set found {}
array set objects {}
set started [clock milliseconds]
endpoint_paths max setup
endpoint_paths min hold

# Write one row for each endpoint and startpoint
set handle [open $out.new w]
puts $handle "corner\tcheck\tslack_ns\tendpoint\tstartpoint\tclears"
set ordered {}
foreach key [array names worst] {
  lappend ordered [list $worst($key) $key]
}
set below {setup 0 hold 0}
foreach entry [lsort -real -index 0 [lsort -index 1 $ordered]] {
  lassign $entry slack key
  lassign $key check end start
  set names [lsort [dict keys $found($key)]]
  if {[llength $names] == 0} {
    puts "reset_endpoints: FAILED, no clear pin on the paths to $end"
    exit 1
  }
  if {$slack < 0} {
    dict incr below $check
  }
  puts $handle [format "%s\t%s\t%.4f\t%s\t%s\t%s" $corner $check $slack $end $start [join $names " "]]
}
close $handle
file rename -force $out.new $out
puts "reset_endpoints: $corner, [dict get $below setup] setup and [dict get $below hold] hold endpoints below 0 ns,\
  [llength $ordered] below $margin ns, in [expr {([clock milliseconds] - $started) / 1000}] s"
puts "reset_endpoints: wrote $out"
