{
  "top": "torus_router",
  "files": [
    "rtl/common/router_pkg.sv",
    "rtl/common/clock_buffer.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_1r1w_128x64.sv",
    "rtl/common/sram_1r1w_64x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/link_port/*.sv",
    "rtl/torus_router/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "torus_router_tb",
    "files": [
      "tb/bench_pkg.sv",
      "tb/link_partner.sv",
      "tb/host_port.sv",
      "tb/torus_router_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +pll_config=113",
      "+test=latency +pll_config=113",
      "+test=stream +pll_config=113",
      "+test=adaptive +pll_config=113",
      "+test=dateline +pll_config=113",
      "+test=crc +pll_config=113",
      "+test=restart +pll_config=113",
      "+test=core_reset +pll_config=113",
      "+test=mgmt_reset +pll_config=113",
      "+test=registers +pll_config=113",
      "+test=route_enable +pll_config=113",
      "+test=poison +pll_config=113"
    ]
  },
  "spec": null,
  "model": "tb/bench_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "core_pll",
    "link_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/torus_router/settings.tcl",
    "sdc": [
      "constraints/torus_router_950_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
