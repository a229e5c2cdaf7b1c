{
  "top": "hist_tile",
  "files": [
    "rtl/sram_2p_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/bank_update.sv",
    "rtl/tile_config.sv",
    "rtl/color_matrix.sv",
    "rtl/window_match.sv",
    "rtl/bin_map.sv",
    "rtl/read_sum.sv",
    "rtl/tile_control.sv",
    "rtl/hist_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 7.272,
      "target_ns": 7.272
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "moorhen_hist_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/pixel_input.sv",
      "rtl/packet_decoder.sv",
      "rtl/stream_broadcast.sv",
      "rtl/tile_clock_control.sv",
      "rtl/read_channel.sv",
      "rtl/read_router.sv",
      "rtl/status.sv",
      "rtl/moorhen_hist.sv",
      "tb/moorhen_hist_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=bins +seed=3",
      "+test=readout +seed=4",
      "+test=packets +seed=5",
      "+test=frames +seed=6",
      "+test=resets_pix +seed=7",
      "+test=resets_mcu +seed=8",
      "+test=resets_both +seed=9",
      "+test=random1 +seed=10",
      "+test=random2 +seed=11"
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/specification.rst",
  "model": "model/moorhen_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/hist_tile/config.mk",
    "sdc": [
      "flow/hist_tile/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
