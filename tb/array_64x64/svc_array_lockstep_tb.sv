// ============================================================================
// svc_array_lockstep_tb.sv : array wrapper against the two-port array model
// ============================================================================

module svc_array_lockstep_tb;

  localparam int CYCLES         = 200000;
  localparam int SAME_ROW_PCT   = 15;
  localparam int READ_PCT       = 75;
  localparam int WRITE_PCT      = 60;
  localparam int HOT_PCT        = 40;
  localparam int MIN_SHARE_PCT  = 10;
  localparam int REPORT_LIMIT   = 10;
  localparam int HALF_PERIOD    = 5;
  localparam int WATCHDOG_DELAY = (CYCLES + 1000) * 2 * HALF_PERIOD;

  // ==========================================================================
  // Wrapper and model
  // ==========================================================================

  logic         clk;
  logic         rd_en;
  logic [7:0]   rd_addr;
  logic         wr_en;
  logic [7:0]   wr_addr;
  logic [191:0] wr_data;
  logic [191:0] array_data;
  logic [191:0] model_data;

  svc_array u_array (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (array_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  svc_array_model u_model (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (model_data),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data)
  );

  initial begin
    clk = 1'b0;
  end

  always #(HALF_PERIOD) clk = ~clk;

  // ==========================================================================
  // Random source
  // ==========================================================================

  // A generator of its own gives the same stimulus for a seed in every
  // simulator, so a failure seen in one can be replayed in the other.
  logic [63:0] random_state;

  function automatic logic [63:0] random64();
    logic [63:0] mixed;
    random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
    mixed        = random_state;
    mixed        = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed        = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic int unsigned percent();
    return int'(random64() % 100);
  endfunction

  // One call per statement, because the order of calls in one expression is
  // left to the simulator
  function automatic logic [191:0] random_row();
    logic [191:0] row;
    row[63:0]    = random64();
    row[127:64]  = random64();
    row[191:128] = random64();
    return row;
  endfunction

  // Hot rows come in pairs that share the macro address in both halves
  logic [7:0] hot_rows [0:7];

  function automatic logic [7:0] pick_row();
    if (percent() < HOT_PCT) begin
      return hot_rows[3'(random64())];
    end
    return 8'(random64());
  endfunction

  // ==========================================================================
  // Start state
  // ==========================================================================

  task automatic fill_arrays();
    logic [191:0] row;
    for (int index = 0; index < 128; index++) begin
      row                                 = random_row();
      u_model.mem[index]                  = row;
      if (index < 64) begin
        u_array.u_mem_q0_c0.mem[index]      = row[63:0];
        u_array.u_mem_q0_c1.mem[index]      = row[127:64];
        u_array.u_mem_q0_c2.mem[index]      = row[191:128];
      end else begin
        u_array.u_mem_q1_c0.mem[index - 64] = row[63:0];
        u_array.u_mem_q1_c1.mem[index - 64] = row[127:64];
        u_array.u_mem_q1_c2.mem[index - 64] = row[191:128];
      end
      row                                 = random_row();
      u_model.mem[index + 128]            = row;
      if (index < 64) begin
        u_array.u_mem_q2_c0.mem[index]      = row[63:0];
        u_array.u_mem_q2_c1.mem[index]      = row[127:64];
        u_array.u_mem_q2_c2.mem[index]      = row[191:128];
      end else begin
        u_array.u_mem_q3_c0.mem[index - 64] = row[63:0];
        u_array.u_mem_q3_c1.mem[index - 64] = row[127:64];
        u_array.u_mem_q3_c2.mem[index - 64] = row[191:128];
      end
    end
  endtask

  // ==========================================================================
  // Lockstep run
  // ==========================================================================

  int unsigned passed          = 0;
  int unsigned failed          = 0;
  int unsigned same_row_cycles = 0;
  int unsigned same_half       = 0;
  int unsigned other_half      = 0;
  int unsigned after_write     = 0;
  int unsigned reads_low       = 0;
  int unsigned reads_high      = 0;
  bit          write_issued    = 1'b0;
  logic [7:0]  last_write_row  = '0;

  task automatic drive_cycle();
    if (percent() < SAME_ROW_PCT) begin
      rd_en   = 1'b1;
      wr_en   = 1'b1;
      rd_addr = pick_row();
      wr_addr = rd_addr;
    end else begin
      rd_en   = percent() < READ_PCT;
      wr_en   = percent() < WRITE_PCT;
      rd_addr = pick_row();
      wr_addr = pick_row();
    end
    wr_data = random_row();
  endtask

  task automatic count_cycle();
    if (rd_en && wr_en && rd_addr == wr_addr) begin
      same_row_cycles++;
    end
    if (rd_en && wr_en && rd_addr[7] == wr_addr[7] && rd_addr[6:0] != wr_addr[6:0]) begin
      same_half++;
    end
    if (rd_en && wr_en && rd_addr[6:0] == wr_addr[6:0] && rd_addr[7] != wr_addr[7]) begin
      other_half++;
    end
    if (rd_en && write_issued && rd_addr == last_write_row) begin
      after_write++;
    end
    if (rd_en && !rd_addr[7]) begin
      reads_low++;
    end
    if (rd_en && rd_addr[7]) begin
      reads_high++;
    end
  endtask

  task automatic compare_read(input int cycle);
    if (array_data === model_data) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) begin
        $display("mismatch in cycle %0d, row %0d: wrapper %h model %h",
                 cycle, rd_addr, array_data, model_data);
      end
    end
  endtask

  // ==========================================================================
  // Summary
  // ==========================================================================

  logic [63:0] seed;

  task automatic print_summary(input string verdict);
    real share;
    share = 100.0 * real'(same_row_cycles) / real'(CYCLES);
    $display("array lockstep summary");
    $display("  seed                                         %8d", seed);
    $display("  cycles                                       %8d", CYCLES);
    $display("  same-row read and write                      %8d (%0.1f%%)", same_row_cycles, share);
    $display("  read and write, same half, other row         %8d", same_half);
    $display("  read and write, same macro row, other half   %8d", other_half);
    $display("  read of the row written one cycle before     %8d", after_write);
    $display("  reads of rows 0..127                         %8d", reads_low);
    $display("  reads of rows 128..255                       %8d", reads_high);
    $display("  reads compared                               %8d", passed + failed);
    $display("  mismatches                                   %8d", failed);
    $display("%s", verdict);
  endtask

  initial begin : main
    bit covered;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 64'd1;
    end
    random_state = seed;
    $display("seed %0d, %0d cycles", seed, CYCLES);

    hot_rows[0] = 8'd0;
    hot_rows[1] = 8'd128;
    hot_rows[2] = 8'd127;
    hot_rows[3] = 8'd255;
    for (int pair = 2; pair < 4; pair++) begin
      hot_rows[2 * pair]     = {1'b0, 7'(random64())};
      hot_rows[2 * pair + 1] = {1'b1, hot_rows[2 * pair][6:0]};
    end

    fill_arrays();
    rd_en   = 1'b0;
    wr_en   = 1'b0;
    rd_addr = '0;
    wr_addr = '0;
    wr_data = '0;

    // Inputs change at the falling edge, after the result of the read that
    // they requested at the rising edge before it has been compared
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (rd_en) begin
        compare_read(cycle);
      end
      write_issued   = wr_en;
      last_write_row = wr_addr;
      drive_cycle();
      count_cycle();
    end
    @(negedge clk);
    if (rd_en) begin
      compare_read(CYCLES);
    end

    covered = same_row_cycles * 100 >= MIN_SHARE_PCT * CYCLES && same_half > 0 && other_half > 0
              && after_write > 0 && reads_low > 0 && reads_high > 0;
    if (failed > 0) begin
      print_summary("ARRAY LOCKSTEP FAIL: read data differs from the model");
      $fatal(1, "array lockstep failed");
    end else if (passed == 0 || !covered) begin
      print_summary("ARRAY LOCKSTEP FAIL: stimulus missed a required case");
      $fatal(1, "array lockstep failed");
    end else begin
      print_summary("ARRAY LOCKSTEP PASS");
      $finish;
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin : watchdog
    #(WATCHDOG_DELAY);
    $display("watchdog expired after %0d time units", WATCHDOG_DELAY);
    print_summary("ARRAY LOCKSTEP FAIL: watchdog expired");
    $fatal(1, "array lockstep watchdog");
  end

endmodule
