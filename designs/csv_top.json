{
  "top": "csv_top",
  "files": [
    "rtl/csv_pkg.sv",
    "rtl/csv_clock_gate.sv",
    "rtl/csv_sector_input.sv",
    "rtl/csv_mask.sv",
    "rtl/csv_cluster_former.sv",
    "rtl/csv_accumulator.sv",
    "rtl/csv_sector.sv",
    "rtl/csv_sync.sv",
    "rtl/csv_reset_sync.sv",
    "rtl/csv_sram_512x32.sv",
    "rtl/csv_stub_input.sv",
    "rtl/csv_map.sv",
    "rtl/csv_crossbar.sv",
    "rtl/csv_checker.sv",
    "rtl/csv_output.sv",
    "rtl/csv_axi_slave.sv",
    "rtl/csv_regs.sv",
    "rtl/csv_top.sv"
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
      "tb/csv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=map +verilator+rand+reset+2 +verilator+seed+3",
      "+test=neighbour",
      "+test=clusters",
      "+test=phase",
      "+test=resets",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+1",
      "+test=resets +test_mode=1",
      "+test=cuts +verilator+rand+reset+2 +verilator+seed+2",
      "+test=axi",
      "+test=ordering"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/csv_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "csv_sector"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/csv_top/config.mk",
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