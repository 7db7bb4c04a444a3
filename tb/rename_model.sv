`timescale 1ns / 1ps

package rename_model_pkg;

  localparam int W = 512;
  localparam int ROWS = W / 8;
  localparam int SLOTS = 8;
  localparam int ENTRIES = W;
  localparam int ARCH_REGS = 64;
  localparam int TAGS = 64 + 5 * W / 8;
  localparam int BANK_DEPTH = 5 * W / 64;
  localparam int COUNTERS = 8;

  // where the walk returns a squashed tag: behind the last free tag, or back in front of the head
  localparam int RETURN_UNKNOWN = 0;
  localparam int RETURN_TAIL = 1;
  localparam int RETURN_HEAD = 2;

  localparam int RENAMED_UOPS = 0;
  localparam int RETIRED_UOPS = 1;
  localparam int RENAMED_GROUPS = 2;
  localparam int REDIRECTS = 3;
  localparam int EXCEPTIONS = 4;
  localparam int WALK_ROWS = 5;
  localparam int FREE_LIST_STALLS = 6;
  localparam int ROB_FULL_STALLS = 7;

  localparam int HOLD_OFF = 0;
  localparam int HOLD_ON = 1;
  localparam int HOLD_UNKNOWN = 2;

  typedef struct {
    bit        valid;
    bit        src1_valid;
    bit [5:0]  src1;
    bit        src2_valid;
    bit [5:0]  src2;
    bit        dst_valid;
    bit [5:0]  dst;
    bit [3:0]  uop_class;
    bit [37:0] payload;
  } decoded_slot_t;

  typedef struct {
    bit [511:0] uop;
    longint     accept_cycle;
    longint     offer_cycle;
    int         serial;
  } group_t;

  typedef struct {
    bit        live;
    bit        done;
    bit        exception;
    bit        redirect;
    bit        dst_valid;
    bit [5:0]  dst;
    bit [8:0]  new_tag;
    bit [8:0]  old_tag;
    bit [3:0]  uop_class;
    bit [37:0] payload;
    longint    cpl_cycle;
    int        serial;
  } entry_t;

  // what stays fixed while a renamed group waits on the dispatch port
  typedef struct {
    int         serial;
    bit [5:0]   row;
    bit [599:0] fixed;
    bit [143:0] src_tag;
    bit [15:0]  src_used;
    bit [15:0]  src_local;
  } presented_t;

  typedef struct {
    longint low;
    longint high;
    longint amount;
  } counter_event_t;

  // every cmt_ field but cmt_valid and cmt_exception
  typedef struct packed {
    bit [5:0]  row;
    bit [31:0] uop_class;
    bit [47:0] lq;
    bit [47:0] sq;
    bit [39:0] branch;
    bit [7:0]  redirect;
    bit [8:0]  exception_rob;
    bit [20:0] exception_pc;
  } commit_fields_t;

  // from some cycle in [first, last] on, retire may start a row (value 0) or may not (value 1)
  typedef struct {
    bit     value;
    longint first;
    longint last;
  } hold_change_t;

  function automatic decoded_slot_t decode_slot(bit [63:0] bits);
    decoded_slot_t slot;
    slot.valid = bits[0];
    slot.src1_valid = bits[1];
    slot.src1 = bits[7:2];
    slot.src2_valid = bits[8];
    slot.src2 = bits[14:9];
    slot.dst_valid = bits[15];
    slot.dst = bits[21:16];
    slot.uop_class = bits[25:22];
    slot.payload = bits[63:26];
    return slot;
  endfunction

  function automatic string index_name(int index);
    return $sformatf("(row %0d, slot %0d)", index / SLOTS, index % SLOTS);
  endfunction

  // retire_hold as retire sees it, by the cycle in which a row would start to retire
  class retire_hold_view;

    bit           settled;
    hold_change_t changes [$];
    longint       last_blocked;

    function new();
      settled = 0;
      last_blocked = -100;
    endfunction

    // The CONTROL bit changed in cycle changed, and retire sees the change within three cycles. A row that is
    // ready in the first cycle in which retire sees the bit clear still waits, so a clear frees one cycle later.
    function void control_changed(bit value, longint changed);
      hold_change_t change;
      change.value = value;
      change.first = value ? changed + 1 : changed + 2;
      change.last = value ? changed + 3 : changed + 4;
      changes.push_back(change);
    endfunction

    function int state(longint start);
      int result = settled;
      foreach (changes[i]) begin
        if (start >= changes[i].last) begin
          result = changes[i].value;
        end else if (start >= changes[i].first && result != changes[i].value) begin
          result = HOLD_UNKNOWN;
        end
      end
      return result;
    endfunction

    // once a cycle, with the start cycle of a row that would commit in this cycle
    function int step(longint start);
      int result;
      while (changes.size() > 0 && changes[0].last <= start) begin
        settled = changes[0].value;
        void'(changes.pop_front());
      end
      result = state(start);
      if (result != HOLD_OFF) begin
        last_blocked = start;
      end
      return result;
    endfunction

    // a row that started in cycle start has committed or reported, so retire did not see the hold then
    function void started(longint start);
      foreach (changes[i]) begin
        if (start >= changes[i].first && start < changes[i].last) begin
          if (changes[i].value) begin
            changes[i].first = start + 1;
          end else begin
            changes[i].last = start;
          end
        end
      end
    endfunction

    function string window_text();
      string text = "";
      foreach (changes[i]) begin
        text = {text, $sformatf(" %s from a start in [%0d, %0d]", changes[i].value ? "held" : "free", changes[i].first,
                                changes[i].last)};
      end
      return text == "" ? (settled ? " held" : " free") : text;
    endfunction

  endclass

  class rename_model;

    bit [8:0]       map_table [ARCH_REGS];
    bit [8:0]       bank [SLOTS][$];
    bit [8:0]       returned [SLOTS][$];
    longint         returned_from;
    entry_t         rob [ENTRIES];
    bit             row_allocated [ROWS];
    int             row_serial [ROWS];
    int             producer [TAGS];
    int             head_row;
    int             tail_row;
    int             rows_used;
    int             walk_top_row;
    int             return_policy;
    longint         last_commit_cycle;
    int             rows_passed;
    longint         retire_hold_until;
    bit             exception_pending;
    int             exception_index;
    bit             counting;
    presented_t     port_view;
    bit [599:0]     held_uop;
    bit [5:0]       held_row;
    longint         held_dispatch_cycle;
    commit_fields_t held_commit;
    longint         held_commit_cycle;
    counter_event_t counter_log [COUNTERS][$];
    longint         counter_total [COUNTERS];
    string          name;

    function new(string label = "model");
      name = label;
      reset();
    endfunction

    function void reset();
      for (int r = 0; r < ARCH_REGS; r++) begin
        map_table[r] = 9'(r);
      end
      for (int s = 0; s < SLOTS; s++) begin
        bank[s].delete();
        returned[s].delete();
        for (int k = 0; k < BANK_DEPTH; k++) begin
          bank[s].push_back(9'(64 + s + 8 * k));
        end
      end
      for (int i = 0; i < ENTRIES; i++) begin
        rob[i] = '{default: 0};
      end
      for (int r = 0; r < ROWS; r++) begin
        row_allocated[r] = 0;
        row_serial[r] = -1;
      end
      for (int t = 0; t < TAGS; t++) begin
        producer[t] = -1;
      end
      head_row = 0;
      tail_row = 0;
      rows_used = 0;
      returned_from = 0;
      walk_top_row = 0;
      return_policy = RETURN_UNKNOWN;
      last_commit_cycle = -100;
      rows_passed = 0;
      retire_hold_until = -100;
      exception_pending = 0;
      exception_index = 0;
      counting = 1;
      held_uop = '0;
      held_row = '0;
      held_dispatch_cycle = -1;
      held_commit = '0;
      held_commit_cycle = -1;
      for (int n = 0; n < COUNTERS; n++) begin
        counter_log[n].delete();
        counter_total[n] = 0;
      end
    endfunction

    function rename_model copy(string label);
      rename_model other = new(label);
      other.map_table = map_table;
      for (int s = 0; s < SLOTS; s++) begin
        other.bank[s] = bank[s];
        other.returned[s] = returned[s];
      end
      other.rob = rob;
      other.row_allocated = row_allocated;
      other.row_serial = row_serial;
      other.producer = producer;
      other.head_row = head_row;
      other.tail_row = tail_row;
      other.rows_used = rows_used;
      other.returned_from = returned_from;
      other.walk_top_row = walk_top_row;
      other.return_policy = return_policy;
      other.last_commit_cycle = last_commit_cycle;
      other.rows_passed = rows_passed;
      other.retire_hold_until = retire_hold_until;
      other.exception_pending = exception_pending;
      other.exception_index = exception_index;
      other.counting = counting;
      other.port_view = port_view;
      other.held_uop = held_uop;
      other.held_row = held_row;
      other.held_dispatch_cycle = held_dispatch_cycle;
      other.held_commit = held_commit;
      other.held_commit_cycle = held_commit_cycle;
      for (int n = 0; n < COUNTERS; n++) begin
        other.counter_log[n] = counter_log[n];
        other.counter_total[n] = counter_total[n];
      end
      return other;
    endfunction

    function string signature();
      string text = $sformatf("%0d %0d %0d|", head_row, tail_row, rows_used);
      for (int r = 0; r < ARCH_REGS; r++) begin
        text = {text, $sformatf("%0d,", map_table[r])};
      end
      for (int s = 0; s < SLOTS; s++) begin
        text = {text, "|"};
        for (int i = 0; i < bank[s].size(); i++) begin
          text = {text, $sformatf("%0d,", bank[s][i])};
        end
        for (int i = 0; i < returned[s].size(); i++) begin
          text = {text, $sformatf("r%0d,", returned[s][i])};
        end
      end
      for (int n = 0; n < COUNTERS; n++) begin
        text = {text, $sformatf("|%0d", counter_total[n])};
      end
      return text;
    endfunction

    // counters

    function void count(int number, longint amount, longint low, longint high);
      counter_event_t event_record;
      if (!counting || amount == 0) begin
        return;
      end
      event_record.low = low + 1;
      event_record.high = high + 1;
      event_record.amount = amount;
      counter_log[number].push_back(event_record);
      counter_total[number] += amount;
    endfunction

    function longint counted_by(int number, longint cycle);
      longint sum = 0;
      for (int i = 0; i < counter_log[number].size(); i++) begin
        if (counter_log[number][i].high <= cycle) begin
          sum += counter_log[number][i].amount;
        end
      end
      return sum;
    endfunction

    function longint possible_by(int number, longint cycle);
      longint sum = 0;
      for (int i = 0; i < counter_log[number].size(); i++) begin
        if (counter_log[number][i].low <= cycle) begin
          sum += counter_log[number][i].amount;
        end
      end
      return sum;
    endfunction

    // age and occupancy

    function int age(int index);
      return row_serial[index / SLOTS] * SLOTS + index % SLOTS;
    endfunction

    function bit is_live(int index);
      return row_allocated[index / SLOTS] && rob[index].live;
    endfunction

    function int bank_count(int s);
      return bank[s].size();
    endfunction

    function int youngest_row();
      return (tail_row + ROWS - 1) % ROWS;
    endfunction

    // busy rule: completions up to cycle - 2 are reflected

    function bit tag_busy(bit [8:0] tag, longint cycle);
      int index = producer[tag];
      if (index < 0) begin
        return 0;
      end
      if (!is_live(index) || !rob[index].dst_valid || rob[index].new_tag != tag) begin
        return 0;
      end
      if (rob[index].done && rob[index].cpl_cycle <= cycle - 2) begin
        return 0;
      end
      return 1;
    endfunction

    // free-list banks

    function string pop_tag(int s, bit [8:0] seen);
      if (bank[s].size() == 0) begin
        return $sformatf("slot %0d took tag %0d from free-list bank %0d, which the model holds empty", s, seen, s);
      end
      if (bank[s][0] != seen) begin
        return $sformatf("slot %0d dst_tag expected %0d (head of bank %0d), seen %0d (bank%s)", s, bank[s][0], s, seen,
                         bank_text(s));
      end
      void'(bank[s].pop_front());
      return "";
    endfunction

    function string bank_text(int s);
      string text = "";
      int    shown = 0;
      for (int i = 0; i < bank[s].size(); i++) begin
        if (shown < 12) begin
          text = {text, $sformatf(" %0d", bank[s][i])};
        end
        shown++;
      end
      return shown > 12 ? {text, $sformatf(" and %0d more", shown - 12)} : text;
    endfunction

    // the walk returns tags youngest first, and retire pushes made before its first restore go ahead of them,
    // so the returned tags are held back until a later retire push or the next rename
    function void release_returned();
      for (int s = 0; s < SLOTS; s++) begin
        while (returned[s].size() > 0) begin
          bank[s].push_back(returned[s].pop_front());
        end
      end
    endfunction

    function void push_retired(int s, bit [8:0] tag, longint cycle);
      if (cycle >= returned_from) begin
        release_returned();
      end
      bank[s].push_back(tag);
    endfunction

    // rename of the next group, checked against what the port shows

    function string rename_group(group_t group, bit [599:0] seen_uop, bit [5:0] seen_row, longint cycle,
                                 bit hidden, output presented_t view);
      bit [8:0] local_map [ARCH_REGS];
      int       local_writer [ARCH_REGS];
      int       row;
      int       valid_slots = 0;
      string    error = "";

      release_returned();
      view.serial = group.serial;
      view.row = 6'(tail_row);
      view.fixed = '0;
      view.src_tag = '0;
      view.src_used = '0;
      view.src_local = '0;
      if (rows_used >= ROWS) begin
        return $sformatf("group %0d renamed with all %0d rows in use", group.serial, ROWS);
      end
      row = tail_row;
      if (!hidden && seen_row != 6'(row)) begin
        error = $sformatf("dis_row expected %0d, seen %0d", row, seen_row);
      end

      local_map = map_table;
      for (int r = 0; r < ARCH_REGS; r++) begin
        local_writer[r] = -1;
      end

      for (int s = 0; s < SLOTS; s++) begin
        decoded_slot_t slot = decode_slot(group.uop[64 * s +: 64]);
        bit [74:0] out = '0;
        int index = row * SLOTS + s;
        rob[index] = '{default: 0};
        rob[index].serial = group.serial;
        if (slot.valid) begin
          valid_slots++;
          out[0] = 1'b1;
          out[1] = slot.src1_valid;
          if (slot.src1_valid) begin
            view.src_used[2 * s] = 1'b1;
            view.src_tag[18 * s +: 9] = local_map[slot.src1];
            view.src_local[2 * s] = local_writer[slot.src1] >= 0;
            out[10:2] = local_map[slot.src1];
          end
          out[12] = slot.src2_valid;
          if (slot.src2_valid) begin
            view.src_used[2 * s + 1] = 1'b1;
            view.src_tag[18 * s + 9 +: 9] = local_map[slot.src2];
            view.src_local[2 * s + 1] = local_writer[slot.src2] >= 0;
            out[21:13] = local_map[slot.src2];
          end
          out[23] = slot.dst_valid;
          if (slot.dst_valid) begin
            bit [8:0] new_tag = seen_uop[75 * s + 24 +: 9];
            string pop_error;
            if (hidden) begin
              if (bank[s].size() == 0) begin
                return $sformatf("hidden rename of group %0d finds bank %0d empty", group.serial, s);
              end
              new_tag = bank[s][0];
            end
            pop_error = pop_tag(s, new_tag);
            if (pop_error != "" && error == "") begin
              error = pop_error;
            end
            rob[index].dst_valid = 1;
            rob[index].dst = slot.dst;
            rob[index].new_tag = new_tag;
            rob[index].old_tag = local_map[slot.dst];
            producer[new_tag] = index;
            local_map[slot.dst] = new_tag;
            local_writer[slot.dst] = s;
            out[32:24] = new_tag;
          end
          out[36:33] = slot.uop_class;
          out[74:37] = slot.payload;
          rob[index].live = 1;
          rob[index].uop_class = slot.uop_class;
          rob[index].payload = slot.payload;
        end
        view.fixed[75 * s +: 75] = out;
      end

      map_table = local_map;
      row_allocated[row] = 1;
      row_serial[row] = group.serial;
      tail_row = (tail_row + 1) % ROWS;
      rows_used++;
      count(RENAMED_UOPS, valid_slots, group.accept_cycle + 1, hidden ? cycle : cycle - 2);
      count(RENAMED_GROUPS, 1, group.accept_cycle + 1, hidden ? cycle : cycle - 2);
      return error;
    endfunction

    function bit [599:0] expected_uop(presented_t view, longint cycle);
      bit [599:0] value = view.fixed;
      for (int s = 0; s < SLOTS; s++) begin
        for (int k = 0; k < 2; k++) begin
          if (view.src_used[2 * s + k]) begin
            value[75 * s + (k == 0 ? 11 : 22)] = view.src_local[2 * s + k] ? 1'b1 : tag_busy(view.src_tag[18 * s + 9 * k +: 9], cycle);
          end
        end
      end
      return value;
    endfunction

    // dispatch port between groups

    function void hold_dispatch(bit [599:0] uop, bit [5:0] row, longint cycle);
      held_uop = uop;
      held_row = row;
      held_dispatch_cycle = cycle;
    endfunction

    function string held_source(longint from_cycle);
      return from_cycle < 0 ? "zero from reset" : $sformatf("held from cycle %0d", from_cycle);
    endfunction

    // completions

    function string complete(int index, bit exception, bit redirect, bit dst_valid, bit [8:0] tag, longint cycle);
      if (!is_live(index)) begin
        return $sformatf("bench completes %s, which is not live", index_name(index));
      end
      if (rob[index].done) begin
        return $sformatf("bench completes %s twice", index_name(index));
      end
      if (dst_valid != rob[index].dst_valid || (dst_valid && tag != rob[index].new_tag)) begin
        return $sformatf("bench completes %s with a wrong tag", index_name(index));
      end
      rob[index].done = 1;
      rob[index].exception = exception;
      rob[index].redirect = redirect;
      rob[index].cpl_cycle = cycle;
      return "";
    endfunction

    // recovery: squash every live entry younger than the target (or from it, for an exception)

    function int squash(int target, bit inclusive, longint cycle, bit extend);
      int target_row = target / SLOTS;
      int target_age = age(target);
      int rows_walked;
      int r;

      if (rows_used == 0 || !row_allocated[target_row]) begin
        return 0;
      end
      if (!extend) begin
        release_returned();
        returned_from = cycle + 5;
        walk_top_row = youngest_row();
      end
      rows_walked = (walk_top_row - target_row + ROWS) % ROWS + 1;
      r = youngest_row();
      forever begin
        for (int s = SLOTS - 1; s >= 0; s--) begin
          int index = r * SLOTS + s;
          int entry_age = age(index);
          if (rob[index].live && (entry_age > target_age || (inclusive && entry_age == target_age))) begin
            if (rob[index].dst_valid) begin
              map_table[rob[index].dst] = rob[index].old_tag;
              if (return_policy == RETURN_HEAD) begin
                bank[s].push_front(rob[index].new_tag);
              end else begin
                returned[s].push_back(rob[index].new_tag);
              end
            end
            rob[index].live = 0;
          end
        end
        if (r == target_row) begin
          break;
        end
        row_allocated[r] = 0;
        rows_used--;
        r = (r + ROWS - 1) % ROWS;
      end
      tail_row = (target_row + 1) % ROWS;
      if (inclusive) begin
        bit any_live = 0;
        for (int s = 0; s < SLOTS; s++) begin
          any_live |= rob[target_row * SLOTS + s].live;
        end
        if (!any_live) begin
          row_allocated[target_row] = 0;
          rows_used--;
          tail_row = target_row;
        end
      end
      if (rows_used == 0) begin
        head_row = tail_row;
      end
      exception_pending = 0;
      count(WALK_ROWS, rows_walked, cycle, cycle + rows_walked + 8);
      retire_hold_until = cycle + rows_walked + 8;
      return rows_walked;
    endfunction

    // retire

    function void pass_empty_rows();
      while (rows_used > 0) begin
        bit any_live = 0;
        for (int s = 0; s < SLOTS; s++) begin
          any_live |= rob[head_row * SLOTS + s].live;
        end
        if (any_live) begin
          break;
        end
        row_allocated[head_row] = 0;
        rows_used--;
        head_row = (head_row + 1) % ROWS;
        rows_passed++;
      end
    endfunction

    // expected commit of the head row: which slots, whether an exception is reported, and when at the earliest
    function bit head_ready(output bit [7:0] slots, output int excepting, output longint earliest);
      int base = head_row * SLOTS;
      slots = '0;
      excepting = -1;
      earliest = 0;
      if (rows_used == 0 || exception_pending) begin
        return 0;
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (rob[base + s].live && rob[base + s].done && rob[base + s].exception) begin
          excepting = s;
          break;
        end
      end
      for (int s = 0; s < SLOTS; s++) begin
        if (excepting >= 0 && s > excepting) begin
          break;
        end
        if (rob[base + s].live) begin
          if (!rob[base + s].done) begin
            return 0;
          end
          if (rob[base + s].cpl_cycle + 5 > earliest) begin
            earliest = rob[base + s].cpl_cycle + 5;
          end
          if (s != excepting) begin
            slots[s] = 1'b1;
          end
        end
      end
      return 1;
    endfunction

    function string commit_difference(commit_fields_t expected, commit_fields_t seen);
      if (seen.row != expected.row) begin
        return $sformatf("cmt_row expected %0d, seen %0d", expected.row, seen.row);
      end
      if (seen.uop_class != expected.uop_class) begin
        return $sformatf("cmt_class expected 0x%0h, seen 0x%0h", expected.uop_class, seen.uop_class);
      end
      if (seen.lq != expected.lq) begin
        return $sformatf("cmt_lq expected 0x%0h, seen 0x%0h", expected.lq, seen.lq);
      end
      if (seen.sq != expected.sq) begin
        return $sformatf("cmt_sq expected 0x%0h, seen 0x%0h", expected.sq, seen.sq);
      end
      if (seen.branch != expected.branch) begin
        return $sformatf("cmt_branch expected 0x%0h, seen 0x%0h", expected.branch, seen.branch);
      end
      if (seen.redirect != expected.redirect) begin
        return $sformatf("cmt_redirect expected %b, seen %b", expected.redirect, seen.redirect);
      end
      if (seen.exception_rob != expected.exception_rob) begin
        return $sformatf("cmt_exception_rob expected %0d, seen %0d", expected.exception_rob, seen.exception_rob);
      end
      return $sformatf("cmt_exception_pc expected 0x%0h, seen 0x%0h", expected.exception_pc, seen.exception_pc);
    endfunction

    function string check_commit(longint cycle, bit [7:0] valid, bit [5:0] row, bit [31:0] uop_class,
                                 bit [47:0] lq, bit [47:0] sq, bit [39:0] branch, bit [7:0] redirect,
                                 bit exception, bit [8:0] exception_rob, bit [20:0] exception_pc, int slack,
                                 int hold_state, longint hold_last_blocked);
      bit [7:0] slots;
      int       excepting;
      longint   earliest;
      longint   deadline;
      bit       ready;
      int       base;
      commit_fields_t seen;
      commit_fields_t want;

      seen = {row, uop_class, lq, sq, branch, redirect, exception_rob, exception_pc};
      pass_empty_rows();
      ready = head_ready(slots, excepting, earliest);

      if (valid == 0 && !exception) begin
        if (seen != held_commit) begin
          return $sformatf("no commit and no exception report: %s (%s)", commit_difference(held_commit, seen),
                           held_source(held_commit_cycle));
        end
        if (ready && hold_state == HOLD_OFF) begin
          deadline = earliest > last_commit_cycle + 1 + rows_passed ? earliest : last_commit_cycle + 1 + rows_passed;
          if (retire_hold_until + 6 > deadline) begin
            deadline = retire_hold_until + 6;
          end
          deadline += slack;
          if (hold_last_blocked + 4 + rows_passed > deadline) begin
            deadline = hold_last_blocked + 4 + rows_passed;
          end
          if (cycle > deadline) begin
            return $sformatf("row %0d is ready (cmt_valid %b%s from cycle %0d) and has not committed by cycle %0d",
                             head_row, slots, excepting >= 0 ? $sformatf(", exception in slot %0d", excepting) : "",
                             earliest, cycle);
          end
        end
        return "";
      end

      if (hold_state == HOLD_ON) begin
        return $sformatf("row %0d commits (cmt_valid %b, cmt_exception %0d), but retire_hold is seen, so no row may start in cycle %0d",
                         row, valid, exception, cycle - 3);
      end
      if (rows_used == 0) begin
        return $sformatf("commit of row %0d (cmt_valid %b) with no live entry in the model", row, valid);
      end
      if (!ready) begin
        return $sformatf("commit of row %0d (cmt_valid %b), but the model's head row %0d is not ready", row, valid, head_row);
      end
      if (row != 6'(head_row)) begin
        return $sformatf("cmt_row expected %0d, seen %0d", head_row, row);
      end
      if (valid != slots) begin
        return $sformatf("cmt_valid of row %0d expected %b, seen %b", head_row, slots, valid);
      end
      if (exception != (excepting >= 0)) begin
        return $sformatf("cmt_exception of row %0d expected %0d, seen %0d", head_row, excepting >= 0, exception);
      end
      if (cycle < earliest) begin
        return $sformatf("row %0d commits in cycle %0d, less than five cycles after its last completion", head_row, cycle);
      end

      base = head_row * SLOTS;
      want = '0;
      want.row = 6'(head_row);
      for (int s = 0; s < SLOTS; s++) begin
        bit [3:0] want_class = slots[s] ? rob[base + s].uop_class : 4'b0;
        bit [5:0] want_lq = slots[s] ? rob[base + s].payload[5:0] : 6'b0;
        bit [5:0] want_sq = slots[s] ? rob[base + s].payload[11:6] : 6'b0;
        bit [4:0] want_branch = slots[s] ? rob[base + s].payload[16:12] : 5'b0;
        bit       want_redirect = slots[s] ? rob[base + s].redirect : 1'b0;
        want.uop_class[4 * s +: 4] = want_class;
        want.lq[6 * s +: 6] = want_lq;
        want.sq[6 * s +: 6] = want_sq;
        want.branch[5 * s +: 5] = want_branch;
        want.redirect[s] = want_redirect;
        if (uop_class[4 * s +: 4] != want_class || lq[6 * s +: 6] != want_lq || sq[6 * s +: 6] != want_sq ||
            branch[5 * s +: 5] != want_branch || redirect[s] != want_redirect) begin
          return $sformatf("row %0d slot %0d commit fields expected class %0d lq %0d sq %0d branch %0d redirect %0d, seen %0d %0d %0d %0d %0d",
                           head_row, s, want_class, want_lq, want_sq, want_branch, want_redirect,
                           uop_class[4 * s +: 4], lq[6 * s +: 6], sq[6 * s +: 6], branch[5 * s +: 5], redirect[s]);
        end
      end
      if (excepting >= 0) begin
        bit [8:0]  want_rob = 9'(base + excepting);
        bit [20:0] want_pc = rob[base + excepting].payload[37:17];
        if (exception_rob != want_rob || exception_pc != want_pc) begin
          return $sformatf("exception report expected rob %0d pc 0x%0h, seen rob %0d pc 0x%0h",
                           want_rob, want_pc, exception_rob, exception_pc);
        end
        want.exception_rob = want_rob;
        want.exception_pc = want_pc;
      end else if (exception_rob != 0 || exception_pc != 0) begin
        return "cmt_exception_ fields not zero while cmt_exception is low";
      end
      held_commit = want;
      held_commit_cycle = cycle;

      for (int s = 0; s < SLOTS; s++) begin
        if (slots[s]) begin
          if (rob[base + s].dst_valid) begin
            push_retired(s, rob[base + s].old_tag, cycle);
          end
          rob[base + s].live = 0;
        end
      end
      count(RETIRED_UOPS, $countones(slots), cycle - 2, cycle);
      last_commit_cycle = cycle;
      rows_passed = 0;
      if (excepting >= 0) begin
        count(EXCEPTIONS, 1, cycle - 2, cycle);
        exception_pending = 1;
        exception_index = base + excepting;
      end else begin
        pass_empty_rows();
        rows_passed = 0;
      end
      return "";
    endfunction

  endclass

endpackage
