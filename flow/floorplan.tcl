# Floorplan

source [file join [file dirname [info script]] settings.tcl]

# Read the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_views
read_verilog $netlist_file
link_design acq

# Draw the die and core as the L's bounding boxes, and cut the rows short of the notch
set core_x0 $core_margin_x
set core_y0 [expr {$die_bottom + $core_margin_y}]
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
set core_inner_x [expr {$inner_x - $core_margin_x}]
set core_inner_y [expr {$inner_y - $core_margin_y}]
initialize_floorplan -site $site -die_area [list 0 $die_bottom $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cut_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($core_inner_y * $units) || [$box xMax] <= round($core_inner_x * $units)} {
    continue
  }
  set site_object [$row getSite]
  set sites [expr {int((round($core_inner_x * $units) - [$box xMin]) / [$site_object getWidth])}]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_object $x $y $orient HORIZONTAL $sites $spacing
  incr cut_rows
}
puts "Cut $cut_rows rows at the notch"

# Keep tracks on the base outline's grid, since the strip outline starts higher
foreach {layer x_offset x_pitch y_offset y_pitch} $track_grid {
  set shifted [expr {fmod($y_offset - $die_bottom, $y_pitch)}]
  if {$shifted < 0} {
    set shifted [expr {$shifted + $y_pitch}]
  }
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch \
    -y_offset [format %.3f $shifted] -y_pitch $y_pitch
}
set_routing_layers -signal $signal_layers

# Find each macro by its master and its wrapper's name
proc find_macro {parent} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch -exact $::sram_masters [$master getName]] >= 0
        && [regexp "^\\\\?${parent}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM under $parent, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}]]
}

# Raise a bottom edge until the top edge sits just above the SRAM routing grid
proc aligned_bottom {bottom height} {
  set top [expr {$bottom + $height}]
  set steps [expr {ceil(($top - $::sram_top_offset) / $::sram_top_grid)}]
  return [format %.2f [expr {$steps * $::sram_top_grid + $::sram_top_offset - $height}]]
}

proc lowered_bottom {ceiling height} {
  set steps [expr {floor(($ceiling - $::sram_top_offset) / $::sram_top_grid)}]
  return [format %.2f [expr {$steps * $::sram_top_grid + $::sram_top_offset - $height}]]
}

proc site_x {x} {
  return [format %.2f [expr {round($x / $::site_width) * $::site_width}]]
}

