// ==========================================================================
// dpt_clock_mux.sv  Ring-domain clock select for scan
// ==========================================================================

module dpt_clock_mux (
  input  logic clk,
  input  logic ring_clk,
  input  logic scan_mode,
  output logic ring_domain_clk
);

  // Instantiate the kit cell so that synthesis cannot restructure the clock path.
  sg13g2_mux2_2 u_mux (
    .A0 (ring_clk),
    .A1 (clk),
    .S  (scan_mode),
    .X  (ring_domain_clk)
  );

endmodule
