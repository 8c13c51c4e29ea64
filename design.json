{
  "top": "faujasite",
  "files": [
    "rtl/faujasite_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_control.sv",
    "rtl/mbist_collar.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/pixel_distributor.sv",
    "rtl/line_buffer.sv",
    "rtl/predictor.sv",
    "rtl/decision_sequencer.sv",
    "rtl/model_table.sv",
    "rtl/bitplane_model.sv",
    "rtl/mixer.sv",
    "rtl/arithmetic_coder.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane.sv",
    "rtl/output_merger.sv",
    "rtl/register_port.sv",
    "rtl/register_block.sv",
    "rtl/mbist_controller.sv",
    "rtl/faujasite.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.75,
      "target_ns": 7.75
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    }
  ],
  "bench": {
    "top": "faujasite_tb",
    "files": [
      "tb/faujasite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shift +seed=1",
      "+test=bist",
      "+test=resets +seed=1",
      "+test=registers +seed=2",
      "+test=stalls +seed=3",
      "+test=errors",
      "+test=frames",
      "+test=long_stall",
      "+test=carry",
      "+test=flushruns",
      "+test=overrun"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/faujasite_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
