{
  "top": "tenerife_seg",
  "files": [
    "rtl/seg_sync2.sv",
    "rtl/seg_reset_sync.sv",
    "rtl/seg_clock_mux.sv",
    "rtl/seg_clock_gate.sv",
    "rtl/seg_sram_2048x39.sv",
    "rtl/seg_sram_256x32.sv",
    "rtl/seg_sram_256x64.sv",
    "rtl/seg_apb_bridge.sv",
    "rtl/seg_constant_word.sv",
    "rtl/seg_registers.sv",
    "rtl/seg_frame_control.sv",
    "rtl/seg_multiplier.sv",
    "rtl/seg_ground_lane.sv",
    "rtl/seg_ground_lanes.sv",
    "rtl/seg_ingest.sv",
    "rtl/seg_carry_save_tree.sv",
    "rtl/seg_range_product.sv",
    "rtl/seg_neighbour_tester.sv",
    "rtl/seg_push_buffer.sv",
    "rtl/seg_propagation_loop.sv",
    "rtl/seg_seed_scanner.sv",
    "rtl/seg_bank_port.sv",
    "rtl/seg_cluster_accumulator.sv",
    "rtl/seg_cluster_control.sv",
    "rtl/seg_cluster.sv",
    "rtl/seg_output.sv",
    "rtl/tenerife_seg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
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
    "top": "tenerife_seg_tb",
    "files": [
      "tb/tenerife_seg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ground",
      "+test=stalls +seed=1",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=overflow",
      "+test=labels",
      "+test=budget",
      "+test=hazard",
      "+test=sof"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/tenerife_seg.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x32",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/block/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
