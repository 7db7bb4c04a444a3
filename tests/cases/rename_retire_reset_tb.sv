`timescale 1ns / 1ps

module rename_retire_reset_tb;

  localparam int CORE_RESET_CYCLES = 64;
  localparam int RING_RESET_CYCLES = 4;
  localparam int CYCLES_AFTER_RESET = 256;
  localparam int READY_EDGES = 2;
  localparam int MAX_REPORTS = 20;

  // clocks

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.3846 core_clk = !core_clk;
  always #5.0 ring_clk = !ring_clk;

  // idle inputs

  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         dec_valid = 1'b0;
  logic [511:0] dec_uop = '0;
  logic         dis_ready = 1'b1;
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
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  // outputs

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

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $error("%0t ps: %s", $time, message);
    end
  endfunction

  // core domain

  int core_low_edges = 0;
  int core_high_edges = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_low_edges++;
    end else begin
      core_high_edges++;
    end
  end

  always @(negedge core_clk) begin
    if (core_low_edges >= 2) begin
      if ($isunknown({dec_ready, dis_valid, cmt_valid, cmt_exception})) begin
        fail($sformatf("control output unknown: dec_ready %b dis_valid %b cmt_valid %b cmt_exception %b",
                       dec_ready, dis_valid, cmt_valid, cmt_exception));
      end

      // fields may hold their last value while invalid, but never an unknown one
      if ($isunknown({dis_uop, dis_row, cmt_row, cmt_class, cmt_lq, cmt_sq, cmt_branch, cmt_redirect,
                      cmt_exception_rob, cmt_exception_pc})) begin
        fail("a dispatch or commit field is unknown");
      end

      if (dis_valid !== 1'b0 || cmt_valid !== '0 || cmt_exception !== 1'b0) begin
        fail("a valid output is not low with idle inputs");
      end

      if (dec_ready !== (core_high_edges >= READY_EDGES)) begin
        fail($sformatf("dec_ready is %b after %0d edges out of reset", dec_ready, core_high_edges));
      end
    end
  end

  // ring domain

  int ring_low_edges = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_low_edges++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_low_edges >= 1) begin
      if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid is %b with no ring word", ring_out_valid));
      end

      if ($isunknown({ring_out_write, ring_out_addr, ring_out_data})) begin
        fail("a ring_out field is unknown");
      end
    end
  end

  // reset sequence

  initial begin
    #0.2;
    $display("start: dec_ready %b dis_valid %b cmt_valid %b ring_out_valid %b", dec_ready, dis_valid, cmt_valid,
             ring_out_valid);

    fork
      begin
        repeat (RING_RESET_CYCLES) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join

    repeat (CYCLES_AFTER_RESET) @(posedge core_clk);
    @(negedge core_clk);

    $display("reset: core %0d edges low, ring %0d edges low, %0d edges checked after",
             core_low_edges, ring_low_edges, core_high_edges);
    if (core_low_edges != CORE_RESET_CYCLES || ring_low_edges != RING_RESET_CYCLES) begin
      fail("reset lengths differ from the minimum");
    end

    if (failures == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d failures", failures);
    end
    $finish;
  end

endmodule
