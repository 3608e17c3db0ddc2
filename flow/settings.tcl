# Layout settings

set flow_dir [file normalize [file dirname [info script]]]
set project_dir [file dirname $flow_dir]

# Environment of a run
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set outline_name [setting ACQ_OUTLINE base]
set netlist_file [setting ACQ_NETLIST $project_dir/build/synth/acq.v]
set sdc_file [setting ACQ_SDC $project_dir/constraints/acq_func.sdc]
set stage_in [setting ACQ_IN ""]
set stage_dir [file normalize [setting ACQ_OUT $project_dir/build/layout]]
file mkdir $stage_dir
set_thread_count [setting ACQ_THREADS 8]

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set sram_lef_dir [setting ACQ_SRAM_LEF $sram_dir/lef]
set macro_lefs [lmap master $sram_masters { string cat $sram_lef_dir/$master.lef }]
set sram_lib_dir [setting ACQ_SRAM_LIB $sram_dir/lib]
set lib_files [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
foreach master $sram_masters {
  set copies [glob -nocomplain $sram_lib_dir/$master.lib $sram_lib_dir/${master}_TT_1p8V_25C.lib]
  if {[llength $copies] == 0} {
    error "no Liberty view of $master in $sram_lib_dir"
  }
  lappend lib_files [lindex $copies 0]
}

# Rows and tracks
set site unithd
set site_width 0.46
set row_height 2.72
set track_grid {
  li1  0.23 0.46 0.17 0.34
  met1 0.17 0.34 0.17 0.34
  met2 0.23 0.46 0.23 0.46
  met3 0.34 0.68 0.34 0.68
  met4 0.46 0.92 0.46 0.92
  met5 1.70 3.40 1.70 3.40
}

# Outline, from the measured netlist
source $flow_dir/outline.tcl
set utilization_base 42.0
set utilization_strip 47.0
set core_margin_x 10.12
set core_margin_y 10.88
switch -- $outline_name {
  base { set die_bottom 0.0 }
  strip { set die_bottom $strip_height }
  default { error "ACQ_OUTLINE must be base or strip, not $outline_name" }
}
set inner_x [expr {$die_width - $notch_width}]
set inner_y [expr {$die_height - $notch_height}]

# Layers
set signal_layers met1-met4
set max_signal_layer met4
set pin_layer_horizontal met3
set pin_layer_vertical met2
set supply_pin_layer met5

# Macro plan
set macro_halo 10.0
set macro_edge_gap 40.0
set macro_south_clearance 300.0
set snapshot_column_gap 80.0
set snapshot_channel 120.0
set snapshot_west_gap 100.0
set link_east_gap 60.0
set top_row_clearance 40.0
set east_mouth_reach 80.0
set sram_top_grid 6.9
set sram_top_offset 1.2

# Pin plan
set pin_pitch 6.44
set west_pin_floor 300.0

# Power grid
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_pitch 27.2
set met5_offset 13.6
set grid_macro_halo 5.0
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Placement
set place_density 0.40
set place_route_target 0.85
set dont_use_cells {*__probe* *__lpflow* *__dlclkp* *__sdlclkp*}
set scan_chains 8
set scan_buffer sky130_fd_sc_hd__buf_4
set scan_fanout 24
set scan_row_height 30.0
set port_buffer sky130_fd_sc_hd__buf_2
# Cells whose poly cut layer breaks rule npc.2 where they abut, and the sites kept free on each side
# A flipped cell carries its shapes to the other side, so both sides are kept free.
set spaced_masters {sky130_fd_sc_hd__conb_1 1 1 sky130_fd_sc_hd__o21ai_0 1 1 sky130_fd_sc_hd__and2_0 1 1}
set sync_flop_pattern {sync[./]stage}

# Read views and a stage's database
proc read_views {} {
  foreach lib $::lib_files {
    read_liberty $lib
  }
}

proc load_stage {} {
  if {$::stage_in eq ""} {
    error "ACQ_IN must name the previous stage's database"
  }
  read_views
  read_db $::stage_in
}

proc connect_supplies {} {
  add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
  add_global_connection -net VPWR -pin_pattern {^VPB$}
  add_global_connection -net VPWR -pin_pattern {^vccd1$}
  add_global_connection -net VGND -pin_pattern {^VGND$} -ground
  add_global_connection -net VGND -pin_pattern {^VNB$}
  add_global_connection -net VGND -pin_pattern {^vssd1$}
  global_connect
}

# Find the scan data pins that a net reaches, through buffers and pairs of inverters that repairs added
# Repairs also use the kit's delay cells and its bufinv and bufbuf cells, which the plain names miss.
set scan_buffers {__((clk)?buf|bufbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_}
set scan_inverters {__((clk)?inv|bufinv|clkinvlp)_}

proc scan_successors {net} {
  set found {}
  set nets [list $net 0]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net inverted]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      set pin [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        lappend found [list $inst $inverted]
      } elseif {$pin eq "A" && [regexp $::scan_buffers $master]} {
        lappend nets [[$inst findITerm X] getNet] $inverted
      } elseif {$pin eq "A" && [regexp $::scan_inverters $master]} {
        lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  return $found
}

# Follow a scan chain from its scan input to its scan output
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set traced {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      error "chain $chain breaks after [llength $traced] flops: [llength $next] successors"
    }
    lassign [lindex $next 0] next inverted
    if {$inverted} {
      error "chain $chain inverts after [llength $traced] flops"
    }
    if {[string match scan_out* $next]} {
      break
    }
    lappend traced $next
    set net [[$next findITerm Q] getNet]
  }
  if {$next ne "scan_out\[$chain\]"} {
    error "chain $chain ends at $next"
  }
  return $traced
}

proc save_stage {name} {
  write_db $::stage_dir/$name.odb
  write_def $::stage_dir/$name.def
  puts "Wrote $::stage_dir/$name.odb and $name.def"
}
