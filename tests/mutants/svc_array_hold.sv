// ============================================================================
// svc_array_hold.sv : array read data held between reads
// ============================================================================

module svc_array_hold_probe (
  input logic         clk,
  input logic         rd_en,
  input logic [191:0] rd_data
);

  int unsigned  cycles  = 0;
  int unsigned  changes = 0;
  logic         idle    = 1'b0;
  logic [191:0] held_data;

  // Read enable and data before the edge
  always @(posedge clk) begin
    idle      = rd_en === 1'b0;
    held_data = rd_data;
  end

  // Judged at the falling edge, after every rising edge of the time step
  always @(negedge clk) begin
    if (idle) begin
      cycles++;
      if (rd_data !== held_data) begin
        changes++;
        if (changes <= 3) $display("array hold: %m read data changed without a read at %0t", $time);
      end
    end
    idle = 1'b0;
  end

  final begin
    $display("array hold: %m cycles %0d changes %0d", cycles, changes);
  end

endmodule

// ============================================================================
// Bind
// ============================================================================

// The withdrawn array holds its read data until the next read, and the
// lockstep compares only the cycle after a read.
bind svc_array svc_array_hold_probe u_array_hold (
  .clk     (clk),
  .rd_en   (rd_en),
  .rd_data (rd_data)
);
