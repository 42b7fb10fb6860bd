// ==========================================================================
// acs_prep.sv  Lane mutant 107 against the add-compare-select array
// ==========================================================================

// The array and its copy with mutant 107 take the same inputs, reset
// included, from the same start (every register at 0). Each output of the
// array must match at every edge, with the memory write data compared
// only while write_enable is high: the lane's memory wrapper drives the
// macro's write port enables (A_MEN, A_WEN) from write_enable and never
// reads that port, so the data pins count only with it.

module acs_prep
  import dpt_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            cost_valid,
  input  logic                            cost_first,
  input  logic [7:0]                      cost_penalty,
  input  logic [LAGS-1:0][COST_BITS-1:0]  cost
);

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

  always_comb begin
    assert (write_enable[0] == write_enable[1]);
    assert (write_address[0] == write_address[1]);
    assert (write_parity[0] == write_parity[1]);
    assert (line_done[0] == line_done[1]);
    assert (metric[0] == metric[1]);
    assert (busy[0] == busy[1]);
`ifdef WEAKENED
    // claims the data pins equal while no write is enabled too
    assert (write_data[0] == write_data[1]);
`else
    if (write_enable[0]) begin
      assert (write_data[0] == write_data[1]);
    end
`endif
  end

endmodule
