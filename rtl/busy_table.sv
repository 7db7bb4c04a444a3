module busy_table #(
  parameter int TAGS = 384
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   set_valid,
  input  logic [71:0]  set_tag,
  input  logic [7:0]   clear_valid,
  input  logic [71:0]  clear_tag,
  input  logic [143:0] read_tag,
  output logic [15:0]  read_busy
);

  localparam int GROUPS = TAGS / 8;

  logic [TAGS-1:0] busy;
  logic [TAGS-1:0] clear_hit;
  logic [511:0]    visible;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [7:0] set_bits;
    logic [7:0] clear_bits;
    logic       load;
    logic       gated_clk;
    logic [7:0] bits;

    always_comb begin
      set_bits = '0;
      clear_bits = '0;
      for (int b = 0; b < 8; b++) begin
        for (int s = 0; s < 8; s++) begin
          if (set_valid[s] && set_tag[9*s +: 9] == 9'(8 * g + b)) begin
            set_bits[b] = 1'b1;
          end
          if (clear_valid[s] && clear_tag[9*s +: 9] == 9'(8 * g + b)) begin
            clear_bits[b] = 1'b1;
          end
        end
      end
    end

    assign load = (|set_bits) | (|clear_bits);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // a set wins over a clear of the same tag
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        bits <= '0;
      end else begin
        bits <= set_bits | (bits & ~clear_bits);
      end
    end

    assign busy[8*g +: 8] = bits;
    assign clear_hit[8*g +: 8] = clear_bits;
  end

  // read ports see this cycle's clears
  assign visible = {{(512 - TAGS){1'b0}}, busy & ~clear_hit};

  for (genvar p = 0; p < 16; p++) begin : g_read
    assign read_busy[p] = visible[read_tag[9*p +: 9]];
  end

endmodule
