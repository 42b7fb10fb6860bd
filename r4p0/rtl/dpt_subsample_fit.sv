// ==========================================================================
// dpt_subsample_fit.sv  Parabolic subsample fit at the track
// ==========================================================================

module dpt_subsample_fit
  import dpt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 track_valid,
  input  logic [LAG_BITS-1:0]  track_lag,
  input  logic [COST_BITS-1:0] cost_prev,
  input  logic [COST_BITS-1:0] cost,
  input  logic [COST_BITS-1:0] cost_next,

  output logic                 fit_valid,
  output logic [15:0]          displacement
);

  localparam logic [LAG_BITS-1:0] LAST_LAG = LAG_BITS'(LAGS - 1);

  // one restoring division step on a remainder below the divisor
  function automatic logic [7:0] divide_step(input logic [6:0] remainder, input logic [6:0] divisor);
    logic [7:0] doubled;
    doubled = {remainder, 1'b0};
    if (doubled >= {1'b0, divisor}) begin
      return {1'b1, 7'(doubled - {1'b0, divisor})};
    end
    return {1'b0, doubled[6:0]};
  endfunction

  // last step, quotient bit only
  function automatic logic divide_bit(input logic [6:0] remainder, input logic [6:0] divisor);
    return ({remainder, 1'b0} >= {1'b0, divisor});
  endfunction

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic                 input_valid;
  logic [LAG_BITS-1:0]  input_lag;
  logic [COST_BITS-1:0] input_prev;
  logic [COST_BITS-1:0] input_cost;
  logic [COST_BITS-1:0] input_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= track_valid;
    end
  end

  // The data registers load every cycle, so the late lockstep join drives
  // only the valid bit and not these enables.
  always_ff @(posedge clk) begin
    input_lag  <= track_lag;
    input_prev <= cost_prev;
    input_cost <= cost;
    input_next <= cost_next;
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
  logic                setup_zero;
  logic                setup_clamped;
  logic                setup_negative;
  logic [6:0]          setup_remainder;
  logic [6:0]          setup_divisor;

  // inner lag, parabola through both neighbours
  assign denominator    = 9'(input_prev) - 9'({input_cost, 1'b0}) + 9'(input_next);
  assign numerator      = 8'(input_prev) - 8'(input_next);
  assign magnitude      = numerator[7] ? 7'(-numerator) : 7'(numerator);
  assign inner_zero     = denominator <= 0;
  assign inner_clamped  = ({2'b00, magnitude} >= denominator);

  // edge lag, costs one and two lags inward
  assign first_lag        = input_lag == '0;
  assign last_lag         = input_lag == LAST_LAG;
  assign edge_lag         = first_lag || last_lag;
  assign edge_near        = first_lag ? input_next : input_prev;
  assign edge_far         = first_lag ? input_prev : input_next;
  assign edge_denominator = 8'(edge_far) - 8'(edge_near);
  assign edge_numerator   = 9'(input_cost) - 9'({edge_near, 1'b0}) + 9'(edge_far);
  assign edge_zero        = (edge_denominator <= 0) ? (input_cost <= edge_near) : (edge_numerator <= 0);

  // Because num - den = e0 - e1, the clamp compares the edge cost with the
  // near cost. That also clamps a cost that falls inward with no inner rise.
  assign edge_clamped = input_cost >= edge_near;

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

  always_ff @(posedge clk) begin
    setup_lag       <= input_lag;
    setup_zero      <= offset_zero;
    setup_clamped   <= offset_clamped;
    setup_negative  <= offset_negative;
    setup_remainder <= offset_remainder;
    setup_divisor   <= offset_divisor;
  end

  // ==========================================================================
  // Divider, 128 |num| / den in three stages
  // ==========================================================================

  // Only a magnitude below the divisor reaches the quotient, so seven
  // quotient bits are enough. Two bits are found in each stage.
  logic [3:0]          divide_valid;
  logic [LAG_BITS-1:0] divide_lag      [4];
  logic                divide_zero     [4];
  logic                divide_clamped  [4];
  logic                divide_negative [4];
  logic [6:0]          divide_quotient [4];
  logic [6:0]          divide_divisor  [3];
  logic [6:0]          divide_remainder[3];

  logic [7:0] step_a;
  logic [7:0] step_b;
  logic [7:0] step_c;
  logic [7:0] step_d;
  logic [7:0] step_e;
  logic [7:0] step_f;
  logic       step_g;

  assign step_a = divide_step(setup_remainder, setup_divisor);
  assign step_b = divide_step(step_a[6:0], setup_divisor);
  assign step_c = divide_step(divide_remainder[0], divide_divisor[0]);
  assign step_d = divide_step(step_c[6:0], divide_divisor[0]);
  assign step_e = divide_step(divide_remainder[1], divide_divisor[1]);
  assign step_f = divide_step(step_e[6:0], divide_divisor[1]);
  assign step_g = divide_bit(divide_remainder[2], divide_divisor[2]);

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
    divide_zero[0]      <= setup_zero;
    divide_clamped[0]   <= setup_clamped;
    divide_negative[0]  <= setup_negative;
    divide_divisor[0]   <= setup_divisor;
    divide_remainder[0] <= step_b[6:0];
    divide_quotient[0]  <= {step_a[7], step_b[7], 5'd0};
  end

  // quotient bits 4 and 3
  always_ff @(posedge clk) begin
    divide_lag[1]       <= divide_lag[0];
    divide_zero[1]      <= divide_zero[0];
    divide_clamped[1]   <= divide_clamped[0];
    divide_negative[1]  <= divide_negative[0];
    divide_divisor[1]   <= divide_divisor[0];
    divide_remainder[1] <= step_d[6:0];
    divide_quotient[1]  <= {divide_quotient[0][6:5], step_c[7], step_d[7], 3'd0};
  end

  // quotient bits 2 and 1
  always_ff @(posedge clk) begin
    divide_lag[2]       <= divide_lag[1];
    divide_zero[2]      <= divide_zero[1];
    divide_clamped[2]   <= divide_clamped[1];
    divide_negative[2]  <= divide_negative[1];
    divide_divisor[2]   <= divide_divisor[1];
    divide_remainder[2] <= step_f[6:0];
    divide_quotient[2]  <= {divide_quotient[1][6:3], step_e[7], step_f[7], 1'b0};
  end

  // quotient bit 0
  always_ff @(posedge clk) begin
    divide_lag[3]      <= divide_lag[2];
    divide_zero[3]     <= divide_zero[2];
    divide_clamped[3]  <= divide_clamped[2];
    divide_negative[3] <= divide_negative[2];
    divide_quotient[3] <= {divide_quotient[2][6:1], step_g};
  end

  // ==========================================================================
  // Offset and displacement
  // ==========================================================================

  logic signed [8:0] offset;

  always_comb begin
    if (divide_zero[3]) begin
      offset = 9'sd0;
    end else if (divide_clamped[3]) begin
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

  always_ff @(posedge clk) begin
    displacement <= {4'd0, divide_lag[3], 8'd0} + 16'(offset);
  end

endmodule
