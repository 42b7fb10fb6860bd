// ==========================================================================
// dpt_subsample_fit.sv  Parabolic subsample fit at the track
// ==========================================================================

module dpt_subsample_fit
  import dpt_pkg::*;
#(
  parameter int DISPLACEMENT_BITS = LAG_BITS + 8
)
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         track_valid,
  input  logic [LAG_BITS-1:0]          track_lag,
  input  logic [COST_BITS-1:0]         cost_prev,
  input  logic [COST_BITS-1:0]         cost,
  input  logic [COST_BITS-1:0]         cost_next,

  output logic                         fit_valid,
  output logic [DISPLACEMENT_BITS-1:0] displacement
);

  localparam logic [LAG_BITS-1:0] LAST_LAG = LAG_BITS'(LAGS - 1);

  // Two restoring division steps on a remainder below the divisor. Both
  // outcomes of the first step are tried in parallel with it, so the second
  // quotient bit does not wait for the first remainder.
  function automatic logic [8:0] divide_pair(input logic [6:0] remainder, input logic [6:0] divisor);
    // Only the borrow and the low bits of each trial are used.
    // verilator lint_off UNUSEDSIGNAL
    logic [8:0] once;
    logic [9:0] after_zero;
    logic [9:0] after_one;
    // verilator lint_on UNUSEDSIGNAL
    logic       high;
    logic       low;
    logic [6:0] left;
    once       = {1'b0, remainder, 1'b0} - {2'b00, divisor};
    after_zero = {1'b0, remainder, 2'b00} - {3'b000, divisor};
    after_one  = {1'b0, remainder, 2'b00} - {3'b000, divisor} - {2'b00, divisor, 1'b0};
    high       = !once[8];
    if (high) begin
      low  = !after_one[9];
      left = low ? after_one[6:0] : {once[5:0], 1'b0};
    end else begin
      low  = !after_zero[9];
      left = low ? after_zero[6:0] : {remainder[4:0], 2'b00};
    end
    return {high, low, left};
  endfunction

  // last step, quotient bit only
  function automatic logic divide_bit(input logic [6:0] remainder, input logic [6:0] divisor);
    return ({remainder, 1'b0} >= {1'b0, divisor});
  endfunction

  // ==========================================================================
  // Input stage
  // ==========================================================================

  // The data registers load every cycle and take the intake head directly,
  // so the data runs one cycle ahead of its valid bit until the output
  // stage, where the narrow displacement takes the cycle back. The late
  // lockstep join drives only the valid bit.
  logic input_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= track_valid;
    end
  end

  // ==========================================================================
  // Numerator, denominator and special cases
  // ==========================================================================

  logic signed [8:0]   denominator;
  logic signed [7:0]   numerator;
  logic [6:0]          magnitude;
  logic                inner_zero;
  logic                inner_clamped;

  logic                 first_lag;
  logic                 last_lag;
  logic                 edge_lag;
  logic [COST_BITS-1:0] edge_near;
  logic [COST_BITS-1:0] edge_far;
  logic signed [7:0]    edge_denominator;
  logic signed [8:0]    edge_numerator;
  logic                 edge_zero;
  logic                 edge_clamped;

  logic                offset_zero;
  logic                offset_clamped;
  logic                offset_negative;
  logic [6:0]          offset_remainder;
  logic [6:0]          offset_divisor;

  logic                setup_valid;
  logic [LAG_BITS-1:0] setup_lag;
  logic                setup_clamped;
  logic                setup_negative;
  logic [6:0]          setup_remainder;
  logic [6:0]          setup_divisor;

  // inner lag, parabola through both neighbours
  assign denominator    = 9'(cost_prev) - 9'({cost, 1'b0}) + 9'(cost_next);
  assign numerator      = 8'(cost_prev) - 8'(cost_next);
  assign magnitude      = numerator[7] ? 7'(-numerator) : 7'(numerator);
  assign inner_zero     = denominator <= 0;
  assign inner_clamped  = ({2'b00, magnitude} >= denominator);

  // edge lag, costs one and two lags inward
  assign first_lag        = track_lag == '0;
  assign last_lag         = track_lag == LAST_LAG;
  assign edge_lag         = first_lag || last_lag;
  assign edge_near        = first_lag ? cost_next : cost_prev;
  assign edge_far         = first_lag ? cost_prev : cost_next;
  assign edge_denominator = 8'(edge_far) - 8'(edge_near);
  assign edge_numerator   = 9'(cost) - 9'({edge_near, 1'b0}) + 9'(edge_far);
  assign edge_zero        = (edge_denominator <= 0) ? (cost <= edge_near) : (edge_numerator <= 0);

  // Because num - den = e0 - e1, the clamp compares the edge cost with the
  // near cost. That also clamps a cost that falls inward with no inner rise.
  assign edge_clamped = cost >= edge_near;

  // rule select
  assign offset_zero      = edge_lag ? edge_zero : inner_zero;
  assign offset_clamped   = edge_lag ? edge_clamped : inner_clamped;
  assign offset_negative  = edge_lag ? last_lag : numerator[7];
  assign offset_remainder = edge_lag ? edge_numerator[6:0] : magnitude;
  assign offset_divisor   = edge_lag ? edge_denominator[6:0] : denominator[6:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_valid <= 1'b0;
    end else begin
      setup_valid <= input_valid;
    end
  end

  // A zero offset enters the divider as 0 / 1, so its quotient comes out 0
  // and no flag has to travel with it.
  always_ff @(posedge clk) begin
    setup_lag       <= track_lag;
    setup_clamped   <= offset_clamped && !offset_zero;
    setup_negative  <= offset_negative;
    setup_remainder <= offset_zero ? 7'd0 : offset_remainder;
    setup_divisor   <= offset_zero ? 7'd1 : offset_divisor;
  end

  // ==========================================================================
  // Divider, 128 |num| / den in three stages
  // ==========================================================================

  // Only a magnitude below the divisor reaches the quotient, so seven
  // quotient bits are enough. Two bits are found in each stage.
  logic [3:0]          divide_valid;
  logic [LAG_BITS-1:0] divide_lag      [4];
  logic                divide_clamped  [4];
  logic                divide_negative [4];
  logic [6:0]          divide_quotient [4];
  logic [6:0]          divide_divisor  [3];
  logic [6:0]          divide_remainder[3];

  logic [8:0] pair_0;
  logic [8:0] pair_1;
  logic [8:0] pair_2;
  logic       step_last;

  assign pair_0    = divide_pair(setup_remainder, setup_divisor);
  assign pair_1    = divide_pair(divide_remainder[0], divide_divisor[0]);
  assign pair_2    = divide_pair(divide_remainder[1], divide_divisor[1]);
  assign step_last = divide_bit(divide_remainder[2], divide_divisor[2]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_valid <= 4'b0000;
    end else begin
      divide_valid <= {divide_valid[2:0], setup_valid};
    end
  end

  // quotient bits 6 and 5
  always_ff @(posedge clk) begin
    divide_lag[0]       <= setup_lag;
    divide_clamped[0]   <= setup_clamped;
    divide_negative[0]  <= setup_negative;
    divide_divisor[0]   <= setup_divisor;
    divide_remainder[0] <= pair_0[6:0];
    divide_quotient[0]  <= {pair_0[8:7], 5'd0};
  end

  // quotient bits 4 and 3
  always_ff @(posedge clk) begin
    divide_lag[1]       <= divide_lag[0];
    divide_clamped[1]   <= divide_clamped[0];
    divide_negative[1]  <= divide_negative[0];
    divide_divisor[1]   <= divide_divisor[0];
    divide_remainder[1] <= pair_1[6:0];
    divide_quotient[1]  <= {divide_quotient[0][6:5], pair_1[8:7], 3'd0};
  end

  // quotient bits 2 and 1
  always_ff @(posedge clk) begin
    divide_lag[2]       <= divide_lag[1];
    divide_clamped[2]   <= divide_clamped[1];
    divide_negative[2]  <= divide_negative[1];
    divide_divisor[2]   <= divide_divisor[1];
    divide_remainder[2] <= pair_2[6:0];
    divide_quotient[2]  <= {divide_quotient[1][6:3], pair_2[8:7], 1'b0};
  end

  // quotient bit 0
  always_ff @(posedge clk) begin
    divide_lag[3]      <= divide_lag[2];
    divide_clamped[3]  <= divide_clamped[2];
    divide_negative[3] <= divide_negative[2];
    divide_quotient[3] <= {divide_quotient[2][6:1], step_last};
  end

  // ==========================================================================
  // Offset and displacement
  // ==========================================================================

  logic signed [8:0] offset;

  always_comb begin
    if (divide_clamped[3]) begin
      offset = divide_negative[3] ? -9'sd128 : 9'sd128;
    end else if (divide_negative[3]) begin
      offset = -signed'({2'b00, divide_quotient[3]});
    end else begin
      offset = signed'({2'b00, divide_quotient[3]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
    end else begin
      fit_valid <= divide_valid[3];
    end
  end

  logic [DISPLACEMENT_BITS-1:0] early_displacement;

  always_ff @(posedge clk) begin
    early_displacement <= {divide_lag[3], 8'd0} + DISPLACEMENT_BITS'(offset);
    displacement       <= early_displacement;
  end

endmodule
