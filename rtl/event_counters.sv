module event_counters (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        count_enable,
  input  logic        snapshot_request,
  input  logic [2:0]  snapshot_counter,
  output logic        snapshot_acknowledge,
  output logic [31:0] snapshot_value,
  input  logic [3:0]  event_renamed_uops,
  input  logic        event_renamed_group,
  input  logic        event_free_list_stall,
  input  logic        event_rob_full_stall,
  input  logic [3:0]  event_retired_uops,
  input  logic        event_redirect,
  input  logic        event_exception,
  input  logic        event_walk_row
);

  // the events are registered so that every counter gate enable starts at a flop
  logic [3:0] renamed_uops;
  logic [3:0] retired_uops;
  logic       renamed_group;
  logic       redirect;
  logic       exception;
  logic       walk_row;
  logic       free_list_stall;
  logic       rob_full_stall;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      renamed_uops <= 4'd0;
      retired_uops <= 4'd0;
      renamed_group <= 1'b0;
      redirect <= 1'b0;
      exception <= 1'b0;
      walk_row <= 1'b0;
      free_list_stall <= 1'b0;
      rob_full_stall <= 1'b0;
    end else begin
      renamed_uops <= event_renamed_uops;
      retired_uops <= event_retired_uops;
      renamed_group <= event_renamed_group;
      redirect <= event_redirect;
      exception <= event_exception;
      walk_row <= event_walk_row;
      free_list_stall <= event_free_list_stall;
      rob_full_stall <= event_rob_full_stall;
    end
  end

  logic [3:0] increment [8];

  assign increment[0] = renamed_uops;
  assign increment[1] = retired_uops;
  assign increment[2] = {3'd0, renamed_group};
  assign increment[3] = {3'd0, redirect};
  assign increment[4] = {3'd0, exception};
  assign increment[5] = {3'd0, walk_row};
  assign increment[6] = {3'd0, free_list_stall};
  assign increment[7] = {3'd0, rob_full_stall};

  // counters
  logic        counting;
  logic [31:0] counter_value [8];

  synchronizer u_count_enable_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (count_enable),
    .q     (counting)
  );

  for (genvar i = 0; i < 8; i++) begin : g_counter
    logic        load;
    logic        gated_clk;
    logic [31:0] count;

    assign load = counting && increment[i] != 4'd0;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (load | !core_rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!core_rst_n) begin
        count <= 32'd0;
      end else begin
        count <= count + {28'd0, increment[i]};
      end
    end

    assign counter_value[i] = count;
  end

  // snapshot handshake
  logic request_seen;
  logic request_previous;
  logic snapshot_load;
  logic snapshot_clk;

  synchronizer u_request_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (snapshot_request),
    .q     (request_seen)
  );

  assign snapshot_load = request_seen && !request_previous;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_previous <= 1'b0;
      snapshot_acknowledge <= 1'b0;
    end else begin
      request_previous <= request_seen;
      snapshot_acknowledge <= request_seen && request_previous;
    end
  end

  clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (snapshot_load | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  // no reset, because a core reset alone must not change a value that the ring
  // may still be capturing. snapshot_counter comes from ring_clk unsynchronized
  // and is held stable while the request is high.
  always_ff @(posedge snapshot_clk) begin
    if (snapshot_load) begin
      snapshot_value <= counter_value[snapshot_counter];
    end
  end

endmodule
