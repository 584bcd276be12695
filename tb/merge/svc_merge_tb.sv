// ============================================================================
// svc_merge_tb.sv : write-through merges after coalescing was off
// ============================================================================

`timescale 1ns/1ps

module svc_merge_tb;

  import svc_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam real CORE_PERIOD       = 1.000;
  localparam real RING_PERIOD       = 10.0;
  localparam real RING_PHASE        = 0.37;

  localparam int  RESET_CYCLES      = 16;
  localparam int  RING_RESET_CYCLES = 8;
  localparam int  TMS_HOLD_CYCLES   = 5;
  localparam int  RING_BITS         = 672;
  localparam int  BANK_BITS         = 72;
  localparam int  TOP_BITS          = 48;
  localparam int  LATENCY           = 9;

  localparam int  SETTINGS_WAIT     = 60;
  localparam int  READY_TIMEOUT     = 1000;
  localparam int  RESPONSE_TIMEOUT  = 40;
  localparam int  DRAIN_QUIET       = 200;
  localparam int  DRAIN_LIMIT       = 2000;
  localparam real WATCHDOG_NS       = 400000.0;

  // Bank under test, and the bank whose STOREs fill the east region
  localparam int  MERGE_BANK        = 2;
  localparam int  FILL_BANK         = 5;
  localparam int  FILL_ROWS         = 16;
  localparam int  WT_DEPTH          = 4;
  localparam int  FILL_ROUNDS       = 2 + 3 * WT_DEPTH;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         req0_valid = 1'b0;
  logic [127:0] req0_data = '0;
  logic         req0_ready;
  logic         req1_valid = 1'b0;
  logic [127:0] req1_data = '0;
  logic         req1_ready;
  logic         rsp0_valid;
  logic [63:0]  rsp0_data;
  logic         rsp0_ready = 1'b1;
  logic         rsp1_valid;
  logic [63:0]  rsp1_data;
  logic         rsp1_ready = 1'b1;
  logic         wake_valid;
  logic [199:0] wake_data;
  logic         wake_credit = 1'b0;
  logic         wt_valid;
  logic [79:0]  wt_data;
  logic         wt_ready = 1'b1;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_tms = 1'b1;
  logic         ring_tdi = 1'b0;
  logic         ring_tdo;
  logic         scan_en = 1'b0;
  logic [45:0]  scan_in = '0;
  logic [45:0]  scan_out;

  svc_top dut (.*);

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Errors and verdict
  // ==========================================================================
  int     errors;
  string  first_error;
  longint cycle;
  int     requests;
  int     writes_checked;
  int     fill_count [FILL_ROUNDS];
  bit     finished;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    if (errors == 0) begin
      first_error = message;
    end
    errors++;
    $display("merge: error at cycle %0d: %s", cycle, message);
  endfunction

  // The verdict line is printed ahead of $fatal, whose own message follows.
  task automatic finish_run();
    string counts;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    counts   = "";
    foreach (fill_count[round]) begin
      counts = {counts, (round == 0) ? "" : ", ", $sformatf("%0d", fill_count[round])};
    end
    $display("merge summary: %0d requests, %0d write-throughs checked, region full after %s STOREs, %0d errors, %0d cycles",
             requests, writes_checked, counts, errors, cycle);
    if (errors == 0) begin
      $display("MERGE TEST PASS");
      $finish;
    end else begin
      $display("MERGE TEST FAIL: %s", first_error);
      $fatal(1, "merge test failed");
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("time-out after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  // ==========================================================================
  // Words
  // ==========================================================================
  typedef struct {
    logic [39:0] address;
    logic [3:0]  opcode;
    logic [31:0] value;
  } write_t;

  string opcode_names [16] = '{"LOAD", "STORE", "EXCH", "ADD", "AND", "OR", "MAX", "MIN", "CAS",
                               "WAIT_EQ", "WAIT_NE", "INSTALL", "ACQUIRE", "OP13", "OP14", "OP15"};
  string status_names [4]  = '{"DONE", "WAITING", "NOT_RESIDENT", "BUSY"};

  function automatic logic [39:0] address_of(int bank, int index, int tag);
    return row_addr(TAG_W'(tag), INDEX_W'(index), BANK_W'(bank));
  endfunction

  function automatic string write_list(write_t writes [$]);
    string text;
    text = "";
    foreach (writes[i]) begin
      text = {text, (i == 0) ? "" : ", ", $sformatf("%0h %s", writes[i].value, opcode_names[writes[i].opcode])};
    end
    return (writes.size() == 0) ? "none" : text;
  endfunction

  // ==========================================================================
  // Write-through port
  // ==========================================================================
  write_t seen_writes [$];
  write_t expected_writes [$];
  longint last_write_cycle;
  int     merge_departures;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && wt_valid === 1'b1 && wt_ready === 1'b1) begin
      seen_writes.push_back(write_t'{wt_data[WT_ADDR_LSB +: ADDR_W], wt_data[WT_OP_LSB +: 4], wt_data[WT_VALUE_LSB +: VALUE_W]});
      last_write_cycle = cycle;
      if (addr_bank(wt_data[WT_ADDR_LSB +: ADDR_W]) == BANK_W'(MERGE_BANK)) begin
        merge_departures++;
      end
      if (wt_data[79:76] !== 4'b0000) begin
        fail($sformatf("write-through of %h carries reserved bits %b", wt_data[71:32], wt_data[79:76]));
      end
    end
  end

  function automatic void expect_write(logic [39:0] address, logic [3:0] opcode, logic [31:0] value);
    expected_writes.push_back(write_t'{address, opcode, value});
  endfunction

  // Compares, address by address, the order seen against the order expected,
  // then starts both lists afresh.
  function automatic void check_writes(string label, logic [39:0] watched [$]);
    bit     addresses [logic [39:0]];
    write_t seen [$];
    write_t expected [$];

    foreach (seen_writes[i]) begin
      addresses[seen_writes[i].address] = 1'b1;
    end
    foreach (expected_writes[i]) begin
      addresses[expected_writes[i].address] = 1'b1;
    end

    foreach (addresses[address]) begin
      seen     = seen_writes.find(write) with (write.address == address);
      expected = expected_writes.find(write) with (write.address == address);
      foreach (watched[i]) begin
        if (watched[i] == address) begin
          $display("merge: %s, write-throughs of %h: %s", label, address, write_list(seen));
        end
      end
      if (write_list(seen) != write_list(expected)) begin
        fail($sformatf("%s, write-throughs of %h: expected %s, seen %s", label, address, write_list(expected),
                       write_list(seen)));
      end
    end
    writes_checked += seen_writes.size();
    seen_writes.delete();
    expected_writes.delete();
  endfunction

  // Raises wt_ready and waits until the port has been quiet for a while.
  task automatic drain();
    int waited;
    wt_ready = 1'b1;
    waited   = 0;
    last_write_cycle = cycle;
    while (cycle - last_write_cycle < DRAIN_QUIET) begin
      @(posedge clk);
      waited++;
      if (waited > DRAIN_LIMIT) begin
        fail($sformatf("write-through port still busy after %0d cycles", DRAIN_LIMIT));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Requests
  // ==========================================================================
  // One request at a time on port 0, held until accepted, and its response
  // taken at once.
  task automatic issue(logic [3:0] opcode, logic [39:0] address, logic [31:0] operand, logic [31:0] expected,
                       output logic [1:0] status, output logic [31:0] value);
    logic [127:0] word;
    logic [6:0]   id;
    int           waited;
    int           latency;

    id                                = 7'(requests);
    word                              = '0;
    word[REQ_OP_LSB +: 4]             = opcode;
    word[REQ_SM_LSB +: 7]             = 7'd5;
    word[REQ_WARP_LSB +: 6]           = 6'd3;
    word[REQ_ID_LSB +: 7]             = id;
    word[REQ_ADDR_LSB +: ADDR_W]      = address;
    word[REQ_OPERAND_LSB +: VALUE_W]  = operand;
    word[REQ_EXPECTED_LSB +: VALUE_W] = expected;
    requests++;
    status = ST_BUSY;
    value  = '0;

    @(negedge clk);
    req0_valid = 1'b1;
    req0_data  = word;
    waited     = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (req0_ready !== 1'b1 && waited < READY_TIMEOUT);
    @(negedge clk);
    req0_valid = 1'b0;
    if (waited >= READY_TIMEOUT) begin
      fail($sformatf("%s of %h not accepted in %0d cycles", opcode_names[opcode], address, READY_TIMEOUT));
      return;
    end

    latency = 0;
    do begin
      @(posedge clk);
      latency++;
    end while (rsp0_valid !== 1'b1 && latency < RESPONSE_TIMEOUT);
    if (rsp0_valid !== 1'b1) begin
      fail($sformatf("no response to %s of %h", opcode_names[opcode], address));
      return;
    end
    if (latency != LATENCY) begin
      fail($sformatf("response to %s of %h after %0d cycles", opcode_names[opcode], address, latency));
    end
    if (rsp0_data[RSP_OP_LSB +: 4] !== opcode || rsp0_data[RSP_ID_LSB +: 7] !== id || rsp0_data[63:58] !== '0) begin
      fail($sformatf("response to %s of %h echoes opcode %0d id %0d reserved %b", opcode_names[opcode], address,
                     rsp0_data[RSP_OP_LSB +: 4], rsp0_data[RSP_ID_LSB +: 7], rsp0_data[63:58]));
    end
    status = rsp0_data[RSP_STATUS_LSB +: 2];
    value  = rsp0_data[RSP_VALUE_LSB +: VALUE_W];
  endtask

  // Issues a request and checks its status and value.
  task automatic perform(logic [3:0] opcode, logic [39:0] address, logic [31:0] operand, logic [31:0] expected,
                         logic [1:0] want_status, logic [31:0] want_value);
    logic [1:0]  status;
    logic [31:0] value;
    issue(opcode, address, operand, expected, status, value);
    if (status !== want_status || value !== want_value) begin
      fail($sformatf("%s %h of %h returned %s %h, expected %s %h", opcode_names[opcode], operand, address,
                     status_names[status], value, status_names[want_status], want_value));
    end
  endtask

  // ==========================================================================
  // Register ring host
  // ==========================================================================
  bit         tap_bit;
  logic [1:0] settings [BANKS];

  function automatic int bank_offset(int bank);
    return TOP_BITS + BANK_BITS * (7 - (2 * (bank % 4) + bank / 4));
  endfunction

  // Drives TMS and TDI after a falling edge and samples TDO at the rising edge.
  task automatic tap_step(bit tms, bit tdi);
    @(negedge ring_clk);
    ring_tms = tms;
    ring_tdi = tdi;
    @(posedge ring_clk);
    tap_bit = ring_tdo;
  endtask

  task automatic tap_idle(int count);
    repeat (count) tap_step(1'b0, 1'b0);
  endtask

  // From Run-Test/Idle through Update-IR back to Run-Test/Idle
  task automatic ir_scan(logic [1:0] instruction, output logic [1:0] captured);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, instruction[0]);
    captured[0] = tap_bit;
    tap_step(1'b1, instruction[1]);
    captured[1] = tap_bit;
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // From Run-Test/Idle through Update-DR back to Run-Test/Idle
  task automatic dr_scan(logic [RING_BITS-1:0] shift_in, output logic [RING_BITS-1:0] shift_out);
    shift_out = '0;
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    for (int position = 0; position < RING_BITS; position++) begin
      tap_step(position == RING_BITS - 1, shift_in[position]);
      shift_out[position] = tap_bit;
    end
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // One ring pass that writes coalesce_enable of one bank. Every other
  // setting is shifted back as it is held here, and the captured settings
  // must match what is held.
  task automatic set_coalesce(int bank, bit enable);
    logic [RING_BITS-1:0] image;
    logic [RING_BITS-1:0] captured;
    logic [1:0]           next [BANKS];

    next          = settings;
    next[bank][1] = enable;
    image         = '0;
    for (int other = 0; other < BANKS; other++) begin
      image[bank_offset(other) +: 2] = next[other];
    end

    tap_idle(6);
    dr_scan(image, captured);
    for (int other = 0; other < BANKS; other++) begin
      if (captured[bank_offset(other) +: 8] !== {6'b000000, settings[other]}) begin
        fail($sformatf("bank %0d settings captured as %b, held %b", other, captured[bank_offset(other) +: 8],
                       settings[other]));
      end
    end
    settings = next;
    repeat (SETTINGS_WAIT) @(posedge clk);
  endtask

  // ==========================================================================
  // East region fill
  // ==========================================================================
  // STOREs to the other bank's rows until one returns BUSY. The east FIFO and
  // that bank's queue then hold its entries, and the merge bank gets no grant.
  logic [39:0] fill_address [FILL_ROWS];
  logic [31:0] fill_value   [FILL_ROWS];

  task automatic fill_region(int round);
    logic [1:0]  status;
    logic [31:0] value;
    logic [31:0] operand;

    fill_count[round] = 0;
    for (int row = 0; row < FILL_ROWS; row++) begin
      operand = 32'h1000 * (round + 1) + row + 1;
      issue(OP_STORE, fill_address[row], operand, 0, status, value);
      if (status === ST_BUSY) begin
        if (value !== '0) begin
          fail($sformatf("BUSY STORE of %h returned value %h", fill_address[row], value));
        end
        fill_count[round] = row;
        return;
      end
      if (status !== ST_DONE || value !== fill_value[row]) begin
        fail($sformatf("STORE of %h returned %s %h, expected DONE %h", fill_address[row], status_names[status],
                       value, fill_value[row]));
      end
      fill_value[row] = operand;
      expect_write(fill_address[row], OP_STORE, operand);
    end
    fail($sformatf("bank %0d still took STOREs after %0d with wt_ready low", FILL_BANK, FILL_ROWS));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  logic [39:0] address_a;
  logic [39:0] address_b;
  logic [39:0] address_c;
  logic [39:0] address_d;
  logic [39:0] address_e;
  logic [31:0] value_c;
  logic [31:0] value_d;
  logic [31:0] value_e;
  logic [31:0] stored;
  logic [31:0] stored_e;
  logic [1:0]  captured_ir;

  // Once the port is quiet the bank's head entry is the number of its
  // write-throughs so far, modulo the depth, and ADDs of D set it.
  task automatic steer_head(int head);
    int padding;
    padding = (head - merge_departures % WT_DEPTH + WT_DEPTH) % WT_DEPTH;
    repeat (padding) begin
      perform(OP_ADD, address_d, 32'h1, 0, ST_DONE, value_d);
      value_d++;
      expect_write(address_d, OP_ADD, value_d);
    end
    drain();
    if (merge_departures % WT_DEPTH != head) begin
      fail($sformatf("bank %0d sent %0d write-throughs, head entry %0d expected", MERGE_BANK, merge_departures,
                     head));
    end
  endtask

  initial begin
    errors           = 0;
    cycle            = 0;
    requests         = 0;
    merge_departures = 0;
    finished         = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      settings[bank] = 2'b11;
    end

    address_a = address_of(MERGE_BANK, 8'h31, 29'h01a5);
    address_b = address_of(MERGE_BANK, 8'h52, 29'h02c7);
    address_c = address_of(MERGE_BANK, 8'h64, 29'h03d9);
    address_d = address_of(MERGE_BANK, 8'h75, 29'h04eb);
    address_e = address_of(MERGE_BANK, 8'h86, 29'h05fd);
    for (int row = 0; row < FILL_ROWS; row++) begin
      fill_address[row] = address_of(FILL_BANK, 8'h10 + row, 29'h0300 + row);
      fill_value[row]   = '0;
    end

    // Both resets at their minimum lengths
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        #(CORE_PERIOD * 0.3);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (TMS_HOLD_CYCLES) @(negedge ring_clk);
      end
    join
    tap_step(1'b0, 1'b0);
    ir_scan(2'b01, captured_ir);
    if (captured_ir !== 2'b01) begin
      fail($sformatf("instruction register captured %b", captured_ir));
    end

    // Rows of both banks
    perform(OP_INSTALL, address_a, 32'h0, 0, ST_DONE, 32'h0);
    expect_write(address_a, OP_INSTALL, 32'h0);
    perform(OP_INSTALL, address_b, 32'h4, 0, ST_DONE, 32'h0);
    expect_write(address_b, OP_INSTALL, 32'h4);
    for (int row = 0; row < FILL_ROWS; row++) begin
      perform(OP_INSTALL, fill_address[row], 32'h0, 0, ST_DONE, 32'h0);
      expect_write(fill_address[row], OP_INSTALL, 32'h0);
    end
    drain();
    check_writes("installs", {address_a, address_b});

    // ------------------------------------------------------------------------
    // Case 1: ADDs queued apart, then one merged
    // ------------------------------------------------------------------------
    set_coalesce(MERGE_BANK, 1'b0);
    wt_ready = 1'b0;
    fill_region(0);

    perform(OP_ADD, address_a, 32'h1, 0, ST_DONE, 32'h0);
    perform(OP_ADD, address_a, 32'h1, 0, ST_DONE, 32'h1);
    perform(OP_ADD, address_a, 32'h1, 0, ST_DONE, 32'h2);
    set_coalesce(MERGE_BANK, 1'b1);
    perform(OP_ADD, address_a, 32'h100, 0, ST_DONE, 32'h3);
    expect_write(address_a, OP_ADD, 32'h1);
    expect_write(address_a, OP_ADD, 32'h2);
    expect_write(address_a, OP_ADD, 32'h103);

    drain();
    check_writes("case 1", {address_a});

    // ------------------------------------------------------------------------
    // Case 2: ADD and ACQUIRE queued apart, then a MIN merged
    // ------------------------------------------------------------------------
    // From 4, ADD 1 leaves 5 and ACQUIRE leaves 4. The MIN to 3 replaces the
    // ACQUIRE's entry only, so 5 leaves as the ADD made it.
    set_coalesce(MERGE_BANK, 1'b0);
    wt_ready = 1'b0;
    fill_region(1);

    perform(OP_ADD, address_b, 32'h1, 0, ST_DONE, 32'h4);
    perform(OP_ACQUIRE, address_b, 32'h0, 0, ST_DONE, 32'h5);
    set_coalesce(MERGE_BANK, 1'b1);
    perform(OP_MIN, address_b, 32'h3, 0, ST_DONE, 32'h4);
    expect_write(address_b, OP_ADD, 32'h5);
    expect_write(address_b, OP_MIN, 32'h3);

    drain();
    check_writes("case 2", {address_b});

    // ------------------------------------------------------------------------
    // Case 3: a full queue merged at its youngest, from every head entry
    // ------------------------------------------------------------------------
    // The queue holds C, D, E and C, so the older entry of C lies three places
    // behind the younger one, across the end of the buffer for heads 1 to 3.
    perform(OP_INSTALL, address_c, 32'h0, 0, ST_DONE, 32'h0);
    expect_write(address_c, OP_INSTALL, 32'h0);
    perform(OP_INSTALL, address_d, 32'h0, 0, ST_DONE, 32'h0);
    expect_write(address_d, OP_INSTALL, 32'h0);
    perform(OP_INSTALL, address_e, 32'h0, 0, ST_DONE, 32'h0);
    expect_write(address_e, OP_INSTALL, 32'h0);
    drain();
    check_writes("case 3 installs", {});
    value_c = '0;
    value_d = '0;
    value_e = '0;

    for (int head = 0; head < WT_DEPTH; head++) begin
      set_coalesce(MERGE_BANK, 1'b0);
      steer_head(head);

      // Full queue, then the merge. A merge takes no new entry, so the last
      // ADD returns DONE although the queue is full.
      wt_ready = 1'b0;
      fill_region(2 + head);

      stored = 32'h10 * (head + 1);
      perform(OP_STORE, address_c, stored, 0, ST_DONE, value_c);
      perform(OP_ADD, address_d, 32'h1, 0, ST_DONE, value_d);
      perform(OP_ADD, address_e, 32'h1, 0, ST_DONE, value_e);
      perform(OP_ADD, address_c, 32'h1, 0, ST_DONE, stored);
      set_coalesce(MERGE_BANK, 1'b1);
      perform(OP_ADD, address_c, 32'h100, 0, ST_DONE, stored + 32'h1);
      value_c = stored + 32'h101;
      value_d++;
      value_e++;
      expect_write(address_c, OP_STORE, stored);
      expect_write(address_d, OP_ADD, value_d);
      expect_write(address_e, OP_ADD, value_e);
      expect_write(address_c, OP_ADD, value_c);

      drain();
      check_writes($sformatf("case 3, head %0d", head), {address_c});
    end

    // ------------------------------------------------------------------------
    // Case 4: two merges into a full queue, from every head entry
    // ------------------------------------------------------------------------
    // The queue holds C, E, C and E, then C, C, E and E, so the two entries of
    // each index lie two places apart, then one. C and E each take a merge,
    // so the older entry of a pair is the first, second or third queued.
    for (int layout = 0; layout < 2; layout++) begin
      for (int head = 0; head < WT_DEPTH; head++) begin
        set_coalesce(MERGE_BANK, 1'b0);
        steer_head(head);

        // Full queue, then both merges
        wt_ready = 1'b0;
        fill_region(2 + WT_DEPTH * (layout + 1) + head);

        stored   = 32'h1000 * (layout + 1) + 32'h10 * (head + 1);
        stored_e = stored + 32'h8;
        if (layout == 0) begin
          perform(OP_STORE, address_c, stored, 0, ST_DONE, value_c);
          perform(OP_STORE, address_e, stored_e, 0, ST_DONE, value_e);
          perform(OP_ADD, address_c, 32'h1, 0, ST_DONE, stored);
          perform(OP_ADD, address_e, 32'h1, 0, ST_DONE, stored_e);
        end else begin
          perform(OP_STORE, address_c, stored, 0, ST_DONE, value_c);
          perform(OP_ADD, address_c, 32'h1, 0, ST_DONE, stored);
          perform(OP_STORE, address_e, stored_e, 0, ST_DONE, value_e);
          perform(OP_ADD, address_e, 32'h1, 0, ST_DONE, stored_e);
        end
        set_coalesce(MERGE_BANK, 1'b1);
        perform(OP_ADD, address_c, 32'h100, 0, ST_DONE, stored + 32'h1);
        perform(OP_ADD, address_e, 32'h100, 0, ST_DONE, stored_e + 32'h1);
        value_c = stored + 32'h101;
        value_e = stored_e + 32'h101;
        expect_write(address_c, OP_STORE, stored);
        expect_write(address_c, OP_ADD, value_c);
        expect_write(address_e, OP_STORE, stored_e);
        expect_write(address_e, OP_ADD, value_e);

        drain();
        check_writes($sformatf("case 4, %s, head %0d", (layout == 0) ? "two apart" : "one apart", head), {});
      end
    end

    // Values left in the rows
    perform(OP_LOAD, address_a, 32'h0, 0, ST_DONE, 32'h103);
    perform(OP_LOAD, address_b, 32'h0, 0, ST_DONE, 32'h3);
    perform(OP_LOAD, address_c, 32'h0, 0, ST_DONE, value_c);
    perform(OP_LOAD, address_d, 32'h0, 0, ST_DONE, value_d);
    perform(OP_LOAD, address_e, 32'h0, 0, ST_DONE, value_e);
    repeat (DRAIN_QUIET) @(posedge clk);
    check_writes("loads", {});

    finish_run();
  end

endmodule
