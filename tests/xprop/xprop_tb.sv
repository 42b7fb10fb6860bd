// ==========================================================================
// xprop_tb.sv  Control outputs known from the end of reset
// ==========================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam real CORE_PERIOD = 8.70;
  localparam real RING_PERIOD = 20.0;
  localparam real RESET_TIME  = 40.0;
  localparam int  IDLE_CYCLES = 400;
  localparam int  BEATS       = 544;
  localparam int  LAST_CYCLES = 700;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         rf_valid = 1'b0;
  logic         rf_first = 1'bx;
  logic [127:0] rf_data = 'x;
  logic         out_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [3:0]   ring_in_data = 'x;

  wire          rf_ready;
  wire          out_valid;
  wire          out_first;
  wire  [127:0] out_data;
  wire          ring_out_valid;
  wire  [3:0]   ring_out_data;
  wire  [39:0]  scan_out;

  // Idle data inputs stay unknown, so any control output that depends on
  // them without its valid shows up here too.
  kiewa_dpt dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rf_valid       (rf_valid),
    .rf_ready       (rf_ready),
    .rf_first       (rf_first),
    .rf_data        (rf_data),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_first      (out_first),
    .out_data       (out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (40'h0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The ring clock starts at a random phase against the core clock
  real ring_phase;
  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    ring_phase = $urandom_range(1999) / 100.0;
    #(ring_phase);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  always #(CORE_PERIOD / 2) clk = ~clk;

  // ==========================================================================
  // Checks
  // ==========================================================================

  logic checking = 1'b0;
  int   core_cycles;
  int   ring_cycles;
  int   core_unknown;
  int   ring_unknown;
  int   ready_cycle = -1;
  int   valid_cycle = -1;

  // Outputs are sampled half a period after each rising edge
  always @(negedge clk) if (checking) begin
    core_cycles++;
    if ($isunknown({rf_ready, out_valid, out_first})) begin
      core_unknown++;
      if (core_unknown <= 10)
        $display("%t core cycle %0d: rf_ready %b out_valid %b out_first %b",
                 $time, core_cycles, rf_ready, out_valid, out_first);
    end
    if (rf_ready === 1'b1 && ready_cycle < 0) ready_cycle = core_cycles;
    if (out_valid === 1'b1 && valid_cycle < 0) valid_cycle = core_cycles;
  end

  always @(negedge ring_clk) if (checking) begin
    ring_cycles++;
    if ($isunknown(ring_out_valid)) begin
      ring_unknown++;
      if (ring_unknown <= 10) $display("%t ring cycle %0d: ring_out_valid %b", $time, ring_cycles, ring_out_valid);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Six-nibble ring frame addressed to this node
  task automatic ring_frame(input logic write, input logic [2:0] address, input logic [15:0] data);
    logic [3:0] nibbles [6];
    nibbles = '{4'h1, {write, address}, data[3:0], data[7:4], data[11:8], data[15:12]};
    foreach (nibbles[index]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = nibbles[index];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
  endtask

  initial begin
    int   beat;
    logic taken;

    // Both resets for their minimum length, released together
    #(RESET_TIME);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    #0.001;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(negedge clk);

    // A penalty write and a read back on the ring
    ring_frame(1'b1, 3'd0, 16'h0011);
    repeat (4) @(negedge ring_clk);
    ring_frame(1'b0, 3'd3, 16'h0000);

    // One whole line, taken as rf_ready allows, so that out_valid and
    // out_first toggle before the end. Ready does
    // not depend on valid, so its value half a period ahead of an edge is
    // the one that the edge sees.
    beat = 0;
    taken = 1'b0;
    for (int cycle = 0; cycle < 20 * BEATS && beat < BEATS; cycle++) begin
      @(negedge clk);
      if (rf_valid && taken) beat++;
      rf_valid = (beat < BEATS);
      rf_first = (beat == 0);
      rf_data  = {$urandom, $urandom, $urandom, $urandom};
      taken    = (rf_ready === 1'b1);
    end
    @(negedge clk);
    rf_valid = 1'b0;
    rf_first = 1'bx;
    rf_data  = 'x;

    repeat (LAST_CYCLES) @(negedge clk);

    $display("core cycles %0d unknown %0d, ring cycles %0d unknown %0d",
             core_cycles, core_unknown, ring_cycles, ring_unknown);
    $display("rf_ready first high in cycle %0d, beats taken %0d, out_valid first high in cycle %0d",
             ready_cycle, beat, valid_cycle);
    if (core_unknown > 0 || ring_unknown > 0 || beat < BEATS) begin
      $error("XPROP FAIL");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
