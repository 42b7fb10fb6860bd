// ==========================================================================
// dpt_output.sv  Output buffer, east-edge registers and line count
// ==========================================================================

module dpt_output
  import dpt_pkg::*;
#(
  parameter int DISPLACEMENT_BITS = LAG_BITS + 8,
  parameter int STRAIN_BITS       = 15,
  parameter int LANE_BITS         = DISPLACEMENT_BITS + STRAIN_BITS
)
(
  input  logic                   clk,
  input  logic                   rst_n,

  // strain stream, lane k in bits LANE_BITS*k and up, displacement lowest
  input  logic                   stream_valid,
  input  logic                   stream_first,
  input  logic                   stream_last,
  input  logic [4*LANE_BITS-1:0] stream_data,

  // buffer state for the reorder reads and the stream
  output logic                   read_room,
  output logic                   advance,

  // output port
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic                   out_first,
  output logic [127:0]           out_data,

  output logic [15:0]            line_count
);

  localparam int DEPTH      = 3;
  localparam int WORD_BITS  = 4 * LANE_BITS;
  localparam int ENTRY_BITS = WORD_BITS + 2;

  // ==========================================================================
  // Buffer
  // ==========================================================================

  logic [ENTRY_BITS-1:0] entry [DEPTH];
  logic [1:0]            write_index;
  logic [1:0]            read_index;
  logic [1:0]            fill;
  logic                  push;
  logic                  pop;
  logic                  load_output;
  logic [ENTRY_BITS-1:0] head;

  // The stream moves while an entry is free. A read may start only while two
  // are free, because its word reaches the capture registers one cycle later
  // and must move on at once.
  assign advance   = (fill < 2'(DEPTH));
  assign read_room = (fill < 2'(DEPTH - 1));

  assign push        = stream_valid && advance;
  assign load_output = !out_valid || out_ready;
  assign pop         = load_output && (fill != 2'd0);

  // read_index stays below DEPTH, so the last arm serves entry 2
  always_comb begin
    case (read_index)
      2'd0:    head = entry[0];
      2'd1:    head = entry[1];
      default: head = entry[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_index] <= {stream_last, stream_first, stream_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index  <= 2'd0;
      fill        <= 2'd0;
    end else begin
      if (push) begin
        write_index <= (write_index == 2'(DEPTH - 1)) ? 2'd0 : write_index + 2'd1;
      end
      if (pop) begin
        read_index <= (read_index == 2'(DEPTH - 1)) ? 2'd0 : read_index + 2'd1;
      end
      if (push && !pop) begin
        fill <= fill + 2'd1;
      end else if (pop && !push) begin
        fill <= fill - 2'd1;
      end
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  logic last;

  // out_data and out_first hold while a beat waits for out_ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      last      <= 1'b0;
    end else if (load_output) begin
      out_valid <= pop;
      out_first <= pop && head[WORD_BITS];
      last      <= pop && head[WORD_BITS+1];
    end
  end

  // out_ready has little of the period left, so it only enables these
  // registers, and an empty buffer loads a word that out_valid does not cover.
  logic [WORD_BITS-1:0] out_word;

  always_ff @(posedge clk) begin
    if (load_output) begin
      out_word <= head[WORD_BITS-1:0];
    end
  end

  // Displacement never reaches bit DISPLACEMENT_BITS, so the upper bits of
  // its field are tied to 0. Strain bits above the stored ones repeat its
  // sign.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [DISPLACEMENT_BITS-1:0] displacement;
    logic [STRAIN_BITS-1:0]       strain;

    assign displacement = out_word[LANE_BITS*lane +: DISPLACEMENT_BITS];
    assign strain       = out_word[LANE_BITS*lane+DISPLACEMENT_BITS +: STRAIN_BITS];

    assign out_data[32*lane +: 16]    = 16'(displacement);
    assign out_data[32*lane+16 +: 16] = 16'(signed'(strain));
  end

  // ==========================================================================
  // Line count
  // ==========================================================================

  // out_ready arrives late in the cycle, so the count follows one cycle after
  // the last beat is taken.
  logic line_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_done  <= 1'b0;
      line_count <= 16'd0;
    end else begin
      line_done <= out_valid && out_ready && last;
      if (line_done) begin
        line_count <= line_count + 16'd1;
      end
    end
  end

endmodule
