{
  "top": "acq",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq.sv",
    "rtl/acq_capture.sv",
    "rtl/acq_capture_packer.sv",
    "rtl/acq_carrier_nco.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_code_gen.sv",
    "rtl/acq_cordic.sv",
    "rtl/acq_dump.sv",
    "rtl/acq_gold_jump.sv",
    "rtl/acq_lane.sv",
    "rtl/acq_lane_accum.sv",
    "rtl/acq_lane_wipeoff.sv",
    "rtl/acq_link.sv",
    "rtl/acq_prop.sv",
    "rtl/acq_replay.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_rsd_out.sv",
    "rtl/acq_seq.sv",
    "rtl/acq_squarer.sv",
    "rtl/acq_sram_256x32.sv",
    "rtl/acq_sram_512x32.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_wake.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "smp_clk",
      "period_ns": 244.379,
      "target_ns": 244.379
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_tb",
    "files": [
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=full_table",
      "+test=strobes",
      "+test=link",
      "+test=link_abort",
      "+test=core_reset",
      "+test=sample_reset",
      "+test=sample_stop",
      "+test=wake",
      "+test=phases",
      "+test=flip",
      "+test=saturate"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/acq_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/acq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
