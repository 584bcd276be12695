// ============================================================================
// svc_bank_ring.sv : register ring segment of one bank
// ============================================================================

module svc_bank_ring (
  input  logic clk,
  input  logic rst,
  input  logic ring_clk,
  input  logic ring_rst,
  input  logic scan_en,

  // events
  input  logic performed,
  input  logic woke,
  input  logic busy,
  input  logic not_resident,

  // settings in the core domain
  output logic coalesce_enable,

  // ring
  input  logic ring_capture,
  input  logic ring_shift,
  input  logic ring_update,
  input  logic ring_request,
  input  logic ring_si,
  output logic ring_so
);

  localparam int COUNTER_W = 16;
  localparam int COUNTERS  = 4;
  localparam int SNAP_W    = COUNTER_W * COUNTERS;
  localparam int SEGMENT_W = 72;

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic settings_toggle;
  logic request_sync;
  logic settings_sync;
  logic request_seen;
  logic settings_seen;
  logic request_edge;
  logic settings_edge;

  // The request side keeps its state through a core reset, so that the
  // reset raises no request and no acknowledge, and a copy acknowledged
  // before the reset is still read after it.
  svc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (ring_request),
    .q   (request_sync)
  );

  svc_sync #(
    .WIDTH (1)
  ) u_settings_sync (
    .clk (clk),
    .rst (rst),
    .d   (settings_toggle),
    .q   (settings_sync)
  );

  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      settings_seen <= 1'b0;
    end else begin
      settings_seen <= settings_sync;
    end
  end

  assign request_edge  = request_sync ^ request_seen;
  assign settings_edge = settings_sync ^ settings_seen;

  // Settings reload
  // The core loads the held settings again four cycles after its own reset,
  // so that both domains agree whatever the number of earlier updates.
  logic [3:0] reload_delay;
  logic       reload;

  always_ff @(posedge clk) begin
    if (rst) begin
      reload_delay <= '0;
    end else begin
      reload_delay <= {reload_delay[2:0], 1'b1};
    end
  end

  assign reload = reload_delay[2] & ~reload_delay[3];

  logic [1:0] settings_ring;
  logic       count_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_enable    <= 1'b1;
      coalesce_enable <= 1'b1;
    end else if (settings_edge | reload) begin
      count_enable    <= settings_ring[0];
      coalesce_enable <= settings_ring[1];
    end
  end

  // Event counters
  logic [COUNTERS-1:0]  events;
  logic [COUNTER_W-1:0] counter [COUNTERS];
  logic [SNAP_W-1:0]    counters;

  assign events = {not_resident, busy, woke, performed};

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst) begin
        counter[k] <= '0;
      end else if (count_enable & events[k] & ~&counter[k]) begin
        counter[k] <= counter[k] + 1'b1;
      end
    end

    assign counters[k*COUNTER_W +: COUNTER_W] = counter[k];
  end

  // Snapshot
  // The snapshot is also loaded through reset, when the counters are zero.
  logic              snapshot_clk;
  logic [SNAP_W-1:0] snapshot;

  svc_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (rst | request_edge),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counters;
  end

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  logic ack_sync;
  logic ack_seen;
  logic ack_edge;

  // The request seen by the core is the acknowledge: it turns in the cycle
  // in which the snapshot is loaded.
  svc_sync #(
    .WIDTH (1)
  ) u_ring_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (request_seen),
    .q   (ack_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
    end
  end

  assign ack_edge = ack_sync ^ ack_seen;

  // Counter copy
  logic              copy_clk;
  logic [SNAP_W-1:0] copy;

  svc_clock_gate u_copy_gate (
    .clk       (ring_clk),
    .enable    (ring_rst | ack_edge),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy <= snapshot & {SNAP_W{~ring_rst}};
  end

  // Settings update stage
  // After its reset the ring flips the toggle once, so the core loads the
  // defaults whatever the toggle held before.
  logic                 flip_pending;
  logic [SEGMENT_W-1:0] segment;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      settings_ring   <= 2'b11;
      settings_toggle <= 1'b0;
      flip_pending    <= 1'b1;
    end else begin
      if (ring_update) begin
        settings_ring <= segment[1:0];
      end
      settings_toggle <= settings_toggle ^ (ring_update | flip_pending);
      flip_pending    <= 1'b0;
    end
  end

  // Shift stage
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      segment <= '0;
    end else if (ring_capture) begin
      segment <= {copy, 6'b000000, settings_ring};
    end else if (ring_shift) begin
      segment <= {ring_si, segment[SEGMENT_W-1:1]};
    end
  end

  assign ring_so = segment[0];

endmodule
