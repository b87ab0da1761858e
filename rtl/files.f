rtl/mfa_sync.sv
rtl/mfa_reset_sync.sv
rtl/mfa_clock_gate.sv
rtl/mfa_sram_1p_512x16.sv
rtl/mfa_sram_1p_512x32.sv
rtl/mfa_sram_1p_512x64.sv
rtl/mfa_sram_2p_512x32.sv
rtl/mfa_ref_table.sv
rtl/mfa_ring.sv
rtl/fulmar_mfa.sv
rtl/fulmar_mfa_iqc.sv
