module map_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [143:0] read_address,
  output logic [215:0] read_tag,
  input  logic         rename_enable,
  input  logic [7:0]   rename_valid,
  input  logic [47:0]  rename_dst,
  input  logic [71:0]  rename_tag,
  input  logic [7:0]   restore_valid,
  input  logic [47:0]  restore_dst,
  input  logic [71:0]  restore_tag
);

  logic [575:0] entries;

  for (genvar a = 0; a < 64; a++) begin : g_entry
    logic [7:0] rename_hit;
    logic [7:0] restore_hit;
    logic [8:0] rename_data;
    logic [8:0] restore_data;
    logic       rename_write;
    logic       restore_write;
    logic       load;
    logic       gated_clk;
    logic [8:0] value;

    always_comb begin
      for (int s = 0; s < 8; s++) begin
        rename_hit[s] = rename_valid[s] && rename_dst[6*s +: 6] == 6'(a);
        restore_hit[s] = restore_valid[s] && restore_dst[6*s +: 6] == 6'(a);
      end
    end

    // latest rename slot wins, oldest restore slot wins
    always_comb begin
      rename_data = '0;
      restore_data = '0;
      for (int s = 0; s < 8; s++) begin
        if (rename_hit[s] && (rename_hit >> (s + 1)) == 8'd0) begin
          rename_data = rename_data | rename_tag[9*s +: 9];
        end
        if (restore_hit[s] && (restore_hit << (8 - s)) == 8'd0) begin
          restore_data = restore_data | restore_tag[9*s +: 9];
        end
      end
    end

    assign rename_write = rename_enable & (|rename_hit);
    assign restore_write = |restore_hit;
    assign load = rename_write | restore_write;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= 9'(a);
      end else begin
        value <= restore_write ? restore_data : rename_data;
      end
    end

    assign entries[9*a +: 9] = value;
  end

  // read ports
  for (genvar p = 0; p < 24; p++) begin : g_read
    assign read_tag[9*p +: 9] = entries[9*read_address[6*p +: 6] +: 9];
  end

endmodule
