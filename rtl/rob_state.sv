module rob_state #(
  parameter int W = 512
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          alloc,
  input  logic [7:0]    alloc_slot_valid,

  input  logic [7:0]    cpl_valid,
  input  logic [7:0]    cpl_accept,
  input  logic [71:0]   cpl_rob,
  input  logic [7:0]    cpl_exception,
  input  logic [7:0]    cpl_redirect,

  input  logic          retire_clear,
  input  logic [5:0]    retire_row,
  input  logic [7:0]    retire_mask,
  input  logic          head_advance,

  input  logic          walk_clear,
  input  logic [5:0]    walk_row,
  input  logic [7:0]    walk_mask,
  input  logic          tail_load,
  input  logic [6:0]    tail_value,

  input  logic          walk_active,
  input  logic [8:0]    target_rob,
  input  logic          target_inclusive,

  output logic [W-1:0]  entry_valid,
  output logic [W-1:0]  entry_exception,
  output logic [W-1:0]  entry_redirect,
  output logic [63:0]   row_ready,
  output logic [6:0]    head,
  output logic [6:0]    tail,
  output logic          row_free
);

  localparam int ROWS = W / 8;


  // entry flags, one gate a row
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [7:0] port_hit;
    logic [7:0] done_set;
    logic [7:0] exception_set;
    logic [7:0] redirect_set;
    logic [7:0] clear;
    logic       row_alloc;
    logic       row_retire;
    logic       row_walk;
    logic       row_load;
    logic       row_clk;
    logic [7:0] valid;
    logic [7:0] done;
    logic [7:0] exception;
    logic [7:0] redirect;
    logic [7:0] raised;
    logic [7:0] behind;
    logic       ready;

    always_comb begin
      done_set = '0;
      exception_set = '0;
      redirect_set = '0;
      for (int p = 0; p < 8; p++) begin
        port_hit[p] = cpl_valid[p] & (cpl_rob[9*p+3 +: 6] == 6'(r));
        for (int s = 0; s < 8; s++) begin
          if (port_hit[p] && cpl_accept[p] && cpl_rob[9*p +: 3] == 3'(s)) begin
            done_set[s] = 1'b1;
            exception_set[s] = exception_set[s] | cpl_exception[p];
            redirect_set[s] = redirect_set[s] | cpl_redirect[p];
          end
        end
      end
    end

    assign row_alloc = alloc & (tail[5:0] == 6'(r));
    assign row_retire = retire_clear & (retire_row == 6'(r));
    assign row_walk = walk_clear & (walk_row == 6'(r));
    assign clear = ({8{row_retire}} & retire_mask) | ({8{row_walk}} & walk_mask);
    assign row_load = row_alloc | (|port_hit) | row_retire | row_walk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_load | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        valid <= '0;
        done <= '0;
        exception <= '0;
        redirect <= '0;
      end else begin
        if (row_alloc) begin
          valid <= alloc_slot_valid;
          done <= '0;
          exception <= '0;
          redirect <= '0;
        end else begin
          valid <= valid & ~clear;
          done <= done | done_set;
          exception <= exception | exception_set;
          redirect <= redirect | redirect_set;
        end
      end
    end

    // a row is ready when every live entry ahead of its first exception is done
    assign raised = valid & exception;

    always_comb begin
      logic seen;
      seen = 1'b0;
      for (int s = 0; s < 8; s++) begin
        seen = seen | raised[s];
        behind[s] = seen;
      end
    end

    // the ready bit trails the flags by a cycle, except that an allocated row starts out not ready
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready <= 1'b1;
      end else if (row_alloc) begin
        ready <= alloc_slot_valid == 8'd0;
      end else begin
        ready <= &(~valid | done | behind);
      end
    end

    assign row_ready[r] = ready;

    assign entry_valid[8*r +: 8] = valid;
    assign entry_exception[8*r +: 8] = exception;
    assign entry_redirect[8*r +: 8] = redirect;
  end

  if (ROWS < 64) begin : g_unused_rows
    assign row_ready[63:ROWS] = '0;
  end

  // head and tail with wrap bit
  logic [6:0] head_next;
  logic [6:0] tail_next;
  logic       full;

  always_comb begin
    head_next = head;
    tail_next = tail;
    if (head_advance) begin
      if (head[5:0] == 6'(ROWS - 1)) begin
        head_next = {~head[6], 6'd0};
      end else begin
        head_next = head + 7'd1;
      end
    end
    if (tail_load) begin
      tail_next = tail_value;
    end else if (alloc) begin
      if (tail[5:0] == 6'(ROWS - 1)) begin
        tail_next = {~tail[6], 6'd0};
      end else begin
        tail_next = tail + 7'd1;
      end
    end
  end

  // the full flag is registered because it feeds the rename advance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      full <= 1'b0;
    end else begin
      head <= head_next;
      tail <= tail_next;
      full <= (head_next[5:0] == tail_next[5:0]) && (head_next[6] != tail_next[6]);
    end
  end

  assign row_free = !full;

  // completion checks
  logic [7:0] younger_than_target;

  for (genvar p = 0; p < 8; p++) begin : g_check
    rob_age_compare u_target_age (
      .first    (cpl_rob[9*p +: 9]),
      .second   (target_rob),
      .head_row (head[5:0]),
      .younger  (younger_than_target[p])
    );
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < 8; p++) begin
        if (cpl_accept[p]) begin
          assert (|(entry_valid & (W'(1) << cpl_rob[9*p +: 9])))
            else $error("completion on port %0d names entry %0d, which is not live", p, cpl_rob[9*p +: 9]);
          assert (!(walk_active && (younger_than_target[p] || (target_inclusive && cpl_rob[9*p +: 9] == target_rob))))
            else $error("completion on port %0d names entry %0d, squashed by the walk", p, cpl_rob[9*p +: 9]);
        end
      end
    end
  end

endmodule
