{
  "top": "prf_tile",
  "files": [
    "build/r96/src/rtl/prf_clock_gate.sv",
    "build/r96/src/rtl/prf_tile_group.sv",
    "build/r96/src/rtl/prf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": null,
  "bench": {
    "top": "prf_tb",
    "instance": "dut.u_tile_0",
    "files": [
      "build/r96/src/rtl/prf_sync.sv",
      "build/r96/src/rtl/prf_issue.sv",
      "build/r96/src/rtl/prf_bypass_select.sv",
      "build/r96/src/rtl/prf_write_control.sv",
      "build/r96/src/rtl/prf_tag_bank.sv",
      "build/r96/src/rtl/prf_gate_control.sv",
      "build/r96/src/rtl/prf_idle_counters.sv",
      "build/r96/src/rtl/prf_snapshot_core.sv",
      "build/r96/src/rtl/prf_ahb_slave.sv",
      "build/r96/src/rtl/prf_top.sv",
      "build/r96/src/tb/prf_tb*.sv"
    ],
    "inc": [],
    "data": null,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=half +seed=1",
      "+test=idle +seed=1",
      "+test=hazards +seed=1 +late_inputs",
      "+test=first_access +seed=1 +late_inputs",
      "+test=core_reset +seed=1",
      "+test=fabric_reset +seed=1 +fab_phase_ps=400",
      "+test=fabric_reset +seed=2 +fab_phase_ps=1700",
      "+test=ahb +seed=1 +fab_phase_ps=0",
      "+test=ahb +seed=2 +fab_phase_ps=1130",
      "+test=random +seed=1 +fab_phase_ps=600 +late_inputs",
      "+test=random +seed=2 +fab_phase_ps=2100 +late_inputs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/r96/src/model/prf_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/prf_tile_spare/config.mk",
    "sdc": [
      "constraints/prf_tile_r96_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
