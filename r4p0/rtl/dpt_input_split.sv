// ==========================================================================
// dpt_input_split.sv  RF input skid buffer, framing and lane fan-out
// ==========================================================================

module dpt_input_split
  import dpt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // configuration from the ring node
  input  logic         config_load,
  input  logic [11:0]  config_file,
  input  logic         error_clear,
  output logic         configured,

  // RF input
  input  logic         rf_valid,
  output logic         rf_ready,
  input  logic         rf_first,
  input  logic [127:0] rf_data,

  // lanes
  output logic [3:0]   lane_valid,
  input  logic [3:0]   lane_ready,
  output logic         lane_first,
  output logic [127:0] lane_data,
  output logic [7:0]   cfg_penalty,
  output logic [3:0]   cfg_cost_shift,
  output logic [3:0]   lane_taken,
  output logic [11:0]  previous_file,

  output logic         framing_error
);

  localparam int BEAT_BITS = 10;
  localparam logic [BEAT_BITS-1:0] LINE_END = BEAT_BITS'(LINE_BEATS);

  // ==========================================================================
  // Configuration state
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      configured <= 1'b0;
    end else if (config_load) begin
      configured <= 1'b1;
    end
  end

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  logic         head_valid;
  logic         head_first;
  logic [127:0] head_data;
  logic [11:0]  head_file;
  logic         spare_valid;
  logic         spare_first;
  logic [127:0] spare_data;
  logic [11:0]  spare_file;
  logic         push;
  logic         pop;
  logic [1:0]   fill_next;
  logic         ready_next;

  assign push = rf_valid && rf_ready;

  // The spare entry takes the beat that arrives while the head is blocked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (pop) begin
        head_valid  <= spare_valid || push;
        spare_valid <= spare_valid && push;
      end else if (push) begin
        head_valid  <= 1'b1;
        spare_valid <= head_valid;
      end
    end
  end

  // Each beat carries the pending file as it stood when the beat was
  // accepted, so a beat 0 that waits for the lanes keeps its file.
  // rf_valid arrives late and would fan out to every data enable, so an
  // entry loads whenever a beat may arrive for it. Its valid bit stays low
  // when none does.
  always_ff @(posedge clk) begin
    if (pop && spare_valid) begin
      head_first <= spare_first;
      head_data  <= spare_data;
      head_file  <= spare_file;
    end else if (rf_ready && (pop || !head_valid)) begin
      head_first <= rf_first;
      head_data  <= rf_data;
      head_file  <= config_file;
    end
  end

  always_ff @(posedge clk) begin
    if (rf_ready && head_valid && !pop) begin
      spare_first <= rf_first;
      spare_data  <= rf_data;
      spare_file  <= config_file;
    end
  end

  // Ready comes from a register. It is high only when an entry is still free
  // after this edge, so any beat that it lets in has room, and the spare is
  // always empty while it is high.
  assign fill_next  = 2'(head_valid) + 2'(spare_valid) + 2'(push) - 2'(pop);
  assign ready_next = configured && (fill_next < 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rf_ready <= 1'b0;
    end else begin
      rf_ready <= ready_next;
    end
  end

  // ==========================================================================
  // Line framing
  // ==========================================================================

  logic                 hunting;
  logic [BEAT_BITS-1:0] beat_count;
  logic                 line_ended;
  logic                 drop;
  logic [3:0]           taken;
  logic                 done;
  logic                 error_found;

  assign line_ended = (beat_count == LINE_END);
  assign drop       = hunting ? !head_first : (line_ended && !head_first);
  assign done       = !drop && ((taken | lane_ready) == 4'hf);
  assign pop        = head_valid && (drop || done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunting    <= 1'b1;
      beat_count <= '0;
    end else if (pop) begin
      hunting <= drop;
      if (head_first) begin
        beat_count <= BEAT_BITS'(1);
      end else if (!drop) begin
        beat_count <= beat_count + BEAT_BITS'(1);
      end
    end
  end

  // a flag inside a line, or none after beat 543
  assign error_found = pop && !hunting && (head_first != line_ended);

  // An error found in the cycle of a clear stays set, so no error is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framing_error <= 1'b0;
    end else if (error_found) begin
      framing_error <= 1'b1;
    end else if (error_clear) begin
      framing_error <= 1'b0;
    end
  end

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // The head beat goes to all four lanes, and it is done once every lane has
  // taken it.
  assign lane_valid     = {4{head_valid && !drop}} & ~taken;
  assign lane_first     = head_first;
  assign lane_data      = head_data;
  assign cfg_penalty    = head_file[7:0];
  assign cfg_cost_shift = head_file[11:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 4'h0;
    end else if (pop || !head_valid) begin
      taken <= 4'h0;
    end else begin
      taken <= taken | lane_ready;
    end
  end

  // file of the last beat that every lane has taken, for the lane spares
  always_ff @(posedge clk) begin
    if (pop && !drop) begin
      previous_file <= head_file;
    end
  end

  assign lane_taken = taken;

endmodule
