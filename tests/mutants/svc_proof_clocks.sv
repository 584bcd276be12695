// ============================================================================
// svc_proof_clocks.sv : core and ring clocks gated from one proof clock
// ============================================================================

module svc_proof_clocks #(
  parameter int RATIO = 0
) (
  input  logic proof_clk,
  input  logic init,
  input  logic clk_step,
  input  logic ring_step,
  output logic clk,
  output logic ring_clk
);

  // Core edges since the last ring edge
  // A ring edge is let through only after RATIO core edges, so the core clock
  // is never slower than the ring clock divided by RATIO. RATIO 0 lets either
  // clock stop.
  localparam int GAP_W = $clog2(RATIO + 2);

  logic [GAP_W-1:0] gap;
  logic             clk_enable;
  logic             ring_enable;

  assign clk_enable  = init | clk_step;
  assign ring_enable = init | (ring_step & (gap >= GAP_W'(RATIO)));

  always_ff @(posedge proof_clk) begin
    if (init | ring_enable) begin
      gap <= '0;
    end else if (clk_enable & (gap < GAP_W'(RATIO))) begin
      gap <= gap + 1'b1;
    end
  end

  svc_clock_gate u_clk_gate (
    .clk       (proof_clk),
    .enable    (clk_enable),
    .scan_en   (1'b0),
    .gated_clk (clk)
  );

  svc_clock_gate u_ring_gate (
    .clk       (proof_clk),
    .enable    (ring_enable),
    .scan_en   (1'b0),
    .gated_clk (ring_clk)
  );

endmodule
