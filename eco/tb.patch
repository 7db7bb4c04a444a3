diff --git a/tb/rename_model.sv b/tb/rename_model.sv
index e963423..15e601f 100644
--- a/tb/rename_model.sv
+++ b/tb/rename_model.sv
@@ -25,6 +25,10 @@ package rename_model_pkg;
   localparam int FREE_LIST_STALLS = 6;
   localparam int ROB_FULL_STALLS = 7;
 
+  localparam int HOLD_OFF = 0;
+  localparam int HOLD_ON = 1;
+  localparam int HOLD_UNKNOWN = 2;
+
   typedef struct {
     bit        valid;
     bit        src1_valid;
@@ -87,6 +91,13 @@ package rename_model_pkg;
     bit [20:0] exception_pc;
   } commit_fields_t;
 
+  // from some cycle in [first, last] on, retire may start a row (value 0) or may not (value 1)
+  typedef struct {
+    bit     value;
+    longint first;
+    longint last;
+  } hold_change_t;
+
   function automatic decoded_slot_t decode_slot(bit [63:0] bits);
     decoded_slot_t slot;
     slot.valid = bits[0];
@@ -105,6 +116,78 @@ package rename_model_pkg;
     return $sformatf("(row %0d, slot %0d)", index / SLOTS, index % SLOTS);
   endfunction
 
+  // retire_hold as retire sees it, by the cycle in which a row would start to retire
+  class retire_hold_view;
+
+    bit           settled;
+    hold_change_t changes [$];
+    longint       last_blocked;
+
+    function new();
+      settled = 0;
+      last_blocked = -100;
+    endfunction
+
+    // The CONTROL bit changed in cycle changed, and retire sees the change within three cycles. A row that is
+    // ready in the first cycle in which retire sees the bit clear still waits, so a clear frees one cycle later.
+    function void control_changed(bit value, longint changed);
+      hold_change_t change;
+      change.value = value;
+      change.first = value ? changed + 1 : changed + 2;
+      change.last = value ? changed + 3 : changed + 4;
+      changes.push_back(change);
+    endfunction
+
+    function int state(longint start);
+      int result = settled;
+      foreach (changes[i]) begin
+        if (start >= changes[i].last) begin
+          result = changes[i].value;
+        end else if (start >= changes[i].first && result != changes[i].value) begin
+          result = HOLD_UNKNOWN;
+        end
+      end
+      return result;
+    endfunction
+
+    // once a cycle, with the start cycle of a row that would commit in this cycle
+    function int step(longint start);
+      int result;
+      while (changes.size() > 0 && changes[0].last <= start) begin
+        settled = changes[0].value;
+        void'(changes.pop_front());
+      end
+      result = state(start);
+      if (result != HOLD_OFF) begin
+        last_blocked = start;
+      end
+      return result;
+    endfunction
+
+    // a row that started in cycle start has committed or reported, so retire did not see the hold then
+    function void started(longint start);
+      foreach (changes[i]) begin
+        if (start >= changes[i].first && start < changes[i].last) begin
+          if (changes[i].value) begin
+            changes[i].first = start + 1;
+          end else begin
+            changes[i].last = start;
+          end
+        end
+      end
+    endfunction
+
+    function string window_text();
+      string text = "";
+      foreach (changes[i]) begin
+        text = {text, $sformatf(" %s from a start in [%0d, %0d]", changes[i].value ? "held" : "free", changes[i].first,
+                                changes[i].last)};
+      end
+      return text == "" ? (settled ? " held" : " free") : text;
+    endfunction
+
+  endclass
+
   class rename_model;
 
     bit [8:0]       map_table [ARCH_REGS];
@@ -631,7 +714,8 @@ package rename_model_pkg;
 
     function string check_commit(longint cycle, bit [7:0] valid, bit [5:0] row, bit [31:0] uop_class,
                                  bit [47:0] lq, bit [47:0] sq, bit [39:0] branch, bit [7:0] redirect,
-                                 bit exception, bit [8:0] exception_rob, bit [20:0] exception_pc, int slack);
+                                 bit exception, bit [8:0] exception_rob, bit [20:0] exception_pc, int slack,
+                                 int hold_state, longint hold_last_blocked);
       bit [7:0] slots;
       int       excepting;
       longint   earliest;
@@ -650,12 +734,15 @@ package rename_model_pkg;
           return $sformatf("no commit and no exception report: %s (%s)", commit_difference(held_commit, seen),
                            held_source(held_commit_cycle));
         end
-        if (ready) begin
+        if (ready && hold_state == HOLD_OFF) begin
           deadline = earliest > last_commit_cycle + 1 + rows_passed ? earliest : last_commit_cycle + 1 + rows_passed;
           if (retire_hold_until + 6 > deadline) begin
             deadline = retire_hold_until + 6;
           end
           deadline += slack;
