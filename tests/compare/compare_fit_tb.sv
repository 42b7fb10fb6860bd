// ==========================================================================
// compare_fit_tb.sv  Every cost triple through both subsample fits
// ==========================================================================

`timescale 1ns / 1ps

module compare_fit_tb;
  import dpt_pkg::*;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 track_valid;
  logic [LAG_BITS-1:0]  track_lag;
  logic [COST_BITS-1:0] cost_prev;
  logic [COST_BITS-1:0] cost;
  logic [COST_BITS-1:0] cost_next;
  logic                 reference_valid;
  logic                 candidate_valid;
  logic [15:0]          reference_displacement;
  logic [15:0]          candidate_displacement;

  ref_dpt_subsample_fit u_reference (
    .clk, .rst_n, .track_valid, .track_lag, .cost_prev, .cost, .cost_next,
    .fit_valid(reference_valid), .displacement(reference_displacement));

  // The candidate's displacement is zero-extended, as out_data takes it
  dpt_subsample_fit u_candidate (
    .clk, .rst_n, .track_valid, .track_lag, .cost_prev, .cost, .cost_next,
    .fit_valid(candidate_valid), .displacement(candidate_displacement));

  always #4 clk = ~clk;

  // ==========================================================================
  // Comparison
  // ==========================================================================

  int errors   = 0;
  int compared = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (reference_valid !== candidate_valid) begin
        errors++;
        if (errors <= 5) $display("fit_valid differs at %0t ns", $time);
      end else if (reference_valid) begin
        compared++;
        if (reference_displacement !== candidate_displacement) begin
          errors++;
          if (errors <= 5) $display("displacement differs at %0t ns: reference %0d, candidate %0d",
                                    $time, reference_displacement, candidate_displacement);
        end
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Every lag with every triple of 6-bit costs, one in four cycles idle
  initial begin
    int triple;
    track_valid = 1'b0;
    track_lag   = '0;
    cost_prev   = '0;
    cost        = '0;
    cost_next   = '0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    for (int lag = 0; lag < LAGS; lag++) begin
      triple = 0;
      while (triple < 1 << (3 * COST_BITS)) begin
        @(negedge clk);
        track_valid = ($urandom % 4) != 0;
        track_lag   = LAG_BITS'(lag);
        {cost_prev, cost, cost_next} = (3 * COST_BITS)'(triple);
        if (track_valid) triple++;
      end
    end
    @(negedge clk);
    track_valid = 1'b0;
    repeat (40) @(posedge clk);
    if (compared == LAGS << (3 * COST_BITS) && errors == 0)
      $display("COMPARE fit triples %0d PASS", compared);
    else
      $display("COMPARE fit triples %0d of %0d FAIL with %0d differences", compared, LAGS << (3 * COST_BITS), errors);
    $finish;
  end

endmodule
