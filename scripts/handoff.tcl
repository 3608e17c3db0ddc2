# Hand-off views of a final layout
#
# Environment: ACQ_IN (final database), ACQ_VIEW (abstract, a corner name, or reset_ and a corner name for a model
# of the core reset's assertion), ACQ_OUT (hand-off folder), ACQ_SRAM_LIB, ACQ_SRAM_LEF, and ACQ_RESET_SDC (the
# constraints of the reset models).

source [file join [file dirname [info script]] .. flow settings.tcl]
set ::clock_tree_built 1
set view $::env(ACQ_VIEW)
set out_dir $::env(ACQ_OUT)
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rc {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set sram_libs [lrange $lib_files 1 end]

# Abstract and constraints
if {$view eq "abstract"} {
  read_views
  read_db $::env(ACQ_IN)
  puts "handoff: writing the abstract"
  write_abstract_lef -bloat_occupied_layers $out_dir/acq.lef
  foreach mode {func shift} {
    puts "handoff: writing the $mode constraints as the timer reads them"
    read_sdc -mode $mode $project_dir/constraints/acq_$mode.sdc
    write_sdc -mode $mode -digits 4 $out_dir/acq_$mode.sdc
  }
  exit
}

# One corner a session, since a second corner loaded beside it would lend the model its clock-to-output delays
# A reset model follows the clear arcs and times rst_n as a clocked input, with the reset constraints.
set model_name acq_$view
set func_sdc constraints/acq_func.sdc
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
source $project_dir/$func_sdc
set_propagated_clock [all_clocks]

puts "handoff: writing the timing model $model_name"
write_timing_model -library_name $model_name -cell_name acq $out_dir/$model_name.lib
report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1
