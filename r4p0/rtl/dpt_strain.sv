// ==========================================================================
// dpt_strain.sv  Nine-sample least-squares strain
// ==========================================================================

module dpt_strain (
  input  logic        clk,
  input  logic        advance,

  input  logic        window_shift,
  input  logic [15:0] displacement_in,

  input  logic        delay_shift,
  input  logic        strain_load,
  input  logic        strain_take,
  input  logic        strain_hold,

  output logic [15:0] displacement_out,
  output logic [15:0] strain_out
);

  localparam logic signed [30:0] ROUNDING = 31'sd8192;

  // ==========================================================================
  // Window, newest sample in tap 0
  // ==========================================================================

  logic signed [15:0] window [9];

  always_ff @(posedge clk) begin
    if (window_shift) begin
      window[0] <= signed'(displacement_in);
      for (int tap = 1; tap < 9; tap++) begin
        window[tap] <= window[tap-1];
      end
    end
  end

  // ==========================================================================
  // Weighted sum about the centre tap
  // ==========================================================================

  logic signed [16:0] difference_1;
  logic signed [16:0] difference_2;
  logic signed [16:0] difference_3;
  logic signed [16:0] difference_4;
  logic signed [17:0] slope_sum;
  logic signed [17:0] sum;
  logic        [15:0] sum_displacement;

  // The differences of mirrored taps are registered as the window shifts,
  // from the taps that are about to move into place, so the weighted sum
  // starts from registers and fits the period.
  always_ff @(posedge clk) begin
    if (window_shift) begin
      difference_1 <= 17'(window[2]) - 17'(window[4]);
      difference_2 <= 17'(window[1]) - 17'(window[5]);
      difference_3 <= 17'(window[0]) - 17'(window[6]);
      difference_4 <= 17'(signed'(displacement_in)) - 17'(window[7]);
    end
  end

  assign slope_sum    = 18'(difference_1) + (18'(difference_2) <<< 1) + 18'(difference_3) + (18'(difference_3) <<< 1) + (18'(difference_4) <<< 2);

  always_ff @(posedge clk) begin
    if (advance) begin
      sum              <= slope_sum;
      sum_displacement <= window[8];
    end
  end

  // ==========================================================================
  // Scaling by 4369 / 16384, rounded half up
  // ==========================================================================

  // 4369 is 17 times 257, so the product is built in two stages of one adder each.
  logic signed [22:0] partial;
  logic        [15:0] partial_displacement;

  always_ff @(posedge clk) begin
    if (advance) begin
      partial              <= (23'(sum) <<< 4) + 23'(sum);
      partial_displacement <= sum_displacement;
    end
  end

  // The low bits of the product only carry into the result.
  // verilator lint_off UNUSEDSIGNAL
  logic signed [30:0] product;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [15:0] scaled;
  logic        [15:0] scaled_displacement;

  assign product = (31'(partial) <<< 8) + 31'(partial) + ROUNDING;

  always_ff @(posedge clk) begin
    if (advance) begin
      scaled              <= product[29:14];
      scaled_displacement <= partial_displacement;
    end
  end

  // ==========================================================================
  // Edge hold and output
  // ==========================================================================

  logic signed [15:0] delayed [4];

  always_ff @(posedge clk) begin
    if (delay_shift) begin
      delayed[0] <= scaled;
      delayed[1] <= delayed[0];
      delayed[2] <= delayed[1];
      delayed[3] <= delayed[2];
    end
  end

  always_ff @(posedge clk) begin
    if (strain_load) begin
      displacement_out <= scaled_displacement;
      if (strain_take) begin
        strain_out <= scaled;
      end else if (!strain_hold) begin
        strain_out <= delayed[3];
      end
    end
  end

endmodule
