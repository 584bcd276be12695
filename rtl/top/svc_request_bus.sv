// ============================================================================
// svc_request_bus.sv : mid-block registers of the spine
// ============================================================================

module svc_request_bus
  import svc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Eastbound request buses, selects of banks 2, 3, 6 and 7
  input  logic [3:0]       bus0_sel,
  input  logic [REQ_W-1:0] bus0_word,
  input  logic [3:0]       bus1_sel,
  input  logic             bus1_late,
  input  logic [REQ_W-1:0] bus1_word,

  // Requests of the eastern banks, one cycle later
  output logic [3:0]       east0_sel,
  output logic [REQ_W-1:0] east0_word,
  output logic [3:0]       east1_sel,
  output logic             east1_late,
  output logic [REQ_W-1:0] east1_word,

  // Westbound grants and acknowledges of banks 0, 1, 4 and 5
  input  logic [3:0]       wake_grant,
  input  logic [3:0]       wt_grant,
  input  logic [3:0]       wt_ack,
  output logic [3:0]       west_wake_grant,
  output logic [3:0]       west_wt_grant,
  output logic [3:0]       west_wt_ack
);

  // ------------------------------------------------------------------------
  // Request buses
  // ------------------------------------------------------------------------

  // An eastern bank reads a word only under its select, which moves with
  // the word, so each word loads only when it carries a request for one of
  // them.
  logic east0_clk;
  logic east1_clk;

  svc_clock_gate u_east0_gate (
    .clk       (clk),
    .enable    (|bus0_sel),
    .scan_en   (scan_en),
    .gated_clk (east0_clk)
  );

  svc_clock_gate u_east1_gate (
    .clk       (clk),
    .enable    (|bus1_sel),
    .scan_en   (scan_en),
    .gated_clk (east1_clk)
  );

  always_ff @(posedge east0_clk) begin
    east0_word <= bus0_word;
  end

  always_ff @(posedge east1_clk) begin
    east1_word <= bus1_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      east0_sel  <= '0;
      east1_sel  <= '0;
      east1_late <= 1'b0;
    end else begin
      east0_sel  <= bus0_sel;
      east1_sel  <= bus1_sel;
      east1_late <= bus1_late;
    end
  end

  // ------------------------------------------------------------------------
  // Grants and acknowledges
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      west_wake_grant <= '0;
      west_wt_grant   <= '0;
      west_wt_ack     <= '0;
    end else begin
      west_wake_grant <= wake_grant;
      west_wt_grant   <= wt_grant;
      west_wt_ack     <= wt_ack;
    end
  end

endmodule
