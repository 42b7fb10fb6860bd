// ==========================================================================
// spare_file_cells.sv  Kit mux stand-in for the top property checks
// ==========================================================================

module sg13g2_mux2_2 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule
