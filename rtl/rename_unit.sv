module rename_unit #(
  parameter int W = 512
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         dec_valid,
  input  logic [511:0] dec_uop,
  output logic         dec_ready,

  output logic         dis_valid,
  output logic [599:0] dis_uop,
  output logic [5:0]   dis_row,
  input  logic         dis_ready,

  input  logic         rename_hold,

  output logic         alloc,
  output logic [7:0]   alloc_slot_valid,
  output logic [7:0]   alloc_dst_valid,
  output logic [47:0]  alloc_dst,
  output logic [71:0]  alloc_new_tag,
  output logic [71:0]  alloc_old_tag,
  output logic [31:0]  alloc_class,
  output logic [47:0]  alloc_lq,
  output logic [47:0]  alloc_sq,
  output logic [39:0]  alloc_branch,
  output logic [167:0] alloc_pc,

  input  logic         rob_row_free,
  input  logic [5:0]   rob_alloc_row,
  input  logic         walk_block,
  input  logic         recovery_flush,
  input  logic [7:0]   restore_valid,
  input  logic [47:0]  restore_dst,
  input  logic [71:0]  restore_tag,
  input  logic [7:0]   free_push_valid,
  input  logic [71:0]  free_push_tag,
  input  logic [7:0]   busy_clear_valid,
  input  logic [71:0]  busy_clear_tag,

  output logic [3:0]   event_renamed_uops,
  output logic         event_renamed_group,
  output logic         event_free_list_stall,
  output logic         event_rob_full_stall
);

  localparam int TAGS = 64 + 5 * W / 8;
  localparam int BANK_DEPTH = 5 * W / 64;

  logic         r0_valid;
  logic [511:0] r0_uop;
  logic [83:0]  r0_bypass;
  logic         advance;
  logic [7:0]   slot_valid;
  logic [7:0]   src1_valid;
  logic [47:0]  src1;
  logic [7:0]   src2_valid;
  logic [47:0]  src2;
  logic [7:0]   dst_valid;
  logic [47:0]  dst;
  logic [71:0]  new_tag;
  logic [7:0]   bank_nonempty;
  logic [143:0] lookup_address;
  logic [215:0] table_tag;
  logic [215:0] lookup_tag;
  logic [7:0]   pop;
  logic         output_ready;
  logic         path_clear;
  logic         banks_ready;
  logic [3:0]   valid_count;
  logic         r2_valid;
  logic [583:0] r2_fields;
  logic [5:0]   r2_row;
  logic [583:0] r1_fields;
  logic [143:0] r2_source_tag;
  logic [15:0]  r2_source_valid;
  logic [15:0]  r2_table_busy;
  logic [15:0]  r2_busy;
  logic         r2_gated_clk;

  // r0
  decode_input u_decode_input (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .flush        (recovery_flush),
    .dec_valid    (dec_valid),
    .dec_uop      (dec_uop),
    .dec_ready    (dec_ready),
    .advance      (advance),
    .group_valid  (r0_valid),
    .group_uop    (r0_uop),
    .group_bypass (r0_bypass)
  );

  for (genvar s = 0; s < 8; s++) begin : g_field
    assign slot_valid[s]          = r0_uop[64*s];
    assign src1_valid[s]          = r0_uop[64*s + 1];
    assign src1[6*s +: 6]         = r0_uop[64*s + 2 +: 6];
    assign src2_valid[s]          = r0_uop[64*s + 8];
    assign src2[6*s +: 6]         = r0_uop[64*s + 9 +: 6];
    assign dst_valid[s]           = r0_uop[64*s + 15];
    assign dst[6*s +: 6]          = r0_uop[64*s + 16 +: 6];
    assign alloc_class[4*s +: 4]  = r0_uop[64*s + 22 +: 4];
    assign alloc_lq[6*s +: 6]     = r0_uop[64*s + 26 +: 6];
    assign alloc_sq[6*s +: 6]     = r0_uop[64*s + 32 +: 6];
    assign alloc_branch[5*s +: 5] = r0_uop[64*s + 38 +: 5];
    assign alloc_pc[21*s +: 21]   = r0_uop[64*s + 43 +: 21];
  end

  // advance decision, registered terms only
  assign path_clear = r0_valid & !walk_block & !rename_hold & output_ready;
  assign banks_ready = &(bank_nonempty | ~dst_valid);
  assign advance = path_clear & banks_ready & rob_row_free;
  assign pop = dst_valid & {8{advance}};

  // free list
  free_list #(
    .DEPTH (BANK_DEPTH)
  ) u_free_list (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .pop        (pop),
    .head_tag   (new_tag),
    .nonempty   (bank_nonempty),
    .push_valid (free_push_valid),
    .push_tag   (free_push_tag)
  );

  // map read ports: src1, src2 and old dst of each slot
  for (genvar s = 0; s < 8; s++) begin : g_address
    assign lookup_address[18*s +: 6]      = src1[6*s +: 6];
    assign lookup_address[18*s + 6 +: 6]  = src2[6*s +: 6];
    assign lookup_address[18*s + 12 +: 6] = dst[6*s +: 6];
  end

  map_table u_map_table (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .read_address  (lookup_address),
    .read_tag      (table_tag),
    .rename_enable (advance),
    .rename_valid  (dst_valid),
    .rename_dst    (dst),
    .rename_tag    (new_tag),
    .restore_valid (restore_valid),
    .restore_dst   (restore_dst),
    .restore_tag   (restore_tag)
  );

  // intra-group bypass from the selects registered in r0
  for (genvar p = 0; p < 24; p++) begin : g_bypass
    localparam int SLOT = p / 3;
    localparam int BASE = 3 * SLOT * (SLOT - 1) / 2 + SLOT * (p % 3);

    logic       hit;
    logic [8:0] bypass_tag;

    always_comb begin
      hit = 1'b0;
      bypass_tag = '0;
      for (int j = 0; j < SLOT; j++) begin
        hit = hit | r0_bypass[BASE + j];
        bypass_tag = bypass_tag | (new_tag[9*j +: 9] & {9{r0_bypass[BASE + j]}});
      end
    end

    assign lookup_tag[9*p +: 9] = hit ? bypass_tag : table_tag[9*p +: 9];
  end

  // r1 results in the dispatch slot order
  for (genvar s = 0; s < 8; s++) begin : g_r1
    assign r1_fields[73*s]            = slot_valid[s];
    assign r1_fields[73*s + 1]        = src1_valid[s];
    assign r1_fields[73*s + 2 +: 9]   = lookup_tag[27*s +: 9] & {9{src1_valid[s]}};
    assign r1_fields[73*s + 11]       = src2_valid[s];
    assign r1_fields[73*s + 12 +: 9]  = lookup_tag[27*s + 9 +: 9] & {9{src2_valid[s]}};
    assign r1_fields[73*s + 21]       = dst_valid[s];
    assign r1_fields[73*s + 22 +: 9]  = new_tag[9*s +: 9] & {9{dst_valid[s]}};
    assign r1_fields[73*s + 31 +: 42] = r0_uop[64*s + 22 +: 42];

    assign alloc_old_tag[9*s +: 9] = lookup_tag[27*s + 18 +: 9];
  end

  // to the reorder buffer
  assign alloc = advance;
  assign alloc_slot_valid = slot_valid;
  assign alloc_dst_valid = dst_valid;
  assign alloc_dst = dst;
  assign alloc_new_tag = new_tag;

  // r2
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      r2_valid <= 1'b0;
    end else if (recovery_flush) begin
      r2_valid <= 1'b0;
    end else if (advance) begin
      r2_valid <= 1'b1;
    end else if (output_ready) begin
      r2_valid <= 1'b0;
    end
  end

  clock_gate u_r2_gate (
    .clk         (core_clk),
    .enable      (advance | !core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (r2_gated_clk)
  );

  always_ff @(posedge r2_gated_clk) begin
    r2_fields <= r1_fields;
    r2_row <= rob_alloc_row;
  end

  // busy table, set in r1 and read in r2
  for (genvar s = 0; s < 8; s++) begin : g_source
    assign r2_source_valid[2*s]         = r2_fields[73*s + 1];
    assign r2_source_tag[18*s +: 9]     = r2_fields[73*s + 2 +: 9];
    assign r2_source_valid[2*s + 1]     = r2_fields[73*s + 11];
    assign r2_source_tag[18*s + 9 +: 9] = r2_fields[73*s + 12 +: 9];
  end

  busy_table #(
    .TAGS (TAGS)
  ) u_busy_table (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .set_valid   (pop),
    .set_tag     (new_tag),
    .clear_valid (busy_clear_valid),
    .clear_tag   (busy_clear_tag),
    .read_tag    (r2_source_tag),
    .read_busy   (r2_table_busy)
  );

  assign r2_busy = r2_table_busy & r2_source_valid;

  // r3 and the dispatch port
  rename_output u_rename_output (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .flush       (recovery_flush),
    .in_valid    (r2_valid),
    .in_fields   (r2_fields),
    .in_busy     (r2_busy),
    .in_row      (r2_row),
    .in_ready    (output_ready),
    .clear_valid (busy_clear_valid),
    .clear_tag   (busy_clear_tag),
    .dis_valid   (dis_valid),
    .dis_uop     (dis_uop),
    .dis_row     (dis_row),
    .dis_ready   (dis_ready)
  );

  // events
  always_comb begin
    valid_count = '0;
    for (int s = 0; s < 8; s++) begin
      valid_count = valid_count + {3'd0, slot_valid[s]};
    end
  end

  assign event_renamed_uops = valid_count & {4{advance}};
  assign event_renamed_group = advance;
  assign event_free_list_stall = path_clear & !banks_ready;
  assign event_rob_full_stall = path_clear & !rob_row_free;

endmodule
