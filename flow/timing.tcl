# Timing modes and corners

set shift_sdc_file [setting ACQ_SDC_SHIFT $project_dir/constraints/acq_shift.sdc]
set kit_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set modes {func shift}
set corners {ss_100C_1v60 ff_n40C_1v95}
set corner_rc {ss_100C_1v60 max ff_n40C_1v95 min}
set sram_libs [lrange $lib_files 1 end]
# The revised outline keeps the base's logic, so its timing repair sizes and buffers but rebuilds no logic
set repair_options [expr {$outline_name eq "strip" ? {-skip_pin_swap} : {}}]
set fill_masters {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Read both corners' cells and the SRAMs' typical view, the only one the kit has
proc read_corner_views {} {
  foreach corner $::corners {
    read_liberty $::kit_lib_dir/sky130_fd_sc_hd__$corner.lib
  }
  foreach lib $::sram_libs {
    read_liberty $lib
  }
}

# Read both modes' constraints and time each mode at each corner
proc read_modes {} {
  read_sdc -mode func $::sdc_file
  read_sdc -mode shift $::shift_sdc_file
  foreach mode $::modes {
    foreach corner $::corners {
      define_scene ${mode}_$corner -mode $mode -liberty [concat sky130_fd_sc_hd__$corner $::sram_libs]
    }
  }
}

proc load_timed_stage {} {
  if {$::stage_in eq ""} {
    error "ACQ_IN must name the previous stage's database"
  }
  read_corner_views
  read_db $::stage_in
  read_modes
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers

  # Keep a site free beside cells whose poly cut layer breaks rule npc.2 when they abut
  foreach {master left right} $::spaced_masters {
    set_placement_padding -masters $master -left $left -right $right
  }
}

# Run a script with the case analysis of both modes lifted, then set it again as the constraints give it
# Repair skips nets that case analysis holds constant, such as the scan and test enable trees, but sign-off holds
# their slew and load to the limits all the same.
proc without_case_analysis {script} {
  set cases {}
  foreach mode $::modes file [list $::sdc_file $::shift_sdc_file] {
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
      if {[regexp {^\s*set_case_analysis\s+\S+\s+(.*)$} $line -> objects]} {
        lappend cases $mode $line $objects
      }
    }
    close $handle
  }
  foreach {mode line objects} $cases {
    set_mode $mode
    uplevel #0 [list unset_case_analysis {*}[uplevel #0 [list subst $objects]]]
  }
  set result [uplevel 1 $script]
  foreach {mode line objects} $cases {
    set_mode $mode
    uplevel #0 $line
  }
  set_mode [lindex $::modes 0]
  return $result
}

# Worst slack over all scenes, setup (max) or hold (min)
proc worst_slack_of {side} {
  set worst 1e30
  foreach scene [sta::scenes] {
    set worst [expr {min($worst, [sta::worst_slack -$side -scene [$scene name]])}]
  }
  return $worst
}

# Print setup and hold slack of every scene
proc report_scenes {title} {
  foreach mode $::modes {
    foreach corner $::corners {
      set scene ${mode}_$corner
      puts [format "%s %-20s setup %8.3f ns  tns %9.3f ns  hold %8.3f ns" $title $scene \
        [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
        [sta::worst_slack -min -scene $scene]]
    }
  }
}

# Time every scene with the parasitics of its corner, from files named FOLDER/NAME.CORNER.spef
proc read_corner_spefs {folder name} {
  foreach corner $::corners {
    foreach mode $::modes {
      read_spef -corner ${mode}_$corner $folder/$name.$corner.spef
    }
  }
}

# Extract the routed wires by the kit's rules at each corner, and time every scene with them
# Save the layout first: extraction drops the router's patches.
proc extract_corners {name} {
  foreach corner $::corners {
    set rules $::rcx_dir/rules.openrcx.sky130A.[dict get $::corner_rc $corner].calibre
    extract_parasitics -ext_model_file $rules
    write_spef $::stage_dir/$name.$corner.spef
  }
  read_corner_spefs $::stage_dir $name
}

# Count what sign-off would refuse: setup and hold misses in any scene, and slew, load and fanout over their limits
proc count_violations {} {
  set count 0
  foreach scene [sta::scenes] {
    set name [$scene name]
    if {[sta::worst_slack -max -scene $name] < 0} {
      incr count
    }
    if {[sta::worst_slack -min -scene $name] < 0} {
      incr count
    }
  }
  without_case_analysis {
    with_output_to_variable report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  }
  foreach line [split $report "\n"] {
    if {[string match *VIOLATED* $line]} {
      incr count
    }
  }
  return $count
}

# Count the padded sides of the spaced masters that touch another cell in their row, fill aside
proc count_abutments {} {
  set sides {}
  foreach {master left right} $::spaced_masters {
    dict set sides $master [list $left $right]
  }
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [[$inst getMaster] getName]]
  }
  set count 0
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    foreach this [lrange $cells 0 end-1] next [lrange $cells 1 end] {
      lassign $this x0 x1 master
      lassign $next n0 n1 neighbour
      if {$x1 != $n0 || [lsearch -exact $::fill_masters $master] >= 0
          || [lsearch -exact $::fill_masters $neighbour] >= 0} {
        continue
      }
      if {([dict exists $sides $master] && [lindex [dict get $sides $master] 1] > 0)
          || ([dict exists $sides $neighbour] && [lindex [dict get $sides $neighbour] 0] > 0)} {
        incr count
      }
    }
  }
  return $count
}
