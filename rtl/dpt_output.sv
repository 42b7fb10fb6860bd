// ==========================================================================
// dpt_output.sv  Output buffer, east-edge registers and line count
// ==========================================================================

module dpt_output (
  input  logic         clk,
  input  logic         rst_n,

  // strain stream
  input  logic         stream_valid,
  input  logic         stream_first,
  input  logic         stream_last,
  input  logic [127:0] stream_data,

  // credit for the reorder reads
  output logic         output_room,
  input  logic         output_reserve,

  // output port
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_first,
  output logic [127:0] out_data,

  output logic [15:0]  line_count
);

  // Reads are issued against credit, and a credit returns when its beat
  // leaves the buffer. Eight entries cover the seven cycles from a read to
  // the buffer, so the stream runs at one beat a cycle.
  localparam int DEPTH      = 8;
  localparam int INDEX_BITS = 3;

  // ==========================================================================
  // Credit count
  // ==========================================================================

  logic [INDEX_BITS:0] credit_used;
  logic                pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_used <= '0;
    end else if (output_reserve && !pop) begin
      credit_used <= credit_used + (INDEX_BITS+1)'(1);
    end else if (pop && !output_reserve) begin
      credit_used <= credit_used - (INDEX_BITS+1)'(1);
    end
  end

  assign output_room = (credit_used < (INDEX_BITS+1)'(DEPTH));

  // ==========================================================================
  // Buffer
  // ==========================================================================

  logic [129:0]          entry [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS:0]   fill;
  logic                  last;
  logic [129:0]          head;

  assign head = entry[read_index];
  assign pop  = (fill != '0) && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (stream_valid) begin
      entry[write_index] <= {stream_last, stream_first, stream_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      fill        <= '0;
    end else begin
      if (stream_valid) begin
        write_index <= write_index + INDEX_BITS'(1);
      end
      if (pop) begin
        read_index <= read_index + INDEX_BITS'(1);
      end
      if (stream_valid && !pop) begin
        fill <= fill + (INDEX_BITS+1)'(1);
      end else if (pop && !stream_valid) begin
        fill <= fill - (INDEX_BITS+1)'(1);
      end
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // out_data and out_first hold while a beat waits for out_ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (!out_valid || out_ready) begin
      out_valid <= pop;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last      <= 1'b0;
      out_first <= 1'b0;
    end else if (pop) begin
      last      <= head[129];
      out_first <= head[128];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      out_data <= head[127:0];
    end
  end

  // ==========================================================================
  // Line count
  // ==========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= 16'd0;
    end else if (out_valid && out_ready && last) begin
      line_count <= line_count + 16'd1;
    end
  end

endmodule
