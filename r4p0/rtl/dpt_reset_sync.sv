// ==========================================================================
// dpt_reset_sync.sv  Reset synchronizer with scan bypass
// ==========================================================================

module dpt_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic first_stage;
  logic second_stage;

  // asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan shift drives the reset straight from the pin. A kit mux keeps the
  // bypass one cell, so synthesis cannot build it of gates that could glitch
  // on the reset net.
  sg13g2_mux2_2 u_bypass (
    .A0 (second_stage),
    .A1 (async_rst_n),
    .S  (scan_mode),
    .X  (sync_rst_n)
  );

endmodule
