# Average power of one activity window on the routed layout

set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set out $::env(ACQ_OUT)
set_thread_count $::env(ACQ_THREADS)

# Read the typical views, the layout, its clocks and its typical parasitics
read_liberty $kit_lib
foreach lib [lsort [glob $::env(ACQ_SRAM_LIB)/*.lib]] {
  read_liberty $lib
}
read_db $::env(ACQ_IN)
read_sdc $::env(ACQ_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ACQ_SPEF)

# Read the window's activity and count the pins it reaches
read_saif -scope $::env(ACQ_SAIF_SCOPE) $::env(ACQ_SAIF)
report_activity_annotation
report_activity_annotation -report_unannotated > $out.annotation.txt

# Collect the cells that the sample clock drives: its tree, through buffers, inverters and clock gates, and its registers
proc sample_domain_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set nets [list [[$block findBTerm smp_clk] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || [dict exists $cells [$inst getName]]} {
        continue
      }
      if {[regexp {__(clkbuf|clkinv|clkinvlp|buf|inv|clkdlybuf4s\d+)_\d+$} $master] && $pin eq "A"
          || [regexp {__s?dlclkp_\d+$} $master] && $pin eq "CLK"} {
        dict set cells [$inst getName] tree
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  set found [all_registers -clock smp_clk -cells]
  foreach name [dict keys $cells] {
    lappend found [get_cells [string map {[ \\[ ] \\]} $name]]
  }
  return [lsort -unique $found]
}

# Report the power of the whole block, of the SRAMs and of the sample domain
report_power
report_power -digits 6 -format json > $out.json
set macros [get_cells -filter "ref_name =~ sky130_sram_*"]
report_power -instances $macros -digits 6 -format json > $out.macros.json
set handle [open $out.macros.tsv w]
foreach macro $macros {
  puts $handle "[get_full_name $macro]\t[get_property $macro ref_name]"
}
close $handle

# Record the activity of each SRAM clock pin and where the timer takes it from
set handle [open $out.macro_clocks.tsv w]
foreach pin [get_pins -of_objects $macros -filter "is_clock"] {
  puts $handle "[get_full_name $pin]\t[join [get_property $pin activity] \t]"
}
close $handle
set sample_cells [sample_domain_cells]
puts "window_power: the sample domain holds [llength $sample_cells] cells"
report_power -instances $sample_cells -digits 6 -format json > $out.sample.json
puts "window_power: wrote $out.json"
