// ==========================================================================
// lane_models.sv  Clock gate and memory stand-ins for property checks
// ==========================================================================

// latch gate, as the kit's cell behaves
module dpt_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic open_latched;

  always_latch begin
    if (!clk) begin
      open_latched = enable | test_enable;
    end
  end

  assign gated_clk = clk & open_latched;

endmodule

// The read data is left undriven, and the job makes it free in every step.
module dpt_sram_512x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);
endmodule
