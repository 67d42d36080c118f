{
  "top": "wfc_top",
  "files": [
    "rtl/wfc_sync.v",
    "rtl/wfc_reset_sync.v",
    "rtl/wfc_clock_gate.v",
    "rtl/wfc_clock_mux.v",
    "rtl/wfc_sram_256x64.v",
    "rtl/wfc_sram_256x128.v",
    "rtl/wfc_lane_input.v",
    "rtl/wfc_predictor.v",
    "rtl/wfc_coder.v",
    "rtl/wfc_packer.v",
    "rtl/wfc_page_buffer.v",
    "rtl/wfc_lane_bist.v",
    "rtl/wfc_lane.v",
    "rtl/wfc_timebase.v",
    "rtl/wfc_merge.v",
    "rtl/wfc_out_buffer.v",
    "rtl/wfc_index.v",
    "rtl/wfc_regs.v",
    "rtl/wfc_tap.v",
    "rtl/wfc_bist_ctrl.v",
    "rtl/wfc_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "tck",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wfc_top_tb",
    "files": [
      "tb/wfc_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=waves",
      "+test=backpressure",
      "+test=gaps",
      "+test=resets",
      "+test=regs",
      "+test=lanes",
      "+test=tap",
      "+test=mbist +sram_fault=u_lane1.u_sram1:255:5:1:17,u_lane2.u_sram0:42:63:0,u_bank1:1:77:0:200,u_sram:10:40:0,u_sram:200:3:1",
      "+test=mbist_restart",
      "+test=reg_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/wfc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "wfc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/wfc_top/config.mk",
    "sdc": [
      "constraints/wfc_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gsps",
    "claimed": 4.25
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "CCSDS 123.0-B-2",
      "predictor architecture",
      "entropy coder architecture"
    ]
  }
}
