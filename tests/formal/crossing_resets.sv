// ==========================================================================
// crossing_resets.sv  Reset hazards at the two clock crossings
// ==========================================================================

// ==========================================================================
// Transfer monitor
// ==========================================================================

// Every flop here is clocked by global_clock, which the job turns into the
// prover's step. A take is a source edge with the load enable high in the
// step before, or a change of the held data outside the source reset, and a
// load is the same at the destination. The data changes catch a register
// that loads by some other enable than the handshake's own.
module crossing_monitor #(
  parameter int WIDTH = 1
) (
  input  logic             global_clock,
  input  logic             started,
  input  logic             src_edge,
  input  logic             src_rst_n,
  input  logic             src_take_enable,
  input  logic [WIDTH-1:0] held_data,
  input  logic             dst_edge,
  input  logic             dst_rst_n,
  input  logic             dst_load_enable,
  input  logic [WIDTH-1:0] dst_data,
  output logic             take,
  output logic             load,
  output logic             torn_load,
  output logic             unstable_load,
  output logic             stale_load
);

  // The word in the held data at the start counts as taken before the
  // first destination reset.
  logic             take_enable_past = 1'b0;
  logic             load_enable_past = 1'b0;
  logic             src_rst_n_past   = 1'b0;
  logic             dst_rst_n_past   = 1'b0;
  logic             src_fell_past    = 1'b0;
  logic             take_past        = 1'b0;
  logic             load_past        = 1'b0;
  logic             word_torn_past   = 1'b0;
  logic             word_stale_past  = 1'b1;
  logic [WIDTH-1:0] held_data_past   = '0;
  logic [WIDTH-1:0] dst_data_past    = '0;
  logic             src_fell;
  logic             dst_fell;
  logic             word_torn;

  assign src_fell = started && src_rst_n_past && !src_rst_n;
  assign dst_fell = started && dst_rst_n_past && !dst_rst_n;
  assign take     = started && ((src_edge && take_enable_past) || (src_rst_n && (held_data != held_data_past)));
  assign load     = started && ((dst_edge && load_enable_past) || (dst_rst_n && (dst_data != dst_data_past)));

  // held word as the step before left it, with this step's window added
  assign word_torn = word_torn_past || (take_past && src_fell);

  assign torn_load     = load && word_torn;
  assign stale_load    = load && word_stale_past;
  assign unstable_load = (load && (take || take_past)) || (load_past && take);

  always_ff @(posedge global_clock) begin
    take_enable_past <= src_take_enable;
    load_enable_past <= dst_load_enable;
    src_rst_n_past   <= src_rst_n;
    dst_rst_n_past   <= dst_rst_n;
    src_fell_past    <= src_fell;
    take_past        <= take;
    load_past        <= load;
    held_data_past   <= held_data;
    dst_data_past    <= dst_data;
    if (take) begin
      word_torn_past  <= src_fell_past || src_fell;
      word_stale_past <= dst_fell;
    end else begin
      word_torn_past  <= word_torn;
      word_stale_past <= word_stale_past || dst_fell;
    end
  end

endmodule

// ==========================================================================
// Harness
// ==========================================================================

module crossing_resets
  import dpt_pkg::*;
