module retire_control #(
  parameter int W = 512
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [W-1:0]  entry_valid,
  input  logic [W-1:0]  entry_exception,
  input  logic [W-1:0]  entry_redirect,
  input  logic [63:0]   row_ready,
  input  logic [6:0]    head,
  input  logic [6:0]    tail,
  input  logic          alloc,
  input  logic          walk_block,
  input  logic          retire_hold,

  input  logic [7:0]    read_dst_valid,
  input  logic [71:0]   read_old_tag,
  input  logic [31:0]   read_class,
  input  logic [47:0]   read_lq,
  input  logic [47:0]   read_sq,
  input  logic [39:0]   read_branch,
  input  logic [167:0]  read_pc,

  output logic          retire_read,
  output logic [5:0]    retire_read_row,
  output logic          retire_capture,
  output logic          retire_clear,
  output logic [5:0]    retire_row,
  output logic [7:0]    retire_mask,
  output logic          head_advance,
  output logic [7:0]    retire_push_valid,
  output logic [71:0]   retire_push_tag,

  output logic [7:0]    cmt_valid,
  output logic [5:0]    cmt_row,
  output logic [31:0]   cmt_class,
  output logic [47:0]   cmt_lq,
  output logic [47:0]   cmt_sq,
  output logic [39:0]   cmt_branch,
  output logic [7:0]    cmt_redirect,
  output logic          cmt_exception,
  output logic [8:0]    cmt_exception_rob,
  output logic [20:0]   cmt_exception_pc,

  output logic [3:0]    event_retired_uops,
  output logic          event_exception
);

  localparam int ROWS = W / 8;

  logic [6:0] read_pointer;
  logic       read_issued;
  logic       b_valid;
  logic [5:0] b_row;
  logic [7:0] b_commit;
  logic       b_exception;
  logic [2:0] b_exception_slot;
  logic [7:0] b_redirect;
  logic       c_valid;
  logic [5:0] c_row;
  logic [7:0] c_commit;
  logic       c_exception;
  logic [2:0] c_exception_slot;
  logic [7:0] c_redirect;

  // stage A: row flags and readiness
  logic [7:0] a_live;
  logic [7:0] a_raised;
  logic [7:0] a_flagged;
  logic [7:0] a_behind;
  logic [7:0] a_commit;
  logic [2:0] a_exception_slot;
  logic       a_exception;
  logic       a_allocated;
  logic       a_ready;
  logic       hold;
  logic       flush;

  // rows past W/8 read as empty
  logic [511:0] valid_rows;
  logic [511:0] exception_rows;
  logic [511:0] redirect_rows;

  assign valid_rows = 512'(entry_valid);
  assign exception_rows = 512'(entry_exception);
  assign redirect_rows = 512'(entry_redirect);

  assign a_live = valid_rows[8*read_pointer[5:0] +: 8];
  assign a_raised = exception_rows[8*read_pointer[5:0] +: 8] & a_live;
  assign a_flagged = redirect_rows[8*read_pointer[5:0] +: 8];

  // a_behind marks the first live exception and every slot after it
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int s = 0; s < 8; s++) begin
      seen = seen | a_raised[s];
      a_behind[s] = seen;
    end
  end

  always_comb begin
    a_exception_slot = '0;
    for (int s = 7; s >= 0; s--) begin
      if (a_raised[s]) begin
        a_exception_slot = 3'(s);
      end
    end
  end

  assign a_exception = a_behind[7];
  assign a_commit = a_live & ~a_behind;
  assign a_allocated = read_pointer != tail;
  assign hold = walk_block | cmt_exception | retire_hold;
  assign flush = c_valid & c_exception;
  assign a_ready = read_issued & a_allocated & row_ready[read_pointer[5:0]] & !hold & !flush;

  // next row to read
  logic [6:0] pointer_next;

  always_comb begin
    if (flush) begin
      pointer_next = head;
    end else if (a_ready) begin
      if (read_pointer[5:0] == 6'(ROWS - 1)) begin
        pointer_next = {~read_pointer[6], 6'd0};
      end else begin
        pointer_next = read_pointer + 7'd1;
      end
    end else begin
      pointer_next = read_pointer;
    end
  end

  assign retire_read = !hold & (a_allocated | alloc);
  assign retire_read_row = pointer_next[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_issued <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      read_pointer <= pointer_next;
      read_issued <= retire_read;
      b_valid <= a_ready;
      c_valid <= b_valid & !flush;
    end
  end

  // stage B: macro data arrives and is registered
  logic b_clk;

  clock_gate u_b_gate (
    .clk         (clk),
    .enable      (a_ready | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (b_clk)
  );

  always_ff @(posedge b_clk) begin
    if (!rst_n) begin
      b_row <= '0;
      b_commit <= '0;
      b_exception <= 1'b0;
      b_exception_slot <= '0;
      b_redirect <= '0;
    end else begin
      b_row <= read_pointer[5:0];
      b_commit <= a_commit;
      b_exception <= a_exception;
      b_exception_slot <= a_exception_slot;
      b_redirect <= a_flagged & a_commit;
    end
  end

  assign retire_capture = b_valid;

  // stage C: commit
  logic c_clk;

  clock_gate u_c_gate (
    .clk         (clk),
    .enable      (b_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge c_clk) begin
    if (!rst_n) begin
      c_row <= '0;
      c_commit <= '0;
      c_exception <= 1'b0;
      c_exception_slot <= '0;
      c_redirect <= '0;
    end else begin
      c_row <= b_row;
      c_commit <= b_commit;
      c_exception <= b_exception;
      c_exception_slot <= b_exception_slot;
      c_redirect <= b_redirect;
    end
  end

  logic [7:0] commit;
  logic       report;

  assign commit = {8{c_valid}} & c_commit;
  assign report = c_valid & c_exception;

  assign retire_clear = c_valid;
  assign retire_row = c_row;
  assign retire_mask = commit;
  assign head_advance = c_valid & !c_exception;
  assign retire_push_valid = commit & read_dst_valid;
  assign retire_push_tag = read_old_tag;

  // commit port
  // The valid bits load once more after a commit to return to zero. The
  // fields load only with a commit or a report and otherwise hold, so that
  // the port does not toggle back to zero between rows.
  logic [31:0] class_masked;
  logic [47:0] lq_masked;
  logic [47:0] sq_masked;
  logic [39:0] branch_masked;
  logic [3:0]  commit_count;
  logic        port_loaded;
  logic        port_load;
  logic        port_clk;
  logic        field_load;
  logic        field_clk;

  always_comb begin
    commit_count = '0;
    for (int s = 0; s < 8; s++) begin
      class_masked[4*s +: 4] = read_class[4*s +: 4] & {4{commit[s]}};
      lq_masked[6*s +: 6] = read_lq[6*s +: 6] & {6{commit[s]}};
      sq_masked[6*s +: 6] = read_sq[6*s +: 6] & {6{commit[s]}};
      branch_masked[5*s +: 5] = read_branch[5*s +: 5] & {5{commit[s]}};
      commit_count = commit_count + 4'(commit[s]);
    end
  end

  assign port_load = c_valid | port_loaded;
  assign field_load = |commit | report;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_loaded <= 1'b0;
    end else begin
      port_loaded <= c_valid;
    end
  end

  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      cmt_valid <= '0;
      cmt_exception <= 1'b0;
      event_retired_uops <= '0;
    end else begin
      cmt_valid <= commit;
      cmt_exception <= report;
      event_retired_uops <= commit_count;
    end
  end

  clock_gate u_field_gate (
    .clk         (clk),
    .enable      (field_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    if (!rst_n) begin
      cmt_row <= '0;
      cmt_class <= '0;
      cmt_lq <= '0;
      cmt_sq <= '0;
      cmt_branch <= '0;
      cmt_redirect <= '0;
      cmt_exception_rob <= '0;
      cmt_exception_pc <= '0;
    end else begin
      cmt_row <= c_row;
      cmt_class <= class_masked;
      cmt_lq <= lq_masked;
      cmt_sq <= sq_masked;
      cmt_branch <= branch_masked;
      cmt_redirect <= c_redirect & commit;
      cmt_exception_rob <= report ? {c_row, c_exception_slot} : 9'd0;
      cmt_exception_pc <= report ? read_pc[21*c_exception_slot +: 21] : 21'd0;
    end
  end

  assign event_exception = cmt_exception;

endmodule
