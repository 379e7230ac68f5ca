{
 "top": "haramosh",
 "files": [
  "rtl/haramosh_pkg.sv",
  "rtl/add_if.sv",
  "rtl/add_if_fifo.sv",
  "rtl/clk_gate.sv",
  "rtl/clk_mux.sv",
  "rtl/clk_rst.sv",
  "rtl/cnt_ctrl.sv",
  "rtl/ds1_pack.sv",
  "rtl/ds1_pack_queue.sv",
  "rtl/ds2_demux.sv",
  "rtl/ds3_framer.sv",
  "rtl/ds3_rx.sv",
  "rtl/es_ctrl.sv",
  "rtl/haramosh.sv",
  "rtl/haramosh_core.sv",
  "rtl/mbist_compare.sv",
  "rtl/mbist_ctrl.sv",
  "rtl/mbist_march.sv",
  "rtl/pad_in.sv",
  "rtl/pad_iovdd.sv",
  "rtl/pad_iovss.sv",
  "rtl/pad_out.sv",
  "rtl/pad_vdd.sv",
  "rtl/pad_vss.sv",
  "rtl/regs.sv",
  "rtl/rst_sync.sv",
  "rtl/smoother.sv",
  "rtl/smoother_queue.sv",
  "rtl/smoother_update.sv",
  "rtl/spare_flops.sv",
  "rtl/spi_slave.sv",
  "rtl/sram_cnt.sv",
  "rtl/sram_es.sv",
  "rtl/sram_ph.sv",
  "rtl/sync_2ff.sv",
  "rtl/test_ctrl.sv",
  "rtl/vt_mapper.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 7.142,
   "target_ns": 7.142
  },
  {
   "port": "ds3_rclk0",
   "period_ns": 22.353,
   "target_ns": 22.353
  },
  {
   "port": "ds3_rclk1",
   "period_ns": 22.353,
   "target_ns": 22.353
  },
  {
   "port": "ds3_rclk2",
   "period_ns": 22.353,
   "target_ns": 22.353
  },
  {
   "port": "add_aclk",
   "period_ns": 51.44,
   "target_ns": 51.44
  },
  {
   "port": "spi_sck",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "haramosh_tb",
  "files": [
   "tb/haramosh_tb_pkg.sv",
   "tb/ds3_source.sv",
   "tb/bus_monitor.sv",
   "tb/spi_host.sv",
   "tb/haramosh_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=resets",
   "+test=reset_min +verilator+rand+reset+2",
   "+test=los,ds3_loss",
   "+test=marker,realign,realign_twice,loop +seed=1",
   "+test=mbist",
   "+test=spi,realign,realign_twice,loop +seed=3 +second_edge=7",
   "+test=collide",
   "+test=cross_bus +verilator+rand+reset+2",
   "+test=cross_ds3 +verilator+rand+reset+2",
   "+test=cross_spi +verilator+rand+reset+2",
   "+test=reframe,realign,realign_twice,loop +seed=2 +third_edge=6"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/smoother.py",
 "macros": [
  "RM_IHPSG13_2P_256x16_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_bus_bytes_per_aclk",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}