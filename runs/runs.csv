run,commit,stage,lanes,cells,registers,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
synth-lanes-10,e7366c8,synthesis,10,47556,13153,-2.26,,,,,,first whole-block synthesis; slack by ideal clocks before repair
synth-lanes-8,3757d31,synthesis,8,41878,11789,-1.85,,,,,2299899,LANES set to 8; area includes the seven SRAMs
