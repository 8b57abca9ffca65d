{
  "top": "tsdf_depth",
  "files": [
    "rtl/tsdf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/depth_bank.sv",
    "rtl/depth_cfg.sv",
    "rtl/depth_load.sv",
    "rtl/depth_match.sv",
    "rtl/depth_pick.sv",
    "rtl/depth_req.sv",
    "rtl/depth_ret.sv",
    "rtl/depth_tile.sv",
    "rtl/sram_256x128.sv",
    "rtl/tsdf_depth.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tsdf_tb",
    "files": [
      "rtl/lane_cfg.sv",
      "rtl/lane_ctrl.sv",
      "rtl/lane_fifo.sv",
      "rtl/lane_pair.sv",
      "rtl/lane_setup.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_256x64.sv",
      "rtl/top_bi_io.sv",
      "rtl/top_bo_io.sv",
      "rtl/top_cfg.sv",
      "rtl/top_counter.sv",
      "rtl/top_csr.sv",
      "rtl/top_di_io.sv",
      "rtl/top_dispatch.sv",
      "rtl/top_drain.sv",
      "rtl/top_gearbox.sv",
      "rtl/top_merge.sv",
      "rtl/top_rst.sv",
      "rtl/top_station.sv",
      "rtl/tsdf_lane.sv",
      "rtl/tsdf_top.sv",
      "rtl/voxel_mul.sv",
      "rtl/voxel_order.sv",
      "rtl/voxel_pipe.sv",
      "rtl/voxel_project.sv",
      "rtl/voxel_queue.sv",
      "rtl/voxel_recip.sv",
      "rtl/voxel_update.sv",
      "tb/tsdf_tb_pkg.sv",
      "tb/tsdf_tb.sv"
    ],
    "instance": "dut.u_depth",
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/workload_turned"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload +workload=tests/cases/workload_turned",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=frames",
      "+test=window,discard",
      "+test=resets",
      "+test=crossing",
      "+test=axi",
      "+test=range",
      "+test=commits",
      "+test=restart,pairing,commit_reset,lag,flagged_first +max_cycles=300000"
    ],
    "timescale": "1ps/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/voxel.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tsdf_depth/config.mk",
    "sdc": [
      "constraints/tsdf_depth.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_permille",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
