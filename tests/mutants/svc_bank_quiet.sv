// ============================================================================
// svc_bank_quiet.sv : bank with the top's request hold-off, for proofs
// ============================================================================

module svc_bank_quiet
  import svc_pkg::*;
#(
  parameter int RATIO = 0,
  parameter int QUIET = 8
) (
  input  logic                proof_clk,
  input  logic                init,
  input  logic                clk_step,
  input  logic                ring_step,

  input  logic                rst,
  input  logic                ring_rst,

  input  logic                req0_sel,
  input  logic                req0_late,
  input  logic [REQ_W-1:0]    req0_word,
  input  logic                req1_sel,
  input  logic                req1_late,
  input  logic [REQ_W-1:0]    req1_word,
  input  logic [BANK_W-1:0]   bank_id,

  output logic                rsp_valid,
  output logic                rsp_port,
  output logic                rsp_late,
  output logic [RSP_USED-1:0] rsp_word,

  output logic                wake_push,
  input  logic                wake_grant,
  output logic                wake_valid,
  output logic [WAKE_W-1:0]   wake_word,

  output logic                wt_push,
  input  logic                wt_grant,
  output logic                wt_valid,
  output logic [WT_USED-1:0]  wt_word,
  input  logic                wt_ack,

  output logic                ready_sweep,

  input  logic                ring_capture,
  input  logic                ring_shift,
  input  logic                ring_update,
  input  logic                ring_request,
  input  logic                ring_si,
  output logic                ring_so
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

  // Request hold-off
  // The top keeps both request ports not ready until every row has been
  // cleared, so no request reaches a bank for QUIET cycles after its core
  // reset. Requests during the reset itself are let through.
  localparam int QUIET_W = $clog2(QUIET + 1);

  logic               core_rst;
  logic [QUIET_W-1:0] quiet_count;
  logic               requests_on;

  assign core_rst    = init | rst;
  assign requests_on = core_rst | (quiet_count == QUIET_W'(QUIET));

  always_ff @(posedge clk) begin
    if (core_rst) begin
      quiet_count <= '0;
    end else if (quiet_count != QUIET_W'(QUIET)) begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  logic [4:0] scan_out;

  svc_bank u_bank (
    .clk          (clk),
    .rst          (core_rst),
    .ring_clk     (ring_clk),
    .ring_rst     (init | ring_rst),
    .scan_en      (1'b0),
    .scan_in      (5'b00000),
    .scan_out     (scan_out),
    .req0_sel     (req0_sel & requests_on),
    .req0_late    (req0_late),
    .req0_word    (req0_word),
    .req1_sel     (req1_sel & requests_on),
    .req1_late    (req1_late),
    .req1_word    (req1_word),
    .bank_id      (bank_id),
    .rsp_valid    (rsp_valid),
    .rsp_port     (rsp_port),
    .rsp_late     (rsp_late),
    .rsp_word     (rsp_word),
    .wake_push    (wake_push),
    .wake_grant   (wake_grant),
    .wake_valid   (wake_valid),
    .wake_word    (wake_word),
    .wt_push      (wt_push),
    .wt_grant     (wt_grant),
    .wt_valid     (wt_valid),
    .wt_word      (wt_word),
    .wt_ack       (wt_ack),
    .ready_sweep  (ready_sweep),
    .ring_capture (ring_capture),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_request (ring_request),
    .ring_si      (ring_si),
    .ring_so      (ring_so)
  );

endmodule
