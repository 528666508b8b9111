{
  "top": "ascidian",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/lane.sv",
    "rtl/neighbour.sv",
    "rtl/ingest.sv",
    "rtl/sorter.sv",
    "rtl/config_ring.sv",
    "rtl/expander.sv",
    "rtl/reduction.sv",
    "rtl/output_unit.sv",
    "rtl/ascidian.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "clk_ring", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_ring_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "ascidian_tb",
    "files": ["tb/ascidian_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=limits",
      "+test=worst",
      "+test=queue_full",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=short_frames"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ascidian_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/ascidian/settings.tcl", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
