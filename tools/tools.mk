# Tool command lines, included by the Makefile

THREADS ?= 8
KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# Synthesis: output folder, constraints, SRAM Liberty folder, RTL files
SYNTHESIZE = gatesyn tools/synth.tcl

# Synthesis onto chosen cell families alone, for a metal-only ECO: output folder, SRAM Liberty folder, families,
# RTL files
SYNTHESIZE_SPARES = gatesyn tools/eco_synth.tcl

# Reference for the equivalence check: output file, RTL files
define REFERENCE
gatesyn ref --top acq --threads $(THREADS) \
  --lib $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib \
  --lib $(SRAM_LIB_DIR)/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
  --lib $(SRAM_LIB_DIR)/sky130_sram_1kbyte_1rw1r_32x256_8.lib \
  --remove-port scan_out -o
endef

# Equivalence check of a job file, run in its own folder
EQUIVALENCE = eqcheck --config
EQUIVALENCE_JOB = python3 tools/eqcheck_job.py --budget 900

# Layout stage: log file, then the stage's script
RUN_LAYOUT = laypnr -exit -no_init -no_splash -threads $(THREADS) -log

# Simulation of the bench: file list, then plusargs
SIMULATE = poppy sim --top acq_tb -DFUNCTIONAL -DUNIT_DELAY= --threads 4 -f

# Four-state simulation of a small bench; the scripts add the top and a file list
SIMULATE_FOUR_STATE = poppy sim -DFUNCTIONAL -DUNIT_DELAY= --threads 4

# Gate-level run of the bench with the SRAM clock pin monitor; the script adds the top, a file list and plusargs
SIMULATE_GATES = poppy sim -DFUNCTIONAL -DUNIT_DELAY= --threads 1

# Gate-level bench in the simulator's Verilator mode, tracing activity as SAIF: build folder, then top and files
VERILATE_POWER = poppy verilate --cc --exe --build --timing --trace-saif --trace-underscore -DFUNCTIONAL -DUNIT_DELAY= \
  -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -j 4 --build-jobs 4 -Mdir

# Run-time options of that bench: a seeded random start state
POWER_RUN_ARGS = +verilator+seed+1 +verilator+rand+reset+2
