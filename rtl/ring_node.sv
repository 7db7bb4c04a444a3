module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic [7:0]  ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic [7:0]  ring_out_addr,
  output logic [31:0] ring_out_data,
  output logic        rename_hold,
  output logic        count_enable,
  output logic        retire_hold,
  output logic        snapshot_request,
  output logic [2:0]  snapshot_counter,
  input  logic        snapshot_acknowledge,
  input  logic [31:0] snapshot_value
);

  // input register
  logic        word_valid;
  logic        word_write;
  logic [7:0]  word_address;
  logic [31:0] word_data;
  logic        input_clk;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= ring_in_valid;
    end
  end

  clock_gate u_input_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid | !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    if (!ring_rst_n) begin
      word_write <= 1'b0;
      word_address <= 8'd0;
      word_data <= 32'd0;
    end else begin
      word_write <= ring_in_write;
      word_address <= ring_in_addr;
      word_data <= ring_in_data;
    end
  end

  // address decode
  logic node_hit;
  logic control_write;
  logic snap_ctrl_write;
  logic read_hit;

  assign node_hit = word_valid && word_address[7:4] == 4'd5;
  assign control_write = node_hit && word_write && word_address[3:0] == 4'd0;
  assign snap_ctrl_write = node_hit && word_write && word_address[3:0] == 4'd1;
  assign read_hit = node_hit && !word_write;

  // CONTROL
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      rename_hold <= 1'b0;
      count_enable <= 1'b1;
      retire_hold <= 1'b0;
    end else if (control_write) begin
      rename_hold <= word_data[0];
      count_enable <= word_data[1];
      retire_hold <= word_data[2];
    end
  end

  // snapshot handshake
  logic acknowledge_seen;
  logic snapshot_pending;
  logic snapshot_done;
  logic snapshot_accept;
  logic snapshot_capture;

  synchronizer u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snapshot_acknowledge),
    .q     (acknowledge_seen)
  );

  assign snapshot_accept = snap_ctrl_write && !snapshot_pending;
  assign snapshot_capture = snapshot_request && acknowledge_seen;

  // the request is raised only while the acknowledge of the previous one is seen low
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_pending <= 1'b0;
      snapshot_done <= 1'b0;
      snapshot_counter <= 3'd0;
      snapshot_request <= 1'b0;
    end else begin
      if (snapshot_accept) begin
        snapshot_pending <= 1'b1;
        snapshot_done <= 1'b0;
        snapshot_counter <= word_data[2:0];
      end else if (snapshot_capture) begin
        snapshot_pending <= 1'b0;
        snapshot_done <= 1'b1;
      end
      if (snapshot_capture) begin
        snapshot_request <= 1'b0;
      end else if (snapshot_pending && !acknowledge_seen) begin
        snapshot_request <= 1'b1;
      end
    end
  end

  // SNAP_DATA
  logic [31:0] snapshot_data;
  logic        snapshot_clk;

  clock_gate u_snapshot_gate (
    .clk         (ring_clk),
    .enable      (snapshot_capture | !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // snapshot_value crosses from core_clk unsynchronized. the core side holds it
  // from before its acknowledge rises until it sees the next request.
  always_ff @(posedge snapshot_clk) begin
    if (!ring_rst_n) begin
      snapshot_data <= 32'd0;
    end else begin
      snapshot_data <= snapshot_value;
    end
  end

  // register read
  logic [31:0] read_data;

  always_comb begin
    case (word_address[3:0])
      4'd0: read_data = {29'd0, retire_hold, count_enable, rename_hold};
      4'd1: read_data = {snapshot_done, snapshot_pending, 27'd0, snapshot_counter};
      4'd2: read_data = snapshot_data;
      default: read_data = 32'd0;
    endcase
  end

  // output register
  logic        next_write;
  logic [7:0]  next_address;
  logic [31:0] next_data;
  logic        output_load;
  logic        output_clk;

  always_comb begin
    next_write = 1'b0;
    next_address = 8'd0;
    next_data = 32'd0;
    if (word_valid) begin
      next_write = word_write;
      next_address = word_address;
      next_data = read_hit ? read_data : word_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= word_valid;
    end
  end

  // the fields also load once after a word to return to zero
  assign output_load = word_valid | ring_out_valid;

  clock_gate u_output_gate (
    .clk         (ring_clk),
    .enable      (output_load | !ring_rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!ring_rst_n) begin
      ring_out_write <= 1'b0;
      ring_out_addr <= 8'd0;
      ring_out_data <= 32'd0;
    end else begin
      ring_out_write <= next_write;
      ring_out_addr <= next_address;
      ring_out_data <= next_data;
    end
  end

endmodule
