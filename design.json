{
  "top": "lre_top",
  "files": [
    "rtl/lre_pkg.sv",
    "rtl/lre_crc_pkg.sv",
    "rtl/lre_sync.sv",
    "rtl/lre_reset_sync.sv",
    "rtl/lre_clk_gate.sv",
    "rtl/lre_clk_or.sv",
    "rtl/lre_clk_mux2.sv",
    "rtl/lre_clk_mux.sv",
    "rtl/lre_sram_128x64.sv",
    "rtl/lre_sram_256x64.sv",
    "rtl/lre_sram_64x256.sv",
    "rtl/lre_slice.sv",
    "rtl/lre_replay.sv",
    "rtl/lre_walker.sv",
    "rtl/lre_intake.sv",
    "rtl/lre_egress.sv",
    "rtl/lre_regs.sv",
    "rtl/lre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_pll_a",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "clk_pll_b",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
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
      "port": "clk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lre_tb",
    "files": [
      "tb/lre_tb_pkg.sv",
      "tb/lre_tb_clock_check.sv",
      "tb/lre_tb_port_check.sv",
      "tb/lre_tb_host.sv",
      "tb/lre_tb_media.sv",
      "tb/lre_tb_ahb.sv",
      "tb/lre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=read_stream +seed=1",
      "+test=random +seed=1",
      "+test=random_derated +seed=2",
      "+test=hazards +seed=3",
      "+test=conflicts +seed=4",
      "+test=walk_full +seed=5",
      "+test=recovery +seed=6",
      "+test=errors +seed=7",
      "+test=registers +seed=8",
      "+test=resets +seed=9",
      "+test=rate_switch +seed=10"
    ],
    "timescale": "1ns/100fs"
  },
  "spec": "doc/specification.rst",
  "model": "model/lre_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lre_full.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
