{
  "top": "swc_core",
  "files": [
    "rtl/swc_pkg.sv",
    "rtl/swc_crc32_pkg.sv",
    "rtl/swc_rx_pkg.sv",
    "rtl/swc_ahb.sv",
    "rtl/swc_async_fifo.sv",
    "rtl/swc_fifo_reset.sv",
    "rtl/swc_bank_xbar.sv",
    "rtl/swc_core_regs.sv",
    "rtl/swc_crc.sv",
    "rtl/swc_dec_merge.sv",
    "rtl/swc_desc_queue.sv",
    "rtl/swc_egress.sv",
    "rtl/swc_ingress.sv",
    "rtl/swc_lookup.sv",
    "rtl/swc_parser.sv",
    "rtl/swc_port.sv",
    "rtl/swc_port_regs.sv",
    "rtl/swc_prefetch.sv",
    "rtl/swc_reset_sync.sv",
    "rtl/swc_rx_decoder.sv",
    "rtl/swc_rx_path.sv",
    "rtl/swc_seg_dec_queue.sv",
    "rtl/swc_seg_free_list.sv",
    "rtl/swc_seg_link_read.sv",
    "rtl/swc_seg_manager.sv",
    "rtl/swc_seg_refcount.sv",
    "rtl/swc_sram_1p512x64.sv",
    "rtl/swc_sram_2p256x32.sv",
    "rtl/swc_sram_2p512x16.sv",
    "rtl/swc_stomp.sv",
    "rtl/swc_sync.sv",
    "rtl/swc_top_arbiter.sv",
    "rtl/swc_top_reset.sv",
    "rtl/swc_tx_encoder.sv",
    "rtl/swc_tx_frame_count.sv",
    "rtl/swc_tx_path.sv",
    "rtl/swc_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "hclk",
      "period_ns": 17.02,
      "target_ns": 17.02
    },
    {
      "port": "rx_clk0",
      "period_ns": 12.798,
      "target_ns": 12.798
    },
    {
      "port": "rx_clk1",
      "period_ns": 12.798,
      "target_ns": 12.798
    },
    {
      "port": "rx_clk2",
      "period_ns": 12.798,
      "target_ns": 12.798
    },
    {
      "port": "rx_clk3",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs0_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs1_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs2_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pcs3_rx_rst_n",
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
      "model/swc_model_pkg.sv",
      "tb/swc_tb_pkg.sv",
      "tb/swc_tb_clock.sv",
      "tb/swc_tb_rx_driver.sv",
      "tb/swc_tb_tx_monitor.sv",
      "tb/swc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
  "model": "model/swc_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "swc_port"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/swc_core/config.mk",
    "sdc": [
      "constraints/swc_core.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