+          if (hold_last_blocked + 4 + rows_passed > deadline) begin
+            deadline = hold_last_blocked + 4 + rows_passed;
+          end
           if (cycle > deadline) begin
             return $sformatf("row %0d is ready (cmt_valid %b%s from cycle %0d) and has not committed by cycle %0d",
                              head_row, slots, excepting >= 0 ? $sformatf(", exception in slot %0d", excepting) : "",
@@ -665,6 +752,10 @@ package rename_model_pkg;
         return "";
       end
 
+      if (hold_state == HOLD_ON) begin
+        return $sformatf("row %0d commits (cmt_valid %b, cmt_exception %0d), but retire_hold is seen, so no row may start in cycle %0d",
+                         row, valid, exception, cycle - 3);
+      end
       if (rows_used == 0) begin
         return $sformatf("commit of row %0d (cmt_valid %b) with no live entry in the model", row, valid);
       end
diff --git a/tb/rename_retire_tb.sv b/tb/rename_retire_tb.sv
index 0a37b8e..32f75b2 100644
--- a/tb/rename_retire_tb.sv
+++ b/tb/rename_retire_tb.sv
@@ -25,6 +25,7 @@ module rename_retire_tb;
   localparam int REDIRECT_AFTER_ACCEPT = 3;
   localparam int REDIRECT_OLDER = 4;
   localparam int REDIRECT_OLDEST = 5;
+  localparam int REDIRECT_HEAD = 6;
 
   localparam int SNAP_IDLE = 0;
   localparam int SNAP_PENDING = 1;
@@ -206,6 +207,8 @@ module rename_retire_tb;
   bit  offer_after_reset = 0;
   int  core_reset_left = 64;
   int  ring_reset_left = 4;
+  int  withhold_slot_request = -1;
+  int  withheld_index = -1;
 
   // core engine state
 
@@ -289,6 +292,7 @@ module rename_retire_tb;
   } ring_expect_t;
 
   ring_word_t   ring_queue [$];
+  ring_word_t   reset_words [$];
   ring_expect_t ring_expected [$];
   bit         ring_noise = 0;
   longint     ring_cycle = 0;
@@ -296,6 +300,7 @@ module rename_retire_tb;
   bit         ring_acted = 0;
   bit         reg_hold = 0;
   bit         reg_count_enable = 1;
+  bit         reg_retire_hold = 0;
   longint     hold_change_cycle = -100;
   longint     hold_last_possible = -100;
   bit [2:0]   snap_number = 0;
@@ -314,6 +319,22 @@ module rename_retire_tb;
   longint     pre_reset_low [$];
   longint     pre_reset_high [$];
 
+  // retire_hold crossing: when the CONTROL bit changes, and how retire sees it
+  typedef struct {
+    realtime at;
+    bit      value;
+  } crossing_t;
+
+  crossing_t       crossings [$];
+  retire_hold_view hold_view = new();
+  int              hold_state = HOLD_OFF;
+  longint          hold_set_cycle = -100;
+  longint          hold_clear_cycle = -100;
+  int              commit_streak = 0;
+  longint          commit_log [$];
+  int              streak_at_set = 0;
+  longint          last_commit_seen = -100;
+
   // helpers
 
   function automatic longint field_of(bit [599:0] value, int low, int width);
@@ -351,6 +372,10 @@ module rename_retire_tb;
     return reg_hold || cycle <= hold_change_cycle + 8;
   endfunction
 
+  function automatic bit retire_hold_possible();
+    return reg_retire_hold || hold_state != HOLD_OFF || cycle <= hold_view.last_blocked + 600;
+  endfunction
+
   function automatic bit recovery_window();
     return recovery_due || cycle <= last_recovery_cycle + last_recovery_rows + 14 || rule5_armed;
   endfunction
@@ -679,7 +704,7 @@ module rename_retire_tb;
       end
     end
 
-    if (!hold_possible() && pending.size() > 0 && cycle > last_progress_cycle + 600 && cycle > pending[0].accept_cycle + 600) begin
+    if (!hold_possible() && !retire_hold_possible() && pending.size() > 0 && cycle > last_progress_cycle + 600 && cycle > pending[0].accept_cycle + 600) begin
       fail("Timing rules, Rename latency", "no group presented for 600 cycles while groups wait");
       last_progress_cycle = cycle;
     end
@@ -693,9 +718,21 @@ module rename_retire_tb;
     foreach (hypotheses[i]) begin
       results.push_back(hypotheses[i].check_commit(cycle, cmt_valid, cmt_row, cmt_class, cmt_lq, cmt_sq, cmt_branch,
                                                    cmt_redirect, cmt_exception, cmt_exception_rob, cmt_exception_pc,
-                                                   slack));
+                                                   slack, hold_state, hold_view.last_blocked));
+    end
+    keep_hypotheses(results, hold_state == HOLD_OFF ? "Commits and exception report / Timing rules, Retire"
+                                                    : $sformatf("Retire hold (retire sees%s)", hold_view.window_text()));
+    if (cmt_valid != 0 || cmt_exception) begin
+      hold_view.started(cycle - 3);
+      commit_streak++;
+      last_commit_seen = cycle;
+      commit_log.push_back(cycle);
+      if (commit_log.size() > 256) begin
+        void'(commit_log.pop_front());
+      end
+    end else begin
+      commit_streak = 0;
     end
