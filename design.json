{
  "top": "scatter_engine",
  "files": [
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/async_fifo.sv",
    "rtl/list_ram.sv",
    "rtl/counter_ram.sv",
    "rtl/rank_ram.sv",
    "rtl/queue_ram.sv",
    "rtl/host_interface.sv",
    "rtl/command_decoder.sv",
    "rtl/counter_bank.sv",
    "rtl/counter_unit.sv",
    "rtl/resend_unit.sv",
    "rtl/list_scheduler.sv",
    "rtl/payload_table.sv",
    "rtl/lane_crossbar.sv",
    "rtl/expansion_lane.sv",
    "rtl/queue_bank.sv",
    "rtl/header_queue.sv",
    "rtl/scatter_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.1628, "target_ns": 1.1628},
    {"port": "host_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "host_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "scatter_engine_tb",
    "files": ["tb/scatter_engine_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=expansion",
      "+test=rounds",
      "+test=fences,fence_rate",
      "+test=resend,nack_reserved",
      "+test=commands",
      "+test=counters,counter_rate",
      "+test=core_reset",
      "+test=host_reset",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=protocol"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": ["fakeram_256x128", "fakeram7_128x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/scatter_engine/setup.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_headers_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Hardware Acceleration of Barrier Communication for Large Scale Parallel Computer"]}
}
