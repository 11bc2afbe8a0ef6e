{
  "top": "harwich_sfn",
  "files": [
    "build/harwich_sfn_c2/rtl/harwich_sfn_pkg.sv",
    "build/harwich_sfn_c2/rtl/clock_gate.sv",
    "build/harwich_sfn_c2/rtl/sync_2ff.sv",
    "build/harwich_sfn_c2/rtl/reset_sync.sv",
    "build/harwich_sfn_c2/rtl/sram_512x64.sv",
    "build/harwich_sfn_c2/rtl/sram_256x32.sv",
    "build/harwich_sfn_c2/rtl/pn_gen.sv",
    "build/harwich_sfn_c2/rtl/corr_lane.sv",
    "build/harwich_sfn_c2/rtl/corr_bank.sv",
    "build/harwich_sfn_c2/rtl/mac_lane.sv",
    "build/harwich_sfn_c2/rtl/tail_canceller.sv",
    "build/harwich_sfn_c2/rtl/ingest.sv",
    "build/harwich_sfn_c2/rtl/sample_buffer.sv",
    "build/harwich_sfn_c2/rtl/ir_store.sv",
    "build/harwich_sfn_c2/rtl/eq_store.sv",
    "build/harwich_sfn_c2/rtl/recip_table.sv",
    "build/harwich_sfn_c2/rtl/equalizer.sv",
    "build/harwich_sfn_c2/rtl/fft_link.sv",
    "build/harwich_sfn_c2/rtl/frame_ctrl.sv",
    "build/harwich_sfn_c2/rtl/ahb_regs.sv",
    "build/harwich_sfn_c2/rtl/cdc_bridge.sv",
    "build/harwich_sfn_c2/rtl/harwich_sfn.sv"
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
    "files": ["build/harwich_sfn_c2/tb/harwich_sfn_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=changes", "+test=twopath", "+test=oneiter",
                 "+test=floor_seen +clear_twice", "+test=saturation", "+test=rst_core +seed=1", "+test=ahb_first",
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