-    keep_hypotheses(results, "Commits and exception report / Timing rules, Retire");
     if (cmt_valid == 0 && !cmt_exception && hypotheses[0].held_commit_cycle >= 0) begin
       held_commit_cycles++;
     end
@@ -837,6 +874,7 @@ module rename_retire_tb;
       if (redirect_slot >= 0 && slot != redirect_slot) fits = 0;
       if (redirect_avoid_last_slot && slot == SLOTS - 1) fits = 0;
       if (kind == REDIRECT_OLDER && work[i].age >= current_target_age) fits = 0;
+      if (kind == REDIRECT_HEAD && (work[i].index / SLOTS != hypotheses[0].head_row || (redirect_slot < 0 && (slot == 0 || slot == SLOTS - 1)))) fits = 0;
       if (fits) begin
         case (kind)
           REDIRECT_YOUNGEST, REDIRECT_AFTER_ACCEPT: if (best < 0 || work[i].age > work[best].age) best = i;
@@ -1063,6 +1101,11 @@ module rename_retire_tb;
             if (exception_slot_request == s) begin
               exception_slot_request = -1;
             end
+            if (withhold_slot_request == s) begin
+              item.ready_cycle = 64'h7fff_ffff_ffff;
+              withheld_index = item.index;
+              withhold_slot_request = -1;
+            end
             work.push_back(item);
           end
         end
@@ -1113,6 +1156,7 @@ module rename_retire_tb;
     bit [599:0] dis_uop_seen = dis_uop;
 
     cycle++;
+    hold_state = hold_view.step(cycle - 3);
     rst_input_3 = rst_input_2;
     rst_input_2 = rst_input_1;
     rst_input_1 = core_rst_n;
@@ -1218,6 +1262,7 @@ module rename_retire_tb;
     end
     reg_hold = 0;
     reg_count_enable = 1;
+    reg_retire_hold = 0;
     foreach (hypotheses[i]) begin
       hypotheses[i].counting = 1;
     end
@@ -1232,6 +1277,14 @@ module rename_retire_tb;
     pre_reset_high.delete();
   endfunction
 
+  // a later change, or a ring reset on the same edge, replaces the changes that have not happened yet
+  function automatic void control_crossing(bit value, realtime at);
+    while (crossings.size() > 0 && crossings[$].at >= at) begin
+      void'(crossings.pop_back());
+    end
+    crossings.push_back('{at: at, value: value});
+  endfunction
+
   function automatic bit in_ranges(bit [31:0] value);
     foreach (range_low[i]) begin
       if (longint'(value) >= range_low[i] && longint'(value) <= range_high[i]) begin
@@ -1411,6 +1464,10 @@ module rename_retire_tb;
 
     if (ring_reset_left > 0) begin
       ring_reset_left--;
+      if (ring_rst_n) begin
+        control_crossing(0, $realtime + 0.5 * ring_period);
+        reg_retire_hold = 0;
+      end
       ring_rst_n = 1'b0;
     end else begin
       ring_rst_n = 1'b1;
@@ -1418,6 +1475,8 @@ module rename_retire_tb;
 
     if (ring_queue.size() > 0 && ring_rst_n) begin
       word = ring_queue.pop_front();
+    end else if (reset_words.size() > 0 && !ring_rst_n) begin
+      word = reset_words.pop_front();
     end else if (ring_noise || !ring_rst_n) begin
       word = ring_noise_word();
     end else begin
@@ -1441,7 +1500,7 @@ module rename_retire_tb;
     end else if (word.addr[7:4] == 4'h5 && ring_rst_n) begin
       if (!word.write) begin
         case (word.addr[3:0])
-          4'h0: expected.word.data = {30'b0, reg_count_enable, reg_hold};
+          4'h0: expected.word.data = {29'b0, reg_retire_hold, reg_count_enable, reg_hold};
           4'h1: expected.kind = EXPECT_SNAP_CTRL;
           4'h2: begin
             expected.kind = EXPECT_SNAP_DATA;
@@ -1455,8 +1514,12 @@ module rename_retire_tb;
             if (reg_hold != word.data[0] || reg_count_enable != word.data[1]) begin
               hold_change_cycle = cycle + ring_change_delay();
             end
