{
  "top": "fulmar_mfa_acs8",
  "files": [
    "build/acs8/rtl/mfa_sync.sv",
    "build/acs8/rtl/mfa_reset_sync.sv",
    "build/acs8/rtl/mfa_clock_gate.sv",
    "build/acs8/rtl/mfa_sram_1p_512x16.sv",
    "build/acs8/rtl/mfa_sram_1p_512x32.sv",
    "build/acs8/rtl/mfa_sram_1p_512x64.sv",
    "build/acs8/rtl/mfa_sram_2p_512x32.sv",
    "build/acs8/rtl/mfa_handshake.sv",
    "build/acs8/rtl/mfa_regs.sv",
    "build/acs8/rtl/mfa_ring_node.sv",
    "build/acs8/rtl/mfa_ring.sv",
    "build/acs8/rtl/mfa_sample_in.sv",
    "build/acs8/rtl/mfa_sequencer.sv",
    "build/acs8/rtl/mfa_iq_correct.sv",
    "build/acs8/rtl/mfa_cordic.sv",
    "build/acs8/rtl/mfa_nco.sv",
    "build/acs8/rtl/mfa_interpolator.sv",
    "build/acs8/rtl/mfa_front_end.sv",
    "build/acs8/rtl/mfa_ref_table.sv",
    "build/acs8/rtl/mfa_cpm_mod.sv",
    "build/acs8/rtl/mfa_bmu.sv",
    "build/acs8/rtl/mfa_acs.sv",
    "build/acs8/rtl/mfa_acs_array.sv",
    "build/acs8/rtl/mfa_loops.sv",
    "build/acs8/rtl/mfa_accum.sv",
    "build/acs8/rtl/mfa_detector.sv",
    "build/acs8/rtl/mfa_traceback.sv",
    "build/acs8/rtl/mfa_record.sv",
    "build/acs8/rtl/mfa_symbol_out.sv",
    "build/acs8/rtl/fulmar_mfa.sv",
    "build/acs8/rtl/fulmar_mfa_iqc.sv",
    "build/acs8/rtl/fulmar_mfa_acs8.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "ring_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fulmar_mfa_tb",
    "files": [
      "build/acs8/tb/mfa_tb_pkg.sv",
      "build/acs8/tb/mfa_tb_ring.sv",
      "build/acs8/tb/mfa_tb_sink.sv",
      "build/acs8/tb/mfa_tb_source.sv",
      "build/acs8/tb/mfa_tb_scoreboard.sv",
      "build/acs8/tb/fulmar_mfa_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/acs8/tests/cases"
    ],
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
    "defines": [
      "FULMAR_ACS8"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/acs8/model/fulmar.py",
  "macros": [
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