proc place_sram {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Place the snapshot cluster, bottom row mirrored so all port 0 pins face the channel
set snapshot {}
foreach parent {u_snap0 u_snap1 u_snap2 u_snap3} {
  lappend snapshot [find_macro $parent]
}
lassign [macro_size [lindex $snapshot 0]] bank_width bank_height
set cluster_west [site_x [expr {$core_x0 + $snapshot_west_gap}]]
set cluster_east [site_x [expr {$cluster_west + $bank_width + $snapshot_column_gap}]]
set bottom_row [aligned_bottom $macro_south_clearance $bank_height]
set top_row [aligned_bottom [expr {$bottom_row + $bank_height + $snapshot_channel}] $bank_height]
place_sram [lindex $snapshot 0] $cluster_west $bottom_row MX
place_sram [lindex $snapshot 1] $cluster_east $bottom_row MX
place_sram [lindex $snapshot 2] $cluster_west $top_row R0
place_sram [lindex $snapshot 3] $cluster_east $top_row R0
set cluster_right [expr {$cluster_east + $bank_width}]
set cluster_top [expr {$top_row + $bank_height}]

# Place the results bank and hypothesis table on the north edge, pins facing south
set results [find_macro u_res]
set hypotheses [find_macro u_hyp]
lassign [macro_size $results] results_width results_height
lassign [macro_size $hypotheses] table_width table_height
set north_ceiling [expr {$core_y1 - $macro_edge_gap}]
set results_x [site_x [expr {$core_x0 + $macro_edge_gap}]]
set table_x [site_x [expr {$core_inner_x - $link_east_gap - $table_width}]]
place_sram $results $results_x [lowered_bottom $north_ceiling $results_height] R0
place_sram $hypotheses $table_x [lowered_bottom $north_ceiling $table_height] R0
set link_west [expr {$results_x + $results_width}]
set link_east $table_x

# Place the state table in the southeast corner above the strip
set state [find_macro u_state]
lassign [macro_size $state] state_width state_height
set state_x [site_x [expr {$core_x1 - $macro_edge_gap - $state_width}]]
place_sram $state $state_x [aligned_bottom $macro_south_clearance $state_height] R0

# Keep logic out of the channels between the snapshot banks
set channel_box [list $cluster_west [expr {$bottom_row + $bank_height}] $cluster_right $top_row]
set column_box [list [expr {$cluster_west + $bank_width}] $bottom_row $cluster_east $cluster_top]
foreach box [list $channel_box $column_box] {
  create_blockage -region $box -soft
}

# Keep logic back from the top row's port 1 pins and the east mouth, where global routing overflowed
set pin_edge_box [list $cluster_west $cluster_top [expr {$cluster_right + $east_mouth_reach}] \
  [expr {$cluster_top + $top_row_clearance}]]
create_blockage -region $pin_edge_box -soft

# Pin positions on the edges' tracks
proc on_track {value offset pitch} {
  return [format %.3f [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]]
}

set pin_rows {}
proc plan_pin {name edge layer x y} {
  lappend ::pin_rows [list $name $edge $layer $x $y]
}

# Centre each pin shape on its track, with its outer end on the edge
set pin_length_horizontal 0.8
set pin_length_vertical 0.49
proc plan_row {names edge layer start step edge_at} {
  set position $start
  set half_horizontal [expr {$::pin_length_horizontal / 2.0}]
  set half_vertical [expr {$::pin_length_vertical / 2.0}]
  foreach name $names {
    switch -- $edge {
      west { plan_pin $name $edge $layer [expr {$edge_at + $half_horizontal}] [on_track $position 0.34 0.68] }
      notch_west { plan_pin $name $edge $layer [expr {$edge_at - $half_horizontal}] [on_track $position 0.34 0.68] }
      south { plan_pin $name $edge $layer [on_track $position 0.23 0.46] [expr {$edge_at + $half_vertical}] }
      default { plan_pin $name $edge $layer [on_track $position 0.23 0.46] [expr {$edge_at - $half_vertical}] }
    }
    set position [expr {$position + $step}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# West edge: sample group at the channel's west mouth, one scan pair a chain above 300 um
set channel_middle [expr {($bottom_row + $bank_height + $top_row) / 2.0}]
set sample_pins [list smp_q\[0\] smp_q\[1\] smp_i\[0\] smp_i\[1\] smp_clk smp_rst_n \
  scan_in\[8\] scan_out\[8\] scan_en test_mode]
set sample_start [expr {$channel_middle - ([llength $sample_pins] - 1) * $pin_pitch / 2.0}]
set sample_end [expr {$sample_start + [llength $sample_pins] * $pin_pitch}]
plan_row $sample_pins west $pin_layer_horizontal $sample_start $pin_pitch 0
set scan_low [expr {$west_pin_floor + 2 * $pin_pitch}]
set scan_high [expr {$die_height - 4 * $pin_pitch}]
set scan_step [expr {($scan_high - $scan_low) / $scan_chains}]
for {set c 0} {$c < $scan_chains} {incr c} {
  set y [expr {$scan_low + $c * $scan_step}]
  if {$y + 2 * $pin_pitch > $sample_start - $pin_pitch && $y < $sample_end + $pin_pitch} {
    set y [expr {$sample_end + $pin_pitch}]
  }
  plan_row [list scan_in\[$c\] scan_out\[$c\]] west $pin_layer_horizontal $y $pin_pitch 0
}

# North edge: link between the results bank and the hypothesis table, clock beside it
set link_pins [concat rst_n clk hyp_valid hyp_ready hyp_last [bus hyp_data 32]]
set link_span [expr {[llength $link_pins] * $pin_pitch}]
if {$link_span > $link_east - $link_west} {
  error "the link pins need $link_span um between u_res and u_hyp, which are [expr {$link_east - $link_west}] um apart"
}
set link_start [expr {($link_west + $link_east) / 2.0 - ([llength $link_pins] - 1) * $pin_pitch / 2.0}]
plan_row $link_pins north $pin_layer_vertical $link_start $pin_pitch $die_height

# Notch edges: timekeeper beside the inner corner
plan_row {tk_wake_req tk_wake_ack} notch_west $pin_layer_horizontal \
  [expr {$inner_y + 40.0}] $pin_pitch $inner_x
plan_row {tk_epoch} notch_south $pin_layer_vertical [expr {$inner_x + 40.0}] $pin_pitch $inner_y

# South edge: reseed link under the state table, in the hand-off order
set reseed_pins [concat [bus rsd_data 64] rsd_last rsd_valid rsd_ready]
set reseed_start [expr {$state_x + $state_width / 2.0 - ([llength $reseed_pins] - 1) * $pin_pitch / 2.0}]
plan_row $reseed_pins south $pin_layer_vertical $reseed_start $pin_pitch $die_bottom

# Place every planned pin, and no port without a plan
set planned {}
foreach row $pin_rows {
  lassign $row name edge layer x y
  if {$layer eq $pin_layer_horizontal} {
    set size [list $pin_length_horizontal 0.3]
  } else {
    set size [list 0.14 $pin_length_vertical]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
  lappend planned $name
}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $planned [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place in the pin plan"
  }
}

# Block the notch for cells and for wires on every layer
create_blockage -region [list $inner_x $inner_y $die_width $die_height]
proc obstruct {x0 y0 x1 y1} {
  if {$x1 - $x0 <= 0 || $y1 - $y0 <= 0} {
    return
  }
  foreach layer {met1 met2 met3 met4 met5} {
    odb::dbObstruction_create $::block [[ord::get_db_tech] findLayer $layer] \
      [expr {round($x0 * $::units)}] [expr {round($y0 * $::units)}] \
      [expr {round($x1 * $::units)}] [expr {round($y1 * $::units)}]
  }
}

# Keep a gap in front of each timekeeper pin, since a pin that touches an obstruction is a short to the router
set notch_gap 0.5
set window 1.0
obstruct [expr {$inner_x + $notch_gap}] [expr {$inner_y + $notch_gap}] $die_width $die_height
foreach {edge along_low along_high} [list notch_west $inner_y $die_height notch_south $inner_x $die_width] {
  set start $along_low
  foreach row [lsort -real -index [expr {$edge eq "notch_west" ? 4 : 3}] [lsearch -all -inline -index 1 $pin_rows $edge]] {
    set centre [lindex $row [expr {$edge eq "notch_west" ? 4 : 3}]]
    if {$edge eq "notch_west"} {
      obstruct $inner_x $start [expr {$inner_x + $notch_gap}] [expr {$centre - $window}]
    } else {
      obstruct $start $inner_y [expr {$centre - $window}] [expr {$inner_y + $notch_gap}]
    }
    set start [expr {$centre + $window}]
  }
  if {$edge eq "notch_west"} {
    obstruct $inner_x $start [expr {$inner_x + $notch_gap}] $along_high
  } else {
    obstruct $start $inner_y $along_high [expr {$inner_y + $notch_gap}]
  }
}

# Write the pin order from the placed shapes
set order [open $stage_dir/pin_order.csv w]
puts $order "pin,edge,layer,x_um,y_um"
foreach row $pin_rows {
  lassign $row name edge
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  puts $order [format "%s,%s,%s,%.3f,%.3f" $name $edge $layer $x $y]
}
close $order
puts "Wrote [llength $pin_rows] pins to $stage_dir/pin_order.csv"

save_stage floorplan
