run,commit,stage,lanes,cells,registers,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note,verdict
synth-lanes-10,e7366c8,synthesis,10,47556,13153,-2.26,,,,,,first whole-block synthesis; slack by ideal clocks before repair
synth-lanes-8,3757d31,synthesis,8,41878,11789,-1.85,,,,,2299899,LANES set to 8; area includes the seven SRAMs
layout-base-1,7da5b5f,gds,8,50971,11789,0.683,0,0.107,10,0,2511779,first routed base; sign-off electrical failed on the scan enable tree's slew and two unbuffered ports
layout-base-2,49ddc2c,gds,8,51718,11789,0.652,0,0.103,12,0,2517890,ports buffered and enable trees repaired with case analysis lifted; slack electrical and clocks pass
layout-base-3,b23c8bf,gds,8,48141,11789,0.560,0,0.052,14,0,2503182,hold repaired on global routes only where missed; figures from the flow's own extraction
layout-base-4,ee644ee,gds,8,47197,11789,0.607,0,0.064,1,0,2496461,soft blockage above the top snapshot row; slack electrical clocks routing antenna and placement pass
layout-strip-1,b23c8bf,gds,8,47131,11789,0.813,0,0.084,6,0,2487747,revised outline; repair rebuilt logic cones so the frozen check failed; figures from the flow's own extraction
layout-strip-2,ee644ee,gds,8,51514,11789,0.441,0,0.084,6,0,2504596,revised outline repaired by sizes and buffers only; slack electrical clocks routing antenna placement and frozen pass
route-routability,7da5b5f,global route,8,,11789,0.674,0,0.100,7,,,routability-driven global placement; overflow unchanged; slack after the clock tree
route-blockage-top-row,7da5b5f,global route,8,,11789,0.675,0,0.100,1,,,soft blockage 40 um above the top snapshot row to 80 um past its east side; adopted in ee644ee
route-strip-more-blockages,ee644ee,route,8,,11789,0.374,0,0.083,3,0,,revised outline with three more soft blockages; last edges inside u_hyp's halo; not adopted
eco-forced-round,7da5b5f,eco,8,,11789,,,,,0,,repair branch forced with a 0.15 ns hold margin: 4286 buffers and 8357 nets rerouted with no router violation
signoff-base-first,64b78eb,signoff,8,,11789,,,,,,,stale crossing names fixed in e2f8952; SRAMs streamed as abstracts so lvs stopped; layout streamed again during the run so no figures kept,FAIL
layout-strip-3,0c2afb1,gds,8,47914,11789,0.446,0,0.056,7,0,2489883,hold padding on global routes dropped; final utilization 48.36% of the L core within the check; slack electrical clocks routing antenna placement and frozen pass
layout-base-5,242bbaf,gds,8,47124,11789,0.640,0,0.055,1,0,2495557,a site kept free beside conb_1 o21ai_0 and and2_0 against npc.2; slack electrical clocks routing antenna placement pass; DRC deck not rerun
layout-strip-4,242bbaf,gds,8,47875,11789,0.453,0,0.056,7,0,2489119,spaced cells against npc.2; utilization 48.34%; slack electrical clocks routing antenna placement and frozen pass; DRC deck not run
signoff-base-final,5159113,signoff,8,47197,11789,0.607,0,0.064,,3,2496461,clean clone; drc npc.2 x3; lvs failed on SRAM abstracts only (decks on the same DEF streamed by b32bb73: lvs 11 of 11); record not written; IR 0.21% and 72.4 mW,FAIL
signoff-strip-final,5159113,signoff,8,,11789,,,,,,,clean clone; 24 checks passed with frozen 4 of 4; lvs failed on SRAM abstracts; drc npc.2 x2; rtl gatesim and mutants not ended at 20:57; floorplan check utilization 48.64%,
signoff-base-pass,23a079a,signoff,8,47124,11789,0.640,0,0.055,1,0,,whole sign-off of the base on a clean clone with --record; every check passes,PASS
route-trial-noaim,2651d59,route,8,,11789,0.23,0,0.072,6/5/4 base; 4/6/6 revised,,,"frozen netlist's outline without a routability aim; revised +0.417 ns, +0.063 ns",
route-trial-aim90,trial on 2651d59,route,8,,11789,0.647,0,0.078,1/1/0 base; 5/5/3 revised,,,"placer aims routing demand at 90% of capacity; revised +0.492 ns, +0.081 ns",
route-trial-aim85,3daebba,route,8,,11789,0.565,0,0.061,1/0/0 base; 0/2/2 revised,,,"aim at 85%, committed; revised +0.454 ns, +0.084 ns",
route-trial-aim85-corner,trial on 3daebba,route,8,,11789,0.565,0,0.061,1/0/0 base; 5/2/2 revised,,,aim at 85% with a 50 um soft blockage at the revised inner corner; revised +0.394 ns; not committed,
signoff-strip-precheck,2651d59 flow,signoff,8,,11789,0.512,0,0.05,4/6/6,2,,"whole run of the first revised layout in the new outline; antenna on u_hyp clk0, stale feed points, npc.2 x2 (rotated and2_0), lvs and rtl pending rows cleared; not recorded",FAIL
signoff-strip-record,d50ed8c,signoff,8,46660,11789,0.516,0,0.073,0/0/1,0,628792,whole run with --record on the release layouts of a clean clone; frozen 4 of 4,PASS
signoff-base-record,d50ed8c,signoff,8,47212,11789,0.848,0,0.033,1/1/1,,629653,partial run with --record (bench size placement slack exceptions constrained power routing parasitics corners) to renew the base's figures,PARTIAL
release-base,d50ed8c,signoff,8,47212,11789,0.848,0,0.033,1/1/1,0,629653,whole run with --release; record 18 of 18 within 2%,PASS
eco-subtraction,before ed3702e,eco,8,,11792,-1.818,,0.229,,0,,new paths of the ECO on the router's wires; cones of the resynthesized subtraction (219 cells) with eight full adders in a row,FAIL
eco-age-check,ed3702e,eco final,8,46906,11792,0.316,0,0.080,,0,,final stage of the ECO layout: func ss setup and ff hold; age check without a carry chain; 246 cells added,PASS
equiv-eco-release-1.0,ed3702e,signoff equiv,8,46906,11792,,,,,,,acq_strip_eco_equiv with four forms of hold: 4 registers unmatched each time; the equivalence check with the new registers tied low proves it,OPEN
signoff-base-record,1c964a1,signoff,8,47212,11789,0.848,0,0.033,1/1/1,0,629653,whole run with --record; the same 16 figures as the partial run of release 1.0,PASS
signoff-eco-record,1c964a1,signoff,8,46906,11792,0.516,0,0.073,,0,630306,whole run with --record; frozen 4 of 4; 246 cells added; 443 nets rerouted; mutants 25 of 30,OPEN
release-base-1.1,ce10675,signoff,8,47212,11789,0.848,0,0.033,1/1/1,0,629653,make signoff on a clean clone; whole run with --release; record 18 of 18 within 2%,PASS
release-strip-1.1,ce10675,signoff,8,46660,11789,0.516,0,0.073,0/0/1,0,628792,make signoff on a clean clone; whole run with --release; record 18 of 18 within 2%,PASS
release-eco-1.1,ce10675,signoff,8,46906,11792,0.516,0,0.073,,0,630306,make signoff on a clean clone; whole run with --release; mutants 25 of 30 (open) fail under the release bars,FAIL
layout-lp-1,2a8fc18,gds,8,,11792,0.461,0,0.113,10/10/13,0,,release 2.0's first layout; macro pins 0.05 to 0.39 ns late when the gates hung on a leaf's input; ten gcell edges over capacity at the notch's inner corner and under u_hyp,
layout-lp-2,f7625ba,gds,8,48089,11792,0.340,0,0.052,1/2/2,0,632359,gates hung through a buffer at the leaf's parent and moved up while late; density capped at the notch corner; placer's routing aim 75%,
signoff-lp-record,f7625ba,signoff,8,48089,11792,0.524,0,0.045,1/2/2,0,632359,whole run with --record; frozen 3 of 3; power 46.1 mW against 72.0 (goal 52.0); faults 2 of 2; mutants 25 of 30,OPEN
wake-energy-eco,c76aa06,power,8,46906,11792,,,,,,,one wake 324.8 uJ (capture 279.15 + search 45.65); estimate,
wake-energy-lp,c76aa06,power,8,48089,11792,,,,,,,one wake 209.6 uJ (capture 174.49 + search 35.09); estimate,
release-base-2.0,c76aa06,signoff,8,47212,11789,0.848,0,0.033,1/1/1,0,629653,make signoff on a clean clone; whole run with --release; record 18 of 18 within 2%,PASS
release-strip-2.0,c76aa06,signoff,8,46660,11789,0.516,0,0.073,0/0/1,0,628792,make signoff on a clean clone; whole run with --release; record 18 of 18 within 2%,PASS
release-eco-2.0,c76aa06,signoff,8,46906,11792,0.516,0,0.073,,0,630306,make signoff on a clean clone; whole run with --release; mutants 25 of 30 (open) fail under the release bars,FAIL
release-lp-2.0,c76aa06,signoff,8,48089,11792,0.524,0,0.045,1/2/2,0,632359,make signoff on a clean clone; whole run with --release; power 46.1 mW (goal 52.0); faults 2 of 2; record 18 of 18; mutants 25 of 30 (open) fail under the release bars,FAIL
equiv-eco-release-1.0-stage,be0f0c3,signoff equiv,8,46906,11792,,,,,,,acq_strip_eco_equiv with scan held at stage synthesis and the ECO pins at stage layout: 11789 of 11789 registers proved; with the forcing gate held at 1 delta[24] differs,PARTIAL
reset-cases-2.0,81725a3,bench,8,,,,,,,,,release 2.1's bench on release 2.0's RTL with +rules=released; 7 runs pass and 5 fail as recorded (strobes core_reset wake flip saturate); the four-state start fails before the first edge,FAIL
lp-eco-trial,9eb47b1,eco,8,48164,11796,0.204,0,0.053,,0,,core reset ECO on release 2.0's routed database; 79 cells added 5 removed 163 nets rerouted (the command's counts); rst_n to hyp_ready +0.771 ns at ss; reset stage to SRAM inputs +0.098 ns setup ss and +1.255 ns hold ff,
reset-cases-2.1,9eb47b1,bench,8,,,,,,,,,release 2.1's bench on its RTL: 12 of 12 runs pass; the four-state start passes; both new faults make 12 of 12 runs fail,PASS
mutants-lp-eco,46d356e,signoff mutants,8,,,,,,,,,draw from release 2.1's sources judged with its bench: 25 of 30 (2 proved equivalent) and the control draw passes; the six survivors of the ECO revision and release 2.0 and no new one,FAIL
record-lp-eco,da114c1,signoff,8,48164,11796,0.144,0,0.046,,0,633016,whole run with --record; 30 checks pass; mutants 25 of 30 open; power 46.13 mW (goal 52.0); faults 4 of 4; ECO 79 cells added (at most 158) 163 nets rerouted (at most 326),OPEN
clear-arcs-lp-eco,c4566e1,signoff timing,8,,,-5.035,-2796,0.046,,,,timing run of release 2.1 with the clear arcs followed and rst_n timed at 1.0 ns (constraints not committed); rst_n to hyp_ready rsd_valid tk_wake_ack +0.758 +0.894 +1.789 ns ss; reset stage to SRAM inputs +0.371 ns; 1738 endpoints from the reset stage through the logic clears and 11 from smp_rst_n miss; sdc check wants a budget for rst_n; the sign-off keeps the default,FAIL
release-base-2.1,c4566e1,signoff,8,47212,11789,0.848,0,0.033,1/1/1,0,629653,make signoff on a clean clone; whole run with --release; record 18 of 18 within 2%,PASS
release-strip-2.1,c4566e1,signoff,8,46660,11789,0.516,0,0.073,0/0/1,0,628792,make signoff on a clean clone; whole run with --release; record 18 of 18 within 2%,PASS
release-eco-2.1,c4566e1,signoff,8,46906,11792,0.516,0,0.073,,0,630306,make signoff on a clean clone; whole run with --release; mutants 25 of 30 (open) fail under the release bars,FAIL
release-lp-2.1,c4566e1,signoff,8,48089,11792,0.524,0,0.045,1/2/2,0,632359,make signoff on a clean clone; whole run with --release; power 46.1 mW (goal 52.0); faults 2 of 2; record 18 of 18; mutants 25 of 30 (open) fail under the release bars,FAIL
release-lp-eco-2.1,c4566e1,signoff,8,48164,11796,0.144,0,0.046,,0,633016,make signoff on a clean clone; whole run with --release; 31 checks pass; power 46.13 mW (goal 52.0); faults 4 of 4; ECO 79 cells added (at most 158) 163 nets rerouted (at most 326); record 18 of 18; mutants 25 of 30 (open) fail under the release bars,FAIL
wake-energy-lp-eco,ca15735,power,8,48164,11796,,,,,,,one wake 209.75 uJ (capture 174.64 + search 35.11) on the layout of the release run at c4566e1; release 2.0 209.58 uJ in the same run; estimate,
wake-energy-lp-eco2,4087d9a,power,8,48169,11796,,,,,,,one wake 209.75 uJ (capture 174.64 + search 35.10) on the layout of the release run at 5996db1; estimate,
eco-clears-trial,aa70773 flow,eco,8,48176,11796,,,,,0,,trial ECO of release 2.2 on release 2.1's routed database: a buf_16 on the reset tree's mux and 11 groups of clears; 12 cells added and 33 nets rerouted (the command's counts); the bounds of the configuration are twice these,
eco-clears-final,7ea3fd7,eco,8,48169,11796,0.146,0,0.045,,0,633095,release 2.2's ECO: trunk off rebuffer3001 with three inv_8 clusters and a bufinv_8 for the scan outputs' clears; the 14 gate enables met at every corner (worst +0.288 ns at ss); 5 cells added (at most 24) and 29 nets rerouted (at most 66),
signoff-lp-eco2-record,3e605cb,signoff,8,48169,11796,0.146,0,0.045,,0,633095,whole run with --record; 31 checks pass; reset assertion timed through the clears with 3 proved exceptions; mutants 26 of 30 and 19 of 20; faults 7 of 7; power 46.13 mW (goal 52.0),PASS
signoff-lp-eco2-timing,f3cbb10,signoff,8,48169,11796,0.146,0,0.045,,,633095,timing and faults with --record after the sample reset's exception was widened; excepted endpoints 17671 to 17984; faults 7 of 7,PARTIAL
release-base-2.2,5996db1,signoff,8,47212,11789,0.848,0,0.033,1/1/1,0,629653,make signoff on a clean clone; whole run with --release; record 18 of 18 within 2%; lock not applicable (run alone: passed),PASS
release-strip-2.2,5996db1,signoff,8,46660,11789,0.516,0,0.073,0/0/1,0,628792,make signoff on a clean clone; whole run with --release; record 18 of 18 within 2%,PASS
release-eco-2.2,5996db1,signoff,8,46906,11792,0.516,0,0.073,,0,630306,make signoff on a clean clone; whole run with --release; mutants 25 of 30 (open) fail under the release bars,FAIL
release-lp-2.2,5996db1,signoff,8,48089,11792,0.524,0,0.045,1/2/2,0,632359,make signoff on a clean clone; whole run with --release; power 46.1 mW (goal 52.0); faults 2 of 2; record 18 of 18; mutants 25 of 30 (open) fail under the release bars,FAIL
release-lp-eco-2.2,5996db1,signoff,8,48164,11796,0.144,0,0.046,,0,633016,make signoff on a clean clone; whole run with --release; 30 checks pass; faults 4 of 4; record 18 of 18; mutants 25 of 30 (open) fail under the release bars,FAIL
release-lp-eco2-2.2,5996db1,signoff,8,48169,11796,0.146,0,0.045,,0,633095,make signoff on a clean clone; whole run with --release; 31 checks pass; reset assertion timed; power 46.13 mW (goal 52.0); faults 7 of 7; ECO 5 cells (at most 24) 29 nets (at most 66); mutants 26 of 30 and 19 of 20; record 18 of 18,PASS
layout-lp-eco3-trial,edaadbf,gds,8,48806,11894,0.206,0,0.053,,0,640270,spare ECO trial on release 2.2 routed layout; 49 groups 637 cells; 49 tie nets routed again; frozen placement pins pin order outline unchanged; registers include 98 spare flops,
record-lp-eco3-2.3,8183df0,signoff,8,48806,11894,0.146,0,0.045,,0,640268,make record-lp-eco3 with 4 cores; whole run with --record; 31 checks pass; power 46.13 mW (goal 52.0) with 2.6 nW in the spares; faults 9 of 9; ECO 637 cells (at most 1274) 49 nets (at most 98); mutants 26 of 30 and 19 of 20,PASS
