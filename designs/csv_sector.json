{
  "top": "csv_sector",
  "files": [
    "rtl/csv_pkg.sv",
    "rtl/csv_clock_gate.sv",
    "rtl/csv_sector_input.sv",
    "rtl/csv_mask.sv",
    "rtl/csv_cluster_former.sv",
    "rtl/csv_accumulator.sv",
    "rtl/csv_sector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [],
  "bench": {
    "top": "csv_tb",
    "files": [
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
      "rtl/csv_top.sv",
      "tb/csv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_sector0",
    "plusargs": [
      "+test=workload",
      "+test=clusters",
      "+test=config",
      "+test=phase",
      "+test=axi",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/csv_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/csv_sector/config.mk",
    "sdc": [
      "constraints/csv_sector.func.sdc"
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