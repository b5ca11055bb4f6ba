{
  "top": "dfr_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/lane_input.sv",
    "rtl/lane_framer.sv",
    "rtl/deskew_write.sv",
    "rtl/deskew_buffer.sv",
    "rtl/deskew_read.sv",
    "rtl/otu4_descrambler.sv",
    "rtl/fec_port.sv",
    "rtl/otu4_overhead.sv",
    "rtl/slot_labeller.sv",
    "rtl/gmp_decision.sv",
    "rtl/payload_compactor.sv",
    "rtl/tributary_accumulator.sv",
    "rtl/eb_write.sv",
    "rtl/elastic_buffer.sv",
    "rtl/eb_read.sv",
    "rtl/lo_framer.sv",
    "rtl/gfp_delineator.sv",
    "rtl/context_state.sv",
    "rtl/egress_packer.sv",
    "rtl/apb_bridge.sv",
    "rtl/register_file.sv",
    "rtl/status_counters.sv",
    "rtl/dfr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "dfr_tb",
    "files": ["tb/dfr_model_pkg.sv", "tb/dfr_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lanes",
      "+test=gmp",
      "+test=two_rounds",
      "+test=ring_order",
      "+test=resize",
      "+test=gfp_hunt",
      "+test=short_frames",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dfr_model_pkg.sv",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
