`timescale 1ns / 1ps

module rename_retire_scan_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_CYCLES = 64;
  localparam int MAX_REPORTS = 20;

  // shift clocks

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #5.0 core_clk = !core_clk;
  always #5.0 ring_clk = !ring_clk;

  // ports

  logic         core_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         dec_valid = 1'b0;
  logic [511:0] dec_uop = '0;
  logic         dis_ready = 1'b0;
  logic [7:0]   exe_cpl_valid = '0;
  logic [71:0]  exe_cpl_rob = '0;
  logic [7:0]   exe_cpl_dst_valid = '0;
  logic [71:0]  exe_cpl_tag = '0;
  logic [7:0]   exe_cpl_exception = '0;
  logic [7:0]   exe_cpl_redirect = '0;
  logic         exe_redirect_valid = 1'b0;
  logic [8:0]   exe_redirect_rob = '0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic [7:0]   ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;

  logic         dec_ready;
  logic         dis_valid;
  logic [599:0] dis_uop;
  logic [5:0]   dis_row;
  logic [7:0]   cmt_valid;
  logic [5:0]   cmt_row;
  logic [31:0]  cmt_class;
  logic [47:0]  cmt_lq;
  logic [47:0]  cmt_sq;
  logic [39:0]  cmt_branch;
  logic [7:0]   cmt_redirect;
  logic         cmt_exception;
  logic [8:0]   cmt_exception_rob;
  logic [20:0]  cmt_exception_pc;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic [7:0]   ring_out_addr;
  logic [31:0]  ring_out_data;
  logic [15:0]  scan_out;

  rename_retire dut (.*);

  // 0011 repeating, then a one walking across the chains
  function automatic logic pattern(int chain, int cycle);
    if (cycle < 0) begin
      return 1'bx;
    end
    if (cycle < PATTERN_CYCLES) begin
      return cycle[1];
    end
    return (cycle - PATTERN_CYCLES) % CHAINS == chain;
  endfunction

  logic [16:0] chain_table [CHAINS];
  int          length [CHAINS];
  logic        inverted [CHAINS];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          longest = 0;
  int          failures = 0;
  string       chain_file;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no chain file given (+chains=FILE)");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_table[chain] = 'x;
    end
    $readmemh(chain_file, chain_table);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain]) || chain_table[chain][15:0] == 0) begin
        $fatal(1, "chain %0d has no length in %s", chain, chain_file);
      end
      length[chain] = chain_table[chain][15:0];
      inverted[chain] = chain_table[chain][16];
      compared[chain] = 0;
      mismatches[chain] = 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern(chain, 0);
    end

    // scan_out after edge k holds what scan_in carried at edge k - length + 1
    for (int cycle = 1; cycle <= longest + 2 * PATTERN_CYCLES; cycle++) begin
      @(posedge core_clk);
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern(chain, cycle - length[chain]) ^ inverted[chain])) begin
            mismatches[chain]++;
            failures++;
            if (failures <= MAX_REPORTS) begin
              $error("chain %0d, cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain],
                     pattern(chain, cycle - length[chain]) ^ inverted[chain]);
            end
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %s, %0d bits compared, %0d wrong", chain, length[chain],
               inverted[chain] ? "inverted" : "true", compared[chain], mismatches[chain]);
    end
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d wrong bits", failures);
    end
    $finish;
  end

endmodule
