{
  "top": "cfe_reader",
  "files": [
    "rtl/cfe_pkg.sv",
    "rtl/cfe_clock_gate.sv",
    "rtl/cfe_reader.sv",
    "rtl/cfe_reader_arbiter.sv",
    "rtl/cfe_reader_buffer.sv",
    "rtl/cfe_reader_config.sv",
    "rtl/cfe_reader_lane.sv",
    "rtl/cfe_reader_map.sv",
    "rtl/cfe_reader_marker.sv",
    "rtl/cfe_reader_output.sv",
    "rtl/cfe_reader_subscriber.sv",
    "rtl/cfe_sram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cfe_tb",
    "files": [
      "rtl/cfe_log.sv",
      "rtl/cfe_log_arbiter.sv",
      "rtl/cfe_log_clear.sv",
      "rtl/cfe_log_control.sv",
      "rtl/cfe_log_header.sv",
      "rtl/cfe_log_queue.sv",
      "rtl/cfe_log_slice.sv",
      "rtl/cfe_log_table.sv",
      "rtl/cfe_sram_256x32.sv",
      "rtl/cfe_sram_256x64.sv",
      "rtl/cfe_sync.sv",
      "rtl/cfe_top.sv",
      "model/cfe_model_pkg.sv",
      "tb/cfe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bypass,output_skip,output_hold",
      "+test=at_head,skip_rate",
      "+test=lane_marker,output_rate,marker_wrap",
      "+test=lap",
      "+test=clear_race",
      "+test=config",
      "+test=credit",
      "+test=reset,shift_start",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "instance": "dut.u_reader0"
  },
  "spec": "doc/spec.rst",
  "model": "model/cfe_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cfe_reader.cfg.tcl",
    "sdc": [
      "eco/constraints/cfe_reader.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
