{
  "top": "hydraulic_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/table_memory.sv",
    "rtl/multiplier.sv",
    "rtl/rsqrt_seed.sv",
    "rtl/recip_seed.sv",
    "rtl/rsqrt_unit.sv",
    "rtl/recip_unit.sv",
    "rtl/apb_bridge.sv",
    "rtl/table_access.sv",
    "rtl/config_tables.sv",
    "rtl/pressure_file.sv",
    "rtl/property_unit.sv",
    "rtl/orifice_pipe.sv",
    "rtl/volume_unit.sv",
    "rtl/needle_unit.sv",
    "rtl/pump_unit.sv",
    "rtl/output_stage.sv",
    "rtl/frame_sequencer.sv",
    "rtl/hydraulic_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hydraulic_engine_tb",
    "files": [
      "tb/hydraulic_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=tests/cases/workload.hex +seed=1",
      "+test=apb_tables +case=tests/cases/workload.hex +seed=2",
      "+test=reset_core +case=tests/cases/workload.hex +seed=3",
      "+test=reset_apb +case=tests/cases/workload.hex +seed=4",
      "+test=reset_both +case=tests/cases/workload.hex +seed=5",
      "+test=backpressure +case=tests/cases/workload.hex +seed=6",
      "+test=contacts +case=tests/cases/contacts.hex +seed=7",
      "+test=saturation +case=tests/cases/saturation.hex +seed=8",
      "+test=grid_edges +case=tests/cases/grid_edges.hex +seed=9",
      "+test=stiff +case=tests/cases/stiff.hex +seed=10",
      "+test=pump_stroke +case=tests/cases/pump_stroke.hex +seed=11 +case2=tests/cases/cam_wrap_fast.hex +case3=tests/cases/cam_wrap_slow.hex",
      "+test=orifice_modes +case=tests/cases/orifice_modes.hex +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hydraulic_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 80
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
