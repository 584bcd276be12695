// ============================================================================
// svc_ring_path.sv : TAP and one bank ring segment for proofs
// ============================================================================

module svc_ring_path #(
  parameter int RATIO       = 8,
  parameter bit CORE_RESETS = 1'b1
) (
  input  logic proof_clk,
  input  logic init,
  input  logic clk_step,
  input  logic ring_step,

  input  logic rst,
  input  logic ring_rst,
  input  logic ring_tms,
  input  logic ring_tdi,

  input  logic performed,
  input  logic woke,
  input  logic busy,
  input  logic not_resident,
  input  logic ring_si,

  output logic ring_so,
  output logic coalesce_enable,
  output logic tap_so,
  output logic select_ring,
  output logic ring_capture,
  output logic ring_shift,
  output logic ring_update,
  output logic ring_request
);

  logic clk;
  logic ring_clk;

  svc_proof_clocks #(
    .RATIO (RATIO)
  ) u_clocks (
    .proof_clk (proof_clk),
    .init      (init),
    .clk_step  (clk_step),
    .ring_step (ring_step),
    .clk       (clk),
    .ring_clk  (ring_clk)
  );

  // Reset leaves
  // The TAP takes the ring reset leaf directly and the bank registers it once
  // more at its pin, as in the top. CORE_RESETS 0 holds the core reset low
  // after the first, to show which part of a difference it carries.
  logic tap_rst;
  logic core_rst;
  logic bank_ring_rst;

  assign tap_rst = init | ring_rst;

  always_ff @(posedge clk) begin
    core_rst <= init | (rst & CORE_RESETS);
  end

  always_ff @(posedge ring_clk) begin
    bank_ring_rst <= tap_rst;
  end

  svc_tap u_tap (
    .ring_clk     (ring_clk),
    .ring_rst     (tap_rst),
    .ring_tms     (ring_tms),
    .ring_tdi     (ring_tdi),
    .ring_capture (ring_capture),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_request (ring_request),
    .tap_so       (tap_so),
    .select_ring  (select_ring)
  );

  svc_bank_ring u_ring (
    .clk             (clk),
    .rst             (core_rst),
    .ring_clk        (ring_clk),
    .ring_rst        (bank_ring_rst),
    .scan_en         (1'b0),
    .performed       (performed),
    .woke            (woke),
    .busy            (busy),
    .not_resident    (not_resident),
    .coalesce_enable (coalesce_enable),
    .ring_capture    (ring_capture),
    .ring_shift      (ring_shift),
    .ring_update     (ring_update),
    .ring_request    (ring_request),
    .ring_si         (ring_si),
    .ring_so         (ring_so)
  );

endmodule
