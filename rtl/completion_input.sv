module completion_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  exe_cpl_valid,
  input  logic [71:0] exe_cpl_rob,
  input  logic [7:0]  exe_cpl_dst_valid,
  input  logic [71:0] exe_cpl_tag,
  input  logic [7:0]  exe_cpl_exception,
  input  logic [7:0]  exe_cpl_redirect,
  input  logic        exe_redirect_valid,
  input  logic [8:0]  exe_redirect_rob,

  input  logic [5:0]  head_row,
  input  logic        exception_request_valid,
  input  logic [8:0]  exception_request_rob,

  output logic [7:0]  cpl_valid,
  output logic [7:0]  cpl_accept,
  output logic [71:0] cpl_rob,
  output logic [7:0]  cpl_exception,
  output logic [7:0]  cpl_redirect,
  output logic        redirect_valid,
  output logic [8:0]  redirect_rob,
  output logic [7:0]  busy_clear_valid,
  output logic [71:0] busy_clear_tag
);

  logic [7:0] cpl_dst_valid;
  logic [7:0] younger_than_redirect;
  logic [7:0] younger_than_exception;
  logic [7:0] dropped;

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= '0;
      redirect_valid <= 1'b0;
    end else begin
      cpl_valid <= exe_cpl_valid;
      redirect_valid <= exe_redirect_valid;
    end
  end

  // port payload
  for (genvar p = 0; p < 8; p++) begin : g_port
    logic       port_clk;
    logic [8:0] rob;
    logic       dst_valid;
    logic [8:0] tag;
    logic       exception;
    logic       redirect;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (exe_cpl_valid[p] | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      if (!rst_n) begin
        rob <= '0;
        dst_valid <= 1'b0;
        tag <= '0;
        exception <= 1'b0;
        redirect <= 1'b0;
      end else begin
        rob <= exe_cpl_rob[9*p +: 9];
        dst_valid <= exe_cpl_dst_valid[p];
        tag <= exe_cpl_tag[9*p +: 9];
        exception <= exe_cpl_exception[p];
        redirect <= exe_cpl_redirect[p];
      end
    end

    assign cpl_rob[9*p +: 9] = rob;
    assign cpl_dst_valid[p] = dst_valid;
    assign busy_clear_tag[9*p +: 9] = tag;
    assign cpl_exception[p] = exception;
    assign cpl_redirect[p] = redirect;

    rob_age_compare u_redirect_age (
      .first    (cpl_rob[9*p +: 9]),
      .second   (redirect_rob),
      .head_row (head_row),
      .younger  (younger_than_redirect[p])
    );

    rob_age_compare u_exception_age (
      .first    (cpl_rob[9*p +: 9]),
      .second   (exception_request_rob),
      .head_row (head_row),
      .younger  (younger_than_exception[p])
    );
  end

  // redirect payload
  logic redirect_clk;

  clock_gate u_redirect_gate (
    .clk         (clk),
    .enable      (exe_redirect_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (redirect_clk)
  );

  always_ff @(posedge redirect_clk) begin
    if (!rst_n) begin
      redirect_rob <= '0;
    end else begin
      redirect_rob <= exe_redirect_rob;
    end
  end

  // drop completions younger than a request of this cycle
  assign dropped = ({8{redirect_valid}} & younger_than_redirect) | ({8{exception_request_valid}} & younger_than_exception);
  assign cpl_accept = cpl_valid & ~dropped;

  // A dropped completion still clears its busy bit, which keeps the age compare off the busy path. Only squashed
  // groups can read that tag, and it is not allocated again before the walk has freed it.
  assign busy_clear_valid = cpl_valid & cpl_dst_valid;

endmodule
