module recovery_walk #(
  parameter int W = 512
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          redirect_valid,
  input  logic [8:0]    redirect_rob,
  input  logic          cmt_exception,
  input  logic [8:0]    cmt_exception_rob,
  input  logic [6:0]    head,
  input  logic [5:0]    tail_row,
  input  logic [W-1:0]  entry_valid,

  input  logic [7:0]    read_dst_valid,
  input  logic [47:0]   read_dst,
  input  logic [71:0]   read_new_tag,
  input  logic [71:0]   read_old_tag,

  output logic          exception_request_valid,
  output logic [8:0]    exception_request_rob,
  output logic          walk_block,
  output logic          recovery_flush,
  output logic          walk_active,
  output logic [8:0]    target_rob,
  output logic          target_inclusive,

  output logic          walk_select,
  output logic [5:0]    walk_select_row,
  output logic          walk_capture,
  output logic          walk_restoring,

  output logic [7:0]    restore_valid,
  output logic [47:0]   restore_dst,
  output logic [71:0]   restore_tag,
  output logic [7:0]    walk_push_valid,
  output logic [71:0]   walk_push_tag,
  output logic          walk_clear,
  output logic [5:0]    walk_clear_row,
  output logic [7:0]    walk_clear_mask,
  output logic          tail_load,
  output logic [6:0]    tail_value,

  output logic          event_redirect,
  output logic          event_walk_row
);

  localparam int ROWS = W / 8;

  // exception request, one register after the report
  logic exception_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exception_request_valid <= 1'b0;
    end else begin
      exception_request_valid <= cmt_exception;
    end
  end

  clock_gate u_exception_gate (
    .clk         (clk),
    .enable      (cmt_exception | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (exception_clk)
  );

  always_ff @(posedge exception_clk) begin
    if (!rst_n) begin
      exception_request_rob <= '0;
    end else begin
      exception_request_rob <= cmt_exception_rob;
    end
  end

  // the older of the two requests
  logic       redirect_older;
  logic       request_valid;
  logic       request_exception;
  logic [8:0] request_rob;
  logic       target_younger;
  logic       taken;

  rob_age_compare u_request_age (
    .first    (exception_request_rob),
    .second   (redirect_rob),
    .head_row (head[5:0]),
    .younger  (redirect_older)
  );

  assign request_valid = redirect_valid | exception_request_valid;
  assign request_exception = exception_request_valid & !(redirect_valid & redirect_older);
  assign request_rob = request_exception ? exception_request_rob : redirect_rob;

  rob_age_compare u_target_age (
    .first    (target_rob),
    .second   (request_rob),
    .head_row (head[5:0]),
    .younger  (target_younger)
  );

  // a request for the target itself counts only as an exception widening a redirect target
  assign taken = request_valid & (!walk_active | target_younger | (request_exception & !target_inclusive & (request_rob == target_rob)));

  logic target_clk;

  clock_gate u_target_gate (
    .clk         (clk),
    .enable      (taken | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (target_clk)
  );

  always_ff @(posedge target_clk) begin
    if (!rst_n) begin
      target_rob <= '0;
      target_inclusive <= 1'b0;
    end else begin
      target_rob <= request_rob;
      target_inclusive <= request_exception;
    end
  end

  // row selection
  logic       walk_reading;
  logic [5:0] walk_row;
  logic [5:0] start_row;
  logic [5:0] target_row_now;
  logic [5:0] walk_row_next;
  logic       reading_next;

  assign start_row = (tail_row == 6'd0) ? 6'(ROWS - 1) : tail_row - 6'd1;

  // once every row is read, an older target re-reads from the old target row
  always_comb begin
    if (!walk_active) begin
      walk_select_row = start_row;
    end else if (walk_reading) begin
      walk_select_row = walk_row;
    end else begin
      walk_select_row = target_rob[8:3];
    end
  end

  assign walk_select = taken | (walk_active & walk_reading);
  assign target_row_now = taken ? request_rob[8:3] : target_rob[8:3];
  assign reading_next = walk_select & (walk_select_row != target_row_now);
  assign walk_row_next = (walk_select_row == 6'd0) ? 6'(ROWS - 1) : walk_select_row - 6'd1;

  logic select_clk;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (walk_select | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    if (!rst_n) begin
      walk_row <= '0;
    end else begin
      walk_row <= walk_row_next;
    end
  end

  // read, data and restore stages
  logic       read_stage_valid;
  logic [5:0] read_stage_row;
  logic       data_stage_valid;
  logic [5:0] data_stage_row;
  logic       restore_stage_valid;
  logic [5:0] restore_stage_row;
  logic       finish;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_reading <= 1'b0;
      read_stage_valid <= 1'b0;
      read_stage_row <= '0;
      data_stage_valid <= 1'b0;
      data_stage_row <= '0;
      restore_stage_valid <= 1'b0;
      restore_stage_row <= '0;
      event_redirect <= 1'b0;
    end else begin
      walk_active <= taken | (walk_active & !finish);
      walk_reading <= reading_next;
      read_stage_valid <= walk_select;
      read_stage_row <= walk_select_row;
      data_stage_valid <= read_stage_valid;
      data_stage_row <= read_stage_row;
      restore_stage_valid <= data_stage_valid;
      restore_stage_row <= data_stage_row;
      event_redirect <= taken & !request_exception;
    end
  end

  assign walk_capture = data_stage_valid;
  assign walk_restoring = restore_stage_valid;
  assign event_walk_row = restore_stage_valid;

  // restore by the live valid bits
  logic [7:0] data_live;
  logic [7:0] data_cleared;
  logic [7:0] data_younger;
  logic [8:0] target_next;
  logic       inclusive_next;
  logic [7:0] restore_live;
  logic [7:0] restore_younger;
  logic [7:0] squash;

  // the live bits and the age filter are taken a cycle early, with this cycle's clears and the next target
  assign target_next = taken ? request_rob : target_rob;
  assign inclusive_next = taken ? request_exception : target_inclusive;
  assign data_cleared = (walk_clear && walk_clear_row == data_stage_row) ? walk_clear_mask : 8'd0;
  // rows past W/8 read as empty
  logic [511:0] valid_rows;

  assign valid_rows = 512'(entry_valid);
  assign data_live = valid_rows[8*data_stage_row +: 8] & ~data_cleared;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      data_younger[s] = (data_stage_row != target_next[8:3]) | (3'(s) > target_next[2:0]) | (inclusive_next & (3'(s) == target_next[2:0]));
    end
  end

  logic filter_clk;

  clock_gate u_filter_gate (
    .clk         (clk),
    .enable      (data_stage_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  always_ff @(posedge filter_clk) begin
    if (!rst_n) begin
      restore_live <= '0;
      restore_younger <= '0;
    end else begin
      restore_live <= data_live;
      restore_younger <= data_younger;
    end
  end

  assign squash = {8{restore_stage_valid}} & restore_live & restore_younger;

  assign restore_valid = squash & read_dst_valid;
  assign restore_dst = read_dst;
  assign restore_tag = read_old_tag;
  assign walk_push_valid = squash & read_dst_valid;
  assign walk_push_tag = read_new_tag;
  assign walk_clear = |squash;
  assign walk_clear_row = restore_stage_row;
  assign walk_clear_mask = squash;

  // end of the walk and the new tail
  logic       emptied;
  logic       target_wrap;
  logic [6:0] after_target;

  assign finish = walk_active & !taken & !walk_reading & !read_stage_valid & !data_stage_valid;
  assign emptied = ~|(restore_live & ~squash);
  assign target_wrap = (target_rob[8:3] >= head[5:0]) ? head[6] : ~head[6];
  assign after_target = (target_rob[8:3] == 6'(ROWS - 1)) ? {~target_wrap, 6'd0} : {target_wrap, target_rob[8:3] + 6'd1};
  assign tail_load = finish;
  assign tail_value = emptied ? head : after_target;

  assign walk_block = redirect_valid | exception_request_valid | walk_active;
  assign recovery_flush = taken;

endmodule
