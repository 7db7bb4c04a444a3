module free_list_bank #(
  parameter int SLOT = 0,
  parameter int DEPTH = 40
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       pop,
  output logic [8:0] head_tag,
  output logic       nonempty,
  input  logic       push_valid,
  input  logic [8:0] push_tag
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  logic [9*DEPTH-1:0] entries;
  logic [9*(2**PW)-1:0] readable;
  logic [PW-1:0]      head;
  logic [PW-1:0]      tail;
  logic [CW-1:0]      count;
  logic [CW-1:0]      count_next;
  logic [PW-1:0]      head_step;
  logic [8:0]         step_tag;
  logic [8:0]         head_next;
  logic               pointer_load;
  logic               pointer_gated_clk;

  // storage
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic       load;
    logic       gated_clk;
    logic [8:0] value;

    assign load = push_valid && tail == PW'(k);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= 9'(64 + SLOT + 8 * k);
      end else begin
        value <= push_tag;
      end
    end

    assign entries[9*k +: 9] = value;
  end

  // keep the head tag in a register to take the entry mux out of r1
  assign head_step = head == PW'(DEPTH - 1) ? '0 : head + 1'b1;
  assign readable = {{(9 * (2**PW - DEPTH)){1'b0}}, entries};
  assign step_tag = readable[9*head_step +: 9];

  always_comb begin
    head_next = head_tag;
    if (pop) begin
      head_next = (push_valid && tail == head_step) ? push_tag : step_tag;
    end else if (push_valid && count == '0) begin
      head_next = push_tag;
    end
  end

  // pointers and count
  always_comb begin
    count_next = count;
    if (push_valid && !pop) begin
      count_next = count + 1'b1;
    end
    if (pop && !push_valid) begin
      count_next = count - 1'b1;
    end
  end

  assign pointer_load = pop | push_valid;

  clock_gate u_pointer_gate (
    .clk         (clk),
    .enable      (pointer_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pointer_gated_clk)
  );

  always_ff @(posedge pointer_gated_clk) begin
    if (!rst_n) begin
      head <= '0;
      head_tag <= 9'(64 + SLOT);
      tail <= '0;
      count <= CW'(DEPTH);
      nonempty <= 1'b1;
    end else begin
      if (pop) begin
        head <= head_step;
      end
      head_tag <= head_next;
      if (push_valid) begin
        tail <= tail == PW'(DEPTH - 1) ? '0 : tail + 1'b1;
      end
      count <= count_next;
      nonempty <= count_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push_valid && count == CW'(DEPTH))) else $error("free list bank %0d overflow", SLOT);
      assert (!(pop && count == '0)) else $error("free list bank %0d underflow", SLOT);
    end
  end

endmodule
