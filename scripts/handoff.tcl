# Hand-off views of a final layout

source [file join [file dirname [info script]] .. flow settings.tcl]
set ::clock_tree_built 1
set view $::env(ACQ_VIEW)
set out_dir $::env(ACQ_OUT)
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rc {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set sram_libs [lrange $lib_files 1 end]
set func_sdc [setting ACQ_FUNC_SDC constraints/acq_func.sdc]
set mode_sdc [dict create func $func_sdc shift constraints/acq_shift.sdc]

# Abstract and constraints
if {$view eq "abstract"} {
  read_views
  read_db $::env(ACQ_IN)
  puts "handoff: writing the abstract"
  write_abstract_lef -bloat_occupied_layers $out_dir/acq.lef

  # Start each mode from the timer's own setting of the clear arcs
  # The setting is global, so the shift constraints would otherwise be written with the functional constraints' one.
  set clear_arcs $::sta_preset_clear_arcs_enabled
  foreach mode {func shift} {
    set ::sta_preset_clear_arcs_enabled $clear_arcs
    puts "handoff: writing the $mode constraints as the timer reads them"
    read_sdc -mode $mode [file join $project_dir [dict get $mode_sdc $mode]]
    write_sdc -mode $mode -digits 4 $out_dir/acq_$mode.sdc
  }
  exit
}

# One corner a session, since a second corner loaded beside it would lend the model its clock-to-output delays
# A reset model follows the clear arcs and times rst_n as a clocked input, with the reset constraints.
set model_name acq_$view
if {[regexp {^reset_(.*)$} $view -> corner]} {
  set view $corner
  set func_sdc $::env(ACQ_RESET_SDC)
}
if {![dict exists $corner_rc $view]} {
  error "handoff: ACQ_VIEW must be abstract or one of [dict keys $corner_rc], not $view"
}
read_liberty $kit_lib_dir/sky130_fd_sc_hd__$view.lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $::env(ACQ_IN)

# Extract the wires at this corner's RC
puts "handoff: extracting parasitics at $view"
extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.[dict get $corner_rc $view].calibre
write_spef $out_dir/$model_name.spef
read_spef $out_dir/$model_name.spef

# Read the functional constraints without their port drivers
# A driving cell on the clock port would be counted into every arc of the model, so set_driving_cell is skipped.
rename set_driving_cell unused_set_driving_cell
proc set_driving_cell {args} {
  puts "handoff: left out set_driving_cell $args"
}

# Keep the pins that the false paths from a reset port pass, for the step below
# The wrapper calls the timer's command through a plain list, since OpenROAD reads the calling frames' text as
# lists to find the constraint file's line.
set excepted_reset [setting ACQ_EXCEPTED_RESET ""]
set excepted_pins {}
if {$excepted_reset ne ""} {
  rename set_false_path sdc_set_false_path
  proc set_false_path {args} {
    set from [lsearch -exact $args -from]
    if {$from >= 0} {
      set starts {}
      foreach object [lindex $args [expr {$from + 1}]] {
        lappend starts [expr {[sta::object_type $object] eq "Port" ? [get_full_name $object] : ""}]
      }
      if {$starts eq [list $::excepted_reset]} {
        foreach at [lsearch -all -exact $args -through] {
          lappend ::excepted_pins {*}[lindex $args [expr {$at + 1}]]
        }
      }
    }
    set call [linsert $args 0 sdc_set_false_path]
    uplevel 1 $call
  }
}
source [file join $project_dir $func_sdc]
set_propagated_clock [all_clocks]

# Leave the release of a revision's core reset out of its models
# Release 2.2's constraints bound that release into the synchronizer's clears with a latency-free max delay and
# no removal check, both given with -to, which the model writer leaves out. It would write the synchronizer's
# recovery and removal against clk in their place, 1.5 ns too pessimistic in hold at ss. The arcs of the reset's
# assertion through the clears stay in the model.
set release_sync [setting ACQ_RELEASE_SYNC ""]
if {$release_sync ne ""} {
  set sync_flops [get_cells -of_objects [get_pins -of_objects [get_cells $release_sync.stage*] \
    -filter "lib_pin_name == RESET_B"]]
  if {[llength $sync_flops] == 0} {
    error "handoff: $release_sync has no flops with a clear"
  }
  puts "handoff: leaving the recovery and removal checks of [llength $sync_flops] flops of $release_sync out of the model"
  # The synchronizer takes the release at any time and samples it twice, so it has no recovery or removal relation.
  set_disable_timing $sync_flops -from CLK -to RESET_B
}

# Leave out the clear arcs of the flops whose paths from a reset port the exceptions cut entirely
# Release 2.2's reset exceptions cut every path of the sample reset through the packer's clears to a register that
# the same reset clears, each with its proof. They name inner pins, so the model writer drops them and would time
# those paths, 1.8 ns worse than the block's own timing at ss. A clear that still launches a timed path, such as
# one to scan_out[8] or into the core domain, keeps its arcs.
if {$excepted_reset ne ""} {
  if {!$::sta_preset_clear_arcs_enabled} {
    error "handoff: the constraints do not follow the clear arcs, so no path from $excepted_reset passes a clear"
  }
  set clears {}
  foreach pin [lsort -unique $excepted_pins] {
    if {[sta::object_type $pin] eq "Pin" && [get_property $pin lib_pin_name] in {RESET_B SET_B}} {
      lappend clears $pin
    }
  }
  if {[llength $clears] == 0} {
    error "handoff: no false path from $excepted_reset passes a clear pin"
  }

  # Find the clears through which no timed path from the port is left
  set port [get_ports $excepted_reset]
  set cut {}
  foreach pin $clears {
    if {[llength [find_timing_paths -from $port -through $pin -path_delay min_max -group_path_count 1]] == 0} {
      lappend cut $pin
    }
  }
  puts "handoff: [llength $cut] of [llength $clears] clears that the false paths from $excepted_reset pass launch no\
    timed path; leaving their clear arcs out of the model"
  foreach pin $cut {
    set flop [get_cells -of_objects $pin]
    foreach output [get_pins -of_objects $flop -filter "direction == output"] {
      set_disable_timing $flop -from [get_property $pin lib_pin_name] -to [get_property $output lib_pin_name]
    }
  }
}

puts "handoff: writing the timing model $model_name"
write_timing_model -library_name $model_name -cell_name acq $out_dir/$model_name.lib
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1
