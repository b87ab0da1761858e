rtl/mfa_sync.sv
rtl/mfa_reset_sync.sv
rtl/mfa_clock_gate.sv
rtl/mfa_sram_1p_512x16.sv
rtl/mfa_sram_1p_512x32.sv
rtl/mfa_sram_1p_512x64.sv
rtl/mfa_sram_2p_512x32.sv
rtl/mfa_handshake.sv
rtl/mfa_regs.sv
rtl/mfa_ring_node.sv
rtl/mfa_ring.sv
rtl/mfa_sample_in.sv
rtl/mfa_sequencer.sv
rtl/mfa_iq_correct.sv
rtl/mfa_cordic.sv
rtl/mfa_nco.sv
rtl/mfa_interpolator.sv
rtl/mfa_front_end.sv
rtl/mfa_ref_table.sv
rtl/mfa_cpm_mod.sv
rtl/mfa_bmu.sv
rtl/mfa_acs.sv
rtl/mfa_acs_array.sv
rtl/mfa_loops.sv
rtl/mfa_accum.sv
rtl/mfa_detector.sv
rtl/mfa_traceback.sv
rtl/mfa_record.sv
rtl/mfa_symbol_out.sv
rtl/fulmar_mfa.sv
rtl/fulmar_mfa_iqc.sv
rtl/fulmar_mfa_acs8.sv
