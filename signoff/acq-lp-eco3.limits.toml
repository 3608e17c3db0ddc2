# Bowfell-ACQ, level acq, product revision with spare cells: the specification's limits
kind = "block"
kit = "sky130hd"

# planned size: about 39,000 cells, as a ceiling of twice that
cells = 78000

[limits]
ir_drop_pct = 3

# signals on met1 to met4, met5 carries the chip's power grid
[routing]
top_layer = "met4"
top_supply_layer = "met5"

# each SRAM counts 4 mW for power and IR
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# crossings and asynchronous inputs: one core period
[timing]
max_delay_ns = 13.333

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 244.379
uncertainty_ns = [0.05, 0.4]

# scan shift clocks
[[timing.clock]]
name = ["clk", "smp_clk"]
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

# west edge: sample bus from the front end, timed from the sample clock pin
[[timing.port]]
name = ["smp_i*", "smp_q*"]
modes = ["func"]
input_ns = [0.0, 110.0]
against = "pin"

# north edge: hypothesis and configuration link
[[timing.port]]
name = "hyp_*"
modes = ["func"]
input_ns = [0.0, 6.7]
output_ns = [0.0, 6.7]

# notch edges: timekeeper
[[timing.port]]
name = "tk_*"
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

# south edge: reseed link
[[timing.port]]
name = "rsd_*"
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.3]

# scan ports in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

# the seven SRAMs at their full size
[[goal]]
figure = "macro_area_um2"
min = 1804000

# one pass over the snapshot, back to back
[[goal]]
figure = "bench_pass_cycles"
max = 2046

# epoch strobe to the first reseed record
[[goal]]
figure = "bench_max_epoch_latency"
max = 8

# the revised outline, whose die, pins and pin order this revision keeps: 2,704.80 x 2,252.16 um
[[goal]]
figure = "die_area_um2"
max = 6091643

# power at the workload, SRAM clocks gated as in the low-power revision: 46.13 mW before the spare cells, goal unchanged (estimates)
[[goal]]
figure = "power_mw"
max = 52.0
