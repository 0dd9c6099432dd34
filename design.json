{
  "top": "ibcref",
  "files": [
    "rtl/ibcref_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_pool.sv",
    "rtl/sram_index.sv",
    "rtl/sram_palette.sv",
    "rtl/ibcref.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_recon", "period_ns": 1.333, "target_ns": 1.333}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_recon_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ibcref_tb",
    "files": ["tb/ibcref_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "model/ibcref_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_64x64", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "mk/flow.mk", "sdc": ["constraints/ibcref_func.sdc"]},
  "goal": {"figure": "bench_fetch_latency", "claimed": 15},
  "lineage": {"kind": "own", "documents": []}
}
