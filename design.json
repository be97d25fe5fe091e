{
  "top": "nsc_core",
  "files": [
    "rtl/nsc_pkg.sv",
    "rtl/nsc_clock_gate.sv",
    "rtl/nsc_sync.sv",
    "rtl/nsc_reset_sync.sv",
    "rtl/nsc_neuron.sv",
    "rtl/nsc_tile.sv",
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
    "rtl/nsc_core.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "fab_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fab_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "nsc_core_tb",
    "files": ["tb/nsc_core_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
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
      "+test=tick_load,reset_clear"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/nsc_model.py",
  "macros": ["fakeregfile_64x64", "fakeram7_256x256", "fakeram7_256x32", "nsc_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/nsc_core/config.mk", "sdc": ["constraints/nsc_core_func.sdc", "constraints/nsc_core_shift.sdc"]},
  "goal": {"figure": "bench_tick_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
