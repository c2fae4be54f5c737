{
  "top": "csv_top",
  "files": [
    "build/eco/src/rtl/csv_pkg.sv",
    "build/eco/src/rtl/csv_clock_gate.sv",
    "build/eco/src/rtl/csv_sector_input.sv",
    "build/eco/src/rtl/csv_mask.sv",
    "build/eco/src/rtl/csv_cluster_former.sv",
    "build/eco/src/rtl/csv_accumulator.sv",
    "build/eco/src/rtl/csv_sector.sv",
    "build/eco/src/rtl/csv_sync.sv",
    "build/eco/src/rtl/csv_reset_sync.sv",
    "build/eco/src/rtl/csv_sram_512x32.sv",
    "build/eco/src/rtl/csv_stub_input.sv",
    "build/eco/src/rtl/csv_map.sv",
    "build/eco/src/rtl/csv_crossbar.sv",
    "build/eco/src/rtl/csv_checker.sv",
    "build/eco/src/rtl/csv_output.sv",
    "build/eco/src/rtl/csv_axi_slave.sv",
    "build/eco/src/rtl/csv_regs.sv",
    "build/eco/src/rtl/csv_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "aclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csv_tb",
    "files": [
      "build/eco/src/tb/csv_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=config +cases=build/eco/src/tests/cases",
      "+test=map +verilator+rand+reset+2 +verilator+seed+3 +cases=build/eco/src/tests/cases",
      "+test=neighbour +cases=build/eco/src/tests/cases",
      "+test=clusters +cases=build/eco/src/tests/cases",
      "+test=phase +cases=build/eco/src/tests/cases",
      "+test=resets +cases=build/eco/src/tests/cases",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+1 +cases=build/eco/src/tests/cases",
      "+test=resets +test_mode=1 +cases=build/eco/src/tests/cases",
      "+test=cuts +verilator+rand+reset+2 +verilator+seed+2 +cases=build/eco/src/tests/cases",
      "+test=axi +cases=build/eco/src/tests/cases",
      "+test=halves +verilator+rand+reset+2 +verilator+seed+4 +cases=build/eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/csv_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "csv_sector"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/csv_top_eco/config.mk",
    "sdc": [
      "constraints/csv_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
