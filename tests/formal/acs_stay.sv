// ==========================================================================
// acs_stay.sv  Lane mutant 110 against the add-compare-select array
// ==========================================================================

// The array and its copy with mutant 110 take the same inputs, reset
// included, from the same start (every register at 0). Every output must
// match at every edge, and the write data while write_enable is high, as
// in the job for mutant 107. The one exception is lag 1's pointer (bits
// 15:14) in the word of sample 0, the beat that came with cost_first.

module acs_stay
  import dpt_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            cost_valid,
  input  logic                            cost_first,
  input  logic [7:0]                      cost_penalty,
  input  logic [LAGS-1:0][COST_BITS-1:0]  cost
);

  localparam int POINTER = 8 + 6;

  logic                              write_enable  [2];
  logic [ADDR_BITS-1:0]              write_address [2];
  logic [MACROS*32-1:0]              write_data    [2];
  logic                              write_parity  [2];
  logic                              line_done     [2];
  logic [LAGS-1:0][METRIC_BITS-1:0]  metric        [2];
  logic                              busy          [2];

  dpt_acs u_design (
    .clk           (clk),
    .rst_n         (rst_n),
    .cost_valid    (cost_valid),
    .cost_first    (cost_first),
    .cost_penalty  (cost_penalty),
    .cost          (cost),
    .write_enable  (write_enable[0]),
    .write_address (write_address[0]),
    .write_data    (write_data[0]),
    .write_parity  (write_parity[0]),
    .line_done     (line_done[0]),
    .metric        (metric[0]),
    .busy          (busy[0])
  );

  dpt_acs_mutant u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .cost_valid    (cost_valid),
    .cost_first    (cost_first),
    .cost_penalty  (cost_penalty),
    .cost          (cost),
    .write_enable  (write_enable[1]),
    .write_address (write_address[1]),
    .write_data    (write_data[1]),
    .write_parity  (write_parity[1]),
    .line_done     (line_done[1]),
    .metric        (metric[1]),
    .busy          (busy[1])
  );

  // ==========================================================================
  // Sample 0 at the write port
  // ==========================================================================

  // follows cost_first through the array's two stages to the write
  logic valid_prep;
  logic first_prep;
  logic first_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_prep <= 1'b0;
    end else begin
      valid_prep <= cost_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cost_valid) begin
      first_prep <= cost_first;
    end
    if (valid_prep) begin
      first_write <= first_prep;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  logic [MACROS*32-1:0] compared;

  assign compared = {MACROS*32{1'b1}} ^ (first_write ? (MACROS*32)'(3) << POINTER : '0);

  always_comb begin
    assert (write_enable[0] == write_enable[1]);
    assert (write_address[0] == write_address[1]);
    assert (write_parity[0] == write_parity[1]);
    assert (line_done[0] == line_done[1]);
    assert (metric[0] == metric[1]);
    assert (busy[0] == busy[1]);
    if (write_enable[0]) begin
`ifdef WEAKENED
      // claims sample 0's word equal too
      assert (write_data[0] == write_data[1]);
`else
      assert ((write_data[0] & compared) == (write_data[1] & compared));
`endif
    end
  end

endmodule
