// ==========================================================================
// dpt_backtrack.sv  Backtrack reads, lag loop and track output buffer
// ==========================================================================

module dpt_backtrack
  import dpt_pkg::*;
(
  input  logic                           clk,
  input  logic                           gated_clk,
  input  logic                           rst_n,

  input  logic                           start_valid,
  output logic                           start_take,
  input  logic [LAG_BITS-1:0]            start_lag,
  input  logic                           line_done,
  input  logic                           write_parity,
  output logic [ADDR_BITS:0]             read_count,

  output logic                           read_enable,
  output logic [MACROS-1:0]              read_select,
  output logic [ADDR_BITS-1:0]           read_address,
  input  logic [MACROS*32-1:0]           read_data,

  output logic                           trk_valid,
  input  logic                           trk_ready,
  output logic [LAG_BITS-1:0]            trk_lag,
  output logic [COST_BITS-1:0]           trk_cost_prev,
  output logic [COST_BITS-1:0]           trk_cost,
  output logic [COST_BITS-1:0]           trk_cost_next,
  output logic                           busy
);

  // Five entries cover the reads in flight between the issue decision and
  // a registered pop, so the loop runs at one sample a cycle.
  localparam int DEPTH     = 5;
  localparam int FIELDS    = 1 << LAG_BITS;
  localparam int WORD_BITS = 8 * LAGS;

  typedef struct packed {
    logic [LAG_BITS-1:0]  lag;
    logic [COST_BITS-1:0] cost_prev;
    logic [COST_BITS-1:0] cost;
    logic [COST_BITS-1:0] cost_next;
  } track_t;

  logic                           armed;
  logic                           line_parity;
  logic                           read_parity;
  logic                           data_valid;
  logic                           word_valid;
  logic [WORD_BITS-1:0]           word;
  logic [LAG_BITS-1:0]            lag_q;
  logic                           issue;
  logic                           last_read;
  logic [3:0]                     in_flight;
  logic                           credit;

  logic [FIELDS-1:0][7:0]         field;
  logic [1:0]                     pointer;
  logic [LAG_BITS-1:0]            next_lag;
  logic [LAG_BITS-1:0]            window_lag;
  track_t                         item;

  logic [DEPTH-1:0]               entry_valid;
  track_t [DEPTH-1:0]             entry;
  logic                           pop;
  logic [DEPTH-1:0]               kept_valid;
  logic [DEPTH-1:0]               fill;

  // ==========================================================================
  // Read issue
  // ==========================================================================

  // samples read but not yet taken
  always_comb begin
    in_flight = 4'(read_enable) + 4'(data_valid) + 4'(word_valid);
    for (int index = 0; index < DEPTH; index++) begin
      in_flight = in_flight + 4'(entry_valid[index]);
    end
  end

  // start and issue
  assign start_take = start_valid & !armed & !read_enable & !data_valid & !word_valid;
  assign credit     = in_flight < 4'(DEPTH);
  assign issue      = (armed | start_take) & credit;
  assign last_read  = read_count == (ADDR_BITS+1)'(SAMPLES - 1);
  assign read_parity = start_take ? !write_parity : line_parity;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      read_enable <= 1'b0;
      data_valid  <= 1'b0;
      word_valid  <= 1'b0;
    end else begin
      if (start_take) begin
        armed <= 1'b1;
      end
      if (issue & last_read) begin
        armed <= 1'b0;
      end
      read_enable <= issue;
      data_valid  <= read_enable;
      word_valid  <= data_valid;
    end
  end

  // sample 511 - r sits at that address or its complement
  always_ff @(posedge gated_clk) begin
    if (start_take) begin
      line_parity <= !write_parity;
    end
    if (issue) begin
      read_address <= ~read_count[ADDR_BITS-1:0] ^ {ADDR_BITS{read_parity}};
    end
  end

  // The read count also holds back the next line's input, so it stays on
  // the free-running clock to see line_done while this unit is gated.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= (ADDR_BITS+1)'(SAMPLES);
    end else if (line_done) begin
      read_count <= '0;
    end else if (issue) begin
      read_count <= read_count + 1'b1;
    end
  end

  // ==========================================================================
  // Read word and lag loop
  // ==========================================================================

  // Capture straight from the macro pins on the free-running clock. The
  // lag register never leaves the lags in use, so the fields above the
  // last lag are not captured and read as zero.
  always_ff @(posedge clk) begin
    word <= read_data[WORD_BITS-1:0];
  end

  if (WORD_BITS < MACROS * 32) begin : g_spare_fields
    logic unused_fields;

    assign unused_fields = ^read_data[MACROS*32-1:WORD_BITS];
  end

  for (genvar index = 0; index < FIELDS; index++) begin : g_field
    if (index < LAGS) begin : g_used
      assign field[index] = word[8*index +: 8];
    end else begin : g_unused
      assign field[index] = '0;
    end
  end

  assign pointer = field[lag_q][7:6];

  always_comb begin
    next_lag = lag_q;
    if (pointer == 2'd1) begin
      next_lag = lag_q - 1'b1;
    end
    if (pointer == 2'd2) begin
      next_lag = lag_q + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_take) begin
      lag_q <= start_lag;
    end else if (word_valid) begin
      lag_q <= next_lag;
    end
  end

  // ==========================================================================
  // Read gating
  // ==========================================================================

  // A macro is read only if its lags can be used when this read's word
  // reaches the loop. In the cycle in which read_enable is high the lag
  // register holds, after the edge that ends it, window_lag. The word in
  // the macro's output stage (data_valid) moves it by at most one lag
  // before this read's word is used, and the step uses its lag and one lag
  // either side, or two lags inward at an edge lag. Lags window_lag - 2 to
  // window_lag + 2 therefore hold every field that the step can use.
  assign window_lag = word_valid ? next_lag : lag_q;

  for (genvar index = 0; index < MACROS; index++) begin : g_select
    localparam int FIRST = 4 * index;
    localparam int LAST  = 4 * index + 3 < LAGS ? 4 * index + 3 : LAGS - 1;
    logic reaches_first;
    logic reaches_last;
    if (FIRST >= 2) begin : g_low
      assign reaches_first = window_lag >= LAG_BITS'(FIRST - 2);
    end else begin : g_low_all
      assign reaches_first = 1'b1;
    end
    if (LAST + 2 < FIELDS) begin : g_high
      assign reaches_last = window_lag <= LAG_BITS'(LAST + 2);
    end else begin : g_high_all
      assign reaches_last = 1'b1;
    end
    assign read_select[index] = read_enable & reaches_first & reaches_last;
  end

  // neighbour costs, two lags inward at an edge lag
  always_comb begin
    item.lag       = lag_q;
    item.cost      = field[lag_q][COST_BITS-1:0];
    item.cost_prev = field[2][COST_BITS-1:0];
    item.cost_next = field[LAGS - 3][COST_BITS-1:0];
    if (lag_q != '0) begin
      item.cost_prev = field[lag_q - 1'b1][COST_BITS-1:0];
    end
    if (lag_q != LAG_BITS'(LAGS - 1)) begin
      item.cost_next = field[lag_q + 1'b1][COST_BITS-1:0];
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  // trk_ready drives the entry enables directly, and entry 0 is the output.
  assign pop = entry_valid[0] & trk_ready;

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      if (pop) begin
        kept_valid[index] = index + 1 < DEPTH ? entry_valid[(index + 1) % DEPTH] : 1'b0;
      end else begin
        kept_valid[index] = entry_valid[index];
      end
    end
    for (int index = 0; index < DEPTH; index++) begin
      fill[index] = word_valid && !kept_valid[index] && (index == 0 || kept_valid[(index + DEPTH - 1) % DEPTH]);
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= kept_valid | fill;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (fill[index]) begin
        entry[index] <= item;
      end else if (pop && index + 1 < DEPTH) begin
        entry[index] <= entry[(index + 1) % DEPTH];
      end
    end
  end

`ifndef SYNTHESIS
  // The check below waits until the reset has been seen low, because a
  // random start state that is clocked before any reset holds flags that no
  // line wrote.
  bit reset_seen = 1'b0;

  initial begin
    wait (rst_n == 1'b0);
    reset_seen = 1'b1;
  end

  // a word is read only when its entry is free
  always_ff @(posedge gated_clk) begin
    if (reset_seen && rst_n && word_valid) begin
      assert (|fill);
    end
  end
`endif

  assign trk_valid     = entry_valid[0];
  assign trk_lag       = entry[0].lag;
  assign trk_cost_prev = entry[0].cost_prev;
  assign trk_cost      = entry[0].cost;
  assign trk_cost_next = entry[0].cost_next;

  assign busy = start_valid | armed | read_enable | data_valid | word_valid | entry_valid[0];

endmodule
