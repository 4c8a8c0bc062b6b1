{
  "top": "swc_port",
  "files": [
    "rtl/swc_pkg.sv",
    "rtl/swc_crc32_pkg.sv",
    "rtl/swc_rx_pkg.sv",
    "rtl/swc_dec_merge.sv",
    "rtl/swc_port_regs.sv",
    "rtl/swc_reset_sync.sv",
    "rtl/swc_sync.sv",
    "rtl/swc_async_fifo.sv",
    "rtl/swc_fifo_reset.sv",
    "rtl/swc_crc.sv",
    "rtl/swc_parser.sv",
    "rtl/swc_ingress.sv",
    "rtl/swc_rx_decoder.sv",
    "rtl/swc_rx_path.sv",
    "rtl/swc_sram_2p256x32.sv",
    "rtl/swc_desc_queue.sv",
    "rtl/swc_egress.sv",
    "rtl/swc_prefetch.sv",
    "rtl/swc_stomp.sv",
    "rtl/swc_tx_encoder.sv",
    "rtl/swc_tx_frame_count.sv",
    "rtl/swc_tx_path.sv",
    "rtl/swc_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "rx_clk",
      "period_ns": 12.798,
      "target_ns": 12.798
    },
    {
      "port": "tx_clk",
      "period_ns": 12.798,
      "target_ns": 12.798
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "swc_tb",
    "files": [
      "rtl/swc_ahb.sv",
      "rtl/swc_bank_xbar.sv",
      "rtl/swc_core_regs.sv",
      "rtl/swc_lookup.sv",
      "rtl/swc_seg_dec_queue.sv",
      "rtl/swc_seg_free_list.sv",
      "rtl/swc_seg_link_read.sv",
      "rtl/swc_seg_manager.sv",
      "rtl/swc_seg_refcount.sv",
      "rtl/swc_sram_1p512x64.sv",
      "rtl/swc_sram_2p512x16.sv",
      "rtl/swc_top_arbiter.sv",
      "rtl/swc_top_reset.sv",
      "rtl/swc_core.sv",
      "model/swc_model_pkg.sv",
      "tb/swc_tb_pkg.sv",
      "tb/swc_tb_clock.sv",
      "tb/swc_tb_rx_driver.sv",
      "tb/swc_tb_tx_monitor.sv",
      "tb/swc_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_rx",
      "+test=reset_tx",
      "+test=reset_ahb",
      "+test=crc_stomp",
      "+test=flood",
      "+test=exhaust",
      "+test=ahb",
      "+test=back_to_back",
      "+test=broadcast_free",
      "+test=unplug"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/swc_port/config.mk",
    "sdc": [
      "constraints/swc_port.func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
