{
  "top": "panaro_l1d",
  "files": [
    "rtl/l1d_pkg.sv",
    "rtl/l1d_sync.sv",
    "rtl/l1d_clock_gate.sv",
    "rtl/l1d_sram_data.sv",
    "rtl/l1d_sram_tag.sv",
    "rtl/l1d_sram_pn.sv",
    "rtl/l1d_dtlb.sv",
    "rtl/l1d_plru.sv",
    "rtl/l1d_reg_port.sv",
    "rtl/l1d_tag_check.sv",
    "rtl/l1d_way_select.sv",
    "rtl/l1d_store_merge.sv",
    "rtl/l1d_pn_cache.sv",
    "rtl/l1d_l2_port.sv",
    "rtl/l1d_tlb_port.sv",
    "rtl/l1d_array_ctrl.sv",
    "rtl/panaro_l1d.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "core_por_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "panaro_l1d_tb",
    "files": [
      "sim/fakeram_256x128.sv",
      "sim/fakeram7_64x28.sv",
      "sim/fakeram7_64x256.sv",
      "model/l1d_ref_pkg.sv",
      "tb/panaro_l1d_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2 +mix=stores",
      "+test=random +seed=3 +mix=snoops",
      "+test=random +seed=4 +mix=pages",
      "+test=order",
      "+test=coherence",
      "+test=translation,walk",
      "+test=reset_core,reset_pulse",
      "+test=reset_reg,latency",
      "+test=flush",
      "+test=replacement"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/l1d_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/panaro_l1d_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_load_bytes_per_cycle",
    "claimed": 16.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Don't use the page number, but a pointer to it",
      "Cache design with path balancing, table skewing and indirect tags"
    ]
  }
}