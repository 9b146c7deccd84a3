{
  "top": "frx_lane",
  "files": [
    "rtl/common/frx_clock_gate.v",
    "rtl/common/frx_pipe.v",
    "rtl/common/frx_sram_128x64.v",
    "rtl/common/frx_sram_256x64.v",
    "rtl/common/frx_sync.v",
    "rtl/lane/frx_block_buffer.v",
    "rtl/lane/frx_buffer_read.v",
    "rtl/lane/frx_buffer_write.v",
    "rtl/lane/frx_chien.v",
    "rtl/lane/frx_correction_table.v",
    "rtl/lane/frx_decoder.v",
    "rtl/lane/frx_descrambler.v",
    "rtl/lane/frx_gf_mul.v",
    "rtl/lane/frx_gf_mul_const.v",
    "rtl/lane/frx_gf_square.v",
    "rtl/lane/frx_lane.v",
    "rtl/lane/frx_lane_input.v",
    "rtl/lane/frx_lane_map.v",
    "rtl/lane/frx_lane_regs.v",
    "rtl/lane/frx_solver.v",
    "rtl/lane/frx_syndrome.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_char",
      "period_ns": 0.9,
      "target_ns": 0.9
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "frx_tb",
    "files": [
      "rtl/top/frx_aligner.v",
      "rtl/top/frx_apb_bridge.v",
      "rtl/top/frx_capture.v",
      "rtl/top/frx_comparator.v",
      "rtl/top/frx_event_counter.v",
      "rtl/top/frx_frame_map.v",
      "rtl/top/frx_pattern_table.v",
      "rtl/top/frx_rebuild.v",
      "rtl/top/frx_refgen.v",
      "rtl/top/frx_regbus.v",
      "rtl/top/frx_reset.v",
      "rtl/top/frx_top.v",
      "rtl/top/frx_top_regs.v",
      "rtl/top/frx_trigger.v",
      "tb/frx_link.sv",
      "tb/frx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=correction",
      "+test=skew",
      "+test=holes",
      "+test=realign",
      "+test=tables_maps",
      "+test=capture",
      "+test=video",
      "+test=latency",
      "+test=resets",
      "+test=model_case",
      "+test=triggers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lane.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/frx_lane.tcl",
    "sdc": [
      "constraints/frx_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