(
  input  logic                   global_clock,
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   rf_valid,
  input  logic                   rf_first,
  input  logic [127:0]           rf_data,
  input  logic                   out_ready,
  input  logic                   ring_in_valid,
  input  logic [3:0]             ring_in_data,
  input  logic                   scan_en,
  input  logic                   scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in
);

  localparam int MIN_PHASE   = 2;
  localparam int RESET_EDGES = 2;

  logic                   rf_ready;
  logic                   out_valid;
  logic                   out_first;
  logic [127:0]           out_data;
  logic                   ring_out_valid;
  logic [3:0]             ring_out_data;
  logic [SCAN_CHAINS-1:0] scan_out;

  kiewa_dpt u_dut (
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
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Step history
  // ==========================================================================

  logic       started            = 1'b0;
  logic       clk_past           = 1'b0;
  logic       ring_clk_past      = 1'b0;
  logic       rst_n_past         = 1'b0;
  logic       ring_rst_n_past    = 1'b0;
  logic [2:0] clk_run_past       = 3'd0;
  logic [2:0] ring_clk_run_past  = 3'd0;
  logic [1:0] core_low_clk_past  = 2'd0;
  logic [1:0] core_low_ring_past = 2'd0;
  logic [1:0] ring_low_clk_past  = 2'd0;
  logic [1:0] ring_low_ring_past = 2'd0;
  logic       clk_edge;
  logic       ring_edge;
  logic [2:0] clk_run;
  logic [2:0] ring_clk_run;
  logic [1:0] core_low_clk;
  logic [1:0] core_low_ring;
  logic [1:0] ring_low_clk;
  logic [1:0] ring_low_ring;

  assign clk_edge  = started && clk && !clk_past;
  assign ring_edge = started && ring_clk && !ring_clk_past;

  // steps that each clock has held its level, up to and including this one
  assign clk_run      = (clk != clk_past) ? 3'd1 : ((clk_run_past == 3'd7) ? 3'd7 : clk_run_past + 3'd1);
  assign ring_clk_run = (ring_clk != ring_clk_past) ? 3'd1 : ((ring_clk_run_past == 3'd7) ? 3'd7 : ring_clk_run_past + 3'd1);

  // Rising edges of each clock while a reset is low, not counting the step
  // in which it falls
  function automatic logic [1:0] low_edges(logic reset_n, logic reset_n_past, logic clock_edge, logic [1:0] count);
    if (reset_n || reset_n_past) begin
      return 2'd0;
    end
    if (clock_edge && (count != 2'd3)) begin
      return count + 2'd1;
    end
    return count;
  endfunction

  assign core_low_clk  = low_edges(rst_n, rst_n_past, clk_edge, core_low_clk_past);
  assign core_low_ring = low_edges(rst_n, rst_n_past, ring_edge, core_low_ring_past);
  assign ring_low_clk  = low_edges(ring_rst_n, ring_rst_n_past, clk_edge, ring_low_clk_past);
  assign ring_low_ring = low_edges(ring_rst_n, ring_rst_n_past, ring_edge, ring_low_ring_past);

  always_ff @(posedge global_clock) begin
    started            <= 1'b1;
    clk_past           <= clk;
    ring_clk_past      <= ring_clk;
    rst_n_past         <= rst_n;
    ring_rst_n_past    <= ring_rst_n;
    clk_run_past       <= clk_run;
    ring_clk_run_past  <= ring_clk_run;
    core_low_clk_past  <= core_low_clk;
    core_low_ring_past <= core_low_ring;
    ring_low_clk_past  <= ring_low_clk;
    ring_low_ring_past <= ring_low_ring;
  end

  // ==========================================================================
  // Environment
  // ==========================================================================

  always_comb begin
    assume (!scan_mode);
    assume (!scan_en);

    // both resets low in the first step
    if (!started) begin
      assume (!rst_n);
      assume (!ring_rst_n);
    end

    // minimum high and low time of each clock
    if (started && (clk != clk_past)) begin
      assume (clk_run_past >= 3'(MIN_PHASE));
    end
    if (started && (ring_clk != ring_clk_past)) begin
      assume (ring_clk_run_past >= 3'(MIN_PHASE));
    end

    // minimum reset length
    if (started && rst_n && !rst_n_past) begin
      assume (core_low_clk_past >= 2'(RESET_EDGES));
      assume (core_low_ring_past >= 2'(RESET_EDGES));
    end
    if (started && ring_rst_n && !ring_rst_n_past) begin
      assume (ring_low_clk_past >= 2'(RESET_EDGES));
      assume (ring_low_ring_past >= 2'(RESET_EDGES));
    end
  end

  // ==========================================================================
  // Domain signals
  // ==========================================================================

  // The reset of a domain counts as asserted while its synchronized copy
  // is low, which it is from the step in which the pin falls.
  logic core_in_reset;
  logic ring_in_reset;

  assign core_in_reset = !u_dut.core_rst_n;
  assign ring_in_reset = !u_dut.ring_domain_rst_n;

  // The request's next state depends only on the load enable and on
  // registers of its own domain, so the load enable stands for it.

  // ring domain
  logic        config_take_enable;
  logic [12:0] config_src_data;
  logic        status_load_enable;
  logic [15:0] read_value_input;

  assign config_take_enable = u_dut.u_config_crossing.src_valid && u_dut.u_config_crossing.src_ready;
  assign config_src_data    = u_dut.u_config_crossing.src_data;
  assign status_load_enable = u_dut.u_status_crossing.dst_load;
  assign read_value_input   = u_dut.u_ring_node.register_value;

  // core domain
  logic        status_take_enable;
  logic [17:0] status_src_data;
  logic        config_load_enable;

  assign status_take_enable = u_dut.u_status_crossing.src_valid && u_dut.u_status_crossing.src_ready;
  assign status_src_data    = u_dut.u_status_crossing.src_data;
  assign config_load_enable = u_dut.u_config_crossing.dst_load;

  logic        config_take_enable_past = 1'b0;
  logic [12:0] config_src_data_past    = 13'd0;
  logic        status_load_enable_past = 1'b0;
  logic [15:0] read_value_input_past   = 16'd0;
  logic        status_take_enable_past = 1'b0;
  logic [17:0] status_src_data_past    = 18'd0;
  logic        config_load_enable_past = 1'b0;

  always_ff @(posedge global_clock) begin
    config_take_enable_past <= config_take_enable;
    config_src_data_past    <= config_src_data;
    status_load_enable_past <= status_load_enable;
    read_value_input_past   <= read_value_input;
    status_take_enable_past <= status_take_enable;
    status_src_data_past    <= status_src_data;
    config_load_enable_past <= config_load_enable;
  end

  // ==========================================================================
  // Transfer monitors
  // ==========================================================================

  logic config_take;
  logic config_load;
  logic config_torn;
  logic config_unstable;
  logic config_stale;
  logic status_take;
  logic status_load;
  logic status_torn;
  logic status_unstable;
  logic status_stale;

  crossing_monitor #(
    .WIDTH (13)
  ) u_config_monitor (
    .global_clock    (global_clock),
    .started         (started),
    .src_edge        (ring_edge),
    .src_rst_n       (ring_rst_n),
    .src_take_enable (config_take_enable),
    .held_data       (u_dut.u_config_crossing.held_data),
    .dst_edge        (clk_edge),
    .dst_rst_n       (rst_n),
    .dst_load_enable (config_load_enable),
    .dst_data        (u_dut.u_config_crossing.dst_data),
    .take            (config_take),
    .load            (config_load),
    .torn_load       (config_torn),
    .unstable_load   (config_unstable),
    .stale_load      (config_stale)
  );

  crossing_monitor #(
    .WIDTH (18)
  ) u_status_monitor (
    .global_clock    (global_clock),
    .started         (started),
    .src_edge        (clk_edge),
    .src_rst_n       (rst_n),
    .src_take_enable (status_take_enable),
    .held_data       (u_dut.u_status_crossing.held_data),
    .dst_edge        (ring_edge),
    .dst_rst_n       (ring_rst_n),
    .dst_load_enable (status_load_enable),
    .dst_data        (u_dut.u_status_crossing.dst_data),
    .take            (status_take),
    .load            (status_load),
    .torn_load       (status_torn),
    .unstable_load   (status_unstable),
    .stale_load      (status_stale)
  );

  // ==========================================================================
  // Properties
  // ==========================================================================

  logic ring_quiet;
  logic core_quiet;

  // no own edge and no own reset in this step
  assign ring_quiet = started && !ring_edge && !ring_in_reset;
  assign core_quiet = started && !clk_edge && !core_in_reset;

`ifndef REACH
  always_comb begin
    if (ring_quiet) begin
      config_take_enable_async: assert (config_take_enable == config_take_enable_past);
      config_src_data_async:    assert (config_src_data == config_src_data_past);
      status_load_enable_async: assert (status_load_enable == status_load_enable_past);
      read_value_input_async:   assert (read_value_input == read_value_input_past);
    end
    if (core_quiet) begin
      status_take_enable_async: assert (status_take_enable == status_take_enable_past);
      status_src_data_async:    assert (status_src_data == status_src_data_past);
      config_load_enable_async: assert (config_load_enable == config_load_enable_past);
    end

    config_torn_load:     assert (!config_torn);
    status_torn_load:     assert (!status_torn);
    config_unstable_load: assert (!config_unstable);
    status_unstable_load: assert (!status_unstable);
    config_stale_load:    assert (!config_stale);
    status_stale_load:    assert (!status_stale);
  end
`endif

  // ==========================================================================
  // Reach
  // ==========================================================================

  // The reach task claims that no run holds a load each way, then a reset of
  // each domain, then another load each way. Its counterexample shows that
  // the depth of the check covers that sequence.
  logic core_reset_again = 1'b0;
  logic ring_reset_again = 1'b0;
  logic config_before    = 1'b0;
  logic status_before    = 1'b0;
  logic config_after     = 1'b0;
  logic status_after     = 1'b0;
  logic resets_before;
  logic resets_over;

  assign resets_before = !core_reset_again && !ring_reset_again;
  assign resets_over   = core_reset_again && ring_reset_again && rst_n && ring_rst_n;

  always_ff @(posedge global_clock) begin
    if (started && rst_n_past && !rst_n) begin
      core_reset_again <= 1'b1;
    end
    if (started && ring_rst_n_past && !ring_rst_n) begin
      ring_reset_again <= 1'b1;
    end
    if (config_load && resets_before) begin
      config_before <= 1'b1;
    end
    if (status_load && resets_before) begin
      status_before <= 1'b1;
    end
    if (config_load && resets_over) begin
      config_after <= 1'b1;
    end
    if (status_load && resets_over) begin
      status_after <= 1'b1;
    end
  end

`ifdef REACH
  always_comb begin
    reach_sequence: assert (!(config_before && status_before && config_after && status_after));
  end
`endif

endmodule
