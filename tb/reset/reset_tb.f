rtl/tsdf_pkg.sv
rtl/clock_gate.sv
rtl/depth_bank.sv
rtl/depth_cfg.sv
rtl/depth_load.sv
rtl/depth_match.sv
rtl/depth_req.sv
rtl/depth_pick.sv
rtl/depth_ret.sv
rtl/depth_tile.sv
rtl/lane_cfg.sv
rtl/lane_ctrl.sv
rtl/lane_fifo.sv
rtl/lane_pair.sv
rtl/lane_setup.sv
rtl/reset_sync.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/top_bi_io.sv
rtl/top_bo_io.sv
rtl/top_cfg.sv
rtl/top_counter.sv
rtl/top_csr.sv
rtl/top_di_io.sv
rtl/top_dispatch.sv
rtl/top_drain.sv
rtl/top_gearbox.sv
rtl/top_merge.sv
rtl/top_rst.sv
rtl/top_station.sv
rtl/tsdf_depth.sv
rtl/tsdf_lane.sv
rtl/tsdf_top.sv
rtl/voxel_mul.sv
rtl/voxel_order.sv
rtl/voxel_pipe.sv
rtl/voxel_project.sv
rtl/voxel_queue.sv
rtl/voxel_recip.sv
rtl/voxel_update.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
tb/models/icg_asap7.sv
tb/reset/reset_tb.sv
