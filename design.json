{
  "top": "matelasse",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_128x64.sv",
    "rtl/regfile_32x46.sv",
    "rtl/register_port.sv",
    "rtl/control_registers.sv",
    "rtl/table_access.sv",
    "rtl/hop_sequencer.sv",
    "rtl/cordic.sv",
    "rtl/coefficient_engine.sv",
    "rtl/input_port.sv",
    "rtl/sample_history.sv",
    "rtl/tap_lane.sv",
    "rtl/antenna_combiner.sv",
    "rtl/matelasse.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "matelasse_tb",
    "files": [
      "macros/fakeram7_256x32.sv",
      "macros/fakeram7_128x64.sv",
      "macros/fakeregfile_32x46.sv",
      "model/matelasse_model.sv",
      "tb/matelasse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=delays",
      "+test=swaps",
      "+test=arith",
      "+test=registers",
      "+test=samples",
      "+test=saturation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/matelasse_model.sv",
  "macros": ["fakeram7_256x32", "fakeram7_128x64", "fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/matelasse_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
