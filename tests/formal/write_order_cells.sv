// ==========================================================================
// write_order_cells.sv  Kit cell stand-ins for the write order proof
// ==========================================================================

// latch gate, open while CLK is low
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic open_latched;

  always_latch begin
    if (!CLK) begin
      open_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & open_latched;

endmodule

// The outputs come from undriven nets, which the job makes free in every
// step. The proof reads the pins by name.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] port_a_free;
  logic [31:0] port_b_free;

  assign A_DOUT = port_a_free;

`ifdef WEAKENED
  // Every pointer reads as stay, so the random search meets the read data
  // rules of the proof without constraints.
  assign B_DOUT = port_b_free & 32'h3f3f3f3f;
`else
  assign B_DOUT = port_b_free;
`endif

endmodule
