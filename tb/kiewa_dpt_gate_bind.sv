// ==========================================================================
// kiewa_dpt_gate_bind.sv  Clock gate probes for the testbench
// ==========================================================================

bind sg13g2_slgcp_1 kiewa_dpt_gate_probe u_gate_probe (.gated_clock(GCLK));
