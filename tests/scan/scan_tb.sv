// ==========================================================================
// scan_tb.sv  Scan shift through every chain of a netlist
// ==========================================================================

`timescale 1ns/1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 8;
`endif

  // Flush and observation window in shift cycles. A chain longer than the
  // window shows no marker and fails as broken.
  localparam int    WINDOW     = 1000;
  localparam int    TAIL       = 60;
  localparam int    PATTERN    = 4 + TAIL;
  localparam int    MAX_LENGTH = 500;
  localparam real   PERIOD     = 40.0;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Design in shift mode
  // ==========================================================================

`ifdef SCAN_TOP
  wire         rf_ready;
  wire         out_valid;
  wire         out_first;
  wire [127:0] out_data;
  wire         ring_out_valid;
  wire [3:0]   ring_out_data;

  // The ring clock stays low, so the ring chain shifts only if the clock mux
  // hands it the core clock.
  kiewa_dpt dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (1'b0),
    .ring_rst_n     (rst_n),
    .rf_valid       (1'b0),
    .rf_ready       (rf_ready),
    .rf_first       (1'b0),
    .rf_data        ('0),
    .out_valid      (out_valid),
    .out_ready      (1'b0),
    .out_first      (out_first),
    .out_data       (out_data),
    .ring_in_valid  (1'b0),
    .ring_in_data   (4'h0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  wire       in_ready;
  wire       trk_valid;
  wire [3:0] trk_lag;
  wire [5:0] trk_cost_prev;
  wire [5:0] trk_cost;
  wire [5:0] trk_cost_next;

  dpt_lane dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_first       (1'b0),
    .in_pre         (16'h0),
    .in_post        (16'h0),
    .cfg_penalty    (8'h0),
    .cfg_cost_shift (4'h0),
    .trk_valid      (trk_valid),
    .trk_ready      (1'b0),
    .trk_lag        (trk_lag),
    .trk_cost_prev  (trk_cost_prev),
    .trk_cost       (trk_cost),
    .trk_cost_next  (trk_cost_next),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  always #(PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Each chain gets 0011 and a random tail of its own, then zeros
  logic [PATTERN-1:0] pattern [CHAINS];
  logic               seen    [CHAINS][WINDOW + PATTERN];

  initial begin
    int unsigned seed;
    int          failures;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain][3:0] = 4'b1100;
      for (int bit_index = 4; bit_index < PATTERN; bit_index++) pattern[chain][bit_index] = $urandom_range(1);
    end

    // Reset pulse, then released for the whole shift
    repeat (2) @(negedge clk);
    rst_n = 1'b1;

    // Flush with zeros. Inputs change at the falling edge and outputs are
    // sampled there too, half a period after the shifting edge.
    for (int cycle = 0; cycle < WINDOW; cycle++) @(negedge clk);

    for (int cycle = 0; cycle < WINDOW + PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = (cycle < PATTERN) ? pattern[chain][cycle] : 1'b0;
      end
      @(negedge clk);
    end

    // ==========================================================================
    // Lengths and comparison
    // ==========================================================================

    // The sample taken after L + 2 shifts is the first 1 of the marker
    // on a chain of L flops.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int     length;
      int     unknown;
      int     wrong;
      length  = -1;
      unknown = 0;
      wrong   = 0;
      for (int cycle = 0; cycle < WINDOW + PATTERN; cycle++) begin
        if (seen[chain][cycle] === 1'b1) begin
          length = cycle - 2;
          break;
        end
        if (seen[chain][cycle] !== 1'b0) unknown++;
      end
      if (length >= 0) begin
        for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
          if (length + bit_index >= WINDOW + PATTERN) wrong++;
          else if (seen[chain][length + bit_index] !== pattern[chain][bit_index]) wrong++;
        end
      end
      if (length < 0 || unknown > 0 || wrong > 0 || length > MAX_LENGTH) begin
        failures++;
        $display("chain %0d length %0d unknown %0d wrong %0d FAIL", chain, length, unknown, wrong);
      end else begin
        $display("chain %0d length %0d unknown %0d wrong %0d pass", chain, length, unknown, wrong);
      end
    end

    if (failures > 0) begin
      $error("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
