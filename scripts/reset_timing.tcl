# Core reset assertion timing

set corner $::env(ACQ_CORNER)
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $kit_lib_dir/sky130_fd_sc_hd__$corner.lib
foreach lib [glob $::env(ACQ_SRAM_LIB)/*.lib] {
  read_liberty $lib
}
read_verilog $::env(ACQ_NETLIST)
link_design acq
read_spef $::env(ACQ_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ACQ_RESET_SDC)
if {![info exists ::sta_preset_clear_arcs_enabled] || !$::sta_preset_clear_arcs_enabled} {
  puts "reset_timing: FAILED, the constraints do not let the analysis follow clear arcs"
  exit 1
}
set failed 0

# Worst path of a group, or a failure when there is none
proc worst_path {title paths} {
  if {[llength $paths] == 0} {
    puts "reset_timing: FAILED, no path $title"
    incr ::failed
    return
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  set slack [get_property $worst slack]
  set verdict [expr {$slack < 0 ? "FAILED" : "met"}]
  if {$slack < 0} {
    incr ::failed
  }
  puts [format "reset_timing: %s, %s: slack %.3f ns at %s" $::corner $title $slack \
    [get_full_name [get_property $worst endpoint]]]
  if {$verdict eq "FAILED"} {
    puts "reset_timing: FAILED, $title"
  }
  return $worst
}

# Assertion from rst_n to each handshake port
foreach port {hyp_ready rsd_valid tk_wake_ack} {
  set paths [find_timing_paths -from [get_ports rst_n] -to [get_ports $port] -path_delay max]
  set worst [worst_path "rst_n to $port, max" $paths]
  if {$worst ne ""} {
    report_checks -from [get_ports rst_n] -to [get_ports $port] -path_delay max -format full -digits 3
  }
}

# The reset stage to every SRAM input and SRAM clock gate enable, through the logic's clears
set sram_cells [get_cells -filter "ref_name =~ sky130_sram_*"]
set sram_inputs {}
foreach pin [get_pins -of_objects $sram_cells -filter "direction == input"] {
  if {![regexp {/clk[01]$} [get_full_name $pin]] && ![regexp {/(vccd1|vssd1)$} [get_full_name $pin]]} {
    lappend sram_inputs $pin
  }
}
set gate_enables [get_pins -of_objects [get_cells {*.u_gate0.u_cell *.u_gate1.u_cell}] -filter "lib_pin_name == GATE"]
puts "reset_timing: [llength $sram_inputs] SRAM inputs and [llength $gate_enables] SRAM clock gate enables"
set stage [get_pins -of_objects [get_cells u_core_reset.staged*] -filter "lib_pin_name == CLK"]
foreach side {max min} {
  set paths [find_timing_paths -from $stage -to [concat $sram_inputs $gate_enables] -path_delay $side \
    -group_path_count 100000 -endpoint_path_count 1]
  set worst [worst_path "reset stage to SRAM inputs and gate enables, $side" $paths]
  if {$worst ne ""} {
    report_checks -from $stage -to [get_property $worst endpoint] -path_delay $side -format full -digits 3
  }
}

if {$failed} {
  puts "reset_timing: FAILED at $corner, $failed groups"
  exit 1
}
puts "reset_timing: passed at $corner"
