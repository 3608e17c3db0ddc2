# Parasitics of the routed layout at the typical corner

set kit_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set_thread_count $::env(ACQ_THREADS)

# Read the typical views and the layout
read_liberty $kit_lib
foreach lib [lsort [glob $::env(ACQ_SRAM_LIB)/*.lib]] {
  read_liberty $lib
}
read_db $::env(ACQ_IN)

# Extract with the kit's nominal rules
extract_parasitics -ext_model_file $rules
write_spef $::env(ACQ_SPEF).new
file rename -force $::env(ACQ_SPEF).new $::env(ACQ_SPEF)
puts "typical_spef: wrote $::env(ACQ_SPEF)"
