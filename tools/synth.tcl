# Synthesis of acq
#
# Words: output folder, constraints file, run-time SRAM Liberty folder, then the RTL files.

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sram_lib_dir [lindex $argv 2]
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count 8

# Libraries, slow corner first so that its units hold
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach master $sram_masters {
  read_liberty $sram_lib_dir/$master.lib
}

# Wires from the technology, not from the wire load model
read_lef -tech $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
foreach master $sram_masters {
  read_lef $kit/sky130_sram_macros/lef/$master.lef
}

# Cells left to layout, cells without a scan twin, and latches
set_dont_use {
  sky130_fd_sc_hd__probe*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__diode*
  sky130_fd_sc_hd__fill*
  sky130_fd_sc_hd__decap*
  sky130_fd_sc_hd__tap*
  sky130_fd_sc_hd__macro_sparecell
  sky130_fd_sc_hd__clkbuf*
  sky130_fd_sc_hd__clkinv*
  sky130_fd_sc_hd__clkdlybuf*
  sky130_fd_sc_hd__dlygate*
  sky130_fd_sc_hd__dlymetal*
  sky130_fd_sc_hd__dlclkp*
  sky130_fd_sc_hd__sdlclkp_2
  sky130_fd_sc_hd__sdlclkp_4
  sky130_fd_sc_hd__sdf*
  sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dfbb*
  sky130_fd_sc_hd__dfrbp*
  sky130_fd_sc_hd__dfsbp*
  sky130_fd_sc_hd__dfxbp*
  sky130_fd_sc_hd__dfrtn*
  sky130_fd_sc_hd__dlx*
  sky130_fd_sc_hd__dlr*
}

# Registers as written
# Keep every register of the RTL, constant and duplicate ones too, so that the sign-off RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
read_rtl -top acq {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Build
# High effort also builds at medium and keeps the better netlist, which gave about 5% fewer cells for 20 s more.
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/acq.v

# Reports
report_results
report_cell_usage -flat
report_checks -path_count 10
report_checks -unconstrained -path_count 5
