# Outline of a bad floorplan
set die_width 2600.0
set die_height 2400.0
set notch_width 1000.0
set notch_height 850.0
set strip_height 231.2
