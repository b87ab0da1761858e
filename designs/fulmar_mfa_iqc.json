{
  "top": "fulmar_mfa_iqc",
  "files": [
    "rtl/mfa_sync.sv",
    "rtl/mfa_reset_sync.sv",
    "rtl/mfa_clock_gate.sv",
    "rtl/mfa_sram_1p_512x16.sv",
    "rtl/mfa_sram_1p_512x32.sv",
    "rtl/mfa_sram_1p_512x64.sv",
    "rtl/mfa_sram_2p_512x32.sv",
    "rtl/mfa_handshake.sv",
    "rtl/mfa_regs.sv",
    "rtl/mfa_ring_node.sv",
    "rtl/mfa_ring.sv",
    "rtl/mfa_sample_in.sv",
    "rtl/mfa_sequencer.sv",
    "rtl/mfa_iq_correct.sv",
    "rtl/mfa_cordic.sv",
    "rtl/mfa_nco.sv",
    "rtl/mfa_interpolator.sv",
    "rtl/mfa_front_end.sv",
    "rtl/mfa_ref_table.sv",
    "rtl/mfa_cpm_mod.sv",
    "rtl/mfa_bmu.sv",
    "rtl/mfa_acs.sv",
    "rtl/mfa_acs_array.sv",
    "rtl/mfa_loops.sv",
    "rtl/mfa_accum.sv",
    "rtl/mfa_detector.sv",
    "rtl/mfa_traceback.sv",
    "rtl/mfa_record.sv",
    "rtl/mfa_symbol_out.sv",
    "rtl/fulmar_mfa.sv",
    "rtl/fulmar_mfa_iqc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "fulmar_mfa_tb",
    "files": [
      "tb/mfa_tb_pkg.sv",
      "tb/mfa_tb_ring.sv",
      "tb/mfa_tb_sink.sv",
      "tb/mfa_tb_source.sv",
      "tb/mfa_tb_scoreboard.sv",
      "tb/fulmar_mfa_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=random_ready +seed=1",
      "+test=single",
      "+test=stall",
      "+test=reset_snapshot",
      "+test=reset_result",
      "+test=shift",
      "+test=reset_traffic",
      "+test=malformed",
      "+test=ring",
      "+test=modulations",
      "+test=accuracy,record_reference"
    ],
    "defines": ["FULMAR_IQC"]
  },
  "spec": "doc/plan.rst",
  "model": "model/fulmar.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": ["constraints/func.sdc"]
  },
  "goal": {"figure": "bench_burst_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
