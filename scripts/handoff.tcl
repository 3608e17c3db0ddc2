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

puts "handoff: writing the timing model $model_name"
write_timing_model -library_name $model_name -cell_name acq $out_dir/$model_name.lib
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1
