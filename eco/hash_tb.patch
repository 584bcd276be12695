--- a/tb/svc_tb.sv
+++ b/tb/svc_tb.sv
@@ -274,10 +274,16 @@
   // L2 copy of the data pipeline and fetch-and-add results
   logic [31:0]  l2_memory [logic [39:0]];
   int           wt_sent_of [logic [39:0]];
+  int           wake_sent_of [logic [39:0]];
   bit           l2_forward;
   logic [39:0]  add_watch_address;
   logic [31:0]  add_results [$];
 
+  // address bits 27 to 25 of accepted requests, and pair acceptance cycles
+  bit [7:0]     spread_seen;
+  bit           pair_log_on;
+  longint       pair_log [$];
+
   // workload windows
   longint       window_start;
   longint       window_end;
@@ -289,11 +295,17 @@
   // Helpers
   // ==========================================================================
   function automatic logic [39:0] address_of(int bank, int index, int tag);
-    return row_addr(29'(tag), 8'(index), 3'(bank));
+    return rebuilt_address(29'(tag), 8'(index), 3'(bank));
+  endfunction
+
+  // Sets tag bits 16 to 14, which are address bits 27 to 25, to one of their
+  // seven non-zero values, so that release 2.1 folds them into the bank.
+  function automatic int spread_tag(int tag, int choice);
+    return tag | ((choice % 7 + 1) << 14);
   endfunction
 
   function automatic int key_of(logic [39:0] address);
-    return int'(addr_bank(address)) * ROWS + int'(addr_index(address));
+    return int'(bank_of(address)) * ROWS + int'(index_of(address));
   endfunction
 
   function automatic request_t make_request(logic [3:0] opcode, logic [39:0] address,
@@ -346,8 +358,8 @@
 
   function automatic string describe(request_t request);
     return $sformatf("%s addr=%h bank=%0d index=%h operand=%h expected=%h sm=%0d id=%0d",
-                     op_name(request.opcode), request.address, addr_bank(request.address),
-                     addr_index(request.address), request.operand, request.expected,
+                     op_name(request.opcode), request.address, bank_of(request.address),
+                     index_of(request.address), request.operand, request.expected,
                      request.sm, request.id);
   endfunction
 
@@ -1008,10 +1020,13 @@
         port_pending[port].push_back(next_seq);
         next_seq++;
         offer[port]          = 1'b0;
-        accepted_bank[port]  = addr_bank(record.request.address);
+        accepted_bank[port]  = bank_of(record.request.address);
         accepted_count[port]++;
+        spread_seen[record.request.address[27:25]] = 1'b1;
       end
     end
+    if (pair_log_on && accepted[0] && accepted[1])
+      pair_log.push_back(cycle);
     if (accepted[0] && accepted[1] && accepted_bank[0] == accepted_bank[1]) begin
       last_pair_cycle = cycle;
       pair_count++;
@@ -1064,12 +1079,14 @@
     // ---------------------------------------------------------------- wakes
     if (wake_valid) begin
       int bank;
-      bank = addr_bank(wake_data[199:160]);
+      bank = bank_of(wake_data[199:160]);
       observed_wakes[bank].push_back(wake_data);
       observed_wake_cycles[bank].push_back(cycle);
       wake_delivery_cycles[bank].push_back(cycle);
       mark_wake_bank(bank);
       user_wake(wake_data);
+      wake_sent_of[wake_data[199:160]] = wake_sent_of.exists(wake_data[199:160]) ?
+                                         wake_sent_of[wake_data[199:160]] + 1 : 1;
       wakes_since_reset++;
       wakes_sent++;
       wakes_total++;
@@ -1209,7 +1226,8 @@
     for (int bank = 0; bank < BANKS; bank++)
       for (int index = 0; index < indices; index++)
         for (int tag = 0; tag < tags; tag++)
-          pool.push_back(address_of(bank, 8'h20 + 8'(index * 37), 29'h100 + 29'(tag * 4099)));
+          pool.push_back(address_of(bank, 8'h20 + 8'(index * 37),
+                                    spread_tag(32'h100 + tag * 4099, bank + index + tag)));
   endfunction
 
   function automatic request_t random_request(logic [39:0] address);
@@ -1755,7 +1773,7 @@
     granted  = acquires_granted;
     reissued = acquires_reissued;
     for (int bank = 0; bank < BANKS; bank++) begin
-      semaphore[bank] = address_of(bank, 8'hd0 + 8'(units), 29'h3000 + 29'(units));
+      semaphore[bank] = address_of(bank, 8'hd0 + 8'(units), spread_tag(32'h3000 + units, bank + units));
       install(bank % 2, semaphore[bank], 32'(units));
     end
     quiesce(2000);
@@ -1788,16 +1806,17 @@
 
     // setup
     for (int bank = 0; bank < BANKS; bank++) begin
-      hot_flag[bank] = address_of(bank, 8'h05, 29'h777);
+      hot_flag[bank] = address_of(bank, 8'h05, spread_tag(32'h777, bank));
       push_single(bank % 2, make_request(OP_INSTALL, hot_flag[bank], 0, 0, 0, 0), 0);
       for (int slot = 0; slot < 16; slot++) begin
-        plain_address[bank][slot] = address_of(bank, 8'h40 + 8'(slot * 5), 29'h1000 + 29'(slot));
+        plain_address[bank][slot] = address_of(bank, 8'h40 + 8'(slot * 5),
+                                               spread_tag(32'h1000 + slot, bank + slot));
         push_single(slot % 2, make_request(OP_INSTALL, plain_address[bank][slot],
                                            32'(slot * 3 + 1), 0, 0, 0), 1);
       end
     end
     for (int flag = 0; flag < 64; flag++) begin
-      wake_flag[flag] = address_of(flag % 8, 8'h90 + 8'(flag / 8), 29'h2000 + 29'(flag));
+      wake_flag[flag] = address_of(flag % 8, 8'h90 + 8'(flag / 8), spread_tag(32'h2000 + flag, flag));
       push_single(flag % 2, make_request(OP_INSTALL, wake_flag[flag], 0, 0, 0, 0), 1);
     end
     quiesce(4000);
@@ -1903,8 +1922,17 @@
       fail($sformatf("sustained load gave %0.3f ops a cycle", ops_rate));
     if (wake_rate < 1.0)
       fail($sformatf("wake phase gave %0.3f wakes a cycle", wake_rate));
+    check_spread("workload");
   endtask
 
+  // Every request of the run had address bits 27 to 25 set, in each of their
+  // seven non-zero values.
+  function automatic void check_spread(string label);
+    if (spread_seen != 8'hfe)
+      fail($sformatf("%s: address bits 27 to 25 took the values %b, expected each non-zero one and never 0",
+                     label, spread_seen));
+  endfunction
+
   // ==========================================================================
   // Run 2: random traffic against the model
   // ==========================================================================
@@ -1935,6 +1963,7 @@
     random_traffic = 1'b0;
     set_outputs_open();
     quiesce(5000);
+    check_spread("random");
   endtask
 
   // Writes the bench's settings through the ring and lets the core load them.
@@ -2159,7 +2188,7 @@
           break;
       end
       if (responded < 0 || left < 0)
-        fail($sformatf("write-through of bank %0d not seen", addr_bank(east_flag)));
+        fail($sformatf("write-through of bank %0d not seen", bank_of(east_flag)));
       else if (left - responded > worst)
         worst = int'(left - responded);
       if (overtaken > worst_overtaken)
@@ -2170,12 +2199,12 @@
     end
     wt_ready_percent = 100;
     $display("bank %0d write-through wait %0d cycles and %0d others at most (bounds %0d, %0d)",
-             addr_bank(east_flag), worst, worst_overtaken, bound, OVERTAKE_BOUND);
+             bank_of(east_flag), worst, worst_overtaken, bound, OVERTAKE_BOUND);
     if (worst > bound)
-      fail($sformatf("bank %0d waited %0d cycles behind the flood", addr_bank(east_flag), worst));
+      fail($sformatf("bank %0d waited %0d cycles behind the flood", bank_of(east_flag), worst));
     if (worst_overtaken > OVERTAKE_BOUND)
       fail($sformatf("%0d write-throughs of other banks left while bank %0d waited",
-                     worst_overtaken, addr_bank(east_flag)));
+                     worst_overtaken, bank_of(east_flag)));
   endtask
 
   // ==========================================================================
@@ -3097,6 +3126,218 @@
   endtask
 
   // ==========================================================================
+  // Run 11: release 2.1 hash
+  // ==========================================================================
+  task automatic run_hash();
+    logic [1:0] captured;
+    set_outputs_open();
+    credit_echo = 1'b1;
+    ir_scan(2'b01, captured);
+    $display("hash: eight banks");
+    hash_eight_banks();
+    $display("hash: pairs");
+    hash_pairs();
+    $display("hash: wake and write-through addresses");
+    hash_output_addresses();
+    $display("hash: write-through acknowledge");
+    hash_acknowledge();
+    ring_read_counters();
+    check_ring("end of the hash run", 1'b1, 1'b1, 0, 0);
+  endtask
+
+  // Status and value that the request of the given port in the last line
+  // must get
+  function automatic void expect_last(int port, logic [1:0] status, logic [31:0] value);
+    lines[$].expect_status[port] = status;
+    lines[$].expect_value[port]  = {1'b1, value};
+  endfunction
+
+  // Eight addresses that differ only in a[27:25] take one row in each bank.
+  // The counters were cleared by the reset that starts the run, so each bank
+  // must read exactly one op.
+  task automatic hash_eight_banks();
+    logic [39:0] base;
+    logic [39:0] address [BANKS];
+
+    base = address_of(3, 8'h3c, 29'h0a5);
+    for (int step = 0; step < BANKS; step++) begin
+      address[step] = base ^ (40'(step) << 25);
+      push_single(step % 2, make_request(OP_INSTALL, address[step], 32'h100 + 32'(step), 0, 0, 0), 0);
+      expect_last(step % 2, ST_DONE, 0);
+    end
+    quiesce(2000);
+    ring_read_counters();
+    check_ring("eight addresses apart in a[27:25]", 1'b1, 1'b1, 0, 0);
+    for (int bank = 0; bank < BANKS; bank++) begin
+      logic [BANK_BITS-1:0] segment;
+      int                   offset;
+      offset  = bank_offset(bank);
+      segment = ring_captured[offset +: BANK_BITS];
+      if (segment[71:8] !== 64'h1)
+        fail($sformatf("bank %0d counted ops %0d wakes %0d busy %0d missed %0d for one INSTALL",
+                       bank, segment[23:8], segment[39:24], segment[55:40], segment[71:56]));
+    end
+
+    // all eight stay resident side by side
+    for (int step = 0; step < BANKS; step++) begin
+      push_single(step % 2, make_request(OP_LOAD, address[step], 0, 0, 0, 0), 0);
+      expect_last(step % 2, ST_DONE, 32'h100 + step);
+    end
+    quiesce(2000);
+  endtask
+
+  // Pairs of one cycle, each offered in the cycle after the one before was
+  // taken. A same-bank pair holds both ports for a cycle, so the pair behind
+  // it is taken two cycles later instead of one. For each k from 1 to 7 the
+  // kinds are, with X on port 0 and Y on port 1:
+  //   0  Y = X ^ k<<25, one bank in 2.0, two banks in 2.1
+  //   1  Y = X ^ k<<25 ^ k<<19 or k<<22, two banks in 2.0, one row in 2.1
+  //   2  X and Y apart only in a[39:28], one row in both releases
+  //   3  Y = X ^ k<<19, two banks in both releases
+  task automatic hash_pairs();
+    logic [39:0]          first [4][8];
+    logic [39:0]          second [4][8];
+    bit                   joined [$];
+    int                   pairs_before;
+    int                   pairs_joined;
+    logic [RING_BITS-1:0] ring_before;
+
+    for (int k = 1; k < 8; k++) begin
+      first[0][k]  = address_of(7 - k, 8'h50 + 8'(k), 29'h0b0 + 29'(k));
+      second[0][k] = first[0][k] ^ (40'(k) << 25);
+      first[1][k]  = address_of(k, 8'h60 + 8'(k), 29'h0c0 + 29'(k));
+      second[1][k] = first[1][k] ^ (40'(k) << 25) ^ (40'(k) << ((k % 2) ? 19 : 22));
+      first[2][k]  = address_of(k, 8'h70 + 8'(k), spread_tag(32'h0d0 + k, k));
+      second[2][k] = first[2][k] ^ (40'h1 << (27 + k)) ^ (40'(k) << 37);
+      first[3][k]  = address_of(k, 8'h80 + 8'(k), spread_tag(32'h0e0 + k, k + 3));
+      second[3][k] = first[3][k] ^ (40'(k) << 19);
+      install(k % 2, first[1][k], 32'h400 + 32'(k));
+      install(k % 2, first[2][k], 32'h600 + 32'(k));
+    end
+
+    // the guards of the installed indices lift once their acknowledges return
+    quiesce(2000);
+    wait_cycles(2 * INDEX_MARGIN);
+    ring_read_counters();
+    ring_before  = ring_captured;
+    pairs_before = pair_count;
+
+    pair_log.delete();
+    pair_log_on = 1'b1;
+    for (int k = 1; k < 8; k++) begin
+      push_pair(make_request(OP_INSTALL, first[0][k], 32'h200 + 32'(k), 0, 0, 0),
+                make_request(OP_INSTALL, second[0][k], 32'h300 + 32'(k), 0, 0, 0), 0);
+      expect_last(0, ST_DONE, 0);
+      expect_last(1, ST_DONE, 0);
+      joined.push_back(1'b0);
+
+      // port 1 sees the row that port 0 has just replaced
+      push_pair(make_request(OP_INSTALL, second[1][k], 32'h500 + 32'(k), 0, 0, 0),
+                make_request(OP_LOAD, first[1][k], 0, 0, 0, 0), 0);
+      expect_last(0, ST_DONE, 0);
+      expect_last(1, ST_NOT_RESIDENT, 0);
+      joined.push_back(1'b1);
+
+      push_pair(make_request(OP_INSTALL, second[2][k], 32'h700 + 32'(k), 0, 0, 0),
+                make_request(OP_LOAD, first[2][k], 0, 0, 0, 0), 0);
+      expect_last(0, ST_DONE, 0);
+      expect_last(1, ST_NOT_RESIDENT, 0);
+      joined.push_back(1'b1);
+
+      push_pair(make_request(OP_LOAD, first[3][k], 0, 0, 0, 0),
+                make_request(OP_LOAD, second[3][k], 0, 0, 0, 0), 0);
+      expect_last(0, ST_NOT_RESIDENT, 0);
+      expect_last(1, ST_NOT_RESIDENT, 0);
+      joined.push_back(1'b0);
+    end
+    quiesce(2000);
+    pair_log_on = 1'b0;
+
+    if (pair_log.size() != joined.size()) begin
+      fail($sformatf("%0d pairs taken in one cycle, expected %0d", pair_log.size(), joined.size()));
+    end else begin
+      for (int position = 0; position + 1 < joined.size(); position++)
+        if (pair_log[position + 1] - pair_log[position] != (joined[position] ? 2 : 1))
+          fail($sformatf("pair %0d of kind %0d, %0s, followed by the next after %0d cycles, expected %0d",
+                         position, position % 4, joined[position] ? "one bank" : "two banks",
+                         pair_log[position + 1] - pair_log[position], joined[position] ? 2 : 1));
+    end
+
+    // the west segment counts the same-bank pairs
+    pairs_joined = 0;
+    foreach (joined[position])
+      pairs_joined += joined[position];
+    $display("hash pairs: %0d taken, %0d of them in one bank", pair_log.size(), pairs_joined);
+    ring_read_counters();
+    check_ring("pairs by the 2.1 bank field", 1'b1, 1'b1, 0, 0);
+    if (int'(ring_captured[RING_BITS-1 -: 16]) - int'(ring_before[RING_BITS-1 -: 16]) != pairs_joined)
+      fail($sformatf("west segment counted %0d same-bank pairs, expected %0d",
+                     int'(ring_captured[RING_BITS-1 -: 16]) - int'(ring_before[RING_BITS-1 -: 16]),
+                     pairs_joined));
+    if (pair_count - pairs_before != pairs_joined)
+      fail($sformatf("bench found %0d same-bank pairs, expected %0d", pair_count - pairs_before,
+                     pairs_joined));
+  endtask
+
+  // Wakes and write-throughs of addresses with a[27:25] and a[39:28] set carry
+  // the whole request address, which the bank rebuilds from its number and
+  // the tag.
+  task automatic hash_output_addresses();
+    logic [39:0] address [8];
+
+    for (int k = 1; k < 8; k++) begin
+      address[k] = address_of(k, 8'h90 + 8'(k), spread_tag(32'h0f0 + k + ((k * 293) << 17), k - 1));
+      install(k % 2, address[k], 0);
+    end
+    quiesce(2000);
+    for (int k = 1; k < 8; k++) begin
+      wt_sent_of[address[k]]   = 0;
+      wake_sent_of[address[k]] = 0;
+      push_single(k % 2, make_request(OP_WAIT_EQ, address[k], 0, 32'h5, 10 + k, 0), 0);
+      expect_last(k % 2, ST_WAITING, 0);
+    end
+    settle_requests(500);
+    for (int k = 1; k < 8; k++) begin
+      push_single(1 - k % 2, make_request(OP_STORE, address[k], 32'h5, 0, 0, 0), 0);
+      expect_last(1 - k % 2, ST_DONE, 0);
+    end
+    quiesce(2000);
+    for (int k = 1; k < 8; k++)
+      if (wake_sent_of[address[k]] != 1 || wt_sent_of[address[k]] != 1 ||
+          !l2_memory.exists(address[k]) || l2_memory[address[k]] !== 32'h5)
+        fail($sformatf("address %h: %0d wakes and %0d write-throughs carry it, expected one of each",
+                       address[k], wake_sent_of[address[k]], wt_sent_of[address[k]]));
+  endtask
+
+  // The acknowledge of a write-through must reach the bank that queued it.
+  // Otherwise the guard of its index never lifts, and an INSTALL of another
+  // address on that row stays BUSY.
+  task automatic hash_acknowledge();
+    logic [39:0] first [8];
+    logic [39:0] second [8];
+
+    for (int k = 1; k < 8; k++) begin
+      first[k]  = address_of(k - 1, 8'ha0 + 8'(k), spread_tag(32'h1f0 + k, k - 1));
+      second[k] = first[k] ^ (40'h1 << (28 + k));
+      install(k % 2, first[k], 32'h40 + 32'(k));
+    end
+    quiesce(2000);
+    for (int k = 1; k < 8; k++) begin
+      push_single(k % 2, make_request(OP_ADD, first[k], 1, 0, 0, 0), 0);
+      expect_last(k % 2, ST_DONE, 32'h40 + k);
+    end
+    quiesce(2000);
+    wait_cycles(2 * INDEX_MARGIN);
+    for (int k = 1; k < 8; k++) begin
+      push_single(k % 2, make_request(OP_INSTALL, second[k], 32'h80 + 32'(k), 0, 0, 0), 0);
+      expect_last(k % 2, ST_DONE, 0);
+      push_single(1 - k % 2, make_request(OP_LOAD, first[k], 0, 0, 0, 0), 0);
+      expect_last(1 - k % 2, ST_NOT_RESIDENT, 0);
+    end
+    quiesce(2000);
+  endtask
+
+  // ==========================================================================
   // Run sequencing
   // ==========================================================================
   initial begin
@@ -3119,6 +3360,8 @@
     window_on         = 1'b0;
     window_ops        = 0;
     window_busy       = 0;
+    spread_seen       = '0;
+    pair_log_on       = 1'b0;
     wakes_total       = 0;
     wts_total         = 0;
     last_wt_cycle     = 0;
@@ -3178,7 +3421,7 @@
     run_started = 1'b1;
     case (test_name)
       "workload", "random", "random_strict", "conflicts", "hazards", "fairness",
-      "backpressure", "credits", "ring", "resets", "acquire": wait (run_finished);
+      "backpressure", "credits", "ring", "resets", "acquire", "hash": wait (run_finished);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -3198,7 +3441,7 @@
   // ==========================================================================
   // Runs
   // ==========================================================================
-  // Each run is a process of its own, so that the compiled bench holds eleven
+  // Each run is a process of its own, so that the compiled bench holds twelve
   // moderate functions instead of one that the C++ compiler takes far too
   // long over.
   bit run_started;
@@ -3227,6 +3470,18 @@
     wait (run_started);
     if (test_name == "conflicts") begin
       run_conflicts();
+
+      // The bank-hash cases follow in the same run, since the bench takes at
+      // most twelve runs. Both resets first clear the rows and the counters
+      // that they count from.
+      fork
+        core_reset(RESET_CYCLES, 0.3);
+        ring_reset(RING_RESET_CYCLES);
+      join
+      ring_tms = 1'b0;
+      tap_step(1'b0, 1'b0);
+      wait_ready();
+      run_hash();
       run_finished = 1'b1;
     end
   end
@@ -3286,6 +3541,14 @@
       run_finished = 1'b1;
     end
   end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "hash") begin
+      run_hash();
+      run_finished = 1'b1;
+    end
+  end
 
   // ==========================================================================
   // Watchdog
