# Synthesis of acq onto the spare cells' functions
#
# Words: output folder, run-time SRAM Liberty folder, the cell families that may be used, then the RTL files.

set out_dir [lindex $argv 0]
set sram_lib_dir [lindex $argv 1]
set families [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count 4

# Libraries, slow corner first so that its units hold
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach master $sram_masters {
  read_liberty $sram_lib_dir/$master.lib
}
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach master $sram_masters {
  read_lef $kit/sky130_sram_macros/lef/$master.lef
}

# Bar every cell outside the given families, at any drive strength
set barred {}
foreach cell [get_lib_cells sky130_fd_sc_hd__ss_100C_1v60/*] {
  set name [get_name $cell]
  set allowed 0
  foreach family $families {
    if {[regexp "^sky130_fd_sc_hd__${family}_\[0-9\]+\$" $name]} {
      set allowed 1
    }
  }
  if {!$allowed} {
    lappend barred $name
  }
}
set_dont_use $barred
puts "eco_synth: [llength $barred] cells barred, families $families free"

# Registers as written, so that they pair by name with the layout's
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Modules built apart, so that a change to one leaves the gates of the others as they were
set_keep_hierarchy -all

# Design, built for area since no path is timed
read_rtl -top acq {*}$rtl_files
synthesize -effort high -stages $out_dir/stages
write_netlist -flat -paths $out_dir/acq.v

report_cell_usage -flat
