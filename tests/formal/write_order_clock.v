// ==========================================================================
// write_order_clock.v  Free-running clock around the write order proof
// ==========================================================================

// The clock toggles in every step from a free phase, so k steps of the
// induction cover k/2 cycles. The reset and every other input stay free
// in every step.
module write_order_clock (
  input  wire        rst_n,
  input  wire        in_valid,
  input  wire        in_first,
  input  wire [15:0] in_pre,
  input  wire [15:0] in_post,
  input  wire [7:0]  cfg_penalty,
  input  wire [3:0]  cfg_cost_shift,
  input  wire        trk_ready,
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [7:0]  scan_in
);

  reg clk;

  always @($global_clock) begin
    clk <= !clk;
  end

  write_order u_order (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_pre         (in_pre),
    .in_post        (in_post),
    .cfg_penalty    (cfg_penalty),
    .cfg_cost_shift (cfg_cost_shift),
    .trk_ready      (trk_ready),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in)
  );

endmodule
