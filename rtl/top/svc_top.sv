// ============================================================================
// svc_top.sv : synchronization-variable cache of one L2 slice
// ============================================================================

module svc_top
  import svc_pkg::*;
#(
  parameter int WAKE_CREDITS = 8
) (
  input  logic               clk,
  input  logic               rst_n,

  // Request ports
  input  logic               req0_valid,
  input  logic [REQ_W-1:0]   req0_data,
  output logic               req0_ready,
  input  logic               req1_valid,
  input  logic [REQ_W-1:0]   req1_data,
  output logic               req1_ready,

  // Response ports
  output logic               rsp0_valid,
  output logic [RSP_W-1:0]   rsp0_data,
  input  logic               rsp0_ready,
  output logic               rsp1_valid,
  output logic [RSP_W-1:0]   rsp1_data,
  input  logic               rsp1_ready,

  // Wake port
  output logic               wake_valid,
  output logic [WAKE_W-1:0]  wake_data,
  input  logic               wake_credit,

  // Write-through port
  output logic               wt_valid,
  output logic [WT_W-1:0]    wt_data,
  input  logic               wt_ready,

  // Register ring
  input  logic               ring_clk,
  input  logic               ring_rst_n,
  input  logic               ring_tms,
  input  logic               ring_tdi,
  output logic               ring_tdo,

  // Scan
  input  logic               scan_en,
  input  logic [45:0]        scan_in,
  output logic [45:0]        scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic [BANKS-1:0] bank_rst;
  logic             west_rst;
  logic             spine_rst;
  logic             row0_rst;
  logic             row1_rst;
  logic             east_rst;
  logic [BANKS-1:0] bank_ring_rst;
  logic             west_ring_rst;
  logic             east_ring_rst;

  svc_reset_tree u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .bank_rst      (bank_rst),
    .west_rst      (west_rst),
    .spine_rst     (spine_rst),
    .row0_rst      (row0_rst),
    .row1_rst      (row1_rst),
    .east_rst      (east_rst),
    .bank_ring_rst (bank_ring_rst),
    .west_ring_rst (west_ring_rst),
    .east_ring_rst (east_ring_rst)
  );

  // ==========================================================================
  // West region
  // ==========================================================================

  logic [1:0]       rsp_taken;
  logic [BANKS-1:0] ready_sweep;
  logic [BANKS-1:0] bus0_sel;
  logic [REQ_W-1:0] bus0_word;
  logic [BANKS-1:0] bus1_sel;
  logic             bus1_late;
  logic [REQ_W-1:0] bus1_word;
  logic [2:0]       west_events;

  svc_port_in u_port_in (
    .clk         (clk),
    .rst         (west_rst),
    .req0_valid  (req0_valid),
    .req0_data   (req0_data),
    .req0_ready  (req0_ready),
    .req1_valid  (req1_valid),
    .req1_data   (req1_data),
    .req1_ready  (req1_ready),
    .rsp_taken   (rsp_taken),
    .ready_sweep (ready_sweep),
    .bus0_sel    (bus0_sel),
    .bus0_word   (bus0_word),
    .bus1_sel    (bus1_sel),
    .bus1_late   (bus1_late),
    .bus1_word   (bus1_word),
    .events      (west_events)
  );

  // ------------------------------------------------------------------------
  // TAP controller
  // ------------------------------------------------------------------------

  logic ring_capture;
  logic ring_shift;
  logic ring_update;
  logic ring_request;
  logic tap_so;
  logic select_ring;

  svc_tap u_tap (
    .ring_clk     (ring_clk),
    .ring_rst     (west_ring_rst),
    .ring_tms     (ring_tms),
    .ring_tdi     (ring_tdi),
    .ring_capture (ring_capture),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_request (ring_request),
    .tap_so       (tap_so),
    .select_ring  (select_ring)
  );

  // ------------------------------------------------------------------------
  // West ring segment
  // ------------------------------------------------------------------------

  // Ring chain from the west segment (0) through the banks to the east (8)
  logic [BANKS:0] ring_chain;

  svc_top_ring u_ring_west (
    .clk          (clk),
    .rst          (west_rst),
    .ring_clk     (ring_clk),
    .ring_rst     (west_ring_rst),
    .scan_en      (scan_en),
    .events       (west_events),
    .ring_capture (ring_capture),
    .ring_shift   (ring_shift),
    .ring_request (ring_request),
    .ring_si      (ring_tdi),
    .ring_so      (ring_chain[0])
  );

  // ==========================================================================
  // Spine
  // ==========================================================================

  logic [3:0]       east0_sel;
  logic [REQ_W-1:0] east0_word;
  logic [3:0]       east1_sel;
  logic             east1_late;
  logic [REQ_W-1:0] east1_word;
  logic [3:0]       east_region_wake_grant;
  logic [3:0]       east_region_wt_grant;
  logic [3:0]       east_region_wt_ack;
  logic [3:0]       spine_wake_grant;
  logic [3:0]       spine_wt_grant;
  logic [3:0]       spine_wt_ack;

  svc_request_bus u_mid_spine (
    .clk             (clk),
    .rst             (spine_rst),
    .scan_en         (scan_en),
    .bus0_sel        ({bus0_sel[7:6], bus0_sel[3:2]}),
    .bus0_word       (bus0_word),
    .bus1_sel        ({bus1_sel[7:6], bus1_sel[3:2]}),
    .bus1_late       (bus1_late),
    .bus1_word       (bus1_word),
    .east0_sel       (east0_sel),
    .east0_word      (east0_word),
    .east1_sel       (east1_sel),
    .east1_late      (east1_late),
    .east1_word      (east1_word),
    .wake_grant      (east_region_wake_grant),
    .wt_grant        (east_region_wt_grant),
    .wt_ack          (east_region_wt_ack),
    .west_wake_grant (spine_wake_grant),
    .west_wt_grant   (spine_wt_grant),
    .west_wt_ack     (spine_wt_ack)
  );

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [3:0]       east_wake_grant;
  logic [3:0]       east_wt_grant;
  logic [3:0]       east_wt_ack;

  // Bank outputs by row and column
  logic [1:0][3:0]                bank_rsp_valid;
  logic [1:0][3:0]                bank_rsp_port;
  logic [1:0][3:0]                bank_rsp_late;
  logic [1:0][3:0][RSP_USED-1:0]  bank_rsp_word;
  logic [1:0][3:0]                bank_wake_push;
  logic [1:0][3:0]                bank_wake_valid;
  logic [1:0][3:0][WAKE_W-1:0]    bank_wake_word;
  logic [1:0][3:0]                bank_wt_push;
  logic [1:0][3:0]                bank_wt_valid;
  logic [1:0][3:0][WT_USED-1:0]   bank_wt_word;

  // Position of each bank on the ring, column by column, lower row first
  localparam int RING_POSITION [BANKS] = '{0, 2, 4, 6, 1, 3, 5, 7};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int COLUMN = bank % 4;
    localparam int ROW    = bank / 4;
    localparam int HALF   = 2 * ROW + COLUMN % 2;

    logic             req0_sel;
    logic             req1_sel;
    logic             req1_late;
    logic [REQ_W-1:0] req0_word;
    logic [REQ_W-1:0] req1_word;
    logic             wake_grant;
    logic             wt_grant;
    logic             wt_ack;

    // Columns 2 and 3 take the requests through the spine register, and
    // their grants and acknowledges straight from the east region
    if (COLUMN < 2) begin : g_west
      assign req0_sel   = bus0_sel[bank];
      assign req1_sel   = bus1_sel[bank];
      assign req1_late  = bus1_late;
      assign req0_word  = bus0_word;
      assign req1_word  = bus1_word;
      assign wake_grant = spine_wake_grant[HALF];
      assign wt_grant   = spine_wt_grant[HALF];
      assign wt_ack     = spine_wt_ack[HALF];
    end else begin : g_east
      assign req0_sel   = east0_sel[HALF];
      assign req1_sel   = east1_sel[HALF];
      assign req1_late  = east1_late;
      assign req0_word  = east0_word;
      assign req1_word  = east1_word;
      assign wake_grant = east_wake_grant[HALF];
      assign wt_grant   = east_wt_grant[HALF];
      assign wt_ack     = east_wt_ack[HALF];
    end

    svc_bank u_bank (
      .clk          (clk),
      .rst          (bank_rst[bank]),
      .ring_clk     (ring_clk),
      .ring_rst     (bank_ring_rst[bank]),
      .scan_en      (scan_en),
      .scan_in      (scan_in[5 * bank +: 5]),
      .scan_out     (scan_out[5 * bank +: 5]),
      .req0_sel     (req0_sel),
      .req1_sel     (req1_sel),
      .req0_late    (1'b0),
      .req1_late    (req1_late),
      .req0_word    (req0_word),
      .req1_word    (req1_word),
      .bank_id      (BANK_W'(bank)),
      .rsp_valid    (bank_rsp_valid[ROW][COLUMN]),
      .rsp_port     (bank_rsp_port[ROW][COLUMN]),
      .rsp_late     (bank_rsp_late[ROW][COLUMN]),
      .rsp_word     (bank_rsp_word[ROW][COLUMN]),
      .wake_push    (bank_wake_push[ROW][COLUMN]),
      .wake_grant   (wake_grant),
      .wake_valid   (bank_wake_valid[ROW][COLUMN]),
      .wake_word    (bank_wake_word[ROW][COLUMN]),
      .wt_push      (bank_wt_push[ROW][COLUMN]),
      .wt_grant     (wt_grant),
      .wt_valid     (bank_wt_valid[ROW][COLUMN]),
      .wt_word      (bank_wt_word[ROW][COLUMN]),
      .wt_ack       (wt_ack),
      .ready_sweep  (ready_sweep[bank]),
      .ring_capture (ring_capture),
      .ring_shift   (ring_shift),
      .ring_update  (ring_update),
      .ring_request (ring_request),
      .ring_si      (ring_chain[RING_POSITION[bank]]),
      .ring_so      (ring_chain[RING_POSITION[bank] + 1])
    );
  end

  // The top's own chains are stitched in layout
  assign scan_out[45:40] = '0;

  // ==========================================================================
  // Strips
  // ==========================================================================

  logic [1:0]                lane_rsp0_valid;
  logic [1:0][RSP_USED-1:0]  lane_rsp0_word;
  logic [1:0]                lane_rsp1_valid;
  logic [1:0]                lane_rsp1_late;
  logic [1:0][RSP_USED-1:0]  lane_rsp1_word;
  logic [1:0]                lane_wake_valid;
  logic [1:0][WAKE_W-1:0]    lane_wake_word;
  logic [1:0]                lane_wt_valid;
  logic [1:0][WT_USED-1:0]   lane_wt_word;
  logic [1:0][3:0]           lane_wake_push;
  logic [1:0][3:0]           lane_wt_push;

  svc_lane u_mid_row0 (
    .clk             (clk),
    .rst             (row0_rst),
    .rsp_valid       (bank_rsp_valid[0]),
    .rsp_port        (bank_rsp_port[0]),
    .rsp_late        (bank_rsp_late[0]),
    .rsp_word        (bank_rsp_word[0]),
    .wake_valid      (bank_wake_valid[0]),
    .wake_word       (bank_wake_word[0]),
    .wake_push       (bank_wake_push[0]),
    .wt_valid        (bank_wt_valid[0]),
    .wt_word         (bank_wt_word[0]),
    .wt_push         (bank_wt_push[0]),
    .lane_rsp0_valid (lane_rsp0_valid[0]),
    .lane_rsp0_word  (lane_rsp0_word[0]),
    .lane_rsp1_valid (lane_rsp1_valid[0]),
    .lane_rsp1_late  (lane_rsp1_late[0]),
    .lane_rsp1_word  (lane_rsp1_word[0]),
    .lane_wake_valid (lane_wake_valid[0]),
    .lane_wake_word  (lane_wake_word[0]),
    .lane_wt_valid   (lane_wt_valid[0]),
    .lane_wt_word    (lane_wt_word[0]),
    .lane_wake_push  (lane_wake_push[0]),
    .lane_wt_push    (lane_wt_push[0])
  );

  svc_lane u_mid_row1 (
    .clk             (clk),
    .rst             (row1_rst),
    .rsp_valid       (bank_rsp_valid[1]),
    .rsp_port        (bank_rsp_port[1]),
    .rsp_late        (bank_rsp_late[1]),
    .rsp_word        (bank_rsp_word[1]),
    .wake_valid      (bank_wake_valid[1]),
    .wake_word       (bank_wake_word[1]),
    .wake_push       (bank_wake_push[1]),
    .wt_valid        (bank_wt_valid[1]),
    .wt_word         (bank_wt_word[1]),
    .wt_push         (bank_wt_push[1]),
    .lane_rsp0_valid (lane_rsp0_valid[1]),
    .lane_rsp0_word  (lane_rsp0_word[1]),
    .lane_rsp1_valid (lane_rsp1_valid[1]),
    .lane_rsp1_late  (lane_rsp1_late[1]),
    .lane_rsp1_word  (lane_rsp1_word[1]),
    .lane_wake_valid (lane_wake_valid[1]),
    .lane_wake_word  (lane_wake_word[1]),
    .lane_wt_valid   (lane_wt_valid[1]),
    .lane_wt_word    (lane_wt_word[1]),
    .lane_wake_push  (lane_wake_push[1]),
    .lane_wt_push    (lane_wt_push[1])
  );

  // ==========================================================================
  // East region
  // ==========================================================================

  logic [2:0] east_events;

  svc_east #(
    .WAKE_CREDITS (WAKE_CREDITS)
  ) u_east (
    .clk             (clk),
    .rst             (east_rst),
    .scan_en         (scan_en),
    .lane_rsp0_valid (lane_rsp0_valid),
    .lane_rsp0_word  (lane_rsp0_word),
    .lane_rsp1_valid (lane_rsp1_valid),
    .lane_rsp1_late  (lane_rsp1_late),
    .lane_rsp1_word  (lane_rsp1_word),
    .lane_wake_valid (lane_wake_valid),
    .lane_wake_word  (lane_wake_word),
    .lane_wt_valid   (lane_wt_valid),
    .lane_wt_word    (lane_wt_word),
    .lane_wake_push  (lane_wake_push),
    .lane_wt_push    (lane_wt_push),
    .rsp0_valid      (rsp0_valid),
    .rsp0_data       (rsp0_data),
    .rsp0_ready      (rsp0_ready),
    .rsp1_valid      (rsp1_valid),
    .rsp1_data       (rsp1_data),
    .rsp1_ready      (rsp1_ready),
    .wake_valid      (wake_valid),
    .wake_data       (wake_data),
    .wake_credit     (wake_credit),
    .wt_valid        (wt_valid),
    .wt_data         (wt_data),
    .wt_ready        (wt_ready),
    .rsp_taken       (rsp_taken),
    .west_wake_grant (east_region_wake_grant),
    .east_wake_grant (east_wake_grant),
    .west_wt_grant   (east_region_wt_grant),
    .east_wt_grant   (east_wt_grant),
    .west_wt_ack     (east_region_wt_ack),
    .east_wt_ack     (east_wt_ack),
    .events          (east_events)
  );

  // ------------------------------------------------------------------------
  // East ring segment and ring output
  // ------------------------------------------------------------------------

  logic east_so;

  svc_top_ring u_ring_east (
    .clk          (clk),
    .rst          (east_rst),
    .ring_clk     (ring_clk),
    .ring_rst     (east_ring_rst),
    .scan_en      (scan_en),
    .events       (east_events),
    .ring_capture (ring_capture),
    .ring_shift   (ring_shift),
    .ring_request (ring_request),
    .ring_si      (ring_chain[BANKS]),
    .ring_so      (east_so)
  );

  // ring_tdo changes on the falling edge, half a ring cycle after the shift
  always_ff @(negedge ring_clk) begin
    if (east_ring_rst) begin
      ring_tdo <= 1'b0;
    end else begin
      ring_tdo <= select_ring ? east_so : tap_so;
    end
  end

endmodule
