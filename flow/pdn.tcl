# Power grid and taps

source [file join [file dirname [info script]] settings.tcl]
load_stage

# Cut rows around the macros and place taps along both wells
tapcell -distance $tap_distance -tapcell_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Join every supply pin to the block's supplies, SRAM rings included
connect_supplies
set_voltage_domain -name CORE -power VPWR -ground VGND

# Keep the met5 straps at the same heights in both outlines
set met5_shift [expr {fmod($met5_offset - $core_margin_y - $die_bottom, $met5_pitch)}]
if {$met5_shift < 0} {
  set met5_shift [expr {$met5_shift + $met5_pitch}]
}

# Draw rails, met4 straps over the rows and met5 straps over the whole block
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch \
  -offset [format %.3f $met5_shift] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Drop the met5 straps onto each SRAM's met4 ring, and keep met4 straps off the SRAMs and their pin rows
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
  -halo [list $grid_macro_halo $grid_macro_halo $grid_macro_halo $grid_macro_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

# Check that every supply reaches the grid
check_power_grid -net VPWR
check_power_grid -net VGND

save_stage pdn
