module rob_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_load,
  input  logic [5:0]  write_row,
  input  logic        write_dst_valid,
  input  logic [5:0]  write_dst,
  input  logic [8:0]  write_new_tag,
  input  logic [8:0]  write_old_tag,
  input  logic [3:0]  write_class,
  input  logic [5:0]  write_lq,
  input  logic [5:0]  write_sq,
  input  logic [4:0]  write_branch,
  input  logic [20:0] write_pc,

  input  logic [5:0]  read_row,
  input  logic        read_rename,
  input  logic        read_retire,
  input  logic        capture_rename,
  input  logic        capture_retire,

  output logic        read_dst_valid,
  output logic [5:0]  read_dst,
  output logic [8:0]  read_new_tag,
  output logic [8:0]  read_old_tag,
  output logic [3:0]  read_class,
  output logic [5:0]  read_lq,
  output logic [5:0]  read_sq,
  output logic [4:0]  read_branch,
  output logic [20:0] read_pc
);

  logic        write_enable;
  logic [5:0]  write_address;
  logic [24:0] rename_record;
  logic [41:0] retire_record;
  logic [5:0]  read_address;
  logic        rename_read_enable;
  logic        retire_read_enable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] rename_data;
  logic [63:0] retire_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // macro control, loaded every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
      read_address <= '0;
      rename_read_enable <= 1'b0;
      retire_read_enable <= 1'b0;
    end else begin
      write_enable <= write_load;
      read_address <= read_row;
      rename_read_enable <= read_rename;
      retire_read_enable <= read_retire;
    end
  end

  // write registers
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      write_address <= '0;
      rename_record <= '0;
      retire_record <= '0;
    end else begin
      write_address <= write_row;
      rename_record <= {write_old_tag, write_new_tag, write_dst, write_dst_valid};
      retire_record <= {write_pc, write_branch, write_sq, write_lq, write_class};
    end
  end

  // macros
  regfile_64x64 u_rename (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (rename_read_enable),
    .read_address  (read_address),
    .read_data     (rename_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({39'd0, rename_record})
  );

  regfile_64x64 u_retire (
    .clk           (clk),
    .scan_en       (scan_en),
    .read_enable   (retire_read_enable),
    .read_address  (read_address),
    .read_data     (retire_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    ({22'd0, retire_record})
  );

  // read data registers
  logic rename_clk;
  logic retire_clk;

  clock_gate u_rename_gate (
    .clk         (clk),
    .enable      (capture_rename | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rename_clk)
  );

  clock_gate u_retire_gate (
    .clk         (clk),
    .enable      (capture_retire | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (retire_clk)
  );

  always_ff @(posedge rename_clk) begin
    if (!rst_n) begin
      read_dst_valid <= 1'b0;
      read_dst <= '0;
      read_new_tag <= '0;
      read_old_tag <= '0;
    end else begin
      read_dst_valid <= rename_data[0];
      read_dst <= rename_data[6:1];
      read_new_tag <= rename_data[15:7];
      read_old_tag <= rename_data[24:16];
    end
  end

  always_ff @(posedge retire_clk) begin
    if (!rst_n) begin
      read_class <= '0;
      read_lq <= '0;
      read_sq <= '0;
      read_branch <= '0;
      read_pc <= '0;
    end else begin
      read_class <= retire_data[3:0];
      read_lq <= retire_data[9:4];
      read_sq <= retire_data[15:10];
      read_branch <= retire_data[20:16];
      read_pc <= retire_data[41:21];
    end
  end

endmodule
