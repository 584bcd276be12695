// ============================================================================
// svc_xprop_tb.sv : unknown control outputs after reset, four-state
// ============================================================================

`timescale 1ns/1ps

module svc_xprop_tb;

  localparam real CORE_PERIOD = 1.000;
  localparam real RING_PERIOD = 10.0;

  // Settling after each reset ends, in cycles of its own clock
  localparam int CORE_SETTLE = 8;
  localparam int RING_SETTLE = 8;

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
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  int core_cycles;
  int ring_cycles;
  int core_cycles_after_reset;
  int ring_cycles_after_reset;
  int core_samples;
  int ring_samples;
  int unknown_samples;
  int core_run;
  int seed;
  int responses;
  int wakes;
  int writes;
  int gate_samples;
  int gate_unknown_samples;
  bit gates_ok;

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  // Both resets start at time zero with every register and memory unknown.
  // Requests carry random words, mostly to few addresses, so that waits,
  // wakes and write-throughs occur within the short run.
  function automatic logic [127:0] random_request();
    logic [127:0] word;
    word          = {$urandom, $urandom, $urandom, $urandom};
    word[3:0]     = 4'($urandom_range(0, 11));
    word[63:24]   = 40'($urandom_range(0, 63));
    word[95:64]   = 32'($urandom_range(0, 3));
    word[127:96]  = 32'($urandom_range(0, 3));
    return word;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", core_run)) begin
      core_run = 1200;
    end
    void'($urandom(seed));

    repeat (12) @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    rst_n      <= 1'b1;
    repeat (5) @(posedge ring_clk);
    ring_tms <= 1'b0;
  end

  always @(negedge clk) begin
    if (rst_n) begin
      req0_valid  <= ($urandom_range(0, 3) != 0);
      req1_valid  <= ($urandom_range(0, 3) != 0);
      req0_data   <= random_request();
      req1_data   <= random_request();
      rsp0_ready  <= ($urandom_range(0, 7) != 0);
      rsp1_ready  <= ($urandom_range(0, 7) != 0);
      wt_ready    <= ($urandom_range(0, 3) != 0);
      wake_credit <= ($urandom_range(0, 2) == 0);
    end
  end

  // The ring host walks the TAP at random once its reset has ended.
  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_cycles_after_reset > 5) begin
      ring_tms <= ($urandom_range(0, 3) == 0);
      ring_tdi <= $urandom_range(0, 1);
    end
  end

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  always @(posedge clk) begin
    core_cycles <= core_cycles + 1;
    if (rst_n) begin
      core_cycles_after_reset <= core_cycles_after_reset + 1;
    end
    if (rst_n && core_cycles_after_reset >= CORE_SETTLE) begin
      core_samples <= core_samples + 1;
      responses    <= responses + (rsp0_valid === 1'b1) + (rsp1_valid === 1'b1);
      wakes        <= wakes + (wake_valid === 1'b1);
      writes       <= writes + (wt_valid === 1'b1);
      if ($isunknown({req0_ready, req1_ready, rsp0_valid, rsp1_valid, wake_valid, wt_valid})) begin
        unknown_samples <= unknown_samples + 1;
        $error("xprop: unknown control output at core cycle %0d after reset: req_ready %b%b rsp_valid %b%b wake_valid %b wt_valid %b",
               core_cycles_after_reset, req0_ready, req1_ready, rsp0_valid, rsp1_valid, wake_valid, wt_valid);
      end
    end
    if (core_cycles_after_reset == core_run) begin
      gates_ok = gates_found();
      $display("xprop: %0d core, %0d ring and %0d clock gate samples, %0d unknown, seed %0d, from cycle %0d after each reset",
               core_samples, ring_samples, gate_samples, unknown_samples + gate_unknown_samples, seed, CORE_SETTLE);
      $display("xprop: %0d responses, %0d wakes and %0d write-throughs seen", responses, wakes, writes);
      if (unknown_samples == 0 && gate_unknown_samples == 0 && gates_ok) begin
        $display("XPROP PASS");
      end else begin
        $error("XPROP FAIL");
      end
      $finish;
    end
  end

  // ring_tdo changes on the falling edge, so it is sampled on the rising one.
  always @(posedge ring_clk) begin
    ring_cycles <= ring_cycles + 1;
    if (ring_rst_n) begin
      ring_cycles_after_reset <= ring_cycles_after_reset + 1;
    end
    if (ring_rst_n && ring_cycles_after_reset >= RING_SETTLE) begin
      ring_samples <= ring_samples + 1;
      if ($isunknown(ring_tdo)) begin
        unknown_samples <= unknown_samples + 1;
        $error("xprop: unknown ring_tdo at ring cycle %0d after reset", ring_cycles_after_reset);
      end
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================
  // A probe is bound into every clock gate, the project's wrapper in RTL and
  // every ICG cell in netlists, so no list of instances is kept here. Each
  // probe registers its path at time zero and samples its gate in its own
  // clock domain. A netlist run gives the counts of ICG cells in the bank
  // and top netlists, which every bank and the top must match.
  localparam int BANKS = 8;

  int bank_gates [BANKS];
  int top_gates;
  int expected_bank_gates;
  int expected_top_gates;

  initial begin
    if (!$value$plusargs("bank_gates=%d", expected_bank_gates)) begin
      expected_bank_gates = -1;
    end
    if (!$value$plusargs("top_gates=%d", expected_top_gates)) begin
      expected_top_gates = -1;
    end
  end

  function automatic int bank_of(string path);
    for (int position = 0; position + 8 < path.len(); position++) begin
      if (path.substr(position, position + 6) == "g_bank[") begin
        return path.getc(position + 7) - "0";
      end
    end
    return -1;
  endfunction

  function automatic void register_gate(string path);
    int bank;
    bank = bank_of(path);
    if (bank >= 0 && bank < BANKS) begin
      bank_gates[bank]++;
    end else begin
      top_gates++;
    end
  endfunction

  // Only the first unknown samples are printed, since every later cycle of
  // an unknown gate repeats them.
  function automatic void sample_gate(string path, logic enable, logic gated_clk, logic gate_clk);
    gate_samples++;
    if ($isunknown({enable, gated_clk})) begin
      gate_unknown_samples++;
      if (gate_unknown_samples <= 20) begin
        $error("xprop: unknown clock gate %s at core cycle %0d after reset: enable %b gated_clk %b with clk %b",
               path, core_cycles_after_reset, enable, gated_clk, gate_clk);
      end
    end
  endfunction

  // Every bank holds the same gates, and a netlist run also checks the
  // counts that its netlists give.
  function automatic bit gates_found();
    bit found;
    found = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (expected_bank_gates >= 0 && bank_gates[bank] != expected_bank_gates) begin
        $error("xprop: bank %0d has %0d clock gates, its netlist %0d", bank, bank_gates[bank],
               expected_bank_gates);
        found = 1'b0;
      end else if (bank_gates[bank] == 0 || bank_gates[bank] != bank_gates[0]) begin
        $error("xprop: bank %0d has %0d clock gates, bank 0 has %0d", bank, bank_gates[bank], bank_gates[0]);
        found = 1'b0;
      end
    end
    if (expected_top_gates >= 0 && top_gates != expected_top_gates) begin
      $error("xprop: the top has %0d clock gates outside the banks, its netlist %0d", top_gates, expected_top_gates);
      found = 1'b0;
    end
    $display("xprop: %0d clock gates in each of %0d banks, %0d at the top", bank_gates[0], BANKS, top_gates);
    return found;
  endfunction

endmodule

// ============================================================================
// Clock gate probe
// ============================================================================
// The gate is sampled shortly after each edge of its input clock, once both
// resets have ended and that clock has run the settling cycles. The bench
// releases both resets together, so each gate settles in its own clock.
module svc_xprop_gate_probe (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  int edges_after_reset;

  initial begin
    svc_xprop_tb.register_gate($sformatf("%m"));
  end

  always @(clk) begin
    if (clk === 1'b1 && svc_xprop_tb.rst_n && svc_xprop_tb.ring_rst_n &&
        edges_after_reset < svc_xprop_tb.CORE_SETTLE) begin
      edges_after_reset++;
    end
    if (edges_after_reset >= svc_xprop_tb.CORE_SETTLE) begin
      #0.1;
      svc_xprop_tb.sample_gate($sformatf("%m"), enable, gated_clk, clk);
    end
  end

endmodule

// Netlist runs bind the probe into the ICG cells in a file of their own.
`ifndef XPROP_NETLIST
bind svc_clock_gate svc_xprop_gate_probe u_xprop_probe (
  .clk       (clk),
  .enable    (enable),
  .gated_clk (gated_clk)
);
`endif
