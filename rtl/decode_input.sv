module decode_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,
  input  logic         dec_valid,
  input  logic [511:0] dec_uop,
  output logic         dec_ready,
  input  logic         advance,
  output logic         group_valid,
  output logic [511:0] group_uop,
  output logic [83:0]  group_bypass
);

  logic         ready;
  logic         main_valid;
  logic [511:0] offered_uop;
  logic [511:0] main_uop;
  logic         skid_valid;
  logic [511:0] skid_uop;
  logic [511:0] clean_uop;
  logic [83:0]  clean_bypass;
  logic         accept;
  logic         main_load;
  logic         skid_load;

  // The bus is held at zero while no group is offered, so the register
  // inputs and their hold buffers stay still when the decoder is idle.
  assign offered_uop = dec_uop & {512{dec_valid}};

  // handshake
  assign accept = dec_valid & ready;
  assign main_load = (advance | !main_valid) & (skid_valid | accept);
  assign skid_load = accept & main_valid & !advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else if (flush) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b1;
    end else begin
      if (advance | !main_valid) begin
        main_valid <= skid_valid | accept;
      end
      if (skid_valid) begin
        skid_valid <= !advance;
        ready <= advance;
      end else begin
        skid_valid <= skid_load;
        ready <= !skid_load;
      end
    end
  end

  // input register and skid buffer, gated by slot
  // The enables come from dec_valid at the pin. A gate for each slot drives
  // 64 registers with a short tree behind it, so its clock pin sits close
  // to the registers' arrival and the enable keeps most of the cycle.
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic main_gated_clk;
    logic skid_gated_clk;

    clock_gate u_main_gate (
      .clk         (clk),
      .enable      (main_load | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (main_gated_clk)
    );

    always_ff @(posedge main_gated_clk) begin
      main_uop[64*s +: 64] <= skid_valid ? skid_uop[64*s +: 64] : offered_uop[64*s +: 64];
    end

    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (skid_gated_clk)
    );

    always_ff @(posedge skid_gated_clk) begin
      skid_uop[64*s +: 64] <= offered_uop[64*s +: 64];
    end
  end

  // clear fields whose valid bit is low
  // The register takes the bus as it comes, and the clearing and bypass
  // selects work on the registered group. The logic after the register then
  // changes only when a group is taken, whatever the bus does in between.
  for (genvar s = 0; s < 8; s++) begin : g_clean
    logic [63:0] slot;
    logic        slot_valid;
    logic        src1_valid;
    logic        src2_valid;
    logic        dst_valid;

    assign slot = main_uop[64*s +: 64];
    assign slot_valid = slot[0];
    assign src1_valid = slot_valid & slot[1];
    assign src2_valid = slot_valid & slot[8];
    assign dst_valid = slot_valid & slot[15];

    assign clean_uop[64*s]            = slot_valid;
    assign clean_uop[64*s + 1]        = src1_valid;
    assign clean_uop[64*s + 2 +: 6]   = slot[7:2] & {6{src1_valid}};
    assign clean_uop[64*s + 8]        = src2_valid;
    assign clean_uop[64*s + 9 +: 6]   = slot[14:9] & {6{src2_valid}};
    assign clean_uop[64*s + 15]       = dst_valid;
    assign clean_uop[64*s + 16 +: 6]  = slot[21:16] & {6{dst_valid}};
    assign clean_uop[64*s + 22 +: 42] = slot[63:22] & {42{slot_valid}};
  end

  // bypass selects
  for (genvar s = 1; s < 8; s++) begin : g_bypass
    localparam int BASE = 3 * s * (s - 1) / 2;

    for (genvar k = 0; k < 3; k++) begin : g_port
      localparam int FIELD = (k == 0) ? 2 : (k == 1) ? 9 : 16;

      logic       address_valid;
      logic [5:0] address;
      logic [6:0] match;

      assign address_valid = clean_uop[64*s + FIELD - 1];
      assign address = clean_uop[64*s + FIELD +: 6];

      always_comb begin
        match = '0;
        for (int j = 0; j < s; j++) begin
          match[j] = address_valid && clean_uop[64*j + 15] && clean_uop[64*j + 16 +: 6] == address;
        end
      end

      // the latest earlier slot wins
      for (genvar j = 0; j < s; j++) begin : g_select
        assign clean_bypass[BASE + s*k + j] = match[j] && (match >> (j + 1)) == 7'd0;
      end
    end
  end

  assign dec_ready = ready;
  assign group_valid = main_valid;
  assign group_uop = clean_uop;
  assign group_bypass = clean_bypass;

endmodule
