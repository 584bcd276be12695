// ============================================================================
// svc_top_ring.sv : counter segment of the top's register ring
// ============================================================================

module svc_top_ring (
  input  logic       clk,
  input  logic       rst,
  input  logic       ring_clk,
  input  logic       ring_rst,
  input  logic       scan_en,

  input  logic [2:0] events,

  input  logic       ring_capture,
  input  logic       ring_shift,
  input  logic       ring_request,
  input  logic       ring_si,
  output logic       ring_so
);

  localparam int COUNTER_W = 16;
  localparam int COUNTERS  = 3;
  localparam int SEGMENT_W = COUNTER_W * COUNTERS;

  // ========================================================================
  // Core domain
  // ========================================================================

  // ------------------------------------------------------------------------
  // Event counters
  // ------------------------------------------------------------------------

  logic [COUNTERS-1:0][COUNTER_W-1:0] counter_q;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        counter_q[index] <= '0;
      end else if (events[index] && !(&counter_q[index])) begin
        counter_q[index] <= counter_q[index] + 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Snapshot request
  // ------------------------------------------------------------------------

  logic request_sync;
  logic request_seen_q;
  logic request_edge;

  // Kept through a core reset, so that the reset raises no request and no
  // acknowledge, and a copy acknowledged before the reset is still read
  // after it.
  svc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_request),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    request_seen_q <= request_sync;
  end

  assign request_edge = request_sync ^ request_seen_q;

  // ------------------------------------------------------------------------
  // Snapshot
  // ------------------------------------------------------------------------

  // Loaded through reset as well, while the counters are cleared
  logic                 snapshot_clk;
  logic [SEGMENT_W-1:0] snapshot_q;

  svc_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (rst | request_edge),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= counter_q;
  end

  // ========================================================================
  // Ring domain
  // ========================================================================

  // ------------------------------------------------------------------------
  // Acknowledge
  // ------------------------------------------------------------------------

  logic ack_sync;
  logic ack_seen_q;
  logic ack_edge;

  // The request seen by the core is the acknowledge: it turns in the cycle
  // in which the snapshot is loaded.
  svc_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (request_seen_q),
    .q   (ack_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ack_seen_q <= 1'b0;
    end else begin
      ack_seen_q <= ack_sync;
    end
  end

  assign ack_edge = ack_sync ^ ack_seen_q;

  // ------------------------------------------------------------------------
  // Copy of the snapshot
  // ------------------------------------------------------------------------

  // The snapshot changes only together with the acknowledge toggle, so it
  // has settled when the synchronized toggle loads it here.
  logic                 copy_clk;
  logic [SEGMENT_W-1:0] copy_q;

  svc_clock_gate u_copy_gate (
    .clk       (ring_clk),
    .enable    (ring_rst | ack_edge),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_q <= snapshot_q & {SEGMENT_W{~ring_rst}};
  end

  // ------------------------------------------------------------------------
  // Shift stage
  // ------------------------------------------------------------------------

  logic [SEGMENT_W-1:0] segment_q;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      segment_q <= '0;
    end else if (ring_capture) begin
      segment_q <= copy_q;
    end else if (ring_shift) begin
      segment_q <= {ring_si, segment_q[SEGMENT_W-1:1]};
    end
  end

  assign ring_so = segment_q[0];

endmodule