+            if (reg_retire_hold != word.data[2]) begin
+              control_crossing(word.data[2], $realtime + (real'(RING_LATENCY) - 0.5) * ring_period);
+            end
             reg_hold = word.data[0];
             reg_count_enable = word.data[1];
+            reg_retire_hold = word.data[2];
             foreach (hypotheses[i]) begin
               hypotheses[i].counting = reg_count_enable;
             end
@@ -1556,8 +1619,8 @@ module rename_retire_tb;
     snap_chain_first = -1;
   endtask
 
-  task automatic write_control(bit hold, bit count_enable);
-    ring_send(1, 8'h50, {ring_random() & 32'hffff_fffc} | {30'b0, count_enable, hold});
+  task automatic write_control(bit hold, bit count_enable, bit retire_hold = 0);
+    ring_send(1, 8'h50, {ring_random() & 32'hffff_fff8} | {29'b0, retire_hold, count_enable, hold});
     ring_send(0, 8'h50, ring_random());
     ring_flush();
   endtask
@@ -2089,6 +2152,545 @@ module rename_retire_tb;
     drain();
   endtask
 
+  // retire hold
+
+  task automatic wait_hold_seen(bit value);
+    for (int waited = 0; hold_view.state(cycle) != value; waited++) begin
+      if (waited > 100) begin
+        fail("bench", $sformatf("retire_hold %0d never reaches retire (%s)", value, hold_view.window_text()));
+        return;
+      end
+      @(core_tick);
+    end
+  endtask
+
+  task automatic set_retire_hold(bit value);
+    write_control(reg_hold, reg_count_enable, value);
+    wait_hold_seen(value);
+  endtask
+
+  function automatic void release_withheld(longint at);
+    foreach (work[i]) begin
+      if (work[i].index == withheld_index) begin
+        work[i].ready_cycle = at;
+      end
+    end
+  endfunction
+
+  task automatic wait_transfer(int serial, int timeout);
+    for (int waited = 0; waited < timeout && !transfer_of.exists(serial); waited++) begin
+      @(core_tick);
+    end
+  endtask
+
+  task automatic send_groups(int groups);
+    int last = next_serial + groups - 1;
+    group_budget = groups;
+    decode_mode = DECODE_ALWAYS;
+    wait_transfer(last, 100);
+    decode_mode = DECODE_OFF;
+    group_budget = -1;
+    if (!transfer_of.exists(last)) begin
+      fail("bench", $sformatf("group %0d was not dispatched", last));
+    end
+  endtask
+
+  // every cycle that a group spent in R1 past its first was spent waiting for a row
+  function automatic void count_row_waits(int first, int last);
+    longint previous_leave = -100;
+    for (int serial = first; serial <= last; serial++) begin
+      longint enter;
+      longint leave;
+      if (!present_of.exists(serial) || dropped_serial.exists(serial)) begin
+        continue;
+      end
+      leave = present_of[serial] - 2;
+      enter = accept_of[serial] + 1 > previous_leave + 1 ? accept_of[serial] + 1 : previous_leave + 1;
+      if (leave > enter) begin
+        foreach (hypotheses[i]) begin
+          hypotheses[i].count(ROB_FULL_STALLS, leave - enter, enter, leave);
+        end
+      end
+      previous_leave = leave;
+    end
+  endfunction
+
+  // CONTROL set for length ring cycles, read back while set, then cleared and read back
+  task automatic hold_pulse(int length, bit rename_hold);
+    bit [31:0] upper = ring_random() & 32'hffff_fff8;
+    ring_send(1, 8'h50, upper | {29'b0, 1'b1, reg_count_enable, rename_hold});
+    repeat (length - 1) begin
+      ring_send(0, 8'h50, ring_random());
+    end
+    ring_send(1, 8'h50, upper | {29'b0, 1'b0, reg_count_enable, rename_hold});
+    ring_send(0, 8'h50, ring_random());
+    ring_flush();
+  endtask
+
+  task automatic run_hold();
+    int lengths [6] = '{1, 2, 3, 4, 1, 2};
+    wait_ready();
+    group_kind = KIND_HALF_DST;
+    decode_mode = DECODE_ALWAYS;
+    dis_ready_percent = 100;
+    cpl_delay_min = 1;
+    cpl_delay_max = 1;
+    cpl_percent = 100;
+    wait_cycles(40);
+
+    foreach (lengths[round]) begin
+      longint stop = -1;
+      longint resume = -1;
+      wait_ring_cycles(1);
+      hold_pulse(lengths[round], 0);
+      while (cycle < hold_clear_cycle + 30) begin
+        @(core_tick);
+      end
+      foreach (commit_log[i]) begin
+        if (commit_log[i] <= hold_clear_cycle + 4) begin
+          stop = commit_log[i];
+        end else if (resume < 0) begin
+          resume = commit_log[i];
+        end
+      end
+      $display("retire_hold %0d: register set in cycle %0d, cleared in %0d; last commit %0d, next %0d", round,
+               hold_set_cycle, hold_clear_cycle, stop, resume);
+      if (streak_at_set < 6) begin
+        fail("bench", $sformatf("retire ran at %0d rows in a row, not at full rate, when retire_hold was set",
+                                streak_at_set));
+      end
+      if (stop - 2 < hold_set_cycle + 1 || stop - 2 > hold_set_cycle + 3) begin
+        fail("Retire hold, rule 1", $sformatf("last commit in cycle %0d puts cycle h at %0d, outside [%0d, %0d]", stop,
+                                               stop - 2, hold_set_cycle + 1, hold_set_cycle + 3));
+      end
+      if (resume - 4 < hold_clear_cycle + 1 || resume - 4 > hold_clear_cycle + 3) begin
+        fail("Retire hold, rule 3", $sformatf("first commit in cycle %0d puts cycle u at %0d, outside [%0d, %0d]", resume,
+                                               resume - 4, hold_clear_cycle + 1, hold_clear_cycle + 3));
+      end
+      wait_cycles(between(20, 40));
+    end
+
+    // rename_hold stays set while retire_hold clears
+    begin
+      longint retired_before;
+      int     late = 0;
+      write_control(1, 1, 1);
+      wait_hold_seen(1);
+      wait_cycles(20);
+      retired_before = retired_uops_seen;
+      write_control(1, 1, 0);
+      wait_hold_seen(0);
+      wait_cycles(10);
+      foreach (present_of[serial]) begin
+        if (present_of[serial] > hold_change_cycle + 6) begin
+          late++;
+        end
+      end
+      if (retired_uops_seen == retired_before) begin
+        fail("Retire hold, rule 4", "no commit after retire_hold cleared while rename_hold stays set");
+      end
+      if (late > 0) begin
+        fail("Control ring, CONTROL", $sformatf("%0d groups presented under rename_hold", late));
+      end
+      write_control(0, 1, 0);
+    end
+    wait_cycles(40);
+
+    // snapshots while the hold is seen
+    set_retire_hold(1);
+    begin
+      longint retired_before = retired_uops_seen;
+      take_snapshot(RETIRED_UOPS);
+      take_snapshot(RENAMED_GROUPS);
+      if (retired_uops_seen != retired_before) begin
+        fail("Retire hold, rule 2", "micro-ops committed while retire_hold is seen");
+      end
+    end
+    set_retire_hold(0);
+    drain();
+  endtask
+
+  task automatic run_hold_full();
+    int     first_serial;
+    int     presented;
+    int     ready_high = 0;
+    longint renamed_before = renamed_uops_seen;
+    longint retired_before = retired_uops_seen;
+
+    // the counters are compared at the end, so start them from a core reset
+    wait_ready();
+    core_reset(64);
+    wait_ready();
+    group_kind = KIND_HALF_DST;
+    decode_mode = DECODE_ALWAYS;
+    dis_ready_percent = 100;
+    cpl_delay_min = 1;
+    cpl_delay_max = 1;
+    cpl_percent = 100;
+    first_serial = next_serial;
+    wait_cycles(30);
+
+    set_retire_hold(1);
+    for (int waited = 0; waited < 200 && hypotheses[0].rows_used < ROWS; waited++) begin
+      @(core_tick);
+    end
+    if (hypotheses[0].rows_used != ROWS) begin
+      fail("Retire hold, rule 4", $sformatf("renaming under retire_hold stops at %0d rows", hypotheses[0].rows_used));
+    end
+    presented = present_of.num();
+    for (int k = 0; k < 40; k++) begin
+      @(core_tick);
+      if (k >= 10 && dec_ready) begin
+        ready_high++;
+      end
+    end
+    if (ready_high > 0) begin
+      fail("Retire hold, rule 4", $sformatf("dec_ready high in %0d of 30 cycles with every row held", ready_high));
+    end
+    if (present_of.num() != presented) begin
+      fail("Retire hold, rule 4", "a group was presented with every row held");
+    end
+    if (pending.size() == 0) begin
+      fail("bench", "no group waits for a row");
+    end
+    $display("buffer full under retire_hold: %0d groups wait", pending.size());
+
+    decode_mode = DECODE_OFF;
+    set_retire_hold(0);
+    drain();
+    count_row_waits(first_serial, next_serial - 1);
+    if (retired_uops_seen - retired_before != renamed_uops_seen - renamed_before) begin
+      fail("Retire hold, rule 3", $sformatf("%0d micro-ops renamed and %0d committed",
+                                             renamed_uops_seen - renamed_before, retired_uops_seen - retired_before));
+    end
+    check_counters("after the full buffer");
+  endtask
+
+  task automatic run_hold_walk();
+    longint retired_held;
+    int     count_before;
+    int     serial_after;
+    wait_ready();
+    group_kind = KIND_HALF_DST;
+    decode_mode = DECODE_ALWAYS;
+    dis_ready_percent = 100;
+    cpl_delay_min = 1;
+    cpl_delay_max = 1;
+    cpl_percent = 100;
+    squashed_completions = 1;
+    wait_cycles(40);
+
+    // a full walk to the head row, extended by an older redirect
+    decode_mode = DECODE_QUARTER;
+    cpl_percent = 0;
+    set_retire_hold(1);
+    wait_cycles(10);
+    retired_held = retired_uops_seen;
+    count_before = redirects_fired;
+    fire_redirect(REDIRECT_HEAD, -1, 50);
+    if (redirects_fired == count_before) begin
+      fail("bench", "no redirect at the head row");
+    end
+    $display("redirect at %s under retire_hold, head row %0d, %0d rows in use", index_name(redirect_now_index),
+             hypotheses[0].head_row, hypotheses[0].rows_used);
+    wait_cycles(between(2, 4));
+    fire_redirect(REDIRECT_OLDER, -1, 8);
+    if (redirects_fired != count_before + 2) begin
+      fail("bench", "no older redirect during the walk");
+    end
+    serial_after = next_serial;
+    cpl_percent = 100;
+    decode_mode = DECODE_ALWAYS;
+    wait_cycles(80);
+    begin
+      bit renamed = 0;
+      foreach (present_of[serial]) begin
+        renamed |= serial >= serial_after;
+      end
+      if (!renamed) begin
+        fail("Retire hold, rule 5", "no group renamed after the walk under retire_hold");
+      end
+    end
+    if (retired_uops_seen != retired_held) begin
+      fail("Retire hold, rule 5", "micro-ops committed during the walk under retire_hold");
+    end
+    set_retire_hold(0);
+    wait_cycles(40);
+
+    // the hold cleared while a long walk runs
+    for (int round = 0; round < 2; round++) begin
+      cpl_percent = 0;
+      decode_mode = DECODE_ALWAYS;
+      wait_cycles(4);
+      set_retire_hold(1);
+      for (int waited = 0; waited < 200 && hypotheses[0].rows_used < 48; waited++) begin
+        @(core_tick);
+      end
+      count_before = redirects_fired;
+      fire_redirect(round == 0 ? REDIRECT_OLDEST : REDIRECT_HEAD, -1, 20);
+      if (redirects_fired == count_before) begin
+        fail("bench", "no redirect for the long walk");
+      end
+      cpl_percent = 100;
+      write_control(reg_hold, reg_count_enable, 0);
+      cpl_percent = 100;
+      wait_hold_seen(0);
+      $display("walk from cycle %0d over %0d rows, retire_hold cleared in cycle %0d", last_recovery_cycle,
+               last_recovery_rows, hold_clear_cycle);
+      if (hold_clear_cycle + 4 > last_recovery_cycle + last_recovery_rows + 2) begin
+        fail("bench", "retire_hold was not cleared while the walk runs");
+      end
+      wait_cycles(60);
+    end
+    drain();
+  endtask
+
+  task automatic run_hold_exception();
+    int in_hold = 0;
+    int after_hold = 0;
+    bit renamed_in_hold = 0;
+    wait_ready();
+    group_kind = KIND_FULL;
+    dis_ready_percent = 100;
+    cpl_delay_min = 1;
+    cpl_delay_max = 1;
+    cpl_percent = 100;
+
+    // an exception at the head waits for the hold
+    for (int round = 0; round < 3; round++) begin
+      int count_before = exceptions_seen;
+      set_retire_hold(1);
+      exception_slot_request = 2 + round;
+      send_groups(2);
+      wait_cycles(40);
+      if (exceptions_seen != count_before) begin
+        fail("Retire hold, rule 6", "exception reported while retire_hold is seen");
+      end
+      set_retire_hold(0);
+      wait_cycles(20);
+      if (exceptions_seen != count_before + 1) begin
+        fail("Retire hold, rule 6", "exception at the head not reported after retire_hold cleared");
+      end
+      drain();
+    end
+
+    // a redirect older than the excepting entry squashes it during the hold
+    begin
+      int count_before = exceptions_seen;
+      int redirects_before = redirects_fired;
+      set_retire_hold(1);
+      exception_slot_request = 5;
+      withhold_slot_request = 2;
+      send_groups(1);
+      wait_cycles(10);
+      fire_redirect(REDIRECT_HEAD, 2, 20);
+      if (redirects_fired == redirects_before) begin
+        fail("bench", "no redirect older than the exception");
+      end
+      wait_cycles(30);
+      set_retire_hold(0);
+      wait_cycles(30);
+      if (exceptions_seen != count_before) begin
+        fail("Retire hold, rule 6", "exception squashed by an older redirect was reported");
+      end
+      drain();
+    end
+
+    // the completion of the exception swept across the hold's crossing, so that some reports come from rows
+    // that started before retire saw the hold and recover under it
+    for (int offset = 25; offset <= 33; offset++) begin
+      int     count_before = exceptions_seen;
+      bit     reported;
+      longint start;
+      exception_slot_request = 1;
+      withhold_slot_request = 1;
+      send_groups(2);
+      wait_cycles(8);
+      @(ring_tick);
+      start = cycle;
+      ring_send(1, 8'h50, (ring_random() & 32'hffff_fff8) | {29'b0, 1'b1, reg_count_enable, reg_hold});
+      release_withheld(start + offset);
+      ring_flush();
+      wait_hold_seen(1);
+      while (cycle < start + offset + 12) begin
+        @(core_tick);
+      end
+      reported = exceptions_seen != count_before;
+      if (reported) begin
+        int serial = next_serial;
+        in_hold++;
+        send_groups(1);
+        if (present_of.exists(serial) && hold_state == HOLD_ON) begin
+          renamed_in_hold = 1;
+        end
+      end else begin
+        after_hold++;
+      end
+      set_retire_hold(0);
+      wait_cycles(20);
+      if (exceptions_seen == count_before) begin
+        fail("Retire hold, rule 6", "exception never reported");
+      end
+      if (reported) begin
+        $display("exception completed in cycle %0d, register set in cycle %0d: reported under the hold",
+                 start + offset, hold_set_cycle);
+      end else begin
+        $display("exception completed in cycle %0d, register set in cycle %0d: reported after the hold",
+                 start + offset, hold_set_cycle);
+      end
+      drain();
+    end
+    if (in_hold == 0 || after_hold == 0) begin
+      fail("bench", $sformatf("sweep reported %0d exceptions under the hold and %0d after it", in_hold, after_hold));
+    end
+    if (!renamed_in_hold) begin
+      fail("Retire hold, rule 6", "no group renamed under the hold after a recovery");
+    end
+  endtask
+
+  task automatic run_hold_reset();
+    longint retired_before;
+    garbage_in_reset = 1;
+    wait_ready();
+    group_kind = KIND_RANDOM;
+    allow_empty_groups = 0;
+    row_throttle = 40;
+    decode_mode = DECODE_RANDOM;
+    decode_percent = 70;
+    dis_ready_percent = 90;
+    cpl_delay_min = 1;
+    cpl_delay_max = 8;
+    cpl_percent = 70;
+    offer_after_reset = 1;
+    wait_cycles(60);
+
+    // ring reset alone under the hold: a CONTROL write during it is ignored, a read right after it is taken
+    set_retire_hold(1);
+    wait_cycles(30);
+    retired_before = retired_uops_seen;
+    begin
+      ring_word_t ignored = '{valid: 1, write: 1, addr: 8'h50, data: 32'h7};
+      reset_words.push_back(ignored);
+    end
+    ring_reset_left = 4;
+    ring_send(0, 8'h50, ring_random());
+    wait_ring_cycles(5);
+    ring_flush();
+    wait_hold_seen(0);
+    wait_cycles(40);
+    if (retired_uops_seen == retired_before) begin
+      fail("Retire hold, rule 8", "no commit after a ring reset ended the hold");
+    end
+
+    // a CONTROL write in the first ring cycle after a ring reset sets the hold
+    ring_reset_left = 4;
+    ring_send(1, 8'h50, (ring_random() & 32'hffff_fff8) | 32'h6);
+    ring_send(0, 8'h50, ring_random());
+    wait_ring_cycles(5);
+    ring_flush();
+    wait_hold_seen(1);
+    wait_cycles(40);
+
+    // core reset alone under the hold, with CONTROL written during it and a group right after it
+    core_reset_left = 64;
+    wait_cycles(8);
+    write_control(0, 1, 1);
+    while (in_reset || core_reset_left > 0) begin
+      @(core_tick);
+    end
+    retired_before = retired_uops_seen;
+    wait_cycles(80);
+    if (retired_uops_seen != retired_before || cmt_valid != 0) begin
+      fail("Retire hold, rule 9", "a row renamed after a core reset commits while retire_hold stays set");
+    end
+    if (hypotheses[0].rows_used == 0) begin
+      fail("bench", "no row renamed after the core reset");
+    end
+    set_retire_hold(0);
+    wait_cycles(60);
+
+    // both resets at their minimum lengths under the hold
+    set_retire_hold(1);
+    wait_cycles(20);
+    ring_reset_left = 4;
+    core_reset(64);
+    retired_before = retired_uops_seen;
+    wait_cycles(100);
+    if (retired_uops_seen == retired_before) begin
+      fail("Retire hold, rule 10", "no commit after both resets");
+    end
+
+    // holds with redirects, then with exceptions, and every counter against the model afterwards
+    // The two are kept apart because a report that extends a walk in its first cycles leaves the count of
+    // walked rows open.
+    redirect_rate = 6;
+    redirect_avoid_last_slot = 1;
+    for (int round = 0; round < 3; round++) begin
+      if (round == 1) begin
+        redirect_rate = 0;
+        wait_cycles(40);
+        exception_rate = 8;
+      end
+      wait_cycles(between(60, 100));
+      set_retire_hold(1);
+      exception_slot_request = round > 0 ? round + 2 : -1;
+      wait_cycles(between(20, 40));
+      take_snapshot(round == 1 ? EXCEPTIONS : RETIRED_UOPS);
+      set_retire_hold(0);
+    end
+    drain();
+    row_throttle = 0;
+    wait_cycles(20);
+    check_counters("after the resets");
+  endtask
+
+  // a run may chain several tests (+test=hold+hold_full), each starting from the default knobs
+  task automatic run_test(string name);
+    case (name)
+      "workload": begin cycle_limit = cycle + 4000; run_workload(); end
+      "quarter": begin cycle_limit = cycle + 3000; run_quarter(); end
+      "idle": begin cycle_limit = cycle + 2000; run_idle(); end
+      "random": begin cycle_limit = cycle + 12000; run_random(); end
+      "redirect": begin cycle_limit = cycle + 12000; run_redirect(); end
+      "exception": begin cycle_limit = cycle + 15000; run_exception(); end
+      "walk": begin cycle_limit = cycle + 12000; run_walk(); end
+      "busy": begin cycle_limit = cycle + 6000; run_busy(); end
+      "counters": begin cycle_limit = cycle + 20000; run_counters(); end
+      "reset": begin cycle_limit = cycle + 20000; run_reset(); end
+      "hold": begin cycle_limit = cycle + 6000; run_hold(); end
+      "hold_full": begin cycle_limit = cycle + 6000; run_hold_full(); end
+      "hold_walk": begin cycle_limit = cycle + 6000; run_hold_walk(); end
+      "hold_exception": begin cycle_limit = cycle + 8000; run_hold_exception(); end
+      "hold_reset": begin cycle_limit = cycle + 10000; run_hold_reset(); end
+      default: fail("bench", $sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  function automatic void restore_knobs();
+    decode_mode = DECODE_OFF;
+    decode_percent = 100;
+    group_kind = KIND_FULL;
+    allow_empty_groups = 1;
+    group_budget = -1;
+    row_throttle = 0;
+    dis_ready_percent = 100;
+    cpl_delay_min = 1;
+    cpl_delay_max = 1;
+    cpl_percent = 100;
+    exception_rate = 0;
+    exception_slot_request = -1;
+    withhold_slot_request = -1;
+    redirect_rate = 0;
+    redirect_kind = REDIRECT_NONE;
+    redirect_slot = -1;
+    redirect_avoid_last_slot = 0;
+    redirect_with_exception = 0;
+    squashed_completions = 0;
+    garbage_in_reset = 0;
+    offer_after_reset = 0;
+    ring_noise = 0;
+  endfunction
+
   // clocks and engines
 
   initial begin
@@ -2109,6 +2711,24 @@ module rename_retire_tb;
     core_step();
   end
 
+  // the CONTROL register changes in the core cycle that ends at the first core edge at or after it
+  always @(posedge core_clk) begin
+    while (crossings.size() > 0 && crossings[0].at <= $realtime) begin
+      crossing_t crossing;
+      crossing = crossings.pop_front();
+      hold_view.control_changed(crossing.value, cycle);
+      if (crossing.value) begin
+        hold_set_cycle = cycle;
+        streak_at_set = commit_streak;
+      end else begin
+        hold_clear_cycle = cycle;
+      end
+      if (trace) begin
+        $display("%0d: retire_hold %0d in the ring register", cycle, crossing.value);
+      end
+    end
+  end
+
   always @(negedge ring_clk) begin
     ring_step();
   end
@@ -2129,19 +2749,20 @@ module rename_retire_tb;
     ring_phase = 0.5 + real'(below(9000)) / 1000.0;
     fresh_model();
     $display("test %s seed %0d", test_name, seed);
-    case (test_name)
-      "workload": begin cycle_limit = 4000; run_workload(); end
-      "quarter": begin cycle_limit = 3000; run_quarter(); end
-      "idle": begin cycle_limit = 2000; run_idle(); end
-      "random": begin cycle_limit = 12000; run_random(); end
-      "redirect": begin cycle_limit = 12000; run_redirect(); end
-      "exception": begin cycle_limit = 15000; run_exception(); end
-      "walk": begin cycle_limit = 12000; run_walk(); end
-      "busy": begin cycle_limit = 6000; run_busy(); end
-      "counters": begin cycle_limit = 20000; run_counters(); end
-      "reset": begin cycle_limit = 20000; run_reset(); end
-      default: fail("bench", $sformatf("unknown test %s", test_name));
-    endcase
+    begin
+      string names [$];
+      int    from = 0;
+      for (int i = 0; i <= test_name.len(); i++) begin
+        if (i == test_name.len() || test_name[i] == "+") begin
+          names.push_back(test_name.substr(from, i - 1));
+          from = i + 1;
+        end
+      end
+      foreach (names[i]) begin
+        run_test(names[i]);
+        restore_knobs();
+      end
+    end
     finish_run();
   end
 
