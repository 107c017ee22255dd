{
  "top": "texture_cache",
  "files": [
    "rtl/lib/sync_2ff.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_256x128.sv",
    "rtl/lib/sram_64x28.sv",
    "rtl/lib/sram_64x21.sv",
    "rtl/bank/bc_decode_half.sv",
    "rtl/bank/bank_lookup.sv",
    "rtl/bank/miss_table.sv",
    "rtl/bank/waiter_list.sv",
    "rtl/bank/fill_return.sv",
    "rtl/bank/data_path.sv",
    "rtl/bank/texture_bank.sv",
    "rtl/top/reset_sync.sv",
    "rtl/top/sm_station.sv",
    "rtl/top/crossbar_hub.sv",
    "rtl/top/bank_station.sv",
    "rtl/top/l2_port.sv",
    "rtl/top/apb_regs.sv",
    "rtl/top/core_regs.sv",
    "rtl/top/texture_cache.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    },
    {
      "port": "apb_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "texture_cache_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/bc_reference_pkg.sv",
      "tb/tb_apb_master.sv",
      "tb/tb_l1_model.sv",
      "tb/tb_l2_model.sv",
      "tb/tb_scoreboard.sv",
      "tb/texture_cache_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=formats",
      "+test=cold",
      "+test=merge",
      "+test=invalidate",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=illegal",
      "+test=rules",
      "+test=starve",
      "+test=replacement"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram7_64x21",
    "texture_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/texture_cache.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
