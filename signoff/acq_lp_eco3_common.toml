# Bowfell-ACQ, level acq, release 2.3: what the configuration shares with the others, with release 2.2's functional
# constraints and SRAM models read from its own copy, which reads its own reset exceptions

# functional mode, scan and test off, the core reset timed through the clears
[[mode]]
name = "func"
sdc = ["$build/lp_eco3/src/constraints/acq_func.sdc"]

# scan shift, both clocks at 20 ns
[[mode]]
name = "shift"
sdc = ["constraints/acq_shift.sdc"]

# release 2.2's SRAM models, which also watch the port selects and corrupt a word on an unknown control, and the
# abstracts with antenna values that make builds
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["$build/lp_eco3/src/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "$build/sram_lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["$build/lp_eco3/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "$build/sram_lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# the SRAM views ask 0.04 ns of slew at these pins, which no cell meets
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM views set a 0.04 ns slew limit, the end of their own tables, that no standard cell can drive; sign-off holds them to the SDC's 1.5 ns, and the layout flow to the 0.5 ns that the run-time views' library default gives"

# sample domain to core
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.u_packer.count[31]", "u_capture.u_packer.gray_low"]
reason = "Gray sample count, one bit changes a sample; its top bit is the binary count's own top bit, so that register crosses as it is"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.u_packer.word_toggle"]
reason = "word toggle, one change for each packed word"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.u_packer.busy"]
reason = "packer idle report of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_capture.u_packer.alive"]
reason = "sample-domain reset flag"

[[crossing]]
scheme = "qualified"
from = ["u_capture.u_packer.word", "u_capture.u_packer.start_count"]
reason = "held data, stable for eight sample periods; the core's clock gate opens only after the synchronized word toggle"

# core to sample domain
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.request"]
reason = "capture request of the four-phase handshake"

# reset ports
[[crossing]]
scheme = "reset"
from = ["rst_n", "smp_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "smp_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers so that the ports hold every flop in reset or release it"

# activity for power from the bench's sustained workload
[power]
workload = "test=workload"
