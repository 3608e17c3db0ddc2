# Detailed placement

source [file join [file dirname [info script]] settings.tcl]
load_stage
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Repair slew, load and fanout, the scan enable tree included
estimate_parasitics -placement
repair_design

# Keep a site free beside cells whose poly cut layer breaks a spacing rule where they abut
foreach {master left right} $spaced_masters {
  set_placement_padding -masters $master -left $left -right $right
}

# Legalize
detailed_placement
improve_placement
connect_supplies
check_placement -verbose

# Report area and timing at placement
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

set block [ord::get_db_block]

# Read the chains that the scan stitch wrote
set chain_file [file join [file dirname $stage_in] scan_chains.txt]
array set planned {}
foreach line [split [read [set handle [open $chain_file]]] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    lassign [split $line "\t"] chain position clock name
    lappend planned($chain) $name
  }
}
close $handle

# Follow each chain and compare it with the file
for {set c 0} {$c <= $scan_chains} {incr c} {
  set traced [lmap inst [trace_chain $c] { string map {\\ {}} [$inst getName] }]
  if {$traced ne $planned($c)} {
    error "chain $c does not follow $chain_file"
  }
  puts [format "Traced chain %d: %5d flops" $c [llength $traced]]
}

# Write the netlist without the taps, which carry no logic
save_stage detail_place
write_verilog -remove_cells [list $tap_master] $stage_dir/detail_place.v
