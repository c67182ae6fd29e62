{
  "top": "link_port",
  "files": [
    "rtl/common/router_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_1r1w_128x64.sv",
    "rtl/common/sram_1r1w_64x64.sv",
    "rtl/link_port/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.052,
      "target_ns": 1.052
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "torus_router_tb",
    "files": [
      "rtl/common/clock_buffer.sv",
      "rtl/common/clock_mux.sv",
      "rtl/common/reset_sync.sv",
      "rtl/common/sync_2ff.sv",
      "rtl/torus_router/*.sv",
      "tb/bench_pkg.sv",
      "tb/link_partner.sv",
      "tb/host_port.sv",
      "tb/torus_router_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_port_xp",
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
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/link_port/settings.tcl",
    "sdc": [
      "constraints/link_port_950_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
