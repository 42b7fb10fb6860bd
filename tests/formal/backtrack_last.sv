// ==========================================================================
// backtrack_last.sv  Pointers of a line's last read are never used
// ==========================================================================

// Two backtrackers take the same inputs, reset included, from the same
// start (every register at 0), and each has the lane's gate, enabled from
// its own busy. The read data of the second may differ from the first in
// every pointer field, in every cycle except those in which the macro
// output holds the word of a read other than the last read of a line
// (read_count 511, sample 0), and then still in the macros that this read
// did not select, whose outputs hold an older word. Every output must
// match at every step.

module backtrack_last
  import dpt_pkg::*;
(
  input  logic                        clk,
  input  logic                        test_enable,
  input  logic                        rst_n,
  input  logic                        start_valid,
  input  logic [LAG_BITS-1:0]         start_lag,
  input  logic                        line_done,
  input  logic                        write_parity,
  input  logic [MACROS*32-1:0]        read_data,
  input  logic [MACROS*4-1:0][1:0]    other_pointer,
  input  logic                        trk_ready
);

  logic                  gated_clk     [2];
  logic                  start_take    [2];
  logic [ADDR_BITS:0]    read_count    [2];
  logic                  read_enable   [2];
  logic [MACROS-1:0]     read_select   [2];
  logic [ADDR_BITS-1:0]  read_address  [2];
  logic [MACROS*32-1:0]  copy_data     [2];
  logic                  trk_valid     [2];
  logic [LAG_BITS-1:0]   trk_lag       [2];
  logic [COST_BITS-1:0]  trk_cost_prev [2];
  logic [COST_BITS-1:0]  trk_cost      [2];
  logic [COST_BITS-1:0]  trk_cost_next [2];
  logic                  busy          [2];

  for (genvar side = 0; side < 2; side++) begin : g_side
    dpt_clock_gate u_gate (
      .clk         (clk),
      .enable      (busy[side]),
      .test_enable (test_enable),
      .gated_clk   (gated_clk[side])
    );

    dpt_backtrack u_backtrack (
      .clk           (clk),
      .gated_clk     (gated_clk[side]),
      .rst_n         (rst_n),
      .start_valid   (start_valid),
      .start_take    (start_take[side]),
      .start_lag     (start_lag),
      .line_done     (line_done),
      .write_parity  (write_parity),
      .read_count    (read_count[side]),
      .read_enable   (read_enable[side]),
      .read_select   (read_select[side]),
      .read_address  (read_address[side]),
      .read_data     (copy_data[side]),
      .trk_valid     (trk_valid[side]),
      .trk_ready     (trk_ready),
      .trk_lag       (trk_lag[side]),
      .trk_cost_prev (trk_cost_prev[side]),
      .trk_cost      (trk_cost[side]),
      .trk_cost_next (trk_cost_next[side]),
      .busy          (busy[side])
    );
  end

  // ==========================================================================
  // Inputs as the lane drives them
  // ==========================================================================

  // The track start is a lag of the line, and every word that the array
  // writes holds a lag 0 pointer that never points down and a lag LAGS-1
  // pointer that never points up, on both sides.
  always_comb begin
    assume (!start_valid || start_lag < LAG_BITS'(LAGS));
    assume (read_data[7:6] != 2'd1);
    assume (read_data[8*(LAGS-1)+6 +: 2] != 2'd2);
    assume (other_pointer[0] != 2'd1);
    assume (other_pointer[LAGS-1] != 2'd2);
  end

  // ==========================================================================
  // Last read of a line
  // ==========================================================================

  // follows the read issued at read_count 511, and the macros that each
  // read selects, beside data_valid and word_valid on the same gated clock
  logic               last_enable;
  logic               last_data;
  logic               last_word;
  logic [MACROS-1:0]  select_data;
  logic [MACROS-1:0]  select_word;

  always_ff @(posedge gated_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      last_enable <= 1'b0;
      last_data   <= 1'b0;
      last_word   <= 1'b0;
    end else begin
      last_enable <= g_side[0].u_backtrack.issue & g_side[0].u_backtrack.last_read;
      last_data   <= last_enable;
      last_word   <= last_data;
    end
  end

  always_ff @(posedge gated_clk[0]) begin
    select_data <= read_select[0];
    select_word <= select_data;
  end

  // ==========================================================================
  // Read data of each side
  // ==========================================================================

  logic [MACROS-1:0] pointers_free;

`ifdef WEAKENED
  // lets the pointers of every read differ
  assign pointers_free = '1;
`else
  assign pointers_free = !g_side[0].u_backtrack.data_valid || last_data ? '1 : ~select_data;
`endif

  always_comb begin
    copy_data[0] = read_data;
    copy_data[1] = read_data;
    for (int position = 0; position < MACROS * 4; position++) begin
      if (pointers_free[position / 4]) begin
        copy_data[1][8*position+6 +: 2] = other_pointer[position];
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    assert (start_take[0] == start_take[1]);
    assert (read_count[0] == read_count[1]);
    assert (read_enable[0] == read_enable[1]);
    assert (read_select[0] == read_select[1]);
    assert (read_address[0] == read_address[1]);
    assert (trk_valid[0] == trk_valid[1]);
    assert (trk_lag[0] == trk_lag[1]);
    assert (trk_cost_prev[0] == trk_cost_prev[1]);
    assert (trk_cost[0] == trk_cost[1]);
    assert (trk_cost_next[0] == trk_cost_next[1]);
    assert (busy[0] == busy[1]);
  end

  // ==========================================================================
  // Lemmas
  // ==========================================================================

`ifndef WEAKENED
  // The sides part only in the pointers of the captured word and in the
  // lag register, and the lag of a step lies in a macro that its read
  // selected. Stating these lets the prover close the proof quickly.
  localparam logic [MACROS*32-1:0] COSTS = {MACROS*4{8'h3f}};

  logic lag_differs;

  assign lag_differs = g_side[0].u_backtrack.lag_q != g_side[1].u_backtrack.lag_q;

  always_comb begin
    assert (g_side[0].u_gate.open_latched == g_side[1].u_gate.open_latched);
    assert (g_side[0].u_backtrack.armed == g_side[1].u_backtrack.armed);
    assert (g_side[0].u_backtrack.line_parity == g_side[1].u_backtrack.line_parity);
    assert (g_side[0].u_backtrack.data_valid == g_side[1].u_backtrack.data_valid);
    assert (g_side[0].u_backtrack.word_valid == g_side[1].u_backtrack.word_valid);
    assert (g_side[0].u_backtrack.entry_valid == g_side[1].u_backtrack.entry_valid);
    assert (g_side[0].u_backtrack.entry == g_side[1].u_backtrack.entry);
    assert ((g_side[0].u_backtrack.word & COSTS) == (g_side[1].u_backtrack.word & COSTS));

    if (g_side[0].u_backtrack.word_valid) begin
      assert (select_word[g_side[0].u_backtrack.lag_q / 4]);
    end
    if (g_side[0].u_backtrack.word_valid && !last_word) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        if (select_word[macro]) begin
          assert (g_side[0].u_backtrack.word[32*macro +: 32] == g_side[1].u_backtrack.word[32*macro +: 32]);
        end
      end
    end
    if (lag_differs) begin
      assert (!g_side[0].u_backtrack.armed);
      assert (!g_side[0].u_backtrack.read_enable);
      assert (!g_side[0].u_backtrack.data_valid);
      assert (!g_side[0].u_backtrack.word_valid);
    end
    if (last_enable) begin
      assert (g_side[0].u_backtrack.read_enable);
    end
    if (last_data) begin
      assert (g_side[0].u_backtrack.data_valid);
    end
    if (last_word) begin
      assert (g_side[0].u_backtrack.word_valid);
    end
    if (last_enable || last_data || last_word) begin
      assert (!g_side[0].u_backtrack.armed);
    end
    if (last_data || last_word) begin
      assert (!g_side[0].u_backtrack.read_enable);
    end
    if (last_word) begin
      assert (!g_side[0].u_backtrack.data_valid);
    end
  end
`endif

endmodule
