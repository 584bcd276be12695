// ============================================================================
// svc_gate_activity.sv : clock gate edges against the stage's valid
// ============================================================================

module svc_gate_activity_probe #(
  parameter string NAME = "gate"
) (
  input logic clk,
  input logic intended,
  input logic gated_clk
);

  int unsigned cycles   = 0;
  int unsigned edges    = 0;
  int unsigned extra    = 0;
  int unsigned missing  = 0;
  logic        known    = 1'b0;
  logic        expected = 1'b0;
  logic        seen     = 1'b0;

  // Intent before the edge
  always @(posedge clk) begin
    known    = !$isunknown(intended);
    expected = intended === 1'b1;
  end

  always @(posedge gated_clk) begin
    seen = 1'b1;
    edges++;
  end

  // Judged at the falling edge, after every rising edge of the time step.
  // Cycles with an unknown intent, before reset, are left to the four-state
  // reset check.
  always @(negedge clk) begin
    if (known) begin
      cycles++;
      if (seen && !expected) begin
        extra++;
        if (extra <= 3) $display("gate activity: %m %s edge without a valid at %0t", NAME, $time);
      end
      if (!seen && expected) begin
        missing++;
        if (missing <= 3) $display("gate activity: %m %s no edge for a valid at %0t", NAME, $time);
      end
    end
    seen = 1'b0;
  end

  final begin
    $display("gate activity: %m %s cycles %0d edges %0d extra %0d missing %0d", NAME, cycles, edges, extra,
             missing);
  end

endmodule

// ============================================================================
// Binds
// ============================================================================

// Bank input register
bind svc_bank_input svc_gate_activity_probe #(.NAME("word")) u_activity_word (
  .clk       (clk),
  .intended  (scan_en | req0_sel | req1_sel),
  .gated_clk (word_clk)
);

// Read and row stages
bind svc_bank_pipe svc_gate_activity_probe #(.NAME("read")) u_activity_read (
  .clk       (clk),
  .intended  (scan_en | in_valid),
  .gated_clk (read_clk)
);

bind svc_bank_pipe svc_gate_activity_probe #(.NAME("row")) u_activity_row (
  .clk       (clk),
  .intended  (scan_en | read_valid),
  .gated_clk (row_clk)
);

// Result register
bind svc_atomic svc_gate_activity_probe #(.NAME("result")) u_activity_result (
  .clk       (clk),
  .intended  (scan_en | row_valid),
  .gated_clk (result_clk)
);

// Array macros, by the port and half that each serves
bind svc_array svc_gate_activity_probe #(.NAME("rclk_h0_c0")) u_activity_rclk_h0_c0 (
  .clk (clk), .intended (scan_en | (rd_en & ~rd_addr[7])), .gated_clk (rclk_h0_c0));
bind svc_array svc_gate_activity_probe #(.NAME("rclk_h0_c1")) u_activity_rclk_h0_c1 (
  .clk (clk), .intended (scan_en | (rd_en & ~rd_addr[7])), .gated_clk (rclk_h0_c1));
bind svc_array svc_gate_activity_probe #(.NAME("rclk_h0_c2")) u_activity_rclk_h0_c2 (
  .clk (clk), .intended (scan_en | (rd_en & ~rd_addr[7])), .gated_clk (rclk_h0_c2));
bind svc_array svc_gate_activity_probe #(.NAME("rclk_h1_c0")) u_activity_rclk_h1_c0 (
  .clk (clk), .intended (scan_en | (rd_en & rd_addr[7])), .gated_clk (rclk_h1_c0));
bind svc_array svc_gate_activity_probe #(.NAME("rclk_h1_c1")) u_activity_rclk_h1_c1 (
  .clk (clk), .intended (scan_en | (rd_en & rd_addr[7])), .gated_clk (rclk_h1_c1));
bind svc_array svc_gate_activity_probe #(.NAME("rclk_h1_c2")) u_activity_rclk_h1_c2 (
  .clk (clk), .intended (scan_en | (rd_en & rd_addr[7])), .gated_clk (rclk_h1_c2));
bind svc_array svc_gate_activity_probe #(.NAME("wclk_h0_c0")) u_activity_wclk_h0_c0 (
  .clk (clk), .intended (scan_en | (wr_en & ~wr_addr[7])), .gated_clk (wclk_h0_c0));
bind svc_array svc_gate_activity_probe #(.NAME("wclk_h0_c1")) u_activity_wclk_h0_c1 (
  .clk (clk), .intended (scan_en | (wr_en & ~wr_addr[7])), .gated_clk (wclk_h0_c1));
bind svc_array svc_gate_activity_probe #(.NAME("wclk_h0_c2")) u_activity_wclk_h0_c2 (
  .clk (clk), .intended (scan_en | (wr_en & ~wr_addr[7])), .gated_clk (wclk_h0_c2));
bind svc_array svc_gate_activity_probe #(.NAME("wclk_h1_c0")) u_activity_wclk_h1_c0 (
  .clk (clk), .intended (scan_en | (wr_en & wr_addr[7])), .gated_clk (wclk_h1_c0));
bind svc_array svc_gate_activity_probe #(.NAME("wclk_h1_c1")) u_activity_wclk_h1_c1 (
  .clk (clk), .intended (scan_en | (wr_en & wr_addr[7])), .gated_clk (wclk_h1_c1));
bind svc_array svc_gate_activity_probe #(.NAME("wclk_h1_c2")) u_activity_wclk_h1_c2 (
  .clk (clk), .intended (scan_en | (wr_en & wr_addr[7])), .gated_clk (wclk_h1_c2));

// Same-row forward register
bind svc_array svc_gate_activity_probe #(.NAME("forward")) u_activity_forward (
  .clk       (clk),
  .intended  (scan_en | (rd_en & wr_en & (rd_addr == wr_addr))),
  .gated_clk (forward_clk)
);
