module retire_unit #(
  parameter int W = 512
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,
  input  logic          retire_hold,

  input  logic          alloc,
  input  logic [7:0]    alloc_slot_valid,
  input  logic [7:0]    alloc_dst_valid,
  input  logic [47:0]   alloc_dst,
  input  logic [71:0]   alloc_new_tag,
  input  logic [71:0]   alloc_old_tag,
  input  logic [31:0]   alloc_class,
  input  logic [47:0]   alloc_lq,
  input  logic [47:0]   alloc_sq,
  input  logic [39:0]   alloc_branch,
  input  logic [167:0]  alloc_pc,

  output logic          rob_row_free,
  output logic [5:0]    rob_alloc_row,
  output logic          walk_block,
  output logic          recovery_flush,
  output logic [7:0]    restore_valid,
  output logic [47:0]   restore_dst,
  output logic [71:0]   restore_tag,
  output logic [7:0]    free_push_valid,
  output logic [71:0]   free_push_tag,
  output logic [7:0]    busy_clear_valid,
  output logic [71:0]   busy_clear_tag,

  input  logic [7:0]    exe_cpl_valid,
  input  logic [71:0]   exe_cpl_rob,
  input  logic [7:0]    exe_cpl_dst_valid,
  input  logic [71:0]   exe_cpl_tag,
  input  logic [7:0]    exe_cpl_exception,
  input  logic [7:0]    exe_cpl_redirect,
  input  logic          exe_redirect_valid,
  input  logic [8:0]    exe_redirect_rob,

  output logic [7:0]    cmt_valid,
  output logic [5:0]    cmt_row,
  output logic [31:0]   cmt_class,
  output logic [47:0]   cmt_lq,
  output logic [47:0]   cmt_sq,
  output logic [39:0]   cmt_branch,
  output logic [7:0]    cmt_redirect,
  output logic          cmt_exception,
  output logic [8:0]    cmt_exception_rob,
  output logic [20:0]   cmt_exception_pc,

  output logic [3:0]    event_retired_uops,
  output logic          event_redirect,
  output logic          event_exception,
  output logic          event_walk_row
);

  logic [7:0]   cpl_valid;
  logic [7:0]   cpl_accept;
  logic [71:0]  cpl_rob;
  logic [7:0]   cpl_exception;
  logic [7:0]   cpl_redirect;
  logic         redirect_valid;
  logic [8:0]   redirect_rob;

  logic [W-1:0] entry_valid;
  logic [W-1:0] entry_exception;
  logic [W-1:0] entry_redirect;
  logic [63:0]  row_ready;
  logic [6:0]   head;
  logic [6:0]   tail;

  logic         retire_read;
  logic [5:0]   retire_read_row;
  logic         retire_capture;
  logic         retire_clear;
  logic [5:0]   retire_row;
  logic [7:0]   retire_mask;
  logic         head_advance;
  logic [7:0]   retire_push_valid;
  logic [71:0]  retire_push_tag;

  logic         exception_request_valid;
  logic [8:0]   exception_request_rob;
  logic         walk_active;
  logic [8:0]   target_rob;
  logic         target_inclusive;
  logic         walk_select;
  logic [5:0]   walk_select_row;
  logic         walk_capture;
  logic         walk_restoring;
  logic [7:0]   walk_push_valid;
  logic [71:0]  walk_push_tag;
  logic         walk_clear;
  logic [5:0]   walk_clear_row;
  logic [7:0]   walk_clear_mask;
  logic         tail_load;
  logic [6:0]   tail_value;

  logic [7:0]   read_dst_valid;
  logic [47:0]  read_dst;
  logic [71:0]  read_new_tag;
  logic [71:0]  read_old_tag;
  logic [31:0]  read_class;
  logic [47:0]  read_lq;
  logic [47:0]  read_sq;
  logic [39:0]  read_branch;
  logic [167:0] read_pc;

  completion_input u_completion_input (
    .clk                     (core_clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .exe_cpl_valid           (exe_cpl_valid),
    .exe_cpl_rob             (exe_cpl_rob),
    .exe_cpl_dst_valid       (exe_cpl_dst_valid),
    .exe_cpl_tag             (exe_cpl_tag),
    .exe_cpl_exception       (exe_cpl_exception),
    .exe_cpl_redirect        (exe_cpl_redirect),
    .exe_redirect_valid      (exe_redirect_valid),
    .exe_redirect_rob        (exe_redirect_rob),
    .head_row                (head[5:0]),
    .exception_request_valid (exception_request_valid),
    .exception_request_rob   (exception_request_rob),
    .cpl_valid               (cpl_valid),
    .cpl_accept              (cpl_accept),
    .cpl_rob                 (cpl_rob),
    .cpl_exception           (cpl_exception),
    .cpl_redirect            (cpl_redirect),
    .redirect_valid          (redirect_valid),
    .redirect_rob            (redirect_rob),
    .busy_clear_valid        (busy_clear_valid),
    .busy_clear_tag          (busy_clear_tag)
  );

  rob_state #(
    .W (W)
  ) u_rob_state (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .alloc            (alloc),
    .alloc_slot_valid (alloc_slot_valid),
    .cpl_valid        (cpl_valid),
    .cpl_accept       (cpl_accept),
    .cpl_rob          (cpl_rob),
    .cpl_exception    (cpl_exception),
    .cpl_redirect     (cpl_redirect),
    .retire_clear     (retire_clear),
    .retire_row       (retire_row),
    .retire_mask      (retire_mask),
    .head_advance     (head_advance),
    .walk_clear       (walk_clear),
    .walk_row         (walk_clear_row),
    .walk_mask        (walk_clear_mask),
    .tail_load        (tail_load),
    .tail_value       (tail_value),
    .walk_active      (walk_active),
    .target_rob       (target_rob),
    .target_inclusive (target_inclusive),
    .entry_valid      (entry_valid),
    .entry_exception  (entry_exception),
    .entry_redirect   (entry_redirect),
    .row_ready        (row_ready),
    .head             (head),
    .tail             (tail),
    .row_free         (rob_row_free)
  );

  assign rob_alloc_row = tail[5:0];

  // banks, the walk reads first
  logic [5:0] bank_read_row;
  logic       bank_read_rename;
  logic       bank_read_retire;
  logic       bank_capture_rename;

  assign bank_read_row = walk_select ? walk_select_row : retire_read_row;
  assign bank_read_rename = walk_select | retire_read;
  assign bank_read_retire = !walk_select & retire_read;
  assign bank_capture_rename = walk_capture | retire_capture;

  for (genvar s = 0; s < 8; s++) begin : g_bank
    rob_bank u_bank (
      .clk             (core_clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .write_load      (alloc & alloc_slot_valid[s]),
      .write_row       (tail[5:0]),
      .write_dst_valid (alloc_dst_valid[s]),
      .write_dst       (alloc_dst[6*s +: 6]),
      .write_new_tag   (alloc_new_tag[9*s +: 9]),
      .write_old_tag   (alloc_old_tag[9*s +: 9]),
      .write_class     (alloc_class[4*s +: 4]),
      .write_lq        (alloc_lq[6*s +: 6]),
      .write_sq        (alloc_sq[6*s +: 6]),
      .write_branch    (alloc_branch[5*s +: 5]),
      .write_pc        (alloc_pc[21*s +: 21]),
      .read_row        (bank_read_row),
      .read_rename     (bank_read_rename),
      .read_retire     (bank_read_retire),
      .capture_rename  (bank_capture_rename),
      .capture_retire  (retire_capture),
      .read_dst_valid  (read_dst_valid[s]),
      .read_dst        (read_dst[6*s +: 6]),
      .read_new_tag    (read_new_tag[9*s +: 9]),
      .read_old_tag    (read_old_tag[9*s +: 9]),
      .read_class      (read_class[4*s +: 4]),
      .read_lq         (read_lq[6*s +: 6]),
      .read_sq         (read_sq[6*s +: 6]),
      .read_branch     (read_branch[5*s +: 5]),
      .read_pc         (read_pc[21*s +: 21])
    );
  end

  retire_control #(
    .W (W)
  ) u_retire_control (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .entry_valid        (entry_valid),
    .row_ready          (row_ready),
    .entry_exception    (entry_exception),
    .entry_redirect     (entry_redirect),
    .head               (head),
    .tail               (tail),
    .alloc              (alloc),
    .walk_block         (walk_block),
    .retire_hold        (retire_hold),
    .read_dst_valid     (read_dst_valid),
    .read_old_tag       (read_old_tag),
    .read_class         (read_class),
    .read_lq            (read_lq),
    .read_sq            (read_sq),
    .read_branch        (read_branch),
    .read_pc            (read_pc),
    .retire_read        (retire_read),
    .retire_read_row    (retire_read_row),
    .retire_capture     (retire_capture),
    .retire_clear       (retire_clear),
    .retire_row         (retire_row),
    .retire_mask        (retire_mask),
    .head_advance       (head_advance),
    .retire_push_valid  (retire_push_valid),
    .retire_push_tag    (retire_push_tag),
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
    .event_retired_uops (event_retired_uops),
    .event_exception    (event_exception)
  );

  recovery_walk #(
    .W (W)
  ) u_recovery_walk (
    .clk                     (core_clk),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .redirect_valid          (redirect_valid),
    .redirect_rob            (redirect_rob),
    .cmt_exception           (cmt_exception),
    .cmt_exception_rob       (cmt_exception_rob),
    .head                    (head),
    .tail_row                (tail[5:0]),
    .entry_valid             (entry_valid),
    .read_dst_valid          (read_dst_valid),
    .read_dst                (read_dst),
    .read_new_tag            (read_new_tag),
    .read_old_tag            (read_old_tag),
    .exception_request_valid (exception_request_valid),
    .exception_request_rob   (exception_request_rob),
    .walk_block              (walk_block),
    .recovery_flush          (recovery_flush),
    .walk_active             (walk_active),
    .target_rob              (target_rob),
    .target_inclusive        (target_inclusive),
    .walk_select             (walk_select),
    .walk_select_row         (walk_select_row),
    .walk_capture            (walk_capture),
    .walk_restoring          (walk_restoring),
    .restore_valid           (restore_valid),
    .restore_dst             (restore_dst),
    .restore_tag             (restore_tag),
    .walk_push_valid         (walk_push_valid),
    .walk_push_tag           (walk_push_tag),
    .walk_clear              (walk_clear),
    .walk_clear_row          (walk_clear_row),
    .walk_clear_mask         (walk_clear_mask),
    .tail_load               (tail_load),
    .tail_value              (tail_value),
    .event_redirect          (event_redirect),
    .event_walk_row          (event_walk_row)
  );

  // retire and the walk never push in one cycle
  assign free_push_valid = retire_push_valid | walk_push_valid;
  assign free_push_tag = walk_restoring ? walk_push_tag : retire_push_tag;

endmodule
