{
  "top": "chert_zsa",
  "files": [
    "rtl/zsa_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/channel/*.sv",
    "rtl/header/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "chert_zsa_tb",
    "files": [
      "tb/zsa_tb_pkg.sv",
      "tb/zsa_tb_scoreboard_pkg.sv",
      "tb/zsa_tb_l2.sv",
      "tb/zsa_tb_axi_monitor.sv",
      "tb/zsa_tb_links.sv",
      "tb/zsa_tb_reg_master.sv",
      "tb/chert_zsa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/block_forms.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=header_hit",
      "+test=forms",
      "+test=order",
      "+test=downlink,slots",
      "+test=evict,hazards",
      "+test=uplink,write_queue",
      "+test=core_reset,reg_core_reset",
      "+test=reg_reset,reg_port_reset",
      "+test=errors",
      "+test=descriptor",
      "+test=flush"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/zsa_ref.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "zsa_channel",
    "zsa_header"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chert_zsa/config.mk",
    "sdc": [
      "constraints/chert_zsa.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bin_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
