// ==========================================================================
// dpt_handshake.sv  Held-data four-phase clock crossing
// ==========================================================================

module dpt_handshake #(
  parameter int WIDTH = 12
) (
  // source side
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_peer_up,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,

  // destination side
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_load,
  output logic [WIDTH-1:0] dst_data
);

  logic             taken;
  logic             request;
  logic             request_synced;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic             armed;
  logic [WIDTH-1:0] held_data;

  // ==========================================================================
  // Source
  // ==========================================================================

  // The acknowledge synchronizer leaves reset at 1, so a source that leaves
  // reset waits for the destination to drop its acknowledge first.
  dpt_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (src_clk),
    .rst_n    (src_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_synced)
  );

  assign src_ready = src_peer_up && !taken && !request && !acknowledge_synced;

  // The request rises one edge after the held data is taken. A source reset
  // that meets the taking edge can tear the held data, but it also clears
  // taken, so that word is never requested. While the destination is in
  // reset the request is withdrawn, and the source sends again afterwards.
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      taken   <= 1'b0;
      request <= 1'b0;
    end else if (!src_peer_up) begin
      taken   <= 1'b0;
      request <= 1'b0;
    end else begin
      taken <= src_valid && src_ready;
      if (taken) begin
        request <= 1'b1;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_valid && src_ready) begin
      held_data <= src_data;
    end
  end

  // ==========================================================================
  // Destination
  // ==========================================================================

  // The request synchronizer leaves reset at 1, and the destination is armed
  // only once it has seen the request low. A request that was raised before
  // a destination reset is therefore never loaded.
  dpt_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (dst_clk),
    .rst_n    (dst_rst_n),
    .async_in (request),
    .sync_out (request_synced)
  );

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      armed       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_synced) begin
        armed <= 1'b1;
      end
      acknowledge <= request_synced && armed;
    end
  end

  // load on the rising edge of the synchronized request
  assign dst_load = request_synced && armed && !acknowledge;

  always_ff @(posedge dst_clk) begin
    if (dst_load) begin
      dst_data <= held_data;
    end
  end

endmodule
