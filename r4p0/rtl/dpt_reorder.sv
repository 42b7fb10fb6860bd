// ==========================================================================
// dpt_reorder.sv  Depth-order buffer and strain stream control
// ==========================================================================

module dpt_reorder
  import dpt_pkg::*;
#(
  parameter int DISPLACEMENT_BITS = LAG_BITS + 8
)
(
  input  logic                           clk,
  input  logic                           rst_n,

  // track intake
  input  logic                           track_take,
  output logic                           track_room,

  // fit results, lane k in bits DISPLACEMENT_BITS*k and up
  input  logic                           write_valid,
  input  logic [4*DISPLACEMENT_BITS-1:0] write_data,

  // output buffer state
  input  logic                           read_room,
  input  logic                           advance,

  // strain stream
  output logic                           window_shift,
  output logic [4*DISPLACEMENT_BITS-1:0] read_data,
  output logic                           delay_shift,
  output logic                           strain_load,
  output logic                           strain_take,
  output logic                           strain_hold,
  output logic                           stream_valid,
  output logic                           stream_first,
  output logic                           stream_last
);

  localparam int STEP_BITS = 10;

  // A line is read in 512 steps and then flushed through the strain window in
  // eight more, so the last samples see the window held at the line end.
  localparam int STEPS     = SAMPLES + 8;
  localparam int FIRST_OUT = 8;

  localparam logic [STEP_BITS-1:0] STEP_IDLE  = STEP_BITS'(STEPS);
  localparam logic [STEP_BITS-1:0] STEP_READS = STEP_BITS'(SAMPLES);

  // ==========================================================================
  // Write side
  // ==========================================================================

  logic [ADDR_BITS-1:0] write_count;
  logic                 write_parity;
  logic                 line_written;
  logic [ADDR_BITS-1:0] write_address;
  logic [STEP_BITS-1:0] read_limit;

  // Samples arrive 511 down to 0, so write number n holds sample 511-n.
  assign line_written  = write_valid && (write_count == ADDR_BITS'(SAMPLES - 1));
  assign write_address = write_parity ? write_count : ~write_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count  <= '0;
      write_parity <= 1'b0;
    end else if (write_valid) begin
      write_count <= write_count + ADDR_BITS'(1);
      if (line_written) begin
        write_parity <= !write_parity;
      end
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  logic [STEP_BITS-1:0] step;
  logic                 read_pending;
  logic                 read_start;
  logic                 step_issue;
  logic                 read_enable;
  logic [ADDR_BITS-1:0] read_address;
  logic [STEP_BITS-1:0] step_next;
  logic                 read_pending_next;
  logic [STEP_BITS-1:0] read_limit_next;

  // A step goes only when the output buffer leaves room for the stream to
  // advance in the next cycle. The capture registers reload every cycle, so
  // their word must move on before the next read lands in them.
  assign read_start  = (step == STEP_IDLE) && read_pending;
  assign step_issue  = (step != STEP_IDLE) && read_room;
  assign read_enable = step_issue && (step < STEP_READS);

  // The line being read is always the one before the line being written.
  assign read_address = write_parity ? step[ADDR_BITS-1:0] : ~step[ADDR_BITS-1:0];

  always_comb begin
    step_next = step;
    if (read_start) begin
      step_next = '0;
    end else if (step_issue) begin
      step_next = step + STEP_BITS'(1);
    end
  end

  assign read_pending_next = line_written || (read_pending && !read_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step         <= STEP_IDLE;
      read_pending <= 1'b0;
    end else begin
      step         <= step_next;
      read_pending <= read_pending_next;
    end
  end

  // ==========================================================================
  // Write-after-read interlock
  // ==========================================================================

  // Write n of a line may go only once read n of the line before has gone.
  // The admission count runs ahead of the writes by the fit pipeline, and
  // reads only move forward, so checking at admission is enough. A line
  // that waits to be read allows no writes at all.
  logic [STEP_BITS-1:0] admit_count;
  logic [STEP_BITS-1:0] admit_next;

  always_comb begin
    if (step >= STEP_READS) begin
      read_limit = STEP_READS;
    end else begin
      read_limit = step;
    end
    if (read_pending) begin
      read_limit = '0;
    end
  end

  always_comb begin
    if (step_next >= STEP_READS) begin
      read_limit_next = STEP_READS;
    end else begin
      read_limit_next = step_next;
    end
    if (read_pending_next) begin
      read_limit_next = '0;
    end
  end

  always_comb begin
    admit_next = admit_count;
    if (line_written) begin
      admit_next = '0;
    end else if (track_take) begin
      admit_next = admit_count + STEP_BITS'(1);
    end
  end

  // track_take comes late from the lane intake registers at the far corners
  // of the column, so both outcomes are compared first and it only selects.
  logic room_cleared;
  logic room_held;
  logic room_taken;

  assign room_cleared = (read_limit_next != '0);
  assign room_held    = (admit_count < read_limit_next);
  assign room_taken   = (admit_count + STEP_BITS'(1) < read_limit_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      admit_count <= '0;
      track_room  <= 1'b0;
    end else begin
      admit_count <= admit_next;
      if (line_written) begin
        track_room <= room_cleared;
      end else if (track_take) begin
        track_room <= room_taken;
      end else begin
        track_room <= room_held;
      end
    end
  end

  // ==========================================================================
  // Memories
  // ==========================================================================

  // Each macro holds two lanes in its low bits, and the bits above them are
  // written as 0 and never captured.
  localparam int PAIR_BITS = 2 * DISPLACEMENT_BITS;

  logic [31:0] north_write;
  logic [31:0] south_write;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] north_read;
  logic [31:0] south_read;
  // verilator lint_on UNUSEDSIGNAL

  assign north_write = 32'(write_data[0 +: PAIR_BITS]);
  assign south_write = 32'(write_data[PAIR_BITS +: PAIR_BITS]);

  dpt_sram_512x32 u_north (
    .clk     (clk),
    .wr_en   (write_valid),
    .wr_addr (write_address),
    .wr_data (north_write),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (north_read)
  );

  dpt_sram_512x32 u_south (
    .clk     (clk),
    .wr_en   (write_valid),
    .wr_addr (write_address),
    .wr_data (south_write),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (south_read)
  );

`ifndef SYNTHESIS
  // The checks wait until the reset has been seen low, because a random
  // start state that is clocked before any reset holds counts and flags
  // that no line wrote.
  bit reset_seen = 1'b0;

  initial begin
    wait (rst_n == 1'b0);
    reset_seen = 1'b1;
  end

  // writes trail the reads of the line before
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && write_valid) begin
      assert (({1'b0, write_count} < read_limit) !== 1'b0);
    end
  end

  // no write meets a read of the same word
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && write_valid && read_enable) begin
      assert (write_address != read_address);
    end
  end
`endif

  // The read arc leaves little of the period, so the macro outputs go
  // straight into these registers. They load every cycle because the macro
  // holds its output until the next read.
  always_ff @(posedge clk) begin
    read_data <= {south_read[PAIR_BITS-1:0], north_read[PAIR_BITS-1:0]};
  end

  // ==========================================================================
  // Strain stream control
  // ==========================================================================

  // Each step carries four flags down the stream: it leaves a sample (from
  // step 8 on), it leaves sample 0, it keeps the strain of the step before,
  // and it leaves sample 511.
  typedef struct packed {
    logic output_sample;
    logic first;
    logic hold;
    logic last;
  } step_flags_t;

  logic        fetch_valid;
  logic        capture_valid;
  logic        window_valid;
  logic        sum_valid;
  logic        partial_valid;
  logic        scaled_valid;
  step_flags_t step_flags;
  step_flags_t fetch_flags;
  step_flags_t capture_flags;
  step_flags_t window_flags;
  step_flags_t sum_flags;
  step_flags_t partial_flags;
  step_flags_t scaled_flags;

  // Step i carries the strain of sample i-4 and leaves sample i-8. Samples 0
  // to 3 keep the strain of sample 4, and 508 to 511 that of sample 507.
  assign step_flags.output_sample = (step >= STEP_BITS'(FIRST_OUT));
  assign step_flags.first         = (step == STEP_BITS'(FIRST_OUT));
  assign step_flags.hold          = (step < STEP_BITS'(FIRST_OUT + 4)) || (step >= STEP_BITS'(STEPS - 4));
  assign step_flags.last          = (step == STEP_BITS'(STEPS - 1));

  // The fetch stage always moves, because its word is already in the macro.
  // Later stages move on advance.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid   <= 1'b0;
      capture_valid <= 1'b0;
      window_valid  <= 1'b0;
      sum_valid     <= 1'b0;
      partial_valid <= 1'b0;
      scaled_valid  <= 1'b0;
    end else begin
      fetch_valid <= step_issue;
      if (advance) begin
        capture_valid <= fetch_valid;
        window_valid  <= capture_valid;
        sum_valid     <= window_valid;
        partial_valid <= sum_valid;
        scaled_valid  <= partial_valid;
      end
    end
  end

`ifndef SYNTHESIS
  // a fetched word is always taken on the next edge
  always_ff @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (fetch_valid !== 1'b1 || advance !== 1'b0);
    end
  end
`endif

  always_ff @(posedge clk) begin
    fetch_flags <= step_flags;
    if (advance) begin
      capture_flags <= fetch_flags;
      window_flags  <= capture_flags;
      sum_flags     <= window_flags;
      partial_flags <= sum_flags;
      scaled_flags  <= partial_flags;
    end
  end

  assign window_shift = advance && capture_valid;
  assign delay_shift  = advance && scaled_valid;
  assign strain_load  = advance && scaled_valid && scaled_flags.output_sample;
  assign strain_take  = scaled_flags.first;
  assign strain_hold  = scaled_flags.hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
      stream_first <= 1'b0;
      stream_last  <= 1'b0;
    end else if (advance) begin
      stream_valid <= strain_load;
      stream_first <= strain_load && scaled_flags.first;
      stream_last  <= strain_load && scaled_flags.last;
    end
  end

endmodule
