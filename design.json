{
  "top": "ibcref",
  "files": [
    "rtl/ibcref_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_pool.sv",
    "rtl/sram_index.sv",
    "rtl/sram_palette.sv",
    "rtl/allocator.sv",
    "rtl/compressor.sv",
    "rtl/crop.sv",
    "rtl/decoder.sv",
    "rtl/fetch_accept.sv",
    "rtl/fetch_accept_lookup.sv",
    "rtl/index_store.sv",
    "rtl/lane.sv",
    "rtl/lane_shifter.sv",
    "rtl/packet_decode.sv",
    "rtl/palette_store.sv",
    "rtl/pool_bank.sv",
    "rtl/reset_control.sv",
    "rtl/stream_in.sv",
    "rtl/ibcref.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_recon",
      "period_ns": 1.333,
      "target_ns": 1.333
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_recon_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ibcref_tb",
    "files": [
      "tb/ibcref_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=align +seed=2",
      "+test=hazard +seed=3",
      "+test=eviction +seed=4",
      "+test=picture +seed=5",
      "+test=palette +seed=6",
      "+test=stream +seed=7",
      "+test=sequence +seed=8",
      "+test=reset_recon +seed=9",
      "+test=reset_core +seed=10",
      "+test=reset_both +seed=11"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ibcref_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/ibcref_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fetch_latency",
    "claimed": 15
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
