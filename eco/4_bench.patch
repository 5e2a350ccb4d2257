--- a/tb/sheema_rst_tb.sv
+++ b/tb/sheema_rst_tb.sv
@@ -119,6 +119,7 @@
   longint updates_answered = 0;
   longint total_lookups = 0;
   longint total_faults = 0;
+  longint guard_faults = 0;
   longint total_updates = 0;
 
   // lookup source
@@ -136,6 +137,21 @@
   bit focus_enable = 1'b0;
   logic [KEY_W-1:0] focus_key = '0;
 
+  // guard ranges, one range in guard_interval when it is above zero
+  int guard_interval = 0;
+
+  // answers for keys in one range, in accept order
+  typedef struct packed {
+    logic [ADDR_W-1:0] addr;
+    logic [63:0]       accept_cycle;
+    lookup_result      got;
+  } watched_answer;
+
+  watched_answer watched[$];
+  bit watch_enable = 1'b0;
+  logic [KEY_W-1:0] watch_base = '0;
+  logic [KEY_W-1:0] watch_limit = '0;
+
   // update source
   typedef struct packed {
     logic [CMD_W-1:0]    beat;
@@ -217,6 +233,7 @@
   longint ring_last_received_cycle = 0;
   logic [15:0] ring_out_core_falls = '0;
   bit ring_out_in_core_reset = 1'b0;
+  logic [RING_DATA_W-1:0] ring_last_data = '0;
 
   // random numbers
   function automatic logic [31:0] random32();
@@ -407,6 +424,7 @@
   task automatic record_lookup_answer();
     lookup_record record;
     lookup_result got;
+    logic [KEY_W-1:0] key;
     bit matched;
     string expected;
     if (lookups_in_flight.size() == 0) begin
@@ -431,6 +449,9 @@
     expected = "";
     foreach (record.allowed[i]) begin
       if (port_result(record.allowed[i], record.addr) === got) begin
+        if (!matched && got.fault && record.allowed[i].hit) begin
+          guard_faults++;
+        end
         matched = 1'b1;
       end
       if (i > 0) begin
@@ -452,6 +473,10 @@
     if (record.uncontended) begin
       latency_count++;
     end
+    key = record.addr[ADDR_W-1:OFFSET_W];
+    if (watch_enable && key >= watch_base && key <= watch_limit) begin
+      watched.push_back('{addr: record.addr, accept_cycle: record.accept_cycle, got: got});
+    end
   endtask
 
   // held responses must stay valid and stable
@@ -703,6 +728,7 @@
       return;
     end
     expected = ring_expected.pop_front();
+    ring_last_data = ring_out_data[RING_DATA_W-1:0];
     error_reply = ring_message(1'b1, expected.message[RING_WRITE_BIT], 1'b1, '0,
                                expected.message[RING_ADDR_LSB +: RING_ADDR_W], '0);
     got_error = ring_out_data === error_reply;
@@ -1051,8 +1077,19 @@
     push_lookup({key, random_offset()});
   endtask
 
+  // Ranges keep a permission bit unless drawn as a guard range, so that a lookup that reaches the wrong entry
+  // shows as a wrong hit.
+  function automatic logic [PERM_W-1:0] random_perm();
+    logic [PERM_W-1:0] perm;
+    perm = '0;
+    if (guard_interval == 0 || random_below(guard_interval) != 0) begin
+      perm = 1 + random_below(15);
+    end
+    return perm;
+  endfunction
+
   function automatic range_entry random_range(logic [KEY_W-1:0] base, logic [KEY_W-1:0] limit);
-    return make_range(base, limit, random32(), random32(), random32());
+    return make_range(base, limit, random32(), random32(), random_perm());
   endfunction
 
   task automatic insert_range(logic [KEY_W-1:0] base, logic [KEY_W-1:0] limit);
@@ -1331,6 +1368,13 @@
     wait_ring_quiet(what);
   endtask
 
+  // one core register read with the core quiet, and the data of its reply
+  task automatic read_core_register(logic [RING_ADDR_W-1:0] address, output logic [RING_DATA_W-1:0] data);
+    ring_push(ring_request(1'b0, address, '0));
+    wait_ring_quiet("core register read");
+    data = ring_last_data;
+  endtask
+
   task automatic ascending_load(int count, logic [KEY_W-1:0] first, logic [KEY_W-1:0] step,
                                 logic [KEY_W-1:0] length);
     for (int i = 0; i < count; i++) begin
@@ -1386,6 +1430,8 @@
     end
 
     random_lookups = 1'b1;
+    guard_interval = 8;
+    $display("guard ranges: one range in %0d inserted or modified with permission 0", guard_interval);
     $display("FIGURE mixed_start_ns %0d", longint'($realtime));
     for (int step = 0; step < 4000; step += 4) begin
       if (update_queue.size() < 2) begin
@@ -1437,6 +1483,107 @@
     wait_quiet("fence reuse");
     sweep_table();
     focus_enable = 1'b0;
+    guard_modify_under_traffic();
+  endtask
+
+  // A modify clears the permission bits of a range and a second sets them again, each with new remote fields,
+  // while lookups of the range are offered in every cycle. Each answer must be the old hit, a fault or the new
+  // hit, never a mix, in that order by acceptance, and each change must be seen.
+  task automatic guard_modify_under_traffic();
+    translation states[3];
+    lookup_result fault_only;
+    longint accepted[2];
+    longint answered[2];
+    longint span;
+    int seen[3] = '{0, 0, 0};
+    int during[2][2] = '{'{0, 0}, '{0, 0}};
+    int previous;
+    wait_quiet("before guard modify");
+    states[0].hit = 1'b1;
+    states[0].entry = committed.entries[committed.size() / 2];
+    states[1] = states[0];
+    states[1].entry.remote_base = ~states[0].entry.remote_base;
+    states[1].entry.node = ~states[0].entry.node;
+    states[1].entry.perm = '0;
+    states[2] = states[1];
+    states[2].entry.remote_base = states[0].entry.remote_base ^ 32'h00FF_FF00;
+    states[2].entry.node = states[0].entry.node ^ 12'h0F0;
+    states[2].entry.perm = states[0].entry.perm == 4'hF ? 4'h7 : 4'hF;
+    fault_only = '0;
+    fault_only.fault = 1'b1;
+
+    // lookups of the range only, one offered in every cycle
+    span = longint'(states[0].entry.limit) - longint'(states[0].entry.base) + 1;
+    watched.delete();
+    watch_base = states[0].entry.base;
+    watch_limit = states[0].entry.limit;
+    watch_enable = 1'b1;
+    lk_rsp_ready_percent = 100;
+    for (int i = 0; i < 400; i++) begin
+      push_key(i % 8 == 0 ? states[0].entry.limit : states[0].entry.base + random_below(span));
+    end
+    wait_cycles(40);
+    for (int step = 0; step < 2; step++) begin
+      push_update(OP_MODIFY, states[step + 1].entry);
+      wait_updates_quiet("guard modify under traffic");
+      accepted[step] = last_update_accept_cycle;
+      answered[step] = last_update_answer_cycle;
+      wait_cycles(30);
+    end
+    if (lookup_queue.size() == 0) begin
+      fail("guard modify: the lookups ran out before the second modify was answered");
+    end
+    wait_lookups_quiet("guard modify under traffic");
+    watch_enable = 1'b0;
+
+    // state 0 old hit, 1 fault, 2 new hit
+    previous = 0;
+    foreach (watched[i]) begin
+      longint at;
+      int state;
+      int lowest;
+      int highest;
+      at = watched[i].accept_cycle;
+      state = -1;
+      if (watched[i].got === port_result(states[0], watched[i].addr)) begin
+        state = 0;
+      end else if (watched[i].got === fault_only) begin
+        state = 1;
+      end else if (watched[i].got === port_result(states[2], watched[i].addr)) begin
+        state = 2;
+      end
+      if (state < 0) begin
+        fail($sformatf("guard modify: lookup %012h accepted at cycle %0d got %s, not old hit, fault or new hit",
+                       watched[i].addr, at, result_text(watched[i].got)));
+        continue;
+      end
+      lowest = at <= answered[0] ? 0 : at <= answered[1] ? 1 : 2;
+      highest = at <= accepted[0] ? 0 : at <= accepted[1] ? 1 : 2;
+      if (state < lowest || state > highest) begin
+        fail($sformatf("guard modify: lookup %012h accepted at cycle %0d saw state %0d, expected %0d to %0d",
+                       watched[i].addr, at, state, lowest, highest));
+      end
+      if (state < previous) begin
+        fail($sformatf("guard modify: lookup %012h accepted at cycle %0d saw state %0d after an earlier one saw %0d",
+                       watched[i].addr, at, state, previous));
+      end
+      previous = state;
+      seen[state]++;
+      for (int step = 0; step < 2; step++) begin
+        if (at > accepted[step] && at <= answered[step]) begin
+          during[step][state != step]++;
+        end
+      end
+    end
+    $display("guard modify under traffic: modifies accepted at cycles %0d and %0d, answered at %0d and %0d",
+             accepted[0], accepted[1], answered[0], answered[1]);
+    $display("guard modify under traffic: %0d lookups accepted in %0d cycles, %0d old hits, %0d faults, %0d new hits",
+             watched.size(), watched[$].accept_cycle - watched[0].accept_cycle + 1, seen[0], seen[1], seen[2]);
+    $display("guard modify under traffic: during the modifies %0d old hits, %0d faults, then %0d faults, %0d new hits",
+             during[0][0], during[0][1], during[1][0], during[1][1]);
+    if (seen[0] == 0 || seen[1] == 0 || seen[2] == 0) begin
+      fail("guard modify: the old hit, the fault and the new hit must each be seen");
+    end
   endtask
 
   // both response channels back-pressured
@@ -1579,7 +1726,7 @@
     wait_updates_quiet("modify perm");
     push_key(32'h0000_1001);
     push_update(OP_MODIFY, make_range(32'h0000_5000, 32'h0000_5000, 32'hFFFF_FFF0, 12'hFFF, 4'hF));
-    push_update(OP_MODIFY, make_range(32'hFFFF_FF00, 32'h0000_0000, 32'h0000_0000, 12'h000, 4'h0));
+    push_update(OP_MODIFY, make_range(32'hFFFF_FF00, 32'h0000_0000, 32'h0000_0000, 12'h000, 4'h1));
     wait_updates_quiet("modify all");
     sweep_table();
     for (int key = 0; key < 4; key++) begin
@@ -1587,6 +1734,7 @@
       push_lookup({32'hFFFF_FFFC + key, 16'h0000});
     end
     wait_lookups_quiet("translation wrap");
+    guard_layout();
 
     // clear, then reuse
     push_update(OP_CLEAR, random_range(random32(), random32()));
@@ -1604,9 +1752,54 @@
     check_core_registers("commands end");
   endtask
 
+  // Guard ranges first, in the middle and last of 27 abutting ranges, inserted in an order that splits nodes.
+  // Each is looked up at its base, middle and limit, and one key either side.
+  task automatic guard_layout();
+    logic [KEY_W-1:0] guard_bases[3] = '{32'h0000_1000, 32'h0000_1D00, 32'h0000_2A00};
+    range_entry entry;
+    longint faulted;
+    push_update(OP_CLEAR, random_range(random32(), random32()));
+    wait_updates_quiet("clear before guard ranges");
+    for (int i = 0; i < 27; i++) begin
+      int slot;
+      slot = (i * 11) % 27;
+      entry = random_range(32'h0000_1000 + slot * 32'h100, 32'h0000_10FF + slot * 32'h100);
+      if (slot % 13 == 0) begin
+        entry.perm = '0;
+      end
+      push_update(OP_INSERT, entry);
+    end
+    wait_updates_quiet("guard ranges");
+    faulted = lookups_faulted;
+    foreach (guard_bases[i]) begin
+      push_key(guard_bases[i] - 1);
+      push_key(guard_bases[i]);
+      push_key(guard_bases[i] + 32'h80);
+      push_key(guard_bases[i] + 32'hFF);
+      push_key(guard_bases[i] + 32'h100);
+    end
+    wait_lookups_quiet("guard ranges");
+    // nine keys in the guard ranges and one beyond each end of the table
+    if (lookups_faulted - faulted != 11) begin
+      fail($sformatf("guard ranges: %0d of 15 lookups faulted, expected 11", lookups_faulted - faulted));
+    end
+
+    // the middle guard made a range that hits, its right neighbour a guard, and the first guard deleted
+    entry = committed.entries[committed.base_index(32'h0000_1D00)];
+    entry.perm = 4'h9;
+    push_update(OP_MODIFY, entry);
+    entry = committed.entries[committed.base_index(32'h0000_1E00)];
+    entry.perm = '0;
+    push_update(OP_MODIFY, entry);
+    delete_base(32'h0000_1000);
+    wait_updates_quiet("guard ranges changed");
+    sweep_table();
+  endtask
+
   // review vectors, each from an empty table
   task automatic test_review_vectors();
-    string names[4] = '{"split_rewrite.vec", "below_base.vec", "separator_raise.vec", "merge_choice.vec"};
+    string names[5] = '{"split_rewrite.vec", "below_base.vec", "separator_raise.vec", "merge_choice.vec",
+                        "guard_ranges.vec"};
     foreach (names[i]) begin
       push_update(OP_CLEAR, random_range(random32(), random32()));
       wait_updates_quiet("clear before vectors");
@@ -2058,6 +2251,7 @@
     expect_update_stopped = 1'b0;
     wait_quiet("stops released");
     check_core_registers("after stops");
+    guard_fault_count();
 
     // passing messages
     for (int hop = 1; hop < 32; hop++) begin
@@ -2174,9 +2368,44 @@
     check_core_registers("ring end");
   endtask
 
+  // FAULTS read with the lookups quiet, before and after a burst into a guard range, a range that hits and a gap
+  task automatic guard_fault_count();
+    range_entry guard;
+    logic [RING_DATA_W-1:0] faults_before;
+    logic [RING_DATA_W-1:0] faults_after;
+    longint faulted;
+    guard = random_range(32'h0000_0900, 32'h0000_09FF);
+    guard.perm = '0;
+    push_update(OP_INSERT, guard);
+    wait_quiet("guard range for FAULTS");
+    read_core_register(REG_FAULTS, faults_before);
+    faulted = lookups_faulted;
+    for (int i = 0; i < 64; i++) begin
+      case (i % 4)
+        0, 1: push_key(32'h0000_0900 + random_below(256));
+        2: push_key(32'h0000_0300 + random_below(256));
+        default: push_key(32'h0000_0A00 + random_below(256));
+      endcase
+    end
+    wait_lookups_quiet("lookups into a guard range");
+    read_core_register(REG_FAULTS, faults_after);
+    $display("guard range FAULTS: %0d before and %0d after 64 lookups, %0d fault responses", faults_before,
+             faults_after, lookups_faulted - faulted);
+    if (lookups_faulted - faulted != 48) begin
+      fail($sformatf("guard range FAULTS: %0d of 64 lookups faulted, expected 48 (32 in the guard range, 16 in a gap)",
+                     lookups_faulted - faulted));
+    end
+    if (faults_after - faults_before != 32'(lookups_faulted - faulted)) begin
+      fail($sformatf("guard range FAULTS: rose by %0d, with %0d fault responses", faults_after - faults_before,
+                     lookups_faulted - faulted));
+    end
+  endtask
+
   // random mixed traffic
   task automatic test_random();
     int percents[4] = '{100, 60, 30, 85};
+    guard_interval = 8;
+    $display("guard ranges: one range in %0d inserted or modified with permission 0", guard_interval);
     random_lookups = 1'b1;
     for (int phase = 0; phase < 8; phase++) begin
       lookup_percent = 40 + random_below(61);
@@ -2274,8 +2503,8 @@
     endcase
 
     wait_quiet("end of run");
-    $display("%0d lookups answered, %0d of them faults, %0d updates answered, %0d ring messages", total_lookups,
-             total_faults, total_updates, ring_received);
+    $display("%0d lookups answered, %0d of them faults (%0d in guard ranges), %0d updates answered, %0d ring messages",
+             total_lookups, total_faults, guard_faults, total_updates, ring_received);
     $display("FIGURE cycles %0d", cycle);
     if (error_count == 0) begin
       $display("BENCH PASS");
--- a/tb/sheema_tb_pkg.sv
+++ b/tb/sheema_tb_pkg.sv
@@ -74,7 +74,8 @@
     logic [KEY_W-1:0] granule;
     result = '0;
     key = addr[ADDR_W-1:OFFSET_W];
-    if (!found.hit) begin
+    // a guard range, with no permission bit set, faults as a key that no range covers
+    if (!found.hit || found.entry.perm == '0) begin
       result.fault = 1'b1;
       return result;
     end
