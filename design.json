{
  "top": "ruhr_det",
  "files": [
    "rtl/bus_station.sv",
    "rtl/clock_gate.sv",
    "rtl/cmac.sv",
    "rtl/config_crossing.sv",
    "rtl/control_plane.sv",
    "rtl/error_crossing.sv",
    "rtl/flag_station.sv",
    "rtl/input_unit.sv",
    "rtl/item_fifo.sv",
    "rtl/node.sv",
    "rtl/node_banks.sv",
    "rtl/output_reader.sv",
    "rtl/output_unit.sv",
    "rtl/pass_station.sv",
    "rtl/pivot_scaler.sv",
    "rtl/pivot_unit.sv",
    "rtl/reciprocal_multiplier.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/round_source.sv",
    "rtl/rsqrt_unit.sv",
    "rtl/ruhr_det.sv",
    "rtl/sequencer.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_factor.sv",
    "rtl/sram_gram.sv",
    "rtl/sram_vector.sv",
    "rtl/sync_2ff.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "ruhr_det_tb",
    "files": ["tb/stream_source.sv", "tb/ruhr_det_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=stalls",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=idle_reset",
      "+test=framing",
      "+test=pivot",
      "+test=registers",
      "+test=exponents",
      "+test=descriptors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ruhr_det_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/flow.sdc"]},
  "goal": {"figure": "bench_rb_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
