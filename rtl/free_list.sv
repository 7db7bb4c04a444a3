module free_list #(
  parameter int DEPTH = 40
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  pop,
  output logic [71:0] head_tag,
  output logic [7:0]  nonempty,
  input  logic [7:0]  push_valid,
  input  logic [71:0] push_tag
);

  for (genvar s = 0; s < 8; s++) begin : g_bank
    free_list_bank #(
      .SLOT  (s),
      .DEPTH (DEPTH)
    ) u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .pop        (pop[s]),
      .head_tag   (head_tag[9*s +: 9]),
      .nonempty   (nonempty[s]),
      .push_valid (push_valid[s]),
      .push_tag   (push_tag[9*s +: 9])
    );
  end

endmodule
