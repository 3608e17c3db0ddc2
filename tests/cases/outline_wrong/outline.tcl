# Outline sized from an earlier netlist of 41871 cells, wrong for the frozen netlist
# cells 495782 um2, scan growth 73837 um2, macros 1804117 um2
set die_width 2706.64
set die_height 2499.68
set notch_width 1000.0
set notch_height 850.0
set strip_height 244.80
