// ==========================================================================
// dpt_ring_node.sv  Register-ring frame decoder and register file
// ==========================================================================

module dpt_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_up,

  // ring
  input  logic        ring_in_valid,
  input  logic [3:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [3:0]  ring_out_data,

  // configuration file to the core
  output logic        file_valid,
  input  logic        file_ready,
  output logic [12:0] file_data,

  // status from the core
  input  logic        status_load,
  input  logic [17:0] status_data
);

  localparam logic [3:0] NODE_ADDRESS = 4'd1;
  localparam int         FRAME_NIBBLES = 6;

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic [7:0]  penalty;
  logic [3:0]  cost_shift;
  logic        status_valid;
  logic        file_pending;
  logic        clear_write;
  logic        clear_request;
  logic        write_strobe;
  logic [2:0]  register_address;
  logic [7:0]  write_word;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      penalty    <= 8'd8;
      cost_shift <= 4'd8;
    end else if (write_strobe) begin
      case (register_address)
        3'd0:    penalty    <= write_word;
        3'd1:    cost_shift <= write_word[3:0];
        default: ;
      endcase
    end
  end

  // STATUS bit 0 is write-one-to-clear. The clear travels to the core as a
  // flag with the next file, so a core or ring reset drops a clear that has
  // not been sent.
  assign clear_write = write_strobe && (register_address == 3'd3) && write_word[0];

  // While the core is in reset, as core_up shows it in this domain, the file
  // is held pending to be sent again and the status copy reads 0 until the
  // core sends its new state.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      file_pending <= 1'b1;
    end else if (!core_up) begin
      file_pending <= 1'b1;
    end else if (write_strobe && ((register_address <= 3'd1) || clear_write)) begin
      file_pending <= 1'b1;
    end else if (file_ready) begin
      file_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      clear_request <= 1'b0;
    end else if (!core_up) begin
      clear_request <= 1'b0;
    end else if (clear_write) begin
      clear_request <= 1'b1;
    end else if (file_ready) begin
      clear_request <= 1'b0;
    end
  end

  assign file_valid = file_pending;
  assign file_data  = {clear_request, cost_shift, penalty};

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_valid <= 1'b0;
    end else if (!core_up) begin
      status_valid <= 1'b0;
    end else if (status_load) begin
      status_valid <= 1'b1;
    end
  end

  // ==========================================================================
  // Frame decoder
  // ==========================================================================

  logic        in_sync;
  logic        in_accept;
  logic        in_valid;
  logic [3:0]  in_data;
  logic [2:0]  run_length;
  logic        addressed;
  logic        write_frame;
  logic        read_frame;
  logic [15:0] read_value;
  logic [15:0] register_value;
  logic        frame_end;

  // After reset nothing is taken until ring_in_valid has been low, so the
  // decoder never starts inside a frame.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_sync <= 1'b0;
    end else if (!ring_in_valid) begin
      in_sync <= 1'b1;
    end
  end

  assign in_accept = ring_in_valid && in_sync;

  // input stage and run length
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid   <= 1'b0;
      in_data    <= 4'd0;
      run_length <= 3'd0;
    end else begin
      in_valid <= in_accept;
      in_data  <= ring_in_data;
      if (!in_accept) begin
        run_length <= 3'd0;
      end else if (run_length != 3'd7) begin
        run_length <= run_length + 3'd1;
      end
    end
  end

  // register read value
  always_comb begin
    register_value = 16'd0;
    case (in_data[2:0])
      3'd0:    register_value = {8'd0, penalty};
      3'd1:    register_value = {12'd0, cost_shift};
      3'd2:    register_value = status_valid ? status_data[15:0] : 16'd0;
      3'd3:    register_value = status_valid ? {14'd0, status_data[17:16]} : 16'd0;
      default: register_value = 16'd0;
    endcase
  end

  // header and payload fields
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      addressed        <= 1'b0;
      write_frame      <= 1'b0;
      read_frame       <= 1'b0;
      register_address <= 3'd0;
    end else if (in_valid && (run_length == 3'd1)) begin
      addressed   <= (in_data == NODE_ADDRESS);
      write_frame <= 1'b0;
      read_frame  <= 1'b0;
    end else if (in_valid && (run_length == 3'd2)) begin
      write_frame      <= addressed && in_data[3];
      read_frame       <= addressed && !in_data[3];
      register_address <= in_data[2:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid && (run_length == 3'd2)) begin
      read_value <= register_value;
    end
  end

  // Only nibbles 2 and 3 reach a writable bit.
  always_ff @(posedge ring_clk) begin
    if (in_valid && ((run_length == 3'd3) || (run_length == 3'd4))) begin
      write_word <= {in_data, write_word[7:4]};
    end
  end

  // A write takes effect only when the run ends after exactly six nibbles.
  assign frame_end    = in_valid && (run_length == 3'(FRAME_NIBBLES)) && !in_accept;
  assign write_strobe = frame_end && write_frame;

  // ==========================================================================
  // Forwarding
  // ==========================================================================

  logic       middle_valid;
  logic [3:0] middle_data;
  logic [2:0] middle_position;
  logic [3:0] read_nibble;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      middle_valid    <= 1'b0;
      middle_data     <= 4'd0;
      middle_position <= 3'd0;
    end else begin
      middle_valid    <= in_valid;
      middle_data     <= in_data;
      middle_position <= run_length;
    end
  end

  // payload nibbles 2 to 5 of a read frame carry the register value
  always_comb begin
    read_nibble = middle_data;
    case (middle_position)
      3'd3:    read_nibble = read_value[3:0];
      3'd4:    read_nibble = read_value[7:4];
      3'd5:    read_nibble = read_value[11:8];
      3'd6:    read_nibble = read_value[15:12];
      default: read_nibble = middle_data;
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 4'd0;
    end else begin
      ring_out_valid <= middle_valid;
      ring_out_data  <= (middle_valid && read_frame) ? read_nibble : middle_data;
    end
  end

endmodule
