{
  "top": "bmm",
  "files": [
    "rtl/bmm_pkg.sv",
    "rtl/bmm_array.sv",
    "rtl/bmm_clamp.sv",
    "rtl/bmm_clock_gate.sv",
    "rtl/bmm_mbist.sv",
    "rtl/bmm_misr.sv",
    "rtl/bmm_power.sv",
    "rtl/bmm_regs.sv",
    "rtl/bmm_request_receiver.sv",
    "rtl/bmm_request_sender.sv",
    "rtl/bmm_sequencer.sv",
    "rtl/bmm_sram.sv",
    "rtl/bmm_staging.sv",
    "rtl/bmm_store.sv",
    "rtl/bmm_sync.sv",
    "rtl/bmm_tile.sv",
    "rtl/bmm_tree.sv",
    "rtl/bmm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "presetn", "active": "low", "sync": true}],
  "bench": {
    "top": "bmm_tb",
    "files": ["tb/models/fakeram_256x64.v", "tb/bmm_regulator.sv", "tb/bmm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=loads", "+test=window", "+test=collisions", "+test=power", "+test=bist", "+test=resets"]
  },
  "spec": "doc/spec.rst",
  "model": "model/bmm_model.py",
  "macros": ["fakeram_256x64", "bmm_tile"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/bmm.sdc"]},
  "goal": {"figure": "throughput_gbps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
