// ==========================================================================
// dpt_strain.sv  Nine-sample least-squares strain
// ==========================================================================

module dpt_strain
  import dpt_pkg::*;
#(
  parameter int DISPLACEMENT_BITS = LAG_BITS + 8,
  parameter int STRAIN_BITS       = 15
)
(
  input  logic                         clk,
  input  logic                         advance,

  input  logic                         window_shift,
  input  logic [DISPLACEMENT_BITS-1:0] displacement_in,

  input  logic                         delay_shift,
  input  logic                         strain_load,
  input  logic                         strain_take,
  input  logic                         strain_hold,

  output logic [DISPLACEMENT_BITS-1:0] displacement_out,
  output logic [STRAIN_BITS-1:0]       strain_out
);

  // Displacement lies in 0 to 256*(LAGS-1), so |S| stays at or below
  // 10*256*(LAGS-1) and the sums below are sized from that bound.
  localparam int SUM_LIMIT    = 10 * 256 * (LAGS - 1);
  localparam int SUM_BITS     = $clog2(SUM_LIMIT + 1) + 1;
  localparam int PARTIAL_BITS = $clog2(17 * SUM_LIMIT + 1) + 1;
  localparam int PRODUCT_BITS = SUM_BITS + 14;

  localparam logic signed [PRODUCT_BITS-1:0] ROUNDING = PRODUCT_BITS'(8192);

  // ==========================================================================
  // Window, newest sample in tap 0
  // ==========================================================================

  logic [DISPLACEMENT_BITS-1:0] window [9];

  always_ff @(posedge clk) begin
    if (window_shift) begin
      window[0] <= displacement_in;
      for (int tap = 1; tap < 9; tap++) begin
        window[tap] <= window[tap-1];
      end
    end
  end

  // ==========================================================================
  // Weighted sum about the centre tap
  // ==========================================================================

  logic signed [SUM_BITS-1:0]   tap [9];
  logic signed [SUM_BITS-1:0]   slope_sum;
  logic signed [SUM_BITS-1:0]   sum;
  logic [DISPLACEMENT_BITS-1:0] sum_displacement;

  always_comb begin
    for (int index = 0; index < 9; index++) begin
      tap[index] = signed'(SUM_BITS'(window[index]));
    end
  end

  // The sum is written as one list of taps, not as differences of mirrored
  // taps, so that it is built as a single adder tree.
  assign slope_sum = tap[3] + (tap[2] <<< 1) + tap[1] + (tap[1] <<< 1) + (tap[0] <<< 2)
                   - tap[5] - (tap[6] <<< 1) - tap[7] - (tap[7] <<< 1) - (tap[8] <<< 2);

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
  logic signed [PARTIAL_BITS-1:0] partial;
  logic [DISPLACEMENT_BITS-1:0]   partial_displacement;

  always_ff @(posedge clk) begin
    if (advance) begin
      partial              <= (PARTIAL_BITS'(sum) <<< 4) + PARTIAL_BITS'(sum);
      partial_displacement <= sum_displacement;
    end
  end

  // The low bits of the product only carry into the result.
  // verilator lint_off UNUSEDSIGNAL
  logic signed [PRODUCT_BITS-1:0] product;
  // verilator lint_on UNUSEDSIGNAL
  logic signed [STRAIN_BITS-1:0]  scaled;
  logic [DISPLACEMENT_BITS-1:0]   scaled_displacement;

  assign product = (PRODUCT_BITS'(partial) <<< 8) + PRODUCT_BITS'(partial) + ROUNDING;

  always_ff @(posedge clk) begin
    if (advance) begin
      scaled              <= product[14 +: STRAIN_BITS];
      scaled_displacement <= partial_displacement;
    end
  end

  // ==========================================================================
  // Edge hold and output
  // ==========================================================================

  logic signed [STRAIN_BITS-1:0] delayed [4];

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
