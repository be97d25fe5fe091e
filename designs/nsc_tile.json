{
  "top": "nsc_tile",
  "files": [
    "rtl/nsc_pkg.sv",
    "rtl/nsc_clock_gate.sv",
    "rtl/nsc_neuron.sv",
    "rtl/nsc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "nsc_core_tb",
    "files": [
      "rtl/nsc_sync.sv",
      "rtl/nsc_reset_sync.sv",
      "rtl/nsc_sched_ram.sv",
      "rtl/nsc_crossbar_ram.sv",
      "rtl/nsc_target_ram.sv",
      "rtl/nsc_spike_in.sv",
      "rtl/nsc_scheduler.sv",
      "rtl/nsc_sequencer.sv",
      "rtl/nsc_crossbar.sv",
      "rtl/nsc_axon_types.sv",
      "rtl/nsc_fire_arbiter.sv",
      "rtl/nsc_spike_out.sv",
      "rtl/nsc_registers.sv",
      "rtl/nsc_access_port.sv",
      "rtl/nsc_ahb_slave.sv",
      "rtl/nsc_core.sv",
      "tb/nsc_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].tile",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=load10",
      "+test=fire_credit",
      "+test=tick_edge",
      "+test=window",
      "+test=backpressure",
      "+test=resets",
      "+test=fabric_reset",
      "+test=access_gap",
      "+test=disabled",
      "+test=tick_load"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nsc_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/nsc_tile/config.mk",
    "sdc": [
      "constraints/nsc_tile_func.sdc",
      "constraints/nsc_tile_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tick_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
