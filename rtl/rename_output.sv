module rename_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         in_valid,
  input  logic [583:0] in_fields,
  input  logic [15:0]  in_busy,
  input  logic [5:0]   in_row,
  output logic         in_ready,
  input  logic [7:0]   clear_valid,
  input  logic [71:0]  clear_tag,
  output logic         dis_valid,
  output logic [599:0] dis_uop,
  output logic [5:0]   dis_row,
  input  logic         dis_ready
);

  logic         out_valid;
  logic [583:0] out_fields;
  logic [5:0]   out_row;
  logic [15:0]  out_busy;
  logic [15:0]  out_busy_kept;
  logic         skid_valid;
  logic [583:0] skid_fields;
  logic [5:0]   skid_row;
  logic [15:0]  skid_busy;
  logic [15:0]  skid_busy_kept;
  logic         any_clear;
  logic         in_move;
  logic         out_take;
  logic         out_load;
  logic         out_busy_load;
  logic         skid_load;
  logic         out_gated_clk;
  logic         out_busy_gated_clk;
  logic         skid_gated_clk;
  logic         skid_busy_gated_clk;

  // busy clears on the held groups
  for (genvar i = 0; i < 16; i++) begin : g_clear
    localparam int BASE = 73 * (i / 2) + ((i % 2 == 0) ? 2 : 12);

    logic [7:0] out_hit;
    logic [7:0] skid_hit;

    always_comb begin
      for (int q = 0; q < 8; q++) begin
        out_hit[q] = clear_valid[q] && clear_tag[9*q +: 9] == out_fields[BASE +: 9];
        skid_hit[q] = clear_valid[q] && clear_tag[9*q +: 9] == skid_fields[BASE +: 9];
      end
    end

    assign out_busy_kept[i] = out_busy[i] & !(|out_hit);
    assign skid_busy_kept[i] = skid_busy[i] & !(|skid_hit);
  end

  assign any_clear = |clear_valid;

  // flow control
  assign in_ready = !skid_valid;
  assign in_move = in_valid & !skid_valid;
  assign out_take = !out_valid | dis_ready;
  // the fields hold while no group is presented
  assign out_load = !flush & out_take & (skid_valid | in_move);
  assign out_busy_load = out_load | (any_clear & out_valid & !dis_ready & !flush);
  assign skid_load = in_move & !out_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (flush) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_take) begin
        out_valid <= skid_valid | in_move;
      end
      if (skid_valid) begin
        skid_valid <= !dis_ready;
      end else begin
        skid_valid <= skid_load;
      end
    end
  end

  // output register
  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_gated_clk)
  );

  always_ff @(posedge out_gated_clk) begin
    if (!rst_n) begin
      out_fields <= '0;
      out_row <= '0;
    end else if (skid_valid) begin
      out_fields <= skid_fields;
      out_row <= skid_row;
    end else begin
      out_fields <= in_fields;
      out_row <= in_row;
    end
  end

  clock_gate u_out_busy_gate (
    .clk         (clk),
    .enable      (out_busy_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_busy_gated_clk)
  );

  always_ff @(posedge out_busy_gated_clk) begin
    if (!rst_n) begin
      out_busy <= '0;
    end else if (!out_load) begin
      out_busy <= out_busy_kept;
    end else if (skid_valid) begin
      out_busy <= skid_busy_kept;
    end else begin
      out_busy <= in_busy;
    end
  end

  // skid buffer
  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_gated_clk)
  );

  always_ff @(posedge skid_gated_clk) begin
    skid_fields <= in_fields;
    skid_row <= in_row;
  end

  clock_gate u_skid_busy_gate (
    .clk         (clk),
    .enable      (skid_load | any_clear | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_busy_gated_clk)
  );

  always_ff @(posedge skid_busy_gated_clk) begin
    if (!rst_n) begin
      skid_busy <= '0;
    end else if (skid_load) begin
      skid_busy <= in_busy;
    end else if (any_clear) begin
      skid_busy <= skid_busy_kept;
    end
  end

  // port layout
  for (genvar s = 0; s < 8; s++) begin : g_slot
    assign dis_uop[75*s +: 11]      = out_fields[73*s +: 11];
    assign dis_uop[75*s + 11]       = out_busy[2*s];
    assign dis_uop[75*s + 12 +: 10] = out_fields[73*s + 11 +: 10];
    assign dis_uop[75*s + 22]       = out_busy[2*s + 1];
    assign dis_uop[75*s + 23 +: 52] = out_fields[73*s + 21 +: 52];
  end

  assign dis_valid = out_valid;
  assign dis_row = out_row;

endmodule
