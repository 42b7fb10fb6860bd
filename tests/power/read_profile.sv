// ==========================================================================
// read_profile.sv  Backtrack reads by macro and lag, for the power estimate
// ==========================================================================

// Bound into every backtracker for a run of the bench. It counts the read
// steps, the reads of each macro, and the lag at each step that the loop
// takes, and prints them with the package's lag and macro counts when the
// run ends. With READ_PROFILE_UNGATED the backtracker has no read_select
// (releases before 2.1) and every step reads every macro.
module dpt_read_profile
  import dpt_pkg::*;
(
  input logic                clk,
  input logic                rst_n,
  input logic                read_enable,
  input logic [MACROS-1:0]   read_select,
  input logic                word_valid,
  input logic [LAG_BITS-1:0] lag_q
);

  longint unsigned cycles = 0;
  longint unsigned steps  = 0;
  longint unsigned reads [MACROS];
  longint unsigned lags  [1 << LAG_BITS];

  initial begin
    foreach (reads[index]) reads[index] = 0;
    foreach (lags[index]) lags[index] = 0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycles <= cycles + 1;
      if (read_enable === 1'b1) begin
        steps <= steps + 1;
        for (int index = 0; index < MACROS; index++) begin
          if (read_select[index] === 1'b1) reads[index] <= reads[index] + 1;
        end
      end
      if (word_valid === 1'b1) begin
        lags[lag_q] <= lags[lag_q] + 1;
      end
    end
  end

  final begin
    string counts;
    counts = "";
    foreach (reads[index]) counts = {counts, $sformatf(" %0d", reads[index])};
    $display("READ_PROFILE_SIZE %m lags %0d macros %0d", LAGS, MACROS);
    $display("READ_PROFILE %m cycles %0d steps %0d reads%s", cycles, steps, counts);
    for (int lag = 0; lag < LAGS; lag++) begin
      $display("READ_PROFILE_LAG %m lag %0d steps %0d", lag, lags[lag]);
    end
  end

endmodule

`ifdef READ_PROFILE_UNGATED
bind dpt_backtrack dpt_read_profile u_read_profile (
  .clk, .rst_n, .read_enable, .read_select ({MACROS{read_enable}}), .word_valid, .lag_q
);
`else
bind dpt_backtrack dpt_read_profile u_read_profile (
  .clk, .rst_n, .read_enable, .read_select, .word_valid, .lag_q
);
`endif
