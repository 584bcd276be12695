--- a/tb/svc_tb.sv
+++ b/tb/svc_tb.sv
@@ -179,6 +179,7 @@
     logic [63:0] response;
     longint      valid_cycle;
     int          expect_status;
+    logic [32:0] expect_value;
   } op_record_t;
 
   op_record_t  ops [int];
@@ -195,6 +196,7 @@
     request_t request [2];
     int       gap;
     int       expect_status [2];
+    logic [32:0] expect_value [2];
   } line_t;
 
   line_t    lines [$];
@@ -204,6 +206,7 @@
   bit       offer [2];
   request_t offer_request [2];
   int       offer_expect [2];
+  logic [32:0] offer_value [2];
   int       next_id [2];
   bit       random_traffic;
 
@@ -316,6 +319,8 @@
     line.gap              = 0;
     line.expect_status[0] = -1;
     line.expect_status[1] = -1;
+    line.expect_value[0]  = '0;
+    line.expect_value[1]  = '0;
     return line;
   endfunction
 
@@ -407,6 +412,9 @@
       fail($sformatf("directed case wants %s, got %s: %s",
                      status_name(2'(record.expect_status)), status_name(status),
                      describe(record.request)));
+    if (record.expect_value[32] && record.response[31:0] !== record.expect_value[31:0])
+      fail($sformatf("directed case wants value %h, got %h: %s", record.expect_value[31:0],
+                     record.response[31:0], describe(record.request)));
 
     if (window_on && record.accept_cycle >= window_start && record.accept_cycle < window_end) begin
       if (status == ST_BUSY)
@@ -454,6 +462,7 @@
     responses_checked++;
 
     model.perform(record.request, outcome);
+    count_units(record.request, status);
 
     if (outcome.needs_wake) begin
       expected_wakes[outcome.bank].push_back(outcome.wake_word);
@@ -485,6 +494,9 @@
       OP_MAX:            new_value = (request.operand > old_value) ? request.operand : old_value;
       OP_MIN:            new_value = (request.operand < old_value) ? request.operand : old_value;
       OP_CAS:            new_value = (old_value == request.expected) ? request.operand : old_value;
+      // An ACQUIRE that misses polls the L2 copy while it is 0 and then
+      // makes a CAS from old to old - 1. One step stands for both here.
+      OP_ACQUIRE:        new_value = (old_value != 32'h0) ? old_value - 32'd1 : old_value;
       default:           new_value = old_value;
     endcase
     l2_memory[request.address] = new_value;
@@ -492,6 +504,200 @@
       add_results.push_back(old_value);
   endfunction
 
+  // ==========================================================================
+  // Semaphore users
+  // ==========================================================================
+  // Each SM acquires a semaphore with ACQUIRE and releases it with ADD 1. A
+  // woken ACQUIRE is always issued again and never completed from the wake's
+  // value, and a wake that arrives while an ACQUIRE of its address is still
+  // unanswered is kept and acted on when WAITING arrives.
+  typedef enum int {USER_IDLE, USER_SENT, USER_WAITING, USER_HOLDING, USER_RELEASING} user_state_t;
+
+  user_state_t user_state   [logic [46:0]];
+  bit          user_early   [logic [46:0]];
+  int          user_port    [logic [46:0]];
+  int          user_rounds  [logic [46:0]];
+  longint      user_since   [logic [46:0]];
+  int          units_of     [logic [39:0]];
+  int          holders_of   [logic [39:0]];
+  int          user_hold_cycles;
+  int          user_think_cycles;
+  int          early_wakes_kept;
+  int          acquires_reissued;
+  int          acquires_granted;
+
+  function automatic logic [46:0] user_key(int sm, logic [39:0] address);
+    return {7'(sm), address};
+  endfunction
+
+  function automatic void add_semaphore(logic [39:0] address, int units);
+    units_of[address]   = units;
+    holders_of[address] = 0;
+  endfunction
+
+  function automatic request_t acquire_request(int sm, logic [39:0] address, int port);
+    logic [46:0] key;
+    key             = user_key(sm, address);
+    user_state[key] = USER_SENT;
+    user_early[key] = 1'b0;
+    user_port[key]  = port;
+    if (!user_rounds.exists(key))
+      user_rounds[key] = 1;
+    return make_request(OP_ACQUIRE, address, rand32(), rand32(), sm, below(64));
+  endfunction
+
+  function automatic request_t release_request(int sm, logic [39:0] address);
+    logic [46:0] key;
+    key = user_key(sm, address);
+    if (!user_state.exists(key) || user_state[key] != USER_HOLDING)
+      fail($sformatf("SM %0d releases %h without holding it", sm, address));
+    user_state[key] = USER_RELEASING;
+    return make_request(OP_ADD, address, 1, 0, sm, 0);
+  endfunction
+
+  function automatic void user_acquire(int sm, logic [39:0] address, int port, int rounds);
+    user_rounds[user_key(sm, address)] = rounds;
+    push_single(port, acquire_request(sm, address, port), 0);
+  endfunction
+
+  function automatic void user_release(int sm, logic [39:0] address);
+    push_single(user_port[user_key(sm, address)], release_request(sm, address), 0);
+  endfunction
+
+  // SM view: a response as its port hands it over
+  function automatic void user_response(request_t request, logic [63:0] response);
+    logic [46:0] key;
+    logic [1:0]  status;
+    key    = user_key(request.sm, request.address);
+    status = response[33:32];
+    if (!user_state.exists(key))
+      return;
+    if (request.opcode == OP_ACQUIRE && user_state[key] == USER_SENT) begin
+      case (status)
+        ST_DONE: begin
+          user_state[key] = USER_HOLDING;
+          user_since[key] = cycle;
+        end
+        ST_WAITING: begin
+          if (user_early[key]) begin
+            early_wakes_kept++;
+            acquires_reissued++;
+            push_single(user_port[key], acquire_request(request.sm, request.address,
+                                                        user_port[key]), 0);
+          end else begin
+            user_state[key] = USER_WAITING;
+          end
+        end
+        ST_BUSY: push_single(user_port[key], acquire_request(request.sm, request.address,
+                                                             user_port[key]), 0);
+        default: begin
+          fail($sformatf("SM %0d got NOT_RESIDENT for semaphore %h", request.sm,
+                         request.address));
+          user_state[key] = USER_IDLE;
+          user_rounds[key] = 0;
+        end
+      endcase
+    end else if (request.opcode == OP_ADD && user_state[key] == USER_RELEASING) begin
+      if (status == ST_BUSY) begin
+        push_single(user_port[key], make_request(OP_ADD, request.address, 1, 0, request.sm, 0), 0);
+      end else begin
+        user_state[key] = USER_IDLE;
+        user_since[key] = cycle;
+        user_rounds[key]--;
+      end
+    end
+  endfunction
+
+  // SM view: a wake, kept for an ACQUIRE still unanswered
+  function automatic void user_wake(logic [199:0] word);
+    for (int sm = 0; sm < SMS; sm++) begin
+      logic [46:0] key;
+      if (!word[sm])
+        continue;
+      key = user_key(sm, word[199:160]);
+      if (!user_state.exists(key))
+        continue;
+      if (user_state[key] == USER_WAITING) begin
+        acquires_reissued++;
+        push_single(user_port[key], acquire_request(sm, word[199:160], user_port[key]), 0);
+      end else if (user_state[key] == USER_SENT) begin
+        user_early[key] = 1'b1;
+      end
+    end
+  endfunction
+
+  // Holders release after the hold time and acquire again after the think
+  // time. A negative hold time leaves every release to the test.
+  function automatic void user_cycle();
+    foreach (user_state[key]) begin
+      if (user_state[key] == USER_HOLDING && user_hold_cycles >= 0 &&
+          cycle >= user_since[key] + user_hold_cycles)
+        push_single(user_port[key], release_request(int'(key[46:40]), key[39:0]), 0);
+      else if (user_state[key] == USER_IDLE && user_rounds[key] > 0 && user_hold_cycles >= 0 &&
+               cycle >= user_since[key] + user_think_cycles)
+        push_single(user_port[key], acquire_request(int'(key[46:40]), key[39:0],
+                                                    user_port[key]), 0);
+    end
+  endfunction
+
+  // Execution order: a grant never exceeds the units, and the value of the
+  // row is always the units left.
+  function automatic void count_units(request_t request, logic [1:0] status);
+    if (!units_of.exists(request.address) || status != ST_DONE)
+      return;
+    if (request.opcode == OP_ACQUIRE) begin
+      holders_of[request.address]++;
+      acquires_granted++;
+      if (holders_of[request.address] > units_of[request.address])
+        fail($sformatf("semaphore %h of %0d units granted to %0d holders", request.address,
+                       units_of[request.address], holders_of[request.address]));
+    end else if (request.opcode == OP_ADD) begin
+      holders_of[request.address] -= int'(request.operand);
+    end
+    if (request.opcode == OP_ACQUIRE || request.opcode == OP_ADD)
+      if (model.value_of(request.address) != 32'(units_of[request.address] -
+                                                  holders_of[request.address]))
+        fail($sformatf("semaphore %h holds %h with %0d of %0d units taken", request.address,
+                       model.value_of(request.address), holders_of[request.address],
+                       units_of[request.address]));
+  endfunction
+
+  function automatic bit users_settled();
+    foreach (user_state[key])
+      if (user_state[key] != USER_IDLE || user_rounds[key] > 0)
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // Waits until every SM has made its rounds. An SM left waiting with a
+  // unit free has lost its wake.
+  task automatic settle_users(int limit);
+    int waited;
+    waited = 0;
+    while (!users_settled() || !requests_settled()) begin
+      @(posedge clk);
+      waited++;
+      if (waited > limit) begin
+        foreach (user_state[key])
+          if (user_state[key] != USER_IDLE || user_rounds[key] > 0)
+            fail($sformatf("SM %0d on semaphore %h stuck in state %s with %0d rounds left, value %h",
+                           key[46:40], key[39:0], user_state[key].name(), user_rounds[key],
+                           model.value_of(key[39:0])));
+        return;
+      end
+    end
+  endtask
+
+  function automatic void clear_users();
+    user_state.delete();
+    user_early.delete();
+    user_port.delete();
+    user_rounds.delete();
+    user_since.delete();
+    units_of.delete();
+    holders_of.delete();
+  endfunction
+
   function automatic void process_ops();
     while (ops.exists(process_seq) && ops[process_seq].responded) begin
       judge(process_seq);
@@ -703,6 +909,7 @@
     end
     dirty_wake_banks.delete();
     dirty_wt_keys.delete();
+    clear_users();
     wakes_since_reset   = 0;
     credits_since_reset = 0;
     consumer_level      = 0;
@@ -796,6 +1003,7 @@
         record.response      = '0;
         record.valid_cycle   = 0;
         record.expect_status = offer_expect[port];
+        record.expect_value  = offer_value[port];
         ops[next_seq]        = record;
         port_pending[port].push_back(next_seq);
         next_seq++;
@@ -841,6 +1049,7 @@
           if (rsp_ready[port]) begin
             ops[seq].responded = 1'b1;
             ops[seq].response  = data_out[port];
+            user_response(ops[seq].request, data_out[port]);
             void'(port_pending[port].pop_front());
             last_transfer[port] = cycle;
             last_progress_cycle = cycle;
@@ -860,6 +1069,7 @@
       observed_wake_cycles[bank].push_back(cycle);
       wake_delivery_cycles[bank].push_back(cycle);
       mark_wake_bank(bank);
+      user_wake(wake_data);
       wakes_since_reset++;
       wakes_sent++;
       wakes_total++;
@@ -921,6 +1131,7 @@
       last_progress_cycle = cycle;
 
     // ---------------------------------------------------------------- next inputs
+    user_cycle();
     drive_requests();
     drive_outputs();
     cycle++;
@@ -948,6 +1159,7 @@
               offer_request[port]    = staged.request[port];
               offer_request[port].id = 7'(next_id[port]);
               offer_expect[port]     = staged.expect_status[port];
+              offer_value[port]      = staged.expect_value[port];
               next_id[port]          = (next_id[port] + 1) % 128;
             end
           end
@@ -1012,7 +1224,9 @@
     if (pick < random_install_percent)
       opcode = OP_INSTALL;
     else if (pick < random_install_percent + 3)
-      opcode = 4'(12 + below(4));
+      opcode = 4'(13 + below(3));
+    else if (pick < random_install_percent + 15)
+      opcode = OP_ACQUIRE;
     else
       opcode = 4'(below(11));
 
@@ -1368,7 +1582,8 @@
   //   expected (8), sm (2), warp (2)
   // control 0 request (port 2 or 3 joins the previous line on port 0 or 1),
   // 1 quiesce, 2 wt_ready percent, 3 credit percent, 4 idle cycles, 5 L2
-  // forwarding, 6 status that the next request must get, 7 L2 value, 8 check
+  // forwarding, 6 status that the next request must get (port 1: and the
+  // value in the expected field), 7 L2 value, 8 check
   // that the watched fetch-and-adds returned distinct values, 9 watch an
   // address, A install with the L2's value, B install until it takes, C
   // check the write-throughs of an address sent since its last check, D
@@ -1376,6 +1591,7 @@
   // first ring access right after it, F end.
   logic [143:0] case_words [CASE_WORDS];
   int           next_expect;
+  logic [32:0]  next_value;
 
   task automatic run_case_file(string name);
     string path;
@@ -1389,6 +1605,7 @@
     end
     $display("case %s", name);
     next_expect = -1;
+    next_value  = '0;
     for (int position = 0; position < CASE_WORDS; position++) begin
       logic [143:0] word;
       logic [3:0]   control;
@@ -1412,11 +1629,14 @@
             lines[$].valid[port - 2]         = 1'b1;
             lines[$].request[port - 2]       = request;
             lines[$].expect_status[port - 2] = next_expect;
+            lines[$].expect_value[port - 2]  = next_value;
           end else begin
             push_single(port % 2, request, gap);
             lines[$].expect_status[port % 2] = next_expect;
+            lines[$].expect_value[port % 2]  = next_value;
           end
           next_expect = -1;
+          next_value  = '0;
         end
         4'h1: quiesce(3000);
         4'h2: wt_ready_percent = int'(operand);
@@ -1429,7 +1649,10 @@
           wait_cycles(gap);
         end
         4'h5: l2_forward       = operand[0];
-        4'h6: next_expect      = int'(operand);
+        4'h6: begin
+          next_expect = int'(operand);
+          next_value  = {port[0], word[47:16]};
+        end
         4'h7: l2_memory[address] = operand;
         4'h8: begin
           settle_requests(3000);
@@ -1499,6 +1722,60 @@
   logic [39:0] hot_flag [BANKS];
   logic [39:0] plain_address [BANKS][16];
   logic [39:0] wake_flag [64];
+  int          hot_step [BANKS];
+
+  // In the load phase each hot flag is a one-unit semaphore. Per round a
+  // holder releases, the waiter left from the round before takes the unit,
+  // two SMs find 0 and wait, and the release of the taker wakes both, of
+  // which the first takes the unit at once. The other one takes it in the
+  // next round.
+  function automatic request_t semaphore_step(int bank);
+    int round;
+    int phase;
+    round = hot_step[bank] / 6;
+    phase = hot_step[bank] % 6;
+    hot_step[bank]++;
+    case (phase)
+      0:       return make_request(OP_ADD, hot_flag[bank], 1, 0, 2 * round - 2, 1);
+      1:       return make_request(OP_ACQUIRE, hot_flag[bank], rand32(), rand32(), 2 * round - 1, 1);
+      2:       return make_request(OP_ACQUIRE, hot_flag[bank], rand32(), rand32(), 2 * round, 1);
+      3:       return make_request(OP_ACQUIRE, hot_flag[bank], rand32(), rand32(), 2 * round + 1, 1);
+      4:       return make_request(OP_ADD, hot_flag[bank], 1, 0, 2 * round - 1, 1);
+      default: return make_request(OP_ACQUIRE, hot_flag[bank], rand32(), rand32(), 2 * round, 1);
+    endcase
+  endfunction
+
+  // SMs acquire and release one semaphore of each bank for some rounds,
+  // holding it for a while, and each release hands the unit to a woken SM
+  // that issues its ACQUIRE again.
+  task automatic run_contention(int units, int users, int rounds);
+    logic [39:0] semaphore [BANKS];
+    int          granted;
+    int          reissued;
+    granted  = acquires_granted;
+    reissued = acquires_reissued;
+    for (int bank = 0; bank < BANKS; bank++) begin
+      semaphore[bank] = address_of(bank, 8'hd0 + 8'(units), 29'h3000 + 29'(units));
+      install(bank % 2, semaphore[bank], 32'(units));
+    end
+    quiesce(2000);
+    user_hold_cycles  = 12;
+    user_think_cycles = 3;
+    for (int bank = 0; bank < BANKS; bank++) begin
+      add_semaphore(semaphore[bank], units);
+      for (int user = 0; user < users; user++)
+        user_acquire(bank * 16 + user, semaphore[bank], user % 2, rounds);
+    end
+    settle_users(20000);
+    user_hold_cycles = -1;
+    quiesce(3000);
+    clear_users();
+    $display("%0d-unit semaphores: %0d grants, %0d ACQUIREs issued again after a wake", units,
+             acquires_granted - granted, acquires_reissued - reissued);
+    if (acquires_granted - granted != BANKS * users * rounds)
+      fail($sformatf("%0d grants under contention, expected %0d", acquires_granted - granted,
+                     BANKS * users * rounds));
+  endtask
 
   task automatic run_workload();
     int     wake_count;
@@ -1551,7 +1828,7 @@
         address = plain_address[bank][below(16)];
         pick    = (step + 2 * port) % 4;
         if (pick == 0)
-          request[port] = make_request(OP_ADD, hot_flag[bank], 1, 0, below(SMS), below(64));
+          request[port] = semaphore_step(bank);
         else if (pick == 2 && chance(12))
           request[port] = make_request(OP_STORE, address, rand32(), 0, below(SMS), below(64));
         else
@@ -1614,6 +1891,10 @@
     if (busy_seen.sum() != 0)
       fail($sformatf("%0d BUSY answers in the workload", busy_seen.sum()));
 
+    // hand-off of semaphores under contention
+    run_contention(1, 6, 3);
+    run_contention(2, 10, 2);
+
     $display("FIGURE ops_per_cycle %0.3f", ops_rate);
     $display("FIGURE wakes_per_cycle %0.3f", wake_rate);
     $display("FIGURE latency_min_cycles %0d", latency_min);
@@ -1707,11 +1988,13 @@
   function automatic request_t conflict_request(int bank);
     logic [39:0] address;
     address = pool[bank * 4 + 2 * below(2)];
-    case (below(4))
+    case (below(5))
       0:       return make_request(OP_ADD, address, 1, 0, below(SMS), below(64));
       1:       return make_request(OP_LOAD, address, 0, 0, below(SMS), below(64));
       2:       return make_request(OP_CAS, address, rand32(), model.value_of(address),
                                    below(SMS), below(64));
+      3:       return make_request(OP_ACQUIRE, address, rand32(), rand32(), below(SMS),
+                                   below(64));
       default: return make_request(OP_WAIT_NE, address, 0, model.value_of(address),
                                    below(SMS), below(64));
     endcase
@@ -1730,6 +2013,7 @@
     run_case_file("install_equal_value");
     run_case_file("ring_reset_access");
     run_case_file("transit_fill");
+    run_case_file("wt_entries");
 
     // counterexamples of the message and pipeline models
     run_case_file("messages_c1_replace_guard");
@@ -2140,6 +2424,9 @@
       check_ring("traffic after a snapshot request", 1'b1, 1'b1, 0, 1 << 16);
     end
 
+    // a snapshot requested while bank 0 counts in every cycle
+    ring_snapshot_under_traffic();
+
     // a snapshot taken before a core reset is read after it
     ring_snapshot_across_core_reset();
   endtask
@@ -2205,6 +2492,80 @@
     end
   endtask
 
+  // The request toggles at the ring edge that enters Run-Test/Idle. The first
+  // synchronizer stage takes it within one clk cycle, the second one cycle
+  // later, and the snapshot loads at the next edge, so the counters are
+  // copied within three clk cycles of the ring edge. SNAPSHOT_CYCLES allows
+  // one more. An op is counted no earlier than its acceptance and no later
+  // than its response, so the ops field of bank 0 must lie between the
+  // responses seen up to the ring edge and the LOADs accepted up to
+  // SNAPSHOT_CYCLES cycles after it. Counters copied when the acknowledge
+  // returns, three ring cycles after the request, read well above that.
+  localparam int SNAPSHOT_CYCLES = 4;
+  localparam int SNAPSHOT_LOADS  = 200;
+
+  task automatic ring_snapshot_under_traffic();
+    logic [39:0] flag;
+    logic [15:0] ops_read;
+    int          first_ops;
+    int          first_accepted;
+    int          answered;
+    int          accepted_by;
+    int          accepted_late;
+
+    flag = address_of(0, 8'h21, 29'h31);
+    for (int round = 0; round < 3; round++) begin
+      quiesce(1000);
+      tap_idle(round + 1);
+      first_ops      = model.ops_performed[0];
+      first_accepted = accepted_count[0] + accepted_count[1];
+      for (int step = 0; step < SNAPSHOT_LOADS; step++)
+        push_single(step % 2, make_request(OP_LOAD, flag, 0, 0, 0, 0), 0);
+
+      // request with the LOADs flowing
+      ring_request_snapshot();
+      freeze_expected_counters();
+      answered = model.ops_performed[0];
+      fork
+        begin
+          repeat (SNAPSHOT_CYCLES) @(posedge clk);
+          @(negedge clk);
+          accepted_by = first_ops + accepted_count[0] + accepted_count[1] - first_accepted;
+        end
+        tap_idle(3);
+      join
+      accepted_late = first_ops + accepted_count[0] + accepted_count[1] - first_accepted;
+      tap_idle(3);
+      dr_scan(RING_BITS, ring_image(1'b1), ring_captured);
+      quiesce(2000);
+
+      // The window tests the snapshot instant only while LOADs keep coming.
+      if (accepted_late - accepted_by < 16)
+        fail($sformatf("snapshot under traffic, round %0d: only %0d LOADs accepted after the window",
+                       round, accepted_late - accepted_by));
+
+      // bank 0 ops in the window, every other counter as requested
+      for (int bank = 0; bank < BANKS; bank++) begin
+        logic [BANK_BITS-1:0] segment;
+        int                   offset;
+        offset  = bank_offset(bank);
+        segment = ring_captured[offset +: BANK_BITS];
+        if (bank == 0)
+          ops_read = segment[23:8];
+        if ((bank != 0 && segment[23:8] !== 16'(snap_ops[bank])) ||
+            segment[71:24] !== {16'(snap_missed[bank]), 16'(snap_busy[bank]), 16'(snap_wakes[bank])})
+          fail($sformatf("snapshot under traffic, round %0d: bank %0d counters ops %0d wakes %0d busy %0d missed %0d, expected %0d %0d %0d %0d",
+                         round, bank, segment[23:8], segment[39:24], segment[55:40], segment[71:56],
+                         snap_ops[bank], snap_wakes[bank], snap_busy[bank], snap_missed[bank]));
+      end
+      $display("snapshot under traffic, round %0d: bank 0 ops %0d, window %0d to %0d, %0d accepted 30 ns later",
+               round, ops_read, answered, accepted_by, accepted_late);
+      if (int'(ops_read) < answered || int'(ops_read) > accepted_by)
+        fail($sformatf("snapshot under traffic, round %0d: bank 0 ops %0d outside %0d to %0d",
+                       round, ops_read, answered, accepted_by));
+    end
+  endtask
+
   // The request is acknowledged before rst_n falls, so the read after the
   // reset, with no request of its own, must show that snapshot. Both levels
   // of the request toggle are tried.
@@ -2589,6 +2950,153 @@
   endtask
 
   // ==========================================================================
+  // Run 10: ACQUIRE
+  // ==========================================================================
+  task automatic run_acquire();
+    set_outputs_open();
+    credit_echo = 1'b1;
+    run_case_file("acquire_values");
+    run_case_file("acquire_distances");
+    run_case_file("acquire_meet");
+    run_case_file("acquire_wake_full");
+    credit_echo = 1'b1;
+    run_case_file("acquire_wt_full");
+    acquire_meet_users();
+    acquire_early_wake();
+    run_contention(1, 8, 3);
+    run_contention(3, 12, 2);
+    acquire_after_reset();
+  endtask
+
+  function automatic bit user_is(int sm, logic [39:0] address, user_state_t state);
+    logic [46:0] key;
+    key = user_key(sm, address);
+    return user_state.exists(key) && user_state[key] == state;
+  endfunction
+
+  // SMs 5 and 9 wait on a one-unit semaphore held by SM 2. The release and
+  // the ACQUIRE of SM 30 meet in one cycle, in both port orders.
+  task automatic acquire_meet_users();
+    logic [39:0] semaphore;
+    int          reissued;
+    semaphore = address_of(5, 8'h60, 29'h5e1);
+    for (int order = 0; order < 2; order++) begin
+      user_hold_cycles = -1;
+      install(order, semaphore, 1);
+      quiesce(2000);
+      add_semaphore(semaphore, 1);
+      user_acquire(2, semaphore, 0, 1);
+      settle_requests(500);
+      user_acquire(5, semaphore, 1, 1);
+      user_acquire(9, semaphore, 0, 1);
+      settle_requests(500);
+      if (!user_is(2, semaphore, USER_HOLDING) || !user_is(5, semaphore, USER_WAITING) ||
+          !user_is(9, semaphore, USER_WAITING))
+        fail("SM 2 does not hold the semaphore with SMs 5 and 9 waiting");
+
+      reissued = acquires_reissued;
+      if (order == 0)
+        push_pair(release_request(2, semaphore), acquire_request(30, semaphore, 1), 0);
+      else
+        push_pair(acquire_request(30, semaphore, 0), release_request(2, semaphore), 0);
+      settle_requests(500);
+      wait_cycles(40);
+      settle_requests(500);
+
+      // one holder, and every woken SM asked again
+      if (holders_of[semaphore] != 1)
+        fail($sformatf("%0d holders after the release met an ACQUIRE", holders_of[semaphore]));
+      if (acquires_reissued - reissued != (order ? 3 : 2))
+        fail($sformatf("%0d ACQUIREs issued again after the wake, expected %0d",
+                       acquires_reissued - reissued, order ? 3 : 2));
+      if (order == 0 && !user_is(30, semaphore, USER_HOLDING))
+        fail("the ACQUIRE behind the release did not take the unit");
+
+      user_hold_cycles  = 10;
+      user_think_cycles = 4;
+      settle_users(3000);
+      user_hold_cycles = -1;
+      quiesce(2000);
+      clear_users();
+    end
+  endtask
+
+  // Port 1 holds the WAITING responses of SMs 5 and 9 while the release
+  // wakes them, so the wake arrives first and must be kept.
+  task automatic acquire_early_wake();
+    logic [39:0] semaphore;
+    int          kept;
+    semaphore = address_of(6, 8'h61, 29'h5e2);
+    user_hold_cycles = -1;
+    install(0, semaphore, 1);
+    quiesce(2000);
+    add_semaphore(semaphore, 1);
+    user_acquire(1, semaphore, 0, 1);
+    settle_requests(500);
+    kept = early_wakes_kept;
+
+    rsp_ready_percent[1] = 0;
+    user_acquire(5, semaphore, 1, 1);
+    user_acquire(9, semaphore, 1, 1);
+    wait_cycles(20);
+    user_release(1, semaphore);
+    wait_cycles(40);
+    if (!user_is(5, semaphore, USER_SENT) || !user_early[user_key(5, semaphore)] ||
+        !user_is(9, semaphore, USER_SENT) || !user_early[user_key(9, semaphore)])
+      fail("the wake did not arrive ahead of the held WAITING responses");
+
+    rsp_ready_percent[1] = 100;
+    user_hold_cycles  = 10;
+    user_think_cycles = 4;
+    settle_users(3000);
+    user_hold_cycles = -1;
+    quiesce(2000);
+    clear_users();
+    $display("early wakes kept %0d", early_wakes_kept - kept);
+    if (early_wakes_kept - kept != 2)
+      fail($sformatf("%0d early wakes kept, expected 2", early_wakes_kept - kept));
+  endtask
+
+  // ACQUIREs wait at the ports from the first cycle after rst_n rises.
+  task automatic acquire_after_reset();
+    logic [39:0] semaphore;
+    logic [39:0] other;
+    semaphore = address_of(3, 8'h47, 29'h5e3);
+    other     = address_of(4, 8'h48, 29'h5e4);
+    for (int round = 0; round < 2; round++) begin
+      install(0, semaphore, 0);
+      install(1, other, 2);
+      push_single(0, make_request(OP_ACQUIRE, semaphore, 0, 0, 7, 0), 0);
+      push_single(1, make_request(OP_ACQUIRE, semaphore, 0, 0, 8, 0), 0);
+      random_traffic_on(100);
+      core_reset(RESET_CYCLES, 0.2 + 0.5 * round);
+      random_traffic = 1'b0;
+      @(posedge clk);
+      while (!rst_n)
+        @(posedge clk);
+
+      if (round == 0) begin
+        // both rows are gone
+        push_pair(make_request(OP_ACQUIRE, semaphore, 0, 0, 9, 0),
+                  make_request(OP_ACQUIRE, other, 1, 1, 10, 0), 0);
+        lines[$].expect_status = '{ST_NOT_RESIDENT, ST_NOT_RESIDENT};
+        lines[$].expect_value  = '{33'h1_0000_0000, 33'h1_0000_0000};
+      end else begin
+        // the ACQUIRE on port 1 sees the INSTALL on port 0
+        push_pair(make_request(OP_INSTALL, semaphore, 1, 0, 9, 0),
+                  make_request(OP_ACQUIRE, semaphore, 5, 5, 10, 0), 0);
+        lines[$].expect_status = '{ST_DONE, ST_DONE};
+        lines[$].expect_value  = '{33'h1_0000_0000, 33'h1_0000_0001};
+        push_single(0, make_request(OP_ACQUIRE, semaphore, 0, 0, 11, 0), 0);
+        lines[$].expect_status[0] = ST_WAITING;
+        push_single(1, make_request(OP_ADD, semaphore, 1, 0, 10, 0), 0);
+      end
+      wait_ready();
+      quiesce(2000);
+    end
+  endtask
+
+  // ==========================================================================
   // Run sequencing
   // ==========================================================================
   initial begin
@@ -2624,6 +3132,13 @@
     busy_required_index = 0;
     responses_checked = 0;
     last_progress_cycle = 0;
+    user_hold_cycles  = -1;
+    user_think_cycles = 0;
+    early_wakes_kept  = 0;
+    acquires_reissued = 0;
+    acquires_granted  = 0;
+    for (int bank = 0; bank < BANKS; bank++)
+      hot_step[bank] = 0;
     for (int bank = 0; bank < BANKS; bank++)
       busy_seen[bank] = 0;
     set_outputs_open();
@@ -2663,7 +3178,7 @@
     run_started = 1'b1;
     case (test_name)
       "workload", "random", "random_strict", "conflicts", "hazards", "fairness",
-      "backpressure", "credits", "ring", "resets": wait (run_finished);
+      "backpressure", "credits", "ring", "resets", "acquire": wait (run_finished);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -2683,7 +3198,7 @@
   // ==========================================================================
   // Runs
   // ==========================================================================
-  // Each run is a process of its own, so that the compiled bench holds ten
+  // Each run is a process of its own, so that the compiled bench holds eleven
   // moderate functions instead of one that the C++ compiler takes far too
   // long over.
   bit run_started;
@@ -2763,6 +3278,14 @@
       run_finished = 1'b1;
     end
   end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "acquire") begin
+      run_acquire();
+      run_finished = 1'b1;
+    end
+  end
 
   // ==========================================================================
   // Watchdog
