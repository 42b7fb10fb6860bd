// ==========================================================================
// dpt_lane_input.sv  Lane port registers, beat count and write interlock
// ==========================================================================

module dpt_lane_input
  import dpt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic                   in_first,
  input  logic [SAMPLE_BITS-1:0] in_pre,
  input  logic [SAMPLE_BITS-1:0] in_post,
  input  logic [7:0]             cfg_penalty,
  input  logic [3:0]             cfg_cost_shift,

  input  logic [ADDR_BITS:0]     read_count,

  output logic                   beat_valid,
  output logic                   beat_first,
  output logic                   beat_enter,
  output logic                   beat_leave,
  output logic                   beat_sample,
  output logic                   beat_sample_first,
  output logic [SAMPLE_BITS-1:0] beat_pre,
  output logic [SAMPLE_BITS-1:0] beat_post,
  output logic [7:0]             line_penalty,
  output logic [3:0]             line_cost_shift
);

  // ==========================================================================
  // Beat numbers
  // ==========================================================================

  // Samples are taken at the beat offset of the widest lag span whatever
  // LAGS is, so sample 511 always completes at beat 541 with the line.
  localparam int BEAT_BITS = 10;
  localparam int LAG_SPAN  = 1 << LAG_BITS;

  localparam logic [BEAT_BITS-1:0] ENTER_BEAT        = BEAT_BITS'(LAG_SPAN - 1);
  localparam logic [BEAT_BITS-1:0] LEAVE_BEAT        = BEAT_BITS'(LAG_SPAN + KERNEL - 1);
  localparam logic [BEAT_BITS-1:0] FIRST_SAMPLE_BEAT = BEAT_BITS'(LAG_SPAN + KERNEL - 2);
  localparam logic [BEAT_BITS-1:0] FINAL_SAMPLE_BEAT = BEAT_BITS'(LAST_BEAT);
  localparam logic [BEAT_BITS-1:0] FINAL_LINE_BEAT   = BEAT_BITS'(LINE_BEATS - 1);

  logic                   port_valid;
  logic                   port_ready;
  logic                   port_first;
  logic [SAMPLE_BITS-1:0] port_pre;
  logic [SAMPLE_BITS-1:0] port_post;
  logic [7:0]             port_penalty;
  logic [3:0]             port_cost_shift;

  logic                   ready_q;
  logic                   line_open;
  logic [BEAT_BITS-1:0]   beat_count;
  logic                   accept;
  logic [BEAT_BITS-1:0]   beat_index;
  logic [BEAT_BITS-1:0]   next_index;
  logic [BEAT_BITS-1:0]   later_index;
  logic [BEAT_BITS:0]     guard_limit;
  logic                   next_blocked;
  logic                   later_blocked;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_ready <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    port_first      <= in_first;
    port_pre        <= in_pre;
    port_post       <= in_post;
    port_penalty    <= cfg_penalty;
    port_cost_shift <= cfg_cost_shift;
  end

  assign in_ready = ready_q;

  // ==========================================================================
  // Line framing
  // ==========================================================================

  // beats outside a line are taken and dropped
  assign accept     = port_valid & port_ready;
  assign beat_index = port_first ? '0 : beat_count;
  assign beat_valid = accept & (port_first | line_open);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      line_open  <= 1'b0;
    end else if (beat_valid) begin
      beat_count <= beat_index + 1'b1;
      line_open  <= beat_index != FINAL_LINE_BEAT;
    end
  end

  // line configuration
  always_ff @(posedge clk) begin
    if (beat_valid & port_first) begin
      line_penalty    <= port_penalty;
      line_cost_shift <= port_cost_shift;
    end
  end

  // beat flags
  assign beat_first        = port_first;
  assign beat_enter        = beat_index >= ENTER_BEAT;
  assign beat_leave        = beat_index >= LEAVE_BEAT;
  assign beat_sample       = beat_index >= FIRST_SAMPLE_BEAT && beat_index <= FINAL_SAMPLE_BEAT;
  assign beat_sample_first = beat_index == FIRST_SAMPLE_BEAT;
  assign beat_pre          = port_pre;
  assign beat_post         = port_post;

  // ==========================================================================
  // Write interlock
  // ==========================================================================

  // Beat b is taken only while b - 30 < r, which is b - (14+LAGS) < r at
  // 16 lags. The registered ready governs either the next beat or the one
  // after it, and both are checked because only the first may still be a
  // sample beat at the end of a line.
  assign next_index    = beat_valid ? beat_index + 1'b1 : beat_count;
  assign later_index   = next_index + 1'b1;
  assign guard_limit   = {1'b0, FIRST_SAMPLE_BEAT} + {1'b0, read_count};
  assign next_blocked  = next_index >= FIRST_SAMPLE_BEAT
                       && next_index <= FINAL_SAMPLE_BEAT
                       && {1'b0, next_index} >= guard_limit;
  assign later_blocked = later_index >= FIRST_SAMPLE_BEAT
                       && later_index <= FINAL_SAMPLE_BEAT
                       && {1'b0, later_index} >= guard_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !(next_blocked | later_blocked);
    end
  end

endmodule
