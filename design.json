{
  "top": "harwich_sfn",
  "files": [
    "rtl/harwich_sfn_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/pn_gen.sv",
    "rtl/corr_lane.sv",
    "rtl/corr_bank.sv",
    "rtl/mac_lane.sv",
    "rtl/tail_canceller.sv",
    "rtl/ingest.sv",
    "rtl/sample_buffer.sv",
    "rtl/ir_store.sv",
    "rtl/eq_store.sv",
    "rtl/recip_table.sv",
    "rtl/equalizer.sv",
    "rtl/fft_link.sv",
    "rtl/frame_ctrl.sv",
    "rtl/ahb_regs.sv",
    "rtl/cdc_bridge.sv",
    "rtl/harwich_sfn.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "ahb_hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "harwich_sfn_tb",
    "files": ["tb/harwich_sfn_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=changes", "+test=twopath", "+test=oneiter",
                 "+test=floor +clear_twice", "+test=saturation", "+test=rst_core +seed=1", "+test=ahb_first",
                 "+test=resets +seed=1", "+test=resets +seed=2", "+test=fft_hold", "+test=dm_stall +seed=1"]
  },
  "spec": "doc/spec.rst",
  "model": "model/harwich_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
