`timescale 1ns / 1ps

module rename_retire_tb;

  import rename_model_pkg::*;

  localparam int MAX_HYPOTHESES = 12;
  localparam int RING_LATENCY = 2;

  localparam int KIND_FULL = 0;
  localparam int KIND_RANDOM = 1;
  localparam int KIND_NO_DST = 2;
  localparam int KIND_SLOT0_DST = 3;
  localparam int KIND_HALF_DST = 4;
  localparam int KIND_CHAIN = 5;

  localparam int DECODE_OFF = 0;
  localparam int DECODE_ALWAYS = 1;
  localparam int DECODE_QUARTER = 2;
  localparam int DECODE_RANDOM = 3;

  localparam int REDIRECT_NONE = 0;
  localparam int REDIRECT_ANY = 1;
  localparam int REDIRECT_YOUNGEST = 2;
  localparam int REDIRECT_AFTER_ACCEPT = 3;
  localparam int REDIRECT_OLDER = 4;
  localparam int REDIRECT_OLDEST = 5;
  localparam int REDIRECT_HEAD = 6;

  localparam int SNAP_IDLE = 0;
  localparam int SNAP_PENDING = 1;

  localparam int EXPECT_EXACT = 0;
  localparam int EXPECT_SNAP_CTRL = 1;
  localparam int EXPECT_SNAP_DATA = 2;

  // clocks

  real  core_period = 0.8333;
  real  ring_period = 10.0;
  real  ring_phase = 0.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  // ports

  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         dec_valid = 1'b0;
  logic [511:0] dec_uop = '0;
  logic         dec_ready;
  logic         dis_valid;
  logic [599:0] dis_uop;
  logic [5:0]   dis_row;
  logic         dis_ready = 1'b0;
  logic [7:0]   exe_cpl_valid = '0;
  logic [71:0]  exe_cpl_rob = '0;
  logic [7:0]   exe_cpl_dst_valid = '0;
  logic [71:0]  exe_cpl_tag = '0;
  logic [7:0]   exe_cpl_exception = '0;
  logic [7:0]   exe_cpl_redirect = '0;
  logic         exe_redirect_valid = 1'b0;
  logic [8:0]   exe_redirect_rob = '0;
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
  logic         ring_in_valid = 1'b0;
  logic         ring_in_write = 1'b0;
  logic [7:0]   ring_in_addr = '0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_write;
  logic [7:0]   ring_out_addr;
  logic [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  rename_retire dut (
    .core_clk           (core_clk),
    .ring_clk           (ring_clk),
    .core_rst_n         (core_rst_n),
    .ring_rst_n         (ring_rst_n),
    .dec_valid          (dec_valid),
    .dec_uop            (dec_uop),
    .dec_ready          (dec_ready),
    .dis_valid          (dis_valid),
    .dis_uop            (dis_uop),
    .dis_row            (dis_row),
    .dis_ready          (dis_ready),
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
    .ring_in_valid      (ring_in_valid),
    .ring_in_write      (ring_in_write),
    .ring_in_addr       (ring_in_addr),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_write     (ring_out_write),
    .ring_out_addr      (ring_out_addr),
    .ring_out_data      (ring_out_data),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // random numbers

  bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  // the ring engine draws from its own sequence, so that a run repeats in any simulator
  bit [63:0] ring_random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic bit [31:0] ring_random();
    ring_random_state ^= ring_random_state << 13;
    ring_random_state ^= ring_random_state >> 7;
    ring_random_state ^= ring_random_state << 17;
    return ring_random_state[63:32];
  endfunction

  function automatic int below(int limit);
    return limit <= 1 ? 0 : int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic bit per_mille(int rate);
    return below(1000) < rate;
  endfunction

  function automatic int between(int low, int high);
    return high <= low ? low : low + below(high - low + 1);
  endfunction

  // run state

  string  test_name = "workload";
  int     seed = 1;
  bit     trace = 0;
  int     errors = 0;
  int     max_errors = 1;
  longint cycle = 0;
  longint cycle_limit = 20000;
  event   core_tick;
  event   ring_tick;

  function automatic void fail(string rule, string message);
    errors++;
    $display("BENCH FAIL core cycle %0d, %s: %s", cycle, rule, message);
    if (errors >= max_errors) begin
      $finish;
    end
  endfunction

  // stimulus knobs

  int  decode_mode = DECODE_OFF;
  int  decode_percent = 100;
  int  group_kind = KIND_FULL;
  bit  allow_empty_groups = 1;
  int  group_budget = -1;
  int  row_throttle = 0;
  int  dis_ready_percent = 100;
  int  cpl_delay_min = 1;
  int  cpl_delay_max = 1;
  int  cpl_percent = 100;
  int  exception_rate = 0;
  int  exception_slot_request = -1;
  int  redirect_rate = 0;
  int  redirect_kind = REDIRECT_NONE;
  int  redirect_slot = -1;
  bit  redirect_avoid_last_slot = 0;
  bit  redirect_with_exception = 0;
  bit  squashed_completions = 0;
  bit  garbage_in_reset = 0;
  bit  offer_after_reset = 0;
  int  core_reset_left = 64;
  int  ring_reset_left = 4;
  int  withhold_slot_request = -1;
  int  withheld_index = -1;

  // core engine state

  rename_model hypotheses [$];
  group_t      pending [$];
  int          next_serial = 0;
  bit          port_busy = 0;
  int          port_serial = -1;
  bit [599:0]  port_uop = '0;
  bit          offer_valid = 0;
  group_t      offer;
  longint      accept_of [int];
  longint      present_of [int];
  longint      transfer_of [int];
  bit          dropped_serial [int];
  longint      last_accept_cycle = -100;

  typedef struct {
    int       index;
    int       age;
    bit       dst_valid;
    bit [8:0] tag;
    longint   dispatch_cycle;
    longint   ready_cycle;
    bit       exception;
  } work_t;

  work_t work [$];
  bit    exec_blocked = 0;

  bit     reset_acted = 0;
  bit     in_reset = 0;
  bit     rst_input_1 = 1;
  bit     rst_input_2 = 1;
  bit     rst_input_3 = 1;
  longint reset_end_cycle = -100;
  longint reset_start_cycle = -100;

  bit     recovery_due = 0;
  longint recovery_cycle = -100;
  int     recovery_index = 0;
  int     recovery_age = 0;
  bit     recovery_inclusive = 0;
  longint drop_accept_until = -100;
  longint drop_transfer_until = -100;
  longint last_recovery_cycle = -1000;
  int     last_recovery_rows = 0;
  int     current_target_age = 0;
  bit     walk_open = 0;

  bit     rule5_armed = 0;
  longint rule5_cycle = 0;
  int     rule5_rows = 0;
  int     rule5_serial = -1;
  bit     rule5_blocked = 0;

  int     redirects_fired = 0;
  longint last_redirect_cycle = -100;
  int     exceptions_seen = 0;
  longint last_exception_cycle = -100;
  longint renamed_uops_seen = 0;
  longint retired_uops_seen = 0;
  longint held_dispatch_cycles = 0;
  longint held_commit_cycles = 0;
  longint last_progress_cycle = 0;
  bit     quiet_history [64] = '{default: 0};

  // ring state

  typedef struct {
    bit        valid;
    bit        write;
    bit [7:0]  addr;
    bit [31:0] data;
  } ring_word_t;

  typedef struct {
    bit         set;
    ring_word_t word;
    int         kind;
  } ring_expect_t;

  ring_word_t   ring_queue [$];
  ring_word_t   reset_words [$];
  ring_expect_t ring_expected [$];
  bit         ring_noise = 0;
  longint     ring_cycle = 0;
  bit         ring_input_1 = 0;
  bit         ring_acted = 0;
  bit         reg_hold = 0;
  bit         reg_count_enable = 1;
  bit         reg_retire_hold = 0;
  longint     hold_change_cycle = -100;
  longint     hold_last_possible = -100;
  bit [2:0]   snap_number = 0;
  int         snap_state = SNAP_IDLE;
  bit         snap_done = 0;
  bit         snap_chain = 0;
  int         snap_chain_first = -1;
  longint     snap_write_cycle = 0;
  longint     snap_write_ring = 0;
  longint     snap_deadline = 0;
  int         snap_completions = 0;
  bit         snap_data_known = 1;
  bit [31:0]  snap_data_value = 0;
  longint     range_low [$];
  longint     range_high [$];
  longint     pre_reset_low [$];
  longint     pre_reset_high [$];

  // retire_hold crossing: when the CONTROL bit changes, and how retire sees it
  typedef struct {
    realtime at;
    bit      value;
  } crossing_t;

  crossing_t       crossings [$];
  retire_hold_view hold_view = new();
  int              hold_state = HOLD_OFF;
  longint          hold_set_cycle = -100;
  longint          hold_clear_cycle = -100;
  int              commit_streak = 0;
  longint          commit_log [$];
  int              streak_at_set = 0;
  longint          last_commit_seen = -100;

  // helpers

  function automatic longint field_of(bit [599:0] value, int low, int width);
    longint result = 0;
    for (int i = width - 1; i >= 0; i--) begin
      result = (result << 1) | longint'(value[low + i]);
    end
    return result;
  endfunction

  function automatic string uop_difference(bit [599:0] expected, bit [599:0] seen);
    string names [11] = '{"valid", "src1_valid", "src1_tag", "src1_busy", "src2_valid", "src2_tag", "src2_busy",
                          "dst_valid", "dst_tag", "class", "payload"};
    int    lows [11] = '{0, 1, 2, 11, 12, 13, 22, 23, 24, 33, 37};
    int    widths [11] = '{1, 1, 9, 1, 1, 9, 1, 1, 9, 4, 38};
    for (int s = 0; s < SLOTS; s++) begin
      for (int f = 0; f < 11; f++) begin
        longint want = field_of(expected, 75 * s + lows[f], widths[f]);
        longint got = field_of(seen, 75 * s + lows[f], widths[f]);
        if (want != got) begin
          return $sformatf("slot %0d %s expected 0x%0h, seen 0x%0h", s, names[f], want, got);
        end
      end
    end
    return "no difference";
  endfunction

  // core cycles from the ring step that sends a CONTROL write to the ring register changing: the word is
  // registered at the input first, so the register changes RING_LATENCY - 0.5 ring periods later
  function automatic int ring_change_delay();
    return int'(ring_period * (real'(RING_LATENCY) - 0.5) / core_period) + 1;
  endfunction

  function automatic bit hold_possible();
    return reg_hold || cycle <= hold_change_cycle + 8;
  endfunction

  function automatic bit retire_hold_possible();
    return reg_retire_hold || hold_state != HOLD_OFF || cycle <= hold_view.last_blocked + 600;
  endfunction

  function automatic bit recovery_window();
    return recovery_due || cycle <= last_recovery_cycle + last_recovery_rows + 14 || rule5_armed;
  endfunction

  function automatic bit resources_ample();
    rename_model model = hypotheses[0];
    if (model.rows_used + pending.size() + 4 > 60) begin
      return 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (model.bank_count(s) < pending.size() + 4) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit quiet_at(longint at);
    if (at < 1 || at >= cycle || cycle - at >= 64) begin
      return 0;
    end
    return quiet_history[at % 64];
  endfunction

  function automatic bit quiet_over(longint first, longint last);
    for (longint at = first; at <= last; at++) begin
      if (!quiet_at(at)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void shuffle_ints(ref int values [$]);
    for (int i = values.size() - 1; i > 0; i--) begin
      int j = below(i + 1);
      int held = values[i];
      values[i] = values[j];
      values[j] = held;
    end
  endfunction

  function automatic int age_of(int serial, int slot);
    return serial * SLOTS + slot;
  endfunction

  // decode groups

  function automatic bit [63:0] make_slot(int s, int serial);
    bit [63:0] bits = {random_word(), random_word()};
    int        registers = group_kind == KIND_CHAIN ? 8 : ARCH_REGS;
    bit        valid = 1'b1;
    bit        dst_valid = 1'b1;
    bit        src1_valid = chance(85);
    bit        src2_valid = chance(70);

    case (group_kind)
      KIND_RANDOM: begin
        valid = chance(85);
        dst_valid = chance(75);
      end
      KIND_CHAIN: begin
        valid = chance(90);
        dst_valid = chance(80);
      end
      KIND_NO_DST: dst_valid = 1'b0;
      KIND_SLOT0_DST: dst_valid = s == 0;
      KIND_HALF_DST: dst_valid = (serial + s) % 2 == 0;
      default: ;
    endcase

    bits[0] = valid;
    if (!valid) begin
      return bits;
    end
    bits[1] = src1_valid;
    if (src1_valid) begin
      bits[7:2] = 6'(below(registers));
    end
    bits[8] = src2_valid;
    if (src2_valid) begin
      bits[14:9] = 6'(below(registers));
    end
    bits[15] = dst_valid;
    if (dst_valid) begin
      bits[21:16] = 6'(below(registers));
    end
    return bits;
  endfunction

  function automatic group_t make_group();
    group_t group;
    group.serial = -1;
    group.accept_cycle = -1;
    group.offer_cycle = cycle;
    for (int s = 0; s < SLOTS; s++) begin
      group.uop[64 * s +: 64] = make_slot(s, next_serial);
    end
    if (group_kind == KIND_RANDOM && allow_empty_groups && chance(4)) begin
      for (int s = 0; s < SLOTS; s++) begin
        group.uop[64 * s] = 1'b0;
      end
    end
    if (!allow_empty_groups && group.uop[0] == 1'b0) begin
      group.uop[0] = 1'b1;
    end
    return group;
  endfunction

  function automatic bit want_offer();
    if (group_budget == 0) begin
      return 0;
    end
    if (row_throttle > 0) begin
      rename_model model = hypotheses[0];
      if (model.rows_used + pending.size() + (port_busy ? 1 : 0) + 1 > row_throttle) begin
        return 0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (model.bank_count(s) < pending.size() + 12) begin
          return 0;
        end
      end
    end
    case (decode_mode)
      DECODE_ALWAYS: return 1;
      DECODE_QUARTER: return cycle % 4 == 0;
      DECODE_RANDOM: return chance(decode_percent);
      default: return 0;
    endcase
  endfunction

  // hypotheses

  function automatic void keep_hypotheses(string results [$], string rule);
    rename_model kept [$];
    foreach (hypotheses[i]) begin
      if (results[i] == "") begin
        kept.push_back(hypotheses[i]);
      end
    end
    if (kept.size() == 0) begin
      for (int i = 1; i < results.size(); i++) begin
        $display("  under hidden-rename choice %0d: %s", i, results[i]);
      end
      fail(rule, results[0]);
      kept.push_back(hypotheses[0]);
    end
    hypotheses = kept;
  endfunction

  function automatic void fresh_model();
    rename_model model = new("model");
    model.counting = reg_count_enable;
    hypotheses.delete();
    hypotheses.push_back(model);
  endfunction

  // reset of the core domain

  function automatic void core_reset_acts();
    if (!in_reset) begin
      reset_start_cycle = cycle;
      if (snap_state == SNAP_PENDING) begin
        longint low = 64'h7fff_ffff_ffff_ffff;
        longint high = 0;
        foreach (hypotheses[i]) begin
          longint l = hypotheses[i].counted_by(snap_number, snap_write_cycle);
          longint h = hypotheses[i].possible_by(snap_number, cycle);
          if (l < low) low = l;
          if (h > high) high = h;
        end
        pre_reset_low.push_back(low);
        pre_reset_high.push_back(high);
      end
    end
    in_reset = 1;
    fresh_model();
    pending.delete();
    work.delete();
    port_busy = 0;
    exec_blocked = 0;
    recovery_due = 0;
    rule5_armed = 0;
    walk_open = 0;
    last_recovery_rows = 0;
  endfunction

  // dispatch port

  function automatic void check_dispatch(bit valid, bit [599:0] uop, bit [5:0] row);
    string results [$];
    if (!valid) begin
      foreach (hypotheses[i]) begin
        rename_model model = hypotheses[i];
        if (row != model.held_row) begin
          results.push_back($sformatf("dis_valid low: dis_row expected %0d, seen %0d (%s)", model.held_row, row,
                                      model.held_source(model.held_dispatch_cycle)));
        end else if (uop != model.held_uop) begin
          results.push_back($sformatf("dis_valid low: %s (%s)", uop_difference(model.held_uop, uop),
                                      model.held_source(model.held_dispatch_cycle)));
        end else begin
          results.push_back("");
        end
      end
      keep_hypotheses(results, "Renamed group");
      if (hypotheses[0].held_dispatch_cycle >= 0) begin
        held_dispatch_cycles++;
      end
      if (port_busy) begin
        if (recovery_due || cycle <= last_recovery_cycle + 1 || cycle <= last_exception_cycle + 1) begin
          port_busy = 0;
        end else begin
          fail("Renamed group", $sformatf("group %0d left the port without a transfer", port_serial));
        end
      end
      return;
    end

    if (port_busy) begin
      foreach (hypotheses[i]) begin
        bit [599:0] expected = hypotheses[i].expected_uop(hypotheses[i].port_view, cycle);
        if (row != hypotheses[i].port_view.row) begin
          results.push_back($sformatf("waiting group %0d: dis_row expected %0d, seen %0d", port_serial,
                                      hypotheses[i].port_view.row, row));
        end else if (uop != expected) begin
          results.push_back($sformatf("waiting group %0d: %s", port_serial, uop_difference(expected, uop)));
        end else begin
          hypotheses[i].hold_dispatch(expected, hypotheses[i].port_view.row, cycle);
          results.push_back("");
        end
      end
      keep_hypotheses(results, "Renamed group / Timing rules, Busy bits");
      return;
    end

    if (pending.size() == 0) begin
      fail("Redirects, rule 1", "dis_valid with no accepted group left to present (a dropped or squashed group)");
      return;
    end

    begin
      group_t group = pending.pop_front();
      int     valid_slots = 0;
      foreach (hypotheses[i]) begin
        presented_t view;
        string error = hypotheses[i].rename_group(group, uop, row, cycle, 0, view);
        hypotheses[i].port_view = view;
        if (error == "") begin
          bit [599:0] expected = hypotheses[i].expected_uop(view, cycle);
          if (uop != expected) begin
            error = uop_difference(expected, uop);
          end
          hypotheses[i].hold_dispatch(expected, view.row, cycle);
        end
        results.push_back(error == "" ? "" : $sformatf("group %0d (accepted in cycle %0d): %s", group.serial,
                                                      group.accept_cycle, error));
      end
      keep_hypotheses(results, "Renamed group");
      walk_open = 0;
      port_busy = 1;
      port_serial = group.serial;
      present_of[group.serial] = cycle;
      last_progress_cycle = cycle;
      for (int s = 0; s < SLOTS; s++) begin
        valid_slots += group.uop[64 * s];
      end
      renamed_uops_seen += valid_slots;
      check_rename_latency(group);
    end
  endfunction

  function automatic void check_rename_latency(group_t group);
    longint accepted = group.accept_cycle;
    longint previous_transfer = -1;
    bit     previous_clear = 1;

    if (cycle < accepted + 3) begin
      fail("Timing rules, Rename latency", $sformatf("group %0d accepted in cycle %0d is presented in cycle %0d, before t + 3",
                                                    group.serial, accepted, cycle));
    end
    if (accept_of.exists(group.serial - 1) && !dropped_serial.exists(group.serial - 1)) begin
      previous_clear = transfer_of.exists(group.serial - 1) && transfer_of[group.serial - 1] <= accepted + 2;
    end
    if (previous_clear && quiet_over(accepted - 6, accepted + 3) && cycle != accepted + 3) begin
      fail("Timing rules, Rename latency", $sformatf("group %0d accepted in cycle %0d with nothing ahead of it is presented in cycle %0d, expected t + 3",
                                                    group.serial, accepted, cycle));
    end

    if (rule5_armed && group.serial >= rule5_serial && rule5_serial >= 0) begin
      if (group.serial == rule5_serial && group.offer_cycle <= rule5_cycle + rule5_rows + 3 && hold_last_possible < rule5_cycle
          && !rule5_blocked
          && cycle > rule5_cycle + rule5_rows + 8) begin
        fail("Redirects, rule 5", $sformatf("first group after the recovery in cycle %0d (%0d rows) is presented in cycle %0d, limit %0d",
                                            rule5_cycle, rule5_rows, cycle, rule5_cycle + rule5_rows + 8));
      end
      rule5_armed = 0;
    end
  endfunction

  function automatic void check_progress();
    if (pending.size() > 0) begin
      group_t group = pending[0];
      longint accepted = group.accept_cycle;
      if (cycle > accepted + 5 && quiet_over(accepted - 6, accepted + 5)) begin
        fail("Timing rules, Rename latency", $sformatf("group %0d accepted in cycle %0d is not presented by t + 5",
                                                      group.serial, accepted));
      end
    end

    if (rule5_armed && rule5_serial >= 0 && pending.size() > 0 && pending[0].serial == rule5_serial) begin
      group_t group = pending[0];
      for (int s = 0; s < SLOTS; s++) begin
        if (group.uop[64 * s] && group.uop[64 * s + 15] && hypotheses[0].bank_count(s) == 0) begin
          rule5_blocked = 1;
        end
      end
      if (hypotheses[0].rows_used >= ROWS) begin
        rule5_blocked = 1;
      end
      if (cycle > rule5_cycle + rule5_rows + 8 && group.offer_cycle <= rule5_cycle + rule5_rows + 3 && !rule5_blocked
          && hold_last_possible < rule5_cycle && !hold_possible()) begin
        fail("Redirects, rule 5", $sformatf("first group after the recovery in cycle %0d (%0d rows) is not presented by cycle %0d",
                                            rule5_cycle, rule5_rows, rule5_cycle + rule5_rows + 8));
        rule5_armed = 0;
      end
    end

    if (!hold_possible() && !retire_hold_possible() && pending.size() > 0 && cycle > last_progress_cycle + 600 && cycle > pending[0].accept_cycle + 600) begin
      fail("Timing rules, Rename latency", "no group presented for 600 cycles while groups wait");
      last_progress_cycle = cycle;
    end
  endfunction

  // commit port

  function automatic void check_commits();
    string results [$];
    int    slack = 2;
    foreach (hypotheses[i]) begin
      results.push_back(hypotheses[i].check_commit(cycle, cmt_valid, cmt_row, cmt_class, cmt_lq, cmt_sq, cmt_branch,
                                                   cmt_redirect, cmt_exception, cmt_exception_rob, cmt_exception_pc,
                                                   slack, hold_state, hold_view.last_blocked));
    end
    keep_hypotheses(results, hold_state == HOLD_OFF ? "Commits and exception report / Timing rules, Retire"
                                                    : $sformatf("Retire hold (retire sees%s)", hold_view.window_text()));
    if (cmt_valid != 0 || cmt_exception) begin
      hold_view.started(cycle - 3);
      commit_streak++;
      last_commit_seen = cycle;
      commit_log.push_back(cycle);
      if (commit_log.size() > 256) begin
        void'(commit_log.pop_front());
      end
    end else begin
      commit_streak = 0;
    end
    if (cmt_valid == 0 && !cmt_exception && hypotheses[0].held_commit_cycle >= 0) begin
      held_commit_cycles++;
    end
    retired_uops_seen += $countones(cmt_valid);
    if (cmt_exception) begin
      exceptions_seen++;
      last_exception_cycle = cycle;
      recovery_due = 1;
      recovery_cycle = cycle;
      recovery_index = hypotheses[0].exception_index;
      recovery_inclusive = 1;
      drop_accept_until = cycle + 1;
      drop_transfer_until = cycle + 1;
    end
  endfunction

  // recovery, one cycle after the redirect or the exception report
  // groups that left R1 but never reached the port are squashed unseen, so each possible count of them is kept
  // as a separate model until later destination tags tell them apart

  function automatic void start_recovery();
    rename_model next [$];
    group_t      candidates [$];
    int          rows = 0;
    bit          extend = walk_open && cycle - 1 <= last_recovery_cycle + last_recovery_rows + 8;

    candidates = pending;
    pending.delete();
    foreach (candidates[j]) begin
      dropped_serial[candidates[j].serial] = 1;
    end

    foreach (hypotheses[i]) begin
      for (int variant = 0; variant < 2 * (candidates.size() + 1); variant++) begin
        int k = variant / 2;
        rename_model model = hypotheses[i].copy("hypothesis");
        bit ok = 1;
        if (model.return_policy == RETURN_UNKNOWN) begin
          model.return_policy = variant % 2 == 0 ? RETURN_TAIL : RETURN_HEAD;
        end else if (variant % 2 == 1) begin
          continue;
        end
        for (int j = 0; j < k && ok; j++) begin
          presented_t view;
          if (model.rename_group(candidates[j], '0, '0, recovery_cycle, 1, view) != "") begin
            ok = 0;
          end
        end
        if (ok) begin
          int walked = model.squash(recovery_index, recovery_inclusive, recovery_cycle, extend);
          bit same = 0;
          string key = model.signature();
          foreach (next[m]) begin
            if (next[m].signature() == key) begin
              same = 1;
            end
          end
          if (!same && next.size() < MAX_HYPOTHESES) begin
            next.push_back(model);
            if (walked > rows) begin
              rows = walked;
            end
          end
        end
      end
    end
    if (next.size() == 0) begin
      fail("Redirects", "the model finds no consistent state for the recovery");
      return;
    end
    hypotheses = next;
    if (trace) begin
      $display("%0d: recovery at %0d to %s%s, %0d groups in flight, %0d rows, %0d choices", cycle, recovery_cycle,
               index_name(recovery_index), recovery_inclusive ? " inclusive" : "", candidates.size(), rows, next.size());
      foreach (candidates[j]) begin
        string text = "";
        for (int s = 0; s < SLOTS; s++) begin
          text = {text, candidates[j].uop[64 * s] && candidates[j].uop[64 * s + 15] ? " d" : " -"};
        end
        $display("  in flight: group %0d accepted in cycle %0d, destinations%s", candidates[j].serial,
                 candidates[j].accept_cycle, text);
      end
    end
    port_busy = 0;
    walk_open = 1;
    last_recovery_cycle = recovery_cycle;
    last_recovery_rows = rows;
    current_target_age = hypotheses[0].age(recovery_index) - (recovery_inclusive ? 1 : 0);
    rule5_armed = 1;
    rule5_cycle = recovery_cycle;
    rule5_rows = rows;
    rule5_serial = -1;
    rule5_blocked = 0;
    recovery_due = 0;
  endfunction

  // completions and redirect chosen for this cycle

  typedef struct {
    bit       valid;
    int       index;
    int       age;
    bit       dst_valid;
    bit [8:0] tag;
    bit       exception;
    bit       redirect;
  } completion_t;

  completion_t chosen [$];
  bit          redirect_now = 0;
  int          redirect_now_index = 0;
  int          redirect_now_age = 0;

  function automatic int pick_redirect();
    int best = -1;
    bit recovering = walk_open && cycle <= last_recovery_cycle + last_recovery_rows + 6;
    int kind = redirect_kind;
    if (exec_blocked || cycle <= last_exception_cycle + 1 && !redirect_with_exception) begin
      return -1;
    end
    if (kind == REDIRECT_NONE && redirect_rate > 0 && per_mille(redirect_rate) && !recovering) begin
      kind = REDIRECT_ANY;
    end
    if (kind == REDIRECT_NONE) begin
      return -1;
    end
    if (kind == REDIRECT_AFTER_ACCEPT && last_accept_cycle != cycle - 1) begin
      return -1;
    end
    if (kind == REDIRECT_OLDER && !recovering) begin
      return -1;
    end
    if (kind != REDIRECT_OLDER && recovering && cycle <= last_recovery_cycle + 2) begin
      return -1;
    end
    foreach (work[i]) begin
      int slot = work[i].index % SLOTS;
      bit fits = !work[i].exception && work[i].dispatch_cycle < cycle;
      if (redirect_slot >= 0 && slot != redirect_slot) fits = 0;
      if (redirect_avoid_last_slot && slot == SLOTS - 1) fits = 0;
      if (kind == REDIRECT_OLDER && work[i].age >= current_target_age) fits = 0;
      if (kind == REDIRECT_HEAD && (work[i].index / SLOTS != hypotheses[0].head_row || (redirect_slot < 0 && (slot == 0 || slot == SLOTS - 1)))) fits = 0;
      if (fits) begin
        case (kind)
          REDIRECT_YOUNGEST, REDIRECT_AFTER_ACCEPT: if (best < 0 || work[i].age > work[best].age) best = i;
          REDIRECT_OLDEST: if (best < 0 || work[i].age < work[best].age) best = i;
          default: if (best < 0 || chance(30)) best = i;
        endcase
      end
    end
    return best;
  endfunction

  function automatic void choose_completions();
    int candidates [$];
    int picked [$];
    int redirect_pick;

    chosen.delete();
    redirect_now = 0;
    if (exec_blocked) begin
      return;
    end

    redirect_pick = pick_redirect();
    if (redirect_pick >= 0) begin
      redirect_now = 1;
      redirect_now_index = work[redirect_pick].index;
      redirect_now_age = work[redirect_pick].age;
      picked.push_back(redirect_pick);
    end

    foreach (work[i]) begin
      if (i != redirect_pick && work[i].ready_cycle <= cycle && chance(cpl_percent)) begin
        candidates.push_back(i);
      end
      if (redirect_now && squashed_completions && i != redirect_pick && work[i].age > redirect_now_age && chance(40)) begin
        candidates.push_back(i);
      end
    end
    shuffle_ints(candidates);
    foreach (candidates[j]) begin
      bit seen = 0;
      foreach (picked[k]) begin
        if (picked[k] == candidates[j]) seen = 1;
      end
      if (!seen && picked.size() < SLOTS) begin
        picked.push_back(candidates[j]);
      end
    end

    foreach (picked[k]) begin
      completion_t completion;
      completion.valid = 1;
      completion.index = work[picked[k]].index;
      completion.age = work[picked[k]].age;
      completion.dst_valid = work[picked[k]].dst_valid;
      completion.tag = work[picked[k]].tag;
      completion.exception = work[picked[k]].exception;
      completion.redirect = redirect_now && picked[k] == redirect_pick;
      chosen.push_back(completion);
    end
    picked.sort();
    for (int k = picked.size() - 1; k >= 0; k--) begin
      work.delete(picked[k]);
    end
    if (redirect_now) begin
      redirect_kind = REDIRECT_NONE;
      redirects_fired++;
      last_redirect_cycle = cycle;
    end
  endfunction

  function automatic void drive_completions();
    int ports [$];
    exe_cpl_valid = '0;
    exe_cpl_rob = '0;
    exe_cpl_dst_valid = '0;
    exe_cpl_tag = '0;
    exe_cpl_exception = '0;
    exe_cpl_redirect = '0;
    exe_redirect_valid = 1'b0;
    exe_redirect_rob = '0;
    for (int p = 0; p < SLOTS; p++) begin
      ports.push_back(p);
    end
    shuffle_ints(ports);
    foreach (chosen[k]) begin
      int p = ports[k];
      exe_cpl_valid[p] = 1'b1;
      exe_cpl_rob[9 * p +: 9] = 9'(chosen[k].index);
      exe_cpl_dst_valid[p] = chosen[k].dst_valid;
      exe_cpl_tag[9 * p +: 9] = chosen[k].dst_valid ? chosen[k].tag : 9'(below(TAGS));
      exe_cpl_exception[p] = chosen[k].exception;
      exe_cpl_redirect[p] = chosen[k].redirect;
      if (chosen[k].redirect) begin
        exe_redirect_valid = 1'b1;
        exe_redirect_rob = 9'(chosen[k].index);
      end
    end
    for (int p = 0; p < SLOTS; p++) begin
      if (!exe_cpl_valid[p]) begin
        exe_cpl_rob[9 * p +: 9] = 9'(below(512));
        exe_cpl_tag[9 * p +: 9] = 9'(below(TAGS));
        exe_cpl_dst_valid[p] = random_word() % 2;
        exe_cpl_exception[p] = random_word() % 2;
        exe_cpl_redirect[p] = random_word() % 2;
      end
    end
    if (!exe_redirect_valid) begin
      exe_redirect_rob = 9'(below(512));
    end
  endfunction

  function automatic void drive_garbage();
    dec_valid = random_word() % 2;
    dec_uop = {16{random_word()}};
    dis_ready = random_word() % 2;
    exe_cpl_valid = 8'(random_word());
    exe_cpl_rob = {random_word(), random_word(), random_word()};
    exe_cpl_dst_valid = 8'(random_word());
    exe_cpl_tag = {random_word(), random_word(), random_word()};
    exe_cpl_exception = 8'(random_word());
    exe_cpl_redirect = 8'(random_word());
    exe_redirect_valid = random_word() % 2;
    exe_redirect_rob = 9'(random_word());
  endfunction

  function automatic void drive_quiet();
    dec_valid = 1'b0;
    dec_uop = {16{random_word()}};
    dis_ready = random_word() % 2;
    exe_cpl_valid = '0;
    exe_cpl_rob = '0;
    exe_cpl_dst_valid = '0;
    exe_cpl_tag = '0;
    exe_cpl_exception = '0;
    exe_cpl_redirect = '0;
    exe_redirect_valid = 1'b0;
    exe_redirect_rob = '0;
  endfunction

  // events of this cycle into the model

  function automatic string dst_tags(bit [599:0] uop);
    string text = "";
    for (int s = 0; s < SLOTS; s++) begin
      text = {text, uop[75 * s] && uop[75 * s + 23] ? $sformatf(" %0d", uop[75 * s + 24 +: 9]) : " -"};
    end
    return text;
  endfunction

  function automatic void trace_cycle(bit accepted, bit transferred);
    string text = $sformatf("%0d:", cycle);
    if (accepted) text = {text, $sformatf(" accept %0d%s", next_serial, cycle <= drop_accept_until ? " dropped" : "")};
    if (dis_valid) text = {text, $sformatf(" dis %0d row %0d%s", port_serial, dis_row, dst_tags(dis_uop))};
    if (transferred) text = {text, " taken"};
    if (cmt_valid != 0 || cmt_exception) text = {text, $sformatf(" commit row %0d %b%s", cmt_row, cmt_valid,
                                                                 cmt_exception ? $sformatf(" exception %0d", cmt_exception_rob) : "")};
    foreach (chosen[k]) begin
      text = {text, $sformatf(" cpl %s%s%s", index_name(chosen[k].index), chosen[k].exception ? "e" : "",
                              chosen[k].redirect ? "r" : "")};
    end
    if (!dec_ready) text = {text, " dec_ready 0"};
    $display("%s", text);
  endfunction

  function automatic void apply_cycle(bit accepted, bit transferred);
    string results [$];

    if (trace) begin
      trace_cycle(accepted, transferred);
    end

    if (redirect_now) begin
      bit exception_wins = cmt_exception;
      if (!exception_wins) begin
        recovery_due = 1;
        recovery_cycle = cycle;
        recovery_index = redirect_now_index;
        recovery_inclusive = 0;
        drop_accept_until = cycle + 1;
        drop_transfer_until = cycle + 1;
        foreach (hypotheses[i]) begin
          hypotheses[i].count(REDIRECTS, 1, cycle, cycle + 3);
        end
      end
    end

    if (accepted) begin
      offer.serial = next_serial;
      offer.accept_cycle = cycle;
      accept_of[next_serial] = cycle;
      if (cycle <= drop_accept_until) begin
        dropped_serial[next_serial] = 1;
      end else begin
        pending.push_back(offer);
        if (rule5_armed && rule5_serial < 0) begin
          rule5_serial = next_serial;
        end
      end
      next_serial++;
      offer_valid = 0;
      last_accept_cycle = cycle;
      if (group_budget > 0) begin
        group_budget--;
      end
    end

    if (transferred) begin
      transfer_of[port_serial] = cycle;
      port_busy = 0;
      if (cycle > drop_transfer_until) begin
        exec_blocked = 0;
        for (int s = 0; s < SLOTS; s++) begin
          bit [74:0] slot = port_uop[75 * s +: 75];
          if (slot[0]) begin
            work_t item;
            item.index = hypotheses[0].port_view.row * SLOTS + s;
            item.age = age_of(port_serial, s);
            item.dst_valid = slot[23];
            item.tag = slot[32:24];
            item.dispatch_cycle = cycle;
            item.ready_cycle = cycle + between(cpl_delay_min, cpl_delay_max);
            item.exception = (exception_slot_request == s) || per_mille(exception_rate);
            if (exception_slot_request == s) begin
              exception_slot_request = -1;
            end
            if (withhold_slot_request == s) begin
              item.ready_cycle = 64'h7fff_ffff_ffff;
              withheld_index = item.index;
              withhold_slot_request = -1;
            end
            work.push_back(item);
          end
        end
      end
    end

    foreach (chosen[k]) begin
      bit dropped = (recovery_due && recovery_cycle == cycle && chosen[k].age > recovery_age_now()) || cmt_exception;
      if (!dropped) begin
        foreach (hypotheses[i]) begin
          string error = hypotheses[i].complete(chosen[k].index, chosen[k].exception, chosen[k].redirect,
                                                chosen[k].dst_valid, chosen[k].tag, cycle);
          if (error != "") begin
            fail("bench", error);
          end
        end
      end
    end

    if (recovery_due && recovery_cycle == cycle) begin
      int limit = recovery_age_now();
      for (int i = work.size() - 1; i >= 0; i--) begin
        if (work[i].age > limit) begin
          work.delete(i);
        end
      end
      if (recovery_inclusive) begin
        work.delete();
        exec_blocked = 1;
      end
    end
  endfunction

  function automatic int recovery_age_now();
    if (recovery_inclusive) begin
      return hypotheses[0].age(recovery_index) - 1;
    end
    return redirect_now_age;
  endfunction

  // one core cycle, at the falling edge

  task automatic core_step();
    bit         accepted;
    bit         transferred;
    bit         ready_seen = dec_ready;
    bit         dis_valid_seen = dis_valid;
    bit [599:0] dis_uop_seen = dis_uop;

    cycle++;
    hold_state = hold_view.step(cycle - 3);
    rst_input_3 = rst_input_2;
    rst_input_2 = rst_input_1;
    rst_input_1 = core_rst_n;

    if (cycle > cycle_limit) begin
      fail("watchdog", $sformatf("run did not finish within %0d cycles", cycle_limit));
      $finish;
    end

    // core_rst_n is registered at its pin, so the partition acts on the input of two cycles ago
    if (!rst_input_2) begin
      reset_acted = 1;
      core_reset_acts();
      if (dec_ready !== 1'b0 || dis_valid !== 1'b0 || cmt_valid !== '0 || cmt_exception !== 1'b0) begin
        fail("Clocks and resets", "dec_ready, dis_valid, cmt_valid or cmt_exception high while core_rst_n is low");
      end
      if ({dis_uop, dis_row} !== '0 || {cmt_row, cmt_class, cmt_lq, cmt_sq, cmt_branch, cmt_redirect, cmt_exception_rob,
                                        cmt_exception_pc} !== '0) begin
        fail("Renamed group / Commits and exception report", "dis_ or cmt_ fields not zero while core_rst_n is low");
      end
    end else if (reset_acted) begin
      if (in_reset) begin
        in_reset = 0;
        reset_end_cycle = cycle;
        last_progress_cycle = cycle;
      end
      if ($isunknown({dec_ready, dis_valid, dis_uop, dis_row, cmt_valid, cmt_row, cmt_class, cmt_lq, cmt_sq,
                      cmt_branch, cmt_redirect, cmt_exception, cmt_exception_rob, cmt_exception_pc})) begin
        fail("Renamed group", "unknown value on a core output after reset");
      end
      if (!rst_input_3 && dec_ready !== 1'b1) begin
        fail("Clocks and resets", "dec_ready is not high in the third cycle in which core_rst_n is high");
      end
      check_dispatch(dis_valid, dis_uop, dis_row);
      check_commits();
      if (recovery_due && recovery_cycle == cycle - 1) begin
        start_recovery();
      end
      check_progress();
      if (!port_busy && pending.size() == 0 && last_accept_cycle < cycle - 1 && !hold_possible()
          && !recovery_window() && cycle > drop_accept_until + 3 && cycle > reset_end_cycle + 1 && dec_ready !== 1'b1) begin
        fail("Decode group", "dec_ready low while the partition holds no group");
      end
    end

    // inputs of this cycle
    if (core_reset_left > 0) begin
      core_reset_left--;
      core_rst_n = 1'b0;
    end else begin
      core_rst_n = 1'b1;
    end

    if (!reset_acted || !rst_input_1) begin
      if (garbage_in_reset && reset_acted) begin
        drive_garbage();
      end else begin
        drive_quiet();
      end
      if (reset_acted && core_rst_n && offer_after_reset) begin
        offer = make_group();
        offer_valid = 1;
        dec_valid = 1'b1;
        dec_uop = offer.uop;
      end else begin
        offer_valid = 0;
      end
      quiet_history[cycle % 64] = 1;
      -> core_tick;
      return;
    end

    if (offer_valid && offer.offer_cycle <= drop_accept_until && cycle > drop_accept_until) begin
      offer_valid = 0;
    end
    if (!offer_valid && want_offer()) begin
      offer = make_group();
      offer_valid = 1;
    end
    dec_valid = offer_valid;
    dec_uop = offer_valid ? offer.uop : {16{random_word()}};
    dis_ready = chance(dis_ready_percent);
    choose_completions();
    drive_completions();

    quiet_history[cycle % 64] = dis_ready && !hold_possible() && !recovery_window() && resources_ample();
    if (hold_possible()) begin
      hold_last_possible = cycle;
    end

    accepted = offer_valid && ready_seen;
    transferred = dis_valid_seen && dis_ready && port_busy;
    port_uop = dis_uop_seen;
    apply_cycle(accepted, transferred);
    -> core_tick;
  endtask

  // control ring

  function automatic void ring_reset_acts();
    if (!reg_count_enable || reg_hold) begin
      hold_change_cycle = cycle + ring_change_delay();
    end
    reg_hold = 0;
    reg_count_enable = 1;
    reg_retire_hold = 0;
    foreach (hypotheses[i]) begin
      hypotheses[i].counting = 1;
    end
    snap_number = 0;
    snap_state = SNAP_IDLE;
    snap_done = 0;
    snap_data_known = 1;
    snap_data_value = 0;
    range_low.delete();
    range_high.delete();
    pre_reset_low.delete();
    pre_reset_high.delete();
  endfunction

  // a later change, or a ring reset on the same edge, replaces the changes that have not happened yet
  function automatic void control_crossing(bit value, realtime at);
    while (crossings.size() > 0 && crossings[$].at >= at) begin
      void'(crossings.pop_back());
    end
    crossings.push_back('{at: at, value: value});
  endfunction

  function automatic bit in_ranges(bit [31:0] value);
    foreach (range_low[i]) begin
      if (longint'(value) >= range_low[i] && longint'(value) <= range_high[i]) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic string ranges_text();
    string text = "";
    foreach (range_low[i]) begin
      text = {text, $sformatf(" [%0d, %0d]", range_low[i], range_high[i])};
    end
    return text;
  endfunction

  function automatic void snapshot_done_seen();
    longint low = 64'h7fff_ffff_ffff_ffff;
    longint high = 0;
    snap_state = SNAP_IDLE;
    snap_done = 1;
    snap_completions++;
    foreach (hypotheses[i]) begin
      longint l = hypotheses[i].counted_by(snap_number, snap_write_cycle);
      longint h = hypotheses[i].possible_by(snap_number, cycle);
      if (l < low) low = l;
      if (h > high) high = h;
    end
    if (in_reset) begin
      low = 0;
    end
    range_low.delete();
    range_high.delete();
    range_low.push_back(low);
    range_high.push_back(high);
    foreach (pre_reset_low[i]) begin
      range_low.push_back(pre_reset_low[i]);
      range_high.push_back(pre_reset_high[i]);
    end
    pre_reset_low.delete();
    pre_reset_high.delete();
    snap_data_known = 0;
  endfunction

  function automatic void check_ring_output(ring_expect_t expected);
    ring_word_t ring_expect = expected.word;
    int         ring_expect_kind = expected.kind;
    if (!ring_out_valid) begin
      if (ring_out_write !== 1'b0 || ring_out_addr !== '0 || ring_out_data !== '0) begin
        fail("Control ring", "ring_out_ fields not zero while ring_out_valid is low");
      end
    end
    if (!expected.set) begin
      return;
    end
    if (ring_out_valid !== ring_expect.valid) begin
      fail("Control ring", $sformatf("ring_out_valid expected %0d, seen %0d (ring cycle %0d)", ring_expect.valid,
                                     ring_out_valid, ring_cycle));
      return;
    end
    if (!ring_expect.valid) begin
      return;
    end
    if (ring_out_write !== ring_expect.write || ring_out_addr !== ring_expect.addr) begin
      fail("Control ring", $sformatf("ring word changed: write %0d addr 0x%0h expected, seen %0d 0x%0h",
                                     ring_expect.write, ring_expect.addr, ring_out_write, ring_out_addr));
      return;
    end
    case (ring_expect_kind)
      EXPECT_SNAP_CTRL: begin
        bit [31:0] seen = ring_out_data;
        bit [31:0] base;
        // a chain that ended before the first snapshot was done leaves the first counter number
        if (snap_chain_first >= 0 && seen[2:0] == 3'(snap_chain_first)) begin
          snap_number = 3'(snap_chain_first);
        end
        base = 32'(snap_number);
        if ((seen & 32'h3fff_fff8) != 0 || seen[2:0] != snap_number) begin
          fail("Control ring, SNAP_CTRL", $sformatf("read 0x%08h, expected counter %0d and only bits 31, 30 and 2:0",
                                                   seen, snap_number));
        end else if (snap_state == SNAP_PENDING) begin
          if (seen[31:30] == 2'b10) begin
            snapshot_done_seen();
          end else if (seen[31:30] != 2'b01) begin
            fail("Control ring, SNAP_CTRL", $sformatf("read 0x%08h while a snapshot is pending", seen));
          end else if (ring_cycle > snap_deadline) begin
            fail("Control ring, SNAP_CTRL", $sformatf("snapshot still pending %0d ring cycles after the write",
                                                     ring_cycle - snap_deadline + 13));
          end
        end else if (seen != (base | (snap_done ? 32'h8000_0000 : 32'h0))) begin
          fail("Control ring, SNAP_CTRL", $sformatf("read 0x%08h, expected 0x%08h", seen,
                                                   base | (snap_done ? 32'h8000_0000 : 32'h0)));
        end
      end
      EXPECT_SNAP_DATA: begin
        bit [31:0] seen = ring_out_data;
        if (snap_state == SNAP_IDLE && !snap_data_known) begin
          if (!in_ranges(seen)) begin
            fail("Control ring, SNAP_DATA", $sformatf("counter %0d snapshot %0d, allowed%s", snap_number, seen,
                                                     ranges_text()));
          end
          snap_data_known = 1;
          snap_data_value = seen;
        end else if (snap_data_known && seen != snap_data_value) begin
          if (!(snap_state == SNAP_PENDING)) begin
            fail("Control ring, SNAP_DATA", $sformatf("read %0d, expected the held snapshot %0d", seen, snap_data_value));
          end
        end
      end
      default: begin
        if (ring_out_data !== ring_expect.data) begin
          fail("Control ring", $sformatf("ring data for addr 0x%0h expected 0x%08h, seen 0x%08h", ring_expect.addr,
                                         ring_expect.data, ring_out_data));
        end
      end
    endcase
  endfunction

  function automatic ring_word_t ring_noise_word();
    ring_word_t word;
    int         pick = int'(ring_random() % 100);
    word.valid = 1;
    word.write = ring_random() % 2;
    word.data = ring_random();
    word.addr = 8'(ring_random());
    if (pick < 40) begin
      word.valid = 0;
    end else if (pick < 70) begin
      while (word.addr[7:4] == 4'h5) begin
        word.addr = 8'(ring_random());
      end
    end else if (pick < 90) begin
      word.write = 0;
      word.addr = {4'h5, 4'(2 + ring_random() % 14)};
      if (ring_random() % 10 < 3) begin
        word.addr = 8'h50;
      end
    end else begin
      word.write = 1;
      word.addr = {4'h5, 4'(2 + ring_random() % 14)};
    end
    return word;
  endfunction

  task automatic ring_step();
    ring_word_t   word;
    ring_expect_t expected;
    ring_cycle++;

    if (!ring_rst_n) begin
      ring_acted = 1;
      ring_reset_acts();
      if (ring_out_valid !== 1'b0 || ring_out_write !== 1'b0 || ring_out_addr !== '0 || ring_out_data !== '0) begin
        fail("Clocks and resets", "ring outputs not zero while ring_rst_n is low");
      end
      ring_expected.delete();
      for (int k = 1; k < RING_LATENCY; k++) begin
        ring_expect_t idle;
        idle.set = 1;
        idle.word = '{default: 0};
        idle.kind = EXPECT_EXACT;
        ring_expected.push_back(idle);
      end
    end else if (ring_acted) begin
      if ($isunknown({ring_out_valid, ring_out_write, ring_out_addr, ring_out_data})) begin
        fail("Control ring", "unknown value on a ring output after reset");
      end
      if (ring_expected.size() >= RING_LATENCY) begin
        check_ring_output(ring_expected.pop_front());
      end
    end

    if (in_reset || !core_rst_n) begin
      snap_deadline = ring_cycle + 14;
    end

    if (ring_reset_left > 0) begin
      ring_reset_left--;
      if (ring_rst_n) begin
        control_crossing(0, $realtime + 0.5 * ring_period);
        reg_retire_hold = 0;
      end
      ring_rst_n = 1'b0;
    end else begin
      ring_rst_n = 1'b1;
    end

    if (ring_queue.size() > 0 && ring_rst_n) begin
      word = ring_queue.pop_front();
    end else if (reset_words.size() > 0 && !ring_rst_n) begin
      word = reset_words.pop_front();
    end else if (ring_noise || !ring_rst_n) begin
      word = ring_noise_word();
    end else begin
      word.valid = 0;
      word.write = ring_random() % 2;
      word.addr = 8'(ring_random());
      word.data = ring_random();
    end
    ring_in_valid = word.valid;
    ring_in_write = word.write;
    ring_in_addr = word.addr;
    ring_in_data = word.data;

    expected.set = ring_rst_n && ring_acted;
    expected.kind = EXPECT_EXACT;
    expected.word = word;
    if (!word.valid) begin
      expected.word.write = 0;
      expected.word.addr = '0;
      expected.word.data = '0;
    end else if (word.addr[7:4] == 4'h5 && ring_rst_n) begin
      if (!word.write) begin
        case (word.addr[3:0])
          4'h0: expected.word.data = {29'b0, reg_retire_hold, reg_count_enable, reg_hold};
          4'h1: expected.kind = EXPECT_SNAP_CTRL;
          4'h2: begin
            expected.kind = EXPECT_SNAP_DATA;
            expected.word.data = snap_data_value;
          end
          default: expected.word.data = '0;
        endcase
      end else begin
        case (word.addr[3:0])
          4'h0: begin
            if (reg_hold != word.data[0] || reg_count_enable != word.data[1]) begin
              hold_change_cycle = cycle + ring_change_delay();
            end
            if (reg_retire_hold != word.data[2]) begin
              control_crossing(word.data[2], $realtime + (real'(RING_LATENCY) - 0.5) * ring_period);
            end
            reg_hold = word.data[0];
            reg_count_enable = word.data[1];
            reg_retire_hold = word.data[2];
            foreach (hypotheses[i]) begin
              hypotheses[i].counting = reg_count_enable;
            end
          end
          4'h1: begin
            if (snap_state != SNAP_PENDING) begin
              snap_state = SNAP_PENDING;
              snap_number = word.data[2:0];
              snap_done = 0;
              snap_write_cycle = cycle;
              snap_write_ring = ring_cycle;
              snap_deadline = ring_cycle + 13;
            end else if (snap_chain) begin
              if (snap_number != word.data[2:0]) begin
                snap_chain_first = snap_number;
                snap_number = word.data[2:0];
                snap_write_cycle = cycle;
                snap_write_ring = ring_cycle;
              end
              snap_deadline = ring_cycle + 13;
            end else if (ring_cycle > snap_write_ring + 1) begin
              fail("bench", "SNAP_CTRL written while the bench cannot tell whether a snapshot is pending");
            end
          end
          default: ;
        endcase
      end
    end
    ring_expected.push_back(expected);
    -> ring_tick;
  endtask

  // scenario helpers

  task automatic wait_cycles(int count_cycles);
    repeat (count_cycles) @(core_tick);
  endtask

  task automatic wait_ring_cycles(int count_cycles);
    repeat (count_cycles) @(ring_tick);
  endtask

  task automatic ring_send(bit write, bit [7:0] addr, bit [31:0] data);
    ring_word_t word;
    word.valid = 1;
    word.write = write;
    word.addr = addr;
    word.data = data;
    ring_queue.push_back(word);
  endtask

  task automatic ring_flush();
    while (ring_queue.size() > 0) begin
      @(ring_tick);
    end
    wait_ring_cycles(2);
  endtask

  task automatic take_snapshot(int number);
    ring_send(1, 8'h51, 32'(number) | (ring_random() & 32'hffff_fff8));
    take_snapshot_finish(number);
  endtask

  task automatic take_snapshot_finish(int number);
    int count_before = snap_completions;
    int polls = 0;
    ring_flush();
    while (snap_completions == count_before) begin
      ring_send(0, 8'h51, ring_random());
      ring_flush();
      polls++;
      if (polls > 40) begin
        fail("Control ring, SNAP_CTRL", $sformatf("snapshot of counter %0d never completes", number));
        return;
      end
    end
    ring_send(0, 8'h52, ring_random());
    ring_send(0, 8'h52, ring_random());
    ring_flush();
  endtask

  // The writes after the first are ignored until the first snapshot is done, and the next one starts the second
  // snapshot in the ring cycle right after done is set. The counters must not move, because the bench cannot tell
  // which write started it, or whether any did when the chain is short.
  task automatic snapshot_chain(int first, int second, int length);
    snap_chain = 1;
    ring_send(1, 8'h51, 32'(first) | (ring_random() & 32'hffff_fff8));
    repeat (length) begin
      ring_send(1, 8'h51, 32'(second) | (ring_random() & 32'hffff_fff8));
    end
    ring_flush();
    snap_chain = 0;
    take_snapshot_finish(second);
    if (length > 13 && snap_number != 3'(second)) begin
      fail("Control ring, SNAP_CTRL", $sformatf("no write of a %0d-word chain started a snapshot", length));
    end
    snap_chain_first = -1;
  endtask

  task automatic write_control(bit hold, bit count_enable, bit retire_hold = 0);
    ring_send(1, 8'h50, {ring_random() & 32'hffff_fff8} | {29'b0, retire_hold, count_enable, hold});
    ring_send(0, 8'h50, ring_random());
    ring_flush();
  endtask

  task automatic core_reset(int length);
    core_reset_left = length;
    wait_cycles(length + 2);
  endtask

  task automatic ring_reset(int length);
    ring_reset_left = length;
    wait_ring_cycles(length + 1);
  endtask

  task automatic wait_ready();
    while (in_reset || !reset_acted || core_reset_left > 0) begin
      @(core_tick);
    end
    wait_cycles(4);
  endtask

  task automatic drain();
    int waited = 0;
    decode_mode = DECODE_OFF;
    redirect_kind = REDIRECT_NONE;
    redirect_rate = 0;
    dis_ready_percent = 100;
    cpl_percent = 100;
    cpl_delay_min = 1;
    cpl_delay_max = 2;
    exception_rate = 0;
    while (offer_valid || pending.size() > 0 || port_busy || work.size() > 0 || hypotheses[0].rows_used > 0
           || recovery_due || walk_open) begin
      @(core_tick);
      waited++;
      if (walk_open && cycle > last_recovery_cycle + last_recovery_rows + 12 && pending.size() == 0 && !port_busy) begin
        walk_open = 0;
      end
      if (waited > 3000) begin
        fail("Timing rules, Retire", $sformatf("partition did not drain: %0d groups waiting, %0d rows in use",
                                               pending.size(), hypotheses[0].rows_used));
        return;
      end
    end
    wait_cycles(20);
  endtask

  task automatic finish_run();
    wait_cycles(4);
    $display("held outputs compared: dispatch in %0d cycles, commit in %0d cycles", held_dispatch_cycles,
             held_commit_cycles);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // runs

  task automatic run_workload();
    longint window_start;
    longint renamed_first;
    longint retired_first;
    longint span;
    wait_ready();
    group_kind = KIND_FULL;
    decode_mode = DECODE_ALWAYS;
    dis_ready_percent = 100;
    cpl_delay_min = 1;
    cpl_delay_max = 1;
    cpl_percent = 100;
    wait_cycles(60);
    window_start = cycle;
    renamed_first = renamed_uops_seen;
    retired_first = retired_uops_seen;
    wait_cycles(2400);
    span = cycle - window_start;
    $display("FIGURE rename_uops_per_cycle %.3f", real'(renamed_uops_seen - renamed_first) / real'(span));
    $display("FIGURE retire_uops_per_cycle %.3f", real'(retired_uops_seen - retired_first) / real'(span));
    drain();
  endtask

  task automatic run_quarter();
    wait_ready();
    group_kind = KIND_FULL;
    decode_mode = DECODE_QUARTER;
    dis_ready_percent = 100;
    cpl_delay_min = 1;
    cpl_delay_max = 1;
    wait_cycles(1600);
    drain();
  endtask

  task automatic run_idle();
    wait_ready();
    decode_mode = DECODE_OFF;
    dis_ready_percent = 50;
    wait_cycles(800);
  endtask

  task automatic run_random();
    wait_ready();
    ring_noise = 1;
    group_kind = KIND_RANDOM;
    decode_mode = DECODE_RANDOM;
    decode_percent = 70;
    dis_ready_percent = 70;
    cpl_delay_min = 1;
    cpl_delay_max = 40;
    cpl_percent = 50;
    exception_rate = 3;
    redirect_rate = 6;
    squashed_completions = 1;
    for (int phase = 0; phase < 8; phase++) begin
      wait_cycles(450);
      if (phase == 3) begin
        cpl_percent = 5;
        wait_cycles(300);
        cpl_percent = 50;
      end
      if (phase == 5) begin
        write_control(1, 1);
        wait_cycles(between(20, 60));
        write_control(0, 1);
      end
    end
    drain();
  endtask

  task automatic fire_redirect(int kind, int slot, int timeout);
    int count_before = redirects_fired;
    redirect_kind = kind;
    redirect_slot = slot;
    for (int waited = 0; waited < timeout && redirects_fired == count_before; waited++) begin
      @(core_tick);
    end
    redirect_kind = REDIRECT_NONE;
    redirect_slot = -1;
  endtask

  task automatic run_redirect();
    wait_ready();
    group_kind = KIND_RANDOM;
    decode_mode = DECODE_RANDOM;
    decode_percent = 90;
    dis_ready_percent = 90;
    cpl_delay_min = 2;
    cpl_delay_max = 30;
    cpl_percent = 40;
    squashed_completions = 1;
    wait_cycles(100);
    for (int round = 0; round < 40; round++) begin
      int slot = round % SLOTS;
      case (round % 4)
        0: fire_redirect(REDIRECT_ANY, slot, 200);
        1: fire_redirect(REDIRECT_AFTER_ACCEPT, -1, 200);
        2: begin
          fire_redirect(REDIRECT_YOUNGEST, slot, 200);
          wait_cycles(between(1, 5));
          fire_redirect(REDIRECT_OLDER, -1, 8);
        end
        default: begin
          fire_redirect(REDIRECT_OLDEST, slot, 200);
          wait_cycles(between(2, 4));
          fire_redirect(REDIRECT_OLDER, -1, 8);
        end
      endcase
      wait_cycles(between(20, 60));
    end
    drain();
  endtask

  task automatic run_exception();
    wait_ready();
    group_kind = KIND_RANDOM;
    decode_mode = DECODE_RANDOM;
    decode_percent = 80;
    dis_ready_percent = 90;
    cpl_delay_min = 1;
    cpl_delay_max = 12;
    cpl_percent = 70;
    squashed_completions = 1;
    wait_cycles(50);
    for (int round = 0; round < 40; round++) begin
      int count_before = exceptions_seen;
      exception_slot_request = round < 8 ? round : 3;
      redirect_with_exception = round % 5 == 4;
      if (round % 7 == 6) begin
        redirect_rate = 200;
      end
      for (int waited = 0; waited < 300 && exceptions_seen == count_before; waited++) begin
        @(core_tick);
      end
      redirect_rate = 0;
      redirect_with_exception = 0;
      if (exceptions_seen == count_before && exception_slot_request < 0 && redirects_fired == 0) begin
        fail("Exceptions", "an exception was completed and never reported");
      end
      exception_slot_request = -1;
      wait_cycles(between(10, 30));
    end
    drain();
  endtask

  task automatic run_walk();
    longint full_latency;
    longint short_latency;
    wait_ready();
    group_kind = KIND_HALF_DST;
    dis_ready_percent = 100;
    cpl_percent = 0;
    group_budget = ROWS;
    decode_mode = DECODE_ALWAYS;
    while (group_budget > 0 || pending.size() > 0 || port_busy) begin
      @(core_tick);
    end
    decode_mode = DECODE_OFF;
    wait_cycles(4);
    if (hypotheses[0].rows_used != ROWS) begin
      fail("bench", $sformatf("walk run filled %0d rows", hypotheses[0].rows_used));
    end
    group_budget = -1;
    group_kind = KIND_FULL;
    fire_redirect(REDIRECT_OLDEST, 0, 50);
    decode_mode = DECODE_ALWAYS;
    wait_cycles(2);
    while (!(rule5_serial >= 0 && present_of.exists(rule5_serial)) && cycle < last_redirect_cycle + 200) begin
      @(core_tick);
    end
    full_latency = present_of.exists(rule5_serial) ? present_of[rule5_serial] - last_redirect_cycle : 999;
    decode_mode = DECODE_OFF;
    cpl_percent = 100;
    cpl_delay_min = 1;
    cpl_delay_max = 1;
    wait_cycles(40);

    cpl_percent = 0;
    group_budget = 4;
    decode_mode = DECODE_ALWAYS;
    while (group_budget > 0 || pending.size() > 0 || port_busy) begin
      @(core_tick);
    end
    decode_mode = DECODE_OFF;
    group_budget = -1;
    wait_cycles(4);
    fire_redirect(REDIRECT_YOUNGEST, 0, 50);
    decode_mode = DECODE_ALWAYS;
    wait_cycles(2);
    while (!(rule5_serial >= 0 && present_of.exists(rule5_serial)) && cycle < last_redirect_cycle + 200) begin
      @(core_tick);
    end
    short_latency = present_of.exists(rule5_serial) ? present_of[rule5_serial] - last_redirect_cycle : 999;
    $display("walk of %0d rows: %0d cycles; walk of 1 row: %0d cycles", ROWS, full_latency, short_latency);
    $display("FIGURE walk_rows_per_cycle %.3f", real'(ROWS - 1) / real'(full_latency - short_latency));
    drain();
    redirect_sweep();
    drain();
  endtask

  // Single-group rounds, each redirected at one slot while its other slots are still outstanding. The older slots
  // complete after the redirect and the walk clears the younger ones, and the redirect bit must last through both
  // until the row commits. Over eight passes of the reorder buffer every row is redirected at every slot.
  task automatic redirect_sweep();
    bit swept [ENTRIES];
    int covered = 0;
    group_kind = KIND_FULL;
    dis_ready_percent = 100;
    cpl_delay_min = 1;
    cpl_delay_max = 1;
    for (int round = 0; round < ROWS * SLOTS; round++) begin
      int serial;
      int slot;
      int count_before;

      cpl_percent = 100;
      while (work.size() > 0 || cycle < drop_accept_until) begin
        @(core_tick);
      end

      cpl_percent = 0;
      serial = next_serial;
      group_budget = 1;
      decode_mode = DECODE_ALWAYS;
      for (int waited = 0; waited < 40 && !transfer_of.exists(serial); waited++) begin
        @(core_tick);
      end
      decode_mode = DECODE_OFF;
      group_budget = -1;

      slot = (hypotheses[0].port_view.row + round / ROWS) % SLOTS;
      count_before = redirects_fired;
      fire_redirect(REDIRECT_YOUNGEST, slot, 20);
      if (redirects_fired > count_before) begin
        swept[redirect_now_index] = 1;
      end
    end
    cpl_percent = 100;

    foreach (swept[i]) begin
      covered += swept[i];
    end
    if (covered != ENTRIES) begin
      fail("bench", $sformatf("redirect sweep reached %0d of %0d entries", covered, ENTRIES));
    end
  endtask

  task automatic run_busy();
    wait_ready();
    group_kind = KIND_CHAIN;
    decode_mode = DECODE_RANDOM;
    decode_percent = 85;
    dis_ready_percent = 55;
    cpl_delay_min = 1;
    cpl_delay_max = 7;
    cpl_percent = 60;
    redirect_rate = 8;
    squashed_completions = 1;
    wait_cycles(2600);
    drain();
  endtask

  task automatic check_counters(string when);
    for (int number = 0; number < COUNTERS; number++) begin
      take_snapshot(number);
    end
    $display("counters %s: %0d %0d %0d %0d %0d %0d %0d %0d", when, hypotheses[0].counter_total[0],
             hypotheses[0].counter_total[1], hypotheses[0].counter_total[2], hypotheses[0].counter_total[3],
             hypotheses[0].counter_total[4], hypotheses[0].counter_total[5], hypotheses[0].counter_total[6],
             hypotheses[0].counter_total[7]);
  endtask

  task automatic stall_phase(int kind, int groups, int stall_counter);
    longint accepted;
    longint presented;
    int     last_serial;
    group_kind = kind;
    dis_ready_percent = 100;
    cpl_percent = 0;
    group_budget = groups;
    decode_mode = DECODE_ALWAYS;
    while (group_budget > 0) begin
      @(core_tick);
    end
    decode_mode = DECODE_OFF;
    group_budget = -1;
    last_serial = next_serial - 1;
    wait_cycles(30);
    if (present_of.exists(last_serial)) begin
      fail("bench", "the stall group was presented without waiting");
    end
    cpl_percent = 100;
    cpl_delay_min = 1;
    cpl_delay_max = 1;
    while (!present_of.exists(last_serial) && !in_reset) begin
      @(core_tick);
    end
    accepted = accept_of[last_serial];
    presented = present_of[last_serial];
    foreach (hypotheses[i]) begin
      hypotheses[i].count(stall_counter, presented - accepted - 3, accepted + 1, presented - 2);
    end
    drain();
  endtask

  task automatic run_counters();
    wait_ready();
    ring_noise = 1;
    group_kind = KIND_RANDOM;
    allow_empty_groups = 0;
    row_throttle = 24;
    decode_mode = DECODE_RANDOM;
    decode_percent = 80;
    dis_ready_percent = 85;
    cpl_delay_min = 1;
    cpl_delay_max = 10;
    cpl_percent = 70;
    redirect_rate = 8;
    redirect_avoid_last_slot = 1;
    wait_cycles(300);
    take_snapshot(RENAMED_UOPS);
    redirect_rate = 0;
    wait_cycles(30);
    exception_rate = 5;
    ring_send(1, 8'h51, 32'h5);
    ring_send(1, 8'h51, 32'h2);
    take_snapshot_finish(5);
    wait_cycles(200);
    take_snapshot(RETIRED_UOPS);
    wait_cycles(100);
    drain();
    row_throttle = 0;
    wait_cycles(40);
    check_counters("after traffic");

    stall_phase(KIND_NO_DST, ROWS + 1, ROB_FULL_STALLS);
    stall_phase(KIND_SLOT0_DST, BANK_DEPTH + 1, FREE_LIST_STALLS);
    check_counters("after stalls");

    write_control(0, 0);
    wait_cycles(10);
    group_kind = KIND_RANDOM;
    decode_mode = DECODE_RANDOM;
    decode_percent = 60;
    cpl_delay_max = 6;
    wait_cycles(200);
    drain();
    write_control(0, 1);
    wait_cycles(10);

    group_kind = KIND_FULL;
    dis_ready_percent = 100;
    decode_mode = DECODE_RANDOM;
    decode_percent = 50;
    wait_cycles(40);
    write_control(1, 1);
    begin
      int waiting;
      longint hold_seen = hold_change_cycle + 6;
      int presented_late = 0;
      wait_cycles(60);
      foreach (present_of[serial]) begin
        if (present_of[serial] > hold_seen && serial >= 0) begin
          presented_late++;
        end
      end
      if (presented_late > 0) begin
        fail("Control ring, CONTROL", $sformatf("%0d groups presented more than %0d cycles after rename_hold was set",
                                                presented_late, 6));
      end
      waiting = pending.size() > 0 ? pending[0].serial : -1;
      write_control(0, 1);
      while (cycle < hold_change_cycle + 10) begin
        @(core_tick);
      end
      if (waiting >= 0 && !present_of.exists(waiting)) begin
        fail("Control ring, CONTROL", $sformatf("group %0d is not presented within 7 cycles of rename_hold being cleared",
                                                waiting));
      end
    end
    drain();
    check_counters("at the end");

    // back-to-back snapshots
    for (int length = 4; length <= 14; length += 2) begin
      snapshot_chain(length % 4 == 0 ? RENAMED_UOPS : RENAMED_GROUPS, length % 4 == 0 ? RENAMED_GROUPS : RENAMED_UOPS,
                     length);
    end

    // Repeat the chains with the core clock slowed to 6 ns. The acknowledge of the first snapshot then falls more
    // than a ring cycle after done, and the second request must still wait for it.
    begin
      real nominal = core_period;
      core_period = 6.0;
      wait_ring_cycles(4);
      for (int length = 4; length <= 14; length++) begin
        snapshot_chain(length % 2 == 0 ? RETIRED_UOPS : RENAMED_GROUPS, length % 2 == 0 ? RENAMED_GROUPS : RETIRED_UOPS,
                       length);
      end
      core_period = nominal;
      wait_ring_cycles(4);
    end
  endtask

  task automatic run_reset();
    garbage_in_reset = 1;
    wait_ready();
    ring_noise = 1;
    group_kind = KIND_RANDOM;
    decode_mode = DECODE_RANDOM;
    decode_percent = 70;
    dis_ready_percent = 80;
    cpl_delay_min = 1;
    cpl_delay_max = 10;
    cpl_percent = 60;
    exception_rate = 2;
    redirect_rate = 4;
    offer_after_reset = 1;

    wait_cycles(200);
    core_reset(64);
    wait_cycles(150);
    ring_reset(4);
    ring_send(0, 8'h50, ring_random());
    ring_flush();
    wait_cycles(150);
    ring_reset_left = 4;
    core_reset(64);
    wait_cycles(150);

    for (int offset = 0; offset < 64; offset += 4) begin
      ring_send(1, 8'h51, 32'(offset % 3));
      ring_flush();
      wait_cycles(offset);
      core_reset(64);
      begin
        int count_before = snap_completions;
        int polls = 0;
        while (snap_completions == count_before && polls < 40) begin
          ring_send(0, 8'h51, ring_random());
          ring_flush();
          polls++;
        end
        if (snap_completions == count_before) begin
          fail("Control ring, SNAP_CTRL", "snapshot interrupted by a core reset never completes");
        end
        ring_send(0, 8'h52, ring_random());
        ring_flush();
      end
      wait_cycles(between(20, 60));
    end

    for (int offset = 0; offset < 10; offset++) begin
      ring_send(1, 8'h51, 32'(offset % 8));
      wait_ring_cycles(offset + 1);
      ring_reset(4);
      ring_send(0, 8'h51, ring_random());
      ring_send(0, 8'h52, ring_random());
      ring_send(0, 8'h50, ring_random());
      ring_flush();
      take_snapshot(RENAMED_GROUPS);
    end

    ring_send(1, 8'h51, 32'h1);
    wait_ring_cycles(2);
    ring_reset_left = 4;
    core_reset(64);
    take_snapshot(RETIRED_UOPS);
    wait_cycles(100);
    drain();
  endtask

  // retire hold

  task automatic wait_hold_seen(bit value);
    for (int waited = 0; hold_view.state(cycle) != value; waited++) begin
      if (waited > 100) begin
        fail("bench", $sformatf("retire_hold %0d never reaches retire (%s)", value, hold_view.window_text()));
        return;
      end
      @(core_tick);
    end
  endtask

  task automatic set_retire_hold(bit value);
    write_control(reg_hold, reg_count_enable, value);
    wait_hold_seen(value);
  endtask

  function automatic void release_withheld(longint at);
    foreach (work[i]) begin
      if (work[i].index == withheld_index) begin
        work[i].ready_cycle = at;
      end
    end
  endfunction

  task automatic wait_transfer(int serial, int timeout);
    for (int waited = 0; waited < timeout && !transfer_of.exists(serial); waited++) begin
      @(core_tick);
    end
  endtask

  task automatic send_groups(int groups);
    int last = next_serial + groups - 1;
    group_budget = groups;
    decode_mode = DECODE_ALWAYS;
    wait_transfer(last, 100);
    decode_mode = DECODE_OFF;
    group_budget = -1;
    if (!transfer_of.exists(last)) begin
      fail("bench", $sformatf("group %0d was not dispatched", last));
    end
  endtask

  // every cycle that a group spent in R1 past its first was spent waiting for a row
  function automatic void count_row_waits(int first, int last);
    longint previous_leave = -100;
    for (int serial = first; serial <= last; serial++) begin
      longint enter;
      longint leave;
      if (!present_of.exists(serial) || dropped_serial.exists(serial)) begin
        continue;
      end
      leave = present_of[serial] - 2;
      enter = accept_of[serial] + 1 > previous_leave + 1 ? accept_of[serial] + 1 : previous_leave + 1;
      if (leave > enter) begin
        foreach (hypotheses[i]) begin
          hypotheses[i].count(ROB_FULL_STALLS, leave - enter, enter, leave);
        end
      end
      previous_leave = leave;
    end
  endfunction

  // CONTROL set for length ring cycles, read back while set, then cleared and read back
  task automatic hold_pulse(int length, bit rename_hold);
    bit [31:0] upper = ring_random() & 32'hffff_fff8;
    ring_send(1, 8'h50, upper | {29'b0, 1'b1, reg_count_enable, rename_hold});
    repeat (length - 1) begin
      ring_send(0, 8'h50, ring_random());
    end
    ring_send(1, 8'h50, upper | {29'b0, 1'b0, reg_count_enable, rename_hold});
    ring_send(0, 8'h50, ring_random());
    ring_flush();
  endtask

  task automatic run_hold();
    int lengths [6] = '{1, 2, 3, 4, 1, 2};
    wait_ready();
    group_kind = KIND_HALF_DST;
    decode_mode = DECODE_ALWAYS;
    dis_ready_percent = 100;
    cpl_delay_min = 1;
    cpl_delay_max = 1;
    cpl_percent = 100;
    wait_cycles(40);

    foreach (lengths[round]) begin
      longint stop = -1;
      longint resume = -1;
      wait_ring_cycles(1);
      hold_pulse(lengths[round], 0);
      while (cycle < hold_clear_cycle + 30) begin
        @(core_tick);
      end
      foreach (commit_log[i]) begin
        if (commit_log[i] <= hold_clear_cycle + 4) begin
          stop = commit_log[i];
        end else if (resume < 0) begin
          resume = commit_log[i];
        end
      end
      $display("retire_hold %0d: register set in cycle %0d, cleared in %0d; last commit %0d, next %0d", round,
               hold_set_cycle, hold_clear_cycle, stop, resume);
      if (streak_at_set < 6) begin
        fail("bench", $sformatf("retire ran at %0d rows in a row, not at full rate, when retire_hold was set",
                                streak_at_set));
      end
      if (stop - 2 < hold_set_cycle + 1 || stop - 2 > hold_set_cycle + 3) begin
        fail("Retire hold, rule 1", $sformatf("last commit in cycle %0d puts cycle h at %0d, outside [%0d, %0d]", stop,
                                               stop - 2, hold_set_cycle + 1, hold_set_cycle + 3));
      end
      if (resume - 4 < hold_clear_cycle + 1 || resume - 4 > hold_clear_cycle + 3) begin
        fail("Retire hold, rule 3", $sformatf("first commit in cycle %0d puts cycle u at %0d, outside [%0d, %0d]", resume,
                                               resume - 4, hold_clear_cycle + 1, hold_clear_cycle + 3));
      end
      wait_cycles(between(20, 40));
    end

    // rename_hold stays set while retire_hold clears
    begin
      longint retired_before;
      int     late = 0;
      write_control(1, 1, 1);
      wait_hold_seen(1);
      wait_cycles(20);
      retired_before = retired_uops_seen;
      write_control(1, 1, 0);
      wait_hold_seen(0);
      wait_cycles(10);
      foreach (present_of[serial]) begin
        if (present_of[serial] > hold_change_cycle + 6) begin
          late++;
        end
      end
      if (retired_uops_seen == retired_before) begin
        fail("Retire hold, rule 4", "no commit after retire_hold cleared while rename_hold stays set");
      end
      if (late > 0) begin
        fail("Control ring, CONTROL", $sformatf("%0d groups presented under rename_hold", late));
      end
      write_control(0, 1, 0);
    end
    wait_cycles(40);

    // snapshots while the hold is seen
    set_retire_hold(1);
    begin
      longint retired_before = retired_uops_seen;
      take_snapshot(RETIRED_UOPS);
      take_snapshot(RENAMED_GROUPS);
      if (retired_uops_seen != retired_before) begin
        fail("Retire hold, rule 2", "micro-ops committed while retire_hold is seen");
      end
    end
    set_retire_hold(0);
    drain();
  endtask

  task automatic run_hold_full();
    int     first_serial;
    int     presented;
    int     ready_high = 0;
    longint renamed_before = renamed_uops_seen;
    longint retired_before = retired_uops_seen;

    // the counters are compared at the end, so start them from a core reset
    wait_ready();
    core_reset(64);
    wait_ready();
    group_kind = KIND_HALF_DST;
    decode_mode = DECODE_ALWAYS;
    dis_ready_percent = 100;
    cpl_delay_min = 1;
    cpl_delay_max = 1;
    cpl_percent = 100;
    first_serial = next_serial;
    wait_cycles(30);

    set_retire_hold(1);
    for (int waited = 0; waited < 200 && hypotheses[0].rows_used < ROWS; waited++) begin
      @(core_tick);
    end
    if (hypotheses[0].rows_used != ROWS) begin
      fail("Retire hold, rule 4", $sformatf("renaming under retire_hold stops at %0d rows", hypotheses[0].rows_used));
    end
    presented = present_of.num();
    for (int k = 0; k < 40; k++) begin
      @(core_tick);
      if (k >= 10 && dec_ready) begin
        ready_high++;
      end
    end
    if (ready_high > 0) begin
      fail("Retire hold, rule 4", $sformatf("dec_ready high in %0d of 30 cycles with every row held", ready_high));
    end
    if (present_of.num() != presented) begin
      fail("Retire hold, rule 4", "a group was presented with every row held");
    end
    if (pending.size() == 0) begin
      fail("bench", "no group waits for a row");
    end
    $display("buffer full under retire_hold: %0d groups wait", pending.size());

    decode_mode = DECODE_OFF;
    set_retire_hold(0);
    drain();
    count_row_waits(first_serial, next_serial - 1);
    if (retired_uops_seen - retired_before != renamed_uops_seen - renamed_before) begin
      fail("Retire hold, rule 3", $sformatf("%0d micro-ops renamed and %0d committed",
                                             renamed_uops_seen - renamed_before, retired_uops_seen - retired_before));
    end
    check_counters("after the full buffer");
  endtask

  task automatic run_hold_walk();
    longint retired_held;
    int     count_before;
    int     serial_after;
    wait_ready();
    group_kind = KIND_HALF_DST;
    decode_mode = DECODE_ALWAYS;
    dis_ready_percent = 100;
    cpl_delay_min = 1;
    cpl_delay_max = 1;
    cpl_percent = 100;
    squashed_completions = 1;
    wait_cycles(40);

    // a full walk to the head row, extended by an older redirect
    decode_mode = DECODE_QUARTER;
    cpl_percent = 0;
    set_retire_hold(1);
    wait_cycles(10);
    retired_held = retired_uops_seen;
    count_before = redirects_fired;
    fire_redirect(REDIRECT_HEAD, -1, 50);
    if (redirects_fired == count_before) begin
      fail("bench", "no redirect at the head row");
    end
    $display("redirect at %s under retire_hold, head row %0d, %0d rows in use", index_name(redirect_now_index),
             hypotheses[0].head_row, hypotheses[0].rows_used);
    wait_cycles(between(2, 4));
    fire_redirect(REDIRECT_OLDER, -1, 8);
    if (redirects_fired != count_before + 2) begin
      fail("bench", "no older redirect during the walk");
    end
    serial_after = next_serial;
    cpl_percent = 100;
    decode_mode = DECODE_ALWAYS;
    wait_cycles(80);
    begin
      bit renamed = 0;
      foreach (present_of[serial]) begin
        renamed |= serial >= serial_after;
      end
      if (!renamed) begin
        fail("Retire hold, rule 5", "no group renamed after the walk under retire_hold");
      end
    end
    if (retired_uops_seen != retired_held) begin
      fail("Retire hold, rule 5", "micro-ops committed during the walk under retire_hold");
    end
    set_retire_hold(0);
    wait_cycles(40);

    // the hold cleared while a long walk runs
    for (int round = 0; round < 2; round++) begin
      cpl_percent = 0;
      decode_mode = DECODE_ALWAYS;
      wait_cycles(4);
      set_retire_hold(1);
      for (int waited = 0; waited < 200 && hypotheses[0].rows_used < 48; waited++) begin
        @(core_tick);
      end
      count_before = redirects_fired;
      fire_redirect(round == 0 ? REDIRECT_OLDEST : REDIRECT_HEAD, -1, 20);
      if (redirects_fired == count_before) begin
        fail("bench", "no redirect for the long walk");
      end
      cpl_percent = 100;
      write_control(reg_hold, reg_count_enable, 0);
      cpl_percent = 100;
      wait_hold_seen(0);
      $display("walk from cycle %0d over %0d rows, retire_hold cleared in cycle %0d", last_recovery_cycle,
               last_recovery_rows, hold_clear_cycle);
      if (hold_clear_cycle + 4 > last_recovery_cycle + last_recovery_rows + 2) begin
        fail("bench", "retire_hold was not cleared while the walk runs");
      end
      wait_cycles(60);
    end
    drain();
  endtask

  task automatic run_hold_exception();
    int in_hold = 0;
    int after_hold = 0;
    bit renamed_in_hold = 0;
    wait_ready();
    group_kind = KIND_FULL;
    dis_ready_percent = 100;
    cpl_delay_min = 1;
    cpl_delay_max = 1;
    cpl_percent = 100;

    // an exception at the head waits for the hold
    for (int round = 0; round < 3; round++) begin
      int count_before = exceptions_seen;
      set_retire_hold(1);
      exception_slot_request = 2 + round;
      send_groups(2);
      wait_cycles(40);
      if (exceptions_seen != count_before) begin
        fail("Retire hold, rule 6", "exception reported while retire_hold is seen");
      end
      set_retire_hold(0);
      wait_cycles(20);
      if (exceptions_seen != count_before + 1) begin
        fail("Retire hold, rule 6", "exception at the head not reported after retire_hold cleared");
      end
      drain();
    end

    // a redirect older than the excepting entry squashes it during the hold
    begin
      int count_before = exceptions_seen;
      int redirects_before = redirects_fired;
      set_retire_hold(1);
      exception_slot_request = 5;
      withhold_slot_request = 2;
      send_groups(1);
      wait_cycles(10);
      fire_redirect(REDIRECT_HEAD, 2, 20);
      if (redirects_fired == redirects_before) begin
        fail("bench", "no redirect older than the exception");
      end
      wait_cycles(30);
      set_retire_hold(0);
      wait_cycles(30);
      if (exceptions_seen != count_before) begin
        fail("Retire hold, rule 6", "exception squashed by an older redirect was reported");
      end
      drain();
    end

    // the completion of the exception swept across the hold's crossing, so that some reports come from rows
    // that started before retire saw the hold and recover under it
    for (int offset = 25; offset <= 33; offset++) begin
      int     count_before = exceptions_seen;
      bit     reported;
      longint start;
      exception_slot_request = 1;
      withhold_slot_request = 1;
      send_groups(2);
      wait_cycles(8);
      @(ring_tick);
      start = cycle;
      ring_send(1, 8'h50, (ring_random() & 32'hffff_fff8) | {29'b0, 1'b1, reg_count_enable, reg_hold});
      release_withheld(start + offset);
      ring_flush();
      wait_hold_seen(1);
      while (cycle < start + offset + 12) begin
        @(core_tick);
      end
      reported = exceptions_seen != count_before;
      if (reported) begin
        int serial = next_serial;
        in_hold++;
        send_groups(1);
        if (present_of.exists(serial) && hold_state == HOLD_ON) begin
          renamed_in_hold = 1;
        end
      end else begin
        after_hold++;
      end
      set_retire_hold(0);
      wait_cycles(20);
      if (exceptions_seen == count_before) begin
        fail("Retire hold, rule 6", "exception never reported");
      end
      if (reported) begin
        $display("exception completed in cycle %0d, register set in cycle %0d: reported under the hold",
                 start + offset, hold_set_cycle);
      end else begin
        $display("exception completed in cycle %0d, register set in cycle %0d: reported after the hold",
                 start + offset, hold_set_cycle);
      end
      drain();
    end
    if (in_hold == 0 || after_hold == 0) begin
      fail("bench", $sformatf("sweep reported %0d exceptions under the hold and %0d after it", in_hold, after_hold));
    end
    if (!renamed_in_hold) begin
      fail("Retire hold, rule 6", "no group renamed under the hold after a recovery");
    end
  endtask

  task automatic run_hold_reset();
    longint retired_before;
    garbage_in_reset = 1;
    wait_ready();
    group_kind = KIND_RANDOM;
    allow_empty_groups = 0;
    row_throttle = 40;
    decode_mode = DECODE_RANDOM;
    decode_percent = 70;
    dis_ready_percent = 90;
    cpl_delay_min = 1;
    cpl_delay_max = 8;
    cpl_percent = 70;
    offer_after_reset = 1;
    wait_cycles(60);

    // ring reset alone under the hold: a CONTROL write during it is ignored, a read right after it is taken
    set_retire_hold(1);
    wait_cycles(30);
    retired_before = retired_uops_seen;
    begin
      ring_word_t ignored = '{valid: 1, write: 1, addr: 8'h50, data: 32'h7};
      reset_words.push_back(ignored);
    end
    ring_reset_left = 4;
    ring_send(0, 8'h50, ring_random());
    wait_ring_cycles(5);
    ring_flush();
    wait_hold_seen(0);
    wait_cycles(40);
    if (retired_uops_seen == retired_before) begin
      fail("Retire hold, rule 8", "no commit after a ring reset ended the hold");
    end

    // a CONTROL write in the first ring cycle after a ring reset sets the hold
    ring_reset_left = 4;
    ring_send(1, 8'h50, (ring_random() & 32'hffff_fff8) | 32'h6);
    ring_send(0, 8'h50, ring_random());
    wait_ring_cycles(5);
    ring_flush();
    wait_hold_seen(1);
    wait_cycles(40);

    // core reset alone under the hold, with CONTROL written during it and a group right after it
    core_reset_left = 64;
    wait_cycles(8);
    write_control(0, 1, 1);
    while (in_reset || core_reset_left > 0) begin
      @(core_tick);
    end
    retired_before = retired_uops_seen;
    wait_cycles(80);
    if (retired_uops_seen != retired_before || cmt_valid != 0) begin
      fail("Retire hold, rule 9", "a row renamed after a core reset commits while retire_hold stays set");
    end
    if (hypotheses[0].rows_used == 0) begin
      fail("bench", "no row renamed after the core reset");
    end
    set_retire_hold(0);
    wait_cycles(60);

    // both resets at their minimum lengths under the hold
    set_retire_hold(1);
    wait_cycles(20);
    ring_reset_left = 4;
    core_reset(64);
    retired_before = retired_uops_seen;
    wait_cycles(100);
    if (retired_uops_seen == retired_before) begin
      fail("Retire hold, rule 10", "no commit after both resets");
    end

    // holds with redirects, then with exceptions, and every counter against the model afterwards
    // The two are kept apart because a report that extends a walk in its first cycles leaves the count of
    // walked rows open.
    redirect_rate = 6;
    redirect_avoid_last_slot = 1;
    for (int round = 0; round < 3; round++) begin
      if (round == 1) begin
        redirect_rate = 0;
        wait_cycles(40);
        exception_rate = 8;
      end
      wait_cycles(between(60, 100));
      set_retire_hold(1);
      exception_slot_request = round > 0 ? round + 2 : -1;
      wait_cycles(between(20, 40));
      take_snapshot(round == 1 ? EXCEPTIONS : RETIRED_UOPS);
      set_retire_hold(0);
    end
    drain();
    row_throttle = 0;
    wait_cycles(20);
    check_counters("after the resets");
  endtask

  // a run may chain several tests (+test=hold+hold_full), each starting from the default knobs
  task automatic run_test(string name);
    case (name)
      "workload": begin cycle_limit = cycle + 4000; run_workload(); end
      "quarter": begin cycle_limit = cycle + 3000; run_quarter(); end
      "idle": begin cycle_limit = cycle + 2000; run_idle(); end
      "random": begin cycle_limit = cycle + 12000; run_random(); end
      "redirect": begin cycle_limit = cycle + 12000; run_redirect(); end
      "exception": begin cycle_limit = cycle + 15000; run_exception(); end
      "walk": begin cycle_limit = cycle + 12000; run_walk(); end
      "busy": begin cycle_limit = cycle + 6000; run_busy(); end
      "counters": begin cycle_limit = cycle + 20000; run_counters(); end
      "reset": begin cycle_limit = cycle + 20000; run_reset(); end
      "hold": begin cycle_limit = cycle + 6000; run_hold(); end
      "hold_full": begin cycle_limit = cycle + 6000; run_hold_full(); end
      "hold_walk": begin cycle_limit = cycle + 6000; run_hold_walk(); end
      "hold_exception": begin cycle_limit = cycle + 8000; run_hold_exception(); end
      "hold_reset": begin cycle_limit = cycle + 10000; run_hold_reset(); end
      default: fail("bench", $sformatf("unknown test %s", name));
    endcase
  endtask

  function automatic void restore_knobs();
    decode_mode = DECODE_OFF;
    decode_percent = 100;
    group_kind = KIND_FULL;
    allow_empty_groups = 1;
    group_budget = -1;
    row_throttle = 0;
    dis_ready_percent = 100;
    cpl_delay_min = 1;
    cpl_delay_max = 1;
    cpl_percent = 100;
    exception_rate = 0;
    exception_slot_request = -1;
    withhold_slot_request = -1;
    redirect_rate = 0;
    redirect_kind = REDIRECT_NONE;
    redirect_slot = -1;
    redirect_avoid_last_slot = 0;
    redirect_with_exception = 0;
    squashed_completions = 0;
    garbage_in_reset = 0;
    offer_after_reset = 0;
    ring_noise = 0;
  endfunction

  // clocks and engines

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #(ring_phase);
    forever begin
      #(ring_period / 2.0) ring_clk = ~ring_clk;
    end
  end

  always @(negedge core_clk) begin
    core_step();
  end

  // the CONTROL register changes in the core cycle that ends at the first core edge at or after it
  always @(posedge core_clk) begin
    while (crossings.size() > 0 && crossings[0].at <= $realtime) begin
      crossing_t crossing;
      crossing = crossings.pop_front();
      hold_view.control_changed(crossing.value, cycle);
      if (crossing.value) begin
        hold_set_cycle = cycle;
        streak_at_set = commit_streak;
      end else begin
        hold_clear_cycle = cycle;
      end
      if (trace) begin
        $display("%0d: retire_hold %0d in the ring register", cycle, crossing.value);
      end
    end
  end

  always @(negedge ring_clk) begin
    ring_step();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    trace = $test$plusargs("trace");
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    ring_random_state = 64'h2545_f491_4f6c_dd1d ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    if (random_state == 0) begin
      random_state = 1;
    end
    if (ring_random_state == 0) begin
      ring_random_state = 1;
    end
    ring_phase = 0.5 + real'(below(9000)) / 1000.0;
    fresh_model();
    $display("test %s seed %0d", test_name, seed);
    begin
      string names [$];
      int    from = 0;
      for (int i = 0; i <= test_name.len(); i++) begin
        if (i == test_name.len() || test_name[i] == "+") begin
          names.push_back(test_name.substr(from, i - 1));
          from = i + 1;
        end
      end
      foreach (names[i]) begin
        run_test(names[i]);
        restore_knobs();
      end
    end
    finish_run();
  end

endmodule
