{
  "top": "bev_mapper",
  "files": [
    "rtl/bev_pkg.sv",
    "rtl/bev_camera_address.sv",
    "rtl/bev_clock_gate.sv",
    "rtl/bev_cordic.sv",
    "rtl/bev_edge_read.sv",
    "rtl/bev_edge_search.sv",
    "rtl/bev_fraction_divider.sv",
    "rtl/bev_mapper.sv",
    "rtl/bev_mapper_csr.sv",
    "rtl/bev_range.sv",
    "rtl/bev_range_sqrt.sv",
    "rtl/bev_weights.sv",
    "rtl/bev_world_position.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "bev_fuser_tb",
    "files": [
      "rtl/bev_bank.sv",
      "rtl/bev_camera_gather.sv",
      "rtl/bev_chain_adder.sv",
      "rtl/bev_fuser.sv",
      "rtl/bev_lane_group.sv",
      "rtl/bev_radar_merge.sv",
      "rtl/bev_reg_block.sv",
      "rtl/bev_reset_stations.sv",
      "rtl/bev_sram_256x128.sv",
      "rtl/bev_sync.sv",
      "model/bev_model_pkg.sv",
      "tb/bev_fuser_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_mapper",
    "plusargs": [
      "+test=workload",
      "+test=wrap",
      "+test=camera",
      "+test=tiles",
      "+test=geometry",
      "+test=flat",
      "+test=registers",
      "+test=reset_clk",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=reset_mix"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bev_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/bev_mapper.tcl",
    "sdc": [
      "constraints/bev_mapper.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
