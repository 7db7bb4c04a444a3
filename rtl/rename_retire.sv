module rename_retire #(
  parameter int W = 512
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic         dec_valid,
  input  logic [511:0] dec_uop,
  output logic         dec_ready,

  output logic         dis_valid,
  output logic [599:0] dis_uop,
  output logic [5:0]   dis_row,
  input  logic         dis_ready,

  input  logic [7:0]   exe_cpl_valid,
  input  logic [71:0]  exe_cpl_rob,
  input  logic [7:0]   exe_cpl_dst_valid,
  input  logic [71:0]  exe_cpl_tag,
  input  logic [7:0]   exe_cpl_exception,
  input  logic [7:0]   exe_cpl_redirect,
  input  logic         exe_redirect_valid,
  input  logic [8:0]   exe_redirect_rob,

  output logic [7:0]   cmt_valid,
  output logic [5:0]   cmt_row,
  output logic [31:0]  cmt_class,
  output logic [47:0]  cmt_lq,
  output logic [47:0]  cmt_sq,
  output logic [39:0]  cmt_branch,
  output logic [7:0]   cmt_redirect,
  output logic         cmt_exception,
  output logic [8:0]   cmt_exception_rob,
  output logic [20:0]  cmt_exception_pc,

  input  logic         ring_in_valid,
  input  logic         ring_in_write,
  input  logic [7:0]   ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_write,
  output logic [7:0]   ring_out_addr,
  output logic [31:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // rename to retire
  logic         alloc;
  logic [7:0]   alloc_slot_valid;
  logic [7:0]   alloc_dst_valid;
  logic [47:0]  alloc_dst;
  logic [71:0]  alloc_new_tag;
  logic [71:0]  alloc_old_tag;
  logic [31:0]  alloc_class;
  logic [47:0]  alloc_lq;
  logic [47:0]  alloc_sq;
  logic [39:0]  alloc_branch;
  logic [167:0] alloc_pc;

  // retire to rename
  logic         rob_row_free;
  logic [5:0]   rob_alloc_row;
  logic         walk_block;
  logic         recovery_flush;
  logic [7:0]   restore_valid;
  logic [47:0]  restore_dst;
  logic [71:0]  restore_tag;
  logic [7:0]   free_push_valid;
  logic [71:0]  free_push_tag;
  logic [7:0]   busy_clear_valid;
  logic [71:0]  busy_clear_tag;

  // events
  logic [3:0]   event_renamed_uops;
  logic         event_renamed_group;
  logic         event_free_list_stall;
  logic         event_rob_full_stall;
  logic [3:0]   event_retired_uops;
  logic         event_redirect;
  logic         event_exception;
  logic         event_walk_row;

  // ring to core
  logic         rename_hold;
  logic         rename_hold_core;
  logic         count_enable;
  logic         retire_hold;
  logic         retire_hold_core;
  logic         snapshot_request;
  logic [2:0]   snapshot_counter;
  logic         snapshot_acknowledge;
  logic [31:0]  snapshot_value;

  // The core reset is registered at its pin and then fans out to every core register, so the
  // pin's half-cycle budget does not have to cover the reset tree. It acts one cycle later.
  logic         core_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  rename_unit #(
    .W (W)
  ) u_rename (
    .core_clk              (core_clk),
    .core_rst_n            (core_reset_n),
    .scan_en               (scan_en),
    .dec_valid             (dec_valid),
    .dec_uop               (dec_uop),
    .dec_ready             (dec_ready),
    .dis_valid             (dis_valid),
    .dis_uop               (dis_uop),
    .dis_row               (dis_row),
    .dis_ready             (dis_ready),
    .rename_hold           (rename_hold_core),
    .alloc                 (alloc),
    .alloc_slot_valid      (alloc_slot_valid),
    .alloc_dst_valid       (alloc_dst_valid),
    .alloc_dst             (alloc_dst),
    .alloc_new_tag         (alloc_new_tag),
    .alloc_old_tag         (alloc_old_tag),
    .alloc_class           (alloc_class),
    .alloc_lq              (alloc_lq),
    .alloc_sq              (alloc_sq),
    .alloc_branch          (alloc_branch),
    .alloc_pc              (alloc_pc),
    .rob_row_free          (rob_row_free),
    .rob_alloc_row         (rob_alloc_row),
    .walk_block            (walk_block),
    .recovery_flush        (recovery_flush),
    .restore_valid         (restore_valid),
    .restore_dst           (restore_dst),
    .restore_tag           (restore_tag),
    .free_push_valid       (free_push_valid),
    .free_push_tag         (free_push_tag),
    .busy_clear_valid      (busy_clear_valid),
    .busy_clear_tag        (busy_clear_tag),
    .event_renamed_uops    (event_renamed_uops),
    .event_renamed_group   (event_renamed_group),
    .event_free_list_stall (event_free_list_stall),
    .event_rob_full_stall  (event_rob_full_stall)
  );

  retire_unit #(
    .W (W)
  ) u_retire (
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .scan_en            (scan_en),
    .retire_hold        (retire_hold_core),
    .exe_cpl_valid      (exe_cpl_valid),
    .exe_cpl_rob        (exe_cpl_rob),
    .exe_cpl_dst_valid  (exe_cpl_dst_valid),
    .exe_cpl_tag        (exe_cpl_tag),
    .exe_cpl_exception  (exe_cpl_exception),
    .exe_cpl_redirect   (exe_cpl_redirect),
    .exe_redirect_valid (exe_redirect_valid),
    .exe_redirect_rob   (exe_redirect_rob),
    .cmt_valid          (cmt_valid),
    .cmt_row            (cmt_row),
    .cmt_class          (cmt_class),
    .cmt_lq             (cmt_lq),
    .cmt_sq             (cmt_sq),
    .cmt_branch         (cmt_branch),
    .cmt_redirect       (cmt_redirect),
    .cmt_exception      (cmt_exception),
    .cmt_exception_rob  (cmt_exception_rob),
    .cmt_exception_pc   (cmt_exception_pc),
    .alloc              (alloc),
    .alloc_slot_valid   (alloc_slot_valid),
    .alloc_dst_valid    (alloc_dst_valid),
    .alloc_dst          (alloc_dst),
    .alloc_new_tag      (alloc_new_tag),
    .alloc_old_tag      (alloc_old_tag),
    .alloc_class        (alloc_class),
    .alloc_lq           (alloc_lq),
    .alloc_sq           (alloc_sq),
    .alloc_branch       (alloc_branch),
    .alloc_pc           (alloc_pc),
    .rob_row_free       (rob_row_free),
    .rob_alloc_row      (rob_alloc_row),
    .walk_block         (walk_block),
    .recovery_flush     (recovery_flush),
    .restore_valid      (restore_valid),
    .restore_dst        (restore_dst),
    .restore_tag        (restore_tag),
    .free_push_valid    (free_push_valid),
    .free_push_tag      (free_push_tag),
    .busy_clear_valid   (busy_clear_valid),
    .busy_clear_tag     (busy_clear_tag),
    .event_retired_uops (event_retired_uops),
    .event_redirect     (event_redirect),
    .event_exception    (event_exception),
    .event_walk_row     (event_walk_row)
  );

  ring_node u_ring (
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .scan_en              (scan_en),
    .ring_in_valid        (ring_in_valid),
    .ring_in_write        (ring_in_write),
    .ring_in_addr         (ring_in_addr),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_write       (ring_out_write),
    .ring_out_addr        (ring_out_addr),
    .ring_out_data        (ring_out_data),
    .rename_hold          (rename_hold),
    .count_enable         (count_enable),
    .retire_hold          (retire_hold),
    .snapshot_request     (snapshot_request),
    .snapshot_counter     (snapshot_counter),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_value       (snapshot_value)
  );

  synchronizer u_rename_hold_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (rename_hold),
    .q     (rename_hold_core)
  );

  synchronizer u_retire_hold_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (retire_hold),
    .q     (retire_hold_core)
  );

  event_counters u_counters (
    .core_clk              (core_clk),
    .core_rst_n            (core_reset_n),
    .scan_en               (scan_en),
    .count_enable          (count_enable),
    .snapshot_request      (snapshot_request),
    .snapshot_counter      (snapshot_counter),
    .snapshot_acknowledge  (snapshot_acknowledge),
    .snapshot_value        (snapshot_value),
    .event_renamed_uops    (event_renamed_uops),
    .event_renamed_group   (event_renamed_group),
    .event_free_list_stall (event_free_list_stall),
    .event_rob_full_stall  (event_rob_full_stall),
    .event_retired_uops    (event_retired_uops),
    .event_redirect        (event_redirect),
    .event_exception       (event_exception),
    .event_walk_row        (event_walk_row)
  );

  // chains are stitched in the layout
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = 16'd0;

endmodule
