{
  "top": "dpt_lane",
  "files": [
    "rtl/dpt_pkg.sv",
    "rtl/dpt_clock_gate.sv",
    "rtl/dpt_sram_512x32.sv",
    "rtl/dpt_lane_input.sv",
    "rtl/dpt_sad_window.sv",
    "rtl/dpt_sad.sv",
    "rtl/dpt_acs.sv",
    "rtl/dpt_track_start.sv",
    "rtl/dpt_backtrack.sv",
    "rtl/dpt_lane.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kiewa_dpt_tb",
    "files": [
      "rtl/dpt_sync.sv",
      "rtl/dpt_reset_sync.sv",
      "rtl/dpt_handshake.sv",
      "rtl/dpt_clock_mux.sv",
      "rtl/dpt_input_split.sv",
      "rtl/dpt_subsample_fit.sv",
      "rtl/dpt_reorder.sv",
      "rtl/dpt_strain.sv",
      "rtl/dpt_output.sv",
      "rtl/dpt_ring_node.sv",
      "rtl/kiewa_dpt.sv",
      "model/dpt_model.sv",
      "tb/kiewa_dpt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_sweep +transfer=config",
      "+test=reset_sweep +transfer=status",
      "+test=config",
      "+test=edges",
      "+test=framing",
      "+test=tail",
      "+test=ring"
    ]
  },
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dpt_lane.func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/dpt_model.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}