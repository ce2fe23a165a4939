{
  "top": "rsu_chip",
  "files": [
    "rtl/rsu_pkg.sv",
    "rtl/fe_coef_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/mult_17x16.sv",
    "rtl/fe_mix.sv",
    "rtl/fe_cic.sv",
    "rtl/fe_cfg.sv",
    "rtl/fe_fir.sv",
    "rtl/fe_snap.sv",
    "rtl/rsu_fe.sv",
    "rtl/cordic_vector.sv",
    "rtl/sine_table.sv",
    "rtl/crc16.sv",
    "rtl/fm0_trellis.sv",
    "rtl/snap_seq.sv",
    "rtl/acq.sv",
    "rtl/array.sv",
    "rtl/demod.sv",
    "rtl/event_counter.sv",
    "rtl/clk_rst.sv",
    "rtl/fe_ctl.sv",
    "rtl/timebase.sv",
    "rtl/host_rx.sv",
    "rtl/host_tx.sv",
    "rtl/cmd.sv",
    "rtl/frame_q.sv",
    "rtl/transponder_table.sv",
    "rtl/rsu_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.474, "target_ns": 8.474},
    {"port": "adc_clk", "period_ns": 30.517, "target_ns": 30.517},
    {"port": "host_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "rsu_chip_tb",
    "files": [
      "tb/host_link_driver.sv",
      "tb/host_link_receiver.sv",
      "tb/adc_stream_player.sv",
      "tb/report_checker.sv",
      "tb/rsu_chip_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": ["+test=workload", "+test=resets", "+test=windows", "+test=commands", "+test=table", "+test=queue", "+test=offsets", "+test=late_search,search_off", "+test=drain", "+test=recovery,interferer,folded", "+test=replay,saturate,carrier", "+test=noise_floor"]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsu_model.py",
  "macros": ["rsu_fe", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/rsu_chip/config.mk", "sdc": ["constraints/rsu_chip_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_sample", "claimed": 3.0},
  "lineage": {"kind": "own", "documents": []}
}
