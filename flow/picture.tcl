# Layout picture

source [file join [file dirname [info script]] settings.tcl]

# Read a stage's DEF, since the picture is drawn by a viewer that cannot read the router's database
set def_file [setting ACQ_DEF $stage_dir/floorplan.def]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file

# Draw the whole die, or the area in microns that ACQ_IMAGE_AREA gives
set area [setting ACQ_IMAGE_AREA {}]
set image [setting ACQ_IMAGE [file rootname $def_file].png]
if {$area eq ""} {
  save_image -width [setting ACQ_IMAGE_WIDTH 1200] $image
} else {
  save_image -area $area -width [setting ACQ_IMAGE_WIDTH 1200] $image
}
puts "Wrote $image"
